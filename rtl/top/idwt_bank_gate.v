// Read gate of one bank slice
module idwt_bank_gate (
  input clk,
  input select_next,
  input [63:0] data,
  output [63:0] gated
);

  reg selected;

  always @(posedge clk) begin
    selected <= select_next;
  end

  assign gated = data & {64{selected}};

endmodule
