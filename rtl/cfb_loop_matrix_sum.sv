// Decoupling sum and error of one cavity component

module cfb_loop_matrix_sum #(
  parameter int USERS = 4
) (
  input  logic                scan_en,
  input  logic                clk,
  input  logic [USERS*34-1:0] product_sum,
  input  logic [USERS*34-1:0] product_carry,
  input  logic [USERS-1:0]    product_enable,
  input  logic [14:0]         setpoint_negated,
  input  logic                setpoint_enable,
  input  logic                first_pass,
  input  logic                load_error,
  output logic [17:0]         error
);

  localparam int WIDTH = 34;
  localparam int TERMS = 2 * USERS + 1;

  logic [TERMS*WIDTH-1:0] terms;
  logic [WIDTH-1:0]       tree_sum;
  logic [WIDTH-1:0]       tree_carry;
  logic [WIDTH-1:0]       pair_sum;
  logic [WIDTH-1:0]       pair_carry;
  logic [WIDTH-1:0]       partial;
  logic [WIDTH-1:0]       addend;
  logic [WIDTH-1:0]       total;
  logic [19:0]            scaled;
  logic                   error_clk;

  // Gate the products of this pass and the setpoint of the first pass
  for (genvar u = 0; u < USERS; u++) begin : user
    assign terms[(2*u)*WIDTH +: WIDTH] = product_sum[u*WIDTH +: WIDTH] & {WIDTH{product_enable[u]}};
    assign terms[(2*u+1)*WIDTH +: WIDTH] = product_carry[u*WIDTH +: WIDTH] & {WIDTH{product_enable[u]}};
  end

  assign terms[(TERMS-1)*WIDTH +: WIDTH] = {{5{setpoint_negated[14]}}, setpoint_negated, 14'd0} & {WIDTH{setpoint_enable}};

  // Compress the pass to one carry-save pair
  cfb_loop_csa_tree #(
    .TERMS (TERMS),
    .WIDTH (WIDTH)
  ) u_tree (
    .terms (terms),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    pair_sum <= tree_sum;
    pair_carry <= tree_carry;
  end

  // Add the pair to the running sum
  assign addend = first_pass ? '0 : partial;
  assign total = addend + pair_sum + pair_carry;

  // Keep the running sum every cycle because a first pass never reads it.
  always_ff @(posedge clk) begin
    partial <= total;
  end

  // Scale and saturate the error on its load
  assign scaled = total[WIDTH-1:14];

  cfb_clock_gate u_error_gate (.clk(clk), .enable(load_error), .test_enable(scan_en), .gated_clk(error_clk));

  always_ff @(posedge error_clk) begin
    if (!scaled[19] && scaled[18:17] != 2'b00) begin
      error <= 18'h1ffff;
    end else if (scaled[19] && scaled[18:17] != 2'b11) begin
      error <= 18'h20000;
    end else begin
      error <= scaled[17:0];
    end
  end

endmodule
