// Write data select
//
// Each 16-bit slice of the write data has its own copy of the granted port
// (port_slice[2 * slice +: 2], all equal to the arbiter's grant_write_port),
// so that no select net spans the three pair channels.
module idwt_write_select (
  input [1023:0] port_data,
  input [31:0] port_slice,
  output [255:0] write_data
);

  genvar slice;
  generate
    for (slice = 0; slice < 16; slice = slice + 1) begin : g_slice
      wire [1:0] port = port_slice[2 * slice +: 2];
      assign write_data[slice * 16 +: 16] =
        (port == 2'd0) ? port_data[slice * 16 +: 16] :
        (port == 2'd1) ? port_data[256 + slice * 16 +: 16] :
        (port == 2'd2) ? port_data[512 + slice * 16 +: 16] :
        port_data[768 + slice * 16 +: 16];
    end
  endgenerate

endmodule
