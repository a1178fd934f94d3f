// Step table wrapper
module idwt_step_table (
  input clk,
  input enable,
  input write_enable,
  input [5:0] address,
  input [27:0] write_data,
  output [27:0] read_data
);

  fakeram7_64x28 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
