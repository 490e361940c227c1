// Gray write pointer

module cfb_crossing_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-2:0] index
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // Decode the stored code
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
  end

  assign binary_next = binary + 1'b1;
  assign index       = binary[WIDTH-2:0];

  // Only the code is stored, so that a late reset release can leave one bit
  // unsettled but never a binary copy that disagrees with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray <= '0;
    end else if (increment) begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
