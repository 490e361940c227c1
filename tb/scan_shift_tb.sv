// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam time PERIOD = 40ns;

  logic        clock;
  logic [17:0] scan_in;
  wire  [17:0] scan_out;

  // Shift mode on every chain, resets released
  amakihi_cfb dut (
    .clk_core   (clock),
    .clk_bx     (clock),
    .clk_cav    (clock),
    .rst_core_n (1'b1),
    .rst_bx_n   (1'b1),
    .rst_cav_n  (1'b1),
    .pu_valid   (1'b0),
    .pu_slot    (12'd0),
    .pu_diff_a  (14'd0),
    .pu_sum_a   (14'd0),
    .pu_diff_b  (14'd0),
    .pu_sum_b   (14'd0),
    .cav_valid  (1'b0),
    .cav_i      (56'd0),
    .cav_q      (56'd0),
    .drv_valid  (),
    .drv_i      (),
    .drv_q      (),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   (32'd0),
    .rsp_valid  (),
    .rsp_ready  (1'b1),
    .rsp_data   (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths and a probe on every flip-flop, in chain order from scan_in
  `include "scan_chains.svh"

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  // Give each chain its own known bit stream
  function automatic logic pattern(int chain, int edge_index);
    logic [31:0] mixed;
    mixed = 32'(edge_index + 1) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    return mixed[17];
  endfunction

  int edges;
  int errors [CHAINS];
  string detail [CHAINS];

  // Note a chain's first mismatch and count them all
  function automatic void mismatch(int chain, string text);
    if (errors[chain] == 0) begin
      detail[chain] = text;
    end
    errors[chain]++;
  endfunction

  // Read every flip-flop after some edges: position p holds the bit shifted in p edges before the last
  task automatic check_states(int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern(chain, shifted - 1 - position);
        if (state[chain][position] !== expected) begin
          mismatch(chain, $sformatf("after %0d edges flip-flop %0d (%s) holds %b, expected %b", shifted, position,
                                    NAMES[chain][position], state[chain][position], expected));
        end
      end
    end
  endtask

  // Shift past the longest chain, checking each output on the edge it should arrive,
  // and every flip-flop on each of the last edges, so that two swapped neighbours
  // differ at least once
  initial begin
    int passed;
    int failed;
    edges = LONGEST + 32;
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
    end
    if (CHAINS != 18) begin
      $display("FAIL chains: %0d chains listed, expected 18", CHAINS);
      failed++;
    end
    $display("shifting %0d edges through %0d chains, longest %0d", edges, CHAINS, LONGEST);

    for (int edge_index = 0; edge_index <= edges; edge_index++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[chain];
        expected = (edge_index >= LENGTH[chain]) ? pattern(chain, edge_index - LENGTH[chain]) : 1'bx;
        if (seen !== expected) begin
          mismatch(chain, $sformatf("scan_out before edge %0d is %b, expected %b", edge_index, seen, expected));
        end
        scan_in[chain] = pattern(chain, edge_index);
      end
      if (edge_index > edges - 16) begin
        check_states(edge_index);
      end
      if (edge_index % 200 == 0) begin
        $display("edge %0d", edge_index);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flip-flops, pattern out after exactly %0d edges, order as listed",
                 chain, LENGTH[chain], LENGTH[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d flip-flops, %0d mismatches, first: %s", chain, LENGTH[chain],
                 errors[chain], detail[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
