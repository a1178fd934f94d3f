// Reset crossing into another clock domain
module idwt_reset_cross (
  input clk,
  input async_rst_n,
  input test_mode,
  input test_rst_n,
  output rst_n
);

  wire synced_n;

  // Synchronize both edges, so that the reset enters and leaves on a clock edge
  idwt_sync2 #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .async_in(async_rst_n),
    .sync_out(synced_n)
  );

  // Hand reset to the tester in test mode
  assign rst_n = test_mode ? test_rst_n : synced_n;

endmodule
