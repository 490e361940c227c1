// Pickup crossing, write side

module cfb_pickup_writer (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst_n,

  input  logic              entry,
  input  logic [69:0]       entry_word,
  input  logic              slot_valid,

  input  logic              reader_running,
  input  logic              writer_echo,
  input  logic [4:0]        read_pointer,
  output logic              writer_running,
  output logic [4:0]        write_pointer,
  output logic [15:0][69:0] memory,
  output logic              slot_dropped
);

  logic       write_enable;
  logic       clear;
  logic [4:0] read_seen;
  logic [3:0] write_index;
  logic       full;
  logic       write;

  cfb_crossing_writer_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .writer_running (writer_running),
    .write_enable   (write_enable),
    .clear          (clear)
  );

  cfb_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer),
    .q     (read_seen)
  );

  // Write while running and not full
  assign full  = write_pointer == {~read_seen[4:3], read_seen[2:0]};
  assign write = entry & write_enable & !full;

  cfb_crossing_pointer #(
    .WIDTH (5)
  ) u_write_pointer (
    .clk       (clk),
    .clear     (clear),
    .increment (write),
    .gray      (write_pointer),
    .index     (write_index)
  );

  // Gate each entry on its own write
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_clk;

    cfb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && (write_index == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[k] <= entry_word;
    end
  end

  // Count every valid slot that does not enter
  assign slot_dropped = slot_valid & !write;

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check the pointer rules. The checks read the reset as data, which the
  // lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property pointer_single_step;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      !$past(clear) |-> $onehot0(write_pointer ^ $past(write_pointer));
  endproperty

  assert property (pointer_single_step);

  property pointer_held_while_stopped;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      !writer_running |=> $stable(write_pointer) || (write_pointer == '0);
  endproperty

  assert property (pointer_held_while_stopped);

  // verilator lint_on SYNCASYNCNET

endmodule
