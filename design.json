{
  "top": "amakihi_cfb",
  "files": [
    "rtl/cfb_bunch_multiplier.sv",
    "rtl/cfb_bunch_path.sv",
    "rtl/cfb_cavity_crossing.sv",
    "rtl/cfb_cavity_loop.sv",
    "rtl/cfb_clock_gate.sv",
    "rtl/cfb_command_port.sv",
    "rtl/cfb_cordic.sv",
    "rtl/cfb_crab_regulator.sv",
    "rtl/cfb_crossing_pointer.sv",
    "rtl/cfb_crossing_read_pointer.sv",
    "rtl/cfb_crossing_reader_control.sv",
    "rtl/cfb_crossing_writer_control.sv",
    "rtl/cfb_divider.sv",
    "rtl/cfb_drive_crossing.sv",
    "rtl/cfb_event_counter.sv",
    "rtl/cfb_event_receiver.sv",
    "rtl/cfb_loop_csa_tree.sv",
    "rtl/cfb_loop_matrix_sum.sv",
    "rtl/cfb_loop_pi_unit.sv",
    "rtl/cfb_mult_18x16.sv",
    "rtl/cfb_pickup_crossing.sv",
    "rtl/cfb_pickup_reader.sv",
    "rtl/cfb_pickup_receiver.sv",
    "rtl/cfb_pickup_writer.sv",
    "rtl/cfb_register_counter.sv",
    "rtl/cfb_register_shadow.sv",
    "rtl/cfb_register_status.sv",
    "rtl/cfb_reset_sync.sv",
    "rtl/cfb_slot_bank.sv",
    "rtl/cfb_slot_locator.sv",
    "rtl/cfb_slot_memory.sv",
    "rtl/cfb_sram_512x32.sv",
    "rtl/cfb_sync.sv",
    "rtl/cfb_tilt_former.sv",
    "rtl/cfb_turn_filter.sv",
    "rtl/amakihi_cfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_bx",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "clk_cav",
      "period_ns": 19.96,
      "target_ns": 19.96
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cav_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amakihi_cfb_tb",
    "files": [
      "model/cfb_model_pkg.sv",
      "tb/cfb_tb_pkg.sv",
      "tb/amakihi_cfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=reset_core",
      "+test=reset_bx",
      "+test=reset_cav",
      "+test=reset_full",
      "+test=sequence",
      "+test=apply",
      "+test=memory",
      "+test=commands",
      "+test=reset_release",
      "+test=slow_core"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfb_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/amakihi_cfb.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
