// Tilt ratio divider

module cfb_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               input_load,
  input  logic signed [13:0] difference,
  input  logic [13:0]        sum,
  output logic               ratio_load,
  output logic signed [15:0] ratio
);

  localparam int STAGES = 5;
  localparam int STEPS = 3;
  localparam int QUOTIENT_BITS = STAGES * STEPS;

  // Restoring division steps, the first without a shift because the
  // leading quotient bit weighs 2^14. Below the limit the remainder stays
  // under the divisor, so a 15-bit difference keeps its sign.
  function automatic logic [13+STEPS:0] divide_steps(
    input logic [13:0] remainder,
    input logic [13:0] divisor,
    input logic        leading
  );
    logic [13:0]      partial;
    logic [14:0]      trial;
    logic [14:0]      excess;
    logic [STEPS-1:0] bits;
    partial = remainder;
    for (int step = 0; step < STEPS; step++) begin
      trial = (leading && step == 0) ? {1'b0, partial} : {partial, 1'b0};
      excess = trial - {1'b0, divisor};
      bits[STEPS-1-step] = !excess[14];
      partial = excess[14] ? trial[13:0] : excess[13:0];
    end
    return {partial, bits};
  endfunction

  // Stage 0 holds the magnitude, stage s the state after s division stages
  logic [STAGES-1:0][13:0] remainder;
  logic [STAGES-1:0][13:0] divisor;
  logic [STAGES:0]        negative;
  logic [STAGES:0]        zero;
  logic [STAGES:0]        limit;
  logic [13:0] magnitude;

  // Follow the operand loads down the stages
  // A stage takes a new value only on the edge after the one before it loaded,
  // so its clock passes just those edges. The flags come out of reset set, so
  // that every stage loads on the first edges as the free-running stages do.
  logic [STAGES+1:0] stage_load;
  logic [STAGES+1:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= '1;
    end else begin
      stage_load <= {stage_load[STAGES:0], input_load};
    end
  end

  for (genvar stage = 0; stage <= STAGES + 1; stage++) begin : stage_gate
    cfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign ratio_load = stage_load[STAGES+1];

  // Take the magnitude and sort out the limits
  assign magnitude = difference[13] ? 14'(-difference) : difference;

  always_ff @(posedge stage_clk[0]) begin
    remainder[0] <= magnitude;
    divisor[0] <= sum;
    negative[0] <= difference[13];
    zero[0] <= sum == 14'd0;
    limit[0] <= {1'b0, magnitude} >= {sum, 1'b0};
  end

  // Divide, three quotient bits per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : step_stage
    logic [STEPS*(stage+1)-1:0] quotient;
    logic [13+STEPS:0]          result;

    assign result = divide_steps(remainder[stage], divisor[stage], stage == 0);

    always_ff @(posedge stage_clk[stage+1]) begin
      negative[stage+1] <= negative[stage];
      zero[stage+1] <= zero[stage];
      limit[stage+1] <= limit[stage];
    end

    if (stage == 0) begin : first
      always_ff @(posedge stage_clk[stage+1]) begin
        quotient <= result[STEPS-1:0];
      end
    end else begin : next
      always_ff @(posedge stage_clk[stage+1]) begin
        quotient <= {step_stage[stage-1].quotient, result[STEPS-1:0]};
      end
    end

    if (stage < STAGES - 1) begin : carry
      always_ff @(posedge stage_clk[stage+1]) begin
        remainder[stage+1] <= result[13+STEPS:STEPS];
        divisor[stage+1] <= divisor[stage];
      end
    end else begin : last
      logic [13:0] unused_remainder;

      assign unused_remainder = result[13+STEPS:STEPS];
    end
  end

  // Apply the sign and the limits
  logic [QUOTIENT_BITS-1:0] quotient;
  logic signed [15:0]       magnitude_out;

  assign quotient = step_stage[STAGES-1].quotient;
  assign magnitude_out = limit[STAGES] ? 16'sd32767 : $signed({1'b0, quotient});

  always_ff @(posedge stage_clk[STAGES+1]) begin
    if (zero[STAGES]) begin
      ratio <= 16'sd0;
    end else if (negative[STAGES]) begin
      ratio <= -magnitude_out;
    end else begin
      ratio <= magnitude_out;
    end
  end

endmodule
