// Slot memory bank

module cfb_slot_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        read_select,
  input  logic [8:0]  read_address,

  input  logic        write_select,
  input  logic        write_clear,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_low,
  input  logic [15:0] write_x3,

  input  logic        command_select,
  input  logic        command_write,
  input  logic [8:0]  command_address,
  input  logic [15:0] command_weight,

  output logic [31:0] read_low,
  output logic [31:0] read_high
);

  logic        low_cs;
  logic        high_cs;
  logic        write_enable;
  logic        history_write;
  logic        weight_write;
  logic [8:0]  address;
  logic [31:0] low_wdata;
  logic [15:0] weight_wdata;
  logic [15:0] x3_wdata;
  logic [31:0] low_rdata;
  logic [31:0] high_rdata;
  logic [31:0] low_capture;
  logic [31:0] high_capture;

  // Select the macros for the next cycle. The selects load on every edge of the free
  // clock, so that each clears on the edge after the last access and closes its macro's
  // clock gate; behind the access gate a select would stay set between accesses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_cs <= 1'b0;
      high_cs <= 1'b0;
    end else begin
      low_cs <= write_select || read_select || (command_select && !command_write);
      high_cs <= write_select || read_select || command_select;
    end
  end

  // Register the access at the macro pins
  logic access;
  logic access_clk;

  assign access = write_select || read_select || command_select;

  cfb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (write_select) begin
      address <= write_address;
      write_enable <= 1'b1;
    end else if (read_select) begin
      address <= read_address;
      write_enable <= 1'b0;
    end else begin
      address <= command_address;
      write_enable <= command_write;
    end
  end

  // Hold the write masks through reads, which ignore them
  always_ff @(posedge clk) begin
    if (write_select) begin
      history_write <= 1'b1;
      weight_write <= write_clear;
    end else if (command_select) begin
      history_write <= 1'b0;
      weight_write <= 1'b1;
    end
  end

  // Register the write data
  logic history_data_clk;
  logic weight_data_clk;

  cfb_clock_gate u_history_data_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (history_data_clk)
  );

  always_ff @(posedge history_data_clk) begin
    low_wdata <= write_low;
    x3_wdata <= write_x3;
  end

  cfb_clock_gate u_weight_data_gate (
    .clk         (clk),
    .enable      (write_select || command_select),
    .test_enable (scan_en),
    .gated_clk   (weight_data_clk)
  );

  always_ff @(posedge weight_data_clk) begin
    weight_wdata <= command_weight;
  end

  // Low macro holds {x2, x1}, high macro {weight, x3}
  cfb_sram_512x32 u_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .cs        (low_cs),
    .we        (write_enable),
    .wmask     (4'b1111),
    .addr      (address),
    .wdata     (low_wdata),
    .rdata     (low_rdata)
  );

  cfb_sram_512x32 u_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .cs        (high_cs),
    .we        (write_enable),
    .wmask     ({weight_write, weight_write, history_write, history_write}),
    .addr      (address),
    .wdata     ({weight_wdata, x3_wdata}),
    .rdata     (high_rdata)
  );

  // Follow each read to the edges that take its data
  // The macros sample the access one edge after it is registered and the
  // capture registers take the data on the edge after that. Every read
  // selects the low macro, and no write does without the write enable.
  // Reset sets both flags so that the gates stay open through reset and on
  // the first edges after it, as a reset may cut a read short between its
  // data edges.
  logic capture_load;
  logic hold_load;
  logic capture_clk;
  logic hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= 1'b1;
      hold_load <= 1'b1;
    end else begin
      capture_load <= low_cs && !write_enable;
      hold_load <= capture_load;
    end
  end

  // Capture read data straight from the macro outputs
  cfb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    low_capture <= low_rdata;
    high_capture <= high_rdata;
  end

  // Hold it one more cycle before it leaves the bank
  cfb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_low <= low_capture;
    read_high <= high_capture;
  end

endmodule
