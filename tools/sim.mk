# Testbench runs in Verilator and in the four-state simulator (poppy)

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/sim
SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_THREADS ?= 3
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
# The clock gate cell that the RTL instantiates, by the project's own model
CELL_MODEL = sim/sky130_fd_sc_hd__sdlclkp_4.v
BENCH_TOP = amakihi_cfb_tb
MODEL ?= model/cfb_model_pkg.sv
BENCH_FILES = $(MODEL) tb/cfb_tb_pkg.sv tb/amakihi_cfb_tb.sv
BENCH_TESTS = workload saturate reset_core reset_bx reset_cav reset_full sequence apply memory commands reset_release slow_core
BENCH_PERIOD = 9.615
BENCH_SEED ?= 1
BENCH_BINARY = $(SIM_BUILD)/verilator/V$(BENCH_TOP)
POPPY_FILES = $(SIM_BUILD)/poppy/files.f

.PHONY: bench bench-one bench-four-state bench-build bench-coverage

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(SIM_RTL) $(BENCH_FILES) $(CELL_MODEL) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator -o V$(BENCH_TOP) -j $(SIM_THREADS) \
	  $(BENCH_FILES) $(SIM_RTL) $(SRAM_MODEL) $(CELL_MODEL) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1; }

# Run one test in Verilator, report its wall time, and fail unless it ends in BENCH PASS
define RUN_VERILATOR
start=$$(date +%s.%N); \
$(BENCH_BINARY) +test=$(1) +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/$(1).log 2>&1; \
end=$$(date +%s.%N); \
last=$$(grep -E '^(BENCH|[0-9]+ failing checks)' $(SIM_BUILD)/$(1).log | tr '\n' ' '); \
printf "%-12s %6.2f s  %s\n" $(1) $$(echo "$$end - $$start" | bc) "$$last"; \
grep '^FIGURE' $(SIM_BUILD)/$(1).log | sed 's/^/             /'; \
test "$$(grep -v -e '^- ' -e '^$$' $(SIM_BUILD)/$(1).log | tail -n 1)" = "BENCH PASS" \
  && ! grep -q '^BENCH FAIL' $(SIM_BUILD)/$(1).log
endef

bench: $(BENCH_BINARY)
	@status=0; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  { $(call RUN_VERILATOR,$$test); } || status=1; \
	done; \
	total_end=$$(date +%s.%N); \
	printf "all runs   %6.2f s\n" $$(echo "$$total_end - $$total_start" | bc); \
	exit $$status

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	@$(call RUN_VERILATOR,$(TEST))

$(POPPY_FILES): $(SIM_RTL) $(BENCH_FILES) $(CELL_MODEL) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/poppy
	@printf "%s\n" $(BENCH_FILES) $(SIM_RTL) $(SRAM_MODEL) $(CELL_MODEL) > $@

bench-four-state: $(POPPY_FILES)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(POPPY_FILES) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
	    --timescale 1ns/1ps +test=$$test +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/poppy/$$test.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -E '^(BENCH|[0-9]+ failing checks)' $(SIM_BUILD)/poppy/$$test.log | tr '\n' ' '); \
	  printf "%-12s %7.2f s  exit %d  %s\n" $$test $$(echo "$$end - $$start" | bc) $$code "$$last"; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_BUILD)/poppy/$$test.log; then status=1; fi; \
	done; \
	exit $$status

# Line and branch coverage of rtl/ over every run, in Verilator
COVERAGE_DIR = $(SIM_BUILD)/coverage
COVERAGE_BINARY = $(COVERAGE_DIR)/V$(BENCH_TOP)
COVERAGE_MIN = 90

# Functions that only size the design are evaluated at elaboration and never run, as signoff
# leaves constant functions out. Assertion properties are checks, not logic, and are left out too.
COVERAGE_CONSTANT_FUNCTIONS = product_of negated busy_passes sum_passes negated_passes user_count \
  user_lane held_data terms_after level_count row_offset

$(COVERAGE_BINARY): $(SIM_RTL) $(BENCH_FILES) $(CELL_MODEL) tools/sim.mk
	@mkdir -p $(COVERAGE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --coverage-line \
	  --top-module $(BENCH_TOP) -Mdir $(COVERAGE_DIR) -o V$(BENCH_TOP) -j $(SIM_THREADS) \
	  $(BENCH_FILES) $(SIM_RTL) $(SRAM_MODEL) $(CELL_MODEL) > $(COVERAGE_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(COVERAGE_DIR)/build.log; exit 1; }

# Count one file's lines and branch arms from the merged lcov data, skipping properties and constant functions
define COVERAGE_AWK
FNR == 1 && FILENAME != ARGV[ARGC-1] { file = FILENAME; depth = 0 }
FILENAME != ARGV[ARGC-1] {
  if ($$0 ~ /^[ \t]*property[ \t]/) depth = 1;
  if (depth) skip[file, FNR] = 1;
  if ($$0 ~ /endproperty/) depth = 0;
  if ($$0 ~ /assert property/) skip[file, FNR] = 1;
  if (match($$0, /function automatic [^(]*\(/)) {
    name = $$0; sub(/[ \t]*\(.*/, "", name); sub(/.*[ \t]/, "", name);
    if (index(" " constants " ", " " name " ")) inside = 1;
  }
  if (inside) skip[file, FNR] = 1;
  if ($$0 ~ /endfunction/) inside = 0;
  next
}
/^SF:/ { source = substr($$0, 4); keep = (source ~ /^rtl\//) }
keep && /^DA:/ {
  split(substr($$0, 4), field, ",");
  if ((source, field[1]) in skip) next;
  lines[source]++; if (field[2] > 0) lines_hit[source]++;
  if (field[2] == 0) print source ":" field[1] ": line not reached" > missed;
}
keep && /^BRDA:/ {
  split(substr($$0, 6), field, ",");
  if ((source, field[1]) in skip) next;
  arms[source]++; if (field[4] > 0) arms_hit[source]++;
  if (field[4] == 0) print source ":" field[1] ": branch arm " field[3] " not taken" > missed;
}
END {
  for (name in lines) {
    printf "%-36s lines %4d of %4d %6.1f%%   branches %4d of %4d %6.1f%%\n", name, lines_hit[name], lines[name],
      100 * lines_hit[name] / lines[name], arms_hit[name], arms[name], arms[name] ? 100 * arms_hit[name] / arms[name] : 100;
    all_lines += lines[name]; all_lines_hit += lines_hit[name]; all_arms += arms[name]; all_arms_hit += arms_hit[name];
  }
  printf "%-36s lines %4d of %4d %6.1f%%   branches %4d of %4d %6.1f%%\n", "total", all_lines_hit, all_lines,
    100 * all_lines_hit / all_lines, all_arms_hit, all_arms, 100 * all_arms_hit / all_arms > "/dev/stderr";
  exit (100 * all_lines_hit < minimum * all_lines || 100 * all_arms_hit < minimum * all_arms)
}
endef
export COVERAGE_AWK

# Run every test with coverage, merge, and print the figures per file and in total. A run that fails still
# gives its coverage, but fails the target, as does a total under COVERAGE_MIN.
bench-coverage: $(COVERAGE_BINARY)
	@status=0; rm -f $(COVERAGE_DIR)/*.dat; \
	for test in $(BENCH_TESTS); do \
	  $(COVERAGE_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD) +verilator+error+limit+1000 \
	    +verilator+coverage+file+$(COVERAGE_DIR)/$$test.dat > $(COVERAGE_DIR)/$$test.log 2>&1; \
	  if ! grep -q '^BENCH PASS' $(COVERAGE_DIR)/$$test.log || [ ! -s $(COVERAGE_DIR)/$$test.dat ]; then \
	    echo "coverage: run $$test failed or wrote no coverage"; status=1; fi; \
	done; \
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(COVERAGE_DIR)/*.dat > $(COVERAGE_DIR)/merge.log 2>&1 \
	  || { cat $(COVERAGE_DIR)/merge.log; exit 1; }; \
	rm -f $(COVERAGE_DIR)/uncovered.txt; \
	awk -v constants="$(COVERAGE_CONSTANT_FUNCTIONS)" -v minimum=$(COVERAGE_MIN) -v missed=$(COVERAGE_DIR)/uncovered.txt \
	  "$$COVERAGE_AWK" $(SIM_RTL) $(COVERAGE_DIR)/merged.info 2>&1 | sort || status=1; \
	echo "coverage: what was not reached is listed in $(COVERAGE_DIR)/uncovered.txt"; \
	exit $$status
