// Lane quad registers
module idwt_quad_registers (
  input clk,
  input scan_en,
  input write,
  input [1:0] write_band,
  input [255:0] write_data,
  input [27:0] write_step,
  input copy,
  input [1:0] read_band,
  input [1:0] read_row,
  input [1:0] read_column,
  output [15:0] read_coefficient,
  output [27:0] read_step
);

  // Prefetch set, one clock gate per band slot
  reg [4*284-1:0] next_set;
  wire [3:0] slot_clk;

  genvar band;

  generate
    for (band = 0; band < 4; band = band + 1) begin : g_slot
      idwt_clock_gate u_gate (
        .clk(clk),
        .enable(write && (write_band == band)),
        .scan_en(scan_en),
        .gated_clk(slot_clk[band])
      );

      always @(posedge slot_clk[band]) begin
        next_set[284 * band +: 284] <= {write_step, write_data};
      end
    end
  endgenerate

  // Current set, loaded whole at a quad column boundary
  reg [4*284-1:0] current_set;
  wire current_clk;

  idwt_clock_gate u_current_gate (
    .clk(clk),
    .enable(copy),
    .scan_en(scan_en),
    .gated_clk(current_clk)
  );

  always @(posedge current_clk) begin
    current_set <= next_set;
  end

  // Pick one coefficient of the current set
  wire [283:0] quad = current_set[284 * read_band +: 284];

  assign read_coefficient = quad[{read_row, read_column, 4'd0} +: 16];
  assign read_step = quad[283:256];

endmodule
