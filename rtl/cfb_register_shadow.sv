// Shadow coefficient registers

module cfb_register_shadow (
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

  // Write one register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_gain_a      <= '0;
      tilt_gain_b      <= '0;
      fir_tap          <= '0;
      reg_gain         <= '0;
      phase_base       <= '0;
      amplitude        <= '0;
      matrix_real      <= '0;
      matrix_imaginary <= '0;
      kp               <= '0;
      ki               <= '0;
    end else if (write) begin
      if (address == 16'h0100) begin
        tilt_gain_a <= data;
      end
      if (address == 16'h0101) begin
        tilt_gain_b <= data;
      end
      for (int k = 0; k < 4; k++) begin
        if (address == 16'h0104 + 16'(k)) begin
          fir_tap[k] <= data;
        end
        if (address == 16'h0108 + 16'(k)) begin
          reg_gain[k] <= data;
        end
        if (address == 16'h010C + 16'(k)) begin
          phase_base[k] <= data;
        end
        if (address == 16'h0110 + 16'(k)) begin
          amplitude[k] <= data[13:0];
        end
        if (address == 16'h0140 + 16'(k)) begin
          kp[k] <= data;
        end
        if (address == 16'h0144 + 16'(k)) begin
          ki[k] <= data;
        end
      end
      for (int e = 0; e < 16; e++) begin
        if (address == 16'h0120 + 16'(2 * e)) begin
          matrix_real[e] <= data;
        end
        if (address == 16'h0121 + 16'(2 * e)) begin
          matrix_imaginary[e] <= data;
        end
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
