// Pickup crossing, read side

module cfb_pickup_reader (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst_n,

  input  logic              writer_running,
  input  logic [4:0]        write_pointer,
  input  logic [15:0][69:0] memory,
  output logic              reader_running,
  output logic              writer_echo,
  output logic [4:0]        read_pointer,

  output logic              entry_valid,
  output logic              entry_load,
  output logic [69:0]       entry_word,
  input  logic              entry_pop,
  output logic              drain_dropped,
  output logic              stopped
);

  localparam int BunchBit = 68;

  logic       align;
  logic       drain;
  logic       drained;
  logic [4:0] write_seen;
  logic [3:0] read_index;
  logic       empty;
  logic       deliver;
  logic       head_valid;
  logic       head_free;
  logic       discard;
  logic       load;
  logic       head_clk;

  cfb_crossing_reader_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .writer_running (writer_running),
    .drained        (drained),
    .reader_running (reader_running),
    .writer_echo    (writer_echo),
    .align          (align),
    .deliver        (deliver),
    .drain          (drain)
  );

  cfb_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer),
    .q     (write_seen)
  );

  cfb_crossing_read_pointer #(
    .WIDTH (5)
  ) u_read_pointer (
    .clk     (clk),
    .advance (load),
    .align   (align),
    .target  (write_seen),
    .gray    (read_pointer),
    .index   (read_index)
  );

  // Deliver while the write side runs, drain what it left when it stops
  assign empty   = read_pointer == write_seen;
  assign drained = empty & !head_valid;

  // The head register is the only place where the memory word is captured.
  // While draining, every head is discarded in the cycle after its load.
  assign discard   = head_valid & !deliver;
  assign head_free = !head_valid | discard | entry_pop;
  assign load      = (deliver | drain) & head_free & !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
      end else if (head_free) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Capture the head only on its load
  cfb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    entry_word <= memory[read_index];
  end

  assign entry_valid = head_valid & deliver;
  assign entry_load  = load;

  // Count discarded bunches and report the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_dropped <= 1'b0;
      stopped       <= 1'b1;
    end else begin
      drain_dropped <= discard & entry_word[BunchBit];
      stopped       <= !deliver;
    end
  end

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check the pointer rules. The checks read the resets as data, which
  // the lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property pointer_single_step;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      !align |=> $onehot0(read_pointer ^ $past(read_pointer));
  endproperty

  assert property (pointer_single_step);

  property pointer_held_in_reset;
    @(posedge clk) disable iff (reset_held != 2'd2)
      (!rst_n && $past(!rst_n)) |-> $stable(read_pointer);
  endproperty

  assert property (pointer_held_in_reset);

  property pop_only_when_valid;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      entry_pop |-> entry_valid;
  endproperty

  assert property (pop_only_when_valid);

  // verilator lint_on SYNCASYNCNET

endmodule
