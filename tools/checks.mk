# Check simulations in poppy

CHECK_SIM_THREADS ?= 4
CHECK_SIM_TIMEOUT ?= 1200
CELL_MODELS = $(KIT_LIBS)/sky130_fd_sc_hd/verilog
SRAM_MODEL_FILE = $(KIT_LIBS)/sky130_sram_macros/verilog/$(SRAM).v

# A gate-level run: the kit's functional cell models without timing, with one
# unit of delay on each flip-flop so that a chain of them cannot race
CHECK_GATE_SIM = timeout $(CHECK_SIM_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) \
  -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(SRAM_MODEL_FILE)

# An RTL run, with the project's model of the clock gate cell
CHECK_RTL_SIM = timeout $(CHECK_SIM_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) \
  $(SRAM_MODEL_FILE) sim/sky130_fd_sc_hd__sdlclkp_4.v

# Run a bench: top, files, include folder and log; fails unless the bench exits
# cleanly and prints its closing line
define check_sim
$(1) --top $(2) -I $(4) $(3) > $(5) 2>&1; status=$$?; \
  grep -v -E ' (Reading|Writing) |warning' $(5); \
  if [ $$status -ne 0 ]; then echo "$(2): the simulator exited $$status, see $(5)"; fi; \
  test $$status -eq 0 && grep -q '^$(6)' $(5)
endef
