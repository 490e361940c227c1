// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam time CORE_PERIOD = 9.615ns;
  localparam time BX_PERIOD   = 24.95ns;
  localparam time CAV_PERIOD  = 19.96ns;
  localparam int  CLEAR_WAIT  = 1000;

  logic        clk_core;
  logic        clk_bx;
  logic        clk_cav;
  logic        rst_core_n;
  logic        rst_bx_n;
  logic        rst_cav_n;
  logic        pu_valid;
  logic [11:0] pu_slot;
  logic [13:0] pu_diff_a;
  logic [13:0] pu_sum_a;
  logic [13:0] pu_diff_b;
  logic [13:0] pu_sum_b;
  logic        cav_valid;
  logic [55:0] cav_i;
  logic [55:0] cav_q;
  wire         drv_valid;
  wire  [55:0] drv_i;
  wire  [55:0] drv_q;
  logic        cmd_valid;
  wire         cmd_ready;
  logic [31:0] cmd_data;
  wire         rsp_valid;
  logic        rsp_ready;
  wire  [31:0] rsp_data;
  wire  [17:0] scan_out;

  amakihi_cfb dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_cav    (clk_cav),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .rst_cav_n  (rst_cav_n),
    .pu_valid   (pu_valid),
    .pu_slot    (pu_slot),
    .pu_diff_a  (pu_diff_a),
    .pu_sum_a   (pu_sum_a),
    .pu_diff_b  (pu_diff_b),
    .pu_sum_b   (pu_sum_b),
    .cav_valid  (cav_valid),
    .cav_i      (cav_i),
    .cav_q      (cav_q),
    .drv_valid  (drv_valid),
    .drv_i      (drv_i),
    .drv_q      (drv_q),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_bx = 1'b0;
    #3.1ns;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  initial begin
    clk_cav = 1'b0;
    #7.3ns;
    forever #(CAV_PERIOD / 2) clk_cav = ~clk_cav;
  end

  // Watch every output once the resets have been asserted
  logic watching;
  int   unknown_cycles;
  int   first_report;

  initial begin
    watching = 1'b0;
    unknown_cycles = 0;
    first_report = 0;
  end

  always @(negedge clk_core) begin
    if (watching) begin
      if ($isunknown({drv_valid, drv_i, drv_q, cmd_ready, rsp_valid, rsp_data, scan_out})) begin
        unknown_cycles++;
        if (first_report < 10) begin
          first_report++;
          $display("FAIL unknown output at %t: drv_valid %b cmd_ready %b rsp_valid %b rsp_data %h drv_i %h drv_q %h scan_out %b",
                   $time, drv_valid, cmd_ready, rsp_valid, rsp_data, drv_i, drv_q, scan_out);
        end
      end
    end
  end

  // Pickups: a slot number on every cycle, a bunch in every third slot. The
  // numbers start so that slot 0, which opens a turn, comes just after the clear.
  int pickup_count;

  always @(negedge clk_bx) begin
    if (!rst_bx_n) begin
      pu_valid <= 1'b0;
      pu_slot <= 12'd3320;
      pickup_count = 0;
    end else begin
      pu_slot <= (pu_slot == 12'd3563) ? 12'd0 : pu_slot + 12'd1;
      pu_valid <= (pickup_count % 3) == 0;
      pu_diff_a <= 14'(pickup_count * 37);
      pu_sum_a <= 14'd4000 + 14'(pickup_count % 97);
      pu_diff_b <= -14'(pickup_count * 23);
      pu_sum_b <= 14'd3900 + 14'(pickup_count % 89);
      pickup_count++;
    end
  end

  // Cavity samples on every cycle
  int cavity_count;

  always @(negedge clk_cav) begin
    if (!rst_cav_n) begin
      cav_valid <= 1'b0;
      cavity_count = 0;
    end else begin
      cav_valid <= 1'b1;
      for (int cavity = 0; cavity < 4; cavity++) begin
        cav_i[14*cavity +: 14] <= 14'(cavity_count * (cavity + 5));
        cav_q[14*cavity +: 14] <= -14'(cavity_count * (cavity + 3));
      end
      cavity_count++;
    end
  end

  // Take every response word
  logic [31:0] responses [$];

  always @(negedge clk_core) begin
    if (watching && rsp_valid === 1'b1 && rsp_ready) begin
      responses.push_back(rsp_data);
    end
  end

  // Send one command word, which the edge after a negative edge with cmd_ready high takes
  task automatic send(input logic [31:0] word);
    cmd_data = word;
    cmd_valid = 1'b1;
    while (cmd_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
  endtask

  // Wait for a number of response words
  task automatic collect(input int count);
    int waited;
    waited = 0;
    while (responses.size() < count && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  int failures;
  logic [31:0] word;
  int slots [4] = '{7, 100, 1234, 3563};

  initial begin
    $timeformat(-9, 1, " ns", 10);
    failures = 0;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    pu_valid = 1'b0;
    pu_slot = 12'd0;
    pu_diff_a = 14'd0;
    pu_sum_a = 14'd0;
    pu_diff_b = 14'd0;
    pu_sum_b = 14'd0;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b1;

    // Assert the resets from the unknown start, then release them one by one
    $display("resets asserted from an unknown state");
    repeat (2) @(negedge clk_core);
    watching = 1'b1;
    repeat (20) @(negedge clk_core);
    #1.7ns rst_cav_n = 1'b1;
    repeat (3) @(negedge clk_core);
    #4.2ns rst_bx_n = 1'b1;
    repeat (3) @(negedge clk_core);
    #2.9ns rst_core_n = 1'b1;
    $display("resets released at %t", $time);

    // Run past the slot memory clear with pickups and cavity samples streaming
    repeat (CLEAR_WAIT) @(negedge clk_core);
    $display("%0d cycles after the release, %0d pickups and %0d cavity samples sent", CLEAR_WAIT, pickup_count,
             cavity_count);

    // Read STATUS: the clear must be over
    send({4'h2, 12'h000, 16'h0001});
    collect(2);
    if (responses.size() != 2) begin
      $display("FAIL status: %0d response words", responses.size());
      failures++;
    end else begin
      word = responses[1];
      $display("%s status: %h %h", (word[0] === 1'b0) ? "PASS" : "FAIL", responses[0], word);
      if (word[0] !== 1'b0) failures++;
    end
    responses.delete();

    // Read back slots of several banks, whose entries must be known after the clear
    foreach (slots[index]) begin
      int slot;
      slot = slots[index];
      send({4'h4, 12'h000, 16'(slot)});
      collect(3);
      if (responses.size() != 3 || $isunknown({responses[0], responses[1], responses[2]})) begin
        $display("FAIL slot %0d: %0d response words %p", slot, responses.size(), responses);
        failures++;
      end else begin
        $display("PASS slot %0d: %h %h %h", slot, responses[0], responses[1], responses[2]);
      end
      responses.delete();
    end

    repeat (50) @(negedge clk_core);
    if (unknown_cycles > 0) begin
      $display("FAIL outputs: unknown on %0d clk_core cycles after the resets were asserted", unknown_cycles);
      failures++;
    end else begin
      $display("PASS outputs: every output known on every clk_core cycle from the reset on");
    end
    if (failures > 0) begin
      $error("reset check failed");
    end else begin
      $display("reset check passed");
    end
    $finish;
  end

endmodule
