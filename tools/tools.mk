# Tool names and options

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref

# Libraries and technology
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SLOW_LIB = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_SRAM_LIB = $(KIT_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT_SRAM_LEF = $(KIT_LIBS)/sky130_sram_macros/lef/$(SRAM).lef
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SIGNOFF_SDC_DIR = /opt/signoff

# Synthesis by gatesyn
SYNTH_OUT = $(BUILD)
SYNTH_SDC = constraints/$(TOP).func.sdc
SYNTH_THREADS = 4
SYNTHESIS = gatesyn tools/synth.tcl

# Layout by laypnr, with OpenROAD for pictures and the placed timing
PNR = laypnr
OPENROAD = openroad

# Equivalence by eqcheck
EQCHECK_THREADS = 4
EQCHECK_BUDGET = 3600
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_RTL = $(RTL)

export SLOW_LIB KIT_SRAM_LIB TECH_LEF CELL_LEF SIGNOFF_SDC_DIR
export SYNTH_OUT SYNTH_SDC SYNTH_THREADS EQCHECK_THREADS EQCHECK_BUDGET EQUIVALENCE_RTL

# Print the versions that tools/README.rst lists
.PHONY: tool-versions eqcheck
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

eqcheck: equivalence
