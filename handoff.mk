# Hand-off views

HANDOFF_DIR      ?= build/handoff
HANDOFF_LAYOUT   ?= build/$(TOP)
HANDOFF_COPY     := $(HANDOFF_DIR)/layout
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_BAD      := $(HANDOFF_DIR)/bad
HANDOFF_KEY      := $(HANDOFF_COPY)/layout.key
HANDOFF_SCRIPT_KEY := $(HANDOFF_WORK)/scripts.key
HANDOFF_THREADS  := 4
HANDOFF_CORNERS  := ss ff
HANDOFF_MODES    := func shift
HANDOFF_SOURCES  := $(addprefix $(HANDOFF_LAYOUT)/,final.def final.v final.gds \
                      views/$(SRAM).lef views/$(SRAM)_TT_1p8V_25C.lib)
HANDOFF_SCRIPTS  := flow/handoff_views.tcl flow/settings.tcl
HANDOFF_ENV      := BUILD_DIR=$(HANDOFF_COPY) VIEWS_DIR=$(HANDOFF_COPY) LAYOUT_DEF=$(HANDOFF_COPY)/final.def \
                    HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_RUN      := $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl

HANDOFF_SPEF     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).spef)
HANDOFF_LIBERTY  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(mode).$(corner).lib))
HANDOFF_SDC      := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_FILES    := $(addprefix $(HANDOFF_DIR)/$(TOP).,gds v def lef) $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_CHECK    := tclsh scripts/check_handoff.tcl

.PHONY: handoff check_handoff check_handoff_bad handoff_clean handoff_always

# Each session takes all the threads, so the views are written one at a time.
.NOTPARALLEL: handoff check_handoff check_handoff_bad

handoff: $(HANDOFF_FILES)
	@$(HANDOFF_CHECK) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_DIR)/$(TOP).lef \
	  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES)) | awk '{ printf "  %-28s %12d bytes\n", $$NF, $$5 }'

# Copy the routed layout, once its content changes, and drop the views of the last copy. The GDS
# and the netlist must be newer than the DEF, because the layout is rewritten in place and a copy
# taken halfway would mix two runs.
$(HANDOFF_KEY): handoff_always
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@ && [ -z "$$(ls $(addprefix $(HANDOFF_COPY)/,$(notdir $(HANDOFF_SOURCES))) 2>&1 >/dev/null)" ]; then \
	  rm $@.new; \
	else \
	  for file in final.gds final.v; do \
	    if [ $(HANDOFF_LAYOUT)/$$file -ot $(HANDOFF_LAYOUT)/final.def ]; then \
	      echo "handoff: $(HANDOFF_LAYOUT)/$$file is older than final.def, so the layout is not finished"; rm $@.new; exit 1; \
	    fi; \
	  done; \
	  rm -f $(HANDOFF_FILES); \
	  cp $(HANDOFF_SOURCES) $(HANDOFF_COPY)/; \
	  if ! sha256sum $(HANDOFF_SOURCES) | cmp -s - $@.new; then \
	    echo "handoff: $(HANDOFF_LAYOUT) changed while it was copied"; rm $@.new; exit 1; \
	  fi; \
	  mv $@.new $@; \
	  echo "handoff: copied the layout of $(HANDOFF_LAYOUT) to $(HANDOFF_COPY)"; \
	fi

# Key the views on the content of the view script and the settings, so that dates never start them
$(HANDOFF_SCRIPT_KEY): handoff_always
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: key of the view script changed"; fi

# Copy the merged GDS, the routed netlist and the DEF
define handoff_copy
$(HANDOFF_DIR)/$(TOP).$(1): $(HANDOFF_KEY)
	@cp $(HANDOFF_COPY)/$(2) $$@
	@echo "handoff: wrote $$@"
endef
$(eval $(call handoff_copy,gds,final.gds))
$(eval $(call handoff_copy,v,final.v))
$(eval $(call handoff_copy,def,final.def))

# Copy the constraints of each mode, and a copy without the port drivers for the timing models,
# since a model written with a driver on the clock port counts that driver into every arc
$(HANDOFF_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(@D)
	@cp $< $@
	@echo "handoff: wrote $@"

$(HANDOFF_WORK)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell ' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; \
	  echo "handoff: $@ leaves out $$(grep -c '^ *set_driving_cell ' $<) set_driving_cell lines"; fi

# Run one session of the view script: the target, its prerequisites, the log's name and the settings.
# A SPEF whose nodes do not fit the netlist loses those wires with a warning only, so that stops the session.
define handoff_view
$(1): $(2) $(HANDOFF_KEY) $(HANDOFF_SCRIPT_KEY)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: writing $$@"
	@start=$$$$(date +%s); \
	env $(HANDOFF_ENV) HANDOFF_OUTPUT=$$@.new $(4) $(HANDOFF_RUN) > $(HANDOFF_WORK)/$(strip $(3)).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(strip $(3)).log; exit 1; }; \
	if grep -q 'STA-1652' $(HANDOFF_WORK)/$(strip $(3)).log; then \
	  grep -m 3 'STA-1652' $(HANDOFF_WORK)/$(strip $(3)).log; \
	  echo "handoff: the SPEF names nodes that the netlist does not have"; rm $$@.new; exit 1; \
	fi; \
	mv $$@.new $$@; \
	echo "handoff: wrote $$@ in $$$$(( $$$$(date +%s) - start )) s"
endef

# Write the abstract
$(eval $(call handoff_view,$(HANDOFF_DIR)/$(TOP).lef,,lef,HANDOFF_VIEW=lef))

# Extract each corner
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(HANDOFF_DIR)/$(TOP).$(corner).spef,,spef_$(corner),\
  HANDOFF_VIEW=spef HANDOFF_CORNER=$(corner))))

# Write the timing model of each mode at each corner, in a session of its own
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,\
  $(HANDOFF_DIR)/$(TOP).$(mode).$(corner).lib,$(HANDOFF_DIR)/$(TOP).$(corner).spef $(HANDOFF_WORK)/$(TOP).$(mode).sdc,\
  liberty_$(mode)_$(corner),HANDOFF_VIEW=liberty HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).$(corner).spef HANDOFF_SDC=$(HANDOFF_WORK)/$(TOP).$(mode).sdc))))

# Check the views: the abstract's pins against the netlist's ports, the clocks and the drive and
# response arcs of each model, and a SPEF for every net
check_handoff: $(HANDOFF_FILES)
	$(HANDOFF_CHECK) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_DIR)/$(TOP).lef \
	  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)

# Show that the check fails on an abstract without one pin, on a model whose clk_cav is no clock
# and has no arcs, and on a SPEF without one net and with another named after an instance
check_handoff_bad: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_BAD)
	awk '!done && /^  PIN / && $$2 != "VDD" && $$2 != "VSS" { skip = $$2 } \
	  !skip { print } skip && $$1 == "END" && $$2 == skip { skip = ""; done = 1 }' \
	  $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	awk '/pin\("clk_cav"\)/ { cav = 1 } cav && /clock : true/ { cav = 0; next } \
	  /related_pin : "clk_cav"/ { next } { print }' \
	  $(HANDOFF_DIR)/$(TOP).func.ss.lib > $(HANDOFF_BAD)/$(TOP).func.ss.lib
	awk 'FNR == NR && /^\*NAME_MAP/ { map = 1 } FNR == NR && /^\*PORTS/ { map = 0 } \
	  FNR == NR && map && NF == 2 { name[$$1] = $$2 } FNR == NR && /^\*D_NET/ { nets++; if (nets == 2) net = $$2 } \
	  FNR == NR && nets == 2 && /^\*I / && inst == "" { split($$2, part, ":"); inst = part[1] } FNR == NR { next } \
	  $$1 == net && NF == 2 && !renamed { print net, name[inst]; renamed = 1; next } \
	  !dropped && /^\*D_NET/ { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
	  $(HANDOFF_DIR)/$(TOP).ss.spef $(HANDOFF_DIR)/$(TOP).ss.spef > $(HANDOFF_BAD)/$(TOP).ss.spef
	@if $(HANDOFF_CHECK) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).def $(HANDOFF_BAD)/$(TOP).lef \
	    $(HANDOFF_BAD)/$(TOP).func.ss.lib $(HANDOFF_BAD)/$(TOP).ss.spef > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "check_handoff passed the faulty views"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD)/check.log
	@for item in 'lef pin count' 'lef pins' 'func.ss.lib clocks' 'func.ss.lib arcs' 'ss.spef nets' 'ss.spef names'; do \
	  grep -q "^FAIL .*$$item" $(HANDOFF_BAD)/check.log || { echo "check_handoff missed the fault of $$item"; exit 1; }; \
	done
	@echo "check_handoff failed on the missing pin, the lost clock, the missing net and the net named after an instance, as it must"

handoff_clean:
	rm -rf $(HANDOFF_DIR)

handoff_always:
