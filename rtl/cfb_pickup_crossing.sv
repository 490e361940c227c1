// Pickup crossing

module cfb_pickup_crossing (
  input  logic        scan_en,   // test enable of the clock gates
  input  logic        clk_bx,
  input  logic        bx_rst_n,
  input  logic        pu_valid,
  input  logic [11:0] pu_slot,
  input  logic [13:0] pu_diff_a,
  input  logic [13:0] pu_sum_a,
  input  logic [13:0] pu_diff_b,
  input  logic [13:0] pu_sum_b,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        entry_valid,
  output logic        entry_load,
  output logic        entry_turn,
  output logic        entry_bunch,
  output logic [11:0] entry_slot,
  output logic [13:0] entry_diff_a,
  output logic [13:0] entry_sum_a,
  output logic [13:0] entry_diff_b,
  output logic [13:0] entry_sum_b,
  input  logic        entry_pop,
  output logic [1:0]  dropped_inc,
  output logic [1:0]  sequence_error_inc,
  output logic        stopped
);

  logic              slot_valid;
  logic              entry;
  logic [69:0]       entry_in;
  logic              sequence_error;
  logic              slot_dropped;
  logic              writer_running;
  logic              reader_running;
  logic              writer_echo;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic [15:0][69:0] memory;
  logic [3:0]        dropped_count;
  logic [3:0]        error_count;
  logic              count_clear_n;
  logic [1:0]        dropped_crossed;
  logic              drain_dropped;
  logic [69:0]       entry_out;

  // Pickup domain
  cfb_pickup_receiver u_receiver (
    .clk            (clk_bx),
    .rst_n          (bx_rst_n),
    .pu_valid       (pu_valid),
    .pu_slot        (pu_slot),
    .pu_diff_a      (pu_diff_a),
    .pu_sum_a       (pu_sum_a),
    .pu_diff_b      (pu_diff_b),
    .pu_sum_b       (pu_sum_b),
    .slot_valid     (slot_valid),
    .entry          (entry),
    .entry_word     (entry_in),
    .sequence_error (sequence_error)
  );

  cfb_pickup_writer u_writer (
    .scan_en        (scan_en),
    .clk            (clk_bx),
    .rst_n          (bx_rst_n),
    .entry          (entry),
    .entry_word     (entry_in),
    .slot_valid     (slot_valid),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .read_pointer   (read_pointer),
    .writer_running (writer_running),
    .write_pointer  (write_pointer),
    .memory         (memory),
    .slot_dropped   (slot_dropped)
  );

  // Release the count clear on clk_bx, so that the counting side never sees
  // the core reset end between its edges.
  cfb_reset_sync u_count_reset (
    .clk       (clk_bx),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (count_clear_n)
  );

  cfb_event_counter u_dropped_counter (
    .clk      (clk_bx),
    .clear_n  (count_clear_n),
    .event_in (slot_dropped),
    .count    (dropped_count)
  );

  cfb_event_counter u_error_counter (
    .clk      (clk_bx),
    .clear_n  (count_clear_n),
    .event_in (sequence_error),
    .count    (error_count)
  );

  // Core domain
  cfb_pickup_reader u_reader (
    .scan_en        (scan_en),
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .writer_running (writer_running),
    .write_pointer  (write_pointer),
    .memory         (memory),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .read_pointer   (read_pointer),
    .entry_valid    (entry_valid),
    .entry_load     (entry_load),
    .entry_word     (entry_out),
    .entry_pop      (entry_pop),
    .drain_dropped  (drain_dropped),
    .stopped        (stopped)
  );

  cfb_event_receiver u_dropped_receiver (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .count     (dropped_count),
    .increment (dropped_crossed)
  );

  cfb_event_receiver u_error_receiver (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .count     (error_count),
    .increment (sequence_error_inc)
  );

  // The pickup side drops at most one slot per clk_bx cycle, so its
  // difference never reaches three and the sum stays within two bits.
  assign dropped_inc = dropped_crossed + {1'b0, drain_dropped};

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] core_reset_held = 2'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && core_reset_held != 2'd2) core_reset_held <= core_reset_held + 2'd1;
  end

  // Check that the sum fits. The check reads the reset as data, which the
  // lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property dropped_fits;
    @(posedge clk_core) disable iff (!core_rst_n || core_reset_held != 2'd2)
      ({1'b0, dropped_crossed} + {2'b00, drain_dropped}) <= 3'd3;
  endproperty

  assert property (dropped_fits);
  // verilator lint_on SYNCASYNCNET

  assign entry_turn   = entry_out[69];
  assign entry_bunch  = entry_out[68];
  assign entry_slot   = entry_out[67:56];
  assign entry_diff_a = entry_out[55:42];
  assign entry_sum_a  = entry_out[41:28];
  assign entry_diff_b = entry_out[27:14];
  assign entry_sum_b  = entry_out[13:0];

endmodule
