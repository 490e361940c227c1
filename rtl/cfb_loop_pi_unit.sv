// PI regulator step for a set of cavity components

module cfb_loop_pi_unit #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [33:0] integral_sum,
  input  logic [33:0] integral_carry,
  input  logic [33:0] proportional_sum,
  input  logic [33:0] proportional_carry,
  input  logic        step,
  output logic [13:0] drive
);

  logic [33:0]            integral_product;
  logic [33:0]            proportional_product;
  logic [LANES-1:0][31:0] integrator;
  logic [31:0]            current;
  logic [33:0]            updated;
  logic                   above;
  logic                   below;
  logic [31:0]            limited;
  logic [34:0]            open_sum;
  logic [34:0]            high_sum;
  logic [34:0]            low_sum;

  // Resolve both products
  always_ff @(posedge clk) begin
    integral_product <= integral_sum + integral_carry;
    proportional_product <= proportional_sum + proportional_carry;
  end

  // Update the integrator of the component in turn
  assign current = integrator[0];
  assign updated = {{2{current[31]}}, current} + integral_product;
  // Clamp at the drive's full scale: keep the sum within [-2^29, 2^29 - 1],
  // so that bits 31 and 30 repeat bit 29
  assign above = !updated[33] && updated[32:29] != 4'b0000;
  assign below = updated[33] && updated[32:29] != 4'b1111;

  always_comb begin
    if (above) begin
      limited = 32'h1fffffff;
    end else if (below) begin
      limited = 32'he0000000;
    end else begin
      limited = updated[31:0];
    end
  end

  // Form the drive for each possible integrator value
  function automatic logic [13:0] limit_drive(logic [34:0] total);
    logic [18:0] scaled;
    scaled = 19'(total >> 16);
    if (!scaled[18] && scaled[17:13] != 5'b00000) begin
      return 14'h1fff;
    end else if (scaled[18] && scaled[17:13] != 5'b11111) begin
      return 14'h2000;
    end else begin
      return scaled[13:0];
    end
  endfunction

  assign open_sum = {{3{current[31]}}, current} + {integral_product[33], integral_product} + {proportional_product[33], proportional_product};
  assign high_sum = 35'h01fffffff + {proportional_product[33], proportional_product};
  assign low_sum = {proportional_product[33], proportional_product} - 35'h020000000;

  // Choose last, so that the integrator limit does not wait for a saturation
  always_comb begin
    if (above) begin
      drive = limit_drive(high_sum);
    end else if (below) begin
      drive = limit_drive(low_sum);
    end else begin
      drive = limit_drive(open_sum);
    end
  end

  // Rotate the integrators so that the one in turn is always at index 0.
  // Every sample steps each lane once, so the order is restored after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else if (step) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        integrator[lane] <= integrator[lane+1];
      end
      integrator[LANES-1] <= limited;
    end
  end

endmodule
