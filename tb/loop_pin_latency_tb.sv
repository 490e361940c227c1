// Cavity loop latency at the pins

`timescale 1ns/1ps

`ifndef LOOP_MULTIPLIERS
`define LOOP_MULTIPLIERS 40
`endif

module loop_pin_latency_tb;
  import cfb_model_pkg::*;

  parameter int MULTIPLIERS = `LOOP_MULTIPLIERS;

  localparam realtime CORE_PERIOD = 9.615;
  localparam realtime BX_PERIOD   = 24.95;
  localparam realtime CAV_NOMINAL = 19.96;
  localparam realtime CAV_SPREAD  = 0.005;

  // Clock insertion and output path within the output delay budget (specification, Sizes and margins)
  localparam realtime OUTPUT_PATH = 11.96;
  localparam realtime PIN_LIMIT   = 300.0;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [3:0] OP_APPLY = 4'h5;

  localparam int UNITY            = 16384;
  localparam int KP_FULL          = 32767;
  localparam int RAMP_STEP        = 4;
  localparam int DIRECTED_SAMPLES = 600;
  localparam int SEGMENTS         = 16;
  localparam int MIN_MATCHED      = 200;
  localparam int QUIET_EDGES      = 40;

  realtime limit;
  int      random_samples;
  int      error_count;
  int      phase_failures;
  string   phase_name;

  logic        clk_core;
  logic        clk_bx;
  logic        clk_cav;
  logic        rst_core_n;
  logic        rst_bx_n;
  logic        rst_cav_n;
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
  wire  [31:0] rsp_data;

  amakihi_cfb #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk_core (clk_core), .clk_bx (clk_bx), .clk_cav (clk_cav),
    .rst_core_n (rst_core_n), .rst_bx_n (rst_bx_n), .rst_cav_n (rst_cav_n),
    .pu_valid (1'b0), .pu_slot (pu_slot),
    .pu_diff_a (14'd0), .pu_sum_a (14'd0), .pu_diff_b (14'd0), .pu_sum_b (14'd0),
    .cav_valid (cav_valid), .cav_i (cav_i), .cav_q (cav_q),
    .drv_valid (drv_valid), .drv_i (drv_i), .drv_q (drv_q),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .rsp_valid (rsp_valid), .rsp_ready (1'b1), .rsp_data (rsp_data),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (18'd0), .scan_out ()
  );

  // Report one failure
  function automatic void fail(string text);
    error_count++;
    $display("FAIL %s", text);
  endfunction

  // Report a failure of one drive sample, the first dozen of each phase in full
  function automatic void fail_drive(string text);
    error_count++;
    phase_failures++;
    if (phase_failures <= 12) $display("FAIL %s", text);
    else if (phase_failures == 13) $display("FAIL %s: further drive failures of this phase are counted only", phase_name);
  endfunction

  // Random draws
  int unsigned seed;

  function automatic int draw(int span);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % span);
  endfunction

  // Clocks
  bit      clocks_run;
  realtime cav_start;
  realtime cav_period;
  realtime cav_stretch;
  realtime cav_edge;

  // Time the edges from a running total, so that rounding to 1 ps does not change the period
  realtime core_next;

  initial begin
    clk_core = 1'b0;
    wait (clocks_run);
    #1.3;
    core_next = $realtime;
    forever begin
      core_next += CORE_PERIOD / 2;
      #(core_next - $realtime) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_bx = 1'b0;
    wait (clocks_run);
    #4.1;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  // Stretch one low phase by cav_stretch to move clk_cav against clk_core
  realtime cav_next;

  initial begin
    clk_cav = 1'b0;
    wait (clocks_run);
    #(cav_start);
    cav_next = $realtime;
    forever begin
      cav_next += cav_period / 2;
      #(cav_next - $realtime) clk_cav = 1'b1;
      cav_next += cav_period / 2 + cav_stretch;
      cav_stretch = 0.0;
      #(cav_next - $realtime) clk_cav = 1'b0;
    end
  end

  always @(posedge clk_cav) cav_edge = $realtime;

  // Step the slot number through short turns with no bunch valid, so that the regulator group of
  // an APPLY meets a turn start within about 2 us. Slot 15 jumps to 3500, a sequence error, and the
  // slot 0 that follows 64 cycles later starts a turn, once in 80 clk_bx cycles.
  always @(posedge clk_bx) begin
    #1.0;
    if (pu_slot == 12'd15) pu_slot <= 12'd3500;
    else if (pu_slot == 12'd3563) pu_slot <= 12'd0;
    else pu_slot <= pu_slot + 12'd1;
  end

  // Loop model
  cfb_cavity_state loop_model;
  cfb_coefficients shadow;
  cfb_coefficients active;

  // KI is 0, so the drive of a sample has no history; the state is cleared before each step
  function automatic void drive_of(logic [55:0] sample_i, logic [55:0] sample_q,
                                   output logic [55:0] drive_i, output logic [55:0] drive_q);
    loop_model.reset();
    loop_model.step(active, '0, '0, sample_i, sample_q, drive_i, drive_q);
  endfunction

  // Planned and presented samples
  typedef struct {
    logic [55:0] sample_i;
    logic [55:0] sample_q;
    int          spacing;
  } planned_t;

  typedef struct {
    logic [55:0] drive_i;
    logic [55:0] drive_q;
    realtime     captured;
  } record_t;

  planned_t plan [$];
  record_t  records [$];
  int       next_record;
  bit       warming;
  bit       feeding;
  bit       measuring;
  int       edges_since;

  // Queue one sample
  function automatic void add_sample(int values [8], int spacing);
    planned_t sample;
    sample.sample_i = '0;
    sample.sample_q = '0;
    for (int k = 0; k < 4; k++) begin
      sample.sample_i = put14(sample.sample_i, k, values[k]);
      sample.sample_q = put14(sample.sample_q, k, values[k + 4]);
    end
    sample.spacing = spacing;
    plan.push_back(sample);
  endfunction

  // Present the planned samples, or zeros on every second edge while warming
  always @(negedge clk_cav) begin
    edges_since++;
    if (feeding && plan.size() > 0 && edges_since >= plan[0].spacing) begin
      planned_t sample;
      record_t  record;
      sample = plan.pop_front();
      drive_of(sample.sample_i, sample.sample_q, record.drive_i, record.drive_q);
      record.captured = -1.0;
      records.push_back(record);
      cav_valid = 1'b1;
      cav_i = sample.sample_i;
      cav_q = sample.sample_q;
      edges_since = 0;
    end else if (warming && edges_since >= 2) begin
      cav_valid = 1'b1;
      cav_i = '0;
      cav_q = '0;
      edges_since = 0;
    end else begin
      cav_valid = 1'b0;
    end
  end

  // Note the capture edge
  always @(posedge clk_cav) begin
    if (cav_valid === 1'b1 && feeding && records.size() > 0 && records[$].captured < 0.0)
      records[$].captured = $realtime;
  end

  // Latency figures of a phase and of the run
  class latency_figures;
    int      presented;
    int      taken;
    int      dropped;
    int      matched;
    realtime minimum;
    realtime maximum;
    real     total;
    int      periods [int];

    function new();
      clear();
    endfunction

    function void clear();
      presented = 0;
      taken = 0;
      dropped = 0;
      matched = 0;
      minimum = 1.0e9;
      maximum = 0.0;
      total = 0.0;
      periods.delete();
    endfunction

    function void add(realtime latency, int whole_periods);
      matched++;
      total += latency;
      if (latency < minimum) minimum = latency;
      if (latency > maximum) maximum = latency;
      if (periods.exists(whole_periods)) periods[whole_periods]++;
      else periods[whole_periods] = 1;
    endfunction

    function real mean();
      return (matched > 0) ? total / matched : 0.0;
    endfunction

    function string periods_text();
      string text;
      text = "";
      foreach (periods[count]) text = {text, $sformatf(" %0d:%0d", count, periods[count])};
      return text;
    endfunction
  endclass

  latency_figures phase;
  latency_figures run;

  // Find the sample of one drive sample
  int late_count;
  int phase_late;
  int warm_drives;

  function automatic void match_drive(logic [55:0] drive_i, logic [55:0] drive_q, realtime loaded);
    int      found;
    realtime latency;
    if ($isunknown({drive_i, drive_q})) begin
      fail_drive($sformatf("%s: unknown drive at %0.3f ns, drv_i %014h drv_q %014h", phase_name, loaded, drive_i, drive_q));
      return;
    end
    found = -1;
    for (int n = next_record; n < records.size() && found < 0; n++) begin
      if (records[n].captured < 0.0) break;
      if (records[n].drive_i == drive_i && records[n].drive_q == drive_q) found = n;
    end
    if (found < 0) begin
      for (int n = 0; n < next_record && found < 0; n++)
        if (records[n].drive_i == drive_i && records[n].drive_q == drive_q) found = n;
      if (found >= 0)
        fail_drive($sformatf("%s: drive sample at %0.3f ns repeats the drive of sample %0d, which an earlier drive passed",
                       phase_name, loaded, found + 1));
      else
        fail_drive($sformatf("%s: drive sample at %0.3f ns, cavity 0 I %0d, matches no presented sample", phase_name,
                       loaded, field14(drive_i, 0)));
      return;
    end
    next_record = found + 1;
    latency = loaded - records[found].captured;
    phase.add(latency, int'(latency / cav_period));
    run.add(latency, int'(latency / cav_period));
    if (latency + OUTPUT_PATH > limit) begin
      late_count++;
      phase_late++;
      if (phase_late <= 5)
        $display("FAIL %s: sample %0d captured at %0.3f ns, drive at %0.3f ns, %0.2f ns edge to edge, %0.2f ns pin to pin",
                 phase_name, found + 1, records[found].captured, loaded, latency, latency + OUTPUT_PATH);
    end
  endfunction

  // Check each drive sample after the edge that loads it
  always @(negedge clk_cav) begin
    if (rst_cav_n === 1'b1 && clocks_run) begin
      if (drv_valid === 1'b1 && measuring) match_drive(drv_i, drv_q, cav_edge);
      else if (drv_valid === 1'b1) warm_drives++;
      else if (drv_valid !== 1'b0) fail_drive($sformatf("%s: drv_valid is %b at %0.3f ns", phase_name, drv_valid, cav_edge));
    end
  end

  // Response words
  logic [31:0] response_words [$];

  always @(posedge clk_core) begin
    if (rsp_valid === 1'b1) response_words.push_back(rsp_data);
  end

  // Send one command word from a falling edge, so that no rising edge takes it before the wait for cmd_ready
  task automatic put_word(input logic [31:0] word);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_data = word;
    do @(posedge clk_core); while (cmd_ready !== 1'b1);
    #1.0;
    cmd_valid = 1'b0;
  endtask

  // Carry out one packet
  task automatic command(input logic [3:0] opcode, input int address, input logic [31:0] data,
                         output logic [3:0] status, output logic [31:0] value);
    logic [31:0] word;
    int cycles;
    status = 4'hF;
    value = 'x;
    put_word({opcode, 12'h000, 16'(address)});
    if (opcode == OP_WRITE) put_word(data);
    for (int n = 0; n < ((opcode == OP_READ) ? 2 : 1); n++) begin
      cycles = 0;
      while (response_words.size() == 0 && cycles < 2000) begin
        @(posedge clk_core);
        #0.1;
        cycles++;
      end
      if (response_words.size() == 0) begin
        fail($sformatf("no response to opcode %0h address %03h", opcode, address));
        return;
      end
      word = response_words.pop_front();
      if (n == 0) begin
        if (word[31:28] !== opcode || word[15:0] !== 16'(address))
          fail($sformatf("status word %08h for opcode %0h address %03h", word, opcode, address));
        status = word[27:24];
        if (status !== 4'h0) return;
      end else begin
        value = word;
      end
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    logic [3:0] status;
    command(OP_READ, address, '0, status, value);
    if (status !== 4'h0) fail($sformatf("READ of %03h gave status %0d", address, status));
  endtask

  // Write one coefficient
  task automatic write_coefficient(input int address, input int value);
    logic [3:0]  status;
    logic [31:0] unused;
    command(OP_WRITE, address, 32'(value) & 32'h0000_FFFF, status, unused);
    if (status !== 4'h0) fail($sformatf("WRITE of %03h gave status %0d", address, status));
    shadow.write(address, 32'(value));
  endtask

  // Apply the shadow set
  task automatic apply();
    logic [3:0]  status;
    logic [31:0] unused;
    command(OP_APPLY, 0, '0, status, unused);
    if (status !== 4'h0) fail($sformatf("APPLY gave status %0d", status));
  endtask

  // Wait for the apply to end, which for the regulator group is at a turn start
  task automatic wait_apply_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
      if (value[1] === 1'b1) #(500.0);
    end while (value[1] === 1'b1 && polls < 100);
    if (value[1] !== 1'b0) fail($sformatf("%s: STATUS %08h, the apply is still pending", phase_name, value));
  endtask

  // Counters of the cavity crossings
  typedef struct {
    logic [31:0] taken;
    logic [31:0] dropped;
    logic [31:0] refused;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    read_register(ADDR_CAVITY_TAKEN, counters.taken);
    read_register(ADDR_CAVITY_DROPPED, counters.dropped);
    read_register(ADDR_DRIVE_REFUSED, counters.refused);
  endtask

  // Bring up
  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    #1.0;
    clocks_run = 1'b1;
    #(4 * CORE_PERIOD + 50.0);
    rst_bx_n = 1'b1;
    #13.1;
    rst_cav_n = 1'b1;
    #9.7;
    rst_core_n = 1'b1;
    #(1000.0);
    $display("%0.3f ns: resets released, clk_cav %0.4f ns from %0.3f ns", $realtime, cav_period, cav_start);
  endtask

  // Read the array size and the sample rate
  int cycles_per_sample;

  task automatic read_capability();
    logic [31:0] value;
    read_register(ADDR_CAPABILITY, value);
    cycles_per_sample = int'(value[15:8]);
    $display("%0.3f ns: CAPABILITY %08h: %0d multipliers, one sample in %0d clk_core cycles", $realtime, value,
             value[7:0], cycles_per_sample);
    if (int'(value[7:0]) != MULTIPLIERS)
      fail($sformatf("CAPABILITY gives %0d multipliers, the bench was built for %0d", value[7:0], MULTIPLIERS));
    if (cycles_per_sample < 1) fail($sformatf("CAPABILITY gives %0d cycles per sample", cycles_per_sample));
  endtask

  // Load the identity matrix, KP at full scale and no integral gain
  task automatic configure();
    logic [31:0] value;
    phase_name = "configure";
    for (int j = 0; j < 4; j++) begin
      write_coefficient(ADDR_MATRIX + 2 * (4 * j + j), UNITY);
      write_coefficient(ADDR_KP + j, KP_FULL);
      write_coefficient(ADDR_KI + j, 0);
      write_coefficient(ADDR_AMPLITUDE + j, 0);
    end
    apply();
    $display("%0.3f ns: identity matrix, KP %0d, KI 0, amplitudes 0 applied", $realtime, KP_FULL);

    // Switch the matrix and PI groups with zero samples
    warming = 1'b1;
    wait_apply_done();
    active = shadow.copy();
    for (int k = 0; k < 4; k++) begin
      read_register(ADDR_SETPOINT + k, value);
      if (value !== 32'h0) fail($sformatf("SETPOINT_%0d reads %08h, expected 0", k, value));
    end
    warming = 1'b0;
    repeat (QUIET_EDGES) @(posedge clk_cav);
    $display("%0.3f ns: apply done, setpoints 0, %0d warm-up drive samples", $realtime, warm_drives);
  endtask

  // Present one phase and check its drives
  task automatic run_phase(input string name);
    counters_t opening;
    counters_t closing;
    int        planned;
    int        progress;
    phase_name = name;
    phase_failures = 0;
    phase_late = 0;
    phase.clear();
    planned = plan.size();
    read_counters(opening);
    records.delete();
    next_record = 0;
    measuring = 1'b1;
    $display("%0.3f ns: %s: %0d samples, clk_cav %0.4f ns", $realtime, phase_name, planned, cav_period);
    @(posedge clk_cav);
    edges_since = 3;
    feeding = 1'b1;
    progress = 250;
    while (plan.size() > 0) begin
      @(posedge clk_cav);
      if (records.size() >= progress) begin
        $display("%0.3f ns: %s: %0d of %0d samples presented, %0d drive samples matched", $realtime, phase_name,
                 records.size(), planned, phase.matched);
        progress += 250;
      end
    end
    repeat (QUIET_EDGES) @(posedge clk_cav);
    feeding = 1'b0;
    measuring = 1'b0;
    read_counters(closing);

    // Account for every sample
    phase.presented = records.size();
    phase.taken = int'(closing.taken - opening.taken);
    phase.dropped = int'(closing.dropped - opening.dropped);
    run.presented += phase.presented;
    run.taken += phase.taken;
    run.dropped += phase.dropped;
    if (phase.taken + phase.dropped != phase.presented)
      fail($sformatf("%s: %0d presented, but CAVITY_TAKEN counts %0d and CAVITY_DROPPED %0d", phase_name,
                     phase.presented, phase.taken, phase.dropped));
    if (phase.matched != phase.taken)
      fail($sformatf("%s: %0d samples taken, %0d drive samples matched", phase_name, phase.taken, phase.matched));
    if (closing.refused != opening.refused)
      fail($sformatf("%s: DRIVE_REFUSED rose by %0d", phase_name, closing.refused - opening.refused));
    if (phase.matched == 0 || phase.matched < phase.presented / 4)
      fail($sformatf("%s: only %0d drive samples checked of %0d samples presented", phase_name, phase.matched,
                     phase.presented));
    report(phase_name, phase);
    if (phase_late > 0)
      $display("%0.3f ns: %s: %0d drive samples over %0.2f ns pin to pin", $realtime, phase_name, phase_late, limit);
  endtask

  function automatic void report(string name, latency_figures figures);
    if (figures.matched == 0) begin
      $display("%0.3f ns: %s: %0d presented, %0d taken, no drive sample matched", $realtime, name, figures.presented,
               figures.taken);
      return;
    end
    $display("%0.3f ns: %s: %0d presented, %0d taken, %0d dropped, %0d drive samples matched", $realtime, name,
             figures.presented, figures.taken, figures.dropped, figures.matched);
    $display("%0.3f ns: %s: edge to edge min %0.2f mean %0.2f max %0.2f ns, pin to pin max %0.2f ns", $realtime,
             name, figures.minimum, figures.mean(), figures.maximum, figures.maximum + OUTPUT_PATH);
    $display("%0.3f ns: %s: whole clk_cav periods edge to edge, periods:count%s", $realtime, name,
             figures.periods_text());
  endfunction

  // Directed ramp
  // Cavity 0 I rises by 4 a sample, so the cavity 0 I drive of sample n is 2n - 1 and names it.
  task automatic case_ramp();
    int values [8];
    for (int n = 1; n <= DIRECTED_SAMPLES; n++) begin
      values[0] = RAMP_STEP * n;
      for (int k = 1; k < 4; k++) values[k] = 8 * k;
      for (int k = 0; k < 4; k++) values[k + 4] = -8 * k - 4;
      add_sample(values, 1 + draw(3));
    end
    run_phase("ramp");
  endtask

  // Random traffic in segments
  // Traffic stops before each change of clk_cav, so that no stretched cycle falls inside a measured
  // latency. The first two segments take the slowest and the fastest clk_cav.
  task automatic case_random();
    int      values [8];
    int      count;
    realtime period;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (segment == 0) period = CAV_NOMINAL * (1.0 + CAV_SPREAD);
      else if (segment == 1) period = CAV_NOMINAL * (1.0 - CAV_SPREAD);
      else period = CAV_NOMINAL * (1.0 + CAV_SPREAD * (draw(2001) - 1000) / 1000.0);
      @(posedge clk_cav);
      cav_period = period;
      cav_stretch = period * draw(1000) / 1000.0;
      repeat (4) @(posedge clk_cav);
      count = random_samples / SEGMENTS + ((segment < random_samples % SEGMENTS) ? 1 : 0);
      for (int n = 0; n < count; n++) begin
        for (int component = 0; component < 8; component++) values[component] = draw(16384) - 8192;
        add_sample(values, 1 + draw(3));
      end
      run_phase($sformatf("random_%0d", segment));
    end
  endtask

  // Verdict
  task automatic finish_run();
    if (run.matched > 0)
      $display("RESULT multipliers=%0d cycles_per_sample=%0d presented=%0d taken=%0d matched=%0d edge_min=%0.2f edge_mean=%0.2f edge_max=%0.2f pin_max=%0.2f limit=%0.2f",
               MULTIPLIERS, cycles_per_sample, run.presented, run.taken, run.matched, run.minimum, run.mean(),
               run.maximum, run.maximum + OUTPUT_PATH, limit);
    else
      $display("RESULT multipliers=%0d cycles_per_sample=%0d presented=%0d taken=%0d matched=0 edge_min=- edge_mean=- edge_max=- pin_max=- limit=%0.2f",
               MULTIPLIERS, cycles_per_sample, run.presented, run.taken, limit);
    $display("periods edge to edge:count%s", run.periods_text());
    if (run.maximum + OUTPUT_PATH > limit) begin
      $display("FAIL %0d multipliers: max pin-to-pin latency %0.2f ns over the %0.2f ns limit, %0d drive samples late",
               MULTIPLIERS, run.maximum + OUTPUT_PATH, limit, late_count);
      error_count++;
    end
    if (run.matched < MIN_MATCHED) begin
      $display("FAIL %0d multipliers: only %0d drive samples checked", MULTIPLIERS, run.matched);
      error_count++;
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", error_count);
      $display("BENCH FAIL");
      $error("loop pin latency: %0d failures at %0d multipliers", error_count, MULTIPLIERS);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (random_samples > 0);
    #(100000.0 + 200.0 * (DIRECTED_SAMPLES + random_samples));
    fail($sformatf("watchdog: %s still running at %0.0f ns", phase_name, $realtime));
    finish_run();
  end

  initial begin
    error_count = 0;
    phase_failures = 0;
    late_count = 0;
    phase_late = 0;
    warm_drives = 0;
    clocks_run = 1'b0;
    pu_slot = 12'd3500;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    warming = 1'b0;
    feeding = 1'b0;
    measuring = 1'b0;
    edges_since = 0;
    next_record = 0;
    phase_name = "bring-up";
    loop_model = new();
    shadow = new();
    active = new();
    run = new();
    phase = new();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("samples=%d", random_samples)) random_samples = 16000;
    if (!$value$plusargs("limit_ns=%f", limit)) limit = PIN_LIMIT;
    if (random_samples < SEGMENTS) random_samples = SEGMENTS;

    // Give each size its own draws
    seed = seed ^ 32'(MULTIPLIERS << 16);
    cav_period = CAV_NOMINAL;
    cav_stretch = 0.0;
    cav_start = 2.0 + CAV_NOMINAL * draw(1000) / 1000.0;
    $display("loop pin latency: %0d multipliers, %0d ramp and %0d random samples, limit %0.2f ns pin to pin",
             MULTIPLIERS, DIRECTED_SAMPLES, random_samples, limit);
    bring_up();
    read_capability();
    configure();
    case_ramp();
    case_random();
    report("run", run);
    finish_run();
  end

endmodule
