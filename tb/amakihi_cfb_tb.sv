// Amakihi-CFB testbench
`timescale 1ns/1ps

module amakihi_cfb_tb;
  import cfb_model_pkg::*;
  import cfb_tb_pkg::*;

  localparam int BEAM_OFF = 0;
  localparam int BEAM_FULL = 1;
  localparam int BEAM_SINGLE = 2;
  localparam int BEAM_TRAIN = 3;
  localparam int BEAM_GAPS = 4;

  localparam int CORE_OFF = 0;
  localparam int CORE_CLEAR = 1;
  localparam int CORE_CLEAR_END = 2;
  localparam int CORE_RUN = 3;

  localparam realtime GUARD = 1000.0;

  // Run settings
  string test_name;
  bit settings_done;
  realtime core_period;
  realtime bx_period;
  realtime cav_period;
  realtime time_limit;
  bit pickup_saturated;
  bit cavity_saturated;
  int multipliers;
  int cycles_per_sample;

  // Ports
  logic        clk_core;
  logic        clk_bx;
  logic        clk_cav;
  logic        rst_core_n;
  logic        rst_bx_n;
  logic        rst_cav_n;
  logic        pu_valid;
  logic [11:0] pu_slot;
  logic [13:0] pu_diff_a;
  logic [13:0] pu_sum_a;
  logic [13:0] pu_diff_b;
  logic [13:0] pu_sum_b;
  logic        cav_valid;
  logic [55:0] cav_i;
  logic [55:0] cav_q;
  logic        drv_valid;
  logic [55:0] drv_i;
  logic [55:0] drv_q;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] cmd_data;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;
  logic        scan_en;
  logic        scan_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  amakihi_cfb dut (
    .clk_core   (clk_core),
    .clk_bx     (clk_bx),
    .clk_cav    (clk_cav),
    .rst_core_n (rst_core_n),
    .rst_bx_n   (rst_bx_n),
    .rst_cav_n  (rst_cav_n),
    .pu_valid   (pu_valid),
    .pu_slot    (pu_slot),
    .pu_diff_a  (pu_diff_a),
    .pu_sum_a   (pu_sum_a),
    .pu_diff_b  (pu_diff_b),
    .pu_sum_b   (pu_sum_b),
    .cav_valid  (cav_valid),
    .cav_i      (cav_i),
    .cav_q      (cav_q),
    .drv_valid  (drv_valid),
    .drv_i      (drv_i),
    .drv_q      (drv_q),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Models and trackers
  cfb_bunch_model model;
  cfb_receiver_model receiver;
  cfb_coefficients shadow;
  cfb_drive_checker drive_check;
  cfb_counter_track processed_track;
  cfb_counter_track dropped_track;
  cfb_counter_track accounted_track;
  cfb_counter_track sequence_track;
  cfb_counter_track turns_track;
  cfb_random pickup_random;
  cfb_random cavity_random;
  cfb_random command_random;

  int error_count;
  int bench_errors;
  int drive_errors;
  bit verbose;

  // Report one failing check
  function automatic void fail(string text);
    error_count++;
    if (error_count - drive_errors <= 60) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Drive mismatches come in runs, so only the first few are printed
  function automatic void fail_drive(string text);
    drive_errors++;
    error_count++;
    if (drive_errors <= 6) $display("ERROR %0.3f ns: %s", $realtime, text);
    else if (drive_errors == 7) $display("ERROR %0.3f ns: further drive mismatches are counted only", $realtime);
  endfunction

  // Report a case that the bench cannot decide, which also fails the run
  function automatic void undecided(string text);
    bench_errors++;
    fail({"bench cannot decide: ", text});
  endfunction

  // Clocks
  bit clocks_run;
  longint core_cycle;
  realtime core_edge_time;
  realtime cav_edge_time;

  initial begin
    clk_core = 0;
    wait (clocks_run);
    #(1.3);
    forever begin
      #(core_period / 2) clk_core = 1;
      #(core_period / 2) clk_core = 0;
    end
  end

  initial begin
    clk_bx = 0;
    wait (clocks_run);
    #(4.1);
    forever begin
      #(bx_period / 2) clk_bx = 1;
      #(bx_period / 2) clk_bx = 0;
    end
  end

  initial begin
    clk_cav = 0;
    wait (clocks_run);
    #(7.7);
    forever begin
      #(cav_period / 2) clk_cav = 1;
      #(cav_period / 2) clk_cav = 0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  // Reset bookkeeping
  realtime core_assert_time;
  realtime core_release_time;
  longint core_release_cycle;
  bit ready_watch;
  realtime cav_release_time;
  bit core_reset_mark;

  function automatic int core_phase(realtime at);
    if (rst_core_n !== 1) return CORE_OFF;
    if (at < core_release_time + 6 * core_period) return CORE_OFF;
    if (at < core_release_time + 480 * core_period) return CORE_CLEAR;
    if (at < core_release_time + 540 * core_period) return CORE_CLEAR_END;
    return CORE_RUN;
  endfunction

  // Pickup source
  int source_number;
  int source_turn;
  int jump_from;
  int jump_to;
  int beam_mode;
  int beam_slot;
  int beam_first_turn;
  int beam_last_turn;
  int tilt_bias;
  logic [31:0] script[$];

  function automatic int following(int number);
    if (jump_from >= 0 && number == jump_from) return jump_to;
    if (number >= SLOTS - 1) return 0;
    return number + 1;
  endfunction

  function automatic int turn_length();
    return (jump_from < 0) ? SLOTS : jump_from + 1 + SLOTS - jump_to;
  endfunction

  function automatic int position(int number);
    if (jump_from < 0 || number <= jump_from) return number;
    return jump_from + 1 + number - jump_to;
  endfunction

  // Cycles until the slot is on the pins again, 1 for the next cycle
  function automatic int cycles_until(int slot);
    int distance;
    distance = position(slot) - position(source_number);
    if (distance < 0) distance += turn_length();
    return distance + 1;
  endfunction

  // Nanoseconds until the slot is captured again, and since it was last captured
  function automatic realtime time_until(int slot);
    return cycles_until(slot) * bx_period;
  endfunction

  function automatic realtime time_since(int slot);
    return (turn_length() - cycles_until(slot)) * bx_period;
  endfunction

  function automatic bit beam_at(int number);
    if (source_turn < beam_first_turn || source_turn > beam_last_turn) return 0;
    if (jump_from >= 0 && number > jump_from) return 0;
    case (beam_mode)
      BEAM_FULL: return 1;
      BEAM_SINGLE: return number == beam_slot;
      BEAM_TRAIN: return (number % 12) < 9;
      BEAM_GAPS: return (number % 12) != 11;
      default: return 0;
    endcase
  endfunction

  function automatic void pickup_data(output int diff, output int sum);
    int pick;
    pick = pickup_random.range(0, 99);
    if (pick < 2) begin
      sum = 0;
      diff = pickup_random.range(-8192, 8191);
    end else if (pick < 4) begin
      sum = pickup_random.range(1, 300);
      diff = pickup_random.range(-8192, 8191);
    end else if (pick < 5) begin
      sum = pickup_random.range(4096, 16383);
      diff = -8192;
    end else begin
      sum = pickup_random.range(6000, 14000);
      diff = tilt_bias + pickup_random.range(-1500, 1500);
    end
  endfunction

  function automatic void pickup_present();
    int number;
    bit valid;
    int diff;
    int sum;
    logic [31:0] word;
    if (script.size() > 0) begin
      word = script.pop_front();
      number = word[15:0];
      valid = word[16];
    end else begin
      number = following(source_number);
      if (number == 0) source_turn++;
      valid = beam_at(number);
    end
    source_number = number;
    pu_slot = number[11:0];
    pu_valid = valid;
    pickup_data(diff, sum);
    pu_diff_a = diff[13:0];
    pu_sum_a = sum[13:0];
    pickup_data(diff, sum);
    pu_diff_b = diff[13:0];
    pu_sum_b = sum[13:0];

    // Drive some slots to full-scale ratios of opposite sign, flipping every turn, to saturate the sums
    if (number % 37 == 5) begin
      pu_diff_a = source_turn[0] ? 14'h1FFF : 14'h2000;
      pu_sum_a = 14'd5;
      pu_diff_b = source_turn[0] ? 14'h2000 : 14'h1FFF;
      pu_sum_b = 14'd3;
    end
  endfunction

  // Slots counted at the last two clk_bx edges, which a pickup reset may lose without a count
  typedef struct {
    realtime at;
    bit valid;
    longint accounted;
    longint dropped;
  } capture_record_t;
  capture_record_t last_captures[$];
  int bx_lost_allowed;

  realtime bx_edge_time;

  always @(posedge clk_bx) begin
    capture_record_t record;
    bx_edge_time = $realtime;
    record.at = $realtime;
    record.valid = (pu_valid === 1);
    record.accounted = accounted_track.now_low;
    record.dropped = dropped_track.now_low;
    pickup_capture();
    if (rst_bx_n === 1) begin
      record.accounted = accounted_track.now_low - record.accounted;
      record.dropped = dropped_track.now_low - record.dropped;
      last_captures.push_back(record);
      if (last_captures.size() > 2) void'(last_captures.pop_front());
    end
    #(3.0);
    pickup_present();
  end

  // Pickup capture and the bunch model
  int bx_edges;
  realtime error_times[$];
  int watch_slot;
  int watch_pins[4];
  bit restart_error;
  longint valid_presented;
  realtime last_turn_time;
  longint turn_sum_choices[$];
  int turn_alternatives[$];
  realtime last_capture[SLOTS];
  int last_estimate[SLOTS];
  logic [31:0] before_low[SLOTS];
  logic [31:0] before_high[SLOTS];
  logic [63:0] uncertain_slots [int];
  bit weight_race_ok;
  int weight_races;

  typedef struct {
    realtime at;
    int slot;
    bit turn;
    bit valid;
    int weighted;
    logic [31:0] low;
    logic [31:0] high;
  } entry_record_t;
  entry_record_t recent_entries[$];

  typedef struct {
    int value;
    int old_value;
    realtime issued;
    realtime done;
  } weight_write_t;
  weight_write_t weight_pending [int];

  // A slot is safe to access when the beam cannot update it within the margin
  function automatic bit slot_safe(int slot, realtime margin);
    if (jump_from >= 0 && slot > jump_from) return 1;
    if (beam_mode == BEAM_OFF) return 1;
    if (beam_mode == BEAM_SINGLE && slot != beam_slot) return 1;
    if (beam_mode == BEAM_TRAIN && (slot % 12) >= 9) return 1;
    return time_until(slot) >= margin && time_since(slot) >= margin && last_capture[slot] < $realtime - margin;
  endfunction

  task automatic wait_safe(input int slot, input realtime margin);
    while (!slot_safe(slot, margin)) @(posedge clk_bx);
  endtask

  function automatic void count_drop(int phase);
    if (phase == CORE_OFF) begin
      dropped_track.add($realtime, 0, 1);
      accounted_track.add($realtime, 0, 1);
    end else begin
      dropped_track.add($realtime, 1, 1);
      accounted_track.add($realtime, 1, 1);
    end
  endfunction

  // Entries that a pickup reset may have cleared from the crossing
  function automatic void mark_recent_entries(realtime since);
    for (int n = recent_entries.size() - 1; n >= 0; n--) begin
      if (recent_entries[n].at < since) break;
      if (recent_entries[n].turn) undecided($sformatf("turn start of slot %0d just before rst_bx_n", recent_entries[n].slot));
      if (recent_entries[n].valid) begin
        if (recent_entries[n].weighted != 0)
          undecided($sformatf("slot %0d with weighted estimate %0d just before rst_bx_n",
                              recent_entries[n].slot, recent_entries[n].weighted));
        uncertain_slots[recent_entries[n].slot] = {recent_entries[n].high, recent_entries[n].low};
        processed_track.add($realtime, -1, 0);
        dropped_track.add($realtime, 0, 1);
      end
    end
    recent_entries.delete();
  endfunction

  // A valid slot captured at one of the last two clk_bx edges before rst_bx_n falls may be lost without a count
  function automatic void allow_bx_loss(realtime now);
    int lost;
    lost = 0;
    foreach (last_captures[n]) begin
      if (now - last_captures[n].at < 2 * bx_period && last_captures[n].valid) begin
        accounted_track.add(now, -int'(last_captures[n].accounted), 0);
        dropped_track.add(now, -int'(last_captures[n].dropped), 0);
        if (last_captures[n].accounted != 0) lost++;
      end
    end
    last_captures.delete();
    bx_lost_allowed += lost;
    $display("%0.3f ns: %0d valid slots in flight may be lost uncounted", now, lost);
  endfunction

  // Weight that a slot uses, when a weight write may meet its update
  function automatic void weight_race(int slot, int diff_a, int sum_a, int diff_b, int sum_b);
    int estimate;
    int used;
    int other;
    weight_write_t record;
    if (!weight_pending.exists(slot)) return;
    record = weight_pending[slot];
    if (record.done >= 0 && $realtime > record.done + GUARD) begin
      weight_pending.delete(slot);
      return;
    end
    if (!weight_race_ok) begin
      undecided($sformatf("weight write of slot %0d meets its update", slot));
      return;
    end
    weight_races++;
    estimate = model.estimate_of(slot, diff_a, sum_a, diff_b, sum_b);
    used = weighted(estimate, model.weight[slot]);
    other = weighted(estimate, (model.weight[slot] == record.value) ? record.old_value : record.value);
    if (other != used) turn_alternatives.push_back(other - used);
  endfunction

  function automatic void finish_turn_choices();
    longint total;
    turn_sum_choices.delete();
    if (turn_alternatives.size() > 10) undecided("more than ten weight races in one turn");
    for (int mask = 0; mask < (1 << turn_alternatives.size()); mask++) begin
      total = model.turn_sum;
      foreach (turn_alternatives[n]) if (mask[n]) total += turn_alternatives[n];
      turn_sum_choices.push_back(wrap(total, 32));
    end
    if (turn_alternatives.size() > 0) begin
      for (int k = 0; k < 4; k++)
        if (model.regulator.reg_gain[k] != 0) undecided("weight race with regulator gains set");
    end
    turn_alternatives.delete();
  endfunction

  function automatic void bunch_entry(bit turn, bit valid, int slot, int diff_a, int sum_a, int diff_b, int sum_b,
                                      bit either);
    logic [31:0] low;
    logic [31:0] high;
    int result;
    entry_record_t record;
    low = model.entry_low(slot);
    high = model.entry_high(slot);
    if (either) begin
      if (turn) undecided("turn start at the end of the slot memory clear");
      if (valid) begin
        result = model.take(0, 1, slot, diff_a, sum_a, diff_b, sum_b);
        if (result != 0 || model.entry_low(slot) !== low || model.entry_high(slot) !== high)
          undecided($sformatf("slot %0d with an effect at the end of the slot memory clear", slot));
        processed_track.add($realtime, 0, 1);
        dropped_track.add($realtime, 0, 1);
        accounted_track.add($realtime, 1, 1);
      end
      return;
    end
    result = 0;
    if (turn) begin
      void'(model.take(1, 0, slot, diff_a, sum_a, diff_b, sum_b));
      finish_turn_choices();
      // Allow the new setpoints 100 cycles after the pop, and up to ten cycles from the capture to the pop
      drive_check.add_setpoint(model.setpoint_i, model.setpoint_q, $realtime, $realtime + bx_period + 110 * core_period);
      turns_track.add($realtime, 1, 1);
      last_turn_time = $realtime;
      if (verbose)
        $display("%0.3f ns: turn start, sum %0d, corrections %0d %0d %0d %0d, setpoint i %014h q %014h", $realtime,
                 model.turn_sum, model.correction[0], model.correction[1], model.correction[2], model.correction[3],
                 model.setpoint_i, model.setpoint_q);
    end
    if (valid) begin
      last_estimate[slot] = model.estimate_of(slot, diff_a, sum_a, diff_b, sum_b);
      weight_race(slot, diff_a, sum_a, diff_b, sum_b);
      result = model.take(0, 1, slot, diff_a, sum_a, diff_b, sum_b);
      processed_track.add($realtime, 1, 1);
      accounted_track.add($realtime, 1, 1);
      last_capture[slot] = $realtime;
      before_low[slot] = low;
      before_high[slot] = high;
      if (uncertain_slots.exists(slot)) uncertain_slots.delete(slot);
    end
    record.at = $realtime;
    record.slot = slot;
    record.turn = turn;
    record.valid = valid;
    record.weighted = result;
    record.low = low;
    record.high = high;
    recent_entries.push_back(record);
    if (recent_entries.size() > 64) void'(recent_entries.pop_front());
  endfunction

  function automatic void pickup_capture();
    int number;
    bit valid;
    bit error;
    bit accept;
    bit turn;
    bit was_out;
    int phase;
    longint since_error;
    if (rst_bx_n !== 1) begin
      bx_edges = -1;
      return;
    end
    bx_edges++;
    if (bx_edges == 0) begin
      receiver.restart();
      restart_error = 1;
    end
    number = int'(pu_slot);
    valid = (pu_valid === 1);
    if (valid) valid_presented++;
    was_out = !receiver.in_sequence;
    since_error = receiver.cycle + 1 - receiver.error_cycle;
    receiver.step(number, error, accept, turn);
    phase = core_phase($realtime);
    if (error) begin
      error_times.push_back($realtime);
      if (error_times.size() > 64) void'(error_times.pop_front());
      restart_error = 0;
      if (bx_edges < 3 || phase == CORE_OFF) sequence_track.add($realtime, 0, 1);
      else sequence_track.add($realtime, 1, 1);
    end else if (was_out && number == 0 && restart_error && since_error >= 27 && since_error <= 37) begin
      undecided($sformatf("slot 0 %0d cycles after the pickup reset release", since_error));
    end
    if (valid && number == watch_slot)
      watch_pins = '{int'($signed(pu_diff_a)), int'(pu_sum_a), int'($signed(pu_diff_b)), int'(pu_sum_b)};

    // The reset synchroniser holds the pickup side in reset over the first two edges, so nothing is counted
    if (bx_edges < 2) return;
    if (!accept) begin
      if (valid) count_drop(phase);
      return;
    end
    if (!turn && !valid) return;
    if (pickup_saturated && phase != CORE_OFF) begin
      if (valid) begin
        processed_track.add($realtime, 0, 1);
        dropped_track.add($realtime, 0, 1);
        accounted_track.add($realtime, 1, 1);
      end
      if (turn) turns_track.add($realtime, 0, 1);
      return;
    end
    case (phase)
      CORE_OFF: begin
        if (valid) count_drop(CORE_OFF);
      end
      CORE_CLEAR: begin
        if (valid) count_drop(CORE_CLEAR);
      end
      CORE_CLEAR_END: begin
        bunch_entry(turn, valid, number, int'($signed(pu_diff_a)), int'(pu_sum_a),
                    int'($signed(pu_diff_b)), int'(pu_sum_b), 1);
      end
      default: begin
        bunch_entry(turn, valid, number, int'($signed(pu_diff_a)), int'(pu_sum_a),
                    int'($signed(pu_diff_b)), int'(pu_sum_b), 0);
      end
    endcase
  endfunction

  // Cavity source: the plant follows the model's setpoint with noise and rare full-scale spikes
  int cav_edges;
  bit cavity_on;
  int cavity_gap_percent;
  longint samples_presented;
  longint samples_since_core;
  realtime first_sample_since_core;
  longint phase_bins [16];

  function automatic void cavity_present();
    logic [55:0] value_i;
    logic [55:0] value_q;
    int noise;
    if (!cavity_on || cavity_random.range(0, 99) < cavity_gap_percent) begin
      cav_valid = 0;
      cav_i = {cavity_random.next(), cavity_random.next()};
      cav_q = {cavity_random.next(), cavity_random.next()};
      return;
    end
    // Send now and then a full-scale sample, all components at one rail, to saturate the error
    if (cavity_random.range(0, 63) == 0) begin
      int pattern;
      pattern = cavity_random.range(0, 3);
      cav_valid = 1;
      cav_i = pattern[0] ? {4{14'h1FFF}} : {4{14'h2000}};
      cav_q = pattern[1] ? {4{14'h1FFF}} : {4{14'h2000}};
      return;
    end
    for (int k = 0; k < 4; k++) begin
      if (cavity_random.range(0, 99) == 0) noise = cavity_random.range(-16384, 16383);
      else noise = cavity_random.range(-400, 400);
      value_i = put14(value_i, k, int'(saturate(field14(model.setpoint_i, k) + noise, 14)));
      if (cavity_random.range(0, 99) == 0) noise = cavity_random.range(-16384, 16383);
      else noise = cavity_random.range(-400, 400);
      value_q = put14(value_q, k, int'(saturate(field14(model.setpoint_q, k) + noise, 14)));
    end
    cav_valid = 1;
    cav_i = value_i;
    cav_q = value_q;
  endfunction

  // A crossing resumes within 16 cycles of its slower clock, so later samples must all be taken
  function automatic realtime resume_time();
    return 16.5 * ((cav_period > core_period) ? cav_period : core_period);
  endfunction

  function automatic void cavity_capture();
    cfb_cavity_sample sample;
    realtime now;
    if (rst_cav_n !== 1) begin
      cav_edges = -1;
      return;
    end
    cav_edges++;
    if (cav_valid !== 1) return;
    now = $realtime;
    sample = new();
    sample.captured = now;
    sample.sample_i = cav_i;
    sample.sample_q = cav_q;
    sample.kind = KIND_NORMAL;
    sample.free_drop = cavity_saturated || multipliers != 40;
    sample.counted = 1;
    sample.core_reset = core_reset_mark;
    core_reset_mark = 0;
    if (cav_edges < 3) begin
      sample.kind = KIND_POST;
      sample.counted = 2;
    end
    if (rst_core_n !== 1) begin
      sample.kind = KIND_POST;
      sample.counted = 0;
      sample.never_taken = 1;
      sample.free_drop = 1;
    end else if (now < core_release_time + resume_time()) begin
      sample.kind = KIND_POST;
      sample.counted = 2;
    end
    if (now < cav_release_time + resume_time()) sample.kind = KIND_POST;
    drive_check.add_sample(sample);
    samples_presented++;
    if (rst_core_n === 1 && now > core_release_time) begin
      if (samples_since_core == 0) first_sample_since_core = now;
      samples_since_core++;
    end
    phase_bins[int'((now - core_edge_time) / core_period * 16.0) % 16]++;
  endfunction

  always @(posedge clk_cav) begin
    cav_edge_time = $realtime;
    cavity_capture();
    #(2.5);
    cavity_present();
  end

  // Drive monitor
  longint drive_words;
  int drive_clears;
  realtime first_drive_since_core;
  realtime shortest_latency_before_reset;
  realtime first_drive_after_release;

  logic [55:0] held_i;
  logic [55:0] held_q;

  always @(negedge clk_cav) begin
    if ($realtime < 1.0) begin
    end else if (rst_cav_n !== 1) begin
      if (drv_valid !== 0 || drv_i !== '0 || drv_q !== '0)
        fail($sformatf("drive outputs not zero in rst_cav_n: valid %b i %014h q %014h", drv_valid, drv_i, drv_q));
      held_i = '0;
      held_q = '0;
    end else if (cav_edges >= 3) begin
      if ($isunknown(drv_valid)) fail("drv_valid unknown");

      // Check that the drive outputs keep the last word between drive samples
      if (drv_valid === 0 && (drv_i !== held_i || drv_q !== held_q))
        fail($sformatf("drive outputs changed to i %014h q %014h without drv_valid", drv_i, drv_q));
      if (drv_valid === 1) begin
        held_i = drv_i;
        held_q = drv_q;
        drive_words++;
        if ($isunknown({drv_i, drv_q})) fail($sformatf("drive word unknown: i %014h q %014h", drv_i, drv_q));
        if (rst_core_n !== 1 && $realtime > core_assert_time + 6 * cav_period)
          fail("drive word while the core is in reset");
        if (first_drive_after_release < 0) first_drive_after_release = cav_edge_time;
        if (first_drive_since_core < 0 && rst_core_n === 1 && cav_edge_time > core_release_time) begin
          first_drive_since_core = cav_edge_time;
          if (shortest_latency_before_reset < 1.0e8 &&
              (samples_since_core == 0 || cav_edge_time - first_sample_since_core < shortest_latency_before_reset))
            fail($sformatf("first drive word after the rst_core_n release at %0.3f ns comes %0.1f ns after the release and %0.1f ns after the first sample presented since, and the loop took at least %0.1f ns before the reset",
                           core_release_time, cav_edge_time - core_release_time,
                           cav_edge_time - first_sample_since_core, shortest_latency_before_reset));
        end
        if (!drive_check.drive(cav_edge_time, drv_i, drv_q)) begin
          fail_drive(drive_check.last_error);
          drive_check.skip_one();
        end
      end
    end
  end

  // Resets in mid-traffic, with the model following them
  realtime worst_latency_before_reset;

  function automatic void note_latency_before_reset();
    if (worst_latency_before_reset < 0) worst_latency_before_reset = drive_check.worst_latency();
  endfunction

  task automatic assert_core_reset();
    cfb_coefficients zero;
    realtime now;
    now = $realtime;
    rst_core_n = 0;
    core_assert_time = now;
    $display("%0.3f ns: rst_core_n asserted", now);
    note_latency_before_reset();
    shortest_latency_before_reset = drive_check.hypotheses[0].shortest_latency;
    drive_clears++;
    model.reset();
    shadow.clear();
    zero = new();
    drive_check.mark_recent(now - GUARD, 0);
    drive_check.add_coefficients(zero, now, now);
    drive_check.add_setpoint('0, '0, now, now);
    core_reset_mark = 1;
    processed_track.reset(now);
    dropped_track.reset(now);
    accounted_track.reset(now);
    sequence_track.reset(now);
    turns_track.reset(now);
    turn_sum_choices.delete();
    turn_sum_choices.push_back(0);
    uncertain_slots.delete();
    weight_pending.delete();
    for (int s = 0; s < SLOTS; s++) last_capture[s] = -1.0e9;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1;
    core_release_time = $realtime;
    core_release_cycle = core_cycle;
    ready_watch = 1;
    samples_since_core = 0;
    first_drive_since_core = -1.0;
    $display("%0.3f ns: rst_core_n released", $realtime);
  endtask

  task automatic assert_bx_reset();
    realtime now;
    now = $realtime;
    rst_bx_n = 0;
    bx_edges = -1;
    $display("%0.3f ns: rst_bx_n asserted", now);
    mark_recent_entries(now - 8 * bx_period);
    allow_bx_loss(now);
  endtask

  task automatic release_bx_reset();
    rst_bx_n = 1;
    $display("%0.3f ns: rst_bx_n released", $realtime);
  endtask

  task automatic assert_cav_reset();
    realtime now;
    now = $realtime;
    rst_cav_n = 0;
    $display("%0.3f ns: rst_cav_n asserted", now);
    note_latency_before_reset();
    drive_clears++;
    drive_check.mark_recent(now - GUARD, 1);
  endtask

  task automatic release_cav_reset();
    rst_cav_n = 1;
    cav_release_time = $realtime;
    $display("%0.3f ns: rst_cav_n released", $realtime);
  endtask

  // Command stream monitor
  logic [31:0] response_words[$];
  realtime response_times[$];
  logic last_rsp_valid;
  logic last_rsp_ready;
  logic [31:0] last_rsp_data;
  int backpressure_percent;

  always @(negedge clk_core) begin
    if ($realtime < 1.0) begin
    end else if (rst_core_n !== 1) begin
      if (cmd_ready !== 0 || rsp_valid !== 0 || rsp_data !== '0)
        fail($sformatf("command outputs not zero in rst_core_n: ready %b valid %b data %08h", cmd_ready, rsp_valid, rsp_data));
      last_rsp_valid = 0;
    end else begin
      if (core_cycle - core_release_cycle >= 3) begin
        if ($isunknown(cmd_ready) || $isunknown(rsp_valid)) fail($sformatf("cmd_ready %b rsp_valid %b", cmd_ready, rsp_valid));
      end
      if (ready_watch) begin
        if (cmd_ready === 1) ready_watch = 0;
        else if (core_cycle - core_release_cycle >= 4) begin
          fail("cmd_ready did not rise within 4 cycles of the core reset release");
          ready_watch = 0;
        end
      end
      if (last_rsp_valid === 1 && last_rsp_ready !== 1) begin
        if (rsp_valid !== 1 || rsp_data !== last_rsp_data)
          fail($sformatf("response word %08h withdrawn before it was taken", last_rsp_data));
      end
      if (rsp_valid === 1 && cmd_ready === 1) fail("cmd_ready high while a response waits");
      if (rsp_valid === 1 && $isunknown(rsp_data)) fail($sformatf("response word unknown: %08h", rsp_data));
      if (rsp_valid === 1 && rsp_ready === 1) begin
        response_words.push_back(rsp_data);
        response_times.push_back($realtime);
      end
      last_rsp_valid = rsp_valid;
      last_rsp_ready = rsp_ready;
      last_rsp_data = rsp_data;
    end
  end

  // Registered outputs change only on their clock edge, so no output follows an input combinationally
  always @(rsp_valid or rsp_data) begin
    if (rst_core_n === 1 && core_cycle - core_release_cycle > 3 && $realtime != core_edge_time)
      fail($sformatf("rsp_valid or rsp_data changed %0.3f ns after the clk_core edge", $realtime - core_edge_time));
  end

  always @(drv_valid or drv_i or drv_q) begin
    if (rst_cav_n === 1 && cav_edges > 3 && $realtime != cav_edge_time)
      fail($sformatf("drive outputs changed %0.3f ns after the clk_cav edge", $realtime - cav_edge_time));
  end

  always @(posedge clk_core) begin
    #(1.0);
    if (backpressure_percent > 0) rsp_ready = (command_random.range(0, 99) >= backpressure_percent);
    else rsp_ready = 1;
  end

  // Command driver: one server process carries out the packets that the test processes queue
  typedef struct {
    logic [3:0] opcode;
    int address;
    logic [31:0] data;
    longint at_cycle;
  } request_t;

  typedef struct {
    logic [3:0] status;
    logic [31:0] word_0;
    logic [31:0] word_1;
    realtime header_time;
    longint header_cycle;
    realtime response_time;
  } result_t;

  request_t request_queue[$];
  result_t results [int];
  int requests_issued;
  int requests_done;
  bit server_hold;
  bit server_busy;
  realtime header_time;
  longint header_cycle;
  realtime response_time;
  int commands_done;

  task automatic put_word(logic [31:0] word);
    cmd_valid = 1;
    cmd_data = word;
    do @(negedge clk_core); while (cmd_ready !== 1 && rst_core_n === 1);
    @(posedge clk_core);
    #(1.0);
    cmd_valid = 0;
  endtask

  task automatic take_word(output logic [31:0] word, output bit ok);
    realtime limit;
    limit = $realtime + 15000.0;
    while (response_words.size() == 0 && $realtime < limit) @(posedge clk_core);
    if (response_words.size() == 0) begin
      ok = 0;
      word = 'x;
      return;
    end
    ok = 1;
    word = response_words.pop_front();
    void'(response_times.pop_front());
  endtask

  // Carry out one packet; a request with a cycle number has its header taken on that cycle when ready
  task automatic serve(input request_t request, output result_t result);
    logic [31:0] word;
    bit ok;
    result.word_0 = '0;
    result.word_1 = '0;
    result.status = 4'hF;
    if (response_words.size() != 0) begin
      fail($sformatf("%0d response words that no command asked for, first %08h", response_words.size(), response_words[0]));
      response_words.delete();
      response_times.delete();
    end
    if (request.at_cycle >= 0) begin
      do begin
        @(posedge clk_core);
        #(1.0);
      end while (core_cycle + 1 < request.at_cycle);
    end
    cmd_valid = 1;
    cmd_data = {request.opcode, 12'h000, request.address[15:0]};
    do @(negedge clk_core); while (cmd_ready !== 1);
    @(posedge clk_core);
    result.header_time = $realtime;
    #(1.0);
    result.header_cycle = core_cycle;
    cmd_valid = 0;
    if (words_in(request.opcode) == 2) put_word(request.data);
    take_word(word, ok);
    result.response_time = $realtime;
    if (!ok) begin
      fail($sformatf("no response to opcode %0h address %03h", request.opcode, request.address));
      return;
    end
    if (word[31:28] !== request.opcode || word[23:16] !== 8'h00 || word[15:0] !== request.address[15:0])
      fail($sformatf("status word %08h for opcode %0h address %04h", word, request.opcode, request.address[15:0]));
    result.status = word[27:24];
    if (result.status == STATUS_DONE) begin
      if (words_out(request.opcode) >= 1) begin
        take_word(result.word_0, ok);
        if (!ok) fail($sformatf("missing data word of opcode %0h address %03h", request.opcode, request.address));
      end
      if (words_out(request.opcode) >= 2) begin
        take_word(result.word_1, ok);
        if (!ok) fail($sformatf("missing second data word of slot %0d", request.address));
      end
    end
    result.response_time = $realtime;
  endtask

  initial begin : command_server
    request_t request;
    result_t result;
    forever begin
      @(posedge clk_core);
      while (request_queue.size() > 0 && !server_hold) begin
        request = request_queue.pop_front();
        server_busy = 1;
        serve(request, result);
        results[requests_done] = result;
        requests_done++;
        commands_done++;
        server_busy = 0;
      end
    end
  end

  // One command packet and its response; data words are zero unless the status is 0
  task automatic command(input logic [3:0] opcode, input int address, input logic [31:0] data,
                         output logic [3:0] status, output logic [31:0] word_0, output logic [31:0] word_1,
                         input longint at_cycle = 0);
    request_t request;
    int id;
    request.opcode = opcode;
    request.address = address;
    request.data = data;
    request.at_cycle = at_cycle;
    id = requests_issued;
    requests_issued++;

    // Present the header at once, for an access in the first cycle after a reset release
    if (at_cycle < 0) begin
      if (server_busy || request_queue.size() > 0) undecided("command for the first cycle behind other commands");
      cmd_valid = 1;
      cmd_data = {opcode, 12'h000, address[15:0]};
    end
    request_queue.push_back(request);
    while (requests_done <= id) @(negedge clk_core);
    status = results[id].status;
    word_0 = results[id].word_0;
    word_1 = results[id].word_1;
    header_time = results[id].header_time;
    header_cycle = results[id].header_cycle;
    response_time = results[id].response_time;
    results.delete(id);
  endtask

  task automatic expect_command(input logic [3:0] opcode, input int address, input logic [31:0] data,
                                input logic [3:0] expected, output logic [31:0] word_0, output logic [31:0] word_1);
    logic [3:0] status;
    command(opcode, address, data, status, word_0, word_1);
    if (status !== expected)
      fail($sformatf("opcode %0h address %03h: status %0d, expected %0d", opcode, address, status, expected));
  endtask

  task automatic read_register(input int address, output logic [31:0] value);
    logic [31:0] unused;
    expect_command(OP_READ, address, '0, STATUS_DONE, value, unused);
  endtask

  task automatic check_register(input int address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // Read a counter and hold it to the model's bounds
  task automatic check_counter(input int address, input cfb_counter_track track, input realtime lag);
    logic [31:0] value;
    longint lowest;
    longint highest;
    realtime start;
    start = $realtime;
    read_register(address, value);
    track.bounds(start - lag, response_time, lowest, highest);
    if ($isunknown(value) || longint'(value) < lowest || longint'(value) > highest)
      fail($sformatf("%s reads %0d, expected %0d to %0d", track.name, value, lowest, highest));
  endtask

  task automatic write_coefficient(input int address, input logic [31:0] value);
    logic [3:0] status;
    logic [31:0] unused;
    logic [3:0] expected;
    expected = model.apply_pending() ? STATUS_REFUSED : STATUS_DONE;
    command(OP_WRITE, address, value, status, unused, unused);
    if (status !== expected)
      fail($sformatf("write of %03h: status %0d, expected %0d", address, status, expected));
    if (status == STATUS_DONE) shadow.write(address, value);
  endtask

  task automatic load_coefficients(input string file);
    logic [31:0] table_words [0:255];
    int count;
    for (int n = 0; n < 256; n++) table_words[n] = 32'hFFFF_FFFF;
    $readmemh(file, table_words);
    count = 0;
    for (int n = 0; n < 255; n += 2) begin
      if (table_words[n] === 32'hFFFF_FFFF) break;
      write_coefficient(int'(table_words[n]), table_words[n + 1]);
      count++;
    end
    if (count == 0) fail($sformatf("no coefficients in %s", file));
    $display("%0.3f ns: %0d coefficients written from %s", $realtime, count, file);
  endtask

  logic [31:0] refused_start;

  task automatic apply_coefficients();
    logic [3:0] status;
    logic [31:0] unused;
    logic [3:0] expected;
    expected = model.apply_pending() ? STATUS_REFUSED : STATUS_DONE;
    command(OP_APPLY, 0, '0, status, unused, unused);
    if (status !== expected) fail($sformatf("APPLY: status %0d, expected %0d", status, expected));
    if (status == STATUS_DONE) begin
      model.apply(shadow);
      drive_check.add_coefficients(shadow, header_time - 300.0, response_time + 100.0);
      $display("%0.3f ns: APPLY accepted", header_time);
    end
  endtask

  task automatic cancel_apply();
    logic [3:0] status;
    logic [31:0] unused;
    logic [3:0] expected;
    expected = model.apply_pending() ? STATUS_DONE : STATUS_REFUSED;
    if (model.apply_pending() && ($realtime - last_turn_time < 2 * GUARD || time_until(0) < 2 * GUARD))
      undecided("CANCEL next to a turn start");
    command(OP_CANCEL, 0, '0, status, unused, unused);
    if (status !== expected) fail($sformatf("CANCEL: status %0d, expected %0d", status, expected));
    if (status == STATUS_DONE) model.cancel();
  endtask

  // Weight write away from the slot's own update
  task automatic write_weight(input int slot, input int value, input bit race);
    logic [3:0] status;
    logic [31:0] unused;
    weight_write_t record;
    if (!race && !slot_safe(slot, 2 * GUARD)) begin
      undecided($sformatf("weight write of slot %0d too close to its update", slot));
      return;
    end
    record.value = value;
    record.old_value = model.weight[slot];
    record.issued = $realtime;
    record.done = -1;
    if (race) begin
      weight_pending[slot] = record;

      // The model took a slot captured just before with its old weight, the block may use the new one
      if (last_capture[slot] > $realtime - GUARD && last_capture[slot] > last_turn_time) begin
        int used;
        int other;
        weight_races++;
        used = weighted(last_estimate[slot], record.old_value);
        other = weighted(last_estimate[slot], value);
        if (other != used) turn_alternatives.push_back(other - used);
      end
    end
    command(OP_WRITE_WEIGHT, slot, value, status, unused, unused);
    if (status !== STATUS_DONE) fail($sformatf("WRITE_WEIGHT of slot %0d: status %0d", slot, status));
    model.set_weight(slot, value);
    if (race) begin
      record.done = response_time;
      weight_pending[slot] = record;
    end else if (!slot_safe(slot, GUARD)) begin
      undecided($sformatf("weight write of slot %0d finished next to its update", slot));
    end
  endtask

  int slot_reads_old;
  int slot_reads_new;

  // Read a slot entry and hold it to the model, either side of an update that it meets
  task automatic check_slot(input int slot, input bit race);
    logic [31:0] low;
    logic [31:0] high;
    realtime start;
    bit is_new;
    bit is_old;
    bit is_uncertain;
    for (int attempt = 0; attempt < 6; attempt++) begin
      if (!race) wait_safe(slot, GUARD);
      expect_command(OP_READ_SLOT, slot, '0, STATUS_DONE, low, high);
      start = header_time;
      if (race || !(last_capture[slot] >= start - GUARD && last_capture[slot] <= response_time)) break;
    end
    is_new = (low === model.entry_low(slot) && high === model.entry_high(slot));
    is_old = 0;
    if (last_capture[slot] >= start - GUARD && last_capture[slot] <= response_time) begin
      if (!race) undecided($sformatf("READ_SLOT of slot %0d meets its update", slot));
      is_old = (low === before_low[slot] && high === before_high[slot]);
      if (is_new && !is_old) slot_reads_new++;
      if (is_old && !is_new) slot_reads_old++;
    end
    is_uncertain = 0;
    if (uncertain_slots.exists(slot)) begin
      logic [63:0] entry;
      entry = uncertain_slots[slot];
      is_uncertain = (low === entry[31:0] && high === entry[63:32]);
      if (is_uncertain && !is_new) begin
        model.history_1[slot] = int'($signed(entry[15:0]));
        model.history_2[slot] = int'($signed(entry[31:16]));
        model.history_3[slot] = int'($signed(entry[47:32]));
      end
      uncertain_slots.delete(slot);
    end
    if (!is_new && !is_old && !is_uncertain)
      fail($sformatf("READ_SLOT %0d gives %08h %08h, expected %08h %08h%s", slot, low, high,
                     model.entry_low(slot), model.entry_high(slot),
                     (last_capture[slot] >= start - GUARD) ? $sformatf(" or before its update %08h %08h",
                                                                       before_low[slot], before_high[slot]) : ""));
  endtask

  // Regulator registers against the model, away from a turn start
  task automatic check_regulator();
    logic [31:0] sum;
    logic [31:0] corrections [4];
    logic [31:0] setpoints [4];
    logic [31:0] expected;
    realtime start;
    bit found;
    int attempts;
    attempts = 0;
    do begin
      while ($realtime - last_turn_time < 4000.0 || time_until(0) < 2500.0) @(posedge clk_core);
      start = $realtime;
      read_register(ADDR_TURN_SUM, sum);
      for (int k = 0; k < 4; k++) begin
        read_register(ADDR_PHASE_CORRECTION + k, corrections[k]);
        read_register(ADDR_SETPOINT + k, setpoints[k]);
      end
      attempts++;
    end while (last_turn_time > start - 4000.0 && attempts < 4);
    if (last_turn_time > start - 4000.0) undecided("regulator registers read across a turn start");
    found = 0;
    foreach (turn_sum_choices[n]) if (sum === turn_sum_choices[n][31:0]) found = 1;
    if (!found) fail($sformatf("TURN_SUM reads %0d, expected %0d (%0d choices)", $signed(sum),
                               turn_sum_choices[0], turn_sum_choices.size()));
    if (found && turn_sum_choices.size() > 1) model.turn_sum = longint'($signed(sum));
    for (int k = 0; k < 4; k++) begin
      expected = '0;
      expected[15:0] = model.correction[k][15:0];
      if (corrections[k] !== expected)
        fail($sformatf("PHASE_CORRECTION_%0d reads %08h, expected %08h", k, corrections[k], expected));
      expected = setpoint_word(field14(model.setpoint_i, k), field14(model.setpoint_q, k));
      if (setpoints[k] !== expected)
        fail($sformatf("SETPOINT_%0d reads %08h, expected %08h", k, setpoints[k], expected));
    end
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("STATUS reads %08h, expected bits %08h to be %08h (%s)", value, mask, expected, what));
  endtask

  task automatic check_pending();
    logic [31:0] expected;
    expected = model.apply_pending() ? 32'h2 : 32'h0;
    check_status(32'h2, expected, "apply pending");
  endtask

  // Wait for the slot memory clear after a core reset release
  task automatic wait_clear();
    logic [31:0] value;
    longint cycles;
    value = 32'h1;
    while (value[0] === 1 && $realtime < core_release_time + 20000.0) read_register(ADDR_STATUS, value);
    cycles = header_cycle - core_release_cycle;
    if (value[0] !== 0) fail("slot memory clear does not end");
    else if (cycles < 510) fail($sformatf("slot memory clear ended %0d cycles after the release", cycles));
    else if (cycles > 600) fail($sformatf("slot memory clear took %0d cycles", cycles));
    $display("%0.3f ns: slot memory clear over, %0d cycles after the release", $realtime, cycles);
  endtask

  task automatic read_capability();
    logic [31:0] value;
    read_register(ADDR_CAPABILITY, value);
    multipliers = int'(value[7:0]);
    cycles_per_sample = int'(value[15:8]);
    if (value[31:16] !== 16'h0000) fail($sformatf("CAPABILITY reads %08h", value));
    if (multipliers < 16 || multipliers > 40) fail($sformatf("MULTIPLIERS reads %0d", multipliers));
    else if (cycles_per_sample != (80 + multipliers - 1) / multipliers)
      fail($sformatf("CAPABILITY gives %0d cycles per sample at %0d multipliers", cycles_per_sample, multipliers));
  endtask

  // Bring the block up: clocks, resets, a command in the first cycle, the clear
  task automatic bring_up(input int first_zero);
    logic [3:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    source_number = (turn_length() - first_zero) % turn_length();
    if (jump_from >= 0 && source_number > jump_from) source_number = jump_to + source_number - jump_from - 1;
    clocks_run = 1;
    #(47.3);
    release_bx_reset();
    #(13.1);
    release_cav_reset();
    #(9.7);
    release_core_reset();
    command(OP_READ, ADDR_STATUS, '0, status, value, unused, -1);
    if (status !== STATUS_DONE || value[0] !== 1 || value[1] !== 0)
      fail($sformatf("STATUS in the first cycle after release: status %0d value %08h", status, value));
    read_capability();
    wait_clear();
    read_register(ADDR_DRIVE_REFUSED, refused_start);
    $display("%0.3f ns: DRIVE_REFUSED at the start %0d", $realtime, refused_start);
  endtask

  task automatic settle(input realtime span);
    #(span);
  endtask

  // Background command traffic
  bit traffic_on;
  int traffic_running;
  int weight_writes;
  int slot_checks;

  task automatic weight_traffic(input int ahead);
    int slot;
    traffic_running++;
    while (traffic_on) begin
      slot = (source_number + ahead) % SLOTS;
      if (jump_from >= 0 && slot > jump_from) slot = slot % (jump_from + 1);
      if (slot_safe(slot, 2 * GUARD)) begin
        write_weight(slot, command_random.chance(10) ? 0 : command_random.range(1000, 30000), 0);
        weight_writes++;
      end else begin
        @(posedge clk_core);
      end
    end
    traffic_running--;
  endtask

  task automatic slot_traffic();
    int slot;
    traffic_running++;
    while (traffic_on) begin
      slot = command_random.range(0, SLOTS - 1);
      if (jump_from >= 0 && slot > jump_from) slot = slot % (jump_from + 1);
      if (slot_safe(slot, GUARD)) begin
        check_slot(slot, 0);
        slot_checks++;
      end
      repeat (20) @(posedge clk_core);
    end
    traffic_running--;
  endtask

  task automatic register_traffic();
    traffic_running++;
    while (traffic_on) begin
      check_counter(ADDR_SLOTS_DROPPED, dropped_track, 2000.0);
      check_counter(ADDR_SEQUENCE_ERRORS, sequence_track, 2000.0);
      check_counter(ADDR_TURNS, turns_track, 2000.0);
      check_register(ADDR_DRIVE_REFUSED, refused_start, "DRIVE_REFUSED");
      if ($realtime - last_turn_time > 4000.0 && time_until(0) > 3000.0) check_regulator();
      repeat (200) @(posedge clk_core);
    end
    traffic_running--;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running > 0) @(posedge clk_core);
  endtask

  // Wait until the source presents slot 0 of the given turn
  task automatic wait_turn(input int turn);
    while (source_turn < turn) @(posedge clk_bx);
  endtask

  // Wait until the source is at a position within its turn
  task automatic wait_position(input int slot);
    while (source_number != slot) @(posedge clk_bx);
  endtask

  // Quiet both streams and let the block drain
  task automatic drain(input realtime span);
    beam_mode = BEAM_OFF;
    cavity_on = 0;
    #(span);
  endtask

  // Final cavity and pickup accounting, with both streams quiet
  task automatic final_checks(input bit strict_cavity);
    logic [31:0] taken;
    logic [31:0] dropped;
    logic [31:0] refused;
    logic [31:0] processed;
    logic [31:0] slots_dropped;
    longint lowest;
    longint highest;
    longint missing;
    cfb_hypothesis leading;
    missing = drive_check.missing();
    if (missing != 0) fail($sformatf("%0d cavity samples gave no drive word", missing));
    leading = drive_check.hypotheses[0];
    read_register(ADDR_CAVITY_TAKEN, taken);
    read_register(ADDR_CAVITY_DROPPED, dropped);
    read_register(ADDR_DRIVE_REFUSED, refused);
    if (drive_check.hypotheses.size() == 1) begin
      if (longint'(taken) < leading.taken_low || longint'(taken) > leading.taken_high)
        fail($sformatf("CAVITY_TAKEN reads %0d, the drive words show %0d to %0d taken", taken,
                       leading.taken_low, leading.taken_high));
      if (longint'(dropped) < leading.dropped_low || longint'(dropped) > leading.dropped_high)
        fail($sformatf("CAVITY_DROPPED reads %0d, expected %0d to %0d", dropped, leading.dropped_low, leading.dropped_high));
      if (longint'(refused) > leading.lost_high)
        fail($sformatf("DRIVE_REFUSED reads %0d with at most %0d drive words lost", refused, leading.lost_high));
      if (longint'(taken) - longint'(refused) > longint'(drive_words) + 8 * drive_clears)
        fail($sformatf("CAVITY_TAKEN %0d less DRIVE_REFUSED %0d is more than the %0d drive words seen and %0d cleared",
                       taken, refused, drive_words, 8 * drive_clears));
    end else begin
      $display("%0.3f ns: %0d readings of the drive words remain", $realtime, drive_check.hypotheses.size());
    end
    if (worst_latency_before_reset > 0 && drive_check.worst_latency() > worst_latency_before_reset + 2 * core_period)
      fail($sformatf("a drive word came %0.1f ns after its sample, and at most %0.1f ns before the first reset",
                     drive_check.worst_latency(), worst_latency_before_reset));
    if (strict_cavity && refused !== refused_start)
      fail($sformatf("DRIVE_REFUSED rose from %0d to %0d after the start", refused_start, refused));
    read_register(ADDR_SLOTS_PROCESSED, processed);
    read_register(ADDR_SLOTS_DROPPED, slots_dropped);
    accounted_track.bounds($realtime, $realtime, lowest, highest);
    if (longint'(processed) + longint'(slots_dropped) < lowest || longint'(processed) + longint'(slots_dropped) > highest)
      fail($sformatf("SLOTS_PROCESSED %0d plus SLOTS_DROPPED %0d is not the %0d to %0d valid slots presented %s",
                     processed, slots_dropped, lowest, highest, "while rst_bx_n was high and the core ran"));
    processed_track.bounds($realtime, $realtime, lowest, highest);
    if (longint'(processed) < lowest || longint'(processed) > highest)
      fail($sformatf("SLOTS_PROCESSED reads %0d, expected %0d to %0d", processed, lowest, highest));
    check_counter(ADDR_SLOTS_DROPPED, dropped_track, 0);
    check_counter(ADDR_SEQUENCE_ERRORS, sequence_track, 0);
    check_counter(ADDR_TURNS, turns_track, 0);
    $display("%0.3f ns: %0d drive words, %0d samples, %0d taken, %0d dropped, %0d refused", $realtime,
             drive_words, samples_presented, taken, dropped, refused);
    $display("%0.3f ns: %0d valid slots, %0d processed, %0d dropped, %0d commands", $realtime,
             valid_presented, processed, slots_dropped, commands_done);
  endtask

  // The loop takes no sample that was presented while the core was in reset
  task automatic check_taken_since_core();
    logic [31:0] taken;
    cavity_on = 0;
    #(2000.0);
    read_register(ADDR_CAVITY_TAKEN, taken);
    cavity_on = 1;
    $display("%0.3f ns: %0d samples taken, %0d presented since the core reset release; first drive word %0.1f ns after the release, first sample %0.1f ns after it",
             $realtime, taken, samples_since_core, first_drive_since_core - core_release_time,
             first_sample_since_core - core_release_time);
    if (longint'(taken) > samples_since_core)
      fail($sformatf("CAVITY_TAKEN reads %0d, but only %0d samples were presented after the rst_core_n release at %0.3f ns",
                     taken, samples_since_core, core_release_time));
  endtask

  // Read a range of slot entries when the beam is off
  task automatic sweep_slots(input int first, input int last, input int step);
    for (int slot = first; slot <= last; slot += step) check_slot(slot, 0);
  endtask

  task automatic finish_run();
    if (drive_check.most_hypotheses > 1) $display("drive check kept at most %0d readings", drive_check.most_hypotheses);
    if (drive_check.hypotheses[0].setpoint_delay_high > 0)
      $display("setpoints switched for samples captured %0.1f to %0.1f ns after the turn-start slot",
               drive_check.hypotheses[0].setpoint_delay_low, drive_check.hypotheses[0].setpoint_delay_high);
    if (drive_check.hypotheses[0].coefficient_delay_high > -1.0e8)
      $display("cavity coefficients switched for samples captured %0.1f to %0.1f ns after the window start",
               drive_check.hypotheses[0].coefficient_delay_low, drive_check.hypotheses[0].coefficient_delay_high);
    if (bx_lost_allowed > 0) $display("%0d valid slots in flight at rst_bx_n were allowed to go uncounted", bx_lost_allowed);
    if (bench_errors > 0) $display("%0d cases the bench could not decide", bench_errors);
    if (drive_errors > 0) $display("%0d drive words did not match", drive_errors);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failing checks", error_count);
      $display("BENCH FAIL");
      $error("%0d failing checks", error_count);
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

  // Full beam over two turns at the specified clocks, with command traffic
  task automatic test_workload();
    logic [31:0] processed;
    logic [31:0] dropped_start;
    logic [31:0] dropped_end;
    logic [31:0] cavity_dropped_start;
    logic [31:0] cavity_dropped_end;
    longint window_valid;
    longint window_start_valid;
    realtime window_start;
    time_limit = 400000.0;
    beam_mode = BEAM_FULL;
    beam_first_turn = 1;
    beam_last_turn = 2;
    bring_up(440);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    read_register(ADDR_SLOTS_DROPPED, dropped_start);
    read_register(ADDR_CAVITY_DROPPED, cavity_dropped_start);
    traffic_on = 1;
    fork
      weight_traffic(120);
      slot_traffic();
      register_traffic();
    join_none
    wait_turn(1);
    window_start = $realtime;
    drive_check.restart_latency();
    window_start_valid = valid_presented;
    $display("FIGURE window_start_ns %0.1f", window_start);
    wait_turn(2);
    $display("%0.3f ns: second turn", $realtime);
    wait_turn(3);
    window_valid = valid_presented - window_start_valid;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("%0.3f ns: window over, %0d valid slots in two turns", $realtime, window_valid);
    beam_mode = BEAM_OFF;
    #(3000.0);
    stop_traffic();
    read_register(ADDR_SLOTS_PROCESSED, processed);
    read_register(ADDR_SLOTS_DROPPED, dropped_end);
    read_register(ADDR_CAVITY_DROPPED, cavity_dropped_end);
    if (window_valid != 2 * SLOTS) fail($sformatf("%0d valid slots in the window", window_valid));
    if (longint'(dropped_end) - longint'(dropped_start) != window_valid - longint'(processed))
      fail($sformatf("SLOTS_DROPPED rose by %0d, while %0d of %0d valid slots were not processed",
                     longint'(dropped_end) - longint'(dropped_start), window_valid - longint'(processed), window_valid));
    $display("FIGURE slots_dropped %0d", window_valid - longint'(processed));
    for (int n = 0; n < 16; n++)
      if (phase_bins[n] == 0) fail($sformatf("no cavity sample in phase sixteenth %0d of the clk_core period", n));
    $display("%0.3f ns: cavity samples in every sixteenth of the clk_core period, fewest %0d", $realtime,
             phase_bins.min() [0]);
    if (cavity_dropped_end !== cavity_dropped_start && multipliers == 40)
      fail($sformatf("CAVITY_DROPPED rose from %0d to %0d at 40 multipliers", cavity_dropped_start, cavity_dropped_end));
    check_regulator();
    check_pending();
    sweep_slots(0, SLOTS - 1, 17);
    sweep_slots(SLOTS - 9, SLOTS - 1, 1);
    drain(4000.0);
    final_checks(1);
    $display("%0.3f ns: drive words came %0.1f to %0.1f ns after their samples in the window", $realtime,
             drive_check.shortest_latency(), drive_check.worst_latency());
    $display("FIGURE loop_latency_ns %0.1f", drive_check.worst_latency());

    // Hold the pin-to-pin latency to the worst case of the specification, before the output path
    if (drive_check.worst_latency() > 253.65)
      fail($sformatf("drive words came up to %0.1f ns after their samples, more than 253.65 ns", drive_check.worst_latency()));
    $display("FIGURE multipliers %0d", multipliers);
    $display("%0.3f ns: %0d weight writes, %0d slot reads during the workload", $realtime, weight_writes, slot_checks);
  endtask

  // Rate of a counter over an exact window of clk_core cycles
  task automatic measure_rate(input int address, input int window, output real rate);
    logic [31:0] first;
    logic [31:0] second;
    longint first_cycle;
    longint second_cycle;
    logic [3:0] status;
    logic [31:0] unused;
    read_register(address, first);
    first_cycle = header_cycle;
    command(OP_READ, address, '0, status, second, unused, first_cycle + window);
    second_cycle = header_cycle;
    if (status !== STATUS_DONE || second_cycle != first_cycle + window)
      fail($sformatf("second read of counter %03h: status %0d on cycle %0d, wanted cycle %0d", address, status,
                     second_cycle - first_cycle, window));
    if (second == first) begin
      fail($sformatf("counter %03h did not move over %0d cycles", address, second_cycle - first_cycle));
      rate = 0;
    end else begin
      rate = real'(second_cycle - first_cycle) / real'(second - first);
    end
    $display("%0.3f ns: counter %03h rose by %0d in exactly %0d cycles", $realtime, address, second - first,
             second_cycle - first_cycle);
  endtask

  // Rates with clk_bx and clk_cav at 60 MHz, above what the block takes
  task automatic test_saturate();
    real slot_rate;
    real cavity_rate;
    time_limit = 200000.0;
    bx_period = 16.667;
    cav_period = 16.667;
    pickup_saturated = 1;
    cavity_saturated = 1;

    // Leave one slot in twelve empty: 55 M valid slots/s still exceed the bunch path, and empty slots must not
    // take room in the crossing
    beam_mode = BEAM_GAPS;
    cavity_on = 0;
    bring_up(1000);
    load_coefficients("tests/cases/coefficients_loop.mem");
    apply_coefficients();
    cavity_on = 1;
    #(2000.0);
    check_status(32'h1C, 32'h0, "crossings running");

    // Measure once the receiver has restarted at slot 0, so that entries wait through the whole window
    wait_turn(1);
    #(1000.0);
    measure_rate(ADDR_SLOTS_PROCESSED, 2000, slot_rate);
    measure_rate(ADDR_CAVITY_TAKEN, 2000, cavity_rate);
    $display("FIGURE slot_cycles %0.3f", slot_rate);
    $display("FIGURE cavity_cycles %0.3f", cavity_rate);
    $display("FIGURE multipliers %0d", multipliers);
    if (slot_rate > 2.002 || slot_rate < 1.998)
      fail($sformatf("bunch path takes a slot every %0.3f cycles while entries wait, expected 2", slot_rate));
    if (cavity_rate > real'(cycles_per_sample) + 0.002 || cavity_rate < real'(cycles_per_sample) - 0.002)
      fail($sformatf("cavity loop takes a sample every %0.3f cycles, CAPABILITY gives %0d", cavity_rate, cycles_per_sample));
    drain(4000.0);
    final_checks(0);
  endtask

  // Hold the beam off for a while and account for every valid slot presented so far
  task automatic check_accounting(input string when, input logic [31:0] processed_before);
    logic [31:0] processed;
    logic [31:0] dropped;
    longint lowest;
    longint highest;
    int mode;
    mode = beam_mode;
    beam_mode = BEAM_OFF;
    #(3000.0);
    read_register(ADDR_SLOTS_PROCESSED, processed);
    read_register(ADDR_SLOTS_DROPPED, dropped);
    accounted_track.bounds($realtime, $realtime, lowest, highest);
    $display("%0.3f ns: %s, %0d slots processed and %0d dropped of %0d to %0d", $realtime, when, processed, dropped,
             lowest, highest);
    if (longint'(processed) + longint'(dropped) < lowest || longint'(processed) + longint'(dropped) > highest)
      fail($sformatf("%s: SLOTS_PROCESSED %0d plus SLOTS_DROPPED %0d is not the %0d to %0d valid slots presented",
                     when, processed, dropped, lowest, highest));
    if (processed <= processed_before)
      fail($sformatf("%s: no slot processed since the last count, SLOTS_PROCESSED reads %0d", when, processed));
    last_processed = processed;
    beam_mode = mode;
  endtask

  logic [31:0] last_processed = 0;

  // Each reset alone while clk_bx at 60 MHz keeps the pickup crossing full
  task automatic test_reset_full();
    logic [3:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    time_limit = 200000.0;
    bx_period = 16.667;
    pickup_saturated = 1;
    short_turns();
    beam_mode = BEAM_FULL;
    cavity_on = 0;
    bring_up(420);
    load_coefficients("tests/cases/coefficients_loop.mem");
    apply_coefficients();
    cavity_on = 1;
    #(3000.0);
    check_status(32'h1C, 32'h0, "crossings running");
    check_accounting("before the resets", 0);

    // Pickup reset with a full crossing
    #(1531.3);
    assert_bx_reset();
    #(500.0);
    check_status(32'h4, 32'h4, "pickup crossing stopped in rst_bx_n");
    read_register(ADDR_SLOTS_PROCESSED, last_processed);
    @(negedge clk_bx);
    release_bx_reset();
    #(2000.0);
    check_status(32'h4, 32'h0, "pickup crossing running after rst_bx_n");

    // Slots are processed again once the receiver has restarted at slot 0
    wait_turn(source_turn + 1);
    #(1000.0);
    check_accounting("after rst_bx_n", last_processed);

    // Cavity reset while the loop skips samples
    #(777.7);
    assert_cav_reset();
    #(300.0);
    @(negedge clk_cav);
    release_cav_reset();
    #(2000.0);
    check_status(32'h18, 32'h0, "cavity crossings running after rst_cav_n");

    // Core reset with a full pickup crossing
    #(1234.5);
    assert_core_reset();
    #(700.0);
    release_core_reset();
    command(OP_READ, ADDR_STATUS, '0, status, value, unused, -1);
    if (status !== STATUS_DONE || value[0] !== 1)
      fail($sformatf("STATUS in the first cycle after rst_core_n: status %0d value %08h", status, value));
    wait_clear();
    #(1000.0);
    check_status(32'h1C, 32'h0, "crossings running after rst_core_n");
    check_taken_since_core();
    load_coefficients("tests/cases/coefficients_loop.mem");
    apply_coefficients();
    #(3000.0);
    check_accounting("after rst_core_n", 0);
    drain(4000.0);
    final_checks(0);
  endtask

  // Short turns: slots 0 to 335, a jump to 3500 (one sequence error), and the restart at 0
  task automatic short_turns();
    jump_from = 335;
    jump_to = 3500;
  endtask

  // Write weights of every step-th slot of a range, each while the beam is away from it
  task automatic write_weights(input int first, input int last, input int step, input int zero_from, input int zero_to);
    int todo [$];
    int index;
    for (int slot = first; slot <= last; slot += step)
      if (slot < zero_from || slot > zero_to) todo.push_back(slot);
    while (todo.size() > 0) begin
      index = -1;
      foreach (todo[n]) if (index < 0 && slot_safe(todo[n], 2 * GUARD)) index = n;
      if (index < 0) begin
        @(posedge clk_bx);
      end else begin
        write_weight(todo[index], command_random.range(2000, 30000), 0);
        todo.delete(index);
      end
    end
  endtask

  // Core reset in mid-traffic
  task automatic test_reset_core();
    logic [3:0] status;
    logic [31:0] low;
    logic [31:0] high;
    time_limit = 300000.0;
    short_turns();
    beam_mode = BEAM_FULL;
    bring_up(600);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 400, 400);
    wait_turn(3);
    wait_position(180);
    check_regulator();
    wait_position(200);
    #(3.3);
    assert_core_reset();
    #(1000.0);
    release_core_reset();

    // Write a weight in the first cycle after the release; it waits for the clear and survives it
    command(OP_WRITE_WEIGHT, 301, 32'h0000_1357, status, low, high, -1);
    if (status !== STATUS_DONE)
      fail($sformatf("WRITE_WEIGHT in the first cycle after rst_core_n: status %0d", status));
    if (response_time - core_release_time < 505 * core_period)
      fail($sformatf("WRITE_WEIGHT answered %0.1f ns after the release, before the clear", response_time - core_release_time));
    model.set_weight(301, 32'h1357);
    command(OP_READ_SLOT, 301, '0, status, low, high);
    if (status !== STATUS_DONE || low !== 0 || high !== 32'h1357_0000)
      fail($sformatf("READ_SLOT 301 after the clear: status %0d entry %08h %08h, expected 00000000 13570000", status, low, high));
    check_status(32'h3, 32'h0, "after the clear");
    check_register(ADDR_TURN_SUM, 0, "TURN_SUM");
    check_register(ADDR_SETPOINT, 0, "SETPOINT_0");
    check_register(ADDR_KP, 0, "KP_0");
    check_register(ADDR_MATRIX, 0, "MATRIX_RE_00");
    check_register(ADDR_TILT_GAIN_A, 0, "TILT_GAIN_A");
    check_counter(ADDR_TURNS, turns_track, 2000.0);
    check_counter(ADDR_SLOTS_PROCESSED, processed_track, 2000.0);
    sweep_slots(0, 13, 1);
    check_taken_since_core();
    read_register(ADDR_DRIVE_REFUSED, refused_start);
    load_coefficients("tests/cases/coefficients_alternate.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 400, 400);
    wait_turn(source_turn + 1);
    wait_position(150);
    check_regulator();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_regulator();
    check_pending();
    wait_turn(source_turn + 1);
    wait_position(3510);
    sweep_slots(0, 335, 3);
    drain(4000.0);
    final_checks(1);
  endtask

  // Pickup reset in mid-traffic
  task automatic test_reset_bx();
    time_limit = 300000.0;
    short_turns();
    beam_mode = BEAM_FULL;
    bring_up(700);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 150, 215);
    wait_turn(2);

    // Assert rst_bx_n at several phases of the clk_bx cycle, since what is in flight depends on it
    for (int episode = 0; episode < 4; episode++) begin
      wait_position(150);
      check_regulator();
      wait_position(190);
      #(3.1 + 5.7 * episode);
      assert_bx_reset();
      #(300.0);
      check_status(32'h4, 32'h4, "pickup crossing stopped in rst_bx_n");
      check_status(32'h18, 32'h0, "cavity crossings running in rst_bx_n");
      wait (source_number == 230);
      @(negedge clk_bx);
      release_bx_reset();
      #(1500.0);
      check_status(32'h4, 32'h0, "pickup crossing running after rst_bx_n");
      sweep_slots(150, 230, 1);
      check_accounting($sformatf("rst_bx_n %0.1f ns into a clk_bx cycle", 3.1 + 5.7 * episode), last_processed);
      wait_turn(source_turn + 1);
    end

    // A pulse that starts and ends between two clk_bx edges
    wait_position(190);
    #(3.1);
    assert_bx_reset();
    #(8.0);
    release_bx_reset();
    #(1500.0);
    check_status(32'h4, 32'h0, "pickup crossing running after a short rst_bx_n");
    sweep_slots(150, 230, 1);
    check_accounting("short rst_bx_n", last_processed);
    wait_turn(source_turn + 1);
    sweep_slots(150, 230, 1);
    wait_turn(source_turn + 1);
    wait_position(200);
    check_regulator();
    sweep_slots(0, 199, 7);
    wait_turn(source_turn + 1);
    wait_position(150);
    check_regulator();
    wait_position(3510);
    sweep_slots(0, 335, 5);
    drain(4000.0);
    final_checks(1);
  endtask

  // Cavity reset in mid-traffic, a long one and a short one
  task automatic test_reset_cav();
    time_limit = 300000.0;
    short_turns();
    beam_mode = BEAM_TRAIN;
    bring_up(600);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 400, 400);
    wait_turn(2);
    wait_position(100);
    #(5.1);
    assert_cav_reset();
    #(400.0);
    check_status(32'h18, 32'h18, "cavity crossings stopped in rst_cav_n");
    check_status(32'h4, 32'h0, "pickup crossing running in rst_cav_n");
    @(negedge clk_cav);
    #(3.0);
    first_drive_after_release = -1;
    release_cav_reset();
    #(1500.0);
    if (first_drive_after_release < 0) fail("no drive word within 1.5 us of the rst_cav_n release");
    else $display("%0.3f ns: first drive word %0.1f ns after the rst_cav_n release", $realtime,
                  first_drive_after_release - cav_release_time);
    check_status(32'h18, 32'h0, "cavity crossings running after rst_cav_n");
    wait_position(250);
    #(11.7);
    assert_cav_reset();
    #(60.0);
    @(negedge clk_cav);
    #(4.0);
    first_drive_after_release = -1;
    release_cav_reset();
    #(1500.0);
    if (first_drive_after_release < 0) fail("no drive word within 1.5 us of the second rst_cav_n release");
    wait_turn(source_turn + 1);
    wait_position(150);
    check_regulator();
    drain(4000.0);
    final_checks(0);
  endtask

  // Play the sequence cases of a file, each line {valid, number}
  task automatic play_sequence(input string file);
    logic [31:0] words [0:1023];
    int count;
    for (int n = 0; n < 1024; n++) words[n] = 32'hFFFF_FFFF;
    $readmemh(file, words);
    count = 0;
    for (int n = 0; n < 1024; n++) begin
      if (words[n] === 32'hFFFF_FFFF) break;
      script.push_back(words[n]);
      count++;
    end
    if (count == 0) fail($sformatf("no slot numbers in %s", file));
    $display("%0.3f ns: %0d slot numbers from %s", $realtime, count, file);
    while (script.size() > 0) @(posedge clk_bx);
  endtask

  // A single bunch, then the slot number cases
  task automatic test_sequence();
    time_limit = 500000.0;
    beam_mode = BEAM_SINGLE;
    beam_slot = 1234;
    bring_up(400);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    write_weight(1234, 12000, 0);
    wait_turn(1);
    wait_position(2000);
    check_regulator();
    check_slot(1234, 0);
    wait_turn(2);
    wait_position(2000);
    check_regulator();
    check_slot(1234, 0);
    check_pending();
    check_counter(ADDR_TURNS, turns_track, 0);
    check_counter(ADDR_SLOTS_PROCESSED, processed_track, 0);
    beam_mode = BEAM_FULL;
    wait_turn(3);
    wait_position(400);
    play_sequence("tests/cases/slot_sequence.mem");
    #(2000.0);
    check_counter(ADDR_SEQUENCE_ERRORS, sequence_track, 0);
    check_counter(ADDR_SLOTS_DROPPED, dropped_track, 0);
    check_counter(ADDR_TURNS, turns_track, 0);
    sweep_slots(0, 40, 1);
    sweep_slots(480, 530, 1);
    drain(4000.0);
    final_checks(1);
  endtask

  // Coefficient switching while samples and slots stream
  task automatic test_apply();
    logic [31:0] unused;
    time_limit = 400000.0;
    short_turns();
    beam_mode = BEAM_FULL;
    tilt_bias = 600;
    bring_up(600);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 400, 400);
    check_pending();
    wait_turn(1);
    wait_position(100);
    check_pending();
    wait_turn(2);
    wait_position(150);
    check_pending();
    check_regulator();

    // Apply every group while samples and slots stream
    $display("%0.3f ns: apply of the alternate set", $realtime);
    load_coefficients("tests/cases/coefficients_alternate.mem");
    wait_position(200);
    apply_coefficients();
    check_pending();
    write_coefficient(ADDR_KP, 32'h0000_1234);
    write_coefficient(ADDR_TILT_GAIN_A, 32'h0000_0042);
    apply_coefficients();
    check_register(ADDR_KP + 1, shadow.read(ADDR_KP + 1), "KP_1 shadow");
    write_weight(5, 7777, 0);
    wait_position(330);
    check_slot(330, 0);
    check_slot(300, 0);
    wait_turn(source_turn + 1);
    wait_position(100);
    check_slot(0, 0);
    check_slot(1, 0);
    check_slot(90, 0);
    check_pending();
    check_regulator();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    check_regulator();

    // Cancel an apply once the cavity groups have switched
    $display("%0.3f ns: cancelled apply", $realtime);
    load_coefficients("tests/cases/coefficients_cancel.mem");
    wait_turn(source_turn + 1);
    wait_position(60);
    apply_coefficients();
    wait_position(150);
    check_pending();
    cancel_apply();
    check_pending();
    cancel_apply();

    // Cancel right behind the apply; the shadow cavity groups equal the active ones here
    apply_coefficients();
    cancel_apply();
    check_pending();
    write_coefficient(ADDR_KI + 3, 32'h0000_0100);
    wait_turn(source_turn + 1);
    wait_position(150);
    check_regulator();
    check_slot(3, 0);

    // Apply without beam: slot 0 alone closes the turns
    $display("%0.3f ns: apply without beam", $realtime);
    beam_mode = BEAM_OFF;
    wait_turn(source_turn + 1);
    wait_position(100);
    load_coefficients("tests/cases/coefficients_idle.mem");
    apply_coefficients();
    check_pending();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    check_regulator();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    check_regulator();
    sweep_slots(0, 2, 1);

    // Large tilts and full-scale regulator gains drive the phase corrections and a setpoint into their limits
    $display("%0.3f ns: apply of limiting regulator gains", $realtime);
    beam_mode = BEAM_FULL;
    tilt_bias = 3000;
    load_coefficients("tests/cases/coefficients_limits.mem");
    wait_position(100);
    apply_coefficients();
    for (int turn = 0; turn < 3; turn++) begin
      wait_turn(source_turn + 1);
      wait_position(150);
      check_regulator();
    end
    if (model.correction[0] != 32767 || model.correction[1] != -32768)
      fail($sformatf("phase corrections %0d and %0d did not reach their limits", model.correction[0], model.correction[1]));
    check_pending();
    drain(4000.0);
    final_checks(1);
  endtask

  // Slot memory after reset, and commands meeting the bunch path
  task automatic test_memory();
    logic [3:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int slot;
    time_limit = 400000.0;
    short_turns();
    beam_mode = BEAM_FULL;
    tilt_bias = -400;
    clocks_run = 1;
    source_number = 3500 + 20;
    #(31.7);
    release_core_reset();
    #(5.0);
    release_bx_reset();
    #(5.0);
    release_cav_reset();
    command(OP_READ_SLOT, 3563, '0, status, low, high, -1);
    if (status !== STATUS_DONE || low !== 0 || high !== 0)
      fail($sformatf("READ_SLOT 3563 right after release: status %0d entry %08h %08h", status, low, high));
    if (response_time - core_release_time < 505 * core_period)
      fail($sformatf("READ_SLOT answered %0.1f ns after the release, before the clear", response_time - core_release_time));
    read_capability();
    check_status(32'h1, 32'h0, "clear over");
    read_register(ADDR_DRIVE_REFUSED, refused_start);
    for (int bank = 0; bank < BANKS; bank++) begin
      check_slot(bank, 0);
      check_slot(SLOTS - 1 - bank, 0);
      check_slot(7 * 300 + bank, 0);
    end
    load_coefficients("tests/cases/coefficients_memory.mem");
    apply_coefficients();
    write_weights(0, 335, 3, 400, 400);

    // First turns: zero history in the first turn after reset
    wait_turn(1);
    wait_position(300);
    sweep_slots(0, 290, 10);
    wait_turn(2);
    wait_position(150);
    check_regulator();

    // READ_SLOT meeting the write-back, swept over the update latency
    $display("%0.3f ns: READ_SLOT against the write-back", $realtime);
    for (int turn = 0; turn < 4; turn++) begin
      wait_turn(source_turn + 1);
      for (int n = 0; n < 10; n++) begin
        slot = 15 + 32 * n;
        wait (source_number == slot);
        #(real'(turn * 10 + n) * 15.0);
        check_slot(slot, 1);
      end
    end
    $display("%0.3f ns: READ_SLOT met %0d updates before and %0d after", $realtime, slot_reads_old, slot_reads_new);
    if (slot_reads_old == 0 || slot_reads_new == 0) fail("READ_SLOT sweep did not meet the write-back on both sides");

    // WRITE_WEIGHT meeting the write-back
    $display("%0.3f ns: WRITE_WEIGHT against the write-back", $realtime);
    weight_race_ok = 1;
    for (int turn = 0; turn < 3; turn++) begin
      wait_turn(source_turn + 1);
      for (int n = 0; n < 8; n++) begin
        slot = 20 + 37 * n;
        wait (source_number == slot);
        #(real'(n) * 45.0 + real'(turn) * 13.0);
        write_weight(slot, command_random.range(2000, 30000), 1);
      end
      wait_position(330);
      for (int n = 0; n < 8; n++) check_slot(20 + 37 * n, 0);
      wait_turn(source_turn + 1);
      wait_position(150);
      check_regulator();
    end
    weight_race_ok = 0;
    $display("%0.3f ns: %0d weight writes met an update", $realtime, weight_races);

    // Commands and bunch path on the same banks at full rate
    traffic_on = 1;
    fork
      slot_traffic();
      weight_traffic(80);
    join_none
    wait_turn(source_turn + 2);
    stop_traffic();
    check_counter(ADDR_SLOTS_DROPPED, dropped_track, 2000.0);
    drain(4000.0);

    // Test mode holds the SRAMs deselected, so weights written meanwhile are lost in every bank
    scan_mode = 1;
    for (slot = 100; slot < 100 + BANKS; slot++) begin
      command(OP_WRITE_WEIGHT, slot, 32'h0000_2BAD, status, low, high);
      if (status !== STATUS_DONE) fail($sformatf("WRITE_WEIGHT of slot %0d with scan_mode high: status %0d", slot, status));
    end
    repeat (4) @(posedge clk_core);
    scan_mode = 0;
    sweep_slots(100, 100 + BANKS - 1, 1);
    final_checks(1);
  endtask

  // Register map, packets and refusals
  task automatic test_commands();
    logic [31:0] value;
    logic [31:0] unused;
    int bad [$];
    int address;
    time_limit = 300000.0;
    short_turns();
    beam_mode = BEAM_TRAIN;
    backpressure_percent = 30;
    bring_up(800);

    // Reset values
    for (address = 0; address < 'h180; address++) begin
      if (is_coefficient(address)) check_register(address, 0, $sformatf("coefficient %03h after reset", address));
    end
    check_register(ADDR_TURN_SUM, 0, "TURN_SUM");
    for (int k = 0; k < 4; k++) begin
      check_register(ADDR_SETPOINT + k, 0, "SETPOINT");
      check_register(ADDR_PHASE_CORRECTION + k, 0, "PHASE_CORRECTION");
    end
    check_register(ADDR_SLOTS_PROCESSED, 0, "SLOTS_PROCESSED");

    // Every coefficient holds its bits and reads zero in the unused ones
    for (address = 0; address < 'h180; address++) begin
      if (is_coefficient(address)) begin
        write_coefficient(address, 32'hFFFF_0000 | command_random.next());
        check_register(address, shadow.read(address), $sformatf("coefficient %03h", address));
      end
    end
    write_coefficient(ADDR_AMPLITUDE, 32'hFFFF_FFFF);
    check_register(ADDR_AMPLITUDE, 32'h0000_3FFF, "AMPLITUDE_0 unused bits");
    write_coefficient(ADDR_PHASE_BASE, 32'hABCD_8001);
    check_register(ADDR_PHASE_BASE, 32'h0000_8001, "PHASE_BASE_0 unused bits");

    // Bad addresses, read-only registers and unknown opcodes
    bad = '{'h002, 'h00F, 'h017, 'h021, 'h0FF, 'h102, 'h103, 'h114, 'h11F, 'h160, 'h180, 'hFFFF};
    foreach (bad[n]) begin
      expect_command(OP_READ, bad[n], '0, STATUS_ADDRESS, value, unused);
      expect_command(OP_WRITE, bad[n], 32'h1234, STATUS_ADDRESS, value, unused);
    end
    for (int n = 0; n < 8; n++) begin
      int read_only [8];
      read_only = '{ADDR_CAPABILITY, ADDR_STATUS, ADDR_SLOTS_PROCESSED, ADDR_TURNS, ADDR_DRIVE_REFUSED,
                    ADDR_SETPOINT + 2, ADDR_PHASE_CORRECTION + 3, ADDR_TURN_SUM};
      expect_command(OP_WRITE, read_only[n], 32'h5555, STATUS_ADDRESS, value, unused);
    end
    check_counter(ADDR_SLOTS_PROCESSED, processed_track, 2000.0);
    expect_command(OP_READ_SLOT, SLOTS, '0, STATUS_ADDRESS, value, unused);
    expect_command(OP_READ_SLOT, 4095, '0, STATUS_ADDRESS, value, unused);
    expect_command(OP_READ_SLOT, 'h1005, '0, STATUS_ADDRESS, value, unused);
    expect_command(OP_READ_SLOT, 'hF000, '0, STATUS_ADDRESS, value, unused);
    expect_command(OP_WRITE_WEIGHT, 'h8003, 32'h2222, STATUS_ADDRESS, value, unused);
    expect_command(OP_WRITE_WEIGHT, SLOTS, 32'h1111, STATUS_ADDRESS, value, unused);
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 6) continue;
      expect_command(op[3:0], 'h0010 + op, '0, STATUS_OPCODE, value, unused);
      check_register(ADDR_CAPABILITY, {16'h0, cycles_per_sample[7:0], multipliers[7:0]}, "CAPABILITY after an unknown opcode");
    end
    check_register(ADDR_MATRIX + 5, shadow.read(ADDR_MATRIX + 5), "MATRIX after bad commands");

    // Back-to-back packets without waiting for the responses
    pipelined_commands();

    // Refused writes while an apply is pending
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    check_pending();
    for (address = 'h100; address < 'h148; address += 5) begin
      if (is_coefficient(address)) begin
        write_coefficient(address, 32'h0000_7531);
        check_register(address, shadow.read(address), "coefficient refused while pending");
      end
    end
    apply_coefficients();
    write_weight(9, 4321, 0);
    check_slot(9, 0);
    check_pending();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    check_regulator();
    cancel_apply();
    write_coefficient(ADDR_FIR_TAP + 2, 32'h0000_0777);
    check_register(ADDR_FIR_TAP + 2, 32'h0000_0777, "FIR_TAP_2 after the apply");

    // With the pickups held in reset no turn flag arrives, so the apply stays pending until CANCEL
    $display("%0.3f ns: apply with rst_bx_n held", $realtime);
    wait_position(200);
    assert_bx_reset();
    write_coefficient(ADDR_KP + 2, 32'h0000_0bad);
    write_coefficient(ADDR_REG_GAIN + 1, 32'h0000_0321);
    apply_coefficients();
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    expect_command(OP_WRITE, ADDR_FIR_TAP, 32'h0000_0111, STATUS_REFUSED, value, unused);
    cancel_apply();
    check_pending();
    write_coefficient(ADDR_FIR_TAP, 32'h0000_0111);
    check_register(ADDR_FIR_TAP, 32'h0000_0111, "FIR_TAP_0 after CANCEL");
    @(negedge clk_bx);
    release_bx_reset();
    #(1500.0);
    check_status(32'h4, 32'h0, "pickup crossing running after rst_bx_n");
    wait_turn(source_turn + 1);
    wait_position(150);
    check_pending();
    check_regulator();
    backpressure_percent = 0;
    drain(4000.0);
    final_checks(1);
  endtask

  // Core reset in mid-turn: the pickup counts around its release, and the filter taps after it
  task automatic test_reset_release();
    time_limit = 300000.0;
    short_turns();
    beam_mode = BEAM_FULL;
    cavity_on = 0;
    bring_up(600);
    load_coefficients("tests/cases/coefficients_base.mem");
    apply_coefficients();
    wait_turn(2);
    count_clear_release();
    wait_clear();
    wait_turn(source_turn + 1);
    count_clear_pulse();
    wait_clear();
    filter_after_reset();
    drain(4000.0);
    final_checks(0);
  endtask

  // Sequence errors captured from one time and before another
  function automatic int errors_since(realtime since, realtime limit);
    int count;
    count = 0;
    foreach (error_times[n]) if (error_times[n] >= since && error_times[n] < limit) count++;
    return count;
  endfunction

  // The pickup side sees the core's release through its own two-stage synchroniser, so a sequence error captured
  // before the second clk_bx edge after the core's own release is not counted, and one captured from it on is.
  // A slot number repeated across the release makes every capture an error.
  task automatic count_clear_release();
    realtime released;
    realtime counted_from;
    realtime distance;
    logic [31:0] errors;
    int counted;
    int uncounted;
    wait_position(60);
    assert_core_reset();
    #(600.0);
    repeat (16) script.push_back({15'h0, 1'b0, 16'd77});

    // Release after a clk_core edge whose second successor, the core's own release, lies 2 ns or more from every
    // clk_bx edge
    do begin
      @(posedge clk_core);
      distance = $realtime + 2 * core_period - bx_edge_time;
      distance = distance - bx_period * $floor(distance / bx_period);
    end while (distance < 2.0 || distance > bx_period - 2.0);
    #(0.5);
    release_core_reset();
    released = $realtime;
    repeat (2) @(posedge clk_core);
    repeat (2) @(posedge clk_bx);
    counted_from = $realtime;
    while (script.size() > 0) @(posedge clk_bx);
    #(1000.0);

    // Count the errors on either side of the second clk_bx edge
    read_register(ADDR_SEQUENCE_ERRORS, errors);
    counted = errors_since(counted_from, $realtime);
    uncounted = errors_since(released, counted_from);
    $display("%0.3f ns: %0d sequence errors captured after the rst_core_n release and before the second clk_bx edge after the core's release at %0.3f ns, %0d from it on, SEQUENCE_ERRORS reads %0d",
             $realtime, uncounted, counted_from, counted, errors);
    if (uncounted == 0) fail("no sequence error captured between the rst_core_n release and the second clk_bx edge after the core's release");
    if (errors !== counted)
      fail($sformatf("SEQUENCE_ERRORS reads %0d after the rst_core_n release, expected the %0d errors captured from the second clk_bx edge after the core's release on",
                     errors, counted));
  endtask

  // A core reset pulse that starts and ends between two clk_bx edges clears the pickup counts at once, so that
  // no count from before the pulse reaches the core after it. The count left must not be a multiple of sixteen.
  task automatic count_clear_pulse();
    realtime counted_from;
    logic [31:0] errors;
    int counted;
    wait_position(40);
    read_register(ADDR_SEQUENCE_ERRORS, errors);
    if (errors[3:0] == 4'h0) begin
      script.push_back({15'h0, 1'b0, 16'd77});
      #(1000.0);
      read_register(ADDR_SEQUENCE_ERRORS, errors);
    end
    $display("%0.3f ns: SEQUENCE_ERRORS reads %0d before a short rst_core_n pulse", $realtime, errors);
    if (errors[3:0] == 4'h0) undecided("sequence error count a multiple of sixteen before the rst_core_n pulse");

    // Pulse 1 ns after a clk_bx edge whose next clk_core edge comes 2 to 4 ns after it, so that the core's own
    // reset ends well before the next clk_bx edge
    do @(posedge clk_bx);
    while (!(core_edge_time + core_period - $realtime > 2.0 && core_edge_time + core_period - $realtime < 4.0));
    #(1.0);
    assert_core_reset();
    #(0.5);
    release_core_reset();
    repeat (2) @(posedge clk_bx);
    counted_from = $realtime;
    #(1000.0);
    read_register(ADDR_SEQUENCE_ERRORS, errors);
    counted = errors_since(counted_from, $realtime);
    $display("%0.3f ns: SEQUENCE_ERRORS reads %0d after the rst_core_n pulse, %0d errors captured since", $realtime,
             errors, counted);
    if (errors !== counted)
      fail($sformatf("SEQUENCE_ERRORS reads %0d after a 0.5 ns rst_core_n pulse, expected the %0d errors captured since",
                     errors, counted));
  endtask

  // After a core reset the active filter taps are zero until an apply switches them. A CANCEL that lands after the
  // marked entry has passed the pickup combination and before it reaches the turn filter switches the tilt group
  // alone, and the turn sums then show the taps that the reset left. Each turn moves the CANCEL one clk_core cycle
  // later, until the tilt group switches.
  localparam int CANCEL_START = 6;

  task automatic filter_after_reset();
    logic [3:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] sum;
    int slot;
    int weight;
    int ahead;
    longint at;
    realtime applied;
    realtime capture;
    int history [3];
    int old_sample;
    int new_sample;
    int stored;
    int old_sum;
    int new_sum;
    bit tilt_switched;
    string outcome;
    slot = 5;
    weight = 12288;
    beam_mode = BEAM_SINGLE;
    beam_slot = slot;
    watch_slot = slot;
    wait_position(200);
    write_weight(slot, weight, 0);
    write_coefficient(ADDR_TILT_GAIN_A, 32'h0000_4000);
    write_coefficient(ADDR_TILT_GAIN_B, 32'h0000_1000);
    for (int k = 0; k < 4; k++) write_coefficient(ADDR_FIR_TAP + k, 32'h0000_2000 >> k);
    tilt_switched = 0;
    for (int trial = 0; trial < 10 && !tilt_switched; trial++) begin
      wait_position(200);
      history = '{model.history_1[slot], model.history_2[slot], model.history_3[slot]};
      command(OP_APPLY, 0, '0, status, low, high);
      if (status !== STATUS_DONE) fail($sformatf("APPLY before CANCEL trial %0d: status %0d", trial, status));
      applied = $realtime;

      // Time the CANCEL from the clk_core edge that first sees the turn-start entry written
      wait (last_turn_time > applied);
      capture = last_turn_time;
      ahead = int'($floor((capture + bx_period - core_edge_time) / core_period)) + 1;
      at = core_cycle + ahead + CANCEL_START + trial;
      command(OP_CANCEL, 0, '0, status, low, high, at);
      if (status !== STATUS_DONE) fail($sformatf("CANCEL trial %0d: status %0d", trial, status));

      // The slot's new history shows whether the tilt group switched
      wait_position(100);
      command(OP_READ_SLOT, slot, '0, status, low, high);
      stored = int'($signed(low[15:0]));
      old_sample = model.tilt_of(watch_pins[0], watch_pins[1], watch_pins[2], watch_pins[3]);
      new_sample = cfb_model_pkg::tilt_sample(shadow.tilt_gain_a, shadow.tilt_gain_b,
                                              tilt_ratio(watch_pins[0], watch_pins[1]),
                                              tilt_ratio(watch_pins[2], watch_pins[3]));
      if (old_sample == new_sample) undecided($sformatf("slot %0d gives one tilt sample with either tilt group", slot));
      outcome = (stored == new_sample) ? "the tilt group switched" : "no group switched";
      $display("%0.3f ns: CANCEL %0d cycles after the turn-start entry was seen, slot %0d stores %0d, %s", $realtime,
               CANCEL_START + trial, slot, stored, outcome);
      if (status !== STATUS_DONE || (stored != old_sample && stored != new_sample)) begin
        fail($sformatf("READ_SLOT %0d after CANCEL trial %0d: status %0d x1 %0d, expected %0d with the old tilt group or %0d with the new one",
                       slot, trial, status, stored, old_sample, new_sample));
        break;
      end
      tilt_switched = (stored == new_sample);
    end
    if (!tilt_switched) begin
      fail("the CANCEL sweep never let the tilt group switch");
      return;
    end

    // The turn sum of that turn shows which taps weighted the slot
    model.tilt.take_group(shadow, GROUP_TILT);
    model.history_1[slot] = new_sample;
    wait_turn(source_turn + 1);
    wait_position(50);
    read_register(ADDR_TURN_SUM, sum);
    old_sum = weighted(fir_estimate(model.filter.fir_tap[0], model.filter.fir_tap[1], model.filter.fir_tap[2],
                                    model.filter.fir_tap[3], new_sample, history[0], history[1], history[2]), weight);
    new_sum = weighted(fir_estimate(shadow.fir_tap[0], shadow.fir_tap[1], shadow.fir_tap[2], shadow.fir_tap[3],
                                    new_sample, history[0], history[1], history[2]), weight);
    $display("%0.3f ns: TURN_SUM reads %0d, %0d with the filter taps that the reset left and %0d with the new ones",
             $realtime, $signed(sum), old_sum, new_sum);
    if ($signed(sum) == new_sum) begin
      fail("the CANCEL sweep passed the turn filter switch without meeting the window after the tilt switch");
      model.filter.take_group(shadow, GROUP_FILTER);
    end else if ($signed(sum) != old_sum) begin
      fail($sformatf("TURN_SUM reads %0d after the tilt group switched alone, expected %0d with the filter taps zero since the rst_core_n",
                     $signed(sum), old_sum));
    end
    model.turn_sum = longint'($signed(sum));
    turn_sum_choices.delete();
    turn_sum_choices.push_back(model.turn_sum);
    check_pending();

    // Fill the slot's whole history under the taps that the reset left, and hold each turn sum to the model
    for (int turn = 0; turn < 3; turn++) begin
      wait_turn(source_turn + 1);
      wait_position(150);
      check_slot(slot, 0);
      check_regulator();
    end
    beam_mode = BEAM_OFF;
  endtask

  // Sequence errors at consecutive clk_bx edges while clk_core runs slower than clk_bx, so that the count moves
  // by two within one clk_core cycle
  task automatic test_slow_core();
    logic [31:0] errors_start;
    logic [31:0] errors_end;
    realtime nominal;
    realtime start;
    realtime stop;
    longint first_cycle;
    int expected;
    time_limit = 200000.0;
    beam_mode = BEAM_OFF;
    cavity_on = 0;
    bring_up(300);
    #(2000.0);
    read_register(ADDR_SEQUENCE_ERRORS, errors_start);

    // Slow clk_core to 25 MHz and repeat one slot number for twelve clk_bx cycles
    nominal = core_period;
    core_period = 40.0;
    #(200.0);
    start = $realtime;
    first_cycle = core_cycle;
    repeat (12) script.push_back({15'h0, 1'b0, 16'd77});
    while (script.size() > 0) @(posedge clk_bx);
    @(posedge clk_bx);
    stop = $realtime;
    expected = errors_since(start, stop + 1.0);
    $display("%0.3f ns: %0d sequence errors in %0d clk_core cycles of %0.1f ns", $realtime, expected,
             core_cycle - first_cycle, core_period);
    if (expected <= core_cycle - first_cycle + 1) fail("no clk_core cycle met two sequence errors");
    #(400.0);
    core_period = nominal;
    #(1000.0);
    read_register(ADDR_SEQUENCE_ERRORS, errors_end);
    $display("%0.3f ns: SEQUENCE_ERRORS rose from %0d to %0d", $realtime, errors_start, errors_end);
    if (errors_end - errors_start !== expected)
      fail($sformatf("SEQUENCE_ERRORS rose by %0d over %0d sequence errors with clk_core at 25 MHz", errors_end - errors_start, expected));
    drain(2000.0);
    final_checks(1);
  endtask

  // Several packets sent back to back, responses collected afterwards
  task automatic pipelined_commands();
    logic [31:0] words [$];
    logic [31:0] expected [$];
    logic [31:0] word;
    bit ok;
    server_hold = 1;
    while (server_busy || request_queue.size() > 0) @(posedge clk_core);
    words = '{{OP_READ, 12'h0, 16'h0100}, {OP_WRITE, 12'h0, 16'h0104}, 32'h0000_0123,
              {OP_READ, 12'h0, 16'h0104}, {4'h9, 12'h0, 16'h0042}, {OP_READ, 12'h0, 16'h0017},
              {OP_READ_SLOT, 12'h0, 16'd3000}, {OP_READ, 12'h0, 16'h0000}};
    expected = '{{OP_READ, 4'h0, 8'h0, 16'h0100}, shadow.read('h100),
                 {OP_WRITE, 4'h0, 8'h0, 16'h0104},
                 {OP_READ, 4'h0, 8'h0, 16'h0104}, 32'h0000_0123,
                 {4'h9, 4'h3, 8'h0, 16'h0042},
                 {OP_READ, 4'h2, 8'h0, 16'h0017},
                 {OP_READ_SLOT, 4'h0, 8'h0, 16'd3000}, model.entry_low(3000), model.entry_high(3000),
                 {OP_READ, 4'h0, 8'h0, 16'h0000}, {16'h0, cycles_per_sample[7:0], multipliers[7:0]}};
    if (model.apply_pending()) undecided("pipelined commands while an apply is pending");
    @(posedge clk_core);
    #(1.0);

    // Hold the data word of the write back for a few cycles
    foreach (words[n]) begin
      if (n == 2) begin
        repeat (3) @(posedge clk_core);
        #(1.0);
      end
      put_word(words[n]);
    end
    foreach (expected[n]) begin
      take_word(word, ok);
      if (!ok) begin
        fail($sformatf("pipelined commands: response word %0d missing", n));
        break;
      end
      if (word !== expected[n]) fail($sformatf("pipelined commands: word %0d is %08h, expected %08h", n, word, expected[n]));
    end
    shadow.write('h104, 32'h0000_0123);
    server_hold = 0;
  endtask

  initial begin
    model = new();
    receiver = new();
    shadow = new();
    drive_check = new();
    processed_track = new("SLOTS_PROCESSED");
    dropped_track = new("SLOTS_DROPPED");
    accounted_track = new("valid slots presented");
    sequence_track = new("SEQUENCE_ERRORS");
    turns_track = new("TURNS");
    pickup_random = new(32'h2F6E_1A03);
    cavity_random = new(32'h51C3_9B77);
    command_random = new(32'h0DD5_4E21);
    error_count = 0;
    bench_errors = 0;
    drive_errors = 0;
    verbose = $test$plusargs("verbose");
    core_period = 9.615;
    bx_period = 24.95;
    cav_period = 19.96;
    time_limit = 0;
    pickup_saturated = 0;
    cavity_saturated = 0;
    multipliers = 40;
    cycles_per_sample = 2;
    clocks_run = 0;
    settings_done = 0;
    core_cycle = 0;
    core_assert_time = -1.0e9;
    core_release_time = 1.0e12;
    core_release_cycle = 0;
    ready_watch = 0;
    cav_release_time = 0;
    core_reset_mark = 0;
    source_number = 0;
    source_turn = 0;
    jump_from = -1;
    jump_to = 0;
    beam_mode = BEAM_OFF;
    beam_slot = 0;
    beam_first_turn = 0;
    beam_last_turn = 1 << 30;
    tilt_bias = 250;
    bx_edges = -1;
    bx_lost_allowed = 0;
    bx_edge_time = 0;
    watch_slot = -1;
    restart_error = 1;
    valid_presented = 0;
    last_turn_time = -1.0e9;
    turn_sum_choices.push_back(0);
    for (int s = 0; s < SLOTS; s++) last_capture[s] = -1.0e9;
    weight_race_ok = 0;
    weight_races = 0;
    cav_edges = -1;
    cavity_on = 1;
    cavity_gap_percent = 0;
    samples_presented = 0;
    worst_latency_before_reset = -1.0;
    shortest_latency_before_reset = 1.0e9;
    samples_since_core = 0;
    first_sample_since_core = -1.0;
    first_drive_since_core = -1.0;
    foreach (phase_bins[n]) phase_bins[n] = 0;
    held_i = '0;
    held_q = '0;
    drive_words = 0;
    drive_clears = 0;
    first_drive_after_release = -1;
    refused_start = 0;
    backpressure_percent = 0;
    requests_issued = 0;
    requests_done = 0;
    server_hold = 0;
    server_busy = 0;
    commands_done = 0;
    traffic_on = 0;
    traffic_running = 0;
    weight_writes = 0;
    slot_checks = 0;
    slot_reads_old = 0;
    slot_reads_new = 0;
    last_rsp_valid = 0;
    last_rsp_ready = 0;
    last_rsp_data = '0;

    rst_core_n = 0;
    rst_bx_n = 0;
    rst_cav_n = 0;
    pu_valid = 0;
    pu_slot = '0;
    pu_diff_a = '0;
    pu_sum_a = '0;
    pu_diff_b = '0;
    pu_sum_b = '0;
    cav_valid = 0;
    cav_i = '0;
    cav_q = '0;
    cmd_valid = 0;
    cmd_data = '0;
    rsp_ready = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period)) ;
    $display("test %s, clk_core period %0.3f ns", test_name, core_period);
    if (!(test_name inside {"workload", "saturate", "reset_core", "reset_bx", "reset_cav", "reset_full", "sequence",
                            "apply", "memory", "commands", "reset_release", "slow_core"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    settings_done = 1;
  end

  // Each test runs in a process of its own
  initial begin
    wait (settings_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "saturate") begin
      test_saturate();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "reset_bx") begin
      test_reset_bx();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "reset_cav") begin
      test_reset_cav();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "reset_full") begin
      test_reset_full();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "sequence") begin
      test_sequence();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "apply") begin
      test_apply();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "memory") begin
      test_memory();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "commands") begin
      test_commands();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "reset_release") begin
      test_reset_release();
      finish_run();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "slow_core") begin
      test_slow_core();
      finish_run();
    end
  end

endmodule
