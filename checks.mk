# Project checks

-include tools/checks.mk

CHECKS_DIR   = $(BUILD)/checks
CHECK_BAD    = $(CHECKS_DIR)/bad
LAYOUT_BUILD = $(BUILD)

# The routed layout after the ECO, with the SPEF that the flow extracted for each corner.
# Fill changes no wire, so the ECO's layout stands for the final one. The typical corner has no extraction of
# its own and is timed with the slow one's.
CHECK_STAGE  ?= eco
CHECK_DEF    ?= $(LAYOUT_BUILD)/$(CHECK_STAGE).def
CHECK_SPEF_SS ?= $(LAYOUT_BUILD)/$(CHECK_STAGE)_ss.spef
CHECK_SPEF_FF ?= $(LAYOUT_BUILD)/$(CHECK_STAGE)_ff.spef
CHECK_CORNERS = ss tt ff

# The placed and the routed layout for the outline
PLACED_CHECK_DEF ?= $(LAYOUT_BUILD)/detail_place.def
ROUTED_CHECK_DEF ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/eco.def $(LAYOUT_BUILD)/detail_route.def) $(LAYOUT_BUILD)/final.def)

# The synthesized netlist for the reset simulation
CHECK_NETLIST ?= $(LAYOUT_BUILD)/synth.v

# The stitched layout for the scan shift, and its chain listing
SCAN_STAGE   ?= $(firstword $(foreach stage,final eco detail_route cts detail_place stitch,$(if $(wildcard $(LAYOUT_BUILD)/$(stage).def),$(stage))) stitch)
SCAN_DIR     = $(CHECKS_DIR)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(SCAN_STAGE).v
CHAIN_LIST   = $(LAYOUT_BUILD)/scan_chains.txt

CHECK_THREADS = 4
CHECK_OPENROAD = $(OPENROAD) -threads $(CHECK_THREADS)
CHECK_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS)
CHECK_READ_VIEWS = read_lef $(TECH_LEF); read_lef $(CELL_LEF); read_lef $(LAYOUT_BUILD)/views/$(SRAM).lef

.PHONY: checks checks_bad checks_rtl check_clock_schedule check_clock_schedule_bad check_hold_area check_hold_area_bad \
        check_drain_rule check_drain_rule_bad check_loop_latency check_loop_latency_bad check_outline check_outline_bad check_reset_xcheck \
        check_reset_xcheck_bad check_scan_shift check_scan_shift_bad gate_activity gate_activity_bad \
        check_stage_compare check_stage_compare_bad check_sram_clock check_sram_clock_bad check_pi_clamp check_pi_clamp_bad \
        check_pi_clamp_netlist check_pi_clamp_netlist_bad check_apply_cancel check_apply_cancel_bad \
        check_loop_pin_latency check_loop_pin_latency_bad check_sram_budget check_sram_budget_bad

PI_CLAMP_CHECKS = check_pi_clamp check_pi_clamp_netlist

CHECKS = check_clock_schedule check_drain_rule check_hold_area check_loop_latency check_outline check_reset_xcheck check_scan_shift gate_activity \
  check_stage_compare check_sram_clock $(PI_CLAMP_CHECKS) check_apply_cancel check_loop_pin_latency check_sram_budget

# The checks that need only the RTL, with their failures on bad inputs, for CI
CHECKS_RTL = check_drain_rule check_drain_rule_bad check_loop_latency check_loop_latency_bad gate_activity gate_activity_bad \
  check_sram_clock check_sram_clock_bad check_pi_clamp check_pi_clamp_bad check_apply_cancel check_apply_cancel_bad \
  check_loop_pin_latency check_loop_pin_latency_bad

checks_rtl:
	@status=0; \
	for check in $(CHECKS_RTL); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# Run every check, each to its end, and list the failures
checks checks_bad:
	@passed=0; failed=""; \
	for check in $(if $(filter checks_bad,$@),$(addsuffix _bad,$(CHECKS)),$(CHECKS)); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed="$$failed $$check"; fi; \
	done; \
	echo "$@: failed:$${failed:- none}"; \
	echo "$@: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

# Clock schedule: insertion, skew and the sram_read offset at ss, and the capture limit at every corner
# The corners read one copy of the layout, which the flow may rewrite meanwhile.
check_clock_schedule:
	@mkdir -p $(CHECKS_DIR)
	cp $(CHECK_DEF) $(CHECKS_DIR)/schedule.def
	cp $(CHECK_SPEF_SS) $(CHECKS_DIR)/schedule_ss.spef
	cp $(CHECK_SPEF_FF) $(CHECKS_DIR)/schedule_ff.spef
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  spef=$(CHECKS_DIR)/schedule_$$(if [ $$corner = ff ]; then echo ff; else echo ss; fi).spef; \
	  env $(CHECK_ENV) LAYOUT_DEF=$(CHECKS_DIR)/schedule.def LAYOUT_SPEF=$$spef CHECK_CORNER=$$corner \
	    $(CHECK_OPENROAD) -exit scripts/check_clock_schedule.tcl > $(CHECKS_DIR)/clock_schedule_$$corner.log 2>&1 || status=1; \
	  grep -E '^(checking|parasitics|PASS|FAIL|sram_read|bank|[0-6] |clk_|check_clock)' $(CHECKS_DIR)/clock_schedule_$$corner.log \
	    || { echo "FAIL $$corner: no report, see $(CHECKS_DIR)/clock_schedule_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Show that it fails with one SRAM clocked straight from the clock port
define SRAM_AT_ROOT_TCL
$(CHECK_READ_VIEWS)
read_def $(CHECK_DEF)
set block [ord::get_db_block]
set root [[$$block findBTerm clk_core] getNet]
set moved 0
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] getName] eq "$(SRAM)" && [regexp {pair[^0-9]*3[^0-9]*u_bank[._]u_low} [$$inst getName]]} {
    set pin [$$inst findITerm clk0]
    $$pin disconnect
    $$pin connect $$root
    incr moved
  }
}
if {$$moved != 1} {
  error "moved $$moved SRAM clocks"
}
write_def $(CHECK_BAD)/sram_clock_at_root.def
endef
export SRAM_AT_ROOT_TCL

check_clock_schedule_bad:
	@mkdir -p $(CHECK_BAD)
	@printf '%s\n' "$$SRAM_AT_ROOT_TCL" > $(CHECK_BAD)/sram_clock_at_root.tcl
	$(CHECK_OPENROAD) -no_init -exit $(CHECK_BAD)/sram_clock_at_root.tcl > $(CHECK_BAD)/sram_clock_at_root.log 2>&1 \
	  || { tail -n 20 $(CHECK_BAD)/sram_clock_at_root.log; exit 1; }
	@if env $(CHECK_ENV) LAYOUT_DEF=$(CHECK_BAD)/sram_clock_at_root.def CHECK_CORNER=ss \
	    $(CHECK_OPENROAD) -exit scripts/check_clock_schedule.tcl > $(CHECK_BAD)/clock_schedule.log 2>&1; then \
	  echo "check_clock_schedule passed bank 3's low SRAM clocked from the port"; exit 1; \
	fi
	@grep -E 'FAIL (offset|capture_after):3:low' $(CHECK_BAD)/clock_schedule.log
	@echo "check_clock_schedule failed on the SRAM clocked from the port, as it must"

# Hold buffers: under 2% of the standard-cell area
check_hold_area:
	env $(CHECK_ENV) LAYOUT_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) -exit scripts/check_hold_area.tcl

# Show that it fails with delay cells of 2.5% of the cell area added under hold names
define EXTRA_HOLD_TCL
$(CHECK_READ_VIEWS)
read_def $(CHECK_DEF)
set block [ord::get_db_block]
set area 0
foreach inst [$$block getInsts] {
  set master [$$inst getMaster]
  if {![$$master isBlock]} {
    set area [expr {$$area + [$$master getWidth] * [$$master getHeight]}]
  }
}
set delay [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set each [expr {[$$delay getWidth] * [$$delay getHeight]}]
set count [expr {int(ceil(0.025 * $$area / $$each))}]
for {set index 0} {$$index < $$count} {incr index} {
  set inst [odb::dbInst_create $$block $$delay hold[expr {900000 + $$index}]]
  $$inst setLocation 0 0
  $$inst setPlacementStatus PLACED
}
puts "added $$count delay cells"
write_def $(CHECK_BAD)/extra_hold.def
endef
export EXTRA_HOLD_TCL

check_hold_area_bad:
	@mkdir -p $(CHECK_BAD)
	@printf '%s\n' "$$EXTRA_HOLD_TCL" > $(CHECK_BAD)/extra_hold.tcl
	$(CHECK_OPENROAD) -no_init -exit $(CHECK_BAD)/extra_hold.tcl > $(CHECK_BAD)/extra_hold.log 2>&1 \
	  || { tail -n 20 $(CHECK_BAD)/extra_hold.log; exit 1; }
	@if env $(CHECK_ENV) LAYOUT_DEF=$(CHECK_BAD)/extra_hold.def $(CHECK_OPENROAD) -exit scripts/check_hold_area.tcl \
	    > $(CHECK_BAD)/hold_area.log 2>&1; then \
	  echo "check_hold_area passed 2.5% of extra hold buffers"; exit 1; \
	fi
	@grep 'FAIL area' $(CHECK_BAD)/hold_area.log
	@echo "check_hold_area failed on the extra hold buffers, as it must"

# Cavity loop latency, by a simulation assertion on the RTL
check_loop_latency:
	@mkdir -p $(CHECKS_DIR)
	@echo "loop latency: a marked sample and every take, on the RTL"
	@$(call check_sim,$(CHECK_RTL_SIM),loop_latency_tb,tb/loop_latency_tb.sv $(RTL),tb,$(CHECKS_DIR)/loop_latency.log,loop latency check passed)

# Show that it fails on an RTL copy whose loop takes one cycle more
check_loop_latency_bad:
	@rm -rf $(CHECK_BAD)/rtl
	@mkdir -p $(CHECK_BAD)/rtl
	cp $(RTL) $(CHECK_BAD)/rtl/
	sed -i 's/localparam int LATENCY = STEP_STAGE + PI_PASSES;/localparam int LATENCY = STEP_STAGE + PI_PASSES + 1;/' \
	  $(CHECK_BAD)/rtl/cfb_cavity_loop.sv
	@! cmp -s $(RTL_DIR)/cfb_cavity_loop.sv $(CHECK_BAD)/rtl/cfb_cavity_loop.sv || { echo "the loop copy is unchanged"; exit 1; }
	@if $(call check_sim,$(CHECK_RTL_SIM),loop_latency_tb,tb/loop_latency_tb.sv $(patsubst $(RTL_DIR)/%,$(CHECK_BAD)/rtl/%,$(RTL)),tb,$(CHECK_BAD)/loop_latency.log,loop latency check passed) \
	    > /dev/null; then \
	  echo "check_loop_latency passed a loop of 12 cycles"; exit 1; \
	fi
	@grep -E '^FAIL (control|data)' $(CHECK_BAD)/loop_latency.log | head -n 3
	@grep '^FAIL data' $(CHECK_BAD)/loop_latency.log
	@echo "check_loop_latency failed on the longer loop, as it must"

# Drive crossing drain after core resets that leave an entry unread, by a simulation assertion on the RTL
check_drain_rule:
	@mkdir -p $(CHECKS_DIR)
	@echo "drain rule: drive writes at the nominal clk_cav, core resets at a clk_cav of 21.0 ns, on the RTL"
	@$(call check_sim,$(CHECK_RTL_SIM),drain_rule_tb,tb/drain_rule_tb.sv $(RTL),tb,$(CHECKS_DIR)/drain_rule.log,drain rule check passed)

# Show that it fails on an RTL copy whose read side leaves the drain after one empty cycle
check_drain_rule_bad:
	@rm -rf $(CHECK_BAD)/drain_rtl
	@mkdir -p $(CHECK_BAD)/drain_rtl
	cp $(RTL) $(CHECK_BAD)/drain_rtl/
	sed -i 's/drained_before <= drained & (state == Drain);/drained_before <= 1'"'"'b1 \& (state == Drain);/' \
	  $(CHECK_BAD)/drain_rtl/cfb_crossing_reader_control.sv
	@! cmp -s $(RTL_DIR)/cfb_crossing_reader_control.sv $(CHECK_BAD)/drain_rtl/cfb_crossing_reader_control.sv \
	  || { echo "the read side copy is unchanged"; exit 1; }
	@if $(call check_sim,$(CHECK_RTL_SIM),drain_rule_tb,tb/drain_rule_tb.sv $(patsubst $(RTL_DIR)/%,$(CHECK_BAD)/drain_rtl/%,$(RTL)),tb,$(CHECK_BAD)/drain_rule.log,drain rule check passed) \
	    > /dev/null; then \
	  echo "check_drain_rule passed a drain that ends after one empty cycle"; exit 1; \
	fi
	@grep -m 3 '^FAIL drain' $(CHECK_BAD)/drain_rule.log
	@echo "check_drain_rule failed on the drain that ends after one empty cycle, as it must"

# Outline: aspect ratio and utilization, on the placed and on the routed layout
check_outline:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for def in $(PLACED_CHECK_DEF) $(ROUTED_CHECK_DEF); do \
	  env $(CHECK_ENV) LAYOUT_DEF=$$def $(CHECK_OPENROAD) -exit scripts/check_outline.tcl > $(CHECKS_DIR)/outline_$$(basename $$def .def).log 2>&1 \
	    || status=1; \
	  grep -E '^(checking|die|PASS|FAIL|outline|check_outline)' $(CHECKS_DIR)/outline_$$(basename $$def .def).log; \
	done; \
	exit $$status

# Show that it fails on a die stretched to 1.4:1
check_outline_bad:
	@mkdir -p $(CHECK_BAD)
	awk '/^DIEAREA/ { $$8 = int($$8 * 1.4) } { print }' $(PLACED_CHECK_DEF) > $(CHECK_BAD)/stretched.def
	@if env $(CHECK_ENV) LAYOUT_DEF=$(CHECK_BAD)/stretched.def $(CHECK_OPENROAD) -exit scripts/check_outline.tcl \
	    > $(CHECK_BAD)/outline.log 2>&1; then \
	  echo "check_outline passed a die of 1.4:1"; exit 1; \
	fi
	@grep 'FAIL aspect' $(CHECK_BAD)/outline.log
	@echo "check_outline failed on the stretched die, as it must"

# Four-state reset simulation of the synthesized netlist
check_reset_xcheck:
	@mkdir -p $(CHECKS_DIR)
	@echo "reset: $(CHECK_NETLIST) from an unknown state"
	@$(call check_sim,$(CHECK_GATE_SIM),reset_xcheck_tb,tb/reset_xcheck_tb.sv $(CHECK_NETLIST),tb,$(CHECKS_DIR)/reset_xcheck.log,reset check passed)

# Show that it fails when the flip-flop of rsp_valid loses its reset
check_reset_xcheck_bad:
	@mkdir -p $(CHECK_BAD)
	awk '/^  sky130_fd_sc_hd__/ { held = $$0; holding = 1; if ($$0 ~ /\);$$/) { print; holding = 0 }; next } \
	  holding { held = held "\n" $$0; if ($$0 ~ /\);$$/) { if (held ~ /\.Q\(rsp_valid\)/ && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)", held)) changed++; \
	  print held; holding = 0 }; next } \
	  { print } END { exit changed != 1 }' $(CHECK_NETLIST) > $(CHECK_BAD)/unreset.v
	@if $(call check_sim,$(CHECK_GATE_SIM),reset_xcheck_tb,tb/reset_xcheck_tb.sv $(CHECK_BAD)/unreset.v,tb,$(CHECK_BAD)/reset_xcheck.log,reset check passed) \
	    > /dev/null; then \
	  echo "check_reset_xcheck passed rsp_valid without reset"; exit 1; \
	fi
	@grep -m 3 '^FAIL unknown output' $(CHECK_BAD)/reset_xcheck.log
	@grep '^FAIL outputs' $(CHECK_BAD)/reset_xcheck.log
	@echo "check_reset_xcheck failed on rsp_valid without reset, as it must"

# Scan shift simulation of the stitched netlist
define SCAN_NETLIST_TCL
$(CHECK_READ_VIEWS)
read_def $(LAYOUT_BUILD)/$(SCAN_STAGE).def
write_verilog $(SCAN_NETLIST)
endef
export SCAN_NETLIST_TCL

# Write the netlist of the stitched layout on each run, from the DEF alone
define write_scan_netlist
mkdir -p $(SCAN_DIR)
printf '%s\n' "$$SCAN_NETLIST_TCL" > $(SCAN_DIR)/netlist.tcl
$(CHECK_OPENROAD) -no_init -exit $(SCAN_DIR)/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
endef

# List the chains for the bench: lengths, and a probe on each flip-flop in order
define chain_probes
awk '/^chain / { chain = $$2; size[chain] = $$4; count[chain] = 0; if (chain + 1 > chains) chains = chain + 1; if ($$4 > longest) longest = $$4; next } \
  NF == 1 { position = count[chain]++; \
    probes = probes sprintf("  assign state[%d][%d] = dut.\\%s .Q;\n", chain, position, $$1); \
    names = names sprintf("    NAMES[%d][%d] = \"%s\";\n", chain, position, $$1); next } \
  NF > 0 { print "unparsed line " NR ": " $$0 > "/dev/stderr"; bad = 1 } \
  END { if (bad || chains == 0) exit 1; \
    for (chain = 0; chain < chains; chain++) if (count[chain] != size[chain]) { print "chain " chain " lists " count[chain] " of " size[chain] > "/dev/stderr"; exit 1 } \
    printf "// generated by checks.mk from the scan chain listing\n"; \
    printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\nlocalparam int LENGTH [CHAINS] = '"'"'{", chains, longest; \
    for (chain = 0; chain < chains; chain++) printf "%s%d", (chain ? ", " : ""), size[chain]; \
    printf "};\nwire state [CHAINS][LONGEST];\nstring NAMES [CHAINS][LONGEST];\n%s", probes; \
    printf "initial begin\n%s  end\n", names }' $(1) > $(2)
endef

check_scan_shift:
	$(write_scan_netlist)
	@$(call chain_probes,$(CHAIN_LIST),$(SCAN_DIR)/scan_chains.svh)
	@echo "scan: $(SCAN_NETLIST), chains of $(CHAIN_LIST)"
	@$(call check_sim,$(CHECK_GATE_SIM),scan_shift_tb,tb/scan_shift_tb.sv $(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_DIR)/scan_shift.log,[0-9]* passed. 0 failed)

# Show that it fails with chain 16 cut after its 100th flip-flop and two
# flip-flops of chain 3 swapped against the listing
define BROKEN_CHAINS_TCL
$(CHECK_READ_VIEWS)
read_def $(LAYOUT_BUILD)/$(SCAN_STAGE).def
set block [ord::get_db_block]
set chains [dict create]
set stream [open $(CHAIN_LIST)]
while {[gets $$stream line] >= 0} {
  if {[regexp {^chain (\d+)} $$line -> chain]} {
    dict set chains $$chain {}
  } elseif {[string trim $$line] ne ""} {
    dict lappend chains $$chain [$$block findInst [string map {[ \\[ ] \\]} [string trim $$line]]]
  }
}
close $$stream
[[lindex [dict get $$chains 16] 100] findITerm SCD] disconnect
set first [lindex [dict get $$chains 3] 10]
set second [lindex [dict get $$chains 3] 11]
set first_name [$$first getName]
set second_name [$$second getName]
$$first rename swap_name
$$second rename $$first_name
$$first rename $$second_name
write_verilog $(CHECK_BAD)/broken_chains.v
endef
export BROKEN_CHAINS_TCL

check_scan_shift_bad:
	@mkdir -p $(CHECK_BAD)
	@$(call chain_probes,$(CHAIN_LIST),$(CHECK_BAD)/scan_chains.svh)
	@printf '%s\n' "$$BROKEN_CHAINS_TCL" > $(CHECK_BAD)/broken_chains.tcl
	$(CHECK_OPENROAD) -no_init -exit $(CHECK_BAD)/broken_chains.tcl > $(CHECK_BAD)/broken_chains.log 2>&1 \
	  || { tail -n 20 $(CHECK_BAD)/broken_chains.log; exit 1; }
	@if $(call check_sim,$(CHECK_GATE_SIM),scan_shift_tb,tb/scan_shift_tb.sv $(CHECK_BAD)/broken_chains.v,$(CHECK_BAD),$(CHECK_BAD)/scan_shift.log,[0-9]* passed. 0 failed) \
	    > /dev/null; then \
	  echo "check_scan_shift passed a cut and a misordered chain"; exit 1; \
	fi
	@grep -E '^FAIL chain (3|16):' $(CHECK_BAD)/scan_shift.log
	@test "$$(grep -c '^FAIL chain' $(CHECK_BAD)/scan_shift.log)" -eq 2
	@echo "check_scan_shift failed on chains 3 and 16 alone, as it must"

# Clock gate activity at the workload, and an enable known at every edge after reset, on the RTL
GATE_MONITOR = tb/gate_activity.sv
GATE_RUN = $(BENCH_FILES) $(GATE_MONITOR) +test=workload +period_ns=$(BENCH_PERIOD)

# Run the workload with the monitor on the given RTL files into the given log, and fail on any error
define gate_activity_sim
{ { $(call check_sim,$(CHECK_RTL_SIM),$(BENCH_TOP),$(GATE_RUN) $(1),tb,$(2),BENCH PASS); } > /dev/null \
  && ! grep -q -E '^(ERROR|BENCH FAIL)' $(2); }
endef

gate_activity:
	@mkdir -p $(CHECKS_DIR)
	@echo "gate activity: every cfb_clock_gate in the workload run, on the RTL"
	@start=$$(date +%s); status=0; \
	if $(call gate_activity_sim,$(RTL),$(CHECKS_DIR)/gate_activity.log); then \
	  echo "gate activity: workload run passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '^(ERROR|BENCH|[0-9]+ failing)' $(CHECKS_DIR)/gate_activity.log | head -n 20; \
	  echo "gate_activity: the workload run failed after $$(( $$(date +%s) - start )) s, see $(CHECKS_DIR)/gate_activity.log"; \
	  status=1; \
	fi; \
	python3 scripts/gate_activity.py $(CHECKS_DIR)/gate_activity.log --netlist $(CHECK_NETLIST) --sources $(RTL) \
	  --gates $(CHECKS_DIR)/gate_activity_gates.txt > $(CHECKS_DIR)/gate_activity.txt || status=1; \
	cat $(CHECKS_DIR)/gate_activity.txt; \
	echo "gate activity: each gate in $(CHECKS_DIR)/gate_activity_gates.txt"; \
	exit $$status

# Feed the first clock gate's enable from a register without reset, which holds an unknown
define UNRESET_ENABLE_AWK
function connection(text, port,    start, depth, position, character) {
  start = match(text, "\\." port "[ \t\n]*\\(");
  if (!start) return "";
  position = start + RLENGTH;
  depth = 1;
  for (; position <= length(text); position++) {
    character = substr(text, position, 1);
    if (character == "(") depth++;
    if (character == ")" && --depth == 0) break;
  }
  connection_start = start + RLENGTH;
  connection_length = position - connection_start;
  return substr(text, connection_start, connection_length);
}
!done && !holding && /^[ \t]*cfb_clock_gate[ \t]/ { holding = 1; held = $$0; indent = $$0; sub(/[^ \t].*/, "", indent);
  name = $$2; if (/\);/) { holding = 0 } else next }
holding { held = held "\n" $$0; if (!/\);/) next; holding = 0 }
held != "" {
  clock = connection(held, "clk");
  enable = connection(held, "enable");
  if (clock == "" || enable == "") { print "no .clk or .enable connection in " name > "/dev/stderr"; exit 1 }
  held = substr(held, 1, connection_start - 1) "unreset_enable" substr(held, connection_start + connection_length);
  print indent "logic unreset_enable;";
  print "";
  print indent "always_ff @(posedge " clock ") begin";
  print indent "  unreset_enable <= unreset_enable;";
  print indent "end";
  print "";
  print held;
  print name > gate_file;
  held = ""; done = 1; next
}
{ print }
END { if (holding) exit 1 }
endef
export UNRESET_ENABLE_AWK

# Show that it fails on an RTL copy whose first gate takes its enable from a register without reset
gate_activity_bad:
	@rm -rf $(CHECK_BAD)/gate_rtl $(CHECK_BAD)/unreset_gate.txt
	@mkdir -p $(CHECK_BAD)/gate_rtl
	cp $(RTL) $(CHECK_BAD)/gate_rtl/
	@file=$$(grep -l -E '^[[:space:]]*cfb_clock_gate[[:space:]]' $(filter-out $(RTL_DIR)/cfb_clock_gate.sv,$(RTL)) | head -n 1); \
	test -n "$$file" || { echo "gate_activity_bad: no cfb_clock_gate instance in rtl/"; exit 1; }; \
	copy=$(CHECK_BAD)/gate_rtl/$$(basename $$file); \
	awk -v gate_file=$(CHECK_BAD)/unreset_gate.txt "$$UNRESET_ENABLE_AWK" $$file > $$copy \
	  || { echo "gate_activity_bad: could not edit the gate in $$file"; exit 1; }; \
	! cmp -s $$file $$copy || { echo "gate_activity_bad: the copy of $$file is unchanged"; exit 1; }; \
	echo "gate_activity_bad: $$(cat $(CHECK_BAD)/unreset_gate.txt) in $$file takes its enable from a register without reset"
	@if $(call gate_activity_sim,$(patsubst $(RTL_DIR)/%,$(CHECK_BAD)/gate_rtl/%,$(RTL)),$(CHECK_BAD)/gate_activity.log); then \
	  echo "gate_activity passed a gate enable without reset"; exit 1; \
	fi
	@grep -m 3 -E "^ERROR: .*clock gate [^ ]*\.$$(cat $(CHECK_BAD)/unreset_gate.txt): enable is [xz] at a rising edge" \
	  $(CHECK_BAD)/gate_activity.log
	@grep -m 1 '^ERROR' $(CHECK_BAD)/gate_activity.log | grep -q 'clock gate .*: enable is [xz] at a rising edge' \
	  || { echo "gate_activity_bad: the run failed first on another check"; exit 1; }
	@echo "gate_activity failed on the gate enable without reset, as it must"

# Bunch path stages against release 1.0: the workload and apply runs with a copy of the release 1.0 bunch path,
# its modules renamed, driven beside the dut by the same inputs and compared with it register by register
STAGE_REFERENCE = 2becc18
STAGE_DIR       = $(CHECKS_DIR)/stage_compare
STAGE_RUNS      = workload apply

# Write the reference RTL, every module renamed with the prefix r10_, into the given folder
define stage_reference
rm -rf $(1) && mkdir -p $(1) && \
for file in $$(git ls-tree --name-only $(STAGE_REFERENCE) rtl/); do \
  git show $(STAGE_REFERENCE):$$file | sed -E 's/\b(cfb_[A-Za-z0-9_]+|amakihi_cfb)\b/r10_\1/g' > $(1)/r10_$$(basename $$file) || exit 1; \
done
endef

# Run the comparison on the given RTL files and run into the given log
define stage_compare_sim
$(CHECK_RTL_SIM) --top $(BENCH_TOP) -I tb $(BENCH_FILES) $(1) $(STAGE_DIR)/reference/*.sv tb/stage_compare.sv \
  +test=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1
endef

check_stage_compare:
	@$(call stage_reference,$(STAGE_DIR)/reference)
	@status=0; \
	for run in $(STAGE_RUNS); do \
	  $(call stage_compare_sim,$(RTL),$$run,$(STAGE_DIR)/$$run.log) || echo "$$run: the simulator exited $$?"; \
	  grep -E '^(STAGE|BENCH)' $(STAGE_DIR)/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^BENCH PASS' $(STAGE_DIR)/$$run.log && grep -q '^STAGE COMPARE PASS' $(STAGE_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# Drop the gain switch from the enable of the first tilt product, which then misses the new gains
check_stage_compare_bad:
	@$(call stage_reference,$(STAGE_DIR)/reference)
	@rm -rf $(CHECK_BAD)/stage_rtl && mkdir -p $(CHECK_BAD)/stage_rtl
	cp $(RTL) $(CHECK_BAD)/stage_rtl/
	sed -i 's/(ratio_load_a || switch_gains)/(ratio_load_a)/' $(CHECK_BAD)/stage_rtl/cfb_tilt_former.sv
	@! cmp -s $(RTL_DIR)/cfb_tilt_former.sv $(CHECK_BAD)/stage_rtl/cfb_tilt_former.sv \
	  || { echo "check_stage_compare_bad: the copy of rtl/cfb_tilt_former.sv is unchanged"; exit 1; }
	@$(call stage_compare_sim,$(patsubst $(RTL_DIR)/%,$(CHECK_BAD)/stage_rtl/%,$(RTL)),apply,$(CHECK_BAD)/stage_compare.log) || true
	@grep -m 3 '^STAGE MISMATCH' $(CHECK_BAD)/stage_compare.log || true
	@grep -q '^STAGE COMPARE FAIL' $(CHECK_BAD)/stage_compare.log \
	  || { echo "check_stage_compare passed a product enable without the gain switch"; exit 1; }
	@grep -m 1 '^STAGE MISMATCH' $(CHECK_BAD)/stage_compare.log | grep -q 'u_tilt\.u_product_a\.' \
	  || { echo "check_stage_compare_bad: the first mismatch is not in the first tilt product"; exit 1; }
	@echo "check_stage_compare failed on the product enable without the gain switch, as it must"

# SRAM clock: every testbench run with the SRAM clock check, which compares the clk0 edges that each
# macro takes with the accesses that the testbench's traffic calls for
SRAM_CLOCK_CHECK = tb/sram_clock_check.sv
SRAM_CLOCK_DIR   = $(CHECKS_DIR)/sram_clock
SRAM_CLOCK_FAULTS = tests/faults/select_behind_access_gate.patch tests/faults/sram_gate_open.patch

# Run every test with the check on the given RTL files into the given folder, and fail on any failed run
define sram_clock_runs
mkdir -p $(2); failed=0; \
for test in $(BENCH_TESTS); do \
  $(CHECK_RTL_SIM) --top $(BENCH_TOP) -I tb $(BENCH_FILES) $(SRAM_CLOCK_CHECK) $(1) \
    +test=$$test +period_ns=$(BENCH_PERIOD) > $(2)/$$test.log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$test.log && ! grep -q -E '^(ERROR|BENCH FAIL)|Error' $(2)/$$test.log; then \
    echo "sram clock: $$test passed"; \
  else \
    echo "sram clock: $$test FAILED: $$(grep -m 1 -E 'ERROR|Error|BENCH FAIL' $(2)/$$test.log)"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "sram clock: $$failed of $(words $(BENCH_TESTS)) runs failed"; \
test $$failed -eq 0
endef

check_sram_clock:
	@echo "sram clock: the $(words $(BENCH_TESTS)) testbench runs with $(SRAM_CLOCK_CHECK), on the RTL"
	@$(call sram_clock_runs,$(RTL),$(SRAM_CLOCK_DIR))
	@grep -h '^sram clock: bank' $(SRAM_CLOCK_DIR)/workload.log | tail -n 14

# Show that it fails with the selects behind the access gate and with an SRAM gate held open
check_sram_clock_bad:
	@for fault in $(SRAM_CLOCK_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(CHECK_BAD)/sram_clock_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(RTL_DIR) $$copy/ && patch -s -d $$copy -p1 < $$fault \
	    || { echo "check_sram_clock_bad: $$fault does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_sram_clock RTL="$$(echo $$copy/rtl/*.sv)" \
	      SRAM_CLOCK_DIR=$$copy/runs > $$copy/check.log 2>&1; then \
	    echo "check_sram_clock passed $$name"; exit 1; \
	  fi; \
	  grep -h -m 1 'traffic calls for' $$copy/runs/*.log | head -n 3 | grep . \
	    || { echo "check_sram_clock_bad: $$name failed on something other than the SRAM clock check"; exit 1; }; \
	  echo "check_sram_clock failed on $$name, as it must"; \
	done

# PI integrator clamp at the ports: every drive sample against the model, with the integrator held at the
# clamp, KP against KI, gains and errors at their extremes, the rails, and the limit values to the last bit
PI_CLAMP_BENCH    = $(MODEL) $(SOURCE_PREFIX)tb/pi_clamp_tb.sv
PI_CLAMP_DIR      = $(BUILD)/clamp_tb
PI_CLAMP_NETLIST ?= $(LAYOUT_BUILD)/netlist/final.v
PI_CLAMP_UNIT     = $(RTL_DIR)/cfb_loop_pi_unit.sv
PI_CLAMP_REFERENCE = 0be5fe3
PI_CLAMP_RELEASE  = $(PI_CLAMP_DIR)/cfb_loop_pi_unit_release_1_2.sv
PI_CLAMP_TURN     = ^FAIL clamp_turn sample 301: cavity 0 I drive 8191, expected 8160

check_pi_clamp:
	@mkdir -p $(PI_CLAMP_DIR)
	@echo "pi clamp: the clamp cases at the ports, on the RTL"
	@$(call check_sim,$(CHECK_RTL_SIM),pi_clamp_tb,$(PI_CLAMP_BENCH) $(RTL),tb,$(PI_CLAMP_DIR)/rtl.log,BENCH PASS)

# Show that it fails with release 1.2's unit, whose integrator stays at the rail after the error turns.
# The unit comes from release 1.2's commit.
$(PI_CLAMP_RELEASE):
	@mkdir -p $(@D)
	git show $(PI_CLAMP_REFERENCE):rtl/cfb_loop_pi_unit.sv > $@.new && mv $@.new $@

check_pi_clamp_bad: $(PI_CLAMP_RELEASE)
	@mkdir -p $(PI_CLAMP_DIR)
	@test -n "$(filter $(PI_CLAMP_UNIT),$(RTL))" || { echo "check_pi_clamp_bad: $(PI_CLAMP_UNIT) is not among the RTL files"; exit 1; }
	@! cmp -s $(PI_CLAMP_UNIT) $(PI_CLAMP_RELEASE) || { echo "check_pi_clamp_bad: $(PI_CLAMP_UNIT) is release 1.2's unit"; exit 1; }
	@echo "pi clamp: the clamp cases with $(PI_CLAMP_RELEASE) in place of $(PI_CLAMP_UNIT)"
	@if $(call check_sim,$(CHECK_RTL_SIM),pi_clamp_tb,$(PI_CLAMP_BENCH) $(filter-out $(PI_CLAMP_UNIT),$(RTL)) $(PI_CLAMP_RELEASE),tb,$(PI_CLAMP_DIR)/release_1_2.log,BENCH PASS) \
	    > /dev/null; then \
	  echo "check_pi_clamp passed release 1.2's unit"; exit 1; \
	fi
	@grep -E '^FAIL|failures$$' $(PI_CLAMP_DIR)/release_1_2.log | grep -v 'drive differs' | head -n 12
	@grep -q '$(PI_CLAMP_TURN)' $(PI_CLAMP_DIR)/release_1_2.log \
	  || { echo "check_pi_clamp_bad: no failure at the first drive after the turn"; exit 1; }
	@echo "check_pi_clamp failed on release 1.2's unit, as it must"

check_pi_clamp_netlist: $(PI_CLAMP_NETLIST)
	@mkdir -p $(PI_CLAMP_DIR)
	@test -s $(PI_CLAMP_NETLIST) || { echo "check_pi_clamp_netlist: no netlist $(PI_CLAMP_NETLIST)"; exit 1; }
	@echo "pi clamp: the clamp cases at the ports, on $(PI_CLAMP_NETLIST)"
	@$(call check_sim,$(CHECK_GATE_SIM),pi_clamp_tb,$(PI_CLAMP_BENCH) $(PI_CLAMP_NETLIST),tb,$(PI_CLAMP_DIR)/netlist.log,BENCH PASS)

# Show that it fails when bit 29 of the first integrator register of cavity 0's unit is held at zero.
# I and Q take turns in that register, so both lose the sign bit of every negative value, and no other cavity fails.
define STUCK_INTEGRATOR_AWK
!holding && /^[ \t]*sky130_fd_sc_hd__[a-z0-9_]+[ \t]+\\u_loop\.pi_lane\[0\]\.u_unit\.integrator\[29\]\$$/ { holding = 1; held = "" }
holding { held = held (held == "" ? "" : "\n") $$0; if ($$0 !~ /\);[ \t]*$$/) next;
  holding = 0; if (sub(/\.D\([^)]*\)/, ".D(1'b0)", held)) changed++; print held; next }
{ print }
END { exit changed != 1 }
endef
export STUCK_INTEGRATOR_AWK

check_pi_clamp_netlist_bad: $(PI_CLAMP_NETLIST)
	@mkdir -p $(PI_CLAMP_DIR)
	@test -s $(PI_CLAMP_NETLIST) || { echo "check_pi_clamp_netlist_bad: no netlist $(PI_CLAMP_NETLIST)"; exit 1; }
	@awk "$$STUCK_INTEGRATOR_AWK" $(PI_CLAMP_NETLIST) > $(PI_CLAMP_DIR)/stuck_integrator.v \
	  || { echo "check_pi_clamp_netlist_bad: no single flip-flop of integrator bit 29 in $(PI_CLAMP_NETLIST)"; exit 1; }
	@echo "pi clamp: the clamp cases on $(PI_CLAMP_NETLIST) with integrator bit 29 of cavity 0's unit held at zero"
	@if $(call check_sim,$(CHECK_GATE_SIM),pi_clamp_tb,$(PI_CLAMP_BENCH) $(PI_CLAMP_DIR)/stuck_integrator.v,tb,$(PI_CLAMP_DIR)/stuck_integrator.log,BENCH PASS) \
	    > /dev/null; then \
	  echo "check_pi_clamp_netlist passed an integrator bit held at zero"; exit 1; \
	fi
	@grep -m 3 '^FAIL clamp_turn sample [0-9]*: drive differs from the model, cavity 0 Q' $(PI_CLAMP_DIR)/stuck_integrator.log \
	  || { echo "check_pi_clamp_netlist_bad: the run failed, but not on cavity 0 in the clamp case"; exit 1; }
	@! grep -E '^FAIL .*cavity [123] ' $(PI_CLAMP_DIR)/stuck_integrator.log | head -n 3 | grep . \
	  || { echo "check_pi_clamp_netlist_bad: other cavities fail as well"; exit 1; }
	@echo "check_pi_clamp_netlist failed on the integrator bit held at zero, as it must"

# APPLY and CANCEL at the ports, at 40 and 16 multipliers: both cavity groups switch or neither where the marked
# sample was within five cycles of its PI stage, and a KP written right behind the CANCEL never reaches the drive
APPLY_CANCEL_BENCH     = $(MODEL) $(SOURCE_PREFIX)tb/apply_cancel_tb.sv
APPLY_CANCEL_DIR       = $(BUILD)/apply_cancel_tb
APPLY_CANCEL_LOOP      = $(RTL_DIR)/cfb_cavity_loop.sv
APPLY_CANCEL_REFERENCE = 650299a
APPLY_CANCEL_RELEASE   = $(APPLY_CANCEL_DIR)/cfb_cavity_loop_release_1_4.sv

check_apply_cancel:
	@mkdir -p $(APPLY_CANCEL_DIR)
	@echo "apply cancel: APPLY then CANCEL at every spacing from 0 to 8 cycles, on the RTL"
	@$(call check_sim,$(CHECK_RTL_SIM),apply_cancel_tb,$(APPLY_CANCEL_BENCH) $(RTL),tb,$(APPLY_CANCEL_DIR)/rtl.log,BENCH PASS)

# Show that it fails with release 1.4's loop, whose CANCEL removed every mark. The loop comes from that release's commit.
$(APPLY_CANCEL_RELEASE):
	@mkdir -p $(@D)
	git show $(APPLY_CANCEL_REFERENCE):rtl/cfb_cavity_loop.sv > $@.new && mv $@.new $@

check_apply_cancel_bad: $(APPLY_CANCEL_RELEASE)
	@mkdir -p $(APPLY_CANCEL_DIR)
	@test -n "$(filter $(APPLY_CANCEL_LOOP),$(RTL))" || { echo "check_apply_cancel_bad: $(APPLY_CANCEL_LOOP) is not among the RTL files"; exit 1; }
	@! cmp -s $(APPLY_CANCEL_LOOP) $(APPLY_CANCEL_RELEASE) || { echo "check_apply_cancel_bad: $(APPLY_CANCEL_LOOP) is release 1.4's loop"; exit 1; }
	@echo "apply cancel: the same trials with $(APPLY_CANCEL_RELEASE) in place of $(APPLY_CANCEL_LOOP)"
	@if $(call check_sim,$(CHECK_RTL_SIM),apply_cancel_tb,$(APPLY_CANCEL_BENCH) $(filter-out $(APPLY_CANCEL_LOOP),$(RTL)) $(APPLY_CANCEL_RELEASE),tb,$(APPLY_CANCEL_DIR)/release_1_4.log,BENCH PASS) \
	    > /dev/null; then \
	  echo "check_apply_cancel passed release 1.4's loop"; exit 1; \
	fi
	@grep -m 3 '^FAIL array 40 .*must switch the PI group' $(APPLY_CANCEL_DIR)/release_1_4.log \
	  || { echo "check_apply_cancel_bad: no failure of a kept mark at 40 multipliers"; exit 1; }
	@echo "check_apply_cancel failed on release 1.4's loop, as it must"

# Cavity loop latency at the pins, at every array size that the documents accept. A size over the limit fails
# unless tb/pending lists it as loop_pin_latency_SIZE, and a listed size that meets the limit fails too.
LOOP_PIN_SIZES  = $(shell seq 16 40)
LOOP_PIN_DIR   ?= $(CHECKS_DIR)/loop_pin_latency
LOOP_PIN_BENCH  = $(MODEL) $(SOURCE_PREFIX)tb/loop_pin_latency_tb.sv
LOOP_PIN_RTL   ?= $(RTL)
LOOP_PIN_JOBS   = 3
LOOP_PIN_RUNS   = $(addprefix loop_pin_latency_,$(LOOP_PIN_SIZES))

# Turn a log into a row of the table; a run without its result line, its pass line or a clean exit fails
define LOOP_PIN_ROW_AWK
/^RESULT / { for (n = 2; n <= NF; n++) { split($$n, pair, "="); field[pair[1]] = pair[2] }; found = 1 }
/^BENCH PASS$$/ { passed = 1 }
END {
  verdict = (found && passed && status == 0 && field["multipliers"] == size) ? "PASS" : "FAIL"
  if (!found) { field["cycles_per_sample"] = "-"; field["edge_max"] = "-"; field["pin_max"] = "-" }
  printf "%-5s %-17s %-12s %-12s %s\n", size, field["cycles_per_sample"], field["edge_max"], field["pin_max"], verdict
}
endef
export LOOP_PIN_ROW_AWK

.PHONY: $(LOOP_PIN_RUNS)

$(LOOP_PIN_RUNS): loop_pin_latency_%:
	@mkdir -p $(LOOP_PIN_DIR)
	@rm -f $(LOOP_PIN_DIR)/size_$*.row
	@$(CHECK_RTL_SIM) --top loop_pin_latency_tb -I tb -DLOOP_MULTIPLIERS=$* $(LOOP_PIN_BENCH) $(LOOP_PIN_RTL) \
	  > $(LOOP_PIN_DIR)/size_$*.log 2>&1; status=$$?; \
	awk -v size=$* -v status=$$status "$$LOOP_PIN_ROW_AWK" $(LOOP_PIN_DIR)/size_$*.log > $(LOOP_PIN_DIR)/size_$*.row; \
	cat $(LOOP_PIN_DIR)/size_$*.row

check_loop_pin_latency:
	@mkdir -p $(LOOP_PIN_DIR)
	@echo "loop pin latency: sizes $(firstword $(LOOP_PIN_SIZES)) to $(lastword $(LOOP_PIN_SIZES)), limit 300 ns pin to pin"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(LOOP_PIN_JOBS) $(LOOP_PIN_RUNS) CHECK_SIM_THREADS=4 > /dev/null
	@{ printf "%-5s %-17s %-12s %-12s %s\n" size cycles_per_sample edge_max_ns pin_max_ns verdict; \
	  for size in $(LOOP_PIN_SIZES); do \
	    if [ -s $(LOOP_PIN_DIR)/size_$$size.row ]; then cat $(LOOP_PIN_DIR)/size_$$size.row; \
	    else printf "%-5s %-17s %-12s %-12s %s\n" $$size - - - FAIL; fi; \
	  done; } > $(LOOP_PIN_DIR)/summary.txt
	@cat $(LOOP_PIN_DIR)/summary.txt
	@status=0; \
	for size in $(LOOP_PIN_SIZES); do \
	  verdict=$$(awk -v size=$$size '$$1 == size { print $$5 }' $(LOOP_PIN_DIR)/summary.txt); \
	  listed=$$(grep -c "^loop_pin_latency_$$size[[:space:]]" tb/pending); \
	  if [ "$$verdict" = PASS ] && [ $$listed -gt 0 ]; then echo "FAIL $$size: meets the limit but is listed in tb/pending"; status=1; \
	  elif [ "$$verdict" != PASS ] && [ $$listed -gt 0 ]; then echo "listed miss $$size: over the limit, in tb/pending"; \
	  elif [ "$$verdict" != PASS ]; then echo "FAIL $$size: see $(LOOP_PIN_DIR)/size_$$size.log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_loop_pin_latency passed, listed misses aside"; fi; \
	exit $$status

# Show that it fails when the drive leaves one clk_cav cycle later, at 20 multipliers, which meet the limit by 7 ns
LOOP_PIN_FAULT = tests/faults/drive_one_cycle_later.patch

check_loop_pin_latency_bad:
	@rm -rf $(CHECK_BAD)/loop_pin && mkdir -p $(CHECK_BAD)/loop_pin
	@cp -r $(RTL_DIR) $(CHECK_BAD)/loop_pin/ && patch -s -d $(CHECK_BAD)/loop_pin -p1 < $(LOOP_PIN_FAULT) \
	  || { echo "check_loop_pin_latency_bad: $(LOOP_PIN_FAULT) does not apply"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) loop_pin_latency_20 \
	  LOOP_PIN_RTL="$$(echo $(CHECK_BAD)/loop_pin/rtl/*.sv)" LOOP_PIN_DIR=$(CHECK_BAD)/loop_pin/runs
	@grep -q ' FAIL$$' $(CHECK_BAD)/loop_pin/runs/size_20.row \
	  || { echo "check_loop_pin_latency passed the later drive at 20 multipliers"; exit 1; }
	@grep -m 2 '^FAIL' $(CHECK_BAD)/loop_pin/runs/size_20.log
	@echo "check_loop_pin_latency failed on the later drive, as it must"

# SRAM paths at ss and ff, with the read budget of 2.3 times the typical access and setup in the timing at ss
SRAM_BUDGET_DIR = $(CHECKS_DIR)/sram_budget
SRAM_BUDGET_REFERENCE = 650299a

check_sram_budget:
	@mkdir -p $(SRAM_BUDGET_DIR)
	cp $(CHECK_DEF) $(SRAM_BUDGET_DIR)/layout.def
	@status=0; \
	for corner in ss ff; do \
	  spef=$$(if [ $$corner = ff ]; then echo $(CHECK_SPEF_FF); else echo $(CHECK_SPEF_SS); fi); \
	  env $(CHECK_ENV) LAYOUT_DEF=$(SRAM_BUDGET_DIR)/layout.def LAYOUT_SPEF=$$spef CHECK_CORNER=$$corner \
	    $(CHECK_OPENROAD) -exit scripts/check_sram_budget.tcl > $(SRAM_BUDGET_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(checking|PASS|FAIL|worst|check_sram_budget)' $(SRAM_BUDGET_DIR)/$$corner.log \
	    || { echo "FAIL $$corner: no report, see $(SRAM_BUDGET_DIR)/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Show that it fails with release 1.4's constraints, which timed the SRAM at 1.10 times its typical figures
check_sram_budget_bad:
	@mkdir -p $(CHECK_BAD)/sram_budget
	git show $(SRAM_BUDGET_REFERENCE):constraints/$(TOP).func.sdc > $(CHECK_BAD)/sram_budget/release_1_4.sdc
	@if env $(CHECK_ENV) LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF_SS) CHECK_CORNER=ss SDC=$(CHECK_BAD)/sram_budget/release_1_4.sdc \
	    $(CHECK_OPENROAD) -exit scripts/check_sram_budget.tcl > $(CHECK_BAD)/sram_budget/ss.log 2>&1; then \
	  echo "check_sram_budget passed release 1.4's constraints"; exit 1; \
	fi
	@grep -E '^FAIL (access|setup)_budget' $(CHECK_BAD)/sram_budget/ss.log \
	  || { echo "check_sram_budget_bad: the run failed, but not on the budget"; tail -n 5 $(CHECK_BAD)/sram_budget/ss.log; exit 1; }
	@echo "check_sram_budget failed on release 1.4's constraints, as it must"
