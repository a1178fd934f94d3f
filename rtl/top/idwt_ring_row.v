// Ring row of a quad row
module idwt_ring_row (
  input [9:0] quad_row,
  input [2:0] level,
  output [3:0] ring_row
);

  // Reduce modulo 9 by base-64 digits (64 is 1 mod 9), then octal digits (8 is -1 mod 9)
  wire [6:0] sum64 = {3'd0, quad_row[9:6]} + {1'b0, quad_row[5:0]};
  wire [5:0] fold64 = {5'd0, sum64[6]} + sum64[5:0];
  wire [4:0] octal_difference = {2'b00, fold64[2:0]} - {2'b00, fold64[5:3]};
  wire [4:0] remainder9 = octal_difference[4] ? octal_difference + 5'd9 : octal_difference;

  // Reduce modulo 5 by hexadecimal digits (16 is 1 mod 5), then fix the parity for 10
  wire [5:0] sum16 = {4'd0, quad_row[9:8]} + {2'b00, quad_row[7:4]} + {2'b00, quad_row[3:0]};
  wire [4:0] fold16 = {3'd0, sum16[5:4]} + {1'b0, sum16[3:0]};
  wire [4:0] remainder5 = (fold16 >= 5'd15) ? fold16 - 5'd15 :
                          (fold16 >= 5'd10) ? fold16 - 5'd10 :
                          (fold16 >= 5'd5) ? fold16 - 5'd5 :
                          fold16;
  wire [4:0] remainder10 = (remainder5[0] == quad_row[0]) ? remainder5 : remainder5 + 5'd5;

  // Pick the ring depth: 9 quad rows at level 1, 10 at level 2, 8 above
  assign ring_row = (level == 3'd1) ? remainder9[3:0] :
                    (level == 3'd2) ? remainder10[3:0] :
                    {1'b0, quad_row[2:0]};

endmodule
