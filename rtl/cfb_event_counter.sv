// Gray event count, source side

module cfb_event_counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             event_in,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // Decode the stored code
  always_comb begin
    binary[WIDTH-1] = count[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ count[i];
    end
  end

  assign binary_next = binary + 1'b1;

  // The count is cleared only by the reset of the counting side, while
  // nothing samples it, and keeps its value through a reset of this side.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      count <= '0;
    end else if (event_in) begin
      count <= binary_next ^ (binary_next >> 1);
    end
  end

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] clear_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!clear_n && clear_held != 2'd2) clear_held <= clear_held + 2'd1;
  end

  // Check single steps of the code. A clear that starts and ends between
  // two edges of this clock shows as a jump to zero or one.
  property single_step;
    @(posedge clk) disable iff (!clear_n || clear_held != 2'd2)
      $onehot0(count ^ $past(count)) || $onehot0(count);
  endproperty

  assert property (single_step);

endmodule
