# Layout stages

LAYOUT_DESIGN  := amakihi_cfb
LAYOUT_DIR     ?= build/$(LAYOUT_DESIGN)
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/synth.v
LAYOUT_SDC     ?= constraints/$(LAYOUT_DESIGN).func.sdc
LAYOUT_VIEWS   := $(LAYOUT_DIR)/views
LAYOUT_KEYS    := $(LAYOUT_DIR)/keys
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs
LAYOUT_PICTURE ?= doc/images/placement.png
PNR_HOOKS      ?= tools/pnr_hooks.tcl

SRAM_NAME      := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF       := $(LAYOUT_VIEWS)/$(SRAM_NAME).lef
SRAM_LIB       := $(LAYOUT_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib

FLOW_COMMON    := flow/settings.tcl flow/setup.tcl $(wildcard $(PNR_HOOKS)) $(SRAM_LEF) $(SRAM_LIB)
LAYOUT_ENV     := BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
                  VIEWS_DIR=$(LAYOUT_VIEWS) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: layout floorplan pdn scan_swap global_place stitch detail_place \
        placement_picture check_floorplan check_floorplan_bad layout_clean layout_always

layout: detail_place check_floorplan placement_picture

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

# Draw the placed DEF
placement_picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(LAYOUT_KEYS)/picture.key | $(LAYOUT_DIR)/detail_place.odb
	@mkdir -p $(@D)
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/detail_place.def LAYOUT_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_settings scripts/layout_picture.tcl \
	  > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }
	@test -s $@

# Hold the placed design and the settings to the floorplan and scan targets
check_floorplan: $(LAYOUT_DIR)/detail_place.odb
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/detail_place.def $(OPENROAD) -exit scripts/check_floorplan.tcl

# Show that the check fails on a DEF with one SRAM turned over (R180)
check_floorplan_bad: $(LAYOUT_DIR)/detail_place.odb
	@mkdir -p $(LAYOUT_DIR)/bad
	awk 'done == 0 && /$(SRAM_NAME)/ && / \) (N|FS) / { sub(/ \) (N|FS) /, " ) S "); done = 1 } { print }' \
	  $(LAYOUT_DIR)/detail_place.def > $(LAYOUT_DIR)/bad/rotated_sram.def
	@if env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/bad/rotated_sram.def \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated SRAM"; exit 1; \
	fi
	@grep 'FAIL orientation' $(LAYOUT_DIR)/bad/check.log
	@echo "check_floorplan failed on the rotated SRAM, as it must"

layout_clean:
	rm -rf $(LAYOUT_KEYS) $(LAYOUT_LOGS) $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/bad \
	  $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/scan_chains.txt

layout_always:
