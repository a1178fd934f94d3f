// Trunk register for a pair of engines
module idwt_trunk_stage #(
  parameter UPPER = 1'b0
) (
  input clk,
  input rst_n,
  input scan_en,

  input stage_valid,
  input [255:0] stage_data,
  input [27:0] stage_step,
  input [2:0] stage_tag,

  output reg stg_valid,
  output reg [255:0] stg_data,
  output reg [27:0] stg_step,
  output reg [2:0] stg_tag
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  // Take only the words for this pair of engines
  wire here = stage_valid & (stage_tag[1] == UPPER);
  wire stage_clock;

  idwt_clock_gate u_stage_gate (
    .clk(clk),
    .enable(here),
    .scan_en(scan_en),
    .gated_clk(stage_clock)
  );

  always @(posedge stage_clock) begin
    stg_data <= stage_data;
    stg_step <= stage_step;
    stg_tag <= stage_tag;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      stg_valid <= 1'b0;
    end else begin
      stg_valid <= here;
    end
  end

endmodule
