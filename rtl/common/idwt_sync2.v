// Two-stage synchronizer
module idwt_sync2 #(
  parameter WIDTH = 1
) (
  input clk,
  input [WIDTH-1:0] async_in,
  output [WIDTH-1:0] sync_out
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
