// Carry-save reduction tree

module cfb_loop_csa_tree #(
  parameter int TERMS = 3,
  parameter int WIDTH = 34
) (
  input  logic [TERMS*WIDTH-1:0] terms,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // Count the terms left after a number of 3:2 levels
  function automatic int terms_after(int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count(int terms_in);
    int count;
    int levels;
    count = terms_in;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(TERMS);

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = terms_after(l);
    logic [COUNT*WIDTH-1:0] vectors;

    if (l == 0) begin : inputs
      assign vectors = terms;
    end else begin : reduce
      localparam int PREVIOUS = terms_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int REST = PREVIOUS % 3;

      // Add each group of three in one full-adder row
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = level[l-1].vectors[(3*g)*WIDTH +: WIDTH];
        assign b = level[l-1].vectors[(3*g+1)*WIDTH +: WIDTH];
        assign c = level[l-1].vectors[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign vectors[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign vectors[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      // Pass the remaining terms to the next level
      if (REST != 0) begin : rest
        assign vectors[(2*GROUPS)*WIDTH +: REST*WIDTH] = level[l-1].vectors[(3*GROUPS)*WIDTH +: REST*WIDTH];
      end
    end
  end

  if (TERMS == 1) begin : single
    assign sum = terms;
    assign carry = '0;
  end else begin : pair
    assign sum = level[LEVELS].vectors[WIDTH-1:0];
    assign carry = level[LEVELS].vectors[2*WIDTH-1:WIDTH];
  end

endmodule
