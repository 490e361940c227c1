// Slot memory SRAM wrapper
//
// The macro's clock passes through a gate of its own, whose enable is the select that
// drives csb0: the gate passes exactly the rising edges on which the macro takes a
// selected access, and the falling edge after each, on which read data appear. On the
// other edges the macro holds dout0. The select comes from a register on the free clock
// that reset clears, so the gate is closed through reset. In scan shift scan_en opens
// the gate while scan_mode holds the macro deselected.

module cfb_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic select;
  logic select_n;
  logic write_n;
  logic macro_clk;
  logic [31:0] unused_rdata;

  // Hold the macro deselected in scan mode
  assign select = cs && !scan_mode;
  assign select_n = !select;
  assign write_n = !we;

  // Pass the clock only on the macro's accesses
  cfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Port 1 is not used
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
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
