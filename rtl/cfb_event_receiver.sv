// Gray event count, counting side

module cfb_event_receiver #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] count,
  output logic [1:0]       increment
);

  logic [WIDTH-1:0] count_seen;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_previous;
  logic [WIDTH-1:0] difference;
  logic [1:0]       filled;

  cfb_sync #(
    .WIDTH (WIDTH)
  ) u_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count),
    .q     (count_seen)
  );

  // Decode the synchronised code
  always_comb begin
    binary[WIDTH-1] = count_seen[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ count_seen[i];
    end
  end

  assign difference = binary - binary_previous;

  // Wait until the synchroniser and the previous value hold real counts,
  // so that counting starts from zero at the reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 2'd0;
    end else if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  // Count the difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_previous <= '0;
      increment       <= 2'd0;
    end else begin
      binary_previous <= binary;
      increment       <= (filled == 2'd3) ? difference[1:0] : 2'd0;
    end
  end

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check that at most three events arrive in one cycle
  property bounded_difference;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      (filled == 2'd3) |-> (difference < 4);
  endproperty

  assert property (bounded_difference);

endmodule
