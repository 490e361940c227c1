// Status and counter registers

module cfb_register_status #(
  parameter int MULTIPLIERS = 40
) (
  input  logic             scan_en,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       index,
  input  logic             turn_sum_select,

  input  logic [7:0]       cycles_per_sample,
  input  logic             clear_busy,
  input  logic             apply_pending,
  input  logic             pickup_stopped,
  input  logic             cavity_stopped,
  input  logic             drive_stopped,
  input  logic [55:0]      setpoint_i,
  input  logic [55:0]      setpoint_q,
  input  logic [63:0]      phase_corrections,
  input  logic [31:0]      turn_sum,

  input  logic             slot_processed,
  input  logic             slot_dropped,
  input  logic [1:0]       pickup_dropped_inc,
  input  logic [1:0]       sequence_error_inc,
  input  logic             turn_seen,
  input  logic             cavity_taken,
  input  logic [2:0]       cavity_dropped_inc,
  input  logic             drive_refused,

  output logic [1:0][31:0] bank
);

  logic [6:0][2:0]  increment;
  logic [6:0][31:0] counter;
  logic [31:0]      status;
  logic [31:0]      capability;
  logic [15:0][31:0] group;

  // Register the events, then count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'b00, slot_processed};
      increment[1] <= {1'b0, pickup_dropped_inc} + {2'b00, slot_dropped};
      increment[2] <= {1'b0, sequence_error_inc};
      increment[3] <= {2'b00, turn_seen};
      increment[4] <= {2'b00, cavity_taken};
      increment[5] <= cavity_dropped_inc;
      increment[6] <= {2'b00, drive_refused};
    end
  end

  for (genvar n = 0; n < 7; n++) begin : g_counter
    cfb_register_counter u_counter (
      .scan_en   (scan_en),
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (increment[n]),
      .count     (counter[n])
    );
  end

  // Arrange the read-only registers
  assign capability = {16'h0000, cycles_per_sample, 8'(MULTIPLIERS)};
  assign status     = {27'd0, drive_stopped, cavity_stopped, pickup_stopped, apply_pending, clear_busy};

  always_comb begin
    group = '0;
    for (int n = 0; n < 7; n++) begin
      group[n] = counter[n];
    end
    for (int k = 0; k < 4; k++) begin
      group[8 + k]  = {2'b00, setpoint_q[14*k +: 14], 2'b00, setpoint_i[14*k +: 14]};
      group[12 + k] = {16'h0000, phase_corrections[16*k +: 16]};
    end
  end

  // Select within each group, first stage of the read
  always_ff @(posedge clk) begin
    if (turn_sum_select) begin
      bank[0] <= turn_sum;
    end else if (index[0]) begin
      bank[0] <= status;
    end else begin
      bank[0] <= capability;
    end
    bank[1] <= group[index];
  end

endmodule
