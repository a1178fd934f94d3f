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

  output [23:0] admit_window,
  output [59:0] admit_limit,
  output [23:0] valid_window,
  output [59:0] valid_limit,
  output [5:0] clear_row_valid,
  output [23:0] clear_row,
  output [5:0] clear_level
);

  genvar level;
  genvar engine;
  generate
    for (level = 0; level < 6; level = level + 1) begin : ring
      localparam [3:0] DEPTH = (level == 0) ? 4'd9 : (level == 1) ? 4'd10 : 4'd8;

      // Track each engine's next job row of the level and its window
      wire [3:0] window_of [0:3];
      wire [9:0] done_of [0:3];

      for (engine = 0; engine < 4; engine = engine + 1) begin : stream
        reg [3:0] window;
        reg [9:0] done;
        wire hit = event_valid[engine] & (event_level[engine * 3 +: 3] == level + 1);

        always @(posedge clk) begin
          if (!rst_n | start) begin
            window <= first_window;
            done <= 10'd0;
          end else if (hit) begin
            if (event_level_last[engine]) begin
              window <= event_window[engine * 4 +: 4] + 4'd1;
              done <= 10'd0;
            end else begin
              window <= event_window[engine * 4 +: 4];
              done <= {1'b0, event_row[engine * 9 +: 9]} + 10'd1;
            end
          end
        end

        assign window_of[engine] = window;
        assign done_of[engine] = done;
      end

      // Find the slowest engine: lowest window, then fewest jobs done in it
      wire [13:0] key0 = {window_of[0], done_of[0]};
      wire [13:0] key1 = {window_of[1], done_of[1]};
      wire [13:0] key2 = {window_of[2], done_of[2]};
      wire [13:0] key3 = {window_of[3], done_of[3]};
      wire [13:0] key01 = (key1 < key0) ? key1 : key0;
      wire [13:0] key23 = (key3 < key2) ? key3 : key2;
      reg [13:0] pair01;
      reg [13:0] pair23;

      // Compare in two stages; a late result only delays admission and clears
      always @(posedge clk) begin
        if (!rst_n | start) begin
          pair01 <= {first_window, 10'd0};
          pair23 <= {first_window, 10'd0};
        end else begin
          pair01 <= key01;
          pair23 <= key23;
        end
      end

      wire [13:0] key_low = (pair23 < pair01) ? pair23 : pair01;
      wire [3:0] window_low = key_low[13:10];
      wire [9:0] done_low = key_low[9:0];

      reg [3:0] slow_window;
      reg [9:0] slow_done;

      always @(posedge clk) begin
        if (!rst_n | start) begin
          slow_window <= first_window;
          slow_done <= 10'd0;
        end else begin
          slow_window <= window_low;
          slow_done <= done_low;
        end
      end

      assign admit_window[level * 4 +: 4] = slow_window;
      assign admit_limit[level * 10 +: 10] = slow_done + {6'd0, DEPTH};

      // Clear presence row by row behind the slowest engine
      reg [3:0] clear_window;
      reg [9:0] clear_done;
      reg [3:0] clear_ring;

      wire window_passed = (slow_window != clear_window);
      wire row_passed = ~window_passed & (slow_done > clear_done);

      always @(posedge clk) begin
        if (!rst_n | start) begin
          clear_window <= first_window;
          clear_done <= 10'd0;
          clear_ring <= 4'd0;
        end else if (window_passed) begin
          clear_window <= clear_window + 4'd1;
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
      assign valid_window[level * 4 +: 4] = clear_window;
      assign valid_limit[level * 10 +: 10] = clear_done + {6'd0, DEPTH};
    end
  endgenerate

endmodule
