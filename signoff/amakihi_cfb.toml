include = "signoff/amakihi_cfb.limits.toml"
design = "design.json"

# Judge the final layout, or a stage of the flow named by -D layout=NAME
[vars]
layout = "final"

[files]
synth = "build/amakihi_cfb/synth.v"
def = "build/amakihi_cfb/$layout.def"
gds = "build/amakihi_cfb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amakihi_cfb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amakihi_cfb.shift.sdc"]

# The flow's copy of the SRAM LEF, with an antenna gate area on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/amakihi_cfb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Hand-off views that integration takes, committed, and built again by make handoff before the run
[[rebuilt]]
committed = "handoff/amakihi_cfb.lef"
built = "build/handoff/amakihi_cfb.lef"

[[rebuilt]]
committed = "handoff/amakihi_cfb.*.lib"
built = "build/handoff/amakihi_cfb.*.lib"

[[rebuilt]]
committed = "handoff/amakihi_cfb.*.sdc"
built = "build/handoff/amakihi_cfb.*.sdc"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell reaches at the slow corner, so the SDC's 1.5 ns binds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en", "scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# Feed points at the west and east ends of every met5 strap, where the grid plan feeds the block.
# They follow the outline of the power grid stage, so they are written again when the outline changes.
[power]
sources.VDD = [
  ["met5", 6.0, 32.64], ["met5", 3054.0, 32.64], ["met5", 6.0, 59.84], ["met5", 3054.0, 59.84],
  ["met5", 6.0, 87.04], ["met5", 3054.0, 87.04], ["met5", 6.0, 114.24], ["met5", 3054.0, 114.24],
  ["met5", 6.0, 141.44], ["met5", 3054.0, 141.44], ["met5", 6.0, 168.64], ["met5", 3054.0, 168.64],
  ["met5", 6.0, 195.84], ["met5", 3054.0, 195.84], ["met5", 6.0, 223.04], ["met5", 3054.0, 223.04],
  ["met5", 6.0, 250.24], ["met5", 3054.0, 250.24], ["met5", 6.0, 277.44], ["met5", 3054.0, 277.44],
  ["met5", 6.0, 304.64], ["met5", 3054.0, 304.64], ["met5", 6.0, 331.84], ["met5", 3054.0, 331.84],
  ["met5", 6.0, 359.04], ["met5", 3054.0, 359.04], ["met5", 6.0, 386.24], ["met5", 3054.0, 386.24],
  ["met5", 6.0, 413.44], ["met5", 3054.0, 413.44], ["met5", 6.0, 440.64], ["met5", 3054.0, 440.64],
  ["met5", 6.0, 467.84], ["met5", 3054.0, 467.84], ["met5", 6.0, 495.04], ["met5", 3054.0, 495.04],
  ["met5", 6.0, 522.24], ["met5", 3054.0, 522.24], ["met5", 6.0, 549.44], ["met5", 3054.0, 549.44],
  ["met5", 6.0, 576.64], ["met5", 3054.0, 576.64], ["met5", 6.0, 603.84], ["met5", 3054.0, 603.84],
  ["met5", 6.0, 631.04], ["met5", 3054.0, 631.04], ["met5", 6.0, 658.24], ["met5", 3054.0, 658.24],
  ["met5", 6.0, 685.44], ["met5", 3054.0, 685.44], ["met5", 6.0, 712.64], ["met5", 3054.0, 712.64],
  ["met5", 6.0, 739.84], ["met5", 3054.0, 739.84], ["met5", 6.0, 767.04], ["met5", 3054.0, 767.04],
  ["met5", 6.0, 794.24], ["met5", 3054.0, 794.24], ["met5", 6.0, 821.44], ["met5", 3054.0, 821.44],
  ["met5", 6.0, 848.64], ["met5", 3054.0, 848.64], ["met5", 6.0, 875.84], ["met5", 3054.0, 875.84],
  ["met5", 6.0, 903.04], ["met5", 3054.0, 903.04], ["met5", 6.0, 930.24], ["met5", 3054.0, 930.24],
  ["met5", 6.0, 957.44], ["met5", 3054.0, 957.44], ["met5", 6.0, 984.64], ["met5", 3054.0, 984.64],
  ["met5", 6.0, 1011.84], ["met5", 3054.0, 1011.84], ["met5", 6.0, 1039.04], ["met5", 3054.0, 1039.04],
  ["met5", 6.0, 1066.24], ["met5", 3054.0, 1066.24], ["met5", 6.0, 1093.44], ["met5", 3054.0, 1093.44],
  ["met5", 6.0, 1120.64], ["met5", 3054.0, 1120.64], ["met5", 6.0, 1147.84], ["met5", 3054.0, 1147.84],
  ["met5", 6.0, 1175.04], ["met5", 3054.0, 1175.04], ["met5", 6.0, 1202.24], ["met5", 3054.0, 1202.24],
  ["met5", 6.0, 1229.44], ["met5", 3054.0, 1229.44], ["met5", 6.0, 1256.64], ["met5", 3054.0, 1256.64],
  ["met5", 6.0, 1283.84], ["met5", 3054.0, 1283.84], ["met5", 6.0, 1311.04], ["met5", 3054.0, 1311.04],
  ["met5", 6.0, 1338.24], ["met5", 3054.0, 1338.24], ["met5", 6.0, 1365.44], ["met5", 3054.0, 1365.44],
  ["met5", 6.0, 1392.64], ["met5", 3054.0, 1392.64], ["met5", 6.0, 1419.84], ["met5", 3054.0, 1419.84],
  ["met5", 6.0, 1447.04], ["met5", 3054.0, 1447.04], ["met5", 6.0, 1474.24], ["met5", 3054.0, 1474.24],
  ["met5", 6.0, 1501.44], ["met5", 3054.0, 1501.44], ["met5", 6.0, 1528.64], ["met5", 3054.0, 1528.64],
  ["met5", 6.0, 1555.84], ["met5", 3054.0, 1555.84], ["met5", 6.0, 1583.04], ["met5", 3054.0, 1583.04],
  ["met5", 6.0, 1610.24], ["met5", 3054.0, 1610.24], ["met5", 6.0, 1637.44], ["met5", 3054.0, 1637.44],
  ["met5", 6.0, 1664.64], ["met5", 3054.0, 1664.64], ["met5", 6.0, 1691.84], ["met5", 3054.0, 1691.84],
  ["met5", 6.0, 1719.04], ["met5", 3054.0, 1719.04], ["met5", 6.0, 1746.24], ["met5", 3054.0, 1746.24],
  ["met5", 6.0, 1773.44], ["met5", 3054.0, 1773.44], ["met5", 6.0, 1800.64], ["met5", 3054.0, 1800.64],
  ["met5", 6.0, 1827.84], ["met5", 3054.0, 1827.84], ["met5", 6.0, 1855.04], ["met5", 3054.0, 1855.04],
  ["met5", 6.0, 1882.24], ["met5", 3054.0, 1882.24], ["met5", 6.0, 1909.44], ["met5", 3054.0, 1909.44],
  ["met5", 6.0, 1936.64], ["met5", 3054.0, 1936.64], ["met5", 6.0, 1963.84], ["met5", 3054.0, 1963.84],
  ["met5", 6.0, 1991.04], ["met5", 3054.0, 1991.04], ["met5", 6.0, 2018.24], ["met5", 3054.0, 2018.24],
  ["met5", 6.0, 2045.44], ["met5", 3054.0, 2045.44], ["met5", 6.0, 2072.64], ["met5", 3054.0, 2072.64],
  ["met5", 6.0, 2099.84], ["met5", 3054.0, 2099.84], ["met5", 6.0, 2127.04], ["met5", 3054.0, 2127.04],
  ["met5", 6.0, 2154.24], ["met5", 3054.0, 2154.24], ["met5", 6.0, 2181.44], ["met5", 3054.0, 2181.44],
  ["met5", 6.0, 2208.64], ["met5", 3054.0, 2208.64], ["met5", 6.0, 2235.84], ["met5", 3054.0, 2235.84],
  ["met5", 6.0, 2263.04], ["met5", 3054.0, 2263.04], ["met5", 6.0, 2290.24], ["met5", 3054.0, 2290.24],
  ["met5", 6.0, 2317.44], ["met5", 3054.0, 2317.44], ["met5", 6.0, 2344.64], ["met5", 3054.0, 2344.64],
  ["met5", 6.0, 2371.84], ["met5", 3054.0, 2371.84], ["met5", 6.0, 2399.04], ["met5", 3054.0, 2399.04],
  ["met5", 6.0, 2426.24], ["met5", 3054.0, 2426.24], ["met5", 6.0, 2453.44], ["met5", 3054.0, 2453.44],
  ["met5", 6.0, 2480.64], ["met5", 3054.0, 2480.64], ["met5", 6.0, 2507.84], ["met5", 3054.0, 2507.84],
  ["met5", 6.0, 2535.04], ["met5", 3054.0, 2535.04], ["met5", 6.0, 2562.24], ["met5", 3054.0, 2562.24],
  ["met5", 6.0, 2589.44], ["met5", 3054.0, 2589.44], ["met5", 6.0, 2616.64], ["met5", 3054.0, 2616.64],
  ["met5", 6.0, 2643.84], ["met5", 3054.0, 2643.84], ["met5", 6.0, 2671.04], ["met5", 3054.0, 2671.04],
  ["met5", 6.0, 2698.24], ["met5", 3054.0, 2698.24], ["met5", 6.0, 2725.44], ["met5", 3054.0, 2725.44],
  ["met5", 6.0, 2752.64], ["met5", 3054.0, 2752.64], ["met5", 6.0, 2779.84], ["met5", 3054.0, 2779.84],
  ["met5", 6.0, 2807.04], ["met5", 3054.0, 2807.04], ["met5", 6.0, 2834.24], ["met5", 3054.0, 2834.24],
  ["met5", 6.0, 2861.44], ["met5", 3054.0, 2861.44], ["met5", 6.0, 2888.64], ["met5", 3054.0, 2888.64],
  ["met5", 6.0, 2915.84], ["met5", 3054.0, 2915.84], ["met5", 6.0, 2943.04], ["met5", 3054.0, 2943.04],
  ["met5", 6.0, 2970.24], ["met5", 3054.0, 2970.24], ["met5", 6.0, 2997.44], ["met5", 3054.0, 2997.44],
  ["met5", 6.0, 3024.64], ["met5", 3054.0, 3024.64], ["met5", 6.0, 3051.84], ["met5", 3054.0, 3051.84]
]
sources.VSS = [
  ["met5", 6.0, 19.04], ["met5", 3054.0, 19.04], ["met5", 6.0, 46.24], ["met5", 3054.0, 46.24],
  ["met5", 6.0, 73.44], ["met5", 3054.0, 73.44], ["met5", 6.0, 100.64], ["met5", 3054.0, 100.64],
  ["met5", 6.0, 127.84], ["met5", 3054.0, 127.84], ["met5", 6.0, 155.04], ["met5", 3054.0, 155.04],
  ["met5", 6.0, 182.24], ["met5", 3054.0, 182.24], ["met5", 6.0, 209.44], ["met5", 3054.0, 209.44],
  ["met5", 6.0, 236.64], ["met5", 3054.0, 236.64], ["met5", 6.0, 263.84], ["met5", 3054.0, 263.84],
  ["met5", 6.0, 291.04], ["met5", 3054.0, 291.04], ["met5", 6.0, 318.24], ["met5", 3054.0, 318.24],
  ["met5", 6.0, 345.44], ["met5", 3054.0, 345.44], ["met5", 6.0, 372.64], ["met5", 3054.0, 372.64],
  ["met5", 6.0, 399.84], ["met5", 3054.0, 399.84], ["met5", 6.0, 427.04], ["met5", 3054.0, 427.04],
  ["met5", 6.0, 454.24], ["met5", 3054.0, 454.24], ["met5", 6.0, 481.44], ["met5", 3054.0, 481.44],
  ["met5", 6.0, 508.64], ["met5", 3054.0, 508.64], ["met5", 6.0, 535.84], ["met5", 3054.0, 535.84],
  ["met5", 6.0, 563.04], ["met5", 3054.0, 563.04], ["met5", 6.0, 590.24], ["met5", 3054.0, 590.24],
  ["met5", 6.0, 617.44], ["met5", 3054.0, 617.44], ["met5", 6.0, 644.64], ["met5", 3054.0, 644.64],
  ["met5", 6.0, 671.84], ["met5", 3054.0, 671.84], ["met5", 6.0, 699.04], ["met5", 3054.0, 699.04],
  ["met5", 6.0, 726.24], ["met5", 3054.0, 726.24], ["met5", 6.0, 753.44], ["met5", 3054.0, 753.44],
  ["met5", 6.0, 780.64], ["met5", 3054.0, 780.64], ["met5", 6.0, 807.84], ["met5", 3054.0, 807.84],
  ["met5", 6.0, 835.04], ["met5", 3054.0, 835.04], ["met5", 6.0, 862.24], ["met5", 3054.0, 862.24],
  ["met5", 6.0, 889.44], ["met5", 3054.0, 889.44], ["met5", 6.0, 916.64], ["met5", 3054.0, 916.64],
  ["met5", 6.0, 943.84], ["met5", 3054.0, 943.84], ["met5", 6.0, 971.04], ["met5", 3054.0, 971.04],
  ["met5", 6.0, 998.24], ["met5", 3054.0, 998.24], ["met5", 6.0, 1025.44], ["met5", 3054.0, 1025.44],
  ["met5", 6.0, 1052.64], ["met5", 3054.0, 1052.64], ["met5", 6.0, 1079.84], ["met5", 3054.0, 1079.84],
  ["met5", 6.0, 1107.04], ["met5", 3054.0, 1107.04], ["met5", 6.0, 1134.24], ["met5", 3054.0, 1134.24],
  ["met5", 6.0, 1161.44], ["met5", 3054.0, 1161.44], ["met5", 6.0, 1188.64], ["met5", 3054.0, 1188.64],
  ["met5", 6.0, 1215.84], ["met5", 3054.0, 1215.84], ["met5", 6.0, 1243.04], ["met5", 3054.0, 1243.04],
  ["met5", 6.0, 1270.24], ["met5", 3054.0, 1270.24], ["met5", 6.0, 1297.44], ["met5", 3054.0, 1297.44],
  ["met5", 6.0, 1324.64], ["met5", 3054.0, 1324.64], ["met5", 6.0, 1351.84], ["met5", 3054.0, 1351.84],
  ["met5", 6.0, 1379.04], ["met5", 3054.0, 1379.04], ["met5", 6.0, 1406.24], ["met5", 3054.0, 1406.24],
  ["met5", 6.0, 1433.44], ["met5", 3054.0, 1433.44], ["met5", 6.0, 1460.64], ["met5", 3054.0, 1460.64],
  ["met5", 6.0, 1487.84], ["met5", 3054.0, 1487.84], ["met5", 6.0, 1515.04], ["met5", 3054.0, 1515.04],
  ["met5", 6.0, 1542.24], ["met5", 3054.0, 1542.24], ["met5", 6.0, 1569.44], ["met5", 3054.0, 1569.44],
  ["met5", 6.0, 1596.64], ["met5", 3054.0, 1596.64], ["met5", 6.0, 1623.84], ["met5", 3054.0, 1623.84],
  ["met5", 6.0, 1651.04], ["met5", 3054.0, 1651.04], ["met5", 6.0, 1678.24], ["met5", 3054.0, 1678.24],
  ["met5", 6.0, 1705.44], ["met5", 3054.0, 1705.44], ["met5", 6.0, 1732.64], ["met5", 3054.0, 1732.64],
  ["met5", 6.0, 1759.84], ["met5", 3054.0, 1759.84], ["met5", 6.0, 1787.04], ["met5", 3054.0, 1787.04],
  ["met5", 6.0, 1814.24], ["met5", 3054.0, 1814.24], ["met5", 6.0, 1841.44], ["met5", 3054.0, 1841.44],
  ["met5", 6.0, 1868.64], ["met5", 3054.0, 1868.64], ["met5", 6.0, 1895.84], ["met5", 3054.0, 1895.84],
  ["met5", 6.0, 1923.04], ["met5", 3054.0, 1923.04], ["met5", 6.0, 1950.24], ["met5", 3054.0, 1950.24],
  ["met5", 6.0, 1977.44], ["met5", 3054.0, 1977.44], ["met5", 6.0, 2004.64], ["met5", 3054.0, 2004.64],
  ["met5", 6.0, 2031.84], ["met5", 3054.0, 2031.84], ["met5", 6.0, 2059.04], ["met5", 3054.0, 2059.04],
  ["met5", 6.0, 2086.24], ["met5", 3054.0, 2086.24], ["met5", 6.0, 2113.44], ["met5", 3054.0, 2113.44],
  ["met5", 6.0, 2140.64], ["met5", 3054.0, 2140.64], ["met5", 6.0, 2167.84], ["met5", 3054.0, 2167.84],
  ["met5", 6.0, 2195.04], ["met5", 3054.0, 2195.04], ["met5", 6.0, 2222.24], ["met5", 3054.0, 2222.24],
  ["met5", 6.0, 2249.44], ["met5", 3054.0, 2249.44], ["met5", 6.0, 2276.64], ["met5", 3054.0, 2276.64],
  ["met5", 6.0, 2303.84], ["met5", 3054.0, 2303.84], ["met5", 6.0, 2331.04], ["met5", 3054.0, 2331.04],
  ["met5", 6.0, 2358.24], ["met5", 3054.0, 2358.24], ["met5", 6.0, 2385.44], ["met5", 3054.0, 2385.44],
  ["met5", 6.0, 2412.64], ["met5", 3054.0, 2412.64], ["met5", 6.0, 2439.84], ["met5", 3054.0, 2439.84],
  ["met5", 6.0, 2467.04], ["met5", 3054.0, 2467.04], ["met5", 6.0, 2494.24], ["met5", 3054.0, 2494.24],
  ["met5", 6.0, 2521.44], ["met5", 3054.0, 2521.44], ["met5", 6.0, 2548.64], ["met5", 3054.0, 2548.64],
  ["met5", 6.0, 2575.84], ["met5", 3054.0, 2575.84], ["met5", 6.0, 2603.04], ["met5", 3054.0, 2603.04],
  ["met5", 6.0, 2630.24], ["met5", 3054.0, 2630.24], ["met5", 6.0, 2657.44], ["met5", 3054.0, 2657.44],
  ["met5", 6.0, 2684.64], ["met5", 3054.0, 2684.64], ["met5", 6.0, 2711.84], ["met5", 3054.0, 2711.84],
  ["met5", 6.0, 2739.04], ["met5", 3054.0, 2739.04], ["met5", 6.0, 2766.24], ["met5", 3054.0, 2766.24],
  ["met5", 6.0, 2793.44], ["met5", 3054.0, 2793.44], ["met5", 6.0, 2820.64], ["met5", 3054.0, 2820.64],
  ["met5", 6.0, 2847.84], ["met5", 3054.0, 2847.84], ["met5", 6.0, 2875.04], ["met5", 3054.0, 2875.04],
  ["met5", 6.0, 2902.24], ["met5", 3054.0, 2902.24], ["met5", 6.0, 2929.44], ["met5", 3054.0, 2929.44],
  ["met5", 6.0, 2956.64], ["met5", 3054.0, 2956.64], ["met5", 6.0, 2983.84], ["met5", 3054.0, 2983.84],
  ["met5", 6.0, 3011.04], ["met5", 3054.0, 3011.04], ["met5", 6.0, 3038.24], ["met5", 3054.0, 3038.24]
]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bx_n", "rst_cav_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchroniser of their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n", "rst_cav_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, and the tester holds the resets released while it shifts"

# Gray pointers and counts
[[crossing]]
scheme = "synchroniser"
from = ["u_pickup.u_writer.u_write_pointer.gray", "u_pickup.u_reader.u_read_pointer.gray", "u_cavity_in.u_write_pointer.gray", "u_drive_out.u_write_pointer.gray", "u_drive_out.u_read_pointer.gray"]
reason = "Gray pointers, which change one bit at a time, each bit through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_pickup.u_dropped_counter.count", "u_pickup.u_error_counter.count"]
reason = "Gray event counts of the pickup side, which change one bit at a time, each bit through a two-flop synchroniser"

# Stop handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_pickup.u_writer.u_control.writer_running", "u_pickup.u_reader.u_control.reader_running", "u_drive_out.u_writer_control.writer_running", "u_drive_out.u_reader_control.reader_running", "u_cavity_in.cavity_active"]
reason = "single flags of the stop handshake, each through a two-flop synchroniser"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_pickup.u_writer.memory", "u_cavity_in.memory", "u_drive_out.memory"]
reason = "FIFO words, read only from entries that the synchronised write pointer shows as written, at least two receiving edges after the write"

# Stop handshake, back from the readers
[[crossing]]
scheme = "synchroniser"
from = ["u_pickup.u_reader.u_control.writer_echo", "u_drive_out.u_reader_control.writer_echo"]
reason = "single flags by which a reader shows its writer that it has stopped following the write pointer, each through a two-flop synchroniser"

# Core reset into the clk_bx event counts
[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset clears the pickup side's event counts through a reset synchroniser of clk_bx, which releases them on a clk_bx edge"

# Drive crossing restart after core resets, at the ports. clk_cav runs at 11/5 of clk_core, so a core
# reset placed at each of the 11 clk_core edges of the common period meets the crossing in the same
# state each time. At one of them the reset follows the second of two drive writes between clk_cav
# edges, and the drain that starts with that entry unread lasts a cycle longer, so the crossing
# restarts one clk_cav cycle later than after the same reset with no traffic before it. This is
# what u_drive_out.u_reader_control.drained stuck at 1 (rtl/cfb_crossing_reader_control.sv, line
# 65) changes, and what make check_drain_rule reads inside the RTL.
# The PI integrator clamp at the ports: every drive sample against the model with the integrator held at
# the clamp and the error turned (first drive 8160 and -8161), KP against KI (4096), gains and errors at
# their extremes, a steady error to the rails, and the limit values and drive sums to the last bit
[[extra_bench]]
top = "pi_clamp_tb"
files = ["model/cfb_model_pkg.sv", "tb/pi_clamp_tb.sv"]
plusargs = ["+test=all"]

[[extra_bench]]
top = "drive_restart_tb"
files = ["tb/drive_restart_tb.sv"]
plusargs = ["+reset_ns=20", "+reset_ns=50"]

# Directed tests at the ports, for two mutants that no run of the testbench shows: back-to-back
# slot reads, which meet the slot memory's command side in every phase, and cavity samples with
# gaps at a clk_core of 100 ns, where the loop reads an entry after the write side has come round
# to it again. Both use the ports alone, so they also run on the netlists.
[[extra_bench]]
top = "amakihi_cfb_directed_tb"
files = ["tb/amakihi_cfb_directed_tb.sv"]
plusargs = ["+test=slot_reads", "+test=cavity_gaps"]

# The testbench's twelve runs again with the SRAM clock check bound to each macro, so that the coverage and
# mutant checks count it. The check reads each macro's clk0, which the sign-off bench may not reach.
[[extra_bench]]
top = "amakihi_cfb_tb"
files = ["model/cfb_model_pkg.sv", "tb/cfb_tb_pkg.sv", "tb/amakihi_cfb_tb.sv", "tb/sram_clock_check.sv"]
plusargs = ["+test=workload +check=sram_clock", "+test=saturate +check=sram_clock", "+test=reset_core +check=sram_clock",
  "+test=reset_bx +check=sram_clock", "+test=reset_cav +check=sram_clock", "+test=reset_full +check=sram_clock",
  "+test=sequence +check=sram_clock", "+test=apply +check=sram_clock", "+test=memory +check=sram_clock",
  "+test=commands +check=sram_clock", "+test=reset_release +check=sram_clock", "+test=slow_core +check=sram_clock"]

# Mutant survivors, listed as equal at the ports and at every register that a port reads:
# u_bunch.u_regulator.u_cordic_gate.enable stuck at 1 (rtl/cfb_clock_gate.sv, line 16). The setpoints
# load only at step 27 of an update, from the CORDIC state after the edges of steps 12 to 26, which
# the gate passes in both cases, and the start at step 12 sets all of that state. The extra edges
# fall where no output reads the CORDIC. scan_en, which opens the gate in the same way, is low in
# normal operation. The assertion cordic_edges_per_turn in rtl/cfb_crab_regulator.sv fails on it in
# every run of the testbench, but the mutant runs simulate the RTL without its assertions.
# u_bunch.u_tilt.u_product_a.product_load never reset (rtl/cfb_bunch_multiplier.sv, line 80). Without
# the reset the flag still loads part_load, which the reset holds at 1, on every clk_core edge during
# the reset, and the reset synchroniser holds the core reset for at least one edge after the pin's
# release, so the flag reaches 1 before the first edge out of reset, as with its reset. It differs only
# between the reset's assertion and its first edge, and only with scan_mode high, which bypasses the
# synchroniser, can a core reset pass with no edge at all; even then product_a differs for at most two
# edges, while no slot is in the bunch path: entries are taken only after the slot memory clear, 510
# cycles later. The assertion flags_set_through_reset in rtl/cfb_bunch_multiplier.sv fails on it in
# the testbench's reset_core run, but the mutant runs simulate the RTL without its assertions.

# Coverage exclusions
[[coverage.exclude]]
module = "cfb_slot_memory"
text = ["command_state <= mem_req_valid ? COMMAND_LOCATED : COMMAND_IDLE"]
reason = "the command port holds a slot request until it is taken, so no request is withdrawn during the lookup"

[[coverage.exclude]]
module = "cfb_crossing_*_control"
text = ["default: state_next"]
reason = "the state register holds only the listed codes, so no input reaches the default item"

# Header bits that the interface defines as zero
[[allow]]
what = "unread_input"
names = ["cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "bits 27:16 of a command header are zero by the interface, and the command port does not read them"

# Release 1.1: workload power with the clock gates, from the sign-off power check at the same period
[[goal]]
figure = "power_mw"
max = 245

# A bank's capture registers on the access enable (design review, G2) must fail the testbench
[[fault]]
patch = "tests/faults/capture_on_access.patch"
fails = "bench"

# The SRAM clock check must fail with the selects behind the access gate (design review, M1) and with an
# SRAM gate held open. It reads each macro's clk0, which a sign-off bench may not reach, so it runs as an own check.
[[fault]]
patch = "tests/faults/select_behind_access_gate.patch"
command = "make check_sram_clock"
says = "the traffic calls for"

[[fault]]
patch = "tests/faults/sram_gate_open.patch"
command = "make check_sram_clock"
says = "the traffic calls for"
