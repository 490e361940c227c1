// PI integrator clamp at the ports

`timescale 1ns/1ps

module pi_clamp_tb;
  import cfb_model_pkg::*;

  localparam realtime BX_PERIOD  = 24.95;
  localparam realtime CAV_PERIOD = 19.96;
  localparam realtime TIME_LIMIT = 600000.0;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [3:0] OP_APPLY = 4'h5;

  localparam longint CLAMP_HIGH = (longint'(1) <<< 29) - 1;
  localparam longint CLAMP_LOW  = -(longint'(1) <<< 29);
  localparam longint ERROR_HIGH = 131071;
  localparam longint ERROR_LOW  = -131072;
  localparam int     UNITY      = 16384;

  // Component signs in the clamp cases
  localparam int SIGN [8] = '{1, -1, 1, -1, -1, 1, -1, 1};

  realtime core_period;
  int      error_count;
  string   test_name;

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

  amakihi_cfb dut (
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
  int phase_failures;

  function automatic void fail(string text);
    error_count++;
    phase_failures++;
    if (phase_failures <= 12) $display("FAIL %s", text);
    else if (phase_failures == 13) $display("FAIL further failures of this phase are counted only");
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

  // Present short turns without beam, so that the regulator switches soon after an APPLY.
  // The jump from 15 to 3500 is a sequence error, and the slot 0 that comes 64 cycles later
  // starts a turn, once in 80 clk_bx cycles.
  always @(posedge clk_bx) begin
    #1.0;
    if (pu_slot == 12'd15) pu_slot <= 12'd3500;
    else if (pu_slot == 12'd3563) pu_slot <= 12'd0;
    else pu_slot <= pu_slot + 12'd1;
  end

  // Components, cavities 0 to 3 I then Q
  function automatic int part_of(logic [55:0] bus_i, logic [55:0] bus_q, int component);
    return (component < 4) ? field14(bus_i, component) : field14(bus_q, component - 4);
  endfunction

  function automatic string name_of(int component);
    return $sformatf("cavity %0d %s", component % 4, (component < 4) ? "I" : "Q");
  endfunction

  // Loop model
  cfb_cavity_state  loop_model;
  cfb_coefficients  shadow;
  cfb_coefficients  active;
  bit               apply_marked;
  logic [55:0]      setpoint_i;
  logic [55:0]      setpoint_q;

  // Error of one component
  function automatic longint error_of(int component, logic [55:0] sample_i, logic [55:0] sample_q);
    longint total;
    int     j;
    j = component % 4;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      if (component < 4)
        total += longint'(active.matrix_re[j][k]) * field14(sample_i, k) - longint'(active.matrix_im[j][k]) * field14(sample_q, k);
      else
        total += longint'(active.matrix_re[j][k]) * field14(sample_q, k) + longint'(active.matrix_im[j][k]) * field14(sample_i, k);
    end
    if (component < 4) total -= longint'(field14(setpoint_i, j)) <<< 14;
    else total -= longint'(field14(setpoint_q, j)) <<< 14;
    return saturate(total >>> 14, 18);
  endfunction

  function automatic longint integrator_of(int component);
    return (component < 4) ? loop_model.integrator_i[component] : loop_model.integrator_q[component - 4];
  endfunction

  // Planned samples and expected drives
  typedef struct {
    logic [55:0] sample_i;
    logic [55:0] sample_q;
  } sample_t;

  typedef struct {
    logic [55:0] drive_i;
    logic [55:0] drive_q;
    int          index;
  } expected_t;

  typedef struct {
    int    index;
    int    component;
    int    value;
    string reason;
  } figure_t;

  string     phase_name;
  sample_t   plan [$];
  expected_t expected [$];
  figure_t   figures [$];
  bit        feeding;
  int        presented;
  int        checked;
  int        first_limit [8];
  int        error_high_count;
  int        error_low_count;
  int        crossings;

  // Queue one sample
  function automatic void add_sample(int values [8]);
    sample_t sample;
    sample.sample_i = '0;
    sample.sample_q = '0;
    for (int k = 0; k < 4; k++) begin
      sample.sample_i = put14(sample.sample_i, k, values[k]);
      sample.sample_q = put14(sample.sample_q, k, values[k + 4]);
    end
    plan.push_back(sample);
  endfunction

  // Expect one drive figure
  function automatic void expect_figure(int index, int component, int value, string reason);
    figure_t figure;
    figure.index = index;
    figure.component = component;
    figure.value = value;
    figure.reason = reason;
    figures.push_back(figure);
  endfunction

  // Present the planned samples
  always @(negedge clk_cav) begin
    if (feeding && plan.size() > 0) begin
      sample_t   sample;
      expected_t entry;
      longint    error;
      sample = plan.pop_front();
      if (apply_marked) begin
        active = shadow.copy();
        apply_marked = 1'b0;
      end
      presented++;
      for (int component = 0; component < 8; component++) begin
        error = error_of(component, sample.sample_i, sample.sample_q);
        if (error == ERROR_HIGH) error_high_count++;
        if (error == ERROR_LOW) error_low_count++;
      end
      loop_model.step(active, setpoint_i, setpoint_q, sample.sample_i, sample.sample_q, entry.drive_i, entry.drive_q);
      for (int component = 0; component < 8; component++)
        if (first_limit[component] == 0 && integrator_of(component) inside {CLAMP_HIGH, CLAMP_LOW})
          first_limit[component] = presented;
      entry.index = presented;
      expected.push_back(entry);
      cav_valid = 1'b1;
      cav_i = sample.sample_i;
      cav_q = sample.sample_q;
    end else begin
      cav_valid = 1'b0;
    end
  end

  // Count full-range updates
  longint held_integrator [8];

  always @(negedge clk_cav) begin
    #0.1;
    for (int component = 0; component < 8; component++) begin
      longint now;
      now = integrator_of(component);
      if ((held_integrator[component] == CLAMP_HIGH && now == CLAMP_LOW) ||
          (held_integrator[component] == CLAMP_LOW && now == CLAMP_HIGH))
        crossings++;
      held_integrator[component] = now;
    end
  end

  // Compare every drive sample
  always @(negedge clk_cav) begin
    if (drv_valid === 1'b1) begin
      expected_t entry;
      int        actual;
      int        model;
      string     differences;
      if (expected.size() == 0) begin
        fail($sformatf("%s: drive sample i %014h q %014h with no sample presented", phase_name, drv_i, drv_q));
      end else begin
        entry = expected.pop_front();
        checked++;
        foreach (figures[n]) begin
          if (figures[n].index == entry.index) begin
            actual = part_of(drv_i, drv_q, figures[n].component);
            model = part_of(entry.drive_i, entry.drive_q, figures[n].component);
            if (actual != figures[n].value || $isunknown({drv_i, drv_q}))
              fail($sformatf("%s sample %0d: %s drive %0d, expected %0d (%s)", phase_name, entry.index,
                             name_of(figures[n].component), actual, figures[n].value, figures[n].reason));
            if (model != figures[n].value)
              fail($sformatf("%s sample %0d: the model gives %s %0d, expected %0d (%s)", phase_name, entry.index,
                             name_of(figures[n].component), model, figures[n].value, figures[n].reason));
          end
        end
        differences = "";
        for (int component = 0; component < 8; component++) begin
          actual = part_of(drv_i, drv_q, component);
          model = part_of(entry.drive_i, entry.drive_q, component);
          if (actual != model) differences = {differences, $sformatf(", %s %0d (model %0d)", name_of(component), actual, model)};
        end
        if ($isunknown({drv_i, drv_q}))
          fail($sformatf("%s sample %0d: unknown drive, drv_i %014h drv_q %014h", phase_name, entry.index, drv_i, drv_q));
        else if (differences != "")
          fail($sformatf("%s sample %0d: drive differs from the model%s", phase_name, entry.index, differences));
      end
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
    apply_marked = 1'b1;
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

  // Load the matrix and gains
  task automatic load_gains(input int matrix_re [4][4], input int matrix_im [4][4], input int kp [4], input int ki [4]);
    wait_apply_done();
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (matrix_re[j][k] != shadow.matrix_re[j][k]) write_coefficient(ADDR_MATRIX + 2 * (4 * j + k), matrix_re[j][k]);
        if (matrix_im[j][k] != shadow.matrix_im[j][k]) write_coefficient(ADDR_MATRIX + 2 * (4 * j + k) + 1, matrix_im[j][k]);
      end
      write_coefficient(ADDR_KP + j, kp[j]);
      write_coefficient(ADDR_KI + j, ki[j]);
    end
    apply();
  endtask

  function automatic void identity(output int matrix_re [4][4], output int matrix_im [4][4]);
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 4; k++) begin
        matrix_re[j][k] = (j == k) ? UNITY : 0;
        matrix_im[j][k] = 0;
      end
  endfunction

  // Read back the setpoints
  task automatic settle_setpoints();
    logic [31:0] value;
    logic [55:0] wanted_i;
    logic [55:0] wanted_q;
    int          out_i;
    int          out_q;
    int          matched;
    int          polls;
    wanted_i = '0;
    wanted_q = '0;
    for (int k = 0; k < 4; k++) begin
      cordic(active_regulator.amplitude[k], phase_of(active_regulator.phase_base[k], 0), out_i, out_q);
      wanted_i = put14(wanted_i, k, out_i);
      wanted_q = put14(wanted_q, k, out_q);
    end
    polls = 0;
    do begin
      matched = 0;
      for (int k = 0; k < 4; k++) begin
        read_register(ADDR_SETPOINT + k, value);
        if (value === setpoint_word(field14(wanted_i, k), field14(wanted_q, k))) matched++;
      end
      polls++;
      if (matched < 4) #(500.0);
    end while (matched < 4 && polls < 60);
    if (matched < 4) begin
      fail($sformatf("%s: SETPOINT_3 reads %08h, expected %08h", phase_name, value,
                     setpoint_word(field14(wanted_i, 3), field14(wanted_q, 3))));
    end
    setpoint_i = wanted_i;
    setpoint_q = wanted_q;
    $display("%0.3f ns: %s: setpoints I %0d %0d %0d %0d, Q %0d %0d %0d %0d", $realtime, phase_name,
             field14(setpoint_i, 0), field14(setpoint_i, 1), field14(setpoint_i, 2), field14(setpoint_i, 3),
             field14(setpoint_q, 0), field14(setpoint_q, 1), field14(setpoint_q, 2), field14(setpoint_q, 3));
  endtask

  cfb_coefficients active_regulator;

  // Start a phase
  function automatic void begin_phase(string name);
    phase_name = name;
    phase_failures = 0;
    figures.delete();
    presented = 0;
    checked = 0;
    error_high_count = 0;
    error_low_count = 0;
    crossings = 0;
    for (int component = 0; component < 8; component++) first_limit[component] = 0;
  endfunction

  // Feed one phase
  task automatic feed();
    int planned;
    int waited;
    planned = plan.size();
    $display("%0.3f ns: %s: %0d samples", $realtime, phase_name, planned);
    @(posedge clk_cav);
    feeding = 1'b1;
    while (plan.size() > 0) @(posedge clk_cav);
    waited = 0;
    while (expected.size() > 0 && waited < 100) begin
      @(posedge clk_cav);
      waited++;
    end
    feeding = 1'b0;
    repeat (20) @(posedge clk_cav);
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d of %0d drive samples missing", phase_name, expected.size(), planned));
      expected.delete();
    end
    $display("%0.3f ns: %s: %0d drive samples compared with the model, %0d failures", $realtime, phase_name, checked,
             phase_failures);
  endtask

  // Reset the core
  task automatic reset_core();
    #(200.0);
    rst_core_n = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    loop_model.reset();
    shadow.clear();
    active.clear();
    active_regulator.clear();
    apply_marked = 1'b0;
    setpoint_i = '0;
    setpoint_q = '0;
    response_words.delete();
    #(1000.0);
  endtask

  // Bring up
  task automatic bring_up();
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
    #(1000.0);
    $display("%0.3f ns: resets released, clk_core %0.3f ns", $realtime, core_period);
  endtask

  // Clamp and turn
  // Release 1.2 clamped at 2^31, so its drive stayed at the rail long after the error turned.
  task automatic case_clamp_turn(input int sign);
    int matrix_re [4][4];
    int matrix_im [4][4];
    int kp [4];
    int ki [4];
    int values [8];
    string name;
    name = (sign > 0) ? "clamp_turn" : "clamp_turn_mirror";
    begin_phase(name);
    identity(matrix_re, matrix_im);
    kp = '{0, 0, 0, 0};
    ki = '{256, 256, 256, 256};
    load_gains(matrix_re, matrix_im, kp, ki);
    $display("%0.3f ns: %s: KP 0, KI 256, identity matrix, cavity 0 I at %0d for 300 samples, then %0d", $realtime,
             name, sign * 8191, -sign * 8191);
    for (int n = 1; n <= 340; n++) begin
      for (int component = 0; component < 8; component++)
        values[component] = ((n <= 300) ? 1 : -1) * sign * SIGN[component] * 8191;
      add_sample(values);
    end
    for (int component = 0; component < 8; component++) begin
      expect_figure(256, component, (sign * SIGN[component] > 0) ? 8191 : -8191, "integrator at 256 * 256 * 8191");
      expect_figure(257, component, (sign * SIGN[component] > 0) ? 8191 : -8192, "integrator at the clamp");
      expect_figure(301, component, (sign * SIGN[component] > 0) ? 8160 : -8161, "first drive after the turn");
    end
    feed();
    for (int component = 0; component < 8; component++)
      if (first_limit[component] != 257)
        fail($sformatf("%s: the model's %s integrator first reaches its limit at sample %0d, expected 257", name,
                       name_of(component), first_limit[component]));
  endtask

  // KP against KI
  task automatic case_opposite_kp();
    int matrix_re [4][4];
    int matrix_im [4][4];
    int kp [4];
    int ki [4];
    int values [8];
    begin_phase("opposite_kp");
    identity(matrix_re, matrix_im);
    kp = '{-32768, -32768, -32768, -32768};
    ki = '{256, 256, 256, 256};
    load_gains(matrix_re, matrix_im, kp, ki);
    $display("%0.3f ns: %s: KP -32768, KI 256, identity matrix, errors of 8191 and -8191 for 300 samples", $realtime,
             phase_name);
    for (int n = 1; n <= 300; n++) begin
      for (int component = 0; component < 8; component++) values[component] = SIGN[component] * 8191;
      add_sample(values);
    end
    for (int component = 0; component < 8; component++) begin
      expect_figure(257, component, (SIGN[component] > 0) ? 4096 : -4097, "sum from the clamped integrator");
      expect_figure(300, component, (SIGN[component] > 0) ? 4096 : -4097, "sum from the clamped integrator");
    end
    feed();
  endtask

  // Extreme gains and errors
  // Four products of full scale reach only 131070, so the setpoints, one in each quadrant, carry
  // each component past one limit of sat_18.
  int unsigned sample_seed;

  function automatic int draw(int span);
    sample_seed = sample_seed * 1103515245 + 12345;
    return int'((sample_seed >> 8) % span);
  endfunction

  function automatic int full_scale();
    return (draw(2) != 0) ? 8191 : -8192;
  endfunction

  task automatic case_extremes();
    int matrix_re [4][4];
    int matrix_im [4][4];
    int kp [4];
    int ki [4];
    int values [8];
    int pattern_i;
    int pattern_q;
    begin_phase("extremes");
    wait_apply_done();
    for (int j = 0; j < 4; j++) begin
      write_coefficient(ADDR_AMPLITUDE + j, 4000);
      write_coefficient(ADDR_PHASE_BASE + j, 8192 + 16384 * j);
      for (int k = 0; k < 4; k++) begin
        matrix_re[j][k] = (j < 2) ? 32767 : -32768;
        matrix_im[j][k] = (j < 2) ? -32768 : 32767;
      end
    end
    kp = '{-32768, 32767, -32768, 32767};
    ki = '{32767, -32768, -32768, 32767};
    load_gains(matrix_re, matrix_im, kp, ki);
    active_regulator = shadow.copy();
    settle_setpoints();
    sample_seed = 32'h9E37_79B9;
    for (int n = 1; n <= 160; n++) begin
      if (draw(2) != 0) begin
        pattern_i = full_scale();
        pattern_q = full_scale();
        for (int k = 0; k < 4; k++) begin
          values[k] = pattern_i;
          values[k + 4] = pattern_q;
        end
      end else begin
        for (int component = 0; component < 8; component++) values[component] = full_scale();
      end
      add_sample(values);
    end
    $display("%0.3f ns: %s: KP -32768 32767 -32768 32767, KI 32767 -32768 -32768 32767", $realtime, phase_name);
    feed();
    $display("%0.3f ns: %s: %0d errors at %0d, %0d at %0d, %0d updates from one limit to the other", $realtime,
             phase_name, error_high_count, ERROR_HIGH, error_low_count, ERROR_LOW, crossings);
    if (error_high_count == 0 || error_low_count == 0 || crossings == 0)
      fail($sformatf("%s: the samples did not reach both limits of sat_18 and cross the integrator range", phase_name));

    // Integrator alone
    begin_phase("extremes_integral");
    kp = '{0, 0, 0, 0};
    ki = '{-32768, 32767, 32767, -32768};
    load_gains(matrix_re, matrix_im, kp, ki);
    for (int n = 1; n <= 160; n++) begin
      for (int component = 0; component < 8; component++) values[component] = full_scale();
      add_sample(values);
    end
    $display("%0.3f ns: %s: KP 0, KI -32768 32767 32767 -32768", $realtime, phase_name);
    feed();
    $display("%0.3f ns: %s: %0d errors at %0d, %0d at %0d, %0d updates from one limit to the other", $realtime,
             phase_name, error_high_count, ERROR_HIGH, error_low_count, ERROR_LOW, crossings);
    if (error_high_count == 0 || error_low_count == 0 || crossings == 0)
      fail($sformatf("%s: the samples did not reach both limits of sat_18 and cross the integrator range", phase_name));
  endtask

  // Steady error to the rails
  // A clamp at 2^28 would stop the drive at 4095 and -4096.
  task automatic case_rail();
    int matrix_re [4][4];
    int matrix_im [4][4];
    int kp [4];
    int ki [4];
    int values [8];
    begin_phase("rail");
    identity(matrix_re, matrix_im);
    kp = '{0, 0, 0, 0};
    ki = '{4096, 4096, 4096, 4096};
    load_gains(matrix_re, matrix_im, kp, ki);
    $display("%0.3f ns: %s: KP 0, KI 4096, identity matrix, errors of 1000 and -1000 for 150 samples", $realtime,
             phase_name);
    for (int n = 1; n <= 150; n++) begin
      for (int component = 0; component < 8; component++) values[component] = SIGN[component] * 1000;
      add_sample(values);
    end
    for (int component = 0; component < 8; component++) begin
      expect_figure(66, component, (SIGN[component] > 0) ? 4125 : -4125, "past half scale");
      expect_figure(131, component, (SIGN[component] > 0) ? 8187 : -8188, "before the clamp");
      expect_figure(132, component, (SIGN[component] > 0) ? 8191 : -8192, "at the rail");
      expect_figure(150, component, (SIGN[component] > 0) ? 8191 : -8192, "at the rail");
    end
    feed();
  endtask

  // Limit values to the last bit
  // The updates after each limit put the drive exactly on a step of 2^16, where a limit that is
  // off in any of its low 16 bits moves the drive by one.
  task automatic case_limit_bits();
    int matrix_re [4][4];
    int matrix_im [4][4];
    int kp [4];
    int ki [4];
    int values [8];
    bit sum_cavity;
    identity(matrix_re, matrix_im);

    // Integrator limits
    // KI + KP is -65535, so an error of 1 moves the sum from the high limit by 1 - 2^16, and an error
    // of -1 from the low limit by 2^16 - 1.
    begin_phase("limit_values");
    kp = '{-32767, -32767, -32767, -32767};
    ki = '{-32768, -32768, -32768, -32768};
    load_gains(matrix_re, matrix_im, kp, ki);
    $display("%0.3f ns: %s: KP -32767, KI -32768, I to the high limit and Q to the low one, then an error of 1",
             $realtime, phase_name);
    for (int n = 1; n <= 8; n++) begin
      for (int component = 0; component < 8; component++)
        values[component] = ((component < 4) ? 1 : -1) * ((n <= 4) ? -8191 : 1);
      add_sample(values);
    end
    for (int j = 0; j < 4; j++) begin
      expect_figure(5, j, 8191, "high limit less 65535");
      expect_figure(5, j + 4, -8192, "low limit plus 65535");
    end
    feed();

    // Drive sums at the limits, with KP * e of 1 - 2^16 at the high one and 2^16 at the low one
    for (int swap = 0; swap < 2; swap++) begin
      reset_core();
      begin_phase((swap == 0) ? "limit_sums" : "limit_sums_swapped");
      for (int j = 0; j < 4; j++) begin
        if ((j % 2) == swap) begin
          kp[j] = -21845;
          ki[j] = 32767;
        end else begin
          kp[j] = 16384;
          ki[j] = -32768;
        end
      end
      load_gains(matrix_re, matrix_im, kp, ki);
      $display("%0.3f ns: %s: KP -21845 with KI 32767, and KP 16384 with KI -32768, at the limits", $realtime,
               phase_name);
      for (int n = 1; n <= 8; n++) begin
        for (int component = 0; component < 8; component++) begin
          sum_cavity = ((component % 4) % 2) == swap;
          if (sum_cavity) values[component] = ((component < 4) ? 1 : -1) * ((n <= 4) ? 8191 : 3);
          else values[component] = ((component < 4) ? 1 : -1) * ((n <= 4) ? 8191 : 4);
        end
        add_sample(values);
      end
      for (int j = 0; j < 4; j++) begin
        if ((j % 2) == swap) expect_figure(5, j, 8191, "high sum less 65535");
        else expect_figure(5, j, -8191, "low sum plus 65536");
      end
      feed();
    end
  endtask

  // Verdict
  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d failures", error_count);
      $display("BENCH FAIL");
      $fatal(1, "pi clamp: %0d failures", error_count);
    end
  endtask

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("watchdog: %s still running after %0.0f ns", phase_name, TIME_LIMIT));
    finish_run();
  end

  initial begin
    error_count = 0;
    phase_failures = 0;
    crossings = 0;
    for (int component = 0; component < 8; component++) held_integrator[component] = 0;
    clocks_run = 1'b0;
    pu_slot = 12'd3500;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    feeding = 1'b0;
    phase_name = "bring-up";
    loop_model = new();
    shadow = new();
    active = new();
    active_regulator = new();
    setpoint_i = '0;
    setpoint_q = '0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.615;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!(test_name inside {"all", "clamp_turn", "opposite_kp", "extremes", "rail", "limit_bits"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    $display("test %s", test_name);
    bring_up();
    if (test_name inside {"all", "clamp_turn"}) begin
      case_clamp_turn(1);
      reset_core();
      case_clamp_turn(-1);
      reset_core();
    end
    if (test_name inside {"all", "opposite_kp"}) begin
      case_opposite_kp();
      reset_core();
    end
    if (test_name inside {"all", "extremes"}) begin
      case_extremes();
      reset_core();
    end
    if (test_name inside {"all", "rail"}) begin
      case_rail();
      reset_core();
    end
    if (test_name inside {"all", "limit_bits"}) case_limit_bits();
    $display("%0.3f ns: pi clamp: %0d failures", $realtime, error_count);
    finish_run();
  end

endmodule
