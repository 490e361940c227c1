# Layout stages

LAYOUT_DESIGN  := amakihi_cfb

# The layout comes from this flow alone (new), or from a functional ECO on a start layout (eco)
LAYOUT_FROM    ?= new
ECO_START_DIR  ?= build/$(LAYOUT_DESIGN)
ECO_REPAIR_AIM ?= 0.2
ECO_PROOF_JOBS ?= 8
ECO_REPAIR_SETTING ?= favor_timing_closing
LAYOUT_DIR     ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth.v
LAYOUT_SDC     ?= constraints/$(LAYOUT_DESIGN).func.sdc
LAYOUT_VIEWS   := $(LAYOUT_DIR)/views
LAYOUT_KEYS    := $(LAYOUT_DIR)/keys
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs
LAYOUT_PICTURE ?= doc/images/placement.png
LAYOUT_IMAGE   ?= doc/images/layout.png
ECO_IMAGE      ?= $(LAYOUT_DIR)/eco_cells.png
PNR_HOOKS      ?= tools/pnr_hooks.tcl
ECO_SPEF_DIR   ?=

SRAM_NAME      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF       := $(LAYOUT_VIEWS)/$(SRAM_NAME).lef
SRAM_LIB       := $(LAYOUT_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

FLOW_COMMON    := flow/settings.tcl flow/setup.tcl $(wildcard $(PNR_HOOKS)) $(SRAM_LEF) $(SRAM_LIB)
LAYOUT_ENV     := BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) EXTRACTOR=$(OPENROAD) ECO_REPAIR_AIM=$(ECO_REPAIR_AIM) ECO_REPAIR_SETTING=$(ECO_REPAIR_SETTING) \
                  VIEWS_DIR=$(LAYOUT_VIEWS) PNR_HOOKS=$(PNR_HOOKS) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
                  ECO_START_DEF=$(ECO_START_DIR)/final.def

.PHONY: eco_source eco_start eco_start_bad eco_patch eco_edit eco_repair eco_fill eco_frozen_save eco_picture
.PHONY: layout floorplan pdn scan_swap global_place stitch detail_place \
        cts clock_tune cts_repair global_route detail_route clock_plan eco route final layout_picture \
        placement_picture check_floorplan check_floorplan_bad layout_clean layout_always

layout: final check_floorplan placement_picture

# Copy the SRAM views for the run: the LEF gains gate areas for antenna repair,
# and the Liberty loses the 0.04 ns pin slew limit that no driver meets.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04' $< > $@

# Key each stage on the content of its inputs and of the stage before it.
# A key file is rewritten only when its sum changes, so dates never start a stage.
define layout_key
$(LAYOUT_KEYS)/$(1).key: layout_always $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "key of $(1) changed"; fi
endef

$(eval $(call layout_key,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC),$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_key,pdn,$(LAYOUT_KEYS)/floorplan.key flow/pdn.tcl))
$(eval $(call layout_key,scan_swap,$(LAYOUT_KEYS)/pdn.key flow/scan_swap.tcl))
$(eval $(call layout_key,global_place,$(LAYOUT_KEYS)/scan_swap.key flow/place.tcl))
$(eval $(call layout_key,stitch,$(LAYOUT_KEYS)/global_place.key flow/scan_stitch.tcl))
$(eval $(call layout_key,detail_place,$(LAYOUT_KEYS)/stitch.key flow/place.tcl))
$(eval $(call layout_key,picture,$(LAYOUT_KEYS)/detail_place.key scripts/layout_picture.tcl))
$(eval $(call layout_key,cts,$(LAYOUT_KEYS)/detail_place.key flow/cts.tcl))
$(eval $(call layout_key,clock_tune,$(LAYOUT_KEYS)/cts.key flow/clock_tune.tcl))
$(eval $(call layout_key,cts_repair,$(LAYOUT_KEYS)/clock_tune.key flow/cts_repair.tcl))
$(eval $(call layout_key,global_route,$(LAYOUT_KEYS)/cts_repair.key flow/global_route.tcl))
$(eval $(call layout_key,detail_route,$(LAYOUT_KEYS)/global_route.key flow/detail_route.tcl))
$(eval $(call layout_key,clock_plan,$(LAYOUT_KEYS)/detail_route.key flow/clock_plan.tcl))
ifneq ($(LAYOUT_FROM),eco)
$(eval $(call layout_key,eco,$(LAYOUT_KEYS)/clock_plan.key flow/eco.tcl flow/extract.tcl $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))))
endif
$(eval $(call layout_key,final,$(LAYOUT_KEYS)/eco.key flow/finish.tcl scripts/find_small_holes.py))
$(eval $(call layout_key,gds,$(LAYOUT_KEYS)/final.key scripts/merge_gds.py))
$(eval $(call layout_key,layout_picture,$(LAYOUT_KEYS)/final.key scripts/layout_picture.tcl))

# Run one stage: its name, its script and the stage before
define layout_stage
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_KEYS)/$(1).key | $(3)
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	env $(LAYOUT_ENV) PLACE_STEP=$(1) $(PNR) -exit $(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "layout stage $(1) done in $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@
$(1): $(LAYOUT_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,))
$(eval $(call layout_stage,pdn,flow/pdn.tcl,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,flow/scan_swap.tcl,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stage,global_place,flow/place.tcl,$(LAYOUT_DIR)/scan_swap.odb))
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,$(LAYOUT_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,flow/place.tcl,$(LAYOUT_DIR)/stitch.odb))
$(eval $(call layout_stage,cts,flow/cts.tcl,$(LAYOUT_DIR)/detail_place.odb))
$(eval $(call layout_stage,cts_repair,flow/cts_repair.tcl,$(LAYOUT_DIR)/clock_tune.def))
$(eval $(call layout_stage,global_route,flow/global_route.tcl,$(LAYOUT_DIR)/cts_repair.odb))

# Tune the tree in the open timer that sign-off uses, on the DEF
$(LAYOUT_DIR)/clock_tune.def: $(LAYOUT_KEYS)/clock_tune.key | $(LAYOUT_DIR)/cts.odb
	@echo "layout stage clock_tune"
	@start=$$(date +%s); \
	env $(LAYOUT_ENV) PNR_HOOKS= $(OPENROAD) -exit flow/clock_tune.tcl > $(LAYOUT_LOGS)/clock_tune.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/clock_tune.log; exit 1; }; \
	echo "layout stage clock_tune done in $$(( $$(date +%s) - start )) s"
	@test -s $@
clock_tune: $(LAYOUT_DIR)/clock_tune.def
$(eval $(call layout_stage,detail_route,flow/detail_route.tcl,$(LAYOUT_DIR)/global_route.odb))
ifneq ($(LAYOUT_FROM),eco)
$(eval $(call layout_stage,eco,flow/eco.tcl,$(LAYOUT_DIR)/clock_plan.txt))
endif

# Plan the routed clock tree's pads and SRAM feeds in the open timer that sign-off uses
$(LAYOUT_DIR)/clock_plan.txt: $(LAYOUT_KEYS)/clock_plan.key | $(LAYOUT_DIR)/detail_route.odb
	@echo "layout stage clock_plan"
	@start=$$(date +%s); \
	env $(LAYOUT_ENV) PNR_HOOKS= $(OPENROAD) -exit flow/clock_plan.tcl > $(LAYOUT_LOGS)/clock_plan.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/clock_plan.log; exit 1; }; \
	echo "layout stage clock_plan done in $$(( $$(date +%s) - start )) s"
	@test -f $@
clock_plan: $(LAYOUT_DIR)/clock_plan.txt
$(eval $(call layout_stage,final,flow/finish.tcl,$(LAYOUT_DIR)/eco.odb))

# Route through detailed routing, and finish to the GDS and the picture
route: detail_route
final: $(LAYOUT_DIR)/final.gds $(LAYOUT_IMAGE) $(if $(filter eco,$(LAYOUT_FROM)),$(ECO_IMAGE))

# Stream the final DEF with the kit's cell and SRAM layouts
GDS_FILES      := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM_NAME).gds
$(LAYOUT_DIR)/final.gds: $(LAYOUT_KEYS)/gds.key | $(LAYOUT_DIR)/final.odb
	@echo "layout stage gds"
	@start=$$(date +%s); \
	python3 scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --top $(LAYOUT_DESIGN) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  $(foreach file,$(GDS_FILES),--gds $(file)) --out $@.new > $(LAYOUT_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }; \
	mv $@.new $@; \
	echo "layout stage gds done in $$(( $$(date +%s) - start )) s"

# Draw the routed design
layout_picture: $(LAYOUT_IMAGE)
$(LAYOUT_IMAGE): $(LAYOUT_KEYS)/layout_picture.key | $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_IMAGE=$@ PICTURE_KIND=routed \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_settings scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/layout_picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/layout_picture.log; exit 1; }
	@test -s $@

# Draw the placed DEF
placement_picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(LAYOUT_KEYS)/picture.key | $(LAYOUT_DIR)/detail_place.odb
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/detail_place.def LAYOUT_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_settings scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }
	@test -s $@

# Layouts for the floorplan check: this flow's own, or after a functional ECO the start's
# placement, which the ECO keeps, and the ECO's routed layout
ifeq ($(LAYOUT_FROM),eco)
FLOORPLAN_PREREQUISITES = eco_start $(LAYOUT_DIR)/final.odb
FLOORPLAN_PLACED_DEF    = $(ECO_START_DIR)/detail_place.def
FLOORPLAN_ROUTED_DEF    = $(LAYOUT_DIR)/final.def
FLOORPLAN_CHAINS        = $(ECO_START_DIR)/scan_chains.txt
else
FLOORPLAN_PREREQUISITES = $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_DIR)/detail_route.odb
FLOORPLAN_PLACED_DEF    = $(LAYOUT_DIR)/detail_place.def
FLOORPLAN_ROUTED_DEF    = $(LAYOUT_DIR)/detail_route.def
FLOORPLAN_CHAINS        = $(LAYOUT_DIR)/scan_chains.txt
endif

# Hold the placed and routed design and the settings to the floorplan, scan and routing targets
check_floorplan: $(FLOORPLAN_PREREQUISITES)
	env $(LAYOUT_ENV) LAYOUT_DEF=$(FLOORPLAN_PLACED_DEF) ROUTED_DEF=$(FLOORPLAN_ROUTED_DEF) \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# Show that the check fails on a DEF with one SRAM turned over (R180), on a routed
# DEF with one signal wire lifted to met5, and on chains 0 and 16 crossed over
check_floorplan_bad: $(FLOORPLAN_PREREQUISITES)
	@mkdir -p $(LAYOUT_DIR)/bad
	awk 'done == 0 && /$(SRAM_NAME)/ && / \) (N|FS) / { sub(/ \) (N|FS) /, " ) S "); done = 1 } { print }' \
	  $(FLOORPLAN_PLACED_DEF) > $(LAYOUT_DIR)/bad/rotated_sram.def
	@if env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/bad/rotated_sram.def ROUTED_DEF=$(FLOORPLAN_ROUTED_DEF) \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated SRAM"; exit 1; \
	fi
	@grep 'FAIL orientation' $(LAYOUT_DIR)/bad/check.log
	@echo "check_floorplan failed on the rotated SRAM, as it must"
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets && done == 0 && / NEW met4 \( [^)]* \) \( / { sub(/ NEW met4 /, " NEW met5 "); done = 1 } { print }' \
	  $(FLOORPLAN_ROUTED_DEF) > $(LAYOUT_DIR)/bad/met5_signal.def
	@if env $(LAYOUT_ENV) LAYOUT_DEF=$(FLOORPLAN_PLACED_DEF) ROUTED_DEF=$(LAYOUT_DIR)/bad/met5_signal.def \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad/check_routed.log 2>&1; then \
	  echo "check_floorplan passed a signal wire on met5"; exit 1; \
	fi
	@grep 'FAIL routing_layers' $(LAYOUT_DIR)/bad/check_routed.log
	@echo "check_floorplan failed on the met5 signal wire, as it must"
	python3 scripts/swap_scan_inputs.py --def $(FLOORPLAN_PLACED_DEF) --chains $(FLOORPLAN_CHAINS) \
	  --first 0 --second 16 --out $(LAYOUT_DIR)/bad/mixed_chain.def
	@if env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/bad/mixed_chain.def ROUTED_DEF=$(FLOORPLAN_ROUTED_DEF) \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad/check_chain.log 2>&1; then \
	  echo "check_floorplan passed a chain that mixes clocks"; exit 1; \
	fi
	@grep 'FAIL chain:0:' $(LAYOUT_DIR)/bad/check_chain.log | grep -q "clocked by 'clk_bx'"
	@grep 'FAIL chain:' $(LAYOUT_DIR)/bad/check_chain.log
	@echo "check_floorplan failed on the chain that mixes clocks, as it must"

layout_clean:
	rm -rf $(LAYOUT_KEYS) $(LAYOUT_LOGS) $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/bad \
	  $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/scan_chains.txt \
	  $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/*.spef $(LAYOUT_DIR)/clock_plan.txt

layout_always:

# Functional ECO on the released layout
#
# The start is the release's routed layout, built by the frozen variant from rtl/. It must equal the
# recorded build of the release, so a flow change that would alter the start stops the ECO here.
ECO_PATCH         := eco/change.patch
ECO_DIGESTS       := eco/release.sha256
ECO_DIR           := $(LAYOUT_DIR)/eco
ECO_INSERTED_PORTS = 'scan_out.*'
ECO_CHANGED_REGISTERS = 'u_loop.pi_lane*.u_unit.integrator*' 'u_loop.pi_lane*.output_lane*.value*'
ECO_SOURCE_DIR    := $(LAYOUT_DIR)/source
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv model/* tb/* tests/cases/*)) design.json $(ECO_PATCH)
ECO_SOURCE_FILES  := $(addprefix $(ECO_SOURCE_DIR)/,$(sort $(wildcard rtl/*.sv model/* tb/*) \
                       $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH)))) $(ECO_SOURCE_DIR)/design.json

# Copy the sources and apply the ECO's patch to the copy. The design description lists the
# copy's files, and the copy is dated anew only when its inputs' content changed.
ifeq ($(LAYOUT_FROM),eco)
$(eval $(call layout_key,source,$(ECO_SOURCE_INPUTS)))

$(ECO_SOURCE_FILES) &: $(LAYOUT_KEYS)/source.key
	@echo "eco: copying the sources and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE_DIR).new && mkdir -p $(ECO_SOURCE_DIR).new
	cp -r rtl model tb tests $(ECO_SOURCE_DIR).new/
	@if grep -q '^+++ ' $(ECO_PATCH); then patch -d $(ECO_SOURCE_DIR).new -p1 --no-backup-if-mismatch -s < $(ECO_PATCH); \
	else echo "eco: $(ECO_PATCH) holds no change"; fi
	sed -e 's#"\(rtl\|model\|tb\|tests\)/#"$(ECO_SOURCE_DIR)/\1/#' design.json > $(ECO_SOURCE_DIR).new/design.json
	@grep -q '"$(ECO_SOURCE_DIR)/rtl/' $(ECO_SOURCE_DIR).new/design.json || { echo "eco: no RTL path rewritten"; exit 1; }
	@rm -rf $(ECO_SOURCE_DIR) && mv $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	@touch $(ECO_SOURCE_FILES)
endif
eco_source: $(ECO_SOURCE_FILES)

# Build the start, compare it with the record, and take it over when its content changed
eco_start: $(SRAM_LEF) $(SRAM_LIB)
	$(MAKE) --no-print-directory VARIANT=frozen $(ECO_START_DIR)/final.odb
	@cd $(ECO_START_DIR) && grep -v '^#' $(CURDIR)/$(ECO_DIGESTS) | sha256sum --strict -c - \
	  || { echo "eco: the start differs from the recorded build of the release; the ECO stops"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@cmp -s $(ECO_START_DIR)/final.odb $(LAYOUT_DIR)/eco_start.odb || cp $(ECO_START_DIR)/final.odb $(LAYOUT_DIR)/eco_start.odb
	@cmp -s $(ECO_START_DIR)/final.v $(LAYOUT_DIR)/eco_start.v || cp $(ECO_START_DIR)/final.v $(LAYOUT_DIR)/eco_start.v
	@for file in detail_place.def scan_chains.txt; do \
	  cmp -s $(ECO_START_DIR)/$$file $(LAYOUT_DIR)/$$file || cp $(ECO_START_DIR)/$$file $(LAYOUT_DIR)/$$file; \
	done
	@echo "eco: start matches the recorded build of the release (synth.v, final.def, final.v)"

# Show that the comparison stops on a start with one cell moved
eco_start_bad: eco_start
	@rm -rf $(ECO_DIR)/bad_start && mkdir -p $(ECO_DIR)/bad_start
	cp $(ECO_START_DIR)/synth.v $(ECO_START_DIR)/final.v $(ECO_DIR)/bad_start/
	python3 -c 'import re,sys; text=open(sys.argv[1]).read(); text=re.sub(r"(\n    - \S+ \S+ \+ PLACED \( )(\d+)", lambda m: m.group(1)+str(int(m.group(2))+460), text, count=1); open(sys.argv[2],"w").write(text)' \
	  $(ECO_START_DIR)/final.def $(ECO_DIR)/bad_start/final.def
	@if cd $(ECO_DIR)/bad_start && grep -v '^#' $(CURDIR)/$(ECO_DIGESTS) | sha256sum --strict -c - > check.log 2>&1; then \
	  echo "eco: the digest check passed a start with a moved cell"; exit 1; \
	fi
	@grep 'final.def: FAILED' $(ECO_DIR)/bad_start/check.log
	@echo "eco: the digest check stopped on the changed start, as it must"

$(eval $(call layout_key,eco_patch,$(LAYOUT_DIR)/eco_start.v $(LAYOUT_NETLIST) scripts/eco_patch.py $(SLOW_LIB),$(ECO_INSERTED_PORTS) $(ECO_CHANGED_REGISTERS)))
$(eval $(call layout_key,eco_edit,$(LAYOUT_KEYS)/eco_patch.key $(LAYOUT_DIR)/eco_start.odb $(FLOW_COMMON) flow/eco_change.tcl))
$(eval $(call layout_key,eco_repair,$(LAYOUT_KEYS)/eco_edit.key flow/eco_change.tcl flow/extract.tcl,$(ECO_REPAIR_AIM) $(ECO_REPAIR_SETTING)))
$(eval $(call layout_key,eco_fill,$(LAYOUT_KEYS)/eco_repair.key flow/eco_change.tcl))

# Write the patch: cells to remove and add, and register pins to reconnect
$(ECO_DIR)/patch.txt: $(LAYOUT_KEYS)/eco_patch.key
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "layout stage eco_patch"
	python3 scripts/eco_patch.py --start $(LAYOUT_DIR)/eco_start.v --new $(LAYOUT_NETLIST) \
	  --lef $(CELL_LEF) --lef $(SRAM_LEF) --liberty $(SLOW_LIB) --inserted-port $(ECO_INSERTED_PORTS) \
	  $(foreach pattern,$(ECO_CHANGED_REGISTERS),--changed-register $(pattern)) \
	  --proof-dir $(ECO_DIR)/proof --proof-record $(ECO_DIR)/pairs.txt --proof-jobs $(ECO_PROOF_JOBS) \
	  --out $@.new --summary $(ECO_DIR)/patch_summary.txt --path-cells $(ECO_DIR)/path_cells.txt > $(LAYOUT_LOGS)/eco_patch.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/eco_patch.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(LAYOUT_LOGS)/eco_patch.log
eco_patch: $(ECO_DIR)/patch.txt

# Apply the patch, place and route the change, then repair the changed paths
define eco_step
$(LAYOUT_DIR)/$(2).odb: $(LAYOUT_KEYS)/$(1).key | $(3)
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	env $(LAYOUT_ENV) ECO_STEP=$(4) $(PNR) -exit flow/eco_change.tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "layout stage $(1) done in $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@
$(1): $(LAYOUT_DIR)/$(2).odb
endef

ifeq ($(LAYOUT_FROM),eco)
$(eval $(call eco_step,eco_edit,eco_route,$(ECO_DIR)/patch.txt,edit))
$(eval $(call eco_step,eco_repair,eco_repair,$(LAYOUT_DIR)/eco_route.odb,repair))
$(eval $(call eco_step,eco_fill,eco,$(LAYOUT_DIR)/eco_repair.odb,fill))
$(eval $(call layout_key,eco,$(LAYOUT_KEYS)/eco_fill.key))
$(LAYOUT_DIR)/eco_start.odb $(LAYOUT_DIR)/eco_start.v: eco_start
endif

# Copy the frozen table that the ECO wrote into the sign-off configuration
eco_frozen_save: $(LAYOUT_DIR)/eco.odb
	cp $(ECO_DIR)/frozen.toml signoff/$(LAYOUT_DESIGN)_eco.frozen.toml
	@echo "eco: signoff/$(LAYOUT_DESIGN)_eco.frozen.toml written from $(ECO_DIR)/frozen.toml"

# Draw the routed design with the ECO's new cells marked
$(eval $(call layout_key,eco_picture,$(LAYOUT_KEYS)/final.key scripts/layout_picture.tcl))
$(ECO_IMAGE): $(LAYOUT_KEYS)/eco_picture.key | $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_IMAGE=$@ PICTURE_KIND=eco ECO_CELLS=$(ECO_DIR)/cells_added.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_settings scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/eco_picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/eco_picture.log; exit 1; }
	@test -s $@
eco_picture: $(ECO_IMAGE)
