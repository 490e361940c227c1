// Command port

module cfb_command_port #(
  parameter int MULTIPLIERS = 40
) (
  input  logic         scan_en,   // test enable of the clock gates
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  // Header bits 27:16 are zero by definition and are not checked
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cmd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [31:0]  rsp_data,

  output logic [15:0]  tilt_gain_a,
  output logic [15:0]  tilt_gain_b,
  output logic [63:0]  fir_taps,
  output logic [63:0]  reg_gains,
  output logic [63:0]  phase_bases,
  output logic [55:0]  amplitudes,
  output logic [255:0] matrix_re,
  output logic [255:0] matrix_im,
  output logic [63:0]  kp_gains,
  output logic [63:0]  ki_gains,

  output logic         apply_req,
  output logic         apply_cancel,
  input  logic         switched_tilt,
  input  logic         switched_filter,
  input  logic         switched_regulator,
  input  logic         switched_matrix,
  input  logic         switched_pi,

  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [11:0]  mem_req_slot,
  output logic [15:0]  mem_req_weight,
  input  logic         mem_rsp_valid,
  input  logic [63:0]  mem_rsp_data,

  input  logic         clear_busy,
  input  logic [55:0]  setpoint_i,
  input  logic [55:0]  setpoint_q,
  input  logic [63:0]  phase_corrections,
  input  logic [31:0]  turn_sum,
  input  logic [7:0]   cycles_per_sample,

  input  logic         slot_processed,
  input  logic         slot_dropped,
  input  logic         turn_seen,
  input  logic [1:0]   pickup_dropped_inc,
  input  logic [1:0]   sequence_error_inc,
  input  logic         pickup_stopped,
  input  logic         cavity_taken,
  input  logic [2:0]   cavity_dropped_inc,
  input  logic         cavity_stopped,
  input  logic         drive_refused,
  input  logic         drive_stopped
);

  localparam logic [3:0] OpWrite       = 4'h1;
  localparam logic [3:0] OpRead        = 4'h2;
  localparam logic [3:0] OpWriteWeight = 4'h3;
  localparam logic [3:0] OpReadSlot    = 4'h4;
  localparam logic [3:0] OpApply       = 4'h5;
  localparam logic [3:0] OpCancel      = 4'h6;

  localparam logic [3:0] Done       = 4'd0;
  localparam logic [3:0] Refused    = 4'd1;
  localparam logic [3:0] BadAddress = 4'd2;
  localparam logic [3:0] Unknown    = 4'd3;

  localparam logic [15:0] LastSlot = 16'd3563;

  typedef enum logic [2:0] {
    Header,
    Decode,
    Data,
    Execute,
    Select,
    Memory,
    MemoryWait,
    Respond
  } state_t;

  state_t           state;
  state_t           state_next;
  logic [3:0]       opcode;
  logic [15:0]      address;
  logic [15:0]      data;
  logic             coefficient_address;
  logic             status_address;
  logic             readable;
  logic             coefficient;
  logic             slot_valid;
  logic [4:0]       pending;
  logic             apply_pending;
  logic [4:0]       switched;
  logic             shadow_write;
  logic             apply_now;
  logic             cancel_now;
  logic [3:0]       status;
  logic [1:0][31:0] words;
  logic [1:0]       words_left;
  logic [31:0]      read_word;
  logic [4:0][15:0] shadow_bank;
  logic [1:0][31:0] status_bank;

  assign apply_pending = |pending;
  assign switched      = {switched_pi, switched_matrix, switched_regulator, switched_filter, switched_tilt};

  // Register map
  assign coefficient_address = (address[15:8] == 8'h01) &&
                               ((address[7:1] == 7'h00) ||
                                ((address[7:4] == 4'h0) && (address[3:2] != 2'b00)) ||
                                (address[7:2] == 6'b000100) ||
                                (address[7:5] == 3'b001) ||
                                (address[7:3] == 5'b01000));

  assign status_address = (address[15:8] == 8'h00) &&
                          ((address[7:1] == 7'h00) ||
                           ((address[7:4] == 4'h1) && (address[3:0] != 4'h7)) ||
                           (address[7:0] == 8'h20));

  // Step through one packet
  always_comb begin
    state_next = state;
    case (state)
      Header: begin
        if (cmd_valid && cmd_ready) begin
          state_next = Decode;
        end
      end
      Decode: begin
        case (opcode)
          OpWrite:       state_next = Data;
          OpWriteWeight: state_next = Data;
          OpRead:        state_next = Select;
          default:       state_next = Execute;
        endcase
      end
      Data: begin
        if (cmd_valid && cmd_ready) begin
          state_next = Execute;
        end
      end
      Execute: begin
        if ((opcode == OpWriteWeight || opcode == OpReadSlot) && slot_valid) begin
          state_next = Memory;
        end else begin
          state_next = Respond;
        end
      end
      Select: state_next = Respond;
      Memory: begin
        if (mem_req_ready) begin
          state_next = mem_req_write ? Respond : MemoryWait;
        end
      end
      MemoryWait: begin
        if (mem_rsp_valid) begin
          state_next = Respond;
        end
      end
      Respond: begin
        if (rsp_ready && words_left == 2'd0) begin
          state_next = Header;
        end
      end
      default: state_next = Header;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= Header;
      cmd_ready <= 1'b0;
    end else begin
      state     <= state_next;
      cmd_ready <= (state_next == Header) || (state_next == Data);
    end
  end

  // Capture the header and data words and decode the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode      <= '0;
      address     <= '0;
      data        <= '0;
      readable    <= 1'b0;
      coefficient <= 1'b0;
      slot_valid  <= 1'b0;
    end else begin
      if (state == Header && cmd_valid && cmd_ready) begin
        opcode  <= cmd_data[31:28];
        address <= cmd_data[15:0];
      end
      if (state == Data && cmd_valid && cmd_ready) begin
        data <= cmd_data[15:0];
      end
      if (state == Decode) begin
        readable    <= status_address || coefficient_address;
        coefficient <= coefficient_address;
        slot_valid  <= address <= LastSlot;
      end
    end
  end

  // Carry out writes, applies and cancels
  assign shadow_write = (state == Execute) && (opcode == OpWrite) && coefficient && !apply_pending;
  assign apply_now    = (state == Execute) && (opcode == OpApply) && !apply_pending;
  assign cancel_now   = (state == Execute) && (opcode == OpCancel) && apply_pending;

  always_comb begin
    case (opcode)
      OpWrite:       status = !coefficient ? BadAddress : (apply_pending ? Refused : Done);
      OpWriteWeight: status = slot_valid ? Done : BadAddress;
      OpReadSlot:    status = slot_valid ? Done : BadAddress;
      OpApply:       status = apply_pending ? Refused : Done;
      OpCancel:      status = apply_pending ? Done : Refused;
      default:       status = Unknown;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      apply_req    <= 1'b0;
      apply_cancel <= 1'b0;
    end else begin
      apply_req    <= apply_now;
      apply_cancel <= cancel_now;
      if (apply_now) begin
        pending <= '1;
      end else if (cancel_now) begin
        pending <= '0;
      end else begin
        pending <= pending & ~switched;
      end
    end
  end

  // Slot memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid  <= 1'b0;
      mem_req_write  <= 1'b0;
      mem_req_slot   <= '0;
      mem_req_weight <= '0;
    end else begin
      if (state == Execute && state_next == Memory) begin
        mem_req_valid  <= 1'b1;
        mem_req_write  <= opcode == OpWriteWeight;
        mem_req_slot   <= address[11:0];
        mem_req_weight <= data;
      end else if (mem_req_ready) begin
        mem_req_valid <= 1'b0;
      end
    end
  end

  // Second stage of the register read, into the response word
  always_comb begin
    if (!address[8]) begin
      read_word = address[4] ? status_bank[1] : status_bank[0];
    end else if (address[6]) begin
      read_word = {16'h0000, shadow_bank[4]};
    end else begin
      read_word = {16'h0000, shadow_bank[{1'b0, address[5:4]}]};
    end
  end

  // Send the response words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_data   <= '0;
      words      <= '0;
      words_left <= 2'd0;
    end else begin
      if (state_next == Respond && state != Respond) begin
        rsp_valid <= 1'b1;
        if (state == Select) begin
          rsp_data   <= {opcode, readable ? Done : BadAddress, 8'h00, address};
          words[0]   <= read_word;
          words_left <= readable ? 2'd1 : 2'd0;
        end else if (state == MemoryWait) begin
          rsp_data   <= {opcode, Done, 8'h00, address};
          words      <= mem_rsp_data;
          words_left <= 2'd2;
        end else begin
          rsp_data   <= {opcode, status, 8'h00, address};
          words_left <= 2'd0;
        end
      end else if (state == Respond && rsp_ready) begin
        if (words_left == 2'd0) begin
          rsp_valid <= 1'b0;
        end else begin
          rsp_data   <= words[0];
          words[0]   <= words[1];
          words_left <= words_left - 2'd1;
        end
      end
    end
  end

  cfb_register_shadow u_shadow (
    .scan_en     (scan_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (shadow_write),
    .address     (address),
    .data        (data),
    .tilt_gain_a (tilt_gain_a),
    .tilt_gain_b (tilt_gain_b),
    .fir_taps    (fir_taps),
    .reg_gains   (reg_gains),
    .phase_bases (phase_bases),
    .amplitudes  (amplitudes),
    .matrix_re   (matrix_re),
    .matrix_im   (matrix_im),
    .kp_gains    (kp_gains),
    .ki_gains    (ki_gains),
    .bank        (shadow_bank)
  );

  cfb_register_status #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_status (
    .scan_en            (scan_en),
    .clk                (clk),
    .rst_n              (rst_n),
    .index              (address[3:0]),
    .turn_sum_select    (address[5]),
    .cycles_per_sample  (cycles_per_sample),
    .clear_busy         (clear_busy),
    .apply_pending      (apply_pending),
    .pickup_stopped     (pickup_stopped),
    .cavity_stopped     (cavity_stopped),
    .drive_stopped      (drive_stopped),
    .setpoint_i         (setpoint_i),
    .setpoint_q         (setpoint_q),
    .phase_corrections  (phase_corrections),
    .turn_sum           (turn_sum),
    .slot_processed     (slot_processed),
    .slot_dropped       (slot_dropped),
    .pickup_dropped_inc (pickup_dropped_inc),
    .sequence_error_inc (sequence_error_inc),
    .turn_seen          (turn_seen),
    .cavity_taken       (cavity_taken),
    .cavity_dropped_inc (cavity_dropped_inc),
    .drive_refused      (drive_refused),
    .bank               (status_bank)
  );

  // Hold the checks off until the reset has held for two edges, so that neither the registers nor the
  // history of $past still show a value from before the first reset
  logic [1:0] reset_held = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_held != 2'd2) reset_held <= reset_held + 2'd1;
  end

  // Check the stream rules. The checks read the reset as data, which the
  // lint rule on mixed reset use does not expect.
  // verilator lint_off SYNCASYNCNET
  property response_held;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      (rsp_valid && !rsp_ready) |=> (rsp_valid && $stable(rsp_data));
  endproperty

  assert property (response_held);

  property ready_low_while_responding;
    @(posedge clk) disable iff (!rst_n || reset_held != 2'd2)
      rsp_valid |-> !cmd_ready;
  endproperty

  assert property (ready_low_while_responding);
  // verilator lint_on SYNCASYNCNET

endmodule
