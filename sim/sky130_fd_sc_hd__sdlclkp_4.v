// Simulation model of the kit's clock gate cell sky130_fd_sc_hd__sdlclkp_4, for the
// project's RTL runs: a latch that is open while CLK is low and holds GATE or SCE, and
// an AND of CLK with the latch. An unknown enable gives an unknown clock while CLK is high.
// Written for this project from the cell's Liberty function; gate-level runs use the kit's model.

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
