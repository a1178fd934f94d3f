// Engine stand-in for the development bench
module idwt_engine (
  input core_clk,
  input core_rst_n,
  input [1:0] engine_id,
  input stg_valid,
  input [255:0] stg_data,
  input [27:0] stg_step,
  input [2:0] stg_tag,
  output stg_credit,
  input [2:0] cfg_levels,
  input [1:0] cfg_discard,
  input [4:0] cfg_width,
  input [11:0] cfg_height,
  input [3:0] cfg_first_window,
  output pix_valid,
  output [71:0] pix_data,
  output [24:0] pix_tag,
  input pix_ready,
  input scan_en,
  input test_mode,
  input [3:0] scan_in,
  output [3:0] scan_out
);

  // Free each input buffer entry twelve cycles after its word arrives
  reg [11:0] credit_delay;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_delay <= 12'd0;
    end else begin
      credit_delay <= {credit_delay[10:0], stg_valid & (stg_tag[1:0] == engine_id)};
    end
  end

  assign stg_credit = credit_delay[11];
  assign pix_valid = 1'b0;
  assign pix_data = 72'd0;
  assign pix_tag = 25'd0;
  assign scan_out = scan_in;

endmodule
