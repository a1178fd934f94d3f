// Staging bank wrapper
module idwt_staging_bank (
  input clk,
  input enable,
  input write_enable,
  input [7:0] address,
  input [255:0] write_data,
  output [255:0] read_data
);

  fakeram7_256x256 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
