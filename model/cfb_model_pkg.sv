// Amakihi-CFB reference model

package cfb_model_pkg;

  localparam int SLOTS = 3564;
  localparam int BANKS = 7;

  // Status and counter registers
  localparam int ADDR_CAPABILITY       = 'h000;
  localparam int ADDR_STATUS           = 'h001;
  localparam int ADDR_SLOTS_PROCESSED  = 'h010;
  localparam int ADDR_SLOTS_DROPPED    = 'h011;
  localparam int ADDR_SEQUENCE_ERRORS  = 'h012;
  localparam int ADDR_TURNS            = 'h013;
  localparam int ADDR_CAVITY_TAKEN     = 'h014;
  localparam int ADDR_CAVITY_DROPPED   = 'h015;
  localparam int ADDR_DRIVE_REFUSED    = 'h016;
  localparam int ADDR_SETPOINT         = 'h018;
  localparam int ADDR_PHASE_CORRECTION = 'h01C;
  localparam int ADDR_TURN_SUM         = 'h020;

  // Coefficient registers
  localparam int ADDR_TILT_GAIN_A = 'h100;
  localparam int ADDR_TILT_GAIN_B = 'h101;
  localparam int ADDR_FIR_TAP     = 'h104;
  localparam int ADDR_REG_GAIN    = 'h108;
  localparam int ADDR_PHASE_BASE  = 'h10C;
  localparam int ADDR_AMPLITUDE   = 'h110;
  localparam int ADDR_MATRIX      = 'h120;
  localparam int ADDR_KP          = 'h140;
  localparam int ADDR_KI          = 'h144;

  typedef enum int {
    GROUP_NONE,
    GROUP_TILT,
    GROUP_FILTER,
    GROUP_REGULATOR,
    GROUP_MATRIX,
    GROUP_PI
  } group_t;

  // Fixed-point helpers
  function automatic longint saturate(longint value, int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint span;
    longint result;
    span = longint'(1) <<< bits;
    result = value & (span - 1);
    if (result >= (span >>> 1)) result = result - span;
    return result;
  endfunction

  function automatic int field14(logic [55:0] bus, int k);
    logic [13:0] raw;
    raw = bus[14*k +: 14];
    return int'($signed(raw));
  endfunction

  function automatic logic [55:0] put14(logic [55:0] bus, int k, int value);
    logic [55:0] result;
    logic [13:0] raw;
    result = bus;
    raw = value[13:0];
    result[14*k +: 14] = raw;
    return result;
  endfunction

  // Tilt former
  function automatic int tilt_ratio(int diff, int sum);
    longint magnitude;
    longint quotient;
    if (sum == 0) return 0;
    magnitude = (diff < 0) ? -longint'(diff) : longint'(diff);
    if (magnitude >= 2 * longint'(sum))
      quotient = 32767;
    else
      quotient = (magnitude <<< 14) / longint'(sum);
    return (diff < 0) ? -int'(quotient) : int'(quotient);
  endfunction

  function automatic int tilt_sample(int gain_a, int gain_b, int ratio_a, int ratio_b);
    longint total;
    total = longint'(gain_a) * ratio_a + longint'(gain_b) * ratio_b;
    return int'(saturate(total >>> 14, 16));
  endfunction

  // Turn filter
  function automatic int fir_estimate(int tap0, int tap1, int tap2, int tap3,
                                      int x0, int x1, int x2, int x3);
    longint total;
    total = longint'(tap0) * x0 + longint'(tap1) * x1 + longint'(tap2) * x2 + longint'(tap3) * x3;
    return int'(saturate(total >>> 14, 16));
  endfunction

  function automatic int weighted(int estimate, int weight);
    return int'(saturate((longint'(estimate) * weight) >>> 14, 16));
  endfunction

  // Crab regulator
  function automatic int phase_correction(int correction, int gain, longint turn_sum);
    longint step;
    step = (longint'(gain) * turn_sum) >>> 20;
    return int'(saturate(correction + step, 16));
  endfunction

  function automatic int phase_of(int base, int correction);
    return (base + correction) & 'hFFFF;
  endfunction

  function automatic int cordic_angle(int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void cordic(int amplitude, int phase, output int out_i, output int out_q);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    if (phase >= 16384 && phase < 49152) begin
      x = -longint'(amplitude);
      z = wrap(phase - 32768, 16);
    end else begin
      x = amplitude;
      z = wrap(phase, 16);
    end
    y = 0;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = wrap(z - cordic_angle(i), 16);
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = wrap(z + cordic_angle(i), 16);
      end
      x = wrap(next_x, 18);
      y = wrap(next_y, 18);
    end
    out_i = int'(saturate(x, 14));
    out_q = int'(saturate(y, 14));
  endfunction

  // Coefficient set with the register map
  class cfb_coefficients;
    int tilt_gain_a;
    int tilt_gain_b;
    int fir_tap[4];
    int reg_gain[4];
    int phase_base[4];
    int amplitude[4];
    int matrix_re[4][4];
    int matrix_im[4][4];
    int kp[4];
    int ki[4];

    function new();
      clear();
    endfunction

    function void clear();
      tilt_gain_a = 0;
      tilt_gain_b = 0;
      for (int k = 0; k < 4; k++) begin
        fir_tap[k] = 0;
        reg_gain[k] = 0;
        phase_base[k] = 0;
        amplitude[k] = 0;
        kp[k] = 0;
        ki[k] = 0;
        for (int j = 0; j < 4; j++) begin
          matrix_re[k][j] = 0;
          matrix_im[k][j] = 0;
        end
      end
    endfunction

    function cfb_coefficients copy();
      cfb_coefficients result;
      result = new();
      result.take_group(this, GROUP_TILT);
      result.take_group(this, GROUP_FILTER);
      result.take_group(this, GROUP_REGULATOR);
      result.take_group(this, GROUP_MATRIX);
      result.take_group(this, GROUP_PI);
      return result;
    endfunction

    function void take_group(cfb_coefficients source, group_t group);
      case (group)
        GROUP_TILT: begin
          tilt_gain_a = source.tilt_gain_a;
          tilt_gain_b = source.tilt_gain_b;
        end
        GROUP_FILTER: begin
          for (int k = 0; k < 4; k++) fir_tap[k] = source.fir_tap[k];
        end
        GROUP_REGULATOR: begin
          for (int k = 0; k < 4; k++) begin
            reg_gain[k] = source.reg_gain[k];
            phase_base[k] = source.phase_base[k];
            amplitude[k] = source.amplitude[k];
          end
        end
        GROUP_MATRIX: begin
          for (int j = 0; j < 4; j++)
            for (int k = 0; k < 4; k++) begin
              matrix_re[j][k] = source.matrix_re[j][k];
              matrix_im[j][k] = source.matrix_im[j][k];
            end
        end
        GROUP_PI: begin
          for (int j = 0; j < 4; j++) begin
            kp[j] = source.kp[j];
            ki[j] = source.ki[j];
          end
        end
        default: ;
      endcase
    endfunction

    function bit equal_to(cfb_coefficients other);
      if (tilt_gain_a != other.tilt_gain_a || tilt_gain_b != other.tilt_gain_b) return 0;
      for (int k = 0; k < 4; k++) begin
        if (fir_tap[k] != other.fir_tap[k] || reg_gain[k] != other.reg_gain[k]) return 0;
        if (phase_base[k] != other.phase_base[k] || amplitude[k] != other.amplitude[k]) return 0;
        if (kp[k] != other.kp[k] || ki[k] != other.ki[k]) return 0;
        for (int j = 0; j < 4; j++)
          if (matrix_re[k][j] != other.matrix_re[k][j] || matrix_im[k][j] != other.matrix_im[k][j]) return 0;
      end
      return 1;
    endfunction

    // Decode one coefficient address; group is GROUP_NONE when there is no such coefficient
    static function group_t group_of(int address);
      if (address == ADDR_TILT_GAIN_A || address == ADDR_TILT_GAIN_B) return GROUP_TILT;
      if (address >= ADDR_FIR_TAP && address < ADDR_FIR_TAP + 4) return GROUP_FILTER;
      if (address >= ADDR_REG_GAIN && address < ADDR_AMPLITUDE + 4) return GROUP_REGULATOR;
      if (address >= ADDR_MATRIX && address < ADDR_MATRIX + 32) return GROUP_MATRIX;
      if (address >= ADDR_KP && address < ADDR_KI + 4) return GROUP_PI;
      return GROUP_NONE;
    endfunction

    function void write(int address, logic [31:0] data);
      int value;
      int index;
      value = int'($signed(data[15:0]));
      if (address == ADDR_TILT_GAIN_A) tilt_gain_a = value;
      else if (address == ADDR_TILT_GAIN_B) tilt_gain_b = value;
      else if (address >= ADDR_FIR_TAP && address < ADDR_FIR_TAP + 4) fir_tap[address - ADDR_FIR_TAP] = value;
      else if (address >= ADDR_REG_GAIN && address < ADDR_REG_GAIN + 4) reg_gain[address - ADDR_REG_GAIN] = value;
      else if (address >= ADDR_PHASE_BASE && address < ADDR_PHASE_BASE + 4) phase_base[address - ADDR_PHASE_BASE] = int'(data[15:0]);
      else if (address >= ADDR_AMPLITUDE && address < ADDR_AMPLITUDE + 4) amplitude[address - ADDR_AMPLITUDE] = int'($signed(data[13:0]));
      else if (address >= ADDR_MATRIX && address < ADDR_MATRIX + 32) begin
        index = (address - ADDR_MATRIX) >> 1;
        if (address[0]) matrix_im[index / 4][index % 4] = value;
        else matrix_re[index / 4][index % 4] = value;
      end
      else if (address >= ADDR_KP && address < ADDR_KP + 4) kp[address - ADDR_KP] = value;
      else if (address >= ADDR_KI && address < ADDR_KI + 4) ki[address - ADDR_KI] = value;
    endfunction

    function logic [31:0] read(int address);
      int index;
      logic [31:0] result;
      result = '0;
      if (address == ADDR_TILT_GAIN_A) result[15:0] = tilt_gain_a[15:0];
      else if (address == ADDR_TILT_GAIN_B) result[15:0] = tilt_gain_b[15:0];
      else if (address >= ADDR_FIR_TAP && address < ADDR_FIR_TAP + 4) result[15:0] = fir_tap[address - ADDR_FIR_TAP][15:0];
      else if (address >= ADDR_REG_GAIN && address < ADDR_REG_GAIN + 4) result[15:0] = reg_gain[address - ADDR_REG_GAIN][15:0];
      else if (address >= ADDR_PHASE_BASE && address < ADDR_PHASE_BASE + 4) result[15:0] = phase_base[address - ADDR_PHASE_BASE][15:0];
      else if (address >= ADDR_AMPLITUDE && address < ADDR_AMPLITUDE + 4) result[13:0] = amplitude[address - ADDR_AMPLITUDE][13:0];
      else if (address >= ADDR_MATRIX && address < ADDR_MATRIX + 32) begin
        index = (address - ADDR_MATRIX) >> 1;
        if (address[0]) result[15:0] = matrix_im[index / 4][index % 4][15:0];
        else result[15:0] = matrix_re[index / 4][index % 4][15:0];
      end
      else if (address >= ADDR_KP && address < ADDR_KP + 4) result[15:0] = kp[address - ADDR_KP][15:0];
      else if (address >= ADDR_KI && address < ADDR_KI + 4) result[15:0] = ki[address - ADDR_KI][15:0];
      return result;
    endfunction
  endclass

  // Register decode outside the coefficients
  function automatic bit is_status_register(int address);
    if (address == ADDR_CAPABILITY || address == ADDR_STATUS) return 1;
    if (address >= ADDR_SLOTS_PROCESSED && address <= ADDR_DRIVE_REFUSED) return 1;
    if (address >= ADDR_SETPOINT && address < ADDR_PHASE_CORRECTION + 4) return 1;
    if (address == ADDR_TURN_SUM) return 1;
    return 0;
  endfunction

  function automatic bit is_coefficient(int address);
    return cfb_coefficients::group_of(address) != GROUP_NONE;
  endfunction

  function automatic logic [31:0] setpoint_word(int setpoint_i, int setpoint_q);
    logic [31:0] word;
    word = '0;
    word[13:0] = setpoint_i[13:0];
    word[29:16] = setpoint_q[13:0];
    return word;
  endfunction

  // Cavity loop, one state per integrator set
  class cfb_cavity_state;
    longint integrator_i[4];
    longint integrator_q[4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int j = 0; j < 4; j++) begin
        integrator_i[j] = 0;
        integrator_q[j] = 0;
      end
    endfunction

    function cfb_cavity_state copy();
      cfb_cavity_state result;
      result = new();
      for (int j = 0; j < 4; j++) begin
        result.integrator_i[j] = integrator_i[j];
        result.integrator_q[j] = integrator_q[j];
      end
      return result;
    endfunction

    function bit equal_to(cfb_cavity_state other);
      for (int j = 0; j < 4; j++)
        if (integrator_i[j] != other.integrator_i[j] || integrator_q[j] != other.integrator_q[j]) return 0;
      return 1;
    endfunction

    // Take one sample and give its drive
    function void step(cfb_coefficients coefficients, logic [55:0] setpoint_i, logic [55:0] setpoint_q,
                       logic [55:0] sample_i, logic [55:0] sample_q,
                       output logic [55:0] drive_i, output logic [55:0] drive_q);
      longint sum_i;
      longint sum_q;
      longint error_i;
      longint error_q;
      longint y_i;
      longint y_q;
      drive_i = '0;
      drive_q = '0;
      for (int j = 0; j < 4; j++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < 4; k++) begin
          y_i = field14(sample_i, k);
          y_q = field14(sample_q, k);
          sum_i += longint'(coefficients.matrix_re[j][k]) * y_i - longint'(coefficients.matrix_im[j][k]) * y_q;
          sum_q += longint'(coefficients.matrix_re[j][k]) * y_q + longint'(coefficients.matrix_im[j][k]) * y_i;
        end
        error_i = saturate((sum_i - (longint'(field14(setpoint_i, j)) <<< 14)) >>> 14, 18);
        error_q = saturate((sum_q - (longint'(field14(setpoint_q, j)) <<< 14)) >>> 14, 18);
        integrator_i[j] = saturate(integrator_i[j] + longint'(coefficients.ki[j]) * error_i, 30);
        integrator_q[j] = saturate(integrator_q[j] + longint'(coefficients.ki[j]) * error_q, 30);
        drive_i = put14(drive_i, j, int'(saturate((integrator_i[j] + longint'(coefficients.kp[j]) * error_i) >>> 16, 14)));
        drive_q = put14(drive_q, j, int'(saturate((integrator_q[j] + longint'(coefficients.kp[j]) * error_q) >>> 16, 14)));
      end
    endfunction
  endclass

  // Bunch path: slot memory, tilt, filter and regulator with their switching
  class cfb_bunch_model;
    int history_1[SLOTS];
    int history_2[SLOTS];
    int history_3[SLOTS];
    int weight[SLOTS];
    longint turn_total;
    longint turn_sum;
    int correction[4];
    logic [55:0] setpoint_i;
    logic [55:0] setpoint_q;
    cfb_coefficients tilt;
    cfb_coefficients filter;
    cfb_coefficients regulator;
    cfb_coefficients pending;
    bit marked;
    bit regulator_armed;
    int turns;
    int processed;

    function new();
      tilt = new();
      filter = new();
      regulator = new();
      pending = new();
      reset();
    endfunction

    // Core reset, including the slot memory clear
    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        history_1[s] = 0;
        history_2[s] = 0;
        history_3[s] = 0;
        weight[s] = 0;
      end
      turn_total = 0;
      turn_sum = 0;
      for (int k = 0; k < 4; k++) correction[k] = 0;
      setpoint_i = '0;
      setpoint_q = '0;
      tilt.clear();
      filter.clear();
      regulator.clear();
      pending.clear();
      marked = 0;
      regulator_armed = 0;
      turns = 0;
      processed = 0;
    endfunction

    function void apply(cfb_coefficients shadow);
      pending = shadow.copy();
      marked = 1;
      regulator_armed = 0;
    endfunction

    function void cancel();
      marked = 0;
      regulator_armed = 0;
    endfunction

    function bit apply_pending();
      return marked || regulator_armed;
    endfunction

    function logic [31:0] entry_low(int slot);
      logic [31:0] word;
      word[15:0] = history_1[slot][15:0];
      word[31:16] = history_2[slot][15:0];
      return word;
    endfunction

    function logic [31:0] entry_high(int slot);
      logic [31:0] word;
      word[15:0] = history_3[slot][15:0];
      word[31:16] = weight[slot][15:0];
      return word;
    endfunction

    function void set_weight(int slot, int value);
      weight[slot] = int'(wrap(value, 16));
    endfunction

    // Tilt sample of one slot with the active tilt gains
    function int tilt_of(int diff_a, int sum_a, int diff_b, int sum_b);
      return tilt_sample(tilt.tilt_gain_a, tilt.tilt_gain_b, tilt_ratio(diff_a, sum_a), tilt_ratio(diff_b, sum_b));
    endfunction

    // Filter estimate that a slot would get, without taking it
    function int estimate_of(int slot, int diff_a, int sum_a, int diff_b, int sum_b);
      return fir_estimate(filter.fir_tap[0], filter.fir_tap[1], filter.fir_tap[2], filter.fir_tap[3],
                          tilt_of(diff_a, sum_a, diff_b, sum_b), history_1[slot], history_2[slot], history_3[slot]);
    endfunction

    function void start_turn();
      int phase;
      int out_i;
      int out_q;
      turn_sum = wrap(turn_total, 32);
      turn_total = 0;
      for (int k = 0; k < 4; k++) begin
        correction[k] = phase_correction(correction[k], regulator.reg_gain[k], turn_sum);
        phase = phase_of(regulator.phase_base[k], correction[k]);
        cordic(regulator.amplitude[k], phase, out_i, out_q);
        setpoint_i = put14(setpoint_i, k, out_i);
        setpoint_q = put14(setpoint_q, k, out_q);
      end
      turns++;
    endfunction

    // One entry taken from the pickup crossing; returns the weighted estimate
    function int take(bit turn, bit bunch, int slot, int diff_a, int sum_a, int diff_b, int sum_b);
      int sample;
      int estimate;
      int result;
      if (turn) begin
        if (regulator_armed) begin
          regulator.take_group(pending, GROUP_REGULATOR);
          regulator_armed = 0;
        end
        start_turn();
        if (marked) begin
          tilt.take_group(pending, GROUP_TILT);
          filter.take_group(pending, GROUP_FILTER);
          marked = 0;
          regulator_armed = 1;
        end
      end
      result = 0;
      if (bunch) begin
        sample = tilt_of(diff_a, sum_a, diff_b, sum_b);
        estimate = fir_estimate(filter.fir_tap[0], filter.fir_tap[1], filter.fir_tap[2], filter.fir_tap[3],
                                sample, history_1[slot], history_2[slot], history_3[slot]);
        result = weighted(estimate, weight[slot]);
        history_3[slot] = history_2[slot];
        history_2[slot] = history_1[slot];
        history_1[slot] = sample;
        turn_total += result;
        processed++;
      end
      return result;
    endfunction
  endclass

  // Slot sequence check of the pickup receiver
  class cfb_receiver_model;
    bit in_sequence;
    bit have_previous;
    int previous;
    longint cycle;
    longint error_cycle;
    int errors;

    function new();
      restart();
      errors = 0;
    endfunction

    // State after a release of the pickup reset
    function void restart();
      in_sequence = 0;
      have_previous = 0;
      previous = 0;
      cycle = 0;
      error_cycle = 0;
    endfunction

    // One clk_bx cycle: accept is set for numbers taken in sequence, turn for a turn start
    function void step(int number, output bit error, output bit accept, output bit turn);
      int expected;
      cycle++;
      expected = (previous == SLOTS - 1) ? 0 : previous + 1;
      error = (number > SLOTS - 1) || (have_previous && number != expected);
      previous = number;
      have_previous = 1;
      accept = 0;
      turn = 0;
      if (error) begin
        errors++;
        in_sequence = 0;
        error_cycle = cycle;
      end else if (!in_sequence) begin
        if (number == 0 && cycle - error_cycle >= 32) begin
          in_sequence = 1;
          accept = 1;
          turn = 1;
        end
      end else begin
        accept = 1;
        turn = (number == 0);
      end
    endfunction
  endclass

endpackage
