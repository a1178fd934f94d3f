// Quad columns of a window at one level
module idwt_window_range (
  input [3:0] window,
  input [2:0] level,
  input [4:0] width,
  input [1:0] discard,
  output [9:0] first_column,
  output [9:0] end_column
);

  wire [2:0] shift = 3'd6 - level;
  wire [3:0] band_shift_wide = 4'd6 - {2'b00, discard} - {1'b0, level};
  wire [2:0] band_shift = band_shift_wide[3] ? 3'd0 : band_shift_wide[2:0];

  // Start four support columns left of the window, rounded to a quad
  wire [9:0] window_start = {6'd0, window} << shift;
  assign first_column = (window == 4'd0) ? 10'd0 : window_start - 10'd1;

  // End four support columns right of the window, cut at the band edge
  wire [9:0] next_start = ({6'd0, window} + 10'd1) << shift;
  wire [9:0] support_end = next_start + 10'd1;
  wire [9:0] band_end = {5'd0, width} << band_shift;
  assign end_column = (support_end < band_end) ? support_end : band_end;

endmodule
