// Drive crossing drain after a core reset

`timescale 1ns/1ps

module drain_rule_tb;

  // At the nominal clk_cav the loop writes each drive sample well after a clk_cav edge, so no two writes
  // fall between two edges and no drain starts with an entry unread. The shots run at a slower clk_cav.
  localparam realtime CORE_PERIOD    = 9.615;
  localparam realtime BX_PERIOD      = 24.95;
  localparam realtime NOMINAL_PERIOD = 19.96;
  localparam realtime SHOT_PERIOD    = 21.0;
  localparam realtime NOMINAL_SPAN   = 20000.0;
  localparam int      SHOTS       = 24;
  localparam int      MIN_UNREAD  = 12;

  // The read side's code for its drain state
  localparam logic [2:0] DRAIN = 3'd5;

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

  amakihi_cfb dut (
    .clk_core (clk_core), .clk_bx (clk_bx), .clk_cav (clk_cav),
    .rst_core_n (rst_core_n), .rst_bx_n (rst_bx_n), .rst_cav_n (rst_cav_n),
    .pu_valid (1'b0), .pu_slot (12'd0), .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i), .cav_q (cav_q),
    .drv_valid (drv_valid), .drv_i (), .drv_q (),
    .cmd_valid (1'b0), .cmd_ready (), .cmd_data (32'd0),
    .rsp_valid (), .rsp_ready (1'b1), .rsp_data (),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_bx = 1'b0;
    #3.3;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  realtime cav_period;

  initial begin
    cav_period = NOMINAL_PERIOD;
    clk_cav = 1'b0;
    #5.1;
    forever #(cav_period / 2) clk_cav = ~clk_cav;
  end

  // Cavity samples on every clk_cav cycle
  int sample_count;

  always @(negedge clk_cav) begin
    if (!rst_cav_n) begin
      cav_valid <= 1'b0;
      sample_count = 0;
    end else begin
      cav_valid <= 1'b1;
      for (int cavity = 0; cavity < 4; cavity++) begin
        cav_i[14*cavity +: 14] <= 14'(100 * cavity + 3 * sample_count);
        cav_q[14*cavity +: 14] <= 14'(-50 * cavity + 5 * sample_count);
      end
      sample_count++;
    end
  end

  // Drive writes and clk_cav edges
  realtime last_cav_edge;
  realtime last_write;
  realtime write_before;
  bit      armed;
  bit      shot_due;

  initial begin
    last_cav_edge = -1.0e9;
    last_write = -1.0e9;
    write_before = -1.0e9;
    armed = 1'b0;
    shot_due = 1'b0;
  end

  always @(posedge clk_cav) begin
    last_cav_edge = $realtime;
  end

  // Drive writes at the nominal clocks
  realtime nearest_write;
  realtime farthest_write;
  int      nominal_writes;
  int      nominal_pairs;
  bit      nominal_phase;

  initial begin
    nearest_write = 1.0e9;
    farthest_write = -1.0e9;
    nominal_writes = 0;
    nominal_pairs = 0;
  end

  // Two writes with no clk_cav edge between them reach the read side in one cycle. A core reset asserted
  // after the second one and before the next clk_cav edge stops the write side in that same cycle, so the
  // read side starts its drain with an entry still unread.
  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_drive_out.write) begin
      write_before = last_write;
      last_write = $realtime;
      if (nominal_phase) begin
        nominal_writes++;
        if ($realtime - last_cav_edge < nearest_write) nearest_write = $realtime - last_cav_edge;
        if ($realtime - last_cav_edge > farthest_write) farthest_write = $realtime - last_cav_edge;
        if (write_before > last_cav_edge) nominal_pairs++;
      end
      if (armed && write_before > last_cav_edge + 0.01 && last_cav_edge + cav_period > $realtime + 0.2) begin
        armed = 1'b0;
        shot_due = 1'b1;
      end
    end
  end

  // The drain rule of the read side
  int      drains;
  int      unread_drains;
  int      streak;
  int      streak_before;
  bit      in_drain_before;
  int      failures;

  initial begin
    drains = 0;
    unread_drains = 0;
    streak = 0;
    streak_before = 0;
    in_drain_before = 1'b0;
    failures = 0;
  end

  always @(posedge clk_cav) begin
    if (!dut.cav_rst_n) begin
      streak = 0;
      in_drain_before = 1'b0;
    end else begin
      if (in_drain_before && ((dut.u_drive_out.u_reader_control.state != DRAIN) != (streak_before >= 2))) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL drain: at %0.3f ns the read side %s the drain after %0d empty cycles in a row", $realtime,
                   (dut.u_drive_out.u_reader_control.state != DRAIN) ? "left" : "stayed in", streak_before);
        end
      end
      if (dut.u_drive_out.u_reader_control.state == DRAIN) begin
        if (!in_drain_before) begin
          drains++;
          streak = 0;
          if (!dut.u_drive_out.empty) begin
            unread_drains++;
          end
        end
        streak = dut.u_drive_out.empty ? streak + 1 : 0;
      end
      in_drain_before = dut.u_drive_out.u_reader_control.state == DRAIN;
      streak_before = streak;
    end
  end

  // Drive words at the pins after each release
  int drive_words;

  always @(posedge clk_cav) begin
    if (rst_core_n && drv_valid === 1'b1) begin
      drive_words++;
    end
  end

  // Core reset pulses at the moment found above
  realtime width;
  int      unread_before;

  initial begin
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    #47.3;
    rst_bx_n = 1'b1;
    #13.1;
    rst_cav_n = 1'b1;
    #9.7;
    rst_core_n = 1'b1;
    #(2000.0);

    // Drive writes against the clk_cav edges at the nominal clocks
    nominal_phase = 1'b1;
    #(NOMINAL_SPAN);
    nominal_phase = 1'b0;
    $display("clk_cav %0.2f ns: %0d drive writes, %0.3f to %0.3f ns after a clk_cav edge, %0d after another write with no edge between",
             NOMINAL_PERIOD, nominal_writes, nearest_write, farthest_write, nominal_pairs);
    if (nominal_writes < 900) begin
      $display("FAIL writes: %0d drive writes in %0.0f ns at the nominal clocks", nominal_writes, NOMINAL_SPAN);
      failures++;
    end

    // Core resets at the slower clk_cav
    @(negedge clk_cav);
    cav_period = SHOT_PERIOD;
    #(4000.0);
    $display("clk_cav %0.2f ns from %0.3f ns", SHOT_PERIOD, $realtime - 4000.0);
    for (int shot = 0; shot < SHOTS; shot++) begin
      width = (shot % 3 == 0) ? 20.0 : (shot % 3 == 1) ? 50.0 : 200.0;
      armed = 1'b1;
      wait (shot_due);
      shot_due = 1'b0;
      unread_before = unread_drains;
      #0.05;
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;
      drive_words = 0;
      #(2500.0);
      $display("shot %0d: core reset of %0.1f ns at %0.3f ns, %s in the first drain cycle, %0d drive words in 2.5 us",
               shot, width, $realtime - 2500.0 - width, (unread_drains > unread_before) ? "entry unread" : "empty",
               drive_words);
    end

    $display("%0d drains, %0d of them with an entry unread in the first cycle", drains, unread_drains);
    if (unread_drains < MIN_UNREAD) begin
      $display("FAIL reach: %0d drains with an entry unread in the first cycle, at least %0d needed", unread_drains,
               MIN_UNREAD);
      failures++;
    end
    if (failures > 0) begin
      $error("drain rule check failed");
    end else begin
      $display("drain rule check passed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $display("FAIL watchdog: %0d drains seen", drains);
    $error("drain rule check failed");
    $finish;
  end

endmodule
