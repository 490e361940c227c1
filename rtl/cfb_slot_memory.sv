// Slot memory

module cfb_slot_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        request_valid,
  input  logic [11:0] request_slot,
  output logic [15:0] entry_x1,
  output logic [15:0] entry_x2,
  output logic [15:0] entry_x3,
  output logic [15:0] entry_weight,
  input  logic [15:0] tilt_sample,

  input  logic        mem_req_valid,
  output logic        mem_req_ready,
  input  logic        mem_req_write,
  input  logic [11:0] mem_req_slot,
  input  logic [15:0] mem_req_weight,
  output logic        mem_rsp_valid,
  output logic [63:0] mem_rsp_data,

  output logic        clear_busy
);

  localparam int BANKS = 7;
  localparam int LAST_ADDRESS = 509;

  // Read data reaches the bank output four cycles after the read is
  // scheduled, and the write-back follows one cycle later, on the
  // opposite cycle parity to every bunch read.
  localparam int DATA_DELAY = 4;
  localparam int WRITEBACK_DELAY = 5;

  // Clear after reset
  logic [8:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= 9'd0;
    end else if (clear_busy) begin
      if (clear_address == 9'(LAST_ADDRESS)) begin
        clear_busy <= 1'b0;
      end else begin
        clear_address <= clear_address + 9'd1;
      end
    end
  end

  // Locate bunch slots
  logic [1:0] request_stage;
  logic       read_valid;
  logic [2:0] read_bank;
  logic [8:0] read_address;

  cfb_slot_locator u_bunch_locator (
    .clk     (clk),
    .slot    (request_slot),
    .bank    (read_bank),
    .address (read_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage <= 2'b00;
    end else begin
      request_stage <= {request_stage[0], request_valid};
    end
  end

  assign read_valid = request_stage[1];

  // Track each bunch read until its write-back
  // A slot returns no sooner than 32 clk_bx cycles later, so no read meets
  // the pending write-back of its own slot.
  logic [WRITEBACK_DELAY:1] flight_valid;
  logic [WRITEBACK_DELAY:1][2:0] flight_bank;
  logic [WRITEBACK_DELAY:1][8:0] flight_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[WRITEBACK_DELAY-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank[1] <= read_bank;
    flight_address[1] <= read_address;
    for (int stage = 2; stage <= WRITEBACK_DELAY; stage++) begin
      flight_bank[stage] <= flight_bank[stage-1];
      flight_address[stage] <= flight_address[stage-1];
    end
  end

  logic       write_valid;
  logic [2:0] write_bank;

  assign write_valid = flight_valid[WRITEBACK_DELAY];
  assign write_bank = flight_bank[WRITEBACK_DELAY];

  // Locate command slots
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_LOOKUP,
    COMMAND_LOCATED
  } command_state_t;

  command_state_t command_state;
  logic [2:0]     command_bank;
  logic [8:0]     command_address;
  logic           command_conflict;
  logic           command_accept;

  cfb_slot_locator u_command_locator (
    .clk     (clk),
    .slot    (mem_req_slot),
    .bank    (command_bank),
    .address (command_address)
  );

  // Give the command a cycle of its bank that the bunch path leaves free
  assign command_conflict = (read_valid && read_bank == command_bank)
                         || (write_valid && write_bank == command_bank);
  assign mem_req_ready = command_state == COMMAND_LOCATED && !clear_busy && !command_conflict;
  assign command_accept = mem_req_valid && mem_req_ready;

  // The command port holds its fields until ready, so the locator output
  // matches the request two cycles after it appears. A request that is
  // withdrawn starts the lookup again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (mem_req_valid) begin
            command_state <= COMMAND_LOOKUP;
          end
        end
        COMMAND_LOOKUP: begin
          command_state <= mem_req_valid ? COMMAND_LOCATED : COMMAND_IDLE;
        end
        default: begin
          if (command_accept || !mem_req_valid) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // Track command reads until their data leaves the banks
  logic [DATA_DELAY:1] response_valid;
  logic [DATA_DELAY:1][2:0] response_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= {response_valid[DATA_DELAY-1:1], command_accept && !mem_req_write};
    end
  end

  always_ff @(posedge clk) begin
    response_bank[1] <= command_bank;
    for (int stage = 2; stage <= DATA_DELAY; stage++) begin
      response_bank[stage] <= response_bank[stage-1];
    end
  end

  // Drive the bank buses
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] write_select;
  logic [BANKS-1:0] command_select;
  logic [8:0]       write_address;
  logic [31:0]      write_low;
  logic [15:0]      write_x3;
  logic [15:0]      command_weight;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_select[bank] = read_valid && read_bank == 3'(bank);
      write_select[bank] = clear_busy || (write_valid && write_bank == 3'(bank));
      command_select[bank] = command_accept && command_bank == 3'(bank);
    end
  end

  // The clear writes zero through the write-back and weight buses
  assign write_address = clear_busy ? clear_address : flight_address[WRITEBACK_DELAY];
  assign write_low = clear_busy ? 32'h0 : {entry_x1, tilt_sample};
  assign write_x3 = clear_busy ? 16'h0 : entry_x2;
  assign command_weight = clear_busy ? 16'h0 : mem_req_weight;

  // Banks
  logic [63:0] bank_word [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_pair
    cfb_slot_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .read_select     (read_select[bank]),
      .read_address    (read_address),
      .write_select    (write_select[bank]),
      .write_clear     (clear_busy),
      .write_address   (write_address),
      .write_low       (write_low),
      .write_x3        (write_x3),
      .command_select  (command_select[bank]),
      .command_write   (mem_req_write),
      .command_address (command_address),
      .command_weight  (command_weight),
      .read_low        (bank_word[bank][31:0]),
      .read_high       (bank_word[bank][63:32])
    );
  end

  // Select the bank outputs for the turn filter and the command port
  logic [63:0] entry_word;
  logic [63:0] response_word;

  always_comb begin
    entry_word = '0;
    response_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (flight_valid[DATA_DELAY] && flight_bank[DATA_DELAY] == 3'(bank)) begin
        entry_word = entry_word | bank_word[bank];
      end
      if (response_valid[DATA_DELAY] && response_bank[DATA_DELAY] == 3'(bank)) begin
        response_word = response_word | bank_word[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_x1 <= entry_word[15:0];
    entry_x2 <= entry_word[31:16];
    entry_x3 <= entry_word[47:32];
    entry_weight <= entry_word[63:48];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rsp_valid <= 1'b0;
    end else begin
      mem_rsp_valid <= response_valid[DATA_DELAY];
    end
  end

  // Take the response word only while it can change
  // The word is zero on every edge without a response, so after the edge that
  // follows a response it only reloads zero; the clear after reset opens the
  // gate until the first zero is in.
  logic response_clk;

  cfb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_valid[DATA_DELAY] || mem_rsp_valid || clear_busy),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    mem_rsp_data <= response_word;
  end

endmodule
