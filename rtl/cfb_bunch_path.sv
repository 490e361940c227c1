// Bunch path

module cfb_bunch_path (
  input  logic        scan_en,   // test enable of the clock gates
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        entry_valid,
  input  logic        entry_load,
  input  logic        entry_turn,
  input  logic        entry_bunch,
  input  logic [11:0] entry_slot,
  input  logic [13:0] entry_diff_a,
  input  logic [13:0] entry_sum_a,
  input  logic [13:0] entry_diff_b,
  input  logic [13:0] entry_sum_b,
  output logic        entry_pop,

  input  logic [15:0] tilt_gain_a,
  input  logic [15:0] tilt_gain_b,
  input  logic [63:0] fir_taps,
  input  logic [63:0] reg_gains,
  input  logic [63:0] phase_bases,
  input  logic [55:0] amplitudes,
  input  logic        apply_req,
  input  logic        apply_cancel,
  output logic        switched_tilt,
  output logic        switched_filter,
  output logic        switched_regulator,

  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic        mem_req_write,
  input  logic [11:0] mem_req_slot,
  input  logic [15:0] mem_req_weight,
  output logic        mem_rsp_valid,
  output logic [63:0] mem_rsp_data,

  output logic        clear_busy,
  output logic [55:0] setpoint_i,
  output logic [55:0] setpoint_q,
  output logic [63:0] phase_corrections,
  output logic [31:0] turn_sum,
  output logic        slot_processed,
  output logic        slot_dropped,
  output logic        turn_seen
);

  // Stages, counted in cycles after the pop
  localparam int LOOKUP_STAGE = 4;
  localparam int COMBINE_STAGE = 8;
  localparam int FILTER_STAGE = 11;
  localparam int SUM_STAGE = 18;

  // Pop on every second cycle at most
  logic cadence;
  logic accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence <= 1'b0;
    end else begin
      cadence <= !cadence;
    end
  end

  assign entry_pop = entry_valid && cadence;
  assign accepted = entry_pop && !clear_busy;

  // Drop entries while the slot memory clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_dropped <= 1'b0;
    end else begin
      slot_dropped <= entry_pop && clear_busy && entry_bunch;
    end
  end

  // Mark the next turn-flag entry after an apply
  logic apply_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (apply_cancel) begin
      apply_pending <= 1'b0;
    end else if (apply_req) begin
      apply_pending <= 1'b1;
    end else if (accepted && entry_turn) begin
      apply_pending <= 1'b0;
    end
  end

  // Carry the entry flags down the pipeline
  logic [SUM_STAGE:1] bunch_flag;
  logic [SUM_STAGE:1] turn_flag;
  logic [SUM_STAGE:1] mark_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_flag <= '0;
      turn_flag <= '0;
      mark_flag <= '0;
    end else begin
      bunch_flag <= {bunch_flag[SUM_STAGE-1:1], accepted && entry_bunch};
      turn_flag <= {turn_flag[SUM_STAGE-1:1], accepted && entry_turn};
      if (apply_cancel) begin
        mark_flag <= '0;
      end else begin
        mark_flag <= {mark_flag[SUM_STAGE-1:1], accepted && entry_turn && apply_pending};
      end
    end
  end

  // Follow the head loads down the entry stages
  // The head of the pickup crossing changes only on its load, so a stage behind
  // it takes a new value only on the edge after the stage before it loaded, and
  // its clock passes just those edges. The flags come out of reset set, so that
  // every stage loads on the first edges as the free-running stages do.
  logic [LOOKUP_STAGE:1] stage_load;
  logic [LOOKUP_STAGE:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= '1;
    end else begin
      stage_load <= {stage_load[LOOKUP_STAGE-1:1], entry_load};
    end
  end

  for (genvar stage = 1; stage <= LOOKUP_STAGE; stage++) begin : stage_gate
    cfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Register the popped entry
  logic [LOOKUP_STAGE:1][11:0] slot_number;
  logic [13:0] diff_a;
  logic [13:0] sum_a;
  logic [13:0] diff_b;
  logic [13:0] sum_b;

  always_ff @(posedge stage_clk[1]) begin
    slot_number[1] <= entry_slot;
    diff_a <= entry_diff_a;
    sum_a <= entry_sum_a;
    diff_b <= entry_diff_b;
    sum_b <= entry_sum_b;
  end

  for (genvar stage = 2; stage <= LOOKUP_STAGE; stage++) begin : slot_stage
    always_ff @(posedge stage_clk[stage]) begin
      slot_number[stage] <= slot_number[stage-1];
    end
  end

  // Tilt former
  logic signed [15:0] tilt_sample;
  logic               tilt_load;

  cfb_tilt_former u_tilt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .input_load   (stage_load[1]),
    .diff_a       (diff_a),
    .sum_a        (sum_a),
    .diff_b       (diff_b),
    .sum_b        (sum_b),
    .tilt_gain_a  (tilt_gain_a),
    .tilt_gain_b  (tilt_gain_b),
    .switch_gains (mark_flag[COMBINE_STAGE-1] && !apply_cancel),
    .tilt_load    (tilt_load),
    .tilt_sample  (tilt_sample)
  );

  assign switched_tilt = mark_flag[COMBINE_STAGE];

  // Slot memory
  logic [15:0] entry_x1;
  logic [15:0] entry_x2;
  logic [15:0] entry_x3;
  logic [15:0] entry_weight;

  cfb_slot_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .request_valid  (bunch_flag[LOOKUP_STAGE]),
    .request_slot   (slot_number[LOOKUP_STAGE]),
    .entry_x1       (entry_x1),
    .entry_x2       (entry_x2),
    .entry_x3       (entry_x3),
    .entry_weight   (entry_weight),
    .tilt_sample    (tilt_sample),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_slot   (mem_req_slot),
    .mem_req_weight (mem_req_weight),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_data   (mem_rsp_data),
    .clear_busy     (clear_busy)
  );

  assign slot_processed = bunch_flag[FILTER_STAGE];

  // Turn filter
  logic signed [15:0] weighted;

  cfb_turn_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .x0_load     (tilt_load),
    .x0          (tilt_sample),
    .x1          (entry_x1),
    .x2          (entry_x2),
    .x3          (entry_x3),
    .weight      (entry_weight),
    .fir_taps    (fir_taps),
    .switch_taps (mark_flag[FILTER_STAGE-1] && !apply_cancel),
    .weighted    (weighted)
  );

  assign switched_filter = mark_flag[FILTER_STAGE];

  // Crab regulator
  cfb_crab_regulator u_regulator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_valid         (bunch_flag[SUM_STAGE]),
    .turn_start         (turn_flag[SUM_STAGE]),
    .turn_mark          (mark_flag[SUM_STAGE]),
    .weighted           (weighted),
    .reg_gains          (reg_gains),
    .phase_bases        (phase_bases),
    .amplitudes         (amplitudes),
    .apply_cancel       (apply_cancel),
    .switched_regulator (switched_regulator),
    .turn_seen          (turn_seen),
    .turn_sum           (turn_sum),
    .phase_corrections  (phase_corrections),
    .setpoint_i         (setpoint_i),
    .setpoint_q         (setpoint_q)
  );

endmodule
