// Region offsets of the staging layout
module idwt_region_offset (
  input [2:0] level,
  input [3:0] region,
  output [4:0] bank,
  output [7:0] row
);

  // Region index times the region size of the level
  reg [12:0] entry;

  always @(*) begin
    case ({level, region})
      // level 1
      7'd16: entry = {8'd0, 5'd0};
      7'd17: entry = {8'd12, 5'd18};
      7'd18: entry = {8'd25, 5'd12};
      7'd19: entry = {8'd38, 5'd6};
      7'd20: entry = {8'd51, 5'd0};
      7'd21: entry = {8'd63, 5'd18};
      7'd22: entry = {8'd76, 5'd12};
      7'd23: entry = {8'd89, 5'd6};
      7'd24: entry = {8'd102, 5'd0};
      7'd25: entry = {8'd114, 5'd18};
      7'd26: entry = {8'd127, 5'd12};
      7'd27: entry = {8'd140, 5'd6};
      // level 2
      7'd32: entry = {8'd0, 5'd0};
      7'd33: entry = {8'd7, 5'd12};
      7'd34: entry = {8'd15, 5'd0};
      7'd35: entry = {8'd22, 5'd12};
      7'd36: entry = {8'd30, 5'd0};
      7'd37: entry = {8'd37, 5'd12};
      7'd38: entry = {8'd45, 5'd0};
      7'd39: entry = {8'd52, 5'd12};
      7'd40: entry = {8'd60, 5'd0};
      7'd41: entry = {8'd67, 5'd12};
      7'd42: entry = {8'd75, 5'd0};
      7'd43: entry = {8'd82, 5'd12};
      // level 3
      7'd48: entry = {8'd0, 5'd0};
      7'd49: entry = {8'd3, 5'd8};
      7'd50: entry = {8'd6, 5'd16};
      7'd51: entry = {8'd10, 5'd0};
      7'd52: entry = {8'd13, 5'd8};
      7'd53: entry = {8'd16, 5'd16};
      7'd54: entry = {8'd20, 5'd0};
      7'd55: entry = {8'd23, 5'd8};
      7'd56: entry = {8'd26, 5'd16};
      7'd57: entry = {8'd30, 5'd0};
      7'd58: entry = {8'd33, 5'd8};
      7'd59: entry = {8'd36, 5'd16};
      // level 4
      7'd64: entry = {8'd0, 5'd0};
      7'd65: entry = {8'd2, 5'd0};
      7'd66: entry = {8'd4, 5'd0};
      7'd67: entry = {8'd6, 5'd0};
      7'd68: entry = {8'd8, 5'd0};
      7'd69: entry = {8'd10, 5'd0};
      7'd70: entry = {8'd12, 5'd0};
      7'd71: entry = {8'd14, 5'd0};
      7'd72: entry = {8'd16, 5'd0};
      7'd73: entry = {8'd18, 5'd0};
      7'd74: entry = {8'd20, 5'd0};
      7'd75: entry = {8'd22, 5'd0};
      // level 5
      7'd80: entry = {8'd0, 5'd0};
      7'd81: entry = {8'd1, 5'd8};
      7'd82: entry = {8'd2, 5'd16};
      7'd83: entry = {8'd4, 5'd0};
      7'd84: entry = {8'd5, 5'd8};
      7'd85: entry = {8'd6, 5'd16};
      7'd86: entry = {8'd8, 5'd0};
      7'd87: entry = {8'd9, 5'd8};
      7'd88: entry = {8'd10, 5'd16};
      7'd89: entry = {8'd12, 5'd0};
      7'd90: entry = {8'd13, 5'd8};
      7'd91: entry = {8'd14, 5'd16};
      // level 6
      7'd96: entry = {8'd0, 5'd0};
      7'd97: entry = {8'd1, 5'd0};
      7'd98: entry = {8'd2, 5'd0};
      7'd99: entry = {8'd3, 5'd0};
      7'd100: entry = {8'd4, 5'd0};
      7'd101: entry = {8'd5, 5'd0};
      7'd102: entry = {8'd6, 5'd0};
      7'd103: entry = {8'd7, 5'd0};
      7'd104: entry = {8'd8, 5'd0};
      7'd105: entry = {8'd9, 5'd0};
      7'd106: entry = {8'd10, 5'd0};
      7'd107: entry = {8'd11, 5'd0};
      default: entry = 13'd0;
    endcase
  end

  assign row = entry[12:5];
  assign bank = entry[4:0];

endmodule
