// Slot number to bank and address

module cfb_slot_locator (
  input  logic        clk,
  input  logic [11:0] slot,
  output logic [2:0]  bank,
  output logic [8:0]  address
);

  // Octal digits d3..d0 give s = 7 * (73 d3 + 9 d2 + d1) + (d3 + d2 + d1 + d0),
  // because 512, 64 and 8 each leave 1 when divided by 7.
  logic [2:0] digit_3;
  logic [2:0] digit_2;
  logic [2:0] digit_1;
  logic [2:0] digit_0;
  logic [8:0] base;
  logic [4:0] digit_sum;
  logic [1:0] sevens;
  logic [2:0] remainder;

  assign digit_3 = slot[11:9];
  assign digit_2 = slot[8:6];
  assign digit_1 = slot[5:3];
  assign digit_0 = slot[2:0];

  // Sum the digits and their multiples of seven
  always_ff @(posedge clk) begin
    base <= {digit_3, digit_3, digit_3} + {3'b000, digit_2, digit_2} + {6'b000000, digit_1};
    digit_sum <= {2'b00, digit_3} + {2'b00, digit_2} + {2'b00, digit_1} + {2'b00, digit_0};
  end

  // Reduce the digit sum modulo seven
  // The digit sum stays below 27 for slots up to 3563.
  always_comb begin
    if (digit_sum >= 5'd21) begin
      sevens = 2'd3;
    end else if (digit_sum >= 5'd14) begin
      sevens = 2'd2;
    end else if (digit_sum >= 5'd7) begin
      sevens = 2'd1;
    end else begin
      sevens = 2'd0;
    end
    remainder = 3'(digit_sum - {3'b000, sevens} * 5'd7);
  end

  always_ff @(posedge clk) begin
    bank <= remainder;
    address <= base + {7'b0000000, sevens};
  end

endmodule
