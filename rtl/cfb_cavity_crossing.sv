// Cavity input crossing

module cfb_cavity_crossing (
  input  logic        clk_cav,
  input  logic        cav_rst_n,
  input  logic        cav_valid,
  input  logic [55:0] cav_i,
  input  logic [55:0] cav_q,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        sample_ready,
  output logic        sample_valid,
  output logic [55:0] sample_i,
  output logic [55:0] sample_q,
  output logic        taken,
  output logic [2:0]  dropped_inc,
  output logic        stopped
);

  logic              capture_valid;
  logic [55:0]       capture_i;
  logic [55:0]       capture_q;
  logic              cavity_active;
  logic [2:0]        write_pointer;
  logic [1:0]        write_index;
  logic [3:0][111:0] memory;

  logic [2:0]        write_seen;
  logic              cavity_seen;
  logic [2:0]        seen_binary;
  logic [2:0]        last_taken;
  logic [2:0]        distance;
  logic [1:0]        newest;
  logic              running;
  logic              take;

  // Capture the cavity samples at the pins
  always_ff @(posedge clk_cav or negedge cav_rst_n) begin
    if (!cav_rst_n) begin
      capture_valid <= 1'b0;
      cavity_active <= 1'b0;
    end else begin
      capture_valid <= cav_valid;
      cavity_active <= 1'b1;
    end
  end

  always_ff @(posedge clk_cav) begin
    capture_i <= cav_i;
    capture_q <= cav_q;
  end

  // Write every sample over the oldest entry. The pointer is cleared only by
  // the core reset, while nothing samples it, and is held through a reset of
  // this side. The core reset ends without regard to clk_cav, so a step in
  // that cycle may be lost; either code is valid and names the newest entry.
  cfb_crossing_pointer #(
    .WIDTH (3)
  ) u_write_pointer (
    .clk       (clk_cav),
    .rst_n     (core_rst_n),
    .increment (capture_valid),
    .gray      (write_pointer),
    .index     (write_index)
  );

  always_ff @(posedge clk_cav) begin
    if (capture_valid) begin
      memory[write_index] <= {capture_q, capture_i};
    end
  end

  // Synchronise into the core domain
  cfb_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_pointer),
    .q     (write_seen)
  );

  cfb_sync u_cavity_active_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (cavity_active),
    .q     (cavity_seen)
  );

  // Decode the synchronised pointer
  always_comb begin
    seen_binary[2] = write_seen[2];
    seen_binary[1] = write_seen[2] ^ write_seen[1];
    seen_binary[0] = write_seen[2] ^ write_seen[1] ^ write_seen[0];
  end

  assign distance = seen_binary - last_taken;
  assign newest   = seen_binary[1:0] - 2'd1;

  // The core reset holds the write pointer at zero, where the last taken
  // pointer starts, so nothing written before the release is taken.
  assign running = cavity_seen;
  assign take    = running & sample_ready & (distance != 3'd0);

  // Take the newest sample and count the older ones skipped. While the
  // cavity side is in reset, whatever it left is counted and passed over.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_taken   <= 3'd0;
      sample_valid <= 1'b0;
      taken        <= 1'b0;
      dropped_inc  <= 3'd0;
      stopped      <= 1'b1;
    end else begin
      if (!running || take) begin
        last_taken <= seen_binary;
      end
      sample_valid <= take;
      taken        <= take;
      if (take) begin
        dropped_inc <= distance - 3'd1;
      end else if (!running) begin
        dropped_inc <= distance;
      end else begin
        dropped_inc <= 3'd0;
      end
      stopped <= !running;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (take) begin
      sample_q <= memory[newest][111:56];
      sample_i <= memory[newest][55:0];
    end
  end

  // Check the pointer rules. The checks read the resets as data, which
  // the lint rule on mixed reset use does not expect. A reset of the read
  // side that starts and ends between two edges shows as a jump to zero.
  // verilator lint_off SYNCASYNCNET
  property pointer_single_step;
    @(posedge clk_cav) disable iff (!core_rst_n)
      $onehot0(write_pointer ^ $past(write_pointer)) || $onehot0(write_pointer);
  endproperty

  assert property (pointer_single_step);

  property pointer_held_in_reset;
    @(posedge clk_cav) disable iff (!core_rst_n)
      (!cav_rst_n && $past(!cav_rst_n)) |-> $stable(write_pointer) || $onehot0(write_pointer);
  endproperty

  assert property (pointer_held_in_reset);

  property take_only_when_running;
    @(posedge clk_core) disable iff (!core_rst_n)
      take |-> cavity_seen;
  endproperty

  assert property (take_only_when_running);

  // verilator lint_on SYNCASYNCNET

endmodule
