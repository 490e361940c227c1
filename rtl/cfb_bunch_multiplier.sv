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

// Two-stage signed product on gated clocks

module cfb_bunch_multiplier_gated #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              input_load,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic                              product_load,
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

  // Follow the operand loads down the stages
  // A stage takes a new value only on the edge after its sources loaded, so its
  // clock passes just those edges. The flags come out of reset set, so that every
  // stage loads on the first edges as the free-running stages do.
  logic part_load;
  logic part_clk;
  logic product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_load <= 1'b1;
      product_load <= 1'b1;
    end else begin
      part_load <= input_load;
      product_load <= part_load;
    end
  end

  // Multiply by the signed upper bits and the unsigned low byte of b
  cfb_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_load),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    upper_part <= a_upper * b_upper;
    lower_part <= a_lower * b_lower;
  end

  // Add the two partial products
  cfb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= $signed({upper_part, 8'h00}) + (A_WIDTH+B_WIDTH)'(lower_part);
  end

  // Check that both flags stand at their reset value through each reset and on the first edge after
  // it, once the reset has held for two edges
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // verilator lint_off SYNCASYNCNET
  property flags_set_through_reset;
    @(posedge clk) disable iff (reset_held != 2'd2)
      (!rst_n || $past(!rst_n)) |-> (part_load && product_load);
  endproperty

  assert property (flags_set_through_reset);

  // verilator lint_on SYNCASYNCNET

endmodule
