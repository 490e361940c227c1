// Crossing control, read side

module cfb_crossing_reader_control #(
  parameter bit DRAIN_BY_ALIGN = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic writer_running,
  input  logic drained,
  output logic reader_running,
  output logic writer_echo,
  output logic align,
  output logic deliver,
  output logic drain
);

  localparam logic [2:0] Fill0    = 3'd0;
  localparam logic [2:0] Fill1    = 3'd1;
  localparam logic [2:0] WaitStop = 3'd2;
  localparam logic [2:0] Ready    = 3'd3;
  localparam logic [2:0] Run      = 3'd4;
  localparam logic [2:0] Drain    = 3'd5;

  logic       writer_seen;
  logic [2:0] state;
  logic [2:0] state_next;
  logic       drained_before;

  cfb_sync u_writer_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_running),
    .q     (writer_seen)
  );

  // After a reset of this side, fill the synchroniser and keep the read
  // pointer where it is until the write side is seen stopped, because the
  // write side takes any move of it as freed entries. When the write side
  // stops, drain what it left. The read pointer follows the write pointer
  // while this side is ready, through the clear of the write side, and once
  // more in the cycle that the write side's flag is seen.
  always_comb begin
    state_next = state;
    case (state)
      Fill0:    state_next = Fill1;
      Fill1:    state_next = WaitStop;
      WaitStop: if (!writer_seen) state_next = Ready;
      Ready:    if (writer_seen) state_next = Run;
      Run:      if (!writer_seen) state_next = Drain;
      Drain:    if (drained && drained_before) state_next = Ready;
      default:  state_next = WaitStop;
    endcase
  end

  // The echo is high while this side follows the write pointer, and the
  // write side holds its pointer until the echo falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= Fill0;
      drained_before <= 1'b0;
      reader_running <= 1'b0;
      writer_echo    <= 1'b0;
    end else begin
      state          <= state_next;
      drained_before <= drained & (state == Drain);
      reader_running <= (state_next == Ready) || (state_next == Run);
      writer_echo    <= (state == Run) || (state == Drain);
    end
  end

  // Where nothing is counted, the drain aligns the pointer until the memory
  // shows empty twice, instead of reading the words out one by one
  assign align   = ((state == WaitStop) && !writer_seen) || (state == Ready) || (DRAIN_BY_ALIGN && (state == Drain));
  assign deliver = state == Run;
  assign drain   = !DRAIN_BY_ALIGN && (state == Drain);

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check the restart order
  property align_after_writer_stopped;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      (align && (state == WaitStop)) |-> !writer_seen;
  endproperty

  assert property (align_after_writer_stopped);

endmodule
