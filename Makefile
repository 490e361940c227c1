# Amakihi-CFB build

TOP = amakihi_cfb
SIGNOFF = signoff
SIGNOFF_CORES ?= 4

# Two variants share this Makefile. The frozen one is the release, built from rtl/ by the whole
# flow; make with no target builds its routed layout. The ECO variant (VARIANT=eco) is the method
# for the next functional change: it applies eco/change.patch to a copy of rtl/, model/, tb/ and
# tests/ in its own build folder, and changes the frozen routed layout to match. The patch is
# empty while no change is under way, and the ECO must then leave the layout as it is.
VARIANT ?= frozen
FROZEN_BUILD = build/$(TOP)
ECO_BUILD = build/$(TOP)_eco
ifeq ($(VARIANT),eco)
BUILD = $(ECO_BUILD)
CONFIG = signoff/$(TOP)_eco.toml
SOURCE_PREFIX = $(BUILD)/source/
LAYOUT_FROM = eco
LAYOUT_IMAGE = $(BUILD)/layout.png
LAYOUT_PICTURE = $(BUILD)/placement.png
else ifeq ($(VARIANT),frozen)
BUILD = $(FROZEN_BUILD)
CONFIG = signoff/$(TOP).toml
SOURCE_PREFIX =
LAYOUT_FROM = new
LAYOUT_IMAGE = doc/images/layout.png
LAYOUT_PICTURE = doc/images/placement.png
else
$(error VARIANT is frozen or eco, not $(VARIANT))
endif
LAYOUT_DIR = $(BUILD)
ECO_START_DIR = $(FROZEN_BUILD)
RTL_DIR = $(SOURCE_PREFIX)rtl
RTL = $(addprefix $(SOURCE_PREFIX),$(sort $(wildcard rtl/*.sv)))
MODEL = $(SOURCE_PREFIX)model/cfb_model_pkg.sv
SIM_RTL = $(RTL)
SIM_BUILD = $(BUILD)/sim
HANDOFF_LAYOUT = $(FROZEN_BUILD)

all: final

include tools/tools.mk
-include flow/flow.mk
-include tools/sim.mk
-include checks.mk
-include handoff.mk

SYNTH_NETLIST = $(BUILD)/synth.v
PLACED_STAGE = detail_place
PLACED_DEF = $(BUILD)/$(PLACED_STAGE).def
ROUTED_STAGE = final
LAST_STAGE ?= $(ROUTED_STAGE)
LAST_NETLIST = $(BUILD)/netlist/$(LAST_STAGE).v

.PHONY: eco_unchanged eco_unchanged_bad synth place routed equivalence equivalence-synth equivalence-bad early check-placed check-routed placed-slack check-floorplan ci signoff

# Synthesis
synth: $(SYNTH_NETLIST)

# Synthesis builds its operators like release 1.2's, taken from its commit, so that the PI units'
# sums keep the form that met timing there; the ECO's synthesis builds like its start's.
SYNTH_REFERENCE = 0be5fe3
ifeq ($(VARIANT),eco)
SYNTH_LIKE_FILE = $(ECO_START_DIR)/synth_choices.txt

$(SYNTH_LIKE_FILE): $(sort $(wildcard rtl/*.sv)) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory VARIANT=frozen synth
else
SYNTH_LIKE_DIR = $(BUILD)/like
SYNTH_LIKE_FILE = $(SYNTH_LIKE_DIR)/synth_choices.txt

$(SYNTH_LIKE_FILE): $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	@echo "synth: synthesizing the RTL of $(SYNTH_REFERENCE) for its operator choices"
	@rm -rf $(SYNTH_LIKE_DIR) && mkdir -p $(SYNTH_LIKE_DIR)/source
	git archive $(SYNTH_REFERENCE) rtl | tar -x -C $(SYNTH_LIKE_DIR)/source
	env SYNTH_OUT=$(SYNTH_LIKE_DIR) SYNTH_RTL="$$(ls $(SYNTH_LIKE_DIR)/source/rtl/*.sv | sort)" SYNTH_LIKE= $(SYNTHESIS) \
	  > $(SYNTH_LIKE_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_LIKE_DIR)/synth.log; exit 1; }
	@test -s $@
endif

$(SYNTH_NETLIST): $(RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIKE_FILE)
	@echo "synth: $(words $(RTL)) RTL files from $(RTL_DIR)"
	@mkdir -p $(BUILD)
	env SYNTH_RTL="$(RTL)" SYNTH_LIKE=$(SYNTH_LIKE_FILE) $(SYNTHESIS) > $(BUILD)/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(BUILD)/synth_results.txt

# Placement, by the flow, or after a functional ECO the start's, which the ECO keeps
ifeq ($(LAYOUT_FROM),eco)
place: eco_start

$(PLACED_DEF): eco_start
else
place: $(PLACED_STAGE)

$(PLACED_DEF): $(PLACED_STAGE)
endif

# Routing, ECO and fill, without the GDS
routed: $(BUILD)/$(ROUTED_STAGE).odb

# Equivalence of the last netlist of the flow with the RTL
define NETLIST_TCL
read_lef $(TECH_LEF)
read_lef $(CELL_LEF)
read_lef $(KIT_SRAM_LEF)
read_def $(BUILD)/$(LAST_STAGE).def
write_verilog $(LAST_NETLIST)
endef
export NETLIST_TCL

$(LAST_NETLIST): $(BUILD)/$(LAST_STAGE).odb
	@mkdir -p $(@D)
	@echo "$$NETLIST_TCL" > $(BUILD)/netlist.tcl
	$(OPENROAD) -no_init -exit $(BUILD)/netlist.tcl > $(BUILD)/netlist.log 2>&1 || { tail -n 20 $(BUILD)/netlist.log; exit 1; }

equivalence: $(LAST_NETLIST) $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(LAST_NETLIST) $(BUILD)/equivalence layout $(SYNTH_NETLIST)

equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(SYNTH_NETLIST) $(BUILD)/equivalence_synth synthesis

# The same proof on a copy of the netlist with one gate before a response register inverted,
# which has to fail. The proof of the routed netlist against the synthesized one pairs registers;
# on a changed netlist it may end without an answer (exit 2) in place of a difference (exit 1).
MUTANT_REGISTER = u_command.rsp_data[2]

equivalence-bad: $(LAST_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/equivalence_bad
	python3 scripts/mutate_netlist.py $(LAST_NETLIST) $(BUILD)/equivalence_bad/mutant.v '$(MUTANT_REGISTER)'
	@status=0; $(EQUIVALENCE) $(BUILD)/equivalence_bad/mutant.v $(BUILD)/equivalence_bad/check layout $(SYNTH_NETLIST) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence-bad: the changed netlist differs from the RTL, as it should"; \
	elif [ $$status -eq 2 ]; then echo "equivalence-bad: the changed netlist is not proved equal (no answer), so the check fails, as it should"; \
	else echo "equivalence-bad: exit $$status, where 1 (not equivalent) or 2 (no answer) was expected"; exit 1; fi

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/$(TOP).early

# Macros, supplies and legal placement on the placed layout
check-placed: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --only placement,macros,grid -D layout=$(PLACED_STAGE) -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(TOP).placed

# Macros, supplies, routing and slack of the routed layout, by the sign-off command.
# Only rows of tb/pending may fail here.
check-routed: $(BUILD)/$(ROUTED_STAGE).odb
	$(SIGNOFF) run $(CONFIG) --only placement,macros,grid,routing,slack -D layout=$(ROUTED_STAGE) -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(TOP).routed

# Floorplan and scan targets, by the layout's own check, and its failure on bad layouts
check-floorplan: check_floorplan check_floorplan_bad

# Setup slack of the placed layout at the slow corner, by the sign-off constraints with ideal clocks
define PLACED_SLACK_TCL
read_lef $(TECH_LEF)
read_lef $(CELL_LEF)
read_lef $(KIT_SRAM_LEF)
read_liberty $(SLOW_LIB)
read_liberty $(KIT_SRAM_LIB)
read_def $(PLACED_DEF)
read_sdc $(SYNTH_SDC)
source $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
puts "placed setup slack [format %.3f [sta::worst_slack -max]]"
puts "placed setup tns [format %.3f [sta::total_negative_slack -max]]"
endef
export PLACED_SLACK_TCL

placed-slack: $(PLACED_DEF)
	@echo "$$PLACED_SLACK_TCL" > $(BUILD)/placed_slack.tcl
	$(OPENROAD) -no_init -exit $(BUILD)/placed_slack.tcl > $(BUILD)/placed_slack.log 2>&1 || { tail -n 20 $(BUILD)/placed_slack.log; exit 1; }
	@grep "^placed setup" $(BUILD)/placed_slack.log
	@slack=$$(awk '/^placed setup slack/ {print $$4}' $(BUILD)/placed_slack.log); \
	if awk "BEGIN {exit !($$slack < 0)}"; then \
	  if grep -q "^$(TOP):slack" tb/pending; then echo "placed-slack: negative, and listed in tb/pending"; \
	  else echo "placed-slack: negative, and not listed in tb/pending"; exit 1; fi; \
	fi

# The ECO method on the released layout with the empty patch, which must change nothing: an empty
# patch, and the sign-off frozen check of the ECO's layout against the release's, with no exception
ECO_UNCHANGED_OUT = build/signoff/$(TOP)_eco.frozen
ECO_EMPTY_PATCH = grep -E '^(cells removed|cells added|pins reconnected) 0$$' $(1) | wc -l | grep -qx 3

eco_unchanged:
	$(MAKE) --no-print-directory VARIANT=eco build/$(TOP)_eco/final.odb
	@$(call ECO_EMPTY_PATCH,$(ECO_BUILD)/eco/patch_summary.txt) \
	  || { echo "eco_unchanged: the empty patch changed the layout"; cat $(ECO_BUILD)/eco/patch_summary.txt; exit 1; }
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only frozen,routing -j $(SIGNOFF_CORES) --out $(ECO_UNCHANGED_OUT)
	@echo "eco_unchanged: the ECO with the empty patch left the release's layout as it was"

# Show that the patch test fails on a summary with one added cell
eco_unchanged_bad:
	@mkdir -p $(ECO_BUILD)/eco/bad
	printf 'cells removed 0\ncells added 1\npins reconnected 0\n' > $(ECO_BUILD)/eco/bad/patch_summary.txt
	@if $(call ECO_EMPTY_PATCH,$(ECO_BUILD)/eco/bad/patch_summary.txt); then \
	  echo "eco_unchanged_bad: a patch with an added cell passed as empty"; exit 1; fi
	@echo "eco_unchanged_bad: the patch with an added cell is not empty, as it must"

# Continuous integration, on the release and on the ECO method with the empty patch
# Every step runs, so that one failure does not hide the next, and each prints its time.
CI_STEPS = bench checks_rtl synth place early check-placed routed check-routed check-floorplan equivalence \
  eco_start_bad eco_unchanged eco_unchanged_bad
CI_ECO_STEPS = eco_start_bad

ci:
	@passed=0; failures=0; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  case $$step in \
	    bench) $(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/$(TOP).bench; status=$$? ;; \
	    $(CI_ECO_STEPS)) $(MAKE) --no-print-directory VARIANT=eco $$step; status=$$? ;; \
	    *) $(MAKE) --no-print-directory $$step; status=$$? ;; \
	  esac; \
	  echo "ci: $$step exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failures=$$((failures + 1)); failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failures failed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# Sign-off of the release, from a clean checkout to GDS
# The project's own checks run even when the command fails, and both must pass. The hand-off views are built
# first, so that the command compares the committed ones with views of this layout.
signoff: synth final handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
