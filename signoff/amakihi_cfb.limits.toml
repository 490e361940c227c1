kind = "block"
kit = "sky130hd"
cells = 180000

[limits]
ir_drop_pct = 3.0

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.4

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 9.6

[[timing.clock]]
name = "clk_core"
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_bx"
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_cav"
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.615

[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 24.95

[[timing.clock]]
name = "clk_cav"
modes = ["func"]
period_ns = 19.96

[[timing.clock]]
name = ["clk_core", "clk_bx", "clk_cav"]
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = ["pu_*"]
modes = ["func"]
input_ns = [1.0, 11.0]
against = "pin"

[[timing.port]]
name = ["cav_*"]
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

[[timing.port]]
name = ["drv_*"]
modes = ["func"]
output_ns = [-0.5, 8.0]
against = "pin"

[[timing.port]]
name = ["cmd_*", "rsp_*", "scan_*"]
modes = ["func"]
input_ns = [0.3, 4.3]
output_ns = [0.3, 3.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_core", "clk_bx", "clk_cav"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_slot_cycles"
max = 2.0

[[goal]]
figure = "bench_slots_dropped"
max = 0

[[goal]]
figure = "bench_loop_latency_ns"
max = 300

[[goal]]
figure = "cavity_multiplies_per_sample"
value = "bench_cavity_cycles * bench_multipliers"
max = 80

# Outline, fixed at RTL freeze: 55% utilization of the placed cells and SRAMs (5.04 mm2),
# rounded up to whole bank-pair slots and routing tiles, near square
[[goal]]
figure = "die_area_um2"
max = 9371000
