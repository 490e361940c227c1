// Crossing control, write side

module cfb_crossing_writer_control (
  input  logic clk,
  input  logic rst_n,
  input  logic reader_running,
  input  logic writer_echo,
  output logic writer_running,
  output logic write_enable
);

  localparam logic [2:0] WaitEcho = 3'd2;
  localparam logic [2:0] Ready    = 3'd5;

  logic       reader_seen;
  logic       echo_seen;
  logic [2:0] phase;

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

  // After a reset of this side the read flag may still be high from before,
  // so wait until the read side echoes this side's stop. Fill the
  // synchronisers first, and after the echo give the flag two cycles, since
  // it may arrive one cycle behind the echo.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (phase == WaitEcho) begin
      if (!echo_seen) begin
        phase <= phase + 3'd1;
      end
    end else if (phase != Ready) begin
      phase <= phase + 3'd1;
    end
  end

  // Follow the read side. The first write comes two cycles after the flag
  // rises, so the read side always sees the flag before the new pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_running <= 1'b0;
      write_enable   <= 1'b0;
    end else begin
      writer_running <= reader_seen & (phase == Ready);
      write_enable   <= reader_seen & writer_running;
    end
  end

endmodule
