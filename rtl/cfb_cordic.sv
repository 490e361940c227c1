// Setpoint CORDIC

module cfb_cordic (
  input  logic               clk,
  input  logic               start,
  input  logic [3:0]         iteration,
  input  logic signed [13:0] amplitude,
  input  logic [15:0]        phase,
  output logic signed [13:0] result_i,
  output logic signed [13:0] result_q
);

  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [15:0] z;
  logic signed [17:0] radius;
  logic               opposite;
  logic signed [15:0] angle;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  // Start on the negative axis for phases in [16384, 49152)
  assign radius = 18'(amplitude);
  assign opposite = phase[15] ^ phase[14];

  // Rotation angles
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'sd8192;
      4'd1:    angle = 16'sd4836;
      4'd2:    angle = 16'sd2555;
      4'd3:    angle = 16'sd1297;
      4'd4:    angle = 16'sd651;
      4'd5:    angle = 16'sd326;
      4'd6:    angle = 16'sd163;
      4'd7:    angle = 16'sd81;
      4'd8:    angle = 16'sd41;
      4'd9:    angle = 16'sd20;
      4'd10:   angle = 16'sd10;
      4'd11:   angle = 16'sd5;
      4'd12:   angle = 16'sd3;
      default: angle = 16'sd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Rotate towards z = 0
  // The clock comes gated to the start and the iterations, so every edge
  // that is not a start advances.
  always_ff @(posedge clk) begin
    if (start) begin
      x <= opposite ? -radius : radius;
      y <= 18'sd0;
      z <= opposite ? $signed(phase ^ 16'h8000) : $signed(phase);
    end else if (!z[15]) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - angle;
    end else begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + angle;
    end
  end

  // Saturate to 14 bits
  always_comb begin
    if (x > 18'sd8191) begin
      result_i = 14'sd8191;
    end else if (x < -18'sd8192) begin
      result_i = -14'sd8192;
    end else begin
      result_i = x[13:0];
    end
    if (y > 18'sd8191) begin
      result_q = 14'sd8191;
    end else if (y < -18'sd8192) begin
      result_q = -14'sd8192;
    end else begin
      result_q = y[13:0];
    end
  end

endmodule
