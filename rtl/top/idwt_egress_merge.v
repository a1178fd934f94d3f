// Egress merge
module idwt_egress_merge (
  input clk,
  input rst_n,
  input fifo_rst_n,

  input [3:0] pix_valid,
  input [287:0] pix_data,
  input [99:0] pix_tag,
  output [3:0] pix_ready,

  input [4:0] fifo_free,
  output reg fifo_write,
  output reg [96:0] fifo_data
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  reg [3:0] select;
  reg [1:0] last;
  reg [3:0] done;
  reg [3:0] drop;
  reg cut_current;
  reg cut_next;

  assign pix_ready = select;

  // Take a pair
  wire [3:0] take = pix_valid & select;
  wire taken = (take != 4'd0);
  wire [1:0] engine = take[1] ? 2'd1 :
                      take[2] ? 2'd2 :
                      take[3] ? 2'd3 :
                      2'd0;
  wire [71:0] data = pix_data[engine * 72 +: 72];
  wire [24:0] tag = pix_tag[engine * 25 +: 25];
  wire stripe_last = tag[24];

  // Note whether the FIFO has been open since the merge's own reset
  // The FIFO reset that follows a core reset ends some cycles after the
  // merge's, and must not cut the new frame's first window.
  reg fifo_open;

  always @(posedge clk) begin
    if (!reset_n) begin
      fifo_open <= 1'b0;
    end else if (fifo_rst_n) begin
      fifo_open <= 1'b1;
    end
  end

  // Drop every pair during an egress FIFO reset, and afterwards until the
  // engine passes the last pair of its window
  wire fifo_in_reset = ~fifo_rst_n & fifo_open;
  wire dropped = fifo_in_reset | drop[engine];
  wire ahead = done[engine];
  wire [3:0] done_after = done | (4'd1 << engine);
  wire window_complete = taken & stripe_last & ~ahead & (done_after == 4'hf);
  wire tlast = window_complete & ~cut_current & ~dropped;

  always @(posedge clk) begin
    if (!reset_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= taken & ~dropped;
    end
  end

  always @(posedge clk) begin
    if (taken) begin
      fifo_data <= {tlast, tag[23:0], data};
    end
  end

  // Count windows. An engine done with the current window works on the next.
  always @(posedge clk) begin
    if (!reset_n) begin
      done <= 4'd0;
      cut_current <= 1'b0;
      cut_next <= 1'b0;
    end else if (window_complete) begin
      done <= 4'd0;
      cut_current <= cut_next;
      cut_next <= 1'b0;
    end else if (taken) begin
      if (stripe_last & ~ahead) begin
        done <= done_after;
      end
      if (dropped & ~ahead) begin
        cut_current <= 1'b1;
      end
      if (dropped & ahead) begin
        cut_next <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      drop <= 4'd0;
    end else if (fifo_in_reset) begin
      drop <= 4'hf;
    end else if (taken & stripe_last) begin
      drop <= drop & ~(4'd1 << engine);
    end
  end

  // Leave FIFO space for pairs on their way
  wire [4:0] in_flight = {4'd0, fifo_write} + {4'd0, taken & ~dropped};
  wire space = fifo_rst_n & (fifo_free > in_flight);

  // Pick the next engine round robin, never the one served now
  wire [3:0] candidate = pix_valid & ~select & ((drop | {4{fifo_in_reset}}) | {4{space}});
  wire [7:0] candidate_twice = {candidate, candidate};
  wire [7:0] candidate_rotated = candidate_twice >> (last + 2'd1);
  wire [1:0] offset = candidate_rotated[0] ? 2'd0 :
                      candidate_rotated[1] ? 2'd1 :
                      candidate_rotated[2] ? 2'd2 :
                      2'd3;
  wire [1:0] next = last + 2'd1 + offset;

  always @(posedge clk) begin
    if (!reset_n) begin
      select <= 4'd0;
      last <= 2'd3;
    end else if (candidate != 4'd0) begin
      select <= 4'd1 << next;
      last <= next;
    end else begin
      select <= 4'd0;
    end
  end

endmodule
