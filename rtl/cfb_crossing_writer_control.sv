// Crossing control, write side

module cfb_crossing_writer_control (
  input  logic clk,
  input  logic rst_n,
  input  logic reader_running,
  input  logic writer_echo,
  output logic writer_running,
  output logic write_enable,
  output logic clear
);

  localparam logic [2:0] Fill0   = 3'd0;
  localparam logic [2:0] Fill1   = 3'd1;
  localparam logic [2:0] Stop    = 3'd2;
  localparam logic [2:0] Cleared = 3'd3;
  localparam logic [2:0] Flag    = 3'd4;
  localparam logic [2:0] Run     = 3'd5;

  logic       reader_seen;
  logic       echo_seen;
  logic [2:0] state;
  logic [2:0] state_next;

  cfb_sync u_reader_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reader_running),
    .q     (reader_seen)
  );

  cfb_sync u_writer_echo_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_echo),
    .q     (echo_seen)
  );

  // Stop as soon as the read side is seen stopped. Clear the pointer only
  // when the echo shows that the read side no longer follows it, raise the
  // flag once the read side is ready, and write only after the read side
  // has echoed the flag. By then its aligned pointer is back here.
  always_comb begin
    state_next = state;
    case (state)
      Fill0:   state_next = Fill1;
      Fill1:   state_next = Stop;
      Stop:    if (!echo_seen) state_next = Cleared;
      Cleared: if (reader_seen) state_next = Flag;
      Flag: begin
        if (!reader_seen) begin
          state_next = Stop;
        end else if (echo_seen) begin
          state_next = Run;
        end
      end
      Run:     if (!reader_seen) state_next = Stop;
      default: state_next = Stop;
    endcase
  end

  // The flag rises two cycles after the clear, so the read side always sees
  // the cleared pointer first, even from a faster write clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= Fill0;
      writer_running <= 1'b0;
    end else begin
      state          <= state_next;
      writer_running <= (state == Flag) || (state == Run);
    end
  end

  assign write_enable = (state == Run) && reader_seen;
  assign clear        = (state == Stop) && !echo_seen;

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check the restart order
  property write_after_echo;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      $rose(write_enable) |-> echo_seen && writer_running;
  endproperty

  assert property (write_after_echo);

endmodule
