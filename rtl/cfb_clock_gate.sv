// Clock gate
//
// A latch-based gate from the kit: the enable is latched while the clock is low and
// passes the next rising edge when it was high. test_enable (scan_en) opens the gate in
// shift, so that every chain shifts; in capture and in the functional mode the enable
// decides. The flow clones the instance by load and places the clones as leaves of the
// clock tree.

module cfb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
