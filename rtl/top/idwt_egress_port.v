// Egress port
module idwt_egress_port (
  input clk,
  input rst_n,
  input fifo_rst_n,

  input fifo_empty,
  input [96:0] fifo_data,
  output fifo_read,

  output reg [71:0] m_axis_tdata,
  output reg m_axis_tvalid,
  input m_axis_tready,
  output reg m_axis_tlast,
  output reg [23:0] m_axis_tuser
);

  // Refill the output register when it is empty or being taken
  // A FIFO reset from the core side stops the refill but leaves an offered
  // beat in place until it is taken, because only the egress reset may
  // withdraw TVALID.
  assign fifo_read = fifo_rst_n & ~fifo_empty & (~m_axis_tvalid | m_axis_tready);

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_read) begin
      m_axis_tlast <= fifo_data[96];
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fifo_read) begin
      m_axis_tdata <= fifo_data[71:0];
      m_axis_tuser <= fifo_data[95:72];
    end
  end

endmodule
