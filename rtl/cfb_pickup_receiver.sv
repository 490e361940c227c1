// Pickup capture and sequence check

module cfb_pickup_receiver (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pu_valid,
  input  logic [11:0] pu_slot,
  input  logic [13:0] pu_diff_a,
  input  logic [13:0] pu_sum_a,
  input  logic [13:0] pu_diff_b,
  input  logic [13:0] pu_sum_b,

  output logic        slot_valid,
  output logic        entry,
  output logic [69:0] entry_word,
  output logic        sequence_error
);

  localparam logic [11:0] LastSlot = 12'd3563;
  localparam logic [4:0]  Quiet    = 5'd31;

  logic        capture_valid;
  logic [11:0] capture_slot;
  logic [13:0] capture_diff_a;
  logic [13:0] capture_sum_a;
  logic [13:0] capture_diff_b;
  logic [13:0] capture_sum_b;

  logic        started;
  logic        in_sequence;
  logic [4:0]  quiet_cycles;
  logic [11:0] previous_slot;

  logic        out_of_range;
  logic        successor;
  logic        restart;
  logic        accepted;
  logic        turn;

  // Capture the pickups at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pu_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot   <= pu_slot;
    capture_diff_a <= pu_diff_a;
    capture_sum_a  <= pu_sum_a;
    capture_diff_b <= pu_diff_b;
    capture_sum_b  <= pu_sum_b;
  end

  // Check the slot number against its predecessor
  assign out_of_range = capture_slot > LastSlot;

  always_comb begin
    if (previous_slot == LastSlot) begin
      successor = capture_slot == 12'd0;
    end else begin
      successor = capture_slot == previous_slot + 12'd1;
    end
  end

  assign sequence_error = started & (out_of_range | !successor);
  assign turn           = capture_slot == 12'd0;

  // A zero restarts the turn once 32 cycles have passed without an error,
  // and the number in error never does.
  assign restart  = turn & (quiet_cycles == Quiet);
  assign accepted = !sequence_error & (in_sequence | restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      in_sequence  <= 1'b0;
      quiet_cycles <= 5'd0;
    end else begin
      started     <= 1'b1;
      in_sequence <= accepted;
      if (sequence_error) begin
        quiet_cycles <= 5'd0;
      end else if (quiet_cycles != Quiet) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    previous_slot <= capture_slot;
  end

  // Form the entry: every slot 0 in sequence, and every valid slot
  assign slot_valid = capture_valid;
  assign entry      = accepted & (turn | capture_valid);
  assign entry_word = {turn, capture_valid, capture_slot, capture_diff_a, capture_sum_a, capture_diff_b, capture_sum_b};

endmodule
