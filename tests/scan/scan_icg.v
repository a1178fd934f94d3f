// Integrated clock gate model for scan simulation
module scan_icg (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
