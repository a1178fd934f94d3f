// Staging ring progress
module idwt_staging_progress (
  input clk,
  input rst_n,
  input start,
  input [3:0] first_window,

  input [3:0] event_valid,
  input [11:0] event_level,
  input [15:0] event_window,
  input [35:0] event_row,
  input [3:0] event_level_last,

  output [29:0] admit_window,
  output [59:0] admit_limit,
  output [29:0] valid_window,
  output [59:0] valid_limit,
  output [5:0] clear_row_valid,
  output [23:0] clear_row,
  output [5:0] clear_level
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  // Windows count to 16, one past the last, so that an engine that has
  // finished window 15 never looks slower than one still in it
  wire [4:0] start_window = {1'b0, first_window};

  genvar level;
  genvar engine;
  generate
    for (level = 0; level < 6; level = level + 1) begin : ring
      localparam [3:0] DEPTH = (level == 0) ? 4'd9 : (level == 1) ? 4'd10 : 4'd8;

      // Track each engine's next job row of the level and its window
      wire [4:0] window_of [0:3];
      wire [9:0] done_of [0:3];

      for (engine = 0; engine < 4; engine = engine + 1) begin : stream
        reg [4:0] window;
        reg [9:0] done;
        wire hit = event_valid[engine] & (event_level[engine * 3 +: 3] == level + 1);
        wire [4:0] event_window_wide = {1'b0, event_window[engine * 4 +: 4]};

        always @(posedge clk) begin
          if (!reset_n | start) begin
            window <= start_window;
            done <= 10'd0;
          end else if (hit) begin
            if (event_level_last[engine]) begin
              window <= event_window_wide + 5'd1;
              done <= 10'd0;
            end else begin
              window <= event_window_wide;
              done <= {1'b0, event_row[engine * 9 +: 9]} + 10'd1;
            end
          end
        end

        assign window_of[engine] = window;
        assign done_of[engine] = done;
      end

      // Find the slowest engine: lowest window, then fewest jobs done in it
      wire [14:0] key0 = {window_of[0], done_of[0]};
      wire [14:0] key1 = {window_of[1], done_of[1]};
      wire [14:0] key2 = {window_of[2], done_of[2]};
      wire [14:0] key3 = {window_of[3], done_of[3]};
      wire [14:0] key01 = (key1 < key0) ? key1 : key0;
      wire [14:0] key23 = (key3 < key2) ? key3 : key2;
      reg [14:0] pair01;
      reg [14:0] pair23;

      // Compare in two stages; a late result only delays admission and clears
      always @(posedge clk) begin
        if (!reset_n | start) begin
          pair01 <= {start_window, 10'd0};
          pair23 <= {start_window, 10'd0};
        end else begin
          pair01 <= key01;
          pair23 <= key23;
        end
      end

      wire [14:0] key_low = (pair23 < pair01) ? pair23 : pair01;
      wire [4:0] window_low = key_low[14:10];
      wire [9:0] done_low = key_low[9:0];

      reg [4:0] slow_window;
      reg [9:0] slow_done;

      always @(posedge clk) begin
        if (!reset_n | start) begin
          slow_window <= start_window;
          slow_done <= 10'd0;
        end else begin
          slow_window <= window_low;
          slow_done <= done_low;
        end
      end

      // Register the admission limit for the trip to the ingress ports. It
      // lags the release, which only holds a header longer.
      reg [4:0] admit_window_held;
      reg [9:0] admit_limit_held;

      always @(posedge clk) begin
        if (!reset_n | start) begin
          admit_window_held <= start_window;
          admit_limit_held <= {6'd0, DEPTH};
        end else begin
          admit_window_held <= slow_window;
          admit_limit_held <= slow_done + {6'd0, DEPTH};
        end
      end

      assign admit_window[level * 5 +: 5] = admit_window_held;
      assign admit_limit[level * 10 +: 10] = admit_limit_held;

      // Clear presence row by row behind the slowest engine
      reg [4:0] clear_window;
      reg [9:0] clear_done;
      reg [3:0] clear_ring;

      wire window_passed = (slow_window != clear_window);
      wire row_passed = ~window_passed & (slow_done > clear_done);

      always @(posedge clk) begin
        if (!reset_n | start) begin
          clear_window <= start_window;
          clear_done <= 10'd0;
          clear_ring <= 4'd0;
        end else if (window_passed) begin
          clear_window <= clear_window + 5'd1;
          clear_done <= 10'd0;
          clear_ring <= 4'd0;
        end else if (row_passed) begin
          clear_done <= clear_done + 10'd1;
          clear_ring <= (clear_ring == DEPTH - 4'd1) ? 4'd0 : clear_ring + 4'd1;
        end
      end

      assign clear_level[level] = window_passed;
      assign clear_row_valid[level] = row_passed;
      assign clear_row[level * 4 +: 4] = clear_ring;

      // Delay the read limit by the presence table's clear register, so a
      // ring row counts as released for reads only once its bits are clear.
      // A limit of zero passes no row in the cycle after a start.
      reg [4:0] read_window;
      reg [9:0] read_limit;

      always @(posedge clk) begin
        if (!reset_n | start) begin
          read_window <= start_window;
          read_limit <= 10'd0;
        end else begin
          read_window <= clear_window;
          read_limit <= clear_done + {6'd0, DEPTH};
        end
      end

      assign valid_window[level * 5 +: 5] = read_window;
      assign valid_limit[level * 10 +: 10] = read_limit;
    end
  endgenerate

endmodule
