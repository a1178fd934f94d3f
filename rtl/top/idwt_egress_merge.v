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
  reg [3:0] begun;
  reg [3:0] drop;
  reg [7:0] ended;
  reg [2:0] cut;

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

  wire fifo_in_reset = ~fifo_rst_n & fifo_open;

  // Track the stripe that each engine has begun
  wire [3:0] stripe_end = take & {4{stripe_last}};
  wire [3:0] begun_after = (begun | take) & ~stripe_end;

  always @(posedge clk) begin
    if (!reset_n) begin
      begun <= 4'd0;
    end else begin
      begun <= begun_after;
    end
  end

  // Drop the rest of every stripe begun before the FIFO reset ends
  wire [3:0] draining = drop | (begun & {4{fifo_in_reset}});
  wire dropped = fifo_in_reset | drop[engine];

  always @(posedge clk) begin
    if (!reset_n) begin
      drop <= 4'd0;
    end else if (fifo_in_reset) begin
      drop <= begun_after;
    end else begin
      drop <= drop & begun_after;
    end
  end

  // Find the window of the pair, counted from the current window
  wire [1:0] offset = ended[engine * 2 +: 2];
  wire [3:0] behind = {ended[7:6] == 2'd0, ended[5:4] == 2'd0, ended[3:2] == 2'd0, ended[1:0] == 2'd0};
  wire window_complete = taken & stripe_last & (offset == 2'd0) & ((behind & ~take) == 4'd0);
  wire tlast = window_complete & ~cut[0] & ~dropped;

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

  // Count the stripes that each engine has ended from the current window on
  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_count
      always @(posedge clk) begin
        if (!reset_n) begin
          ended[index * 2 +: 2] <= 2'd0;
        end else if (stripe_end[index] & ~window_complete) begin
          ended[index * 2 +: 2] <= ended[index * 2 +: 2] + 2'd1;
        end else if (window_complete & ~stripe_end[index]) begin
          ended[index * 2 +: 2] <= ended[index * 2 +: 2] - 2'd1;
        end
      end
    end
  endgenerate

  // Mark the windows that lose a pair
  // A FIFO reset marks every window that has begun, because its pairs in
  // the FIFO are lost with it.
  reg [2:0] started;
  reg [2:0] cut_marked;
  reg [2:0] count;
  integer slot;
  integer other;

  always @(*) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
      started[slot] = 1'b0;
      for (other = 0; other < 4; other = other + 1) begin
        count = {1'b0, ended[other * 2 +: 2]} + {2'd0, stripe_end[other]};
        if (count > slot || (count == slot && begun_after[other])) begin
          started[slot] = 1'b1;
        end
      end
      cut_marked[slot] = cut[slot] | (fifo_in_reset & started[slot]) | (taken & dropped & (offset == slot));
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      cut <= 3'd0;
    end else if (window_complete) begin
      cut <= {1'b0, cut_marked[2:1]};
    end else begin
      cut <= cut_marked;
    end
  end

  // Leave FIFO space for pairs on their way
  wire [4:0] in_flight = {4'd0, fifo_write} + {4'd0, taken & ~dropped};
  wire space = fifo_rst_n & (fifo_free > in_flight);

  // Pick the next engine round robin, never the one served now
  wire [3:0] candidate = pix_valid & ~select & (draining | {4{space}});
  wire [7:0] candidate_twice = {candidate, candidate};
  wire [7:0] candidate_rotated = candidate_twice >> (last + 2'd1);
  wire [1:0] step = candidate_rotated[0] ? 2'd0 :
                    candidate_rotated[1] ? 2'd1 :
                    candidate_rotated[2] ? 2'd2 :
                    2'd3;
  wire [1:0] next = last + 2'd1 + step;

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
