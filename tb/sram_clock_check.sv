// SRAM clock check
`timescale 1ns/1ps

package cfb_sram_clock_pkg;

  localparam int BANKS = 7;
  localparam int MACROS = 2 * BANKS;

  // Rising clk0 edges that each macro took while rst_core_n was high
  longint edges[MACROS];
  string  paths[MACROS];
  int     probes;

  // Macro index: twice the bank, plus one for the high macro
  function automatic string macro_name(int index);
    return $sformatf("bank %0d %s", index / 2, index[0] ? "high" : "low ");
  endfunction

  // Find the bank and the half in an instance name, as the RTL and the flat netlists both spell it
  function automatic int macro_index(string path);
    int start;
    int bank;
    bank = -1;
    for (int n = 0; n + 10 <= path.len(); n++) begin
      if (path.substr(n, n + 9) == "bank_pair[") begin
        start = n + 10;
        bank = 0;
        while (start < path.len() && path[start] >= "0" && path[start] <= "9") begin
          bank = bank * 10 + (path[start] - "0");
          start++;
        end
        break;
      end
    end
    if (bank < 0 || bank >= BANKS) return -1;
    for (int n = start; n + 5 <= path.len(); n++) begin
      if (path.substr(n, n + 4) == "u_low") return 2 * bank;
      if (n + 6 <= path.len() && path.substr(n, n + 5) == "u_high") return 2 * bank + 1;
    end
    return -1;
  endfunction

endpackage

// Count the edges at one macro's clk0
module cfb_sram_clock_probe (
  input logic clk0,
  input logic rst_core_n
);
  import cfb_sram_clock_pkg::*;

  int index = -1;

  initial begin
    index = macro_index($sformatf("%m"));
    if (index < 0) begin
      $error("sram clock: cannot tell the bank of macro %m");
    end else if (paths[index] != "") begin
      $error("sram clock: %m and %s both read as %s", paths[index], macro_name(index));
      index = -1;
    end else begin
      paths[index] = $sformatf("%m");
      probes++;
    end
  end

  always @(posedge clk0) begin
    if (rst_core_n === 1'b1 && index >= 0) edges[index]++;
  end
endmodule

// Compare each macro's clk0 edges with the accesses that the traffic at the ports calls for
module cfb_sram_clock_check (
  input logic        clk_core,
  input logic        clk_bx,
  input logic        rst_core_n,
  input logic        rst_bx_n,
  input logic        scan_mode,
  input logic        pu_valid,
  input logic [11:0] pu_slot,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [31:0] cmd_data,
  input logic        rsp_valid,
  input logic        rsp_ready,
  input logic [31:0] rsp_data
);
  import cfb_sram_clock_pkg::*;

  localparam int          CLEAR_WRITES   = 510;
  localparam int          LAST_SLOT      = 3563;
  localparam logic [3:0]  OP_WRITE        = 4'h1;
  localparam logic [3:0]  OP_READ         = 4'h2;
  localparam logic [3:0]  OP_WRITE_WEIGHT = 4'h3;
  localparam logic [3:0]  OP_READ_SLOT    = 4'h4;
  localparam logic [15:0] SLOTS_PROCESSED = 16'h0010;

  // Slots captured this many clk_core cycles after the release are dropped by the clear, from
  // the second bound on they are processed, and in between either
  localparam int DROPPED_BEFORE   = 480;
  localparam int PROCESSED_FROM   = 540;
  localparam int CLEAR_DONE       = 600;

  // A SLOTS_PROCESSED read is a compare point when no valid slot came for this long before it
  localparam realtime QUIET_NS = 2000.0;

  // Entries that a pickup reset may clear from the crossing
  localparam int BX_RESET_EDGES = 8;

  typedef enum int {CERTAIN, CLEAR_END, BX_RESET} entry_kind_t;

  typedef struct {
    realtime     at;
    int          bank;
    entry_kind_t kind;
  } entry_t;

  // Span since the release or the last compare point
  bit      span_open;
  realtime span_start;
  int      compares;
  int      failures;
  longint  edge_base[MACROS];
  int      clears;
  longint  processed_before;
  int      certain[BANKS];
  int      clear_end[$];
  int      bx_reset[$];
  int      bx_resets;
  bit      saturated;
  bit      mixed;
  int      command_reads[BANKS];
  int      weight_writes[BANKS];
  int      span_valid;
  entry_t  recent[$];

  // Port timing
  longint  core_edges;
  realtime core_edge_time;
  realtime core_period;
  realtime bx_edge_time;
  realtime bx_period;
  realtime last_valid_time = -1.0e9;
  realtime scan_high_time = -1.0e9;
  bit      undecided_said;

  function automatic void undecided(string text);
    failures++;
    if (!undecided_said) $error("sram clock: %0.3f ns: cannot decide the accesses: %s", $realtime, text);
    undecided_said = 1;
  endfunction

  function automatic void start_span(int clear_writes, longint processed);
    span_start = $realtime;
    foreach (edge_base[m]) edge_base[m] = edges[m];
    clears = clear_writes;
    processed_before = processed;
    foreach (certain[b]) certain[b] = 0;
    foreach (command_reads[b]) command_reads[b] = 0;
    foreach (weight_writes[b]) weight_writes[b] = 0;
    clear_end.delete();
    bx_reset.delete();
    recent.delete();
    bx_resets = 0;
    saturated = 0;
    mixed = 0;
    span_valid = 0;
  endfunction

  // Open a span at each core release, close it at each core reset
  always @(rst_core_n) begin
    if (rst_core_n === 1'b1) begin
      span_open = 1;
      core_edges = 0;
      start_span(CLEAR_WRITES, 0);
      $display("sram clock: %0.3f ns: rst_core_n released, counting %0d clear writes and the traffic from here",
               $realtime, CLEAR_WRITES);
    end else if (span_open) begin
      span_open = 0;
      $display("sram clock: %0.3f ns: rst_core_n asserted, the span from %0.3f ns is cut and not compared",
               $realtime, span_start);
    end
  end

  always @(posedge clk_core) begin
    if (core_edge_time > 0) core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (rst_core_n === 1'b1) core_edges++;
  end

  // Pickup receiver at the ports: reset synchroniser and sequence check
  logic        bx_first;
  logic        bx_released;
  logic        capture_valid;
  logic [11:0] capture_slot = '0;
  logic [11:0] previous_slot = '0;
  longint      capture_edges;
  bit          capture_running;
  logic        started;
  logic        in_sequence;
  logic [4:0]  quiet_cycles;
  logic        sequence_error;
  logic        accepted;

  always @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      bx_first <= 1'b0;
      bx_released <= 1'b0;
    end else begin
      bx_first <= 1'b1;
      bx_released <= bx_first;
    end
  end

  always_comb begin
    sequence_error = started && (capture_slot > 12'(LAST_SLOT) ||
                                 capture_slot != ((previous_slot == 12'(LAST_SLOT)) ? 12'd0 : previous_slot + 12'd1));
    accepted = !sequence_error && (in_sequence || (capture_slot == 12'd0 && quiet_cycles == 5'd31));
  end

  always @(posedge clk_bx or negedge bx_released) begin
    if (!bx_released) begin
      capture_valid <= 1'b0;
      started <= 1'b0;
      in_sequence <= 1'b0;
      quiet_cycles <= 5'd0;
    end else begin
      if (capture_valid && accepted) take_entry();
      capture_valid <= pu_valid;
      started <= 1'b1;
      in_sequence <= accepted;
      if (sequence_error) quiet_cycles <= 5'd0;
      else if (quiet_cycles != 5'd31) quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  always @(posedge clk_bx) begin
    if (bx_edge_time > 0) bx_period = $realtime - bx_edge_time;
    bx_edge_time = $realtime;
    capture_slot <= pu_slot;
    previous_slot <= capture_slot;
    capture_edges <= core_edges;
    capture_running <= span_open;
    if (pu_valid === 1'b1 && rst_bx_n === 1'b1) begin
      last_valid_time = $realtime;
      if (span_open) span_valid++;
      if ($realtime - scan_high_time < QUIET_NS) undecided("a valid slot next to scan_mode high");
    end
  end

  // Sort a valid entry that enters the crossing by what becomes of it in the bunch path
  function automatic void take_entry();
    entry_t entry;
    if (!span_open || !capture_running || capture_edges < DROPPED_BEFORE) return;
    entry.at = $realtime;
    entry.bank = int'(capture_slot) % BANKS;
    if (bx_period < 2.0 * core_period) saturated = 1;
    if (capture_edges < PROCESSED_FROM) begin
      entry.kind = CLEAR_END;
      clear_end.push_back(entry.bank);
    end else begin
      entry.kind = CERTAIN;
      certain[entry.bank]++;
    end
    recent.push_back(entry);
    if (recent.size() > 4 * BX_RESET_EDGES) void'(recent.pop_front());
  endfunction

  // The core side stops popping a few cycles after rst_bx_n, so the last entries may be cleared unprocessed
  always @(negedge rst_bx_n) begin
    int moved;
    moved = 0;
    foreach (recent[n]) begin
      if (recent[n].at < $realtime - BX_RESET_EDGES * bx_period) continue;
      if (recent[n].kind == CERTAIN) begin
        certain[recent[n].bank]--;
        bx_reset.push_back(recent[n].bank);
        moved++;
      end else begin
        mixed = 1;
      end
    end
    recent.delete();
    if (moved > 0) bx_resets++;
    if (span_open)
      $display("sram clock: %0.3f ns: rst_bx_n asserted, %0d valid slots in flight may be processed or cleared",
               $realtime, moved);
  end

  // Command and response streams, taken as the bench takes them, at the falling edge
  int         command_words;
  logic [3:0] command_opcode;
  bit         scan_high_in_command;
  bit         scan_low_in_command;
  int         response_words;
  logic [3:0] response_opcode;
  bit         processed_next;

  always @(negedge clk_core) begin
    if (scan_mode !== 1'b0) begin
      scan_high_time = $realtime;
      scan_high_in_command = 1;
      if (span_open && $realtime - last_valid_time < QUIET_NS) undecided("scan_mode high next to a valid slot");
    end else begin
      scan_low_in_command = 1;
    end
    if (rst_core_n !== 1'b1) begin
      command_words = 0;
      response_words = 0;
      processed_next = 0;
    end else begin
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) take_command(cmd_data);
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) take_response(rsp_data);
    end
  end

  function automatic void take_command(logic [31:0] word);
    if (command_words > 0) begin
      command_words--;
      return;
    end
    command_opcode = word[31:28];
    command_words = (command_opcode == OP_WRITE || command_opcode == OP_WRITE_WEIGHT) ? 1 : 0;
    scan_high_in_command = (scan_mode !== 1'b0);
    scan_low_in_command = (scan_mode === 1'b0);
  endfunction

  function automatic void take_response(logic [31:0] word);
    logic [3:0] status;
    int slot;
    if (response_words > 0) begin
      if (processed_next) compare(longint'(word));
      processed_next = 0;
      response_words--;
      return;
    end
    response_opcode = word[31:28];
    status = word[27:24];
    slot = int'(word[15:0]);
    response_words = 0;
    if (status == 4'h0 && response_opcode == OP_READ) response_words = 1;
    if (status == 4'h0 && response_opcode == OP_READ_SLOT) response_words = 2;
    processed_next = (status == 4'h0 && response_opcode == OP_READ && word[15:0] == SLOTS_PROCESSED);

    // A slot command reaches its bank unless scan_mode holds the macros deselected throughout
    if (status == 4'h0 && (response_opcode == OP_READ_SLOT || response_opcode == OP_WRITE_WEIGHT) && span_open) begin
      if (scan_high_in_command && scan_low_in_command) begin
        undecided($sformatf("scan_mode changed during a command to slot %0d", slot));
      end else if (!scan_high_in_command) begin
        if (response_opcode == OP_READ_SLOT) command_reads[slot % BANKS]++;
        else weight_writes[slot % BANKS]++;
      end
    end
  endfunction

  // Compare every macro at an idle SLOTS_PROCESSED read, which gives the write-backs since the release
  function automatic void compare(longint processed);
    longint delta;
    int     known;
    int     extra;
    int     ambiguous;
    int     bunch[BANKS];
    longint taken[MACROS];
    longint expected[MACROS];
    longint low_taken;
    longint low_expected;
    bit     split;
    string  reason;
    if (!span_open) return;
    if (core_edges < CLEAR_DONE || $realtime - last_valid_time < QUIET_NS) begin
      $display("sram clock: %0.3f ns: SLOTS_PROCESSED read with slots in flight, not a compare point", $realtime);
      return;
    end
    if (probes != MACROS) begin
      failures++;
      $error("sram clock: found %0d macros, not %0d", probes, MACROS);
    end
    compares++;
    delta = processed - processed_before;
    known = 0;
    foreach (certain[b]) begin
      bunch[b] = certain[b];
      known += certain[b];
    end
    ambiguous = clear_end.size() + bx_reset.size();
    extra = int'(delta) - known;

    // Place the write-backs in banks: the entries either side of a clear end or a pickup reset are
    // processed up to one point in their order, which the count fixes
    split = 1;
    reason = "";
    if (saturated) begin
      split = 0;
      reason = "the pickup crossing filled, so which slots it dropped is not known";
    end else if (mixed || bx_resets > 1 || (clear_end.size() > 0 && bx_reset.size() > 0)) begin
      split = 0;
      reason = "more than one clear end or pickup reset in the span";
    end else if (extra < 0 || extra > ambiguous) begin
      failures++;
      $error("sram clock: %0.3f ns: SLOTS_PROCESSED rose by %0d, the traffic gives %0d to %0d",
             $realtime, delta, known, known + ambiguous);
      split = 0;
      reason = "SLOTS_PROCESSED does not fit the traffic";
    end else if (clear_end.size() > 0) begin
      for (int n = clear_end.size() - extra; n < clear_end.size(); n++) bunch[clear_end[n]]++;
    end else begin
      for (int n = 0; n < extra; n++) bunch[bx_reset[n]]++;
    end

    foreach (taken[m]) begin
      taken[m] = edges[m] - edge_base[m];
      expected[m] = clears + 2 * bunch[m / 2] + command_reads[m / 2] + (m % 2 == 1 ? weight_writes[m / 2] : 0);
    end

    $display("sram clock: %0.3f ns: compare point %0d, span from %0.3f ns: %0d clear writes, %0d write-backs, %0d command reads, %0d weight writes%s",
             $realtime, compares, span_start, clears, delta, command_reads.sum(), weight_writes.sum(),
             split ? "" : {", banks compared as sums: ", reason});
    if (split) begin
      foreach (taken[m]) begin
        $display("sram clock: %s: %0d clk0 edges, %0d accesses (%0d clear, %0d bunch, %0d command reads, %0d weight writes)",
                 macro_name(m), taken[m], expected[m], clears, 2 * bunch[m / 2], command_reads[m / 2],
                 m % 2 == 1 ? weight_writes[m / 2] : 0);
        if (taken[m] != expected[m]) begin
          failures++;
          $error("sram clock: %s took %0d clk0 edges in the span from %0.3f ns, the traffic calls for %0d accesses",
                 macro_name(m), taken[m], span_start, expected[m]);
        end
      end
    end else begin
      low_taken = 0;
      low_expected = BANKS * clears + 2 * delta + command_reads.sum();
      for (int b = 0; b < BANKS; b++) begin
        low_taken += taken[2 * b];
        $display("sram clock: bank %0d: %0d and %0d clk0 edges, high less low %0d, weight writes %0d", b,
                 taken[2 * b], taken[2 * b + 1], taken[2 * b + 1] - taken[2 * b], weight_writes[b]);
        if (taken[2 * b + 1] - taken[2 * b] != weight_writes[b]) begin
          failures++;
          $error("sram clock: bank %0d high macro took %0d clk0 edges more than the low one, the traffic calls for %0d weight writes",
                 b, taken[2 * b + 1] - taken[2 * b], weight_writes[b]);
        end
      end
      $display("sram clock: low macros: %0d clk0 edges, %0d accesses", low_taken, low_expected);
      if (low_taken != low_expected) begin
        failures++;
        $error("sram clock: the low macros took %0d clk0 edges in the span from %0.3f ns, the traffic calls for %0d accesses",
               low_taken, span_start, low_expected);
      end
    end
    start_span(0, processed);
  endfunction

  // Hold the run's end to the last compare point: nothing may reach a macro after it but slot commands
  final begin
    longint taken;
    longint expected;
    if (compares == 0) begin
      $error("sram clock: the run had no idle SLOTS_PROCESSED read to compare at");
    end else if (span_open && span_valid > 0) begin
      $error("sram clock: %0d valid slots after the last compare point, at %0.3f ns, are not compared", span_valid, span_start);
    end else if (span_open) begin
      for (int m = 0; m < MACROS; m++) begin
        taken = edges[m] - edge_base[m];
        expected = clears + command_reads[m / 2] + (m % 2 == 1 ? weight_writes[m / 2] : 0);
        if (taken != expected)
          $error("sram clock: %s took %0d clk0 edges after the last compare point, the commands call for %0d",
                 macro_name(m), taken, expected);
      end
    end
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 cfb_sram_clock_probe u_clock_probe (
  .clk0       (clk0),
  .rst_core_n (amakihi_cfb_tb.rst_core_n)
);

bind amakihi_cfb_tb cfb_sram_clock_check u_sram_clock_check (
  .clk_core   (clk_core),
  .clk_bx     (clk_bx),
  .rst_core_n (rst_core_n),
  .rst_bx_n   (rst_bx_n),
  .scan_mode  (scan_mode),
  .pu_valid   (pu_valid),
  .pu_slot    (pu_slot),
  .cmd_valid  (cmd_valid),
  .cmd_ready  (cmd_ready),
  .cmd_data   (cmd_data),
  .rsp_valid  (rsp_valid),
  .rsp_ready  (rsp_ready),
  .rsp_data   (rsp_data)
);
