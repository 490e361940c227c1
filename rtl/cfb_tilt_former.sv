// Tilt former

module cfb_tilt_former (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               input_load,
  input  logic signed [13:0] diff_a,
  input  logic [13:0]        sum_a,
  input  logic signed [13:0] diff_b,
  input  logic [13:0]        sum_b,
  input  logic [15:0]        tilt_gain_a,
  input  logic [15:0]        tilt_gain_b,
  input  logic               switch_gains,
  output logic               tilt_load,
  output logic signed [15:0] tilt_sample
);

  // Ratios of both pickups
  logic signed [15:0] ratio_a;
  logic signed [15:0] ratio_b;
  logic               ratio_load_a;
  logic               ratio_load_b;

  cfb_divider u_divider_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .input_load (input_load),
    .difference (diff_a),
    .sum        (sum_a),
    .ratio_load (ratio_load_a),
    .ratio      (ratio_a)
  );

  cfb_divider u_divider_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .input_load (input_load),
    .difference (diff_b),
    .sum        (sum_b),
    .ratio_load (ratio_load_b),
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
  logic               product_load_a;
  logic               product_load_b;

  cfb_bunch_multiplier_gated u_product_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .input_load   (ratio_load_a || switch_gains),
    .a            (gain_a),
    .b            (ratio_a),
    .product_load (product_load_a),
    .product      (product_a)
  );

  cfb_bunch_multiplier_gated u_product_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .input_load   (ratio_load_b || switch_gains),
    .a            (gain_b),
    .b            (ratio_b),
    .product_load (product_load_b),
    .product      (product_b)
  );

  assign combined = 33'(product_a) + 33'(product_b);
  assign scaled = 19'(combined >>> 14);

  // Saturate to 16 bits on the edge after either product loaded
  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_load <= 1'b1;
    end else begin
      tilt_load <= product_load_a || product_load_b;
    end
  end

  cfb_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (tilt_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (scaled > 19'sd32767) begin
      tilt_sample <= 16'sd32767;
    end else if (scaled < -19'sd32768) begin
      tilt_sample <= -16'sd32768;
    end else begin
      tilt_sample <= scaled[15:0];
    end
  end

endmodule
