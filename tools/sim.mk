# Testbench runs in Verilator and in the four-state simulator (poppy)

PDK_ROOT ?= /opt/pdk
SIM_BUILD ?= build/sim
SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_THREADS ?= 3
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_TOP = amakihi_cfb_tb
BENCH_FILES = model/cfb_model_pkg.sv tb/cfb_tb_pkg.sv tb/amakihi_cfb_tb.sv
BENCH_TESTS = workload saturate reset_core reset_bx reset_cav reset_full sequence apply memory commands
BENCH_PERIOD = 9.615
BENCH_SEED ?= 1
BENCH_BINARY = $(SIM_BUILD)/verilator/V$(BENCH_TOP)
POPPY_FILES = $(SIM_BUILD)/poppy/files.f

.PHONY: bench bench-one bench-four-state bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(SIM_RTL) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator -o V$(BENCH_TOP) -j $(SIM_THREADS) \
	  $(BENCH_FILES) $(SIM_RTL) $(SRAM_MODEL) > $(SIM_BUILD)/verilator/build.log 2>&1 \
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

$(POPPY_FILES): $(SIM_RTL) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/poppy
	@printf "%s\n" $(BENCH_FILES) $(SIM_RTL) $(SRAM_MODEL) > $@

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
