// APPLY against CANCEL on the cavity groups

`timescale 1ns/1ps

module apply_cancel_array #(
  parameter int MULTIPLIERS = 40
) (
  input  logic start,
  output logic done,
  output int   failures
);
  import cfb_model_pkg::*;

  localparam realtime CORE_PERIOD  = 9.615;
  localparam realtime BX_PERIOD    = 24.95;
  localparam realtime CAV_PERIOD   = 19.96;
  localparam realtime WATCH_TIME   = 2000.0;
  localparam realtime LEAST_WATCH  = 800.0;
  localparam realtime STEADY_TIME  = 200.0;

  localparam logic [3:0] OP_WRITE  = 4'h1;
  localparam logic [3:0] OP_READ   = 4'h2;
  localparam logic [3:0] OP_APPLY  = 4'h5;
  localparam logic [3:0] OP_CANCEL = 4'h6;

  localparam int SPACINGS     = 9;
  localparam int ROUNDS       = 6;
  localparam int LEAST_STEADY = 3;

  // Loop schedule, derived as in cfb_cavity_loop
  localparam int PI_MULTIPLIERS     = (MULTIPLIERS + 4) / 5;
  localparam int MATRIX_MULTIPLIERS = MULTIPLIERS - PI_MULTIPLIERS;
  localparam int MATRIX_PASSES      = (64 + MATRIX_MULTIPLIERS - 1) / MATRIX_MULTIPLIERS;
  localparam int ERROR_STAGE        = MATRIX_PASSES + 3;
  localparam int KEPT_REACH         = 5;

  // Coefficient values
  localparam int OLD_DIAGONAL = 16384;
  localparam int NEW_DIAGONAL = 32767;
  localparam int OLD_KP       = 20000;
  localparam int NEW_KP       = 9000;
  localparam int LATE_KP      = 3000;

  // Candidate sets, numbered 3 * matrix + gains
  localparam int SETS            = 6;
  localparam int OLD_SET         = 0;
  localparam int MATRIX_ONLY_SET = 3;
  localparam int NEW_SET         = 4;
  localparam int MIXED           = -1;
  localparam int UNKNOWN         = -2;

  typedef enum int {UNCHECKED, STEADY, WINDOW} phase_t;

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

  amakihi_cfb #(.MULTIPLIERS(MULTIPLIERS)) dut (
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

  // Set names
  function automatic int diagonal_of(int set);
    return (set / 3 == 0) ? OLD_DIAGONAL : NEW_DIAGONAL;
  endfunction

  function automatic int kp_of(int set);
    case (set % 3)
      0:       return OLD_KP;
      1:       return NEW_KP;
      default: return LATE_KP;
    endcase
  endfunction

  function automatic string cycles_of(int count);
    return (count == 1) ? $sformatf("%0d cycle", count) : $sformatf("%0d cycles", count);
  endfunction

  function automatic string set_name(int set);
    if (set == MIXED) return "no single set";
    if (set == UNKNOWN) return "unknown";
    return $sformatf("matrix %0d with KP %0d", diagonal_of(set), kp_of(set));
  endfunction

  // Report one failure
  string trial_label;

  function automatic void fail(string text);
    failures++;
    $display("FAIL array %0d %s", MULTIPLIERS, text);
  endfunction

  // Clocks
  bit      clocks_run;
  realtime cav_delay;

  initial begin
    clk_core = 1'b0;
    wait (clocks_run);
    #1.3;
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    clk_bx = 1'b0;
    wait (clocks_run);
    #4.1;
    forever #(BX_PERIOD / 2) clk_bx = ~clk_bx;
  end

  // Stretch one low phase of clk_cav when a trial asks, to move it against clk_core
  initial begin
    clk_cav = 1'b0;
    wait (clocks_run);
    #7.7;
    forever begin
      #(CAV_PERIOD / 2) clk_cav = 1'b1;
      #(CAV_PERIOD / 2) clk_cav = 1'b0;
      if (cav_delay > 0.0) begin
        #(cav_delay);
        cav_delay = 0.0;
      end
    end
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

  // Cavity samples
  // Magnitudes of 100 and more keep the drives of the six candidate sets apart in every component.
  int unsigned sample_seed;
  bit          feeding;

  function automatic int draw(int span);
    sample_seed = sample_seed * 1103515245 + 12345;
    return int'((sample_seed >> 8) % span);
  endfunction

  function automatic int cavity_value();
    int magnitude;
    magnitude = 100 + draw(201);
    return (draw(2) != 0) ? magnitude : -magnitude;
  endfunction

  // Present a new sample on every clk_cav edge
  always @(negedge clk_cav) begin
    if (feeding) begin
      cav_valid = 1'b1;
      for (int k = 0; k < 4; k++) begin
        cav_i = put14(cav_i, k, cavity_value());
        cav_q = put14(cav_q, k, cavity_value());
      end
    end else begin
      cav_valid = 1'b0;
    end
  end

  // Candidate sets and their loop models
  cfb_coefficients candidates [SETS];
  cfb_cavity_state models [SETS];

  function automatic void build_candidates();
    for (int set = 0; set < SETS; set++) begin
      candidates[set] = new();
      models[set] = new();
      for (int j = 0; j < 4; j++) begin
        candidates[set].matrix_re[j][j] = diagonal_of(set);
        candidates[set].kp[j] = kp_of(set);
      end
    end
  endfunction

  // Samples taken by the loop
  typedef struct {
    logic [SETS-1:0][55:0] drive_i;
    logic [SETS-1:0][55:0] drive_q;
    phase_t                phase;
    bit                    marked;
  } taken_t;

  taken_t  taken [$];
  phase_t  phase;
  longint  core_cycle;
  longint  apply_cycle;
  longint  switch_cycle;
  longint  cancel_cycle;
  int      switches;
  int      cancels;
  int      window_taken;
  longint  window_last;

  // Follow the loop's input and its apply and cancel lines
  // The models step on the samples that the loop takes rather than on those at the pins, since at 16
  // multipliers the crossing skips two of every three. The loop acts at the rising edge after each
  // falling edge sampled here.
  always @(negedge clk_core) begin
    if (clocks_run) begin
      core_cycle++;
      if (dut.drive_refused === 1'b1)
        fail($sformatf("%s: the drive crossing refused a drive, so drives and samples no longer pair up", trial_label));
      if (phase == WINDOW) begin
        if (dut.u_loop.apply_req === 1'b1 && apply_cycle < 0) apply_cycle = core_cycle;
        if (dut.u_loop.apply_cancel === 1'b1) begin
          cancels++;
          if (cancel_cycle < 0) cancel_cycle = core_cycle;
        end
      end
      if (dut.sample_valid === 1'b1) begin
        taken_t      entry;
        logic [55:0] out_i;
        logic [55:0] out_q;
        for (int set = 0; set < SETS; set++) begin
          models[set].step(candidates[set], '0, '0, dut.sample_i, dut.sample_q, out_i, out_q);
          entry.drive_i[set] = out_i;
          entry.drive_q[set] = out_q;
        end
        entry.phase = phase;
        entry.marked = (dut.u_loop.matrix_switch === 1'b1);
        if (phase == WINDOW) begin
          window_taken++;
          window_last = core_cycle;
          if (entry.marked) begin
            switches++;
            if (switch_cycle < 0) switch_cycle = core_cycle;
          end
        end else if (entry.marked && phase == STEADY) begin
          fail($sformatf("%s: matrix switch with no APPLY pending", trial_label));
        end
        taken.push_back(entry);
      end
    end
  end

  // Match a drive sample with the candidate sets, cavity by cavity
  function automatic int match_of(taken_t entry, output string note, output bit late);
    int cavity_set [4];
    int result;
    note = "";
    late = 1'b0;
    if ($isunknown({drv_i, drv_q})) begin
      note = $sformatf("drv_i %014h drv_q %014h", drv_i, drv_q);
      return UNKNOWN;
    end
    for (int j = 0; j < 4; j++) begin
      cavity_set[j] = MIXED;
      for (int set = SETS - 1; set >= 0; set--)
        if (field14(drv_i, j) == field14(entry.drive_i[set], j) && field14(drv_q, j) == field14(entry.drive_q[set], j))
          cavity_set[j] = set;
    end
    result = cavity_set[0];
    for (int j = 1; j < 4; j++)
      if (cavity_set[j] != result) result = MIXED;
    for (int j = 0; j < 4; j++) begin
      if (j > 0) note = {note, ", "};
      if (cavity_set[j] == MIXED)
        note = {note, $sformatf("cavity %0d drive I %0d Q %0d fits no set (%s gives I %0d Q %0d)", j, field14(drv_i, j),
                                field14(drv_q, j), set_name(NEW_SET), field14(entry.drive_i[NEW_SET], j),
                                field14(entry.drive_q[NEW_SET], j))};
      else
        note = {note, $sformatf("cavity %0d %s", j, set_name(cavity_set[j]))};
      if (cavity_set[j] >= 0 && kp_of(cavity_set[j]) == LATE_KP) late = 1'b1;
    end
    return result;
  endfunction

  // Compare every drive sample
  int    trial_sets [$];
  bit    trial_marks [$];
  bit    trial_lates [$];
  string trial_notes [$];
  int    steady_checked;
  int    steady_failures;

  always @(negedge clk_cav) begin
    if (drv_valid === 1'b1) begin
      taken_t entry;
      int     set;
      string  note;
      bit     late;
      if (taken.size() == 0) begin
        fail($sformatf("%s: drive sample i %014h q %014h with no sample taken", trial_label, drv_i, drv_q));
      end else begin
        entry = taken.pop_front();
        set = match_of(entry, note, late);
        if (entry.phase == STEADY) begin
          steady_checked++;
          if (set != OLD_SET) begin
            steady_failures++;
            if (steady_failures <= 3)
              fail($sformatf("%s steady sample %0d: drive is %s (%s), expected %s", trial_label, steady_checked,
                             set_name(set), note, set_name(OLD_SET)));
            else
              failures++;
          end
        end else if (entry.phase == WINDOW) begin
          trial_sets.push_back(set);
          trial_marks.push_back(entry.marked);
          trial_lates.push_back(late);
          trial_notes.push_back(note);
        end else if (set == UNKNOWN) begin
          fail($sformatf("%s: unknown drive between checks, %s", trial_label, note));
        end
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

  // Carry out one packet and return at the edge that takes its status word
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
        fail($sformatf("%s: no response to opcode %0h address %03h", trial_label, opcode, address));
        return;
      end
      word = response_words.pop_front();
      if (n == 0) begin
        if (word[31:28] !== opcode || word[15:0] !== 16'(address))
          fail($sformatf("%s: status word %08h for opcode %0h address %03h", trial_label, word, opcode, address));
        status = word[27:24];
        if (status !== 4'h0) return;
      end else begin
        value = word;
      end
    end
  endtask

  // Read one register
  task automatic read_register(input int address, output logic [31:0] value);
    logic [3:0] status;
    command(OP_READ, address, '0, status, value);
    if (status !== 4'h0) fail($sformatf("%s: READ of %03h gave status %0d", trial_label, address, status));
  endtask

  // Write one coefficient
  task automatic write_coefficient(input int address, input int value);
    logic [3:0]  status;
    logic [31:0] unused;
    command(OP_WRITE, address, 32'(value) & 32'h0000_FFFF, status, unused);
    if (status !== 4'h0) fail($sformatf("%s: WRITE of %0d to %03h gave status %0d", trial_label, value, address, status));
  endtask

  // Apply the shadow set
  task automatic apply_shadow();
    logic [3:0]  status;
    logic [31:0] unused;
    command(OP_APPLY, 0, '0, status, unused);
    if (status !== 4'h0) fail($sformatf("%s: APPLY gave status %0d", trial_label, status));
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
    if (value[1] !== 1'b0) fail($sformatf("%s: STATUS %08h, the apply is still pending", trial_label, value));
  endtask

  // Write one set into the shadow
  task automatic write_set(input int diagonal, input int kp);
    for (int j = 0; j < 4; j++) begin
      write_coefficient(ADDR_MATRIX + 2 * (4 * j + j), diagonal);
      write_coefficient(ADDR_KP + j, kp);
    end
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
    $display("%0.3f ns: array %0d: resets released, ERROR_STAGE %0d", $realtime, MULTIPLIERS, ERROR_STAGE);
  endtask

  // Trial classes
  localparam int BOTH_NEW    = 0;
  localparam int BOTH_OLD    = 1;
  localparam int MATRIX_ONLY = 2;
  localparam int FINISHED    = 3;
  localparam int FAILED      = 4;

  int trial;
  int class_count [5];
  int no_mark;
  int removed_mark;
  int kept_mark;
  int five_mark;
  int past_mark;
  int switched_before_cancel;

  // Judge one trial from its drive samples
  function automatic void judge_trial(input int round, input int lead, input realtime shift,
                                      input logic [3:0] cancel_status);
    int    marked_at;
    int    marks;
    int    limit;
    int    outcome_set;
    int    stray;
    int    first_stray;
    int    reach;
    int    outcome;
    bit    allowed;
    string mark_text;
    string outcome_text;
    int    failures_before;
    int    late_at;

    failures_before = failures;

    // Find the marked sample
    marked_at = -1;
    marks = 0;
    foreach (trial_marks[n]) begin
      if (trial_marks[n]) begin
        marks++;
        if (marked_at < 0) marked_at = n;
      end
    end
    if (marks > 1) fail($sformatf("%s: %0d samples switched the matrix in one trial", trial_label, marks));
    if (marks != switches) fail($sformatf("%s: %0d matrix switches taken, %0d seen on the drive", trial_label, switches, marks));

    // Place the mark at the CANCEL
    reach = 0;
    if (switch_cycle < 0) begin
      mark_text = "no sample marked before the CANCEL";
      no_mark++;
    end else if (cancel_cycle < 0) begin
      mark_text = $sformatf("switch %0d cycles after the APPLY reached the loop, no CANCEL at the loop",
                            switch_cycle - apply_cycle);
    end else begin
      reach = ERROR_STAGE - int'(cancel_cycle - switch_cycle);
      mark_text = $sformatf("switch +%0d, CANCEL +%0d cycles from the APPLY at the loop, ", switch_cycle - apply_cycle,
                            cancel_cycle - apply_cycle);
      if (switch_cycle > cancel_cycle) begin
        mark_text = {mark_text, "switch after the CANCEL"};
        fail($sformatf("%s sample %0d: the matrix switched %s after the CANCEL reached the loop", trial_label, marked_at + 1,
                       cycles_of(int'(switch_cycle - cancel_cycle))));
      end else if (reach < 0) begin
        mark_text = {mark_text, "PI group switched ", cycles_of(-reach), " before the CANCEL"};
        past_mark++;
      end else if (reach == 0) begin
        mark_text = {mark_text, "PI group switched at the CANCEL"};
        past_mark++;
      end else if (reach <= KEPT_REACH) begin
        mark_text = {mark_text, "mark ", cycles_of(reach), " from its PI stage, must switch the PI group"};
        kept_mark++;
        if (reach == KEPT_REACH) five_mark++;
      end else begin
        mark_text = {mark_text, "mark ", cycles_of(reach), " from its PI stage, may be removed"};
        removed_mark++;
      end
    end
    if (switch_cycle >= 0 && (cancel_cycle < 0 || switch_cycle <= cancel_cycle)) switched_before_cancel++;

    // Check the samples before the switch
    limit = (marked_at < 0) ? trial_sets.size() : marked_at;
    stray = 0;
    first_stray = -1;
    for (int n = 0; n < limit; n++) begin
      if (trial_sets[n] != OLD_SET) begin
        stray++;
        if (first_stray < 0) first_stray = n;
      end
    end
    if (stray > 0)
      fail($sformatf("%s sample %0d: drive is %s (%s) before any switch, expected %s; %0d such samples", trial_label,
                     first_stray + 1, set_name(trial_sets[first_stray]), trial_notes[first_stray], set_name(OLD_SET),
                     stray));

    // Check the samples from the switch on
    outcome_set = OLD_SET;
    if (marked_at >= 0) begin
      outcome_set = trial_sets[marked_at];
      stray = 0;
      first_stray = -1;
      for (int n = marked_at; n < trial_sets.size(); n++) begin
        if (trial_sets[n] != outcome_set) begin
          stray++;
          if (first_stray < 0) first_stray = n;
        end
      end
      if (stray > 0)
        fail($sformatf("%s sample %0d: drive is %s (%s) after the switch at sample %0d gave %s; %0d such samples", trial_label,
                       first_stray + 1, set_name(trial_sets[first_stray]), trial_notes[first_stray], marked_at + 1,
                       set_name(outcome_set), stray));
    end

    // Look for the KP written after the CANCEL
    late_at = -1;
    foreach (trial_lates[n])
      if (trial_lates[n] && late_at < 0) late_at = n;
    if (late_at >= 0)
      fail($sformatf("%s sample %0d: KP %0d, written after the CANCEL, reached the drive (%s); %s", trial_label,
                     late_at + 1, LATE_KP, trial_notes[late_at], mark_text));

    // Name the outcome and decide whether the rule allows it
    allowed = 1'b0;
    outcome = FAILED;
    if (marked_at < 0) begin
      outcome_text = "both groups old throughout";
      allowed = (cancel_status === 4'h0);
      outcome = BOTH_OLD;
    end else begin
      outcome_text = $sformatf("%s from sample %0d", set_name(outcome_set), marked_at + 1);
      if (outcome_set == NEW_SET) begin
        allowed = 1'b1;
        outcome = (cancel_status === 4'h1) ? FINISHED : BOTH_NEW;
      end else if (outcome_set == MATRIX_ONLY_SET && cancel_status === 4'h0 && cancel_cycle >= 0 && reach > KEPT_REACH) begin
        allowed = 1'b1;
        outcome = MATRIX_ONLY;
      end
    end
    if (!allowed && !(late_at >= 0 && late_at == marked_at)) begin
      if (outcome_set == MATRIX_ONLY_SET)
        fail($sformatf("%s sample %0d: new matrix with the old KP %0d from the switch on, but %s", trial_label, marked_at + 1,
                       OLD_KP, mark_text));
      else if (marked_at >= 0)
        fail($sformatf("%s sample %0d: drive is %s (%s) from the switch on, %s", trial_label, marked_at + 1,
                       set_name(outcome_set), trial_notes[marked_at], mark_text));
      else
        fail($sformatf("%s: no sample switched, yet the CANCEL gave status %0d", trial_label, cancel_status));
    end

    // Check that the watch was long enough
    if (cancel_cycle >= 0 && real'(window_last - cancel_cycle) * CORE_PERIOD < LEAST_WATCH)
      fail($sformatf("%s: drive compared for only %0.0f ns after the CANCEL", trial_label,
                     real'(window_last - cancel_cycle) * CORE_PERIOD));
    if (steady_checked < LEAST_STEADY)
      fail($sformatf("%s: only %0d drive samples checked against the old set before the APPLY", trial_label, steady_checked));

    if (failures != failures_before) begin
      outcome = FAILED;
      outcome_text = {outcome_text, ", FAILED"};
    end
    class_count[outcome]++;
    $display("%0.3f ns: array %0d %s round %0d: clk_cav %0.1f ns later, APPLY held back %s after a take; %s; CANCEL status %0d; %0d steady and %0d watched drive samples: %s",
             $realtime, MULTIPLIERS, trial_label, round, shift, cycles_of(lead), mark_text, cancel_status, steady_checked,
             trial_sets.size(), outcome_text);
  endfunction

  // One trial
  task automatic run_trial(input int spacing, input int round);
    logic [3:0]  apply_status;
    logic [3:0]  cancel_status;
    logic [31:0] value;
    int          lead;
    int          waited;
    realtime     shift;

    trial++;
    trial_label = $sformatf("spacing %0d trial %0d", spacing, trial);
    shift = 0.7 + 1.3 * ((3 * trial) % 7);
    lead = round;

    // Move clk_cav and complete an APPLY of the old set
    cav_delay = shift;
    write_set(OLD_DIAGONAL, OLD_KP);
    apply_shadow();
    wait_apply_done();

    // Check the old set while writing the new one
    steady_checked = 0;
    steady_failures = 0;
    phase = STEADY;
    #(STEADY_TIME);
    write_set(NEW_DIAGONAL, NEW_KP);

    // Open the watch
    trial_sets.delete();
    trial_marks.delete();
    trial_lates.delete();
    trial_notes.delete();
    apply_cycle = -1;
    switch_cycle = -1;
    cancel_cycle = -1;
    switches = 0;
    cancels = 0;
    window_taken = 0;
    window_last = -1;
    phase = WINDOW;

    // Time the APPLY from a take
    do @(negedge clk_core); while (dut.sample_valid !== 1'b1);
    repeat (lead) @(negedge clk_core);
    command(OP_APPLY, 0, '0, apply_status, value);
    if (apply_status !== 4'h0) fail($sformatf("%s: APPLY gave status %0d", trial_label, apply_status));

    // Present the CANCEL header spacing cycles after the APPLY's status word
    repeat (spacing) @(posedge clk_core);
    command(OP_CANCEL, 0, '0, cancel_status, value);
    if (cancel_status === 4'h1)
      $display("%0.3f ns: array %0d %s: CANCEL refused, the apply had already finished", $realtime, MULTIPLIERS,
               trial_label);
    else if (cancel_status !== 4'h0)
      fail($sformatf("%s: CANCEL gave status %0d", trial_label, cancel_status));
    if (cancel_status === 4'h0 && cancels != 1)
      fail($sformatf("%s: CANCEL done, but %0d cancel pulses reached the loop", trial_label, cancels));

    // Write a third KP right behind the CANCEL
    for (int j = 0; j < 4; j++) write_coefficient(ADDR_KP + j, LATE_KP);
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail($sformatf("%s: STATUS %08h after the CANCEL, apply still pending", trial_label, value));

    // Watch the drive, then let the last watched samples through
    #(WATCH_TIME);
    phase = UNCHECKED;
    waited = 0;
    while (trial_sets.size() < window_taken && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (trial_sets.size() < window_taken)
      fail($sformatf("%s: %0d of %0d watched drive samples missing", trial_label, window_taken - trial_sets.size(),
                     window_taken));

    judge_trial(round, lead, shift, cancel_status);
  endtask

  // Summary and coverage
  task automatic summarize();
    $display("%0.3f ns: array %0d: %0d trials: both new %0d, both old %0d, new matrix with old PI %0d, apply finished before the CANCEL %0d, failed %0d",
             $realtime, MULTIPLIERS, trial, class_count[BOTH_NEW], class_count[BOTH_OLD], class_count[MATRIX_ONLY],
             class_count[FINISHED], class_count[FAILED]);
    $display("%0.3f ns: array %0d: marks at the CANCEL: none %0d, more than five cycles from the PI stage %0d, within five %0d (exactly five %0d), past the PI stage %0d; matrix switched before the CANCEL in %0d trials",
             $realtime, MULTIPLIERS, no_mark, removed_mark, kept_mark, five_mark, past_mark, switched_before_cancel);
    if (switched_before_cancel == 0)
      fail("coverage: no trial switched the matrix before the CANCEL");
    if (kept_mark == 0)
      fail("coverage: no mark was within five cycles of its PI stage at the CANCEL");
    if (MULTIPLIERS == 16 && removed_mark == 0)
      fail("coverage: no mark was more than five cycles from its PI stage at the CANCEL");
    if (MULTIPLIERS == 16 && five_mark == 0)
      fail($sformatf("coverage: no mark was %0d cycles from its PI stage at the CANCEL, where the late KP write comes closest",
                     KEPT_REACH));
  endtask

  // Run one array
  task automatic run_array();
    $display("%0.3f ns: array %0d: start", $realtime, MULTIPLIERS);
    bring_up();
    if (dut.u_loop.ERROR_STAGE != ERROR_STAGE)
      fail($sformatf("the loop's ERROR_STAGE is %0d, the bench assumes %0d", dut.u_loop.ERROR_STAGE, ERROR_STAGE));
    feeding = 1'b1;
    #(500.0);

    // Clear the other cavity coefficients
    for (int j = 0; j < 4; j++) begin
      write_coefficient(ADDR_AMPLITUDE + j, 0);
      write_coefficient(ADDR_KI + j, 0);
    end

    // Run the trials
    for (int spacing = 0; spacing < SPACINGS; spacing++)
      for (int round = 0; round < ROUNDS; round++)
        run_trial(spacing, round);
    summarize();
    feeding = 1'b0;
    $display("%0.3f ns: array %0d: %0d failures", $realtime, MULTIPLIERS, failures);
  endtask

  // Start when the top asks
  initial begin
    failures = 0;
    done = 1'b0;
    clocks_run = 1'b0;
    cav_delay = 0.0;
    pu_slot = 12'd3500;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    rst_cav_n = 1'b0;
    cav_valid = 1'b0;
    cav_i = '0;
    cav_q = '0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    feeding = 1'b0;
    phase = UNCHECKED;
    core_cycle = 0;
    trial = 0;
    trial_label = "bring-up";
    steady_checked = 0;
    steady_failures = 0;
    switches = 0;
    cancels = 0;
    window_taken = 0;
    for (int n = 0; n < 5; n++) class_count[n] = 0;
    no_mark = 0;
    removed_mark = 0;
    kept_mark = 0;
    five_mark = 0;
    past_mark = 0;
    switched_before_cancel = 0;
    sample_seed = 32'h5EED_0000 + MULTIPLIERS;
    build_candidates();
    wait (start === 1'b1);
    run_array();
    done = 1'b1;
  end

endmodule

module apply_cancel_tb;

  localparam realtime TIME_LIMIT = 2000000.0;

  int   array;
  logic start_40;
  logic start_16;
  wire  done_40;
  wire  done_16;
  int   failures_40;
  int   failures_16;
  int   watchdog_failures;
  int   total;

  apply_cancel_array #(.MULTIPLIERS(40)) array_40 (.start(start_40), .done(done_40), .failures(failures_40));
  apply_cancel_array #(.MULTIPLIERS(16)) array_16 (.start(start_16), .done(done_16), .failures(failures_16));

  // Verdict
  task automatic finish_run();
    total = failures_40 + failures_16 + watchdog_failures;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d failures", total);
      $display("BENCH FAIL");
      $fatal(1, "apply cancel: %0d failures", total);
    end
  endtask

  // Watchdog
  initial begin
    #(TIME_LIMIT);
    $display("FAIL watchdog: still running after %0.0f ns", TIME_LIMIT);
    watchdog_failures = 1;
    finish_run();
  end

  initial begin
    start_40 = 1'b0;
    start_16 = 1'b0;
    watchdog_failures = 0;
    if (!$value$plusargs("array=%d", array)) array = 0;
    if (!(array inside {0, 16, 40})) begin
      $display("FAIL unknown array %0d, give +array=40 or +array=16", array);
      $display("BENCH FAIL");
      $fatal(1, "apply cancel: unknown array");
    end
    if (array == 0) $display("arrays 40 then 16");
    else $display("array %0d", array);
    #1;
    if (array != 16) begin
      start_40 = 1'b1;
      wait (done_40 === 1'b1);
    end
    if (array != 40) begin
      start_16 = 1'b1;
      wait (done_16 === 1'b1);
    end
    finish_run();
  end

endmodule
