// Gray read pointer, aligned after reset

module cfb_crossing_read_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             advance,
  input  logic             align,
  input  logic [WIDTH-1:0] target,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-2:0] index
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;
  logic [WIDTH-1:0] target_binary;

  // Decode the target
  always_comb begin
    target_binary[WIDTH-1] = target[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      target_binary[i] = target_binary[i+1] ^ target[i];
    end
  end

  assign binary_next = binary + 1'b1;
  assign index       = binary[WIDTH-2:0];

  // The write side samples this pointer, so no reset may move it. After a
  // reset of the read side it is loaded from the synchronised write pointer.
  // The binary copy drives the memory select without a decoder in the path.
  always_ff @(posedge clk) begin
    if (align) begin
      gray   <= target;
      binary <= target_binary;
    end else if (advance) begin
      gray   <= binary_next ^ (binary_next >> 1);
      binary <= binary_next;
    end
  end

endmodule
