// Cavity loop latency testbench

`timescale 1ns/1ps

module loop_latency_tb;

  localparam time CORE_PERIOD = 9.615ns;
  localparam time CAV_PERIOD  = 19.96ns;
  localparam int  LATENCY     = 11;
  localparam int  MARKED      = 40;
  localparam int  SAMPLES     = 80;

  logic        clk_core;
  logic        clk_cav;
  logic        rst_n;
  logic        cav_valid;
  logic [55:0] cav_i;
  logic [55:0] cav_i_marked;
  logic [55:0] cav_q;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        configured;
  wire         cmd_ready_a;
  wire         cmd_ready_b;
  wire         rsp_valid_a;
  wire         rsp_valid_b;
  wire  [31:0] rsp_data_a;
  wire  [31:0] rsp_data_b;

  // Two copies see the same stimulus, but for one cavity sample of the second
  amakihi_cfb dut_a (
    .clk_core (clk_core), .clk_bx (1'b0), .clk_cav (clk_cav),
    .rst_core_n (rst_n), .rst_bx_n (rst_n), .rst_cav_n (rst_n),
    .pu_valid (1'b0), .pu_slot (12'd0), .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i), .cav_q (cav_q),
    .drv_valid (), .drv_i (), .drv_q (),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready_a), .cmd_data (cmd_data),
    .rsp_valid (rsp_valid_a), .rsp_ready (1'b1), .rsp_data (rsp_data_a),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  amakihi_cfb dut_b (
    .clk_core (clk_core), .clk_bx (1'b0), .clk_cav (clk_cav),
    .rst_core_n (rst_n), .rst_bx_n (rst_n), .rst_cav_n (rst_n),
    .pu_valid (1'b0), .pu_slot (12'd0), .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i_marked), .cav_q (cav_q),
    .drv_valid (), .drv_i (), .drv_q (),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready_b), .cmd_data (cmd_data),
    .rsp_valid (rsp_valid_b), .rsp_ready (1'b1), .rsp_data (rsp_data_b),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_cav = 1'b0;
    #5.1ns;
    forever #(CAV_PERIOD / 2) clk_cav = ~clk_cav;
  end

  // Count clk_core edges, and note at each one whether the read register or the write register loads
  int edge_count;
  int takes [$];
  int writes [$];
  int first_data_difference;
  int first_drive_difference;

  initial begin
    edge_count = 0;
    first_data_difference = -1;
    first_drive_difference = -1;
  end

  always @(negedge clk_core) begin
    if (rst_n) begin
      if (dut_a.u_cavity_in.take) begin
        takes.push_back(edge_count + 1);
      end
      if (dut_a.u_drive_out.write) begin
        writes.push_back(edge_count + 1);
        if (first_drive_difference < 0
            && (!dut_b.u_drive_out.write || {dut_a.drive_q, dut_a.drive_i} != {dut_b.drive_q, dut_b.drive_i})) begin
          first_drive_difference = edge_count + 1;
        end
      end
      if (first_data_difference < 0 && dut_a.u_cavity_in.take
          && {dut_a.u_cavity_in.memory[dut_a.u_cavity_in.newest]} != {dut_b.u_cavity_in.memory[dut_b.u_cavity_in.newest]}) begin
        first_data_difference = edge_count + 1;
      end
    end
  end

  always @(posedge clk_core) begin
    edge_count++;
  end

  // Cavity samples on every clk_cav cycle, the marked one changed in the second copy
  int sample_count;

  always @(negedge clk_cav) begin
    if (!rst_n || !configured) begin
      cav_valid <= 1'b0;
      sample_count = 0;
    end else begin
      cav_valid <= 1'b1;
      for (int cavity = 0; cavity < 4; cavity++) begin
        cav_i[14*cavity +: 14] <= 14'(100 * cavity + 3 * sample_count);
        cav_i_marked[14*cavity +: 14] <= 14'(100 * cavity + 3 * sample_count) + ((sample_count == MARKED) ? 14'd1000 : 14'd0);
        cav_q[14*cavity +: 14] <= 14'(-50 * cavity + 5 * sample_count);
      end
      sample_count++;
    end
  end

  // Send one command word to both copies
  task automatic send(input logic [31:0] word);
    cmd_data = word;
    cmd_valid = 1'b1;
    while (cmd_ready_a !== 1'b1 || cmd_ready_b !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  // Write a coefficient
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    send({4'h1, 12'h000, address});
    send(value);
  endtask

  int failures;
  int checked;

  initial begin
    configured = 1'b0;
    failures = 0;
    checked = 0;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cav_i = '0;
    cav_i_marked = '0;
    cav_q = '0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;

    // Set a unit matrix and proportional and integral gains, so that every sample reaches the drive
    repeat (20) @(negedge clk_core);
    for (int cavity = 0; cavity < 4; cavity++) begin
      write_register(16'h120 + 16'(10 * cavity), 32'h4000);
      write_register(16'h140 + 16'(cavity), 32'h0200);
      write_register(16'h144 + 16'(cavity), 32'h0010);
    end
    send({4'h5, 12'h000, 16'h0000});
    $display("coefficients written and applied");
    configured = 1'b1;

    // Stream the samples
    wait (sample_count == SAMPLES);
    repeat (40) @(negedge clk_core);

    // Every sample taken is written into the drive crossing exactly LATENCY edges later
    $display("%0d samples taken, %0d drive samples written", takes.size(), writes.size());
    if (takes.size() < SAMPLES - 4) begin
      $display("FAIL taken: %0d of %0d samples", takes.size(), SAMPLES);
      failures++;
    end
    foreach (takes[index]) begin
      int found;
      found = 0;
      foreach (writes[other]) begin
        if (writes[other] == takes[index] + LATENCY) begin
          found = 1;
        end
      end
      if (takes[index] + LATENCY <= edge_count) begin
        checked++;
        if (!found) begin
          if (failures < 10) begin
            $display("FAIL control: sample taken at edge %0d has no drive write at edge %0d", takes[index],
                     takes[index] + LATENCY);
          end
          failures++;
        end
      end
    end
    foreach (writes[index]) begin
      int found;
      found = 0;
      foreach (takes[other]) begin
        if (takes[other] == writes[index] - LATENCY) begin
          found = 1;
        end
      end
      if (!found) begin
        if (failures < 10) begin
          $display("FAIL control: drive write at edge %0d follows no take %0d edges before", writes[index], LATENCY);
        end
        failures++;
      end
    end
    if (checked > 0 && failures == 0) begin
      $display("PASS control: %0d samples each written into the drive crossing %0d clk_core edges after the read register",
               checked, LATENCY);
    end

    // The marked sample first shows in the drive exactly LATENCY edges after it enters the read register
    if (first_data_difference < 0 || first_drive_difference < 0) begin
      $display("FAIL data: marked sample in the read register at edge %0d, first different drive at edge %0d",
               first_data_difference, first_drive_difference);
      failures++;
    end else if (first_drive_difference - first_data_difference != LATENCY) begin
      $display("FAIL data: marked sample in the read register at edge %0d, first different drive at edge %0d, %0d edges",
               first_data_difference, first_drive_difference, first_drive_difference - first_data_difference);
      failures++;
    end else begin
      $display("PASS data: marked sample in the read register at edge %0d, first different drive written at edge %0d, %0d edges",
               first_data_difference, first_drive_difference, LATENCY);
    end

    if (failures > 0) begin
      $error("loop latency check failed");
    end else begin
      $display("loop latency check passed");
    end
    $finish;
  end

endmodule
