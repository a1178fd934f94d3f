// Staging read scheduler
module idwt_scheduler (
  input clk,
  input rst_n,
  input start,
  input [2:0] cfg_levels,
  input [1:0] cfg_discard,
  input [4:0] cfg_width,
  input [11:0] cfg_height,
  input [3:0] cfg_first_window,

  input [3:0] credit_return,
  input [3:0] read_grant,
  output [3:0] read_request,
  output [3:0] read_present,
  output [19:0] read_bank,
  output [31:0] read_row,
  output [23:0] read_step,
  output [3:0] read_first,

  output [7:0] lookup_group,
  output [5:0] lookup_ll,
  input [11:0] lookup_bits,
  input [29:0] valid_window,
  input [59:0] valid_limit,

  output [3:0] event_valid,
  output [11:0] event_level,
  output [15:0] event_window,
  output [35:0] event_row,
  output [3:0] event_level_last,
  output idle
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  wire [3:0] stream_request;
  wire [3:0] stream_idle;
  wire [3:0] stream_epoch;
  wire [3:0] stream_group_change;
  wire [15:0] stream_region;
  wire [31:0] stream_group;
  wire [23:0] stream_ll;
  wire [11:0] stream_level;
  wire [15:0] stream_window;
  wire [35:0] stream_row;

  reg [3:0] credit_in;
  wire [3:0] cache_valid;
  wire [47:0] cache_bits;

  genvar engine;
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : stream
      wire [1:0] stream_id = engine;
      reg [2:0] credit;

      idwt_stream u_stream (
        .clk(clk),
        .rst_n(rst_n),
        .engine_id(stream_id),
        .start(start),
        .cfg_levels(cfg_levels),
        .cfg_discard(cfg_discard),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .cfg_first_window(cfg_first_window),
        .read_request(stream_request[engine]),
        .read_grant(read_grant[engine]),
        .read_bank(read_bank[engine * 5 +: 5]),
        .read_row(read_row[engine * 8 +: 8]),
        .read_step(read_step[engine * 6 +: 6]),
        .read_first(read_first[engine]),
        .read_region(stream_region[engine * 4 +: 4]),
        .read_group(stream_group[engine * 8 +: 8]),
        .read_ll(stream_ll[engine * 6 +: 6]),
        .read_epoch(stream_epoch[engine]),
        .group_change(stream_group_change[engine]),
        .job_level(stream_level[engine * 3 +: 3]),
        .job_window(stream_window[engine * 4 +: 4]),
        .job_row(stream_row[engine * 9 +: 9]),
        .event_valid(event_valid[engine]),
        .event_level(event_level[engine * 3 +: 3]),
        .event_window(event_window[engine * 4 +: 4]),
        .event_row(event_row[engine * 9 +: 9]),
        .event_level_last(event_level_last[engine]),
        .idle(stream_idle[engine])
      );

      // Count credits, four input buffer entries per engine
      always @(posedge clk) begin
        if (!reset_n) begin
          credit <= 3'd4;
        end else if (read_grant[engine] & ~credit_in[engine]) begin
          credit <= credit - 3'd1;
        end else if (~read_grant[engine] & credit_in[engine]) begin
          credit <= credit + 3'd1;
        end
      end

      assign read_request[engine] = stream_request[engine] & (credit != 3'd0);

      // Look up the next quad in the cached group bits
      wire [3:0] region = stream_region[engine * 4 +: 4];
      wire [11:0] bits = cache_bits[engine * 12 +: 12];
      assign read_present[engine] = cache_valid[engine] & bits[region];
    end
  endgenerate

  assign idle = &stream_idle;

  always @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= 4'd0;
    end else begin
      credit_in <= credit_return;
    end
  end

  // Pick a waiting stream round robin
  reg lookup_valid;
  reg [1:0] lookup_stream;
  reg lookup_epoch;
  reg [2:0] lookup_level;
  reg [3:0] lookup_window;
  reg [8:0] lookup_row;
  reg [7:0] lookup_group_reg;
  reg [5:0] lookup_ll_reg;
  reg [1:0] lookup_last;

  reg check_valid;
  reg [1:0] check_stream;
  reg check_epoch;
  reg check_generation;

  // Skip streams whose lookup is still on its way
  wire [3:0] in_flight = ({4{lookup_valid}} & (4'd1 << lookup_stream)) |
                         ({4{check_valid}} & (4'd1 << check_stream));
  wire [3:0] waiting = stream_request & ~read_present & ~in_flight;
  wire [7:0] waiting_twice = {waiting, waiting};
  wire [7:0] waiting_rotated = waiting_twice >> (lookup_last + 2'd1);
  wire [1:0] pick_offset = waiting_rotated[0] ? 2'd0 :
                           waiting_rotated[1] ? 2'd1 :
                           waiting_rotated[2] ? 2'd2 :
                           2'd3;
  wire [1:0] pick = lookup_last + 2'd1 + pick_offset;
  wire pick_valid = (waiting != 4'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_last <= 2'd3;
    end else begin
      lookup_valid <= pick_valid;
      if (pick_valid) begin
        lookup_last <= pick;
      end
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      lookup_stream <= pick;
      lookup_epoch <= stream_epoch[pick];
      lookup_level <= stream_level[pick * 3 +: 3];
      lookup_window <= stream_window[pick * 4 +: 4];
      lookup_row <= stream_row[pick * 9 +: 9];
      lookup_group_reg <= stream_group[pick * 8 +: 8];
      lookup_ll_reg <= stream_ll[pick * 6 +: 6];
    end
  end

  assign lookup_group = lookup_group_reg;
  assign lookup_ll = lookup_ll_reg;

  // Check that the ring row holds this quad row, not the previous one. The
  // presence table registers its bits in the same cycle, so bits and limit
  // are sampled together.
  wire [4:0] level_window = valid_window[(lookup_level - 3'd1) * 5 +: 5];
  wire [9:0] level_limit = valid_limit[(lookup_level - 3'd1) * 10 +: 10];
  wire generation_valid = ({1'b0, lookup_window} == level_window) & ({1'b0, lookup_row} < level_limit);

  always @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    check_stream <= lookup_stream;
    check_epoch <= lookup_epoch;
    check_generation <= generation_valid;
  end

  // Fill the cache unless the stream moved to another group meanwhile
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : cache
      wire check_hit = check_valid & (check_stream == engine) &
                       (check_epoch == stream_epoch[engine]) & ~stream_group_change[engine];

      reg valid;
      reg [11:0] bits;

      always @(posedge clk) begin
        if (!reset_n | start) begin
          valid <= 1'b0;
        end else if (stream_group_change[engine]) begin
          valid <= 1'b0;
        end else if (check_hit) begin
          valid <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (check_hit) begin
          bits <= lookup_bits & {12{check_generation}};
        end
      end

      assign cache_valid[engine] = valid;
      assign cache_bits[engine * 12 +: 12] = bits;
    end
  endgenerate

endmodule
