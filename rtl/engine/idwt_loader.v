// Quad column loader
module idwt_loader (
  input clk,
  input rst_n,
  input [1:0] engine_id,
  input [2:0] cfg_levels,
  input [1:0] cfg_discard,
  input [4:0] cfg_width,
  input [11:0] cfg_height,
  input [3:0] cfg_first_window,

  // Input buffer head
  input head_valid,
  input head_first,
  output pop,

  // Prefetch sets of the lanes
  output word_write,
  output [2:0] word_lane,
  output [1:0] word_band,
  input copy,
  output reg set_ready,

  // Job of the prefetch set
  output reg [2:0] set_level,
  output reg [3:0] set_columns,
  output reg set_coarsest,
  output reg set_low_exists,
  output reg set_high_exists,
  output reg set_first_row,
  output reg set_row_parity,
  output reg set_level_last,
  output reg [2:0] set_low_avail,
  output reg [2:0] set_high_avail,
  output reg [3:0] set_out_avail,
  output reg [11:0] set_first_line,
  output reg [5:0] set_pair_first,
  output reg [5:0] set_pair_end,
  output reg [11:0] set_column_base
);

  localparam L_IDLE = 3'd0;
  localparam L_JOB = 3'd1;
  localparam L_DERIVE = 3'd2;
  localparam L_LOAD = 3'd3;
  localparam L_COPY = 3'd4;
  localparam L_COPY_LAST = 3'd5;

  reg [2:0] state;
  reg start;
  reg advance;
  reg frame_over;

  wire job_valid;
  wire [2:0] job_level;
  wire job_coarsest;
  wire [8:0] job_row;
  wire [9:0] job_first_column;
  wire [3:0] job_columns;
  wire job_low_exists;
  wire job_high_exists;
  wire frame_done;
  wire job_level_last;
  wire [11:0] job_low_height;
  wire [11:0] job_high_height;
  wire [11:0] job_out_height;
  wire [9:0] job_keep_first_column;
  wire [4:0] job_keep_columns;

  idwt_job_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .engine_id(engine_id),
    .advance(advance),
    .job_valid(job_valid),
    .job_window(),
    .job_level(job_level),
    .job_band_level(),
    .job_coarsest(job_coarsest),
    .job_row(job_row),
    .job_first_column(job_first_column),
    .job_columns(job_columns),
    .job_low_exists(job_low_exists),
    .job_high_exists(job_high_exists),
    .job_window_last(),
    .frame_done(frame_done),
    .job_level_last(job_level_last),
    .job_low_height(job_low_height),
    .job_high_height(job_high_height),
    .job_out_height(job_out_height),
    .job_keep_first_column(job_keep_first_column),
    .job_keep_columns(job_keep_columns)
  );

  // Clamp a signed 14-bit difference to 0..limit
  function [3:0] clamp;
    input [13:0] value;
    input [3:0] limit;
    begin
      if (value[13]) begin
        clamp = 4'd0;
      end else if (value > {10'd0, limit}) begin
        clamp = limit;
      end else begin
        clamp = value[3:0];
      end
    end
  endfunction

  // Job fields before the clamps
  reg [13:0] low_margin;
  reg [13:0] high_margin;
  reg [13:0] out_margin;

  // Walk LL, HL, LH and HH of components 0 to 2 for each quad column
  reg [1:0] lane;
  reg [1:0] band;
  reg [3:0] column;

  wire band_exists = (band == 2'd0) ? (set_coarsest && set_low_exists) :
                     (band == 2'd1) ? set_low_exists : set_high_exists;
  wire take = (state == L_LOAD) && band_exists && head_valid;
  wire step = (state == L_LOAD) && (!band_exists || head_valid);
  wire last_position = (lane == 2'd2) && (band == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= L_IDLE;
      start <= 1'b0;
      advance <= 1'b0;
      frame_over <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      start <= 1'b0;
      advance <= 1'b0;
      if (frame_done) begin
        frame_over <= 1'b1;
      end
      case (state)
        // Start the sequencer on the first word of a frame
        L_IDLE: begin
          if (head_valid && head_first && !start) begin
            start <= 1'b1;
            frame_over <= 1'b0;
            state <= L_JOB;
          end
        end

        // The frame ends after the sequencer passes its last job
        L_JOB: begin
          if (frame_over) begin
            state <= L_IDLE;
          end else if (job_valid && !advance) begin
            set_level <= job_level;
            set_columns <= job_columns;
            set_coarsest <= job_coarsest;
            set_low_exists <= job_low_exists;
            set_high_exists <= job_high_exists;
            set_first_row <= job_row == 9'd0;
            set_row_parity <= job_row[0];
            set_level_last <= job_level_last;
            set_first_line <= {job_row, 3'd0} - 12'd4;
            set_pair_first <= {job_keep_first_column[4:0], 1'b0} + 6'd2 - {job_first_column[3:0], 2'b00};
            set_pair_end <= {job_keep_first_column[4:0] + job_keep_columns, 1'b0} + 6'd2 - {job_first_column[3:0], 2'b00};
            set_column_base <= {job_keep_first_column, 2'b00};
            low_margin <= {2'd0, job_low_height} - {3'd0, job_row, 2'b00} + 14'd1;
            high_margin <= {2'd0, job_high_height} - {3'd0, job_row, 2'b00} + 14'd2;
            out_margin <= {2'd0, job_out_height} - {2'd0, job_row, 3'b000} + 14'd4;
            state <= L_DERIVE;
          end
        end

        L_DERIVE: begin
          set_low_avail <= clamp(low_margin, 4'd7);
          set_high_avail <= clamp(high_margin, 4'd7);
          set_out_avail <= clamp(out_margin, 4'd8);
          lane <= 2'd0;
          band <= 2'd0;
          column <= 4'd0;
          state <= L_LOAD;
        end

        L_LOAD: begin
          if (step) begin
            band <= band + 2'd1;
            if (band == 2'd3) begin
              lane <= lane + 2'd1;
            end
            if (last_position) begin
              set_ready <= 1'b1;
              if (column + 4'd1 == set_columns) begin
                advance <= 1'b1;
                state <= L_COPY_LAST;
              end else begin
                state <= L_COPY;
              end
            end
          end
        end

        // Hold the full set until the lanes take it
        L_COPY: begin
          if (copy) begin
            set_ready <= 1'b0;
            lane <= 2'd0;
            column <= column + 4'd1;
            state <= L_LOAD;
          end
        end

        L_COPY_LAST: begin
          if (copy) begin
            set_ready <= 1'b0;
            state <= L_JOB;
          end
        end

        default: begin
          state <= L_IDLE;
        end
      endcase
    end
  end

  assign pop = take;
  assign word_write = take;
  assign word_lane = {lane == 2'd2, lane == 2'd1, lane == 2'd0};
  assign word_band = band;

endmodule
