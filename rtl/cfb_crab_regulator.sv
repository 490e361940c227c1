// Crab regulator

module cfb_crab_regulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_valid,
  input  logic               turn_start,
  input  logic               turn_mark,
  input  logic signed [15:0] weighted,
  input  logic [63:0]        reg_gains,
  input  logic [63:0]        phase_bases,
  input  logic [55:0]        amplitudes,
  input  logic               apply_cancel,
  output logic               switched_regulator,
  output logic               turn_seen,
  output logic [31:0]        turn_sum,
  output logic [63:0]        phase_corrections,
  output logic [55:0]        setpoint_i,
  output logic [55:0]        setpoint_q
);

  // Schedule after a turn start, in cycles from the first cycle with the new sum
  localparam int LAST_ISSUE = 7;
  localparam int FIRST_PRODUCT = 3;
  localparam int LAST_PRODUCT = 10;
  localparam int FIRST_UPDATE = 5;
  localparam int CORDIC_START = 12;
  localparam int CORDIC_LAST = 26;
  localparam int SETPOINT_LOAD = 27;

  // Sum the weighted estimates over the turn
  logic signed [31:0] running_sum;
  logic               running_sum_clk;
  logic               turn_sum_clk;

  cfb_clock_gate u_running_sum_gate (
    .clk         (clk),
    .enable      (turn_start || slot_valid),
    .test_enable (scan_en),
    .gated_clk   (running_sum_clk)
  );

  always_ff @(posedge running_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= 32'sd0;
    end else if (turn_start) begin
      running_sum <= slot_valid ? 32'(weighted) : 32'sd0;
    end else begin
      running_sum <= running_sum + 32'(weighted);
    end
  end

  cfb_clock_gate u_turn_sum_gate (
    .clk         (clk),
    .enable      (turn_start),
    .test_enable (scan_en),
    .gated_clk   (turn_sum_clk)
  );

  always_ff @(posedge turn_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_sum <= 32'h0;
    end else begin
      turn_sum <= running_sum;
    end
  end

  // Switch the regulator group at the turn start after the marked one
  logic armed;
  logic switch_group;

  assign switch_group = turn_start && armed && !apply_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (apply_cancel) begin
      armed <= 1'b0;
    end else if (turn_start) begin
      armed <= turn_mark;
    end
  end

  logic signed [15:0] gain [4];
  logic [15:0]        phase_base [4];
  logic signed [13:0] amplitude [4];
  logic               group_clk;

  cfb_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (switch_group),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        gain[k] <= 16'sd0;
        phase_base[k] <= 16'h0;
        amplitude[k] <= 14'sd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        gain[k] <= reg_gains[16*k +: 16];
        phase_base[k] <= phase_bases[16*k +: 16];
        amplitude[k] <= amplitudes[14*k +: 14];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched_regulator <= 1'b0;
      turn_seen <= 1'b0;
    end else begin
      switched_regulator <= switch_group;
      turn_seen <= turn_start;
    end
  end

  // Step through the update once per turn
  // A turn start restarts the update. The receiver keeps turn starts at
  // least 32 clk_bx cycles apart, far more than the 28 cycles it takes.
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (turn_start) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (busy) begin
      busy <= step != 5'(SETPOINT_LOAD);
      step <= step + 5'd1;
    end
  end

  // Multiply each gain by the upper, then the lower half of the sum
  logic signed [15:0] gain_operand;
  logic signed [16:0] sum_operand;
  logic signed [32:0] product;
  logic [1:0]         issue_cavity;
  logic               operand_clk;

  assign issue_cavity = step[2:1];

  cfb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (busy && step <= 5'(LAST_ISSUE)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    gain_operand <= gain[issue_cavity];
    sum_operand <= step[0] ? {1'b0, turn_sum[15:0]} : {turn_sum[31], turn_sum[31:16]};
  end

  cfb_bunch_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_product (
    .clk     (clk),
    .a       (gain_operand),
    .b       (sum_operand),
    .product (product)
  );

  // Join the halves into (gain * sum) >> 20
  logic signed [32:0] upper_product;
  logic signed [32:0] upper_sum;
  logic signed [28:0] correction;
  logic               product_window;
  logic               upper_clk;
  logic               correction_clk;
  logic [1:0]         update_cavity;

  assign product_window = busy && step >= 5'(FIRST_PRODUCT) && step <= 5'(LAST_PRODUCT);
  assign upper_sum = upper_product + 33'($signed(product[32:16]));

  cfb_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (product_window && step[0]),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_product <= product;
  end

  cfb_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (product_window && !step[0]),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction <= 29'(upper_sum >>> 4);
  end

  // Update the phase corrections one cavity at a time
  logic signed [15:0] phase_correction [4];
  logic signed [29:0] corrected;
  logic signed [15:0] corrected_saturated;

  assign update_cavity = 2'((step - 5'(FIRST_UPDATE)) >> 1);
  assign corrected = 30'(phase_correction[update_cavity]) + 30'(correction);

  always_comb begin
    if (corrected > 30'sd32767) begin
      corrected_saturated = 16'sd32767;
    end else if (corrected < -30'sd32768) begin
      corrected_saturated = -16'sd32768;
    end else begin
      corrected_saturated = corrected[15:0];
    end
  end

  // Gate each cavity's correction on its own update step
  for (genvar k = 0; k < 4; k++) begin : update
    logic               update_clk;
    logic signed [15:0] held;

    cfb_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (busy && step == 5'(FIRST_UPDATE + 2 * k)),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= 16'sd0;
      end else begin
        held <= corrected_saturated;
      end
    end

    assign phase_correction[k] = held;
  end

  // Turn the four phases into setpoints together
  logic       cordic_start;
  logic       cordic_advance;
  logic       cordic_clk;
  logic [3:0] cordic_iteration;
  logic signed [13:0] result_i [4];
  logic signed [13:0] result_q [4];

  assign cordic_start = busy && step == 5'(CORDIC_START);
  assign cordic_advance = busy && step > 5'(CORDIC_START) && step <= 5'(CORDIC_LAST);
  assign cordic_iteration = 4'(step - 5'(CORDIC_START + 1));

  cfb_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_start || cordic_advance),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : cavity
    logic [15:0] phase;

    assign phase = phase_base[k] + phase_correction[k];

    cfb_cordic u_cordic (
      .clk       (cordic_clk),
      .start     (cordic_start),
      .iteration (cordic_iteration),
      .amplitude (amplitude[k]),
      .phase     (phase),
      .result_i  (result_i[k]),
      .result_q  (result_q[k])
    );

    assign phase_corrections[16*k +: 16] = phase_correction[k];
  end

  logic setpoint_clk;

  cfb_clock_gate u_setpoint_gate (
    .clk         (clk),
    .enable      (busy && step == 5'(SETPOINT_LOAD)),
    .test_enable (scan_en),
    .gated_clk   (setpoint_clk)
  );

  always_ff @(posedge setpoint_clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_i <= '0;
      setpoint_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        setpoint_i[14*k +: 14] <= result_i[k];
        setpoint_q[14*k +: 14] <= result_q[k];
      end
    end
  end

  // Check the CORDIC gate's edges in each turn against the 15 of steps 12 to 26. The counts only
  // feed the check. The check holds off until the reset has held for two edges, and in shift.
  localparam int CORDIC_EDGES = CORDIC_LAST - CORDIC_START + 1;

  logic [1:0] reset_held = 2'd0;
  int         turns = 0;
  int         edges_turn = 0;
  int         turn_edges = 0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
    if (turn_start) turns <= turns + 1;
  end

  always_ff @(posedge cordic_clk) begin
    if (edges_turn != turns) begin
      edges_turn <= turns;
      turn_edges <= 1;
    end else begin
      turn_edges <= turn_edges + 1;
    end
  end

  // verilator lint_off SYNCASYNCNET
  property cordic_edges_per_turn;
    @(posedge cordic_clk) disable iff (!rst_n || scan_en || reset_held != 2'd2)
      (edges_turn != turns) || (turn_edges < CORDIC_EDGES);
  endproperty

  assert property (cordic_edges_per_turn);

  // verilator lint_on SYNCASYNCNET

endmodule
