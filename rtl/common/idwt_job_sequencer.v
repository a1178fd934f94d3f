// Job sequencer
module idwt_job_sequencer (
  input clk,
  input rst_n,
  input start,
  input [2:0] cfg_levels,
  input [1:0] cfg_discard,
  input [4:0] cfg_width,
  input [11:0] cfg_height,
  input [3:0] cfg_first_window,
  input [1:0] engine_id,
  input advance,
  output job_valid,
  output [3:0] job_window,
  output [2:0] job_level,
  output [2:0] job_band_level,
  output job_coarsest,
  output [8:0] job_row,
  output [9:0] job_first_column,
  output [3:0] job_columns,
  output job_low_exists,
  output job_high_exists,
  output job_window_last,
  output frame_done,
  output job_level_last,
  output [11:0] job_low_height,
  output [11:0] job_high_height,
  output [11:0] job_out_height,
  output [9:0] job_keep_first_column,
  output [4:0] job_keep_columns
);

  localparam S_IDLE = 4'd0;
  localparam S_HEIGHT = 4'd1;
  localparam S_JOBS = 4'd2;
  localparam S_WINDOW = 4'd3;
  localparam S_GEOM_A = 4'd4;
  localparam S_GEOM_B = 4'd5;
  localparam S_GEOM_C = 4'd6;
  localparam S_READY = 4'd7;
  localparam S_PICK = 4'd8;
  localparam S_JOB_A = 4'd9;
  localparam S_JOB_B = 4'd10;
  localparam S_VALID = 4'd11;

  reg [3:0] state;

  // Frame configuration
  reg [1:0] discard;
  reg [2:0] synth_levels;
  reg [4:0] width;
  reg [3:0] window;
  reg [3:0] last_window;

  // Heights h(0..6) and job counts P(1..6)
  reg [11:0] height [0:6];
  reg [9:0] jobs [1:6];
  reg [11:0] halving;
  reg [1:0] halve_count;
  reg [2:0] height_count;

  // Column ranges, level 0 being the stripe itself
  reg [9:0] first_quad [0:6];
  reg [4:0] quads [0:6];
  reg [11:0] column_low;
  reg [12:0] column_high;
  reg [12:0] band_width;
  reg [2:0] geom_level;
  reg [9:0] range_first;
  reg [10:0] range_end;
  reg [10:0] range_limit;

  // Next job of every level
  reg [9:0] next_job [1:6];
  reg [6:1] ready;
  reg [6:1] level_done;

  // Selected job
  reg [2:0] sel_level;
  reg [9:0] sel_row;
  reg [9:0] sel_first_column;
  reg [3:0] sel_columns;
  reg sel_coarsest;
  reg [11:0] sel_low_height;
  reg [11:0] sel_high_height;
  reg [11:0] sel_out_height;
  reg [9:0] sel_keep_first;
  reg [4:0] sel_keep_columns;
  reg [9:0] sel_jobs;
  reg sel_others_done;
  reg sel_low_exists;
  reg sel_high_exists;
  reg sel_level_last;
  reg sel_window_last;
  reg frame_done_r;

  integer i;
  integer j;

  // Readiness of every level from the job counters
  reg [6:1] ready_next;
  reg [6:1] done_next;
  reg [10:0] row_plus_one;
  reg [10:0] coarser_twice;
  reg [10:0] finer_plus_one;
  reg [10:0] row_twice;
  reg has_input;
  reg has_room;

  always @(*) begin
    for (i = 1; i <= 6; i = i + 1) begin
      done_next[i] = (i > synth_levels) || (next_job[i] == jobs[i]);
    end
    for (i = 1; i <= 6; i = i + 1) begin
      row_plus_one = {1'b0, next_job[i]} + 11'd1;
      row_twice = {next_job[i], 1'b0};
      if (i == 6) begin
        coarser_twice = 11'd0;
        finer_plus_one = {1'b0, next_job[i - 1]} + 11'd1;
      end else if (i == 1) begin
        coarser_twice = {next_job[i + 1], 1'b0};
        finer_plus_one = 11'd0;
      end else begin
        coarser_twice = {next_job[i + 1], 1'b0};
        finer_plus_one = {1'b0, next_job[i - 1]} + 11'd1;
      end
      if (i == synth_levels) begin
        has_input = 1'b1;
      end else if (i == 6) begin
        has_input = 1'b0;
      end else begin
        has_input = done_next[i + 1] || (row_plus_one < coarser_twice);
      end
      if (i == 1) begin
        has_room = 1'b1;
      end else begin
        has_room = finer_plus_one >= row_twice;
      end
      ready_next[i] = (i <= synth_levels) && (next_job[i] < jobs[i]) && has_input && has_room;
    end
  end

  // Coarsest ready level
  reg [2:0] pick;

  always @(*) begin
    pick = 3'd0;
    for (i = 1; i <= 6; i = i + 1) begin
      if (ready[i]) begin
        pick = i;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      frame_done_r <= 1'b0;
    end else begin
      frame_done_r <= 1'b0;
      case (state)
        S_IDLE: begin
          state <= S_IDLE;
        end

        // Halve the height D times, then keep seven halvings
        S_HEIGHT: begin
          halving <= ({1'b0, halving} + 13'd1) >> 1;
          if (halve_count == discard) begin
            for (j = 0; j < 6; j = j + 1) begin
              height[j] <= height[j + 1];
            end
            height[6] <= halving;
            height_count <= height_count + 3'd1;
            if (height_count == 3'd6) begin
              state <= S_JOBS;
            end
          end else begin
            halve_count <= halve_count + 2'd1;
          end
        end

        // Count the jobs of each level
        S_JOBS: begin
          for (j = 1; j <= 6; j = j + 1) begin
            jobs[j] <= (height[j] + 12'd5) >> 2;
          end
          state <= S_WINDOW;
        end

        // Start a window at the stripe's own columns
        S_WINDOW: begin
          column_low <= {window, engine_id, 6'd0} >> 1;
          column_high <= ({1'b0, window, engine_id, 6'd0} + 13'd64) >> 1;
          band_width <= {width, 8'd0} >> (discard + 2'd1);
          first_quad[0] <= {window, engine_id, 4'd0};
          quads[0] <= 5'd16;
          geom_level <= 3'd1;
          for (j = 1; j <= 6; j = j + 1) begin
            next_job[j] <= 10'd0;
          end
          state <= S_GEOM_A;
        end

        // Widen by four support columns and round out to quads
        S_GEOM_A: begin
          if (column_low[11:2] == 10'd0) begin
            range_first <= 10'd0;
          end else begin
            range_first <= column_low[11:2] - 10'd1;
          end
          range_end <= (column_high + 13'd7) >> 2;
          range_limit <= band_width[12:2];
          state <= S_GEOM_B;
        end

        // Cut at the frame edge
        S_GEOM_B: begin
          if (range_limit < range_end) begin
            range_end <= range_limit;
          end
          state <= S_GEOM_C;
        end

        S_GEOM_C: begin
          for (j = 1; j <= 6; j = j + 1) begin
            if (geom_level == j) begin
              first_quad[j] <= range_first;
              quads[j] <= range_end[4:0] - range_first[4:0];
            end
          end
          column_low <= column_low >> 1;
          column_high <= column_high >> 1;
          band_width <= band_width >> 1;
          geom_level <= geom_level + 3'd1;
          if (geom_level == 3'd6) begin
            state <= S_READY;
          end else begin
            state <= S_GEOM_A;
          end
        end

        S_READY: begin
          ready <= ready_next;
          level_done <= done_next;
          state <= S_PICK;
        end

        // Take the coarsest ready level, or look again if none is ready
        S_PICK: begin
          sel_level <= pick;
          sel_coarsest <= pick == synth_levels;
          sel_others_done <= 1'b1;
          for (j = 1; j <= 6; j = j + 1) begin
            if (pick == j) begin
              sel_row <= next_job[j];
              sel_first_column <= first_quad[j];
              sel_columns <= quads[j][3:0];
              sel_low_height <= height[j];
              sel_out_height <= height[j - 1];
              sel_keep_first <= first_quad[j - 1];
              sel_keep_columns <= quads[j - 1];
              sel_jobs <= jobs[j];
            end else if (!level_done[j]) begin
              sel_others_done <= 1'b0;
            end
          end
          if (pick == 3'd0) begin
            state <= S_READY;
          end else begin
            state <= S_JOB_A;
          end
        end

        S_JOB_A: begin
          sel_high_height <= sel_out_height - sel_low_height;
          sel_low_exists <= {sel_row, 2'b00} < sel_low_height;
          sel_level_last <= (sel_row + 10'd1) == sel_jobs;
          state <= S_JOB_B;
        end

        S_JOB_B: begin
          sel_high_exists <= {sel_row, 2'b00} < sel_high_height;
          sel_window_last <= sel_others_done && sel_level_last;
          state <= S_VALID;
        end

        // Count the finished job and move on
        S_VALID: begin
          if (advance) begin
            for (j = 1; j <= 6; j = j + 1) begin
              if (sel_level == j) begin
                next_job[j] <= next_job[j] + 10'd1;
              end
            end
            if (sel_window_last && (window == last_window)) begin
              frame_done_r <= 1'b1;
              state <= S_IDLE;
            end else if (sel_window_last) begin
              window <= window + 4'd1;
              state <= S_WINDOW;
            end else begin
              state <= S_READY;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Latch the configuration at the start of a frame
      if (start) begin
        discard <= cfg_discard;
        synth_levels <= cfg_levels - {1'b0, cfg_discard};
        width <= cfg_width;
        window <= cfg_first_window;
        last_window <= (cfg_width >> cfg_discard) - 5'd1;
        halving <= cfg_height;
        halve_count <= 2'd0;
        height_count <= 3'd0;
        state <= S_HEIGHT;
      end
    end
  end

  assign job_valid = state == S_VALID;
  assign job_window = window;
  assign job_level = sel_level;
  assign job_band_level = sel_level + {1'b0, discard};
  assign job_coarsest = sel_coarsest;
  assign job_row = sel_row[8:0];
  assign job_first_column = sel_first_column;
  assign job_columns = sel_columns;
  assign job_low_exists = sel_low_exists;
  assign job_high_exists = sel_high_exists;
  assign job_window_last = sel_window_last;
  assign frame_done = frame_done_r;
  assign job_level_last = sel_level_last;
  assign job_low_height = sel_low_height;
  assign job_high_height = sel_high_height;
  assign job_out_height = sel_out_height;
  assign job_keep_first_column = sel_keep_first;
  assign job_keep_columns = sel_keep_columns;

endmodule
