// Clock gate activity monitor
`timescale 1ns/1ps

module cfb_gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  // Print the first few unknown enables of each gate and count the rest
  localparam int PRINTED = 3;

  string      path;
  longint     edges;
  longint     enabled_edges;
  longint     unknown_edges;
  longint     test_edges;
  logic       enable_latched;
  logic       test_latched;
  logic [2:0] domains = 3'b111;
  logic [2:0] released;
  bit         unclocked;

  // Name the gate by its own instance, without this monitor's
  initial begin
    path = $sformatf("%m");
    for (int last = path.len() - 1; last > 0; last--) begin
      if (path[last] == ".") begin
        path = path.substr(0, last - 1);
        break;
      end
    end
  end

  // Latch the enable while the clock is low, as the cell does
  always @(clk or enable or test_enable) begin
    if (clk === 1'b0) begin
      enable_latched = enable;
      test_latched = test_enable;
    end
  end

  always @(posedge clk) begin
    // Narrow the domain to the top clocks that are high at every edge of this one
    domains &= {amakihi_cfb_tb.dut.clk_cav === 1'b1, amakihi_cfb_tb.dut.clk_bx === 1'b1,
                amakihi_cfb_tb.dut.clk_core === 1'b1};

    // Read each domain's reset after its synchroniser. Its release is a nonblocking update
    // at a clock edge, after this process has read it, so the first edge checked is the next.
    released = {amakihi_cfb_tb.dut.cav_rst_n === 1'b1, amakihi_cfb_tb.dut.bx_rst_n === 1'b1,
                amakihi_cfb_tb.dut.core_rst_n === 1'b1};

    // Count the edges and those that the gate passes
    edges++;
    if (enable_latched === 1'b1) enabled_edges++;

    // Flag a clock that follows no top clock
    if (domains == 3'b000 && !unclocked) begin
      unclocked = 1;
      $error("clock gate %s: clk follows none of clk_core, clk_bx, clk_cav", path);
    end

    // Check once every domain the clock may belong to is out of reset
    if (domains != 3'b000 && (domains & released) == domains) begin
      if ($isunknown(enable_latched)) begin
        unknown_edges++;
        if (unknown_edges <= PRINTED)
          $error("clock gate %s: enable is %b at a rising edge of %s after its reset", path, enable_latched,
                 domain_name(domains));
      end
      if (test_latched !== 1'b0) begin
        test_edges++;
        if (test_edges <= PRINTED)
          $error("clock gate %s: test_enable is %b at a rising edge of %s after its reset", path, test_latched,
                 domain_name(domains));
      end
    end
  end

  function automatic string domain_name(logic [2:0] mask);
    case (mask)
      3'b001:  return "clk_core";
      3'b010:  return "clk_bx";
      3'b100:  return "clk_cav";
      default: return "clk";
    endcase
  endfunction

  // Report one line per gate at the end of the run
  final begin
    $display("GATE %s %s edges %0d enabled %0d share %.4f", path, domain_name(domains), edges, enabled_edges,
             edges > 0 ? real'(enabled_edges) / real'(edges) : 0.0);
    if (unknown_edges > PRINTED)
      $error("clock gate %s: enable unknown at %0d rising edges after its reset", path, unknown_edges);
    if (test_edges > PRINTED)
      $error("clock gate %s: test_enable not 0 at %0d rising edges after its reset", path, test_edges);
  end

endmodule

bind cfb_clock_gate cfb_gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
