// Gray write pointer

module cfb_crossing_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             clear,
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

  // The read side samples this code, so no reset may change it between two
  // edges. It is cleared synchronously once both sides have stopped. Only
  // the code is stored, so no binary copy can disagree with it.
  always_ff @(posedge clk) begin
    if (clear) begin
      gray <= '0;
    end else if (increment) begin
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
