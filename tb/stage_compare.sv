// Bunch path stage comparison
`timescale 1ns/1ps

// Compare the bunch path registers with a release 1.0 copy of the bunch path
// (modules renamed r10_), driven by the inputs of the bench's own bunch path.
// The comparison starts at the first reset release and counts unknowns as
// values, so that an unknown on one side only is a mismatch.
`define STAGE_DUT amakihi_cfb_tb.dut.u_bunch

module cfb_stage_compare;

  // Drive the copy from the bench's bunch path
  logic        scan_en;
  logic        clk;
  logic        rst_n;
  logic        scan_mode;
  logic        entry_valid;
  logic        entry_turn;
  logic        entry_bunch;
  logic [11:0] entry_slot;
  logic [13:0] entry_diff_a;
  logic [13:0] entry_sum_a;
  logic [13:0] entry_diff_b;
  logic [13:0] entry_sum_b;
  logic [15:0] tilt_gain_a;
  logic [15:0] tilt_gain_b;
  logic [63:0] fir_taps;
  logic [63:0] reg_gains;
  logic [63:0] phase_bases;
  logic [55:0] amplitudes;
  logic        apply_req;
  logic        apply_cancel;
  logic        mem_req_valid;
  logic        mem_req_write;
  logic [11:0] mem_req_slot;
  logic [15:0] mem_req_weight;

  assign scan_en = `STAGE_DUT.scan_en;
  assign clk = `STAGE_DUT.clk;
  assign rst_n = `STAGE_DUT.rst_n;
  assign scan_mode = `STAGE_DUT.scan_mode;
  assign entry_valid = `STAGE_DUT.entry_valid;
  assign entry_turn = `STAGE_DUT.entry_turn;
  assign entry_bunch = `STAGE_DUT.entry_bunch;
  assign entry_slot = `STAGE_DUT.entry_slot;
  assign entry_diff_a = `STAGE_DUT.entry_diff_a;
  assign entry_sum_a = `STAGE_DUT.entry_sum_a;
  assign entry_diff_b = `STAGE_DUT.entry_diff_b;
  assign entry_sum_b = `STAGE_DUT.entry_sum_b;
  assign tilt_gain_a = `STAGE_DUT.tilt_gain_a;
  assign tilt_gain_b = `STAGE_DUT.tilt_gain_b;
  assign fir_taps = `STAGE_DUT.fir_taps;
  assign reg_gains = `STAGE_DUT.reg_gains;
  assign phase_bases = `STAGE_DUT.phase_bases;
  assign amplitudes = `STAGE_DUT.amplitudes;
  assign apply_req = `STAGE_DUT.apply_req;
  assign apply_cancel = `STAGE_DUT.apply_cancel;
  assign mem_req_valid = `STAGE_DUT.mem_req_valid;
  assign mem_req_write = `STAGE_DUT.mem_req_write;
  assign mem_req_slot = `STAGE_DUT.mem_req_slot;
  assign mem_req_weight = `STAGE_DUT.mem_req_weight;

  logic        entry_pop;
  logic        switched_tilt;
  logic        switched_filter;
  logic        switched_regulator;
  logic        mem_req_ready;
  logic        mem_rsp_valid;
  logic [63:0] mem_rsp_data;
  logic        clear_busy;
  logic [55:0] setpoint_i;
  logic [55:0] setpoint_q;
  logic [63:0] phase_corrections;
  logic [31:0] turn_sum;
  logic        slot_processed;
  logic        slot_dropped;
  logic        turn_seen;

  r10_cfb_bunch_path u_r10 (.*);

  // Count the edges, the checks and the mismatches
  longint edges;
  longint compared_edges;
  longint checks;
  longint unknown_checks;
  longint mismatches;
  bit     released;

  function automatic void check(input string name, input logic [63:0] gated, input logic [63:0] reference);
    checks++;
    if ($isunknown(gated)) unknown_checks++;
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("STAGE MISMATCH %s at %0t: %h, release 1.0 %h", name, $time, gated, reference);
      end
    end
  endfunction

  `define STAGE_CHECK(NEW, OLD) check(`"NEW`", 64'(`STAGE_DUT.NEW), 64'(u_r10.OLD))
  `define STAGE_SAME(PATH) `STAGE_CHECK(PATH, PATH)

  // Compare after each rising edge, from the first reset release on
  always @(negedge clk) begin
    edges++;
    if (rst_n === 1'b1) released = 1;
    if (released) begin
      compared_edges++;

      // Entry stages
      for (int stage = 1; stage <= 4; stage++) begin
        `STAGE_SAME(slot_number[stage]);
      end
      `STAGE_SAME(diff_a);
      `STAGE_SAME(sum_a);
      `STAGE_SAME(diff_b);
      `STAGE_SAME(sum_b);

      // Dividers
      for (int stage = 0; stage <= 4; stage++) begin
        `STAGE_SAME(u_tilt.u_divider_a.remainder[stage]);
        `STAGE_SAME(u_tilt.u_divider_a.divisor[stage]);
        `STAGE_SAME(u_tilt.u_divider_b.remainder[stage]);
        `STAGE_SAME(u_tilt.u_divider_b.divisor[stage]);
      end
      for (int stage = 0; stage <= 5; stage++) begin
        `STAGE_SAME(u_tilt.u_divider_a.negative[stage]);
        `STAGE_SAME(u_tilt.u_divider_a.zero[stage]);
        `STAGE_SAME(u_tilt.u_divider_a.limit[stage]);
        `STAGE_SAME(u_tilt.u_divider_b.negative[stage]);
        `STAGE_SAME(u_tilt.u_divider_b.zero[stage]);
        `STAGE_SAME(u_tilt.u_divider_b.limit[stage]);
      end
      `STAGE_SAME(u_tilt.u_divider_a.step_stage[0].quotient);
      `STAGE_SAME(u_tilt.u_divider_a.step_stage[1].quotient);
      `STAGE_SAME(u_tilt.u_divider_a.step_stage[2].quotient);
      `STAGE_SAME(u_tilt.u_divider_a.step_stage[3].quotient);
      `STAGE_SAME(u_tilt.u_divider_a.step_stage[4].quotient);
      `STAGE_SAME(u_tilt.u_divider_b.step_stage[0].quotient);
      `STAGE_SAME(u_tilt.u_divider_b.step_stage[1].quotient);
      `STAGE_SAME(u_tilt.u_divider_b.step_stage[2].quotient);
      `STAGE_SAME(u_tilt.u_divider_b.step_stage[3].quotient);
      `STAGE_SAME(u_tilt.u_divider_b.step_stage[4].quotient);
      `STAGE_SAME(u_tilt.u_divider_a.ratio);
      `STAGE_SAME(u_tilt.u_divider_b.ratio);

      // Products and the tilt sample
      `STAGE_SAME(u_tilt.u_product_a.upper_part);
      `STAGE_SAME(u_tilt.u_product_a.lower_part);
      `STAGE_SAME(u_tilt.u_product_a.product);
      `STAGE_SAME(u_tilt.u_product_b.upper_part);
      `STAGE_SAME(u_tilt.u_product_b.lower_part);
      `STAGE_SAME(u_tilt.u_product_b.product);
      `STAGE_SAME(u_tilt.tilt_sample);
      `STAGE_CHECK(u_filter.u_x0_product.upper_part, u_filter.tap_product[0].u_product.upper_part);
      `STAGE_CHECK(u_filter.u_x0_product.lower_part, u_filter.tap_product[0].u_product.lower_part);
      `STAGE_CHECK(u_filter.u_x0_product.product, u_filter.tap_product[0].u_product.product);

      // Free-running stages behind them and the outputs
      `STAGE_SAME(u_filter.total_scaled);
      `STAGE_SAME(u_filter.estimate);
      `STAGE_SAME(u_filter.weighted);
      `STAGE_SAME(entry_pop);
      `STAGE_SAME(switched_tilt);
      `STAGE_SAME(switched_filter);
      `STAGE_SAME(switched_regulator);
      `STAGE_SAME(mem_req_ready);
      `STAGE_SAME(mem_rsp_valid);
      `STAGE_SAME(mem_rsp_data);
      `STAGE_SAME(clear_busy);
      `STAGE_SAME(setpoint_i);
      `STAGE_SAME(setpoint_q);
      `STAGE_SAME(phase_corrections);
      `STAGE_SAME(turn_sum);
      `STAGE_SAME(slot_processed);
      `STAGE_SAME(slot_dropped);
      `STAGE_SAME(turn_seen);
    end
  end

  // Report the comparison
  final begin
    $display("STAGE COMPARE: %0d checks on %0d of %0d clk edges, %0d of them unknown, %0d mismatches",
             checks, compared_edges, edges, unknown_checks, mismatches);
    if (compared_edges == 0 || mismatches != 0) begin
      $display("STAGE COMPARE FAIL");
    end else begin
      $display("STAGE COMPARE PASS");
    end
  end

endmodule

bind amakihi_cfb_tb cfb_stage_compare u_stage_compare ();
