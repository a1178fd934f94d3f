// Configuration unit
module idwt_config_unit (
  input clk,
  input rst_n,

  input [3:0] request,
  input [119:0] request_header,
  output reg [3:0] grant,
  input [3:0] beat_valid,
  input [255:0] beat_data,
  input [3:0] beat_last,
  input frame_reads_done,

  output reg step_write,
  output reg [5:0] step_address,
  output reg [27:0] step_data,

  output reg configured,
  output reg [3:0] frame,
  output reg [2:0] levels,
  output reg [1:0] discard,
  output reg [4:0] width,
  output reg [11:0] height,
  output reg [3:0] first_window,
  output reg start
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  localparam STATE_IDLE = 3'd0;
  localparam STATE_EVEN = 3'd1;
  localparam STATE_ODD = 3'd2;
  localparam STATE_APPLY = 3'd3;
  localparam STATE_START = 3'd4;

  reg [2:0] state;
  reg [1:0] owner;
  reg [29:0] pending;
  reg [27:0] odd_step;
  reg odd_last;

  // Register the end of the frame's reads, never across a start
  reg reads_done;

  always @(posedge clk) begin
    if (!reset_n) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= frame_reads_done & ~start;
    end
  end

  // Take the lowest port whose packet is for the next frame
  wire [3:0] frame_next = frame + 4'd1;
  wire [3:0] takeable;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : take
      wire [3:0] header_frame = request_header[port * 30 +: 4];
      assign takeable[port] = request[port] &
                              (~configured | ((header_frame == frame_next) & reads_done & ~start));
    end
  endgenerate

  wire [3:0] lowest = takeable & (~takeable + 4'd1);
  wire [1:0] lowest_port = lowest[1] ? 2'd1 :
                           lowest[2] ? 2'd2 :
                           lowest[3] ? 2'd3 :
                           2'd0;

  wire owner_beat = beat_valid[owner];
  wire [63:0] owner_data = beat_data[owner * 64 +: 64];
  wire owner_last = beat_last[owner];

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      grant <= 4'd0;
      step_write <= 1'b0;
      configured <= 1'b0;
      start <= 1'b0;
    end else begin
      grant <= 4'd0;
      step_write <= 1'b0;
      start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (takeable != 4'd0) begin
            grant <= lowest;
            state <= STATE_EVEN;
          end
        end
        STATE_EVEN: begin
          if (owner_beat) begin
            step_write <= 1'b1;
            state <= STATE_ODD;
          end
        end
        STATE_ODD: begin
          step_write <= 1'b1;
          state <= odd_last ? STATE_APPLY : STATE_EVEN;
        end
        STATE_APPLY: begin
          state <= STATE_START;
        end
        default: begin
          configured <= 1'b1;
          start <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the owner and header
  always @(posedge clk) begin
    if ((state == STATE_IDLE) & (takeable != 4'd0)) begin
      owner <= lowest_port;
      pending <= request_header[lowest_port * 30 +: 30];
    end
  end

  // Write two step entries per beat, even entry first
  always @(posedge clk) begin
    if ((state == STATE_IDLE) & (takeable != 4'd0)) begin
      step_address <= 6'd63;
    end else if (((state == STATE_EVEN) & owner_beat) | (state == STATE_ODD)) begin
      step_address <= step_address + 6'd1;
    end
    if ((state == STATE_EVEN) & owner_beat) begin
      step_data <= owner_data[27:0];
      odd_step <= owner_data[59:32];
      odd_last <= owner_last | (step_address == 6'd61);
    end else if (state == STATE_ODD) begin
      step_data <= odd_step;
    end
  end

  // Apply the geometry once the table is written
  always @(posedge clk) begin
    if (state == STATE_START) begin
      frame <= pending[3:0];
    end
    if (state == STATE_APPLY) begin
      levels <= pending[6:4];
      discard <= pending[8:7];
      width <= pending[13:9];
      height <= pending[25:14];
      first_window <= pending[29:26];
    end
  end

endmodule
