// Slot memory SRAM wrapper

module cfb_sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic select_n;
  logic write_n;
  logic [31:0] unused_rdata;

  // Hold the macro deselected in scan mode
  assign select_n = !(cs && !scan_mode);
  assign write_n = !we;

  // Port 1 is not used
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'h000),
    .dout1  (unused_rdata)
  );

endmodule
