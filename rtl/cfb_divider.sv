// Tilt ratio divider

module cfb_divider (
  input  logic [6:0]         stage_clk,  // magnitude, five division stages, ratio
  input  logic signed [13:0] difference,
  input  logic [13:0]        sum,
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
  // Each stage takes its own clock, so its registers sit in its own block
  // and reach the next stage through these arrays.
  logic [13:0] remainder [STAGES];
  logic [13:0] divisor [STAGES];
  logic        negative [STAGES+1];
  logic        zero [STAGES+1];
  logic        limit [STAGES+1];
  logic [13:0] magnitude;

  // Take the magnitude and sort out the limits
  logic [13:0] first_remainder;
  logic [13:0] first_divisor;
  logic        first_negative;
  logic        first_zero;
  logic        first_limit;

  assign magnitude = difference[13] ? 14'(-difference) : difference;

  always_ff @(posedge stage_clk[0]) begin
    first_remainder <= magnitude;
    first_divisor <= sum;
    first_negative <= difference[13];
    first_zero <= sum == 14'd0;
    first_limit <= {1'b0, magnitude} >= {sum, 1'b0};
  end

  assign remainder[0] = first_remainder;
  assign divisor[0] = first_divisor;
  assign negative[0] = first_negative;
  assign zero[0] = first_zero;
  assign limit[0] = first_limit;

  // Divide, three quotient bits per stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : step_stage
    logic [STEPS*(stage+1)-1:0] quotient;
    logic [13+STEPS:0]          result;
    logic                       negative_held;
    logic                       zero_held;
    logic                       limit_held;

    assign result = divide_steps(remainder[stage], divisor[stage], stage == 0);

    always_ff @(posedge stage_clk[stage+1]) begin
      negative_held <= negative[stage];
      zero_held <= zero[stage];
      limit_held <= limit[stage];
    end

    assign negative[stage+1] = negative_held;
    assign zero[stage+1] = zero_held;
    assign limit[stage+1] = limit_held;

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
      logic [13:0] remainder_held;
      logic [13:0] divisor_held;

      always_ff @(posedge stage_clk[stage+1]) begin
        remainder_held <= result[13+STEPS:STEPS];
        divisor_held <= divisor[stage];
      end

      assign remainder[stage+1] = remainder_held;
      assign divisor[stage+1] = divisor_held;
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
