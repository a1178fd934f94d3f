// Simulation model of fakeram7_64x28
module fakeram7_64x28 (
  output reg [28-1:0] rd_out,
  input [6-1:0] addr_in,
  input we_in,
  input [28-1:0] wd_in,
  input clk,
  input ce_in
);

  reg [28-1:0] mem [0:64-1];

  // Write replaces the word; a write cycle returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
