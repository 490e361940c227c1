// Crossing control, read side

module cfb_crossing_reader_control #(
  parameter int SETTLE_CYCLES  = 2,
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

  localparam logic [3:0] Fill0    = 4'd0;
  localparam logic [3:0] Fill1    = 4'd1;
  localparam logic [3:0] WaitStop = 4'd2;
  localparam logic [3:0] Align    = 4'd3;
  localparam logic [3:0] Settle0  = 4'd4;
  localparam logic [3:0] Settle1  = 4'd5;
  localparam logic [3:0] Idle     = 4'd6;
  localparam logic [3:0] Run      = 4'd7;
  localparam logic [3:0] Drain    = 4'd8;

  // A read clock slower than the delay limit needs one cycle for the aligned
  // pointer to reach the write side ahead of the flag, a faster one two
  localparam logic [3:0] Settle   = (SETTLE_CYCLES > 1) ? Settle0 : Settle1;

  logic       writer_seen;
  logic [3:0] state;
  logic [3:0] state_next;
  logic       drained_before;

  cfb_sync u_writer_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_running),
    .q     (writer_seen)
  );

  // After a reset of this side: fill the synchronisers, wait until the write
  // side has stopped, align the read pointer twice, because the pointer may
  // arrive one cycle after the flag, and let it settle at the write side.
  // When the write side stops later, drain what it left. The flag stays low
  // until the memory is empty, which keeps the write side waiting. A word that
  // arrives while the write side is seen stopped can only be left from a short
  // run of it, and is drained as well.
  always_comb begin
    state_next = state;
    case (state)
      Fill0:    state_next = Fill1;
      Fill1:    state_next = WaitStop;
      WaitStop: if (!writer_seen) state_next = Align;
      Align:    state_next = Settle;
      Settle0:  state_next = Settle1;
      Settle1:  state_next = Idle;
      Idle: begin
        if (writer_seen) begin
          state_next = Run;
        end else if (!drained) begin
          state_next = Drain;
        end
      end
      Run:      if (!writer_seen) state_next = Drain;
      Drain:    if (drained && drained_before) state_next = Settle;
      default:  state_next = Fill0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= Fill0;
      drained_before <= 1'b0;
      reader_running <= 1'b0;
      writer_echo    <= 1'b0;
    end else begin
      state          <= state_next;
      // Return the write side's flag, so that after its own reset the write
      // side knows when this side has seen it stop
      writer_echo    <= writer_seen;
      drained_before <= drained & (state == Drain);
      reader_running <= (state_next == Idle) || (state_next == Run);
    end
  end

  // Where nothing is counted, the drain aligns the pointer until the memory
  // shows empty twice, instead of reading the words out one by one
  assign align   = ((state == WaitStop) && !writer_seen) || (state == Align) || (DRAIN_BY_ALIGN && (state == Drain));
  assign deliver = state == Run;
  assign drain   = !DRAIN_BY_ALIGN && (state == Drain);

  // Check the restart order
  property align_after_writer_stopped;
    @(posedge clk) disable iff (!rst_n)
      $rose(align) |-> !writer_seen;
  endproperty

  assert property (align_after_writer_stopped);

  property flag_low_while_moving;
    @(posedge clk) disable iff (!rst_n)
      (align || drain || (state == Drain)) |-> !reader_running;
  endproperty

  assert property (flag_low_while_moving);

endmodule
