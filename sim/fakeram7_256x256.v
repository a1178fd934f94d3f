// Simulation model of fakeram7_256x256
module fakeram7_256x256 (
  output reg [256-1:0] rd_out,
  input [8-1:0] addr_in,
  input we_in,
  input [256-1:0] wd_in,
  input clk,
  input ce_in
);

  reg [256-1:0] mem [0:256-1];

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
