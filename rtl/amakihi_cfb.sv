// Amakihi-CFB top level

module amakihi_cfb #(
  parameter int MULTIPLIERS = 40
) (
  input  logic        clk_core,
  input  logic        clk_bx,
  input  logic        clk_cav,
  input  logic        rst_core_n,
  input  logic        rst_bx_n,
  input  logic        rst_cav_n,

  input  logic        pu_valid,
  input  logic [11:0] pu_slot,
  input  logic [13:0] pu_diff_a,
  input  logic [13:0] pu_sum_a,
  input  logic [13:0] pu_diff_b,
  input  logic [13:0] pu_sum_b,

  input  logic        cav_valid,
  input  logic [55:0] cav_i,
  input  logic [55:0] cav_q,

  output logic        drv_valid,
  output logic [55:0] drv_i,
  output logic [55:0] drv_q,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Reset synchronisers
  logic core_rst_n;
  logic bx_rst_n;
  logic cav_rst_n;

  cfb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  cfb_reset_sync u_bx_reset (
    .clk       (clk_bx),
    .rst_n_in  (rst_bx_n),
    .scan_mode (scan_mode),
    .rst_n_out (bx_rst_n)
  );

  cfb_reset_sync u_cav_reset (
    .clk       (clk_cav),
    .rst_n_in  (rst_cav_n),
    .scan_mode (scan_mode),
    .rst_n_out (cav_rst_n)
  );

  // Pickup crossing
  logic        entry_valid;
  logic        entry_load;
  logic        entry_turn;
  logic        entry_bunch;
  logic [11:0] entry_slot;
  logic [13:0] entry_diff_a;
  logic [13:0] entry_sum_a;
  logic [13:0] entry_diff_b;
  logic [13:0] entry_sum_b;
  logic        entry_pop;
  logic [1:0]  pickup_dropped_inc;
  logic [1:0]  sequence_error_inc;
  logic        pickup_stopped;

  cfb_pickup_crossing u_pickup (
    .scan_en            (scan_en),
    .clk_bx             (clk_bx),
    .bx_rst_n           (bx_rst_n),
    .pu_valid           (pu_valid),
    .pu_slot            (pu_slot),
    .pu_diff_a          (pu_diff_a),
    .pu_sum_a           (pu_sum_a),
    .pu_diff_b          (pu_diff_b),
    .pu_sum_b           (pu_sum_b),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .entry_valid        (entry_valid),
    .entry_load         (entry_load),
    .entry_turn         (entry_turn),
    .entry_bunch        (entry_bunch),
    .entry_slot         (entry_slot),
    .entry_diff_a       (entry_diff_a),
    .entry_sum_a        (entry_sum_a),
    .entry_diff_b       (entry_diff_b),
    .entry_sum_b        (entry_sum_b),
    .entry_pop          (entry_pop),
    .dropped_inc        (pickup_dropped_inc),
    .sequence_error_inc (sequence_error_inc),
    .stopped            (pickup_stopped)
  );

  // Command port and registers
  logic [15:0]  tilt_gain_a;
  logic [15:0]  tilt_gain_b;
  logic [63:0]  fir_taps;
  logic [63:0]  reg_gains;
  logic [63:0]  phase_bases;
  logic [55:0]  amplitudes;
  logic [255:0] matrix_re;
  logic [255:0] matrix_im;
  logic [63:0]  kp_gains;
  logic [63:0]  ki_gains;
  logic         apply_req;
  logic         apply_cancel;
  logic         switched_tilt;
  logic         switched_filter;
  logic         switched_regulator;
  logic         switched_matrix;
  logic         switched_pi;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [11:0]  mem_req_slot;
  logic [15:0]  mem_req_weight;
  logic         mem_rsp_valid;
  logic [63:0]  mem_rsp_data;

  logic         clear_busy;
  logic [55:0]  setpoint_i;
  logic [55:0]  setpoint_q;
  logic [63:0]  phase_corrections;
  logic [31:0]  turn_sum;
  logic         slot_processed;
  logic         slot_dropped;
  logic         turn_seen;

  logic         cavity_taken;
  logic [2:0]   cavity_dropped_inc;
  logic         cavity_stopped;
  logic         drive_refused;
  logic         drive_stopped;
  logic [7:0]   cycles_per_sample;

  cfb_command_port #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_command (
    .scan_en             (scan_en),
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_data            (rsp_data),
    .tilt_gain_a         (tilt_gain_a),
    .tilt_gain_b         (tilt_gain_b),
    .fir_taps            (fir_taps),
    .reg_gains           (reg_gains),
    .phase_bases         (phase_bases),
    .amplitudes          (amplitudes),
    .matrix_re           (matrix_re),
    .matrix_im           (matrix_im),
    .kp_gains            (kp_gains),
    .ki_gains            (ki_gains),
    .apply_req           (apply_req),
    .apply_cancel        (apply_cancel),
    .switched_tilt       (switched_tilt),
    .switched_filter     (switched_filter),
    .switched_regulator  (switched_regulator),
    .switched_matrix     (switched_matrix),
    .switched_pi         (switched_pi),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_write       (mem_req_write),
    .mem_req_slot        (mem_req_slot),
    .mem_req_weight      (mem_req_weight),
    .mem_rsp_valid       (mem_rsp_valid),
    .mem_rsp_data        (mem_rsp_data),
    .clear_busy          (clear_busy),
    .setpoint_i          (setpoint_i),
    .setpoint_q          (setpoint_q),
    .phase_corrections   (phase_corrections),
    .turn_sum            (turn_sum),
    .cycles_per_sample   (cycles_per_sample),
    .slot_processed      (slot_processed),
    .slot_dropped        (slot_dropped),
    .turn_seen           (turn_seen),
    .pickup_dropped_inc  (pickup_dropped_inc),
    .sequence_error_inc  (sequence_error_inc),
    .pickup_stopped      (pickup_stopped),
    .cavity_taken        (cavity_taken),
    .cavity_dropped_inc  (cavity_dropped_inc),
    .cavity_stopped      (cavity_stopped),
    .drive_refused       (drive_refused),
    .drive_stopped       (drive_stopped)
  );

  // Bunch path: tilt former, slot memory, turn filter, crab regulator
  cfb_bunch_path u_bunch (
    .scan_en            (scan_en),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .entry_valid        (entry_valid),
    .entry_load         (entry_load),
    .entry_turn         (entry_turn),
    .entry_bunch        (entry_bunch),
    .entry_slot         (entry_slot),
    .entry_diff_a       (entry_diff_a),
    .entry_sum_a        (entry_sum_a),
    .entry_diff_b       (entry_diff_b),
    .entry_sum_b        (entry_sum_b),
    .entry_pop          (entry_pop),
    .tilt_gain_a        (tilt_gain_a),
    .tilt_gain_b        (tilt_gain_b),
    .fir_taps           (fir_taps),
    .reg_gains          (reg_gains),
    .phase_bases        (phase_bases),
    .amplitudes         (amplitudes),
    .apply_req          (apply_req),
    .apply_cancel       (apply_cancel),
    .switched_tilt      (switched_tilt),
    .switched_filter    (switched_filter),
    .switched_regulator (switched_regulator),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_write      (mem_req_write),
    .mem_req_slot       (mem_req_slot),
    .mem_req_weight     (mem_req_weight),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_data       (mem_rsp_data),
    .clear_busy         (clear_busy),
    .setpoint_i         (setpoint_i),
    .setpoint_q         (setpoint_q),
    .phase_corrections  (phase_corrections),
    .turn_sum           (turn_sum),
    .slot_processed     (slot_processed),
    .slot_dropped       (slot_dropped),
    .turn_seen          (turn_seen)
  );

  // Cavity input crossing
  logic        sample_ready;
  logic        sample_valid;
  logic [55:0] sample_i;
  logic [55:0] sample_q;

  cfb_cavity_crossing u_cavity_in (
    .scan_en      (scan_en),
    .clk_cav      (clk_cav),
    .cav_rst_n    (cav_rst_n),
    .cav_valid    (cav_valid),
    .cav_i        (cav_i),
    .cav_q        (cav_q),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .sample_ready (sample_ready),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .taken        (cavity_taken),
    .dropped_inc  (cavity_dropped_inc),
    .stopped      (cavity_stopped)
  );

  // Cavity loop
  logic        drive_valid;
  logic [55:0] drive_i;
  logic [55:0] drive_q;

  cfb_cavity_loop #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_loop (
    .scan_en           (scan_en),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .sample_ready      (sample_ready),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .setpoint_i        (setpoint_i),
    .setpoint_q        (setpoint_q),
    .matrix_re         (matrix_re),
    .matrix_im         (matrix_im),
    .kp_gains          (kp_gains),
    .ki_gains          (ki_gains),
    .apply_req         (apply_req),
    .apply_cancel      (apply_cancel),
    .switched_matrix   (switched_matrix),
    .switched_pi       (switched_pi),
    .drive_valid       (drive_valid),
    .drive_i           (drive_i),
    .drive_q           (drive_q),
    .cycles_per_sample (cycles_per_sample)
  );

  // Drive crossing
  cfb_drive_crossing u_drive_out (
    .scan_en     (scan_en),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .drive_valid (drive_valid),
    .drive_i     (drive_i),
    .drive_q     (drive_q),
    .refused     (drive_refused),
    .clk_cav     (clk_cav),
    .cav_rst_n   (cav_rst_n),
    .drv_valid   (drv_valid),
    .drv_i       (drv_i),
    .drv_q       (drv_q),
    .stopped     (drive_stopped)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
