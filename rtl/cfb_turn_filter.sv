// Turn filter

module cfb_turn_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               x0_load,
  input  logic signed [15:0] x0,
  input  logic signed [15:0] x1,
  input  logic signed [15:0] x2,
  input  logic signed [15:0] x3,
  input  logic signed [15:0] weight,
  input  logic [63:0]        fir_taps,
  input  logic               switch_taps,
  output logic signed [15:0] weighted
);

  // Active taps, loaded as the marked entry arrives
  logic signed [15:0] tap [4];
  logic               tap_clk;

  cfb_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (switch_taps),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        tap[k] <= 16'sd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        tap[k] <= fir_taps[16*k +: 16];
      end
    end
  end

  // Tap products
  logic signed [15:0] sample [4];
  logic signed [31:0] product [4];

  assign sample[0] = x0;
  assign sample[1] = x1;
  assign sample[2] = x2;
  assign sample[3] = x3;

  // Gate the product of the tilt sample, whose sources all hold between loads
  // The memory samples come from free-running registers, so their products stay
  // on the free clock.
  cfb_bunch_multiplier_gated u_x0_product (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .input_load   (x0_load || switch_taps),
    .a            (tap[0]),
    .b            (sample[0]),
    .product_load (),
    .product      (product[0])
  );

  for (genvar k = 1; k < 4; k++) begin : tap_product
    cfb_bunch_multiplier u_product (
      .clk     (clk),
      .a       (tap[k]),
      .b       (sample[k]),
      .product (product[k])
    );
  end

  // Sum the products
  logic signed [33:0] total;
  logic signed [19:0] total_scaled;

  assign total = 34'(product[0]) + 34'(product[1]) + 34'(product[2]) + 34'(product[3]);

  always_ff @(posedge clk) begin
    total_scaled <= 20'(total >>> 14);
  end

  // Saturate the estimate
  logic signed [15:0] estimate;

  always_ff @(posedge clk) begin
    if (total_scaled > 20'sd32767) begin
      estimate <= 16'sd32767;
    end else if (total_scaled < -20'sd32768) begin
      estimate <= -16'sd32768;
    end else begin
      estimate <= total_scaled[15:0];
    end
  end

  // Delay the weight to meet the estimate
  logic [3:0][15:0] weight_delay;

  always_ff @(posedge clk) begin
    weight_delay[0] <= weight;
    for (int stage = 1; stage < 4; stage++) begin
      weight_delay[stage] <= weight_delay[stage-1];
    end
  end

  // Weight the estimate
  logic signed [31:0] weight_product;
  logic signed [17:0] weight_scaled;

  cfb_bunch_multiplier u_weight_product (
    .clk     (clk),
    .a       (estimate),
    .b       (weight_delay[3]),
    .product (weight_product)
  );

  assign weight_scaled = 18'(weight_product >>> 14);

  always_ff @(posedge clk) begin
    if (weight_scaled > 18'sd32767) begin
      weighted <= 16'sd32767;
    end else if (weight_scaled < -18'sd32768) begin
      weighted <= -16'sd32768;
    end else begin
      weighted <= weight_scaled[15:0];
    end
  end

endmodule
