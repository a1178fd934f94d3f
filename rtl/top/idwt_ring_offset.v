// Ring row offsets of the staging layout
module idwt_ring_offset (
  input [2:0] level,
  input [3:0] ring_row,
  output [4:0] bank,
  output [7:0] row,
  output [7:0] group
);

  // Level base plus ring row times the level's quad columns, and the
  // first presence group of the ring row
  reg [20:0] entry;

  always @(*) begin
    case ({level, ring_row})
      // level 1
      7'd16: entry = {8'd0, 8'd0, 5'd0};
      7'd17: entry = {8'd6, 8'd1, 5'd10};
      7'd18: entry = {8'd12, 8'd2, 5'd20};
      7'd19: entry = {8'd18, 8'd4, 5'd6};
      7'd20: entry = {8'd24, 8'd5, 5'd16};
      7'd21: entry = {8'd30, 8'd7, 5'd2};
      7'd22: entry = {8'd36, 8'd8, 5'd12};
      7'd23: entry = {8'd42, 8'd9, 5'd22};
      7'd24: entry = {8'd48, 8'd11, 5'd8};
      // level 2
      7'd32: entry = {8'd54, 8'd114, 5'd18};
      7'd33: entry = {8'd58, 8'd115, 5'd12};
      7'd34: entry = {8'd62, 8'd116, 5'd6};
      7'd35: entry = {8'd66, 8'd117, 5'd0};
      7'd36: entry = {8'd70, 8'd117, 5'd18};
      7'd37: entry = {8'd74, 8'd118, 5'd12};
      7'd38: entry = {8'd78, 8'd119, 5'd6};
      7'd39: entry = {8'd82, 8'd120, 5'd0};
      7'd40: entry = {8'd86, 8'd120, 5'd18};
      7'd41: entry = {8'd90, 8'd121, 5'd12};
      // level 3
      7'd48: entry = {8'd94, 8'd182, 5'd6};
      7'd49: entry = {8'd97, 8'd182, 5'd16};
      7'd50: entry = {8'd100, 8'd183, 5'd2};
      7'd51: entry = {8'd103, 8'd183, 5'd12};
      7'd52: entry = {8'd106, 8'd183, 5'd22};
      7'd53: entry = {8'd109, 8'd184, 5'd8};
      7'd54: entry = {8'd112, 8'd184, 5'd18};
      7'd55: entry = {8'd115, 8'd185, 5'd4};
      // level 4
      7'd64: entry = {8'd118, 8'd212, 5'd6};
      7'd65: entry = {8'd120, 8'd212, 5'd12};
      7'd66: entry = {8'd122, 8'd212, 5'd18};
      7'd67: entry = {8'd124, 8'd213, 5'd0};
      7'd68: entry = {8'd126, 8'd213, 5'd6};
      7'd69: entry = {8'd128, 8'd213, 5'd12};
      7'd70: entry = {8'd130, 8'd213, 5'd18};
      7'd71: entry = {8'd132, 8'd214, 5'd0};
      // level 5
      7'd80: entry = {8'd134, 8'd230, 5'd6};
      7'd81: entry = {8'd136, 8'd230, 5'd10};
      7'd82: entry = {8'd138, 8'd230, 5'd14};
      7'd83: entry = {8'd140, 8'd230, 5'd18};
      7'd84: entry = {8'd142, 8'd230, 5'd22};
      7'd85: entry = {8'd144, 8'd231, 5'd2};
      7'd86: entry = {8'd146, 8'd231, 5'd6};
      7'd87: entry = {8'd148, 8'd231, 5'd10};
      // level 6
      7'd96: entry = {8'd150, 8'd242, 5'd6};
      7'd97: entry = {8'd152, 8'd242, 5'd9};
      7'd98: entry = {8'd154, 8'd242, 5'd12};
      7'd99: entry = {8'd156, 8'd242, 5'd15};
      7'd100: entry = {8'd158, 8'd242, 5'd18};
      7'd101: entry = {8'd160, 8'd242, 5'd21};
      7'd102: entry = {8'd162, 8'd243, 5'd0};
      7'd103: entry = {8'd164, 8'd243, 5'd3};
      default: entry = 21'd0;
    endcase
  end

  assign group = entry[20:13];
  assign row = entry[12:5];
  assign bank = entry[4:0];

endmodule
