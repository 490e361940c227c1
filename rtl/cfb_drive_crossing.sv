// Drive crossing

module cfb_drive_crossing (
  input  logic        scan_en,   // test enable of the clock gates
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        drive_valid,
  input  logic [55:0] drive_i,
  input  logic [55:0] drive_q,
  output logic        refused,

  input  logic        clk_cav,
  input  logic        cav_rst_n,
  output logic        drv_valid,
  output logic [55:0] drv_i,
  output logic [55:0] drv_q,
  output logic        stopped
);

  logic              writer_running;
  logic              write_enable;
  logic              clear;
  logic [3:0]        read_seen;
  logic [3:0]        write_pointer;
  logic [2:0]        write_index;
  logic              full;
  logic              write;
  logic [7:0][111:0] memory;

  logic              reader_running;
  logic              writer_echo;
  logic              align;
  logic [3:0]        write_seen;
  logic [3:0]        read_pointer;
  logic [2:0]        read_index;
  logic              empty;
  logic              deliver;
  logic              read;

  // Core side
  cfb_crossing_writer_control u_writer_control (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .writer_running (writer_running),
    .write_enable   (write_enable),
    .clear          (clear)
  );

  cfb_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_pointer),
    .q     (read_seen)
  );

  // Write while running and not full, refuse otherwise
  assign full  = write_pointer == {~read_seen[3:2], read_seen[1:0]};
  assign write = drive_valid & write_enable & !full;

  cfb_crossing_pointer #(
    .WIDTH (4)
  ) u_write_pointer (
    .clk       (clk_core),
    .clear     (clear),
    .increment (write),
    .gray      (write_pointer),
    .index     (write_index)
  );

  // Gate each entry on its own write
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic entry_clk;

    cfb_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write && (write_index == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[k] <= {drive_q, drive_i};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refused <= 1'b0;
      stopped <= 1'b1;
    end else begin
      refused <= drive_valid & !write;
      stopped <= !write_enable;
    end
  end

  // Cavity side
  cfb_crossing_reader_control #(
    .DRAIN_BY_ALIGN (1'b1)
  ) u_reader_control (
    .clk            (clk_cav),
    .rst_n          (cav_rst_n),
    .writer_running (writer_running),
    .drained        (empty),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .align          (align),
    .deliver        (deliver),
    // The drain aligns the pointer here and needs no read
    // verilator lint_off PINCONNECTEMPTY
    .drain          ()
    // verilator lint_on PINCONNECTEMPTY
  );

  cfb_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (clk_cav),
    .rst_n (cav_rst_n),
    .d     (write_pointer),
    .q     (write_seen)
  );

  cfb_crossing_read_pointer #(
    .WIDTH (4)
  ) u_read_pointer (
    .clk     (clk_cav),
    .advance (read),
    .align   (align),
    .target  (write_seen),
    .gray    (read_pointer),
    .index   (read_index)
  );

  // Present one entry per cycle while the core side runs. What it leaves when
  // it stops is passed over by aligning the read pointer.
  assign empty = read_pointer == write_seen;
  assign read  = deliver & !empty;

  always_ff @(posedge clk_cav or negedge cav_rst_n) begin
    if (!cav_rst_n) begin
      drv_valid <= 1'b0;
      drv_i     <= '0;
      drv_q     <= '0;
    end else begin
      drv_valid <= read;
      if (read) begin
        drv_q <= memory[read_index][111:56];
        drv_i <= memory[read_index][55:0];
      end
    end
  end

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] core_reset_held = 2'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && core_reset_held != 2'd2) core_reset_held <= core_reset_held + 2'd1;
  end

  logic [1:0] cav_reset_held = 2'd0;

  always_ff @(posedge clk_cav) begin
    if (!cav_rst_n && cav_reset_held != 2'd2) cav_reset_held <= cav_reset_held + 2'd1;
  end

  // Check the pointer rules. The checks read the resets as data, which
  // the lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property write_pointer_single_step;
    @(posedge clk_core) disable iff (!core_rst_n || core_reset_held != 2'd2)
      !$past(clear) |-> $onehot0(write_pointer ^ $past(write_pointer));
  endproperty

  assert property (write_pointer_single_step);

  property write_pointer_held_in_reset;
    @(posedge clk_core) disable iff (core_reset_held != 2'd2)
      (!core_rst_n && $past(!core_rst_n)) |-> $stable(write_pointer);
  endproperty

  assert property (write_pointer_held_in_reset);

  property read_pointer_single_step;
    @(posedge clk_cav) disable iff (!cav_rst_n || cav_reset_held != 2'd2)
      !align |=> $onehot0(read_pointer ^ $past(read_pointer));
  endproperty

  assert property (read_pointer_single_step);

  property read_pointer_held_in_reset;
    @(posedge clk_cav) disable iff (cav_reset_held != 2'd2)
      (!cav_rst_n && $past(!cav_rst_n)) |-> $stable(read_pointer);
  endproperty

  assert property (read_pointer_held_in_reset);

  // verilator lint_on SYNCASYNCNET

endmodule
