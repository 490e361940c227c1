// Shadow coefficient registers

module cfb_register_shadow (
  input  logic              scan_en,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write,
  input  logic [15:0]       address,
  input  logic [15:0]       data,

  output logic [15:0]       tilt_gain_a,
  output logic [15:0]       tilt_gain_b,
  output logic [63:0]       fir_taps,
  output logic [63:0]       reg_gains,
  output logic [63:0]       phase_bases,
  output logic [55:0]       amplitudes,
  output logic [255:0]      matrix_re,
  output logic [255:0]      matrix_im,
  output logic [63:0]       kp_gains,
  output logic [63:0]       ki_gains,

  output logic [4:0][15:0]  bank
);

  logic [3:0][15:0]  fir_tap;
  logic [3:0][15:0]  reg_gain;
  logic [3:0][15:0]  phase_base;
  logic [3:0][13:0]  amplitude;
  logic [15:0][15:0] matrix_real;
  logic [15:0][15:0] matrix_imaginary;
  logic [3:0][15:0]  kp;
  logic [3:0][15:0]  ki;

  logic              tilt_gain_a_clk;
  logic              tilt_gain_b_clk;

  // Write one register, each behind a gate of its own address
  cfb_clock_gate u_tilt_gain_a_gate (
    .clk         (clk),
    .enable      (write && (address == 16'h0100)),
    .test_enable (scan_en),
    .gated_clk   (tilt_gain_a_clk)
  );

  always_ff @(posedge tilt_gain_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_gain_a <= '0;
    end else begin
      tilt_gain_a <= data;
    end
  end

  cfb_clock_gate u_tilt_gain_b_gate (
    .clk         (clk),
    .enable      (write && (address == 16'h0101)),
    .test_enable (scan_en),
    .gated_clk   (tilt_gain_b_clk)
  );

  always_ff @(posedge tilt_gain_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_gain_b <= '0;
    end else begin
      tilt_gain_b <= data;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_cavity
    logic fir_tap_clk;
    logic reg_gain_clk;
    logic phase_base_clk;
    logic amplitude_clk;
    logic kp_clk;
    logic ki_clk;

    cfb_clock_gate u_fir_tap_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0104 + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (fir_tap_clk)
    );

    always_ff @(posedge fir_tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        fir_tap[k] <= '0;
      end else begin
        fir_tap[k] <= data;
      end
    end

    cfb_clock_gate u_reg_gain_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0108 + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (reg_gain_clk)
    );

    always_ff @(posedge reg_gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        reg_gain[k] <= '0;
      end else begin
        reg_gain[k] <= data;
      end
    end

    cfb_clock_gate u_phase_base_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h010C + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (phase_base_clk)
    );

    always_ff @(posedge phase_base_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_base[k] <= '0;
      end else begin
        phase_base[k] <= data;
      end
    end

    cfb_clock_gate u_amplitude_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0110 + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude[k] <= '0;
      end else begin
        amplitude[k] <= data[13:0];
      end
    end

    cfb_clock_gate u_kp_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0140 + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (kp_clk)
    );

    always_ff @(posedge kp_clk or negedge rst_n) begin
      if (!rst_n) begin
        kp[k] <= '0;
      end else begin
        kp[k] <= data;
      end
    end

    cfb_clock_gate u_ki_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0144 + 16'(k))),
      .test_enable (scan_en),
      .gated_clk   (ki_clk)
    );

    always_ff @(posedge ki_clk or negedge rst_n) begin
      if (!rst_n) begin
        ki[k] <= '0;
      end else begin
        ki[k] <= data;
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_matrix
    logic real_clk;
    logic imaginary_clk;

    cfb_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0120 + 16'(2 * e))),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    always_ff @(posedge real_clk or negedge rst_n) begin
      if (!rst_n) begin
        matrix_real[e] <= '0;
      end else begin
        matrix_real[e] <= data;
      end
    end

    cfb_clock_gate u_imaginary_gate (
      .clk         (clk),
      .enable      (write && (address == 16'h0121 + 16'(2 * e))),
      .test_enable (scan_en),
      .gated_clk   (imaginary_clk)
    );

    always_ff @(posedge imaginary_clk or negedge rst_n) begin
      if (!rst_n) begin
        matrix_imaginary[e] <= '0;
      end else begin
        matrix_imaginary[e] <= data;
      end
    end
  end

  assign fir_taps    = fir_tap;
  assign reg_gains   = reg_gain;
  assign phase_bases = phase_base;
  assign amplitudes  = amplitude;
  assign matrix_re   = matrix_real;
  assign matrix_im   = matrix_imaginary;
  assign kp_gains    = kp;
  assign ki_gains    = ki;

  // Select within each group of sixteen addresses, first stage of the read
  always_ff @(posedge clk) begin
    case (address[3:0])
      4'h0:    bank[0] <= tilt_gain_a;
      4'h1:    bank[0] <= tilt_gain_b;
      4'h2:    bank[0] <= '0;
      4'h3:    bank[0] <= '0;
      default: begin
        case (address[3:2])
          2'd1:    bank[0] <= fir_tap[address[1:0]];
          2'd2:    bank[0] <= reg_gain[address[1:0]];
          default: bank[0] <= phase_base[address[1:0]];
        endcase
      end
    endcase
    bank[1] <= {2'b00, amplitude[address[1:0]]};
    if (address[0]) begin
      bank[2] <= matrix_imaginary[{1'b0, address[3:1]}];
      bank[3] <= matrix_imaginary[{1'b1, address[3:1]}];
    end else begin
      bank[2] <= matrix_real[{1'b0, address[3:1]}];
      bank[3] <= matrix_real[{1'b1, address[3:1]}];
    end
    bank[4] <= address[2] ? ki[address[1:0]] : kp[address[1:0]];
  end

endmodule
