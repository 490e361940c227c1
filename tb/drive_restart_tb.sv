// Drive crossing restart after core resets

`timescale 1ns/1ps

module drive_restart_tb;

  // clk_cav runs at 11/5 of clk_core, so the two clocks and the loop's drive writes repeat every 11
  // clk_core cycles, and a reset placed at one of those 11 edges meets the crossing in the same state
  // each time the traffic before it is the same. The loop then writes 5 drive samples in 11 cycles,
  // 2 or 3 cycles apart, so some pairs of writes fall between two clk_cav edges.
  localparam int      PHASES       = 11;
  localparam int      CAV_CYCLES   = 5;
  localparam realtime BX_PERIOD    = 24.95;
  localparam int      QUIET_CYCLES = 40;
  localparam realtime WINDOW       = 1500.0;

  realtime core_period;
  realtime cav_period;
  int      error_count;

  logic        clk_core;
  logic        clk_bx;
  logic        clk_cav;
  logic        rst_core_n;
  logic        rst_bx_n;
  logic        rst_cav_n;
  logic        cav_valid;
  logic [55:0] cav_i;
  logic [55:0] cav_q;
  wire         drv_valid;
  wire  [55:0] drv_i;
  wire  [55:0] drv_q;

  amakihi_cfb dut (
    .clk_core (clk_core), .clk_bx (clk_bx), .clk_cav (clk_cav),
    .rst_core_n (rst_core_n), .rst_bx_n (rst_bx_n), .rst_cav_n (rst_cav_n),
    .pu_valid (1'b0), .pu_slot (12'd0), .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i), .cav_q (cav_q),
    .drv_valid (drv_valid), .drv_i (drv_i), .drv_q (drv_q),
    .cmd_valid (1'b0), .cmd_ready (), .cmd_data (32'd0),
    .rsp_valid (), .rsp_ready (1'b1), .rsp_data (),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  // Report one failing check
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks, each period split into whole picoseconds
  bit clocks_run;

  initial begin
    clk_core = 1'b0;
    wait (clocks_run);
    forever begin
      #(core_period - $floor(core_period * 500.0) / 1000.0) clk_core = 1'b1;
      #($floor(core_period * 500.0) / 1000.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_cav = 1'b0;
    wait (clocks_run);
    #2.9;
    forever begin
      #(cav_period - $floor(cav_period * 500.0) / 1000.0) clk_cav = 1'b1;
      #($floor(cav_period * 500.0) / 1000.0) clk_cav = 1'b0;
    end
  end

  initial begin
    clk_bx = 1'b0;
    wait (clocks_run);
    #4.1;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  // Count the clk_core edges, to place each reset at one edge of the 11
  longint core_edges;

  always @(posedge clk_core) begin
    core_edges++;
  end

  // Cavity samples on every clk_cav cycle unless held off
  bit quiet;
  int sample_count;

  always @(negedge clk_cav) begin
    cav_valid <= !quiet;
    for (int cavity = 0; cavity < 4; cavity++) begin
      cav_i[14*cavity +: 14] <= 14'(100 * cavity + 3 * sample_count);
      cav_q[14*cavity +: 14] <= 14'(-50 * cavity + 5 * sample_count);
    end
    sample_count++;
  end

  // Drive words after each release: the first after a pause of at least five clk_cav cycles starts the
  // restart, and the words from it on are counted
  localparam int PAUSE_CYCLES = 5;

  bit      counting;
  realtime last_word;
  realtime restart_word;
  int      restart_words;

  always @(posedge clk_cav) begin
    if (drv_valid === 1'b1) begin
      if (counting && restart_words == 0 && $realtime - last_word > PAUSE_CYCLES * cav_period) begin
        restart_word = $realtime;
      end
      if (counting && restart_word > 0.0) restart_words++;
      last_word = $realtime;
    end
  end

  // One core reset at the given edge of the 11, with or without traffic before it; the restart's first
  // word from the release, and the words from it to the end of the window
  task automatic shot(input int phase, input realtime width, input bit traffic, output realtime first,
                      output int count);
    realtime release_time;

    quiet = !traffic;
    repeat (QUIET_CYCLES) @(posedge clk_cav);
    @(posedge clk_core iff (core_edges % PHASES) == phase);
    #0.05;
    rst_core_n = 1'b0;
    quiet = 1'b0;
    restart_word = 0.0;
    restart_words = 0;
    counting = 1'b1;
    #(width);
    rst_core_n = 1'b1;
    release_time = $realtime;
    #(WINDOW);
    counting = 1'b0;
    first = restart_word - release_time;
    count = restart_words;
  endtask

  // The drain leaves after two cycles in a row that show the crossing empty, so a reset that leaves an
  // entry unread restarts the crossing one clk_cav cycle later than the same reset after a quiet spell
  initial begin
    realtime width;
    realtime first_traffic;
    realtime first_quiet;
    realtime delay;
    int      count_traffic;
    int      count_quiet;
    int      later;

    error_count = 0;
    clocks_run = 1'b0;
    quiet = 1'b0;
    counting = 1'b0;
    core_edges = 0;
    sample_count = 0;
    last_word = 0.0;
    later = 0;
    if (!$value$plusargs("reset_ns=%f", width)) width = 20.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.615;
    cav_period = core_period * PHASES / CAV_CYCLES;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    $display("clk_core %0.3f ns, clk_cav %0.3f ns, core resets of %0.1f ns", core_period, cav_period, width);
    clocks_run = 1'b1;
    #47.3;
    rst_bx_n = 1'b1;
    #13.1;
    rst_cav_n = 1'b1;
    #9.7;
    rst_core_n = 1'b1;
    #(2000.0);

    // Reset at each edge, after traffic and after a quiet spell
    for (int phase = 0; phase < PHASES; phase++) begin
      shot(phase, width, 1'b1, first_traffic, count_traffic);
      shot(phase, width, 1'b0, first_quiet, count_quiet);
      delay = first_traffic - first_quiet;
      $display("edge %0d of %0d: restart %0.3f ns after release with traffic, %0.3f ns after a quiet spell, %0d and %0d words",
               phase, PHASES, first_traffic, first_quiet, count_traffic, count_quiet);
      if (first_traffic <= 0.0 || first_quiet <= 0.0) begin
        fail($sformatf("edge %0d: no restart within %0.0f ns of the release", phase, WINDOW));
      end else if (delay > -0.01 && delay < 0.01) begin
        if (count_traffic != count_quiet)
          fail($sformatf("edge %0d: %0d words after traffic and %0d after a quiet spell from the same restart",
                         phase, count_traffic, count_quiet));
      end else if (delay > cav_period - 0.01 && delay < cav_period + 0.01) begin
        later++;
        if (count_traffic != count_quiet - 1)
          fail($sformatf("edge %0d: %0d words after traffic and %0d after a quiet spell from a restart one cycle later",
                         phase, count_traffic, count_quiet));
      end else begin
        fail($sformatf("edge %0d: the restart after traffic is %0.3f ns from the one after a quiet spell, not 0 or one clk_cav cycle",
                       phase, delay));
      end
    end

    // Some edge follows the second of two writes between clk_cav edges
    $display("%0d of %0d edges restart one clk_cav cycle later after traffic", later, PHASES);
    if (later == 0) fail("no reset after traffic restarted later: no drain that began with an entry unread lasted a cycle longer");

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e6);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
