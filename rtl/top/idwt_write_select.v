// Write data select
module idwt_write_select (
  input [1023:0] port_data,
  input [1:0] port,
  output [255:0] write_data
);

  assign write_data = (port == 2'd0) ? port_data[255:0] :
                      (port == 2'd1) ? port_data[511:256] :
                      (port == 2'd2) ? port_data[767:512] :
                      port_data[1023:768];

endmodule
