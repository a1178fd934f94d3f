// Sum of three staging addresses in bank and row form
module idwt_address_sum (
  input [4:0] bank_a,
  input [7:0] row_a,
  input [4:0] bank_b,
  input [7:0] row_b,
  input [4:0] bank_c,
  input [7:0] row_c,
  output [4:0] bank,
  output [7:0] row
);

  // Add the bank parts, each below 24, and carry whole rows
  wire [6:0] bank_total = {2'b00, bank_a} + {2'b00, bank_b} + {2'b00, bank_c};
  wire carry_two = (bank_total >= 7'd48);
  wire carry_one = (bank_total >= 7'd24) & ~carry_two;
  wire [6:0] bank_wrapped = carry_two ? bank_total - 7'd48 :
                            carry_one ? bank_total - 7'd24 :
                            bank_total;
  assign bank = bank_wrapped[4:0];

  // Form the row for each carry beside the bank sum, and pick one at the
  // end, so that the carry does not ripple through the row adder
  wire [7:0] row_total = row_a + row_b + row_c;
  wire [7:0] row_plus_one = row_total + 8'd1;
  wire [7:0] row_plus_two = row_total + 8'd2;
  assign row = carry_two ? row_plus_two :
               carry_one ? row_plus_one :
               row_total;

endmodule
