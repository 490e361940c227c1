// Amakihi-CFB testbench support

package cfb_tb_pkg;
  import cfb_model_pkg::*;

  localparam logic [3:0] OP_WRITE        = 4'h1;
  localparam logic [3:0] OP_READ         = 4'h2;
  localparam logic [3:0] OP_WRITE_WEIGHT = 4'h3;
  localparam logic [3:0] OP_READ_SLOT    = 4'h4;
  localparam logic [3:0] OP_APPLY        = 4'h5;
  localparam logic [3:0] OP_CANCEL       = 4'h6;

  localparam logic [3:0] STATUS_DONE    = 4'h0;
  localparam logic [3:0] STATUS_REFUSED = 4'h1;
  localparam logic [3:0] STATUS_ADDRESS = 4'h2;
  localparam logic [3:0] STATUS_OPCODE  = 4'h3;

  // Words a packet takes in, and data words its response carries when done
  function automatic int words_in(logic [3:0] opcode);
    return (opcode == OP_WRITE || opcode == OP_WRITE_WEIGHT) ? 2 : 1;
  endfunction

  function automatic int words_out(logic [3:0] opcode);
    if (opcode == OP_READ) return 1;
    if (opcode == OP_READ_SLOT) return 2;
    return 0;
  endfunction

  // Repeatable generator, so that both simulators see the same stimulus
  class cfb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(longint'(next()) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Counter bounds over time: low and high cumulative values after each event
  class cfb_counter_track;
    string name;
    realtime times[$];
    longint low[$];
    longint high[$];
    longint now_low;
    longint now_high;

    function new(string counter_name);
      name = counter_name;
      reset(0);
    endfunction

    function void reset(realtime at);
      times.delete();
      low.delete();
      high.delete();
      now_low = 0;
      now_high = 0;
      times.push_back(at);
      low.push_back(0);
      high.push_back(0);
    endfunction

    function void add(realtime at, int low_step, int high_step);
      if (low_step == 0 && high_step == 0) return;
      now_low += low_step;
      now_high += high_step;
      times.push_back(at);
      low.push_back(now_low);
      high.push_back(now_high);
    endfunction

    // Lowest count by the early time and highest count by the late time
    function void bounds(realtime early, realtime late, output longint lowest, output longint highest);
      lowest = low[0];
      highest = high[0];
      foreach (times[n]) begin
        if (times[n] <= early) lowest = low[n];
        if (times[n] <= late) highest = high[n];
      end
    endfunction
  endclass

  // Samples just before a reset may be taken without their drive word, or cleared untaken, and samples
  // just after a release may be dropped while the crossings resume
  typedef enum int {
    KIND_NORMAL,
    KIND_PRE,
    KIND_POST
  } sample_kind_t;

  // Around a reset a reading moves from matching to losing to dropping, and after the release from
  // dropping to losing to matching again, so that the samples lost or dropped form one run each
  typedef enum int {
    PHASE_MATCH,
    PHASE_PRE_LOSE,
    PHASE_PRE_DROP,
    PHASE_POST_DROP,
    PHASE_POST_LOSE
  } phase_t;

  // One cavity sample captured at the pins
  class cfb_cavity_sample;
    realtime captured;
    logic [55:0] sample_i;
    logic [55:0] sample_q;
    sample_kind_t kind;
    bit free_drop;
    bit never_taken;
    bit core_reset;
    int counted;
  endclass

  // One reading of how the loop has taken the samples so far
  class cfb_hypothesis;
    cfb_cavity_state state;
    int setpoint;
    int coefficients;
    longint next;
    phase_t phase;
    realtime worst_latency;
    realtime shortest_latency;
    longint taken_low;
    longint taken_high;
    longint lost_low;
    longint lost_high;
    longint dropped_low;
    longint dropped_high;
    realtime setpoint_delay_low;
    realtime setpoint_delay_high;
    realtime coefficient_delay_low;
    realtime coefficient_delay_high;

    function new();
      state = new();
      setpoint = 0;
      coefficients = 0;
      next = 0;
      phase = PHASE_POST_DROP;
      worst_latency = 0;
      shortest_latency = 1.0e9;
      clear_counts();
      setpoint_delay_low = 1.0e9;
      setpoint_delay_high = -1.0e9;
      coefficient_delay_low = 1.0e9;
      coefficient_delay_high = -1.0e9;
    endfunction

    function void clear_counts();
      taken_low = 0;
      taken_high = 0;
      lost_low = 0;
      lost_high = 0;
      dropped_low = 0;
      dropped_high = 0;
    endfunction

    // Two readings with one state: keep the widest counts of both, and the latency of the better one,
    // since either may be what happened
    function void merge(cfb_hypothesis other);
      if (other.taken_low < taken_low) taken_low = other.taken_low;
      if (other.taken_high > taken_high) taken_high = other.taken_high;
      if (other.lost_low < lost_low) lost_low = other.lost_low;
      if (other.lost_high > lost_high) lost_high = other.lost_high;
      if (other.dropped_low < dropped_low) dropped_low = other.dropped_low;
      if (other.dropped_high > dropped_high) dropped_high = other.dropped_high;
      if (other.worst_latency < worst_latency) worst_latency = other.worst_latency;
      if (other.shortest_latency < shortest_latency) shortest_latency = other.shortest_latency;
      if (other.setpoint_delay_low < setpoint_delay_low) setpoint_delay_low = other.setpoint_delay_low;
      if (other.setpoint_delay_high > setpoint_delay_high) setpoint_delay_high = other.setpoint_delay_high;
      if (other.coefficient_delay_low < coefficient_delay_low) coefficient_delay_low = other.coefficient_delay_low;
      if (other.coefficient_delay_high > coefficient_delay_high) coefficient_delay_high = other.coefficient_delay_high;
    endfunction

    function cfb_hypothesis copy();
      cfb_hypothesis result;
      result = new();
      result.state = state.copy();
      result.setpoint = setpoint;
      result.coefficients = coefficients;
      result.next = next;
      result.phase = phase;
      result.worst_latency = worst_latency;
      result.shortest_latency = shortest_latency;
      result.taken_low = taken_low;
      result.taken_high = taken_high;
      result.lost_low = lost_low;
      result.lost_high = lost_high;
      result.dropped_low = dropped_low;
      result.dropped_high = dropped_high;
      result.setpoint_delay_low = setpoint_delay_low;
      result.setpoint_delay_high = setpoint_delay_high;
      result.coefficient_delay_low = coefficient_delay_low;
      result.coefficient_delay_high = coefficient_delay_high;
      return result;
    endfunction

    function string key();
      string text;
      text = $sformatf("%0d/%0d/%0d/%0d", next, setpoint, coefficients, phase);
      for (int j = 0; j < 4; j++)
        text = {text, $sformatf("/%0d/%0d", state.integrator_i[j], state.integrator_q[j])};
      return text;
    endfunction
  endclass

  // Drive check: every drive word must be the model's output for a sample taken in order
  class cfb_drive_checker;
    cfb_cavity_sample samples[$];
    longint base;
    cfb_coefficients coefficient_list[$];
    realtime coefficient_from[$];
    realtime coefficient_latest[$];
    logic [55:0] setpoint_i_list[$];
    logic [55:0] setpoint_q_list[$];
    realtime setpoint_from[$];
    realtime setpoint_latest[$];
    cfb_hypothesis hypotheses[$];
    realtime max_latency;
    int errors;
    int outputs;
    int most_hypotheses;
    int hypothesis_limit;
    string last_error;

    function new();
      cfb_coefficients zero;
      cfb_hypothesis first;
      zero = new();
      base = 0;
      coefficient_list.push_back(zero);
      coefficient_from.push_back(0);
      coefficient_latest.push_back(0);
      setpoint_i_list.push_back('0);
      setpoint_q_list.push_back('0);
      setpoint_from.push_back(0);
      setpoint_latest.push_back(0);
      first = new();
      hypotheses.push_back(first);

      // Match a drive word only within the specification's 300 ns from the pins to the pins
      max_latency = 300;
      errors = 0;
      outputs = 0;
      most_hypotheses = 1;
      hypothesis_limit = 2000;
    endfunction

    function longint sample_count();
      return base + samples.size();
    endfunction

    function cfb_cavity_sample sample_at(longint index);
      int offset;
      offset = int'(index - base);
      return samples[offset];
    endfunction

    function void add_sample(cfb_cavity_sample sample);
      samples.push_back(sample);
    endfunction

    // New cavity coefficients: samples captured after latest must use them, from on may
    function void add_coefficients(cfb_coefficients values, realtime from, realtime latest);
      coefficient_list.push_back(values.copy());
      coefficient_from.push_back(from);
      coefficient_latest.push_back(latest);
    endfunction

    function void add_setpoint(logic [55:0] values_i, logic [55:0] values_q, realtime from, realtime latest);
      int last;
      last = setpoint_i_list.size() - 1;
      if (setpoint_i_list[last] === values_i && setpoint_q_list[last] === values_q) return;
      setpoint_i_list.push_back(values_i);
      setpoint_q_list.push_back(values_q);
      setpoint_from.push_back(from);
      setpoint_latest.push_back(latest);
    endfunction

    // Mark recent samples, for a reset that may lose them
    function void mark_recent(realtime since, bit allow_lose);
      for (int n = samples.size() - 1; n >= 0; n--) begin
        if (samples[n].captured < since) break;
        samples[n].kind = KIND_PRE;
        if (!allow_lose) samples[n].free_drop = 1;
        if (samples[n].counted == 1) samples[n].counted = 2;
      end
    endfunction

    // Choices of setpoint and coefficient index that a sample captured at a time may use
    function void choices(int current, realtime captured, ref realtime from[$], ref realtime latest[$],
                          output int first, output int last);
      first = current;
      while (first + 1 < from.size() && captured > latest[first + 1]) first++;
      last = first;
      if (last + 1 < from.size() && captured >= from[last + 1]) last++;
    endfunction

    function void trim();
      longint lowest;
      lowest = hypotheses[0].next;
      foreach (hypotheses[n]) if (hypotheses[n].next < lowest) lowest = hypotheses[n].next;
      while (base + 64 < lowest && samples.size() > 64) begin
        void'(samples.pop_front());
        base++;
      end
    endfunction

    // Give the expected word of the leading reading, for a report
    function string expectation();
      cfb_hypothesis probe;
      cfb_cavity_sample sample;
      logic [55:0] drive_i;
      logic [55:0] drive_q;
      int sp_first;
      int sp_last;
      int cs_first;
      int cs_last;
      probe = hypotheses[0].copy();
      if (probe.next >= sample_count()) return "no sample left to take";
      sample = sample_at(probe.next);
      choices(probe.setpoint, sample.captured, setpoint_from, setpoint_latest, sp_first, sp_last);
      choices(probe.coefficients, sample.captured, coefficient_from, coefficient_latest, cs_first, cs_last);
      if (sample.core_reset) probe.state.reset();
      probe.state.step(coefficient_list[cs_first], setpoint_i_list[sp_first], setpoint_q_list[sp_first],
                       sample.sample_i, sample.sample_q, drive_i, drive_q);
      return $sformatf("sample %0d captured at %0.3f ns, expected drv_i %014h drv_q %014h (%0d readings)",
                       probe.next, sample.captured, drive_i, drive_q, hypotheses.size());
    endfunction

    // One drive word presented at the pins; returns 0 when no reading explains it.
    // Each reading scans forward over samples it may skip, tries each as the one taken, and branches
    // only where a sample may be taken without its drive word appearing.
    function bit drive(realtime at, logic [55:0] word_i, logic [55:0] word_q);
      cfb_hypothesis work[$];
      cfb_hypothesis found[$];
      cfb_hypothesis item;
      cfb_hypothesis branch;
      cfb_cavity_sample sample;
      cfb_cavity_state base_state;
      cfb_cavity_state after;
      logic [55:0] drive_i;
      logic [55:0] drive_q;
      int seen [string];
      string name;
      int sp_first;
      int sp_last;
      int cs_first;
      int cs_last;
      int steps;
      longint index;
      phase_t phase;
      bit cleared;
      longint dropped_low_add;
      longint dropped_high_add;
      bit may_match;
      bit may_lose;
      bit may_drop;
      outputs++;
      foreach (hypotheses[n]) work.push_back(hypotheses[n]);
      steps = 0;
      while (work.size() > 0) begin
        item = work.pop_front();
        index = item.next;
        phase = item.phase;
        base_state = item.state;
        cleared = 0;
        dropped_low_add = 0;
        dropped_high_add = 0;
        while (index < sample_count()) begin
          steps++;
          if (steps > 400000) break;
          sample = sample_at(index);
          if (sample.captured >= at) break;
          if (sample.kind == KIND_POST && phase inside {PHASE_MATCH, PHASE_PRE_LOSE, PHASE_PRE_DROP})
            phase = PHASE_POST_DROP;
          if (sample.core_reset) begin
            base_state = new();
            cleared = 1;
            dropped_low_add = 0;
            dropped_high_add = 0;
          end
          choices(item.setpoint, sample.captured, setpoint_from, setpoint_latest, sp_first, sp_last);
          choices(item.coefficients, sample.captured, coefficient_from, coefficient_latest, cs_first, cs_last);
          may_match = (at - sample.captured <= max_latency) && !sample.never_taken;
          if (sample.kind == KIND_PRE) may_match = may_match && phase == PHASE_MATCH;
          else may_match = may_match && phase inside {PHASE_MATCH, PHASE_POST_DROP, PHASE_POST_LOSE};
          may_lose = !sample.never_taken &&
                     ((sample.kind == KIND_PRE && !sample.free_drop && phase inside {PHASE_MATCH, PHASE_PRE_LOSE}) ||
                      (sample.kind == KIND_POST && phase inside {PHASE_POST_DROP, PHASE_POST_LOSE}));
          if (may_match || may_lose) begin
            for (int sp = sp_first; sp <= sp_last; sp++) begin
              for (int cs = cs_first; cs <= cs_last; cs++) begin
                after = base_state.copy();
                after.step(coefficient_list[cs], setpoint_i_list[sp], setpoint_q_list[sp],
                           sample.sample_i, sample.sample_q, drive_i, drive_q);
                if ((may_match && drive_i === word_i && drive_q === word_q) || may_lose) begin
                  branch = item.copy();
                  if (cleared) branch.clear_counts();
                  branch.dropped_low += dropped_low_add;
                  branch.dropped_high += dropped_high_add;
                  branch.state = after;
                  branch.next = index + 1;
                  branch.taken_low++;
                  branch.taken_high++;
                  if (sp > item.setpoint && sp == sp_last && sp_last > sp_first) begin
                    if (sample.captured - setpoint_from[sp] < branch.setpoint_delay_low)
                      branch.setpoint_delay_low = sample.captured - setpoint_from[sp];
                    if (sample.captured - setpoint_from[sp] > branch.setpoint_delay_high)
                      branch.setpoint_delay_high = sample.captured - setpoint_from[sp];
                  end
                  if (cs > item.coefficients && cs == cs_last && cs_last > cs_first) begin
                    if (sample.captured - coefficient_from[cs] < branch.coefficient_delay_low)
                      branch.coefficient_delay_low = sample.captured - coefficient_from[cs];
                    if (sample.captured - coefficient_from[cs] > branch.coefficient_delay_high)
                      branch.coefficient_delay_high = sample.captured - coefficient_from[cs];
                  end
                  branch.setpoint = sp;
                  branch.coefficients = cs;
                  if (may_match && drive_i === word_i && drive_q === word_q) begin
                    branch.phase = PHASE_MATCH;
                    if (at - sample.captured > branch.worst_latency) branch.worst_latency = at - sample.captured;
                    if (at - sample.captured < branch.shortest_latency) branch.shortest_latency = at - sample.captured;
                    found.push_back(branch);
                  end
                  if (may_lose) begin
                    if (found.size() > 0 && found[found.size() - 1] == branch) branch = branch.copy();
                    branch.phase = (sample.kind == KIND_PRE) ? PHASE_PRE_LOSE : PHASE_POST_LOSE;
                    branch.lost_low++;
                    branch.lost_high++;
                    work.push_back(branch);
                  end
                end
              end
            end
          end
          may_drop = sample.free_drop ||
                     (sample.kind == KIND_PRE && phase inside {PHASE_MATCH, PHASE_PRE_LOSE, PHASE_PRE_DROP}) ||
                     (sample.kind == KIND_POST && phase == PHASE_POST_DROP);
          if (!may_drop) break;
          if (!sample.free_drop && sample.kind == KIND_PRE) phase = PHASE_PRE_DROP;
          if (sample.counted == 1) dropped_low_add++;
          if (sample.counted != 0) dropped_high_add++;
          index++;
        end
      end
      if (steps > 400000) begin
        errors++;
        last_error = $sformatf("drive check at %0.3f ns gave up after %0d steps", at, steps);
        return 0;
      end
      if (found.size() == 0) begin
        errors++;
        last_error = $sformatf("drive word at %0.3f ns drv_i %014h drv_q %014h matches no sample: %s",
                               at, word_i, word_q, expectation());
        return 0;
      end
      hypotheses.delete();
      foreach (found[n]) begin
        name = (found.size() > 1) ? found[n].key() : "";
        if (!seen.exists(name)) begin
          seen[name] = hypotheses.size();
          hypotheses.push_back(found[n]);
        end else begin
          hypotheses[seen[name]].merge(found[n]);
        end
      end
      if (hypotheses.size() > most_hypotheses) most_hypotheses = hypotheses.size();
      if (hypotheses.size() > hypothesis_limit) begin
        errors++;
        last_error = $sformatf("drive check at %0.3f ns cannot decide among %0d readings", at, hypotheses.size());
        while (hypotheses.size() > hypothesis_limit) void'(hypotheses.pop_back());
        return 0;
      end
      trim();
      return 1;
    endfunction

    // Keep going after a mismatch: take the leading reading's next sample as given
    function void skip_one();
      cfb_hypothesis item;
      cfb_cavity_sample sample;
      logic [55:0] drive_i;
      logic [55:0] drive_q;
      int sp_first;
      int sp_last;
      int cs_first;
      int cs_last;
      item = hypotheses[0];
      hypotheses.delete();
      if (item.next < sample_count()) begin
        sample = sample_at(item.next);
        if (sample.core_reset) item.state.reset();
        choices(item.setpoint, sample.captured, setpoint_from, setpoint_latest, sp_first, sp_last);
        choices(item.coefficients, sample.captured, coefficient_from, coefficient_latest, cs_first, cs_last);
        item.state.step(coefficient_list[cs_first], setpoint_i_list[sp_first], setpoint_q_list[sp_first],
                        sample.sample_i, sample.sample_q, drive_i, drive_q);
        item.setpoint = sp_first;
        item.coefficients = cs_first;
        item.next++;
        item.phase = PHASE_MATCH;
      end
      hypotheses.push_back(item);
    endfunction

    // Samples that must still give a drive word
    function longint missing();
      longint count;
      longint fewest;
      fewest = -1;
      foreach (hypotheses[n]) begin
        count = 0;
        for (longint index = hypotheses[n].next; index < sample_count(); index++) begin
          cfb_cavity_sample sample;
          sample = sample_at(index);
          if (sample.kind == KIND_NORMAL && !sample.free_drop) count++;
        end
        if (fewest < 0 || count < fewest) fewest = count;
      end
      return fewest;
    endfunction

    // Measure latency afresh from now on
    function void restart_latency();
      foreach (hypotheses[n]) begin
        hypotheses[n].worst_latency = 0;
        hypotheses[n].shortest_latency = 1.0e9;
      end
    endfunction

    function realtime shortest_latency();
      realtime shortest;
      shortest = hypotheses[0].shortest_latency;
      foreach (hypotheses[n]) if (hypotheses[n].shortest_latency < shortest) shortest = hypotheses[n].shortest_latency;
      return shortest;
    endfunction

    // Worst latency of the reading that explains the drive words with the least
    function realtime worst_latency();
      realtime worst;
      worst = hypotheses[0].worst_latency;
      foreach (hypotheses[n]) if (hypotheses[n].worst_latency < worst) worst = hypotheses[n].worst_latency;
      return worst;
    endfunction
  endclass

endpackage
