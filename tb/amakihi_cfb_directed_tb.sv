// Amakihi-CFB directed tests at the ports

`timescale 1ns/1ps

module amakihi_cfb_directed_tb;

  localparam realtime BX_PERIOD  = 24.95;
  localparam realtime CAV_PERIOD = 19.96;
  localparam int      SLOTS      = 3564;

  localparam logic [3:0] OP_WRITE        = 4'h1;
  localparam logic [3:0] OP_READ         = 4'h2;
  localparam logic [3:0] OP_WRITE_WEIGHT = 4'h3;
  localparam logic [3:0] OP_READ_SLOT    = 4'h4;
  localparam logic [3:0] OP_APPLY        = 4'h5;

  localparam int ADDR_STATUS       = 'h001;
  localparam int ADDR_MATRIX_RE    = 'h120;
  localparam int ADDR_KP           = 'h140;
  localparam int ADDR_CAVITY_TAKEN = 'h014;

  // Slot read test
  localparam int SLOT_COUNT = 4;
  localparam int READ_GAPS  = 7;
  localparam int READ_ROUNDS = 3;

  // Cavity gap test, clk_core slower than clk_cav
  localparam realtime SLOW_CORE_PERIOD = 100.0;
  localparam realtime GAP_SPAN         = 40000.0;
  localparam int      MIN_GAP_WORDS    = 100;

  string   test_name;
  realtime core_period;
  realtime time_limit;
  int      error_count;

  logic        clk_core;
  logic        clk_bx;
  logic        clk_cav;
  logic        rst_core_n;
  logic        rst_bx_n;
  logic        rst_cav_n;
  logic        pu_valid;
  logic [11:0] pu_slot;
  logic        cav_valid;
  logic [55:0] cav_i;
  logic [55:0] cav_q;
  wire         drv_valid;
  wire  [55:0] drv_i;
  wire  [55:0] drv_q;
  logic        cmd_valid;
  wire         cmd_ready;
  logic [31:0] cmd_data;
  wire         rsp_valid;
  logic        rsp_ready;
  wire  [31:0] rsp_data;

  amakihi_cfb dut (
    .clk_core (clk_core), .clk_bx (clk_bx), .clk_cav (clk_cav),
    .rst_core_n (rst_core_n), .rst_bx_n (rst_bx_n), .rst_cav_n (rst_cav_n),
    .pu_valid (pu_valid), .pu_slot (pu_slot),
    .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i), .cav_q (cav_q),
    .drv_valid (drv_valid), .drv_i (drv_i), .drv_q (drv_q),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  // Report one failing check
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks
  bit clocks_run;

  initial begin
    clk_core = 1'b0;
    wait (clocks_run);
    #1.3;
    forever begin
      #(core_period / 2) clk_core = 1'b1;
      #(core_period / 2) clk_core = 1'b0;
    end
  end

  initial begin
    clk_bx = 1'b0;
    wait (clocks_run);
    #4.1;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  initial begin
    clk_cav = 1'b0;
    wait (clocks_run);
    #7.7;
    forever #(CAV_PERIOD / 2) clk_cav = ~clk_cav;
  end

  // Present slot numbers in sequence, with no beam
  always @(posedge clk_bx) begin
    #1.0;
    pu_valid <= 1'b0;
    pu_slot <= (pu_slot >= 12'(SLOTS - 1)) ? 12'd0 : pu_slot + 12'd1;
  end

  // Cavity samples: the held value in valid cycles, the idle value between them
  logic [55:0] held_i;
  logic [55:0] held_q;
  logic [55:0] idle_i;
  logic [55:0] idle_q;
  int          valid_percent;
  int unsigned cavity_seed;

  always @(posedge clk_cav) begin
    bit present;
    #1.0;
    // Draw the valid cycles
    cavity_seed = cavity_seed * 1103515245 + 12345;
    present = ((cavity_seed >> 16) % 100) < valid_percent;
    cav_valid <= present;
    cav_i <= present ? held_i : idle_i;
    cav_q <= present ? held_q : idle_q;
  end

  // Collect the drive words
  logic [55:0] drive_i [$];
  logic [55:0] drive_q [$];

  always @(posedge clk_cav) begin
    if (drv_valid === 1'b1) begin
      drive_i.push_back(drv_i);
      drive_q.push_back(drv_q);
    end
  end

  // Collect the response words
  logic [31:0] response_words [$];

  always @(posedge clk_core) begin
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) response_words.push_back(rsp_data);
  end

  // Send one command word
  task automatic put_word(input logic [31:0] word);
    cmd_valid = 1'b1;
    cmd_data = word;
    do @(negedge clk_core); while (cmd_ready !== 1'b1);
    @(posedge clk_core);
    #1.0;
    cmd_valid = 1'b0;
  endtask

  // Wait for one response word
  task automatic take_word(output logic [31:0] word, output bit ok);
    int cycles;
    cycles = 0;
    while (response_words.size() == 0 && cycles < 2000) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    ok = response_words.size() != 0;
    word = ok ? response_words.pop_front() : 'x;
  endtask

  // Carry out one packet and check its status word
  task automatic command(input logic [3:0] opcode, input int address, input logic [31:0] data,
                         input int words_out, output logic [3:0] status,
                         output logic [31:0] word_0, output logic [31:0] word_1);
    logic [31:0] word;
    bit ok;
    word_0 = '0;
    word_1 = '0;
    status = 4'hF;
    put_word({opcode, 12'h000, 16'(address)});
    if (opcode == OP_WRITE || opcode == OP_WRITE_WEIGHT) put_word(data);
    take_word(word, ok);
    if (!ok) begin
      fail($sformatf("no response to opcode %0h address %03h", opcode, address));
      return;
    end
    if (word[31:28] !== opcode || word[23:16] !== 8'h00 || word[15:0] !== 16'(address))
      fail($sformatf("status word %08h for opcode %0h address %04h", word, opcode, address));
    status = word[27:24];
    if (status != 4'h0) return;
    if (words_out >= 1) begin
      take_word(word_0, ok);
      if (!ok) fail($sformatf("missing data word of opcode %0h address %03h", opcode, address));
    end
    if (words_out >= 2) begin
      take_word(word_1, ok);
      if (!ok) fail($sformatf("missing second data word of slot %0d", address));
    end
  endtask

  // Write one register and expect status 0
  task automatic write_register(input int address, input logic [31:0] value);
    logic [3:0] status;
    logic [31:0] word_0;
    logic [31:0] word_1;
    command(OP_WRITE, address, value, 0, status, word_0, word_1);
    if (status !== 4'h0) fail($sformatf("WRITE of %03h gave status %0d", address, status));
  endtask

  // Read one register
  task automatic read_register(input int address, output logic [31:0] value);
    logic [3:0] status;
    logic [31:0] word_1;
    command(OP_READ, address, '0, 1, status, value, word_1);
    if (status !== 4'h0) fail($sformatf("READ of %03h gave status %0d", address, status));
  endtask

  // Reset every domain and start the clocks
  // Each reset falls once, so that its flip-flops see an edge from any start
  task automatic bring_up();
    #1.0;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    #1.0;
    clocks_run = 1'b1;
    #(4 * core_period + 50.0);
    rst_bx_n = 1'b1;
    #13.1;
    rst_cav_n = 1'b1;
    #9.7;
    rst_core_n = 1'b1;
    $display("%0.3f ns: resets released", $realtime);
  endtask

  // Wait until the slot memory clear after the core reset is over
  task automatic wait_clear();
    logic [31:0] value;
    do begin
      repeat (50) @(posedge clk_core);
      read_register(ADDR_STATUS, value);
    end while (value[0] === 1'b1 && error_count == 0);
    $display("%0.3f ns: slot memory clear over", $realtime);
  endtask

  // Slot reads back to back
  // Each READ_SLOT header follows the previous response after a gap of 0 to
  // READ_GAPS - 1 cycles, so that it meets the slot memory's command side in
  // every phase, and reads a slot other than the one read before it.
  task automatic test_slot_reads();
    int slot [SLOT_COUNT];
    logic [15:0] weight [SLOT_COUNT];
    logic [3:0] status;
    logic [31:0] word_0;
    logic [31:0] word_1;
    int reads;
    slot = '{5, 1000, 2047, 3563};
    weight = '{16'h1357, 16'h9ACE, 16'h4C2B, 16'hE0F1};
    time_limit = 200000.0;
    core_period = 9.615;
    bring_up();
    wait_clear();

    // Give each slot its own weight
    for (int n = 0; n < SLOT_COUNT; n++) begin
      command(OP_WRITE_WEIGHT, slot[n], {16'h0000, weight[n]}, 0, status, word_0, word_1);
      if (status !== 4'h0) fail($sformatf("WRITE_WEIGHT of slot %0d gave status %0d", slot[n], status));
    end
    $display("%0.3f ns: %0d slot weights written", $realtime, SLOT_COUNT);

    // Read the slots with every gap
    reads = 0;
    for (int round = 0; round < READ_ROUNDS; round++) begin
      for (int gap = 0; gap < READ_GAPS; gap++) begin
        for (int n = 0; n < SLOT_COUNT; n++) begin
          int pick;
          pick = (n + round) % SLOT_COUNT;
          repeat (gap) @(posedge clk_core);
          #1.0;
          command(OP_READ_SLOT, slot[pick], '0, 2, status, word_0, word_1);
          reads++;
          if (status !== 4'h0) fail($sformatf("READ_SLOT of slot %0d gave status %0d", slot[pick], status));
          else if (word_0 !== 32'h0 || word_1 !== {weight[pick], 16'h0000})
            fail($sformatf("READ_SLOT of slot %0d after a gap of %0d cycles returned %08h %08h, expected 00000000 %04h0000",
                           slot[pick], gap, word_0, word_1, weight[pick]));
        end
      end
      $display("%0.3f ns: round %0d, %0d slot reads", $realtime, round, reads);
    end
  endtask

  // Expected drive of one cavity
  // The matrix is the identity, KP is 0.25 and KI is zero, so the drive is the sample over four.
  function automatic logic [13:0] drive_of(input logic [13:0] measured);
    int value;
    value = $signed(measured);
    return 14'((value * 16384) >>> 16);
  endfunction

  // Cavity samples with gaps while clk_core runs slower than clk_cav
  // At this clk_core the loop reads a sample several clk_cav cycles after it
  // was written, so the entry it reads can come round to the write side again.
  // The entry must still hold the sample written in it: idle cycles between
  // samples write nothing. Every sample in valid cycles is the same, so with the
  // integrator off every drive word is the same, and the idle value never shows.
  task automatic test_cavity_gaps();
    logic [55:0] expected_i;
    logic [55:0] expected_q;
    logic [31:0] taken_before;
    logic [31:0] taken_after;
    int words;
    int wrong;
    time_limit = 120000.0;
    core_period = SLOW_CORE_PERIOD;
    for (int k = 0; k < 4; k++) begin
      held_i[14*k +: 14] = 14'(1200 + 700 * k);
      held_q[14*k +: 14] = 14'(-900 - 500 * k);
      idle_i[14*k +: 14] = 14'(-6000 + 300 * k);
      idle_q[14*k +: 14] = 14'(5000 - 400 * k);
      expected_i[14*k +: 14] = drive_of(held_i[14*k +: 14]);
      expected_q[14*k +: 14] = drive_of(held_q[14*k +: 14]);
    end
    valid_percent = 100;
    bring_up();
    repeat (10) @(posedge clk_core);

    // Load the matrix and KP, then apply
    for (int k = 0; k < 4; k++) begin
      write_register(ADDR_MATRIX_RE + 10 * k, 32'h0000_4000);
      write_register(ADDR_KP + k, 32'h0000_4000);
    end
    $display("%0.3f ns: matrix and KP written, clk_core period %0.1f ns", $realtime, core_period);
    begin
      logic [3:0] status;
      logic [31:0] word_0;
      logic [31:0] word_1;
      command(OP_APPLY, 0, '0, 0, status, word_0, word_1);
      if (status !== 4'h0) fail($sformatf("APPLY gave status %0d", status));
    end
    #(3000.0);

    // Send samples with gaps
    read_register(ADDR_CAVITY_TAKEN, taken_before);
    drive_i.delete();
    drive_q.delete();
    valid_percent = 55;
    $display("%0.3f ns: samples in %0d%% of the clk_cav cycles for %0.0f ns", $realtime, valid_percent, GAP_SPAN);
    #(GAP_SPAN);
    valid_percent = 100;
    #(2000.0);
    read_register(ADDR_CAVITY_TAKEN, taken_after);

    // Check every drive word
    words = drive_i.size();
    wrong = 0;
    foreach (drive_i[n]) begin
      if (drive_i[n] !== expected_i || drive_q[n] !== expected_q) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("drive word %0d is drv_i %014h drv_q %014h, expected drv_i %014h drv_q %014h",
                         n, drive_i[n], drive_q[n], expected_i, expected_q));
      end
    end
    $display("%0.3f ns: %0d drive words, %0d of them wrong, %0d samples taken", $realtime, words, wrong,
             taken_after - taken_before);
    if (wrong > 0) fail($sformatf("%0d of %0d drive words show a sample that was never presented", wrong, words));
    if (words < MIN_GAP_WORDS) fail($sformatf("only %0d drive words in the gap test", words));
  endtask

  // Finish the run with its verdict
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (time_limit > 0);
    #(time_limit);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, time_limit));
    finish_run();
  end

  initial begin
    error_count = 0;
    time_limit = 0;
    clocks_run = 1'b0;
    core_period = 9.615;
    rst_core_n = 1'b1;
    rst_bx_n = 1'b1;
    rst_cav_n = 1'b1;
    pu_valid = 1'b0;
    pu_slot = '0;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    held_i = '0;
    held_q = '0;
    idle_i = '0;
    idle_q = '0;
    valid_percent = 0;
    cavity_seed = 32'h6A09_E667;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rsp_ready = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "slot_reads";
    $display("test %s", test_name);
    if (test_name == "slot_reads") begin
      test_slot_reads();
    end else if (test_name == "cavity_gaps") begin
      test_cavity_gaps();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
