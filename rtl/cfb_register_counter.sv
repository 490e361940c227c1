// Event counter, 32 bits

module cfb_register_counter (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [4:0]  low_sum;
  logic [27:1] high_ones;
  logic        carried;
  logic        high_clk;
  logic        lookahead_clk;

  // Add into the low four bits. At most seven arrive per cycle, so the low
  // part never carries in two cycles running.
  assign low_sum = {1'b0, count[3:0]} + {2'b00, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count[3:0] <= '0;
      carried    <= 1'b0;
    end else begin
      count[3:0] <= low_sum[3:0];
      carried    <= low_sum[4];
    end
  end

  // The carry runs through the high part by a lookahead registered one cycle
  // earlier, which is current because the high part never changes in two
  // cycles running. The high part takes an edge only on a carry, and the
  // lookahead only in the cycle after it, the only edges that change them.
  cfb_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_sum[4]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      count[31:4] <= '0;
    end else begin
      count[31:4] <= count[31:4] ^ {high_ones, 1'b1};
    end
  end

  cfb_clock_gate u_lookahead_gate (
    .clk         (clk),
    .enable      (carried),
    .test_enable (scan_en),
    .gated_clk   (lookahead_clk)
  );

  always_ff @(posedge lookahead_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_ones <= '0;
    end else begin
      for (int i = 1; i < 28; i++) begin
        high_ones[i] <= &(count[31:4] | ~((28'd1 << i) - 28'd1));
      end
    end
  end

endmodule
