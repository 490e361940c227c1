// Two-stage signed product

module cfb_bunch_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int UPPER_WIDTH = A_WIDTH + B_WIDTH - 8;
  localparam int LOWER_WIDTH = A_WIDTH + 9;

  logic signed [UPPER_WIDTH-1:0] a_upper;
  logic signed [UPPER_WIDTH-1:0] b_upper;
  logic signed [LOWER_WIDTH-1:0] a_lower;
  logic signed [LOWER_WIDTH-1:0] b_lower;
  logic signed [UPPER_WIDTH-1:0] upper_part;
  logic signed [LOWER_WIDTH-1:0] lower_part;

  assign a_upper = UPPER_WIDTH'(a);
  assign b_upper = UPPER_WIDTH'($signed(b[B_WIDTH-1:8]));
  assign a_lower = LOWER_WIDTH'(a);
  assign b_lower = LOWER_WIDTH'($unsigned(b[7:0]));

  // Multiply by the signed upper bits and the unsigned low byte of b
  always_ff @(posedge clk) begin
    upper_part <= a_upper * b_upper;
    lower_part <= a_lower * b_lower;
  end

  // Add the two partial products
  always_ff @(posedge clk) begin
    product <= $signed({upper_part, 8'h00}) + (A_WIDTH+B_WIDTH)'(lower_part);
  end

endmodule
