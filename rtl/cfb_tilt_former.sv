// Tilt former

module cfb_tilt_former (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [13:0] diff_a,
  input  logic [13:0]        sum_a,
  input  logic signed [13:0] diff_b,
  input  logic [13:0]        sum_b,
  input  logic [15:0]        tilt_gain_a,
  input  logic [15:0]        tilt_gain_b,
  input  logic               switch_gains,
  output logic signed [15:0] tilt_sample
);

  // Ratios of both pickups
  logic signed [15:0] ratio_a;
  logic signed [15:0] ratio_b;

  cfb_divider u_divider_a (
    .clk        (clk),
    .difference (diff_a),
    .sum        (sum_a),
    .ratio      (ratio_a)
  );

  cfb_divider u_divider_b (
    .clk        (clk),
    .difference (diff_b),
    .sum        (sum_b),
    .ratio      (ratio_b)
  );

  // Active gains, loaded as the marked entry's ratios arrive
  logic signed [15:0] gain_a;
  logic signed [15:0] gain_b;
  logic               gain_clk;

  cfb_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (switch_gains),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_a <= 16'sd0;
      gain_b <= 16'sd0;
    end else begin
      gain_a <= tilt_gain_a;
      gain_b <= tilt_gain_b;
    end
  end

  // Combine the pickups
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [32:0] combined;
  logic signed [18:0] scaled;

  cfb_bunch_multiplier u_product_a (
    .clk     (clk),
    .a       (gain_a),
    .b       (ratio_a),
    .product (product_a)
  );

  cfb_bunch_multiplier u_product_b (
    .clk     (clk),
    .a       (gain_b),
    .b       (ratio_b),
    .product (product_b)
  );

  assign combined = 33'(product_a) + 33'(product_b);
  assign scaled = 19'(combined >>> 14);

  // Saturate to 16 bits
  always_ff @(posedge clk) begin
    if (scaled > 19'sd32767) begin
      tilt_sample <= 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      tilt_sample <= -16'sd32768;
    end else begin
      tilt_sample <= scaled[15:0];
    end
  end

endmodule
