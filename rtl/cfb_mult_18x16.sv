// Signed 18x16 multiplier, first stage

module cfb_mult_18x16 (
  input  logic        clk,
  input  logic [17:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        negate,
  output logic [33:0] product_sum,
  output logic [33:0] product_carry
);

  localparam int WIDTH = 34;
  localparam int DIGITS = 8;

  // Each row is stored as its 19-bit value plus 2^18, so that no row needs
  // sign extension. The offsets of all rows are taken back by one constant.
  function automatic logic [WIDTH-1:0] row_offset(int digits);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < digits; i++) begin
      total = total + (WIDTH'(1) << (18 + 2 * i));
    end
    return -total;
  endfunction

  localparam logic [WIDTH-1:0] ROW_OFFSET = row_offset(DIGITS);

  logic [16:0]              recoded;
  logic [DIGITS-1:0]        negative;
  logic [DIGITS*WIDTH-1:0]  rows;
  logic [WIDTH-1:0]         correction;
  logic [WIDTH-1:0]         tree_sum;
  logic [WIDTH-1:0]         tree_carry;

  assign recoded = {multiplier, 1'b0};

  // Select the radix-4 Booth partial products
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic        one;
    logic        two;
    logic [18:0] magnitude;
    logic [18:0] value;

    assign one = recoded[2*i+1] ^ recoded[2*i];
    assign two = (recoded[2*i+2] & ~recoded[2*i+1] & ~recoded[2*i])
               | (~recoded[2*i+2] & recoded[2*i+1] & recoded[2*i]);
    assign negative[i] = recoded[2*i+2] ^ negate;
    assign magnitude = ({19{one}} & {multiplicand[17], multiplicand})
                     | ({19{two}} & {multiplicand, 1'b0});
    assign value = magnitude ^ {19{negative[i]}};
    assign rows[i*WIDTH +: WIDTH] = {{(WIDTH-19){1'b0}}, ~value[18], value[17:0]} << (2 * i);
  end

  // Collect the negation bits and the row offset
  always_comb begin
    correction = ROW_OFFSET;
    for (int i = 0; i < DIGITS; i++) begin
      correction[2*i] = negative[i];
    end
  end

  // Reduce the rows to a carry-save pair
  cfb_loop_csa_tree #(
    .TERMS (DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .terms (({correction, rows})),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

endmodule
