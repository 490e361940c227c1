// Event counter, 32 bits

module cfb_register_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [4:0]  low_sum;
  logic [27:1] high_ones;
  logic [27:0] toggle;

  // Add into the low four bits. At most seven arrive per cycle, so the low
  // part never carries in two cycles running.
  assign low_sum = {1'b0, count[3:0]} + {2'b00, increment};

  // The carry runs through the high part by a lookahead registered one cycle
  // earlier, which is current because the high part never changes in two
  // cycles running.
  always_comb begin
    toggle[0] = low_sum[4];
    for (int i = 1; i < 28; i++) begin
      toggle[i] = low_sum[4] & high_ones[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      high_ones <= '0;
    end else begin
      count[3:0]  <= low_sum[3:0];
      count[31:4] <= count[31:4] ^ toggle;
      for (int i = 1; i < 28; i++) begin
        high_ones[i] <= &(count[31:4] | ~((28'd1 << i) - 28'd1));
      end
    end
  end

endmodule
