// Local copy of the core reset
module idwt_reset_stage (
  input clk,
  input rst_n,
  output reg local_rst_n
);

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

endmodule
