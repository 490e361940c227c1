// Cavity input crossing

module cfb_cavity_crossing (
  input  logic        scan_en,   // test enable of the clock gates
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
  logic [1:0]        start_count;
  logic              pointer_clear;
  logic [2:0]        write_pointer;
  logic [1:0]        write_index;
  logic [3:0][111:0] memory;

  logic [2:0]        write_seen;
  logic              cavity_seen;
  logic [2:0]        seen_binary;
  logic [2:0]        resume_count;
  logic [2:0]        last_taken;
  logic [2:0]        distance;
  logic [1:0]        newest;
  logic              resumed;
  logic              take;
  logic              sample_clk;

  // Capture the cavity samples at the pins
  always_ff @(posedge clk_cav or negedge cav_rst_n) begin
    if (!cav_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= cav_valid;
    end
  end

  // Clear the pointer in the second cycle after a cavity reset and raise the
  // flag in the third
  always_ff @(posedge clk_cav or negedge cav_rst_n) begin
    if (!cav_rst_n) begin
      start_count   <= 2'd0;
      cavity_active <= 1'b0;
    end else begin
      if (start_count != 2'd2) begin
        start_count <= start_count + 2'd1;
      end
      cavity_active <= start_count == 2'd2;
    end
  end

  assign pointer_clear = start_count == 2'd1;

  always_ff @(posedge clk_cav) begin
    capture_i <= cav_i;
    capture_q <= cav_q;
  end

  // Write every sample over the oldest entry. No reset reaches the pointer,
  // and the core follows it wherever it stands. The clear after a cavity
  // reset comes at least three clk_cav cycles after cavity_active fell, by
  // which time the core has seen the flag low and stopped taking.
  cfb_crossing_pointer #(
    .WIDTH (3)
  ) u_write_pointer (
    .clk       (clk_cav),
    .clear     (pointer_clear),
    .increment (capture_valid),
    .gray      (write_pointer),
    .index     (write_index)
  );

  // Gate each entry on its own write. No entry takes the sample of the clear edge,
  // because the pointer holds no known value before its first clear after power-up;
  // the reader follows the cleared pointer and never reads that entry.
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic entry_clk;

    cfb_clock_gate u_entry_gate (
      .clk         (clk_cav),
      .enable      (capture_valid && !pointer_clear && (write_index == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[k] <= {capture_q, capture_i};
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

  // Wait eight cycles after a core reset before taking. A sample captured
  // just before the release is written one clk_cav cycle later, and its
  // pointer step is seen within this wait, so only samples written after
  // the resume are taken.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resume_count <= 3'd0;
    end else if (!resumed) begin
      resume_count <= resume_count + 3'd1;
    end
  end

  assign resumed = resume_count == 3'd7;
  assign take    = resumed & cavity_seen & sample_ready & (distance != 3'd0);

  // Take the newest sample and count the older ones skipped. While the
  // cavity side is seen stopped, count from zero, where it restarts its
  // pointer before raising the flag. Until the core resumes, follow the
  // pointer without counting.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_taken   <= 3'd0;
      sample_valid <= 1'b0;
      taken        <= 1'b0;
      dropped_inc  <= 3'd0;
      stopped      <= 1'b1;
    end else begin
      if (!cavity_seen) begin
        last_taken <= 3'd0;
      end else if (!resumed || take) begin
        last_taken <= seen_binary;
      end
      sample_valid <= take;
      taken        <= take;
      dropped_inc  <= take ? distance - 3'd1 : 3'd0;
      stopped      <= !(resumed & cavity_seen);
    end
  end

  // Load the sample outputs only on a take
  cfb_clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_q <= memory[newest][111:56];
      sample_i <= memory[newest][55:0];
    end
  end

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] cav_reset_held = 2'd0;

  always_ff @(posedge clk_cav) begin
    if (!cav_rst_n && cav_reset_held != 2'd2) cav_reset_held <= cav_reset_held + 2'd1;
  end

  logic [1:0] core_reset_held = 2'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && core_reset_held != 2'd2) core_reset_held <= core_reset_held + 2'd1;
  end

  // Check the pointer rules. The checks read the resets as data, which
  // the lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property pointer_single_step;
    @(posedge clk_cav) disable iff (!cav_rst_n || cav_reset_held != 2'd2)
      !$past(pointer_clear) |-> $onehot0(write_pointer ^ $past(write_pointer));
  endproperty

  assert property (pointer_single_step);

  property pointer_held_in_reset;
    @(posedge clk_cav) disable iff (cav_reset_held != 2'd2)
      (!cav_rst_n && $past(!cav_rst_n)) |-> $stable(write_pointer);
  endproperty

  assert property (pointer_held_in_reset);

  property take_from_zero_after_restart;
    @(posedge clk_core) disable iff (!core_rst_n || core_reset_held != 2'd2)
      (take && !$past(cavity_seen)) |-> (last_taken == 3'd0);
  endproperty

  assert property (take_from_zero_after_restart);

  // verilator lint_on SYNCASYNCNET

endmodule
