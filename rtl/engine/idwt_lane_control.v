// Lane control
module idwt_lane_control (
  input clk,
  input rst_n,
  input queue_full,

  // Prefetch set from the loader
  input set_ready,
  input [2:0] set_level,
  input [3:0] set_columns,
  input set_coarsest,
  input set_low_exists,
  input set_high_exists,
  input set_first_row,
  input set_row_parity,
  input set_level_last,
  input [2:0] set_low_avail,
  input [2:0] set_high_avail,
  input [3:0] set_out_avail,
  input [11:0] set_first_line,
  input [5:0] set_pair_first,
  input [5:0] set_pair_end,
  input [11:0] set_column_base,

  output lane_enable,
  output copy,
  output memory_enable,

  // Dequantizer
  output reg read_issue,
  output reg [1:0] read_band,
  output reg [1:0] read_row,
  output reg [1:0] read_column,
  output reg read_zero,

  // Vertical and horizontal units
  output reg [2:0] vertical_level,
  output reg [2:0] vertical_phase,
  output reg [9:0] vertical_flags,
  output reg vertical_load,
  output reg vertical_clear,
  output reg low_from_memory,
  output reg [1:0] low_field,
  output reg [2:0] horizontal_phase,
  output reg [9:0] horizontal_flags,

  // State memory
  output reg state_enable,
  output reg state_write,
  output reg [7:0] state_address,
  output reg state_capture_low,
  output reg state_capture_high,
  output reg state_store_low,
  output reg state_store_high,
  output reg state_convert,
  output reg state_convert_high,

  // LL row memory
  output reg [2:0] output_level,
  output reg rows_enable,
  output reg rows_write,
  output reg [7:0] rows_address,
  output reg rows_capture,
  output reg assemble,
  output reg [1:0] assemble_row,
  output reg assemble_stream,
  output reg rows_convert,
  output reg rows_convert_odd,

  // Inverse ICT
  output reg ict_issue,
  output reg [1:0] ict_select,
  output reg [24:0] ict_tag
);

  localparam M_IDLE = 2'd0;
  localparam M_JOB = 2'd1;
  localparam M_ENDING = 2'd2;

  // Region of a level in both line memories, in words
  function [7:0] level_base;
    input [2:0] level;
    begin
      case (level)
        3'd1: level_base = 8'd0;
        3'd2: level_base = 8'd80;
        3'd3: level_base = 8'd128;
        3'd4: level_base = 8'd160;
        3'd5: level_base = 8'd184;
        default: level_base = 8'd208;
      endcase
    end
  endfunction

  // A job is 4G + 2 periods of 32 cycles. The vertical unit works in periods
  // 0 to 4G - 1, and the horizontal unit runs ten cycles behind it in periods
  // 0 to 4G + 1. Within a period the lanes take a new quad column at phase
  // 23, read the next column's LL rows at 25 and its state at 27 and 28, and
  // write the last column's state at 1 and 2. Horizontal outputs go to the
  // inverse ICT or to the LL row memory between phases 19 and 15 of the next
  // period. The next job's first quad column is taken at phase 23 of the last
  // period, which then serves as its period -1.
  reg [1:0] mode;
  reg [4:0] phase;
  reg [5:0] period;
  reg pre;

  // Job of the vertical side
  reg [2:0] v_level;
  reg [3:0] v_columns;
  reg v_coarsest;
  reg v_low_exists;
  reg v_high_exists;
  reg v_first_row;
  reg v_row_parity;
  reg [2:0] v_low_avail;
  reg [2:0] v_high_avail;

  // Job of the horizontal side and of the outputs
  reg [5:0] h_period;
  reg [3:0] h_columns;
  reg [2:0] h_level;
  reg h_first_row;
  reg h_level_last;
  reg [3:0] h_out_avail;
  reg [11:0] h_first_line;
  reg [5:0] h_pair_first;
  reg [5:0] h_pair_end;
  reg [11:0] h_column_base;
  reg [5:0] o_period;
  reg [2:0] o_level;
  reg o_first_row;
  reg o_level_last;
  reg [3:0] o_out_avail;
  reg [11:0] o_first_line;
  reg [5:0] o_pair_first;
  reg [5:0] o_pair_end;
  reg [11:0] o_column_base;

  // Copy points, valid in the cycle at phase 23
  reg copy_within;
  reg copy_next;
  wire run;

  // Stall while the output queue is full or the next quad column is missing
  assign run = !queue_full && !(copy_within && !set_ready);
  assign copy = run && set_ready && (copy_within || copy_next || (mode == M_IDLE));
  // Run the lanes during reset too, so that their own resets take effect
  assign lane_enable = !rst_n || (run && (mode != M_IDLE));
  assign memory_enable = run && (state_enable || rows_enable);

  // Advance the timeline
  reg [1:0] n_mode;
  reg [4:0] n_phase;
  reg [5:0] n_period;
  reg n_pre;
  reg take_set;
  reg n_h_update;
  reg n_o_update;

  always @(*) begin
    n_mode = mode;
    n_phase = phase;
    n_period = period;
    n_pre = pre;
    take_set = 1'b0;
    if (mode == M_IDLE) begin
      if (set_ready) begin
        n_mode = M_JOB;
        n_phase = 5'd24;
        n_pre = 1'b1;
        take_set = 1'b1;
      end
    end else begin
      n_phase = phase + 5'd1;
      if (phase == 5'd31) begin
        if (pre) begin
          n_pre = 1'b0;
          n_period = 6'd0;
        end else begin
          n_period = period + 6'd1;
        end
        if ((mode == M_ENDING) && (period == {v_columns, 2'b10})) begin
          n_mode = M_IDLE;
        end
      end
      if (copy_within) begin
        take_set = 1'b1;
      end
      if (copy_next && set_ready) begin
        take_set = 1'b1;
        n_pre = 1'b1;
      end else if (copy_next) begin
        n_mode = M_ENDING;
      end
    end
    n_h_update = (mode != M_IDLE) && (phase == 5'd9);
    n_o_update = (mode != M_IDLE) && (phase == 5'd15);
  end

  // Next job fields as seen after this edge
  wire [2:0] x_level = take_set ? set_level : v_level;
  wire [3:0] x_columns = take_set ? set_columns : v_columns;
  wire x_coarsest = take_set ? set_coarsest : v_coarsest;
  wire x_low_exists = take_set ? set_low_exists : v_low_exists;
  wire x_high_exists = take_set ? set_high_exists : v_high_exists;
  wire x_first_row = take_set ? set_first_row : v_first_row;
  wire x_row_parity = take_set ? set_row_parity : v_row_parity;
  wire [2:0] x_low_avail = take_set ? set_low_avail : v_low_avail;
  wire [2:0] x_high_avail = take_set ? set_high_avail : v_high_avail;
  wire [5:0] x_h_period = n_h_update ? period : h_period;
  wire [3:0] x_h_columns = n_h_update ? v_columns : h_columns;
  wire [2:0] x_o_level = n_o_update ? h_level : o_level;
  wire [5:0] x_o_period = n_o_update ? h_period : o_period;
  wire x_o_first_row = n_o_update ? h_first_row : o_first_row;
  wire x_o_level_last = n_o_update ? h_level_last : o_level_last;
  wire [3:0] x_o_out_avail = n_o_update ? h_out_avail : o_out_avail;
  wire [11:0] x_o_first_line = n_o_update ? h_first_line : o_first_line;
  wire [5:0] x_o_pair_first = n_o_update ? h_pair_first : o_pair_first;
  wire [5:0] x_o_pair_end = n_o_update ? h_pair_end : o_pair_end;
  wire [11:0] x_o_column_base = n_o_update ? h_column_base : o_column_base;

  // Decode the controls of the next cycle
  wire running = n_mode != M_IDLE;
  wire [1:0] step = n_phase[4:3];
  wire [2:0] step_plus_one = {1'b0, step} + 3'd1;
  wire [2:0] step_plus_two = {1'b0, step} + 3'd2;
  wire [5:0] vertical_columns = {x_columns, 2'b00};
  wire vertical_active = running && !n_pre && (n_period < vertical_columns);
  wire [5:0] next_column = n_pre ? 6'd0 : n_period + 6'd1;
  wire next_column_active = running && (next_column < vertical_columns);
  wire [5:0] last_column = n_period - 6'd1;
  wire row_started = !x_first_row;
  wire [9:0] step_flags;

  // Test vertical pair n = 4q + k against the band heights, given as
  // low_avail = hL - 4q + 1 and high_avail = hH - 4q + 2 clamped to 0..7
  assign step_flags[0] = step_plus_one < x_low_avail;
  assign step_flags[1] = (row_started || (step != 2'd0)) && (step_plus_one < x_high_avail);
  assign step_flags[2] = (row_started || (step != 2'd0)) && ({1'b0, step} < x_low_avail);
  assign step_flags[3] = (row_started || step[1]) && ({1'b0, step} < x_high_avail);
  assign step_flags[4] = x_first_row && (step == 2'd0);
  assign step_flags[5] = x_first_row && (step == 2'd1);
  assign step_flags[6] = step_plus_two < x_high_avail;
  assign step_flags[7] = step_plus_one < x_low_avail;
  assign step_flags[8] = step_plus_one < x_high_avail;
  assign step_flags[9] = {1'b0, step} < x_low_avail;

  wire [5:0] pairs = {x_h_columns, 2'b00};
  wire [9:0] pair_flags;

  // Test horizontal pair n against the 4G columns of the job
  assign pair_flags[0] = x_h_period < pairs;
  assign pair_flags[1] = (x_h_period != 6'd0) && (x_h_period <= pairs);
  assign pair_flags[2] = (x_h_period != 6'd0) && (x_h_period <= pairs);
  assign pair_flags[3] = (x_h_period > 6'd1) && (x_h_period <= pairs + 6'd1);
  assign pair_flags[4] = x_h_period == 6'd0;
  assign pair_flags[5] = x_h_period == 6'd1;
  assign pair_flags[6] = x_h_period < pairs;
  assign pair_flags[7] = x_h_period < pairs;
  assign pair_flags[8] = x_h_period <= pairs;
  assign pair_flags[9] = x_h_period <= pairs;

  // Phases 19 + 8k to 22 + 8k carry lines 2k and 2k + 1
  wire [4:0] output_phase = n_phase + 5'd13;
  wire [1:0] slot = output_phase[4:3];
  wire slot_issue = !output_phase[2];
  wire [1:0] slot_select = output_phase[1:0];
  wire [2:0] line = {slot, slot_select[1]};
  wire line_exists = (line[2] || !x_o_first_row) && ({1'b0, line} < x_o_out_avail);
  wire pair_kept = running && (x_o_period >= x_o_pair_first) && (x_o_period < x_o_pair_end);
  wire [5:0] pair_index = x_o_period - x_o_pair_first;
  wire [7:0] rows_base = level_base(x_o_level - 3'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= M_IDLE;
      phase <= 5'd0;
      period <= 6'd0;
      pre <= 1'b0;
      copy_within <= 1'b0;
      copy_next <= 1'b0;
      h_period <= 6'd63;
      h_columns <= 4'd0;
      h_pair_end <= 6'd0;
      o_period <= 6'd63;
      o_pair_end <= 6'd0;
      v_level <= 3'd1;
      v_columns <= 4'd0;
      v_coarsest <= 1'b0;
      v_low_exists <= 1'b0;
      v_high_exists <= 1'b0;
      v_first_row <= 1'b1;
      v_row_parity <= 1'b0;
      v_low_avail <= 3'd0;
      v_high_avail <= 3'd0;
      read_issue <= 1'b0;
      read_band <= 2'd0;
      read_row <= 2'd0;
      read_column <= 2'd0;
      read_zero <= 1'b0;
      vertical_level <= 3'd1;
      vertical_phase <= 3'd0;
      vertical_flags <= 10'd0;
      vertical_load <= 1'b0;
      vertical_clear <= 1'b1;
      low_from_memory <= 1'b0;
      low_field <= 2'd0;
      horizontal_phase <= 3'd0;
      horizontal_flags <= 10'd0;
      state_enable <= 1'b0;
      state_write <= 1'b0;
      state_capture_low <= 1'b0;
      state_capture_high <= 1'b0;
      state_store_low <= 1'b0;
      state_store_high <= 1'b0;
      state_convert <= 1'b0;
      state_convert_high <= 1'b0;
      output_level <= 3'd1;
      rows_enable <= 1'b0;
      rows_write <= 1'b0;
      rows_capture <= 1'b0;
      assemble <= 1'b0;
      assemble_row <= 2'd0;
      assemble_stream <= 1'b0;
      rows_convert <= 1'b0;
      rows_convert_odd <= 1'b0;
      ict_issue <= 1'b0;
      ict_select <= 2'd0;
    end else if (run) begin
      mode <= n_mode;
      phase <= n_phase;
      period <= n_period;
      pre <= n_pre;

      // Take the job of a new prefetch set
      if (take_set) begin
        v_level <= set_level;
        v_columns <= set_columns;
        v_coarsest <= set_coarsest;
        v_low_exists <= set_low_exists;
        v_high_exists <= set_high_exists;
        v_first_row <= set_first_row;
        v_row_parity <= set_row_parity;
        v_low_avail <= set_low_avail;
        v_high_avail <= set_high_avail;
        h_level <= set_level;
        h_first_row <= set_first_row;
        h_level_last <= set_level_last;
        h_out_avail <= set_out_avail;
        h_first_line <= set_first_line;
        h_pair_first <= set_pair_first;
        h_pair_end <= set_pair_end;
        h_column_base <= set_column_base;
      end

      // Hand the period to the horizontal side, then to the outputs
      h_period <= x_h_period;
      h_columns <= x_h_columns;
      o_period <= x_o_period;
      o_level <= x_o_level;
      o_first_row <= x_o_first_row;
      o_level_last <= x_o_level_last;
      o_out_avail <= x_o_out_avail;
      o_first_line <= x_o_first_line;
      o_pair_first <= x_o_pair_first;
      o_pair_end <= x_o_pair_end;
      o_column_base <= x_o_column_base;

      // Mark the copy points of the next cycle
      copy_within <= running && !n_pre && (n_phase == 5'd23) && (n_period[1:0] == 2'd3) && (next_column < vertical_columns);
      copy_next <= (n_mode == M_JOB) && !n_pre && (n_phase == 5'd23) && (n_period == {x_columns, 2'b01});

      // Read one band value per cycle in the first half of each step
      read_issue <= running && !n_phase[2];
      read_band <= n_phase[1:0];
      read_row <= step_plus_one[1:0];
      if (step == 2'd3) begin
        read_column <= next_column[1:0];
      end else begin
        read_column <= n_period[1:0];
      end
      if (n_phase[1]) begin
        read_zero <= !x_high_exists;
      end else begin
        read_zero <= !x_low_exists;
      end

      // Drive the lifting units
      vertical_level <= x_level;
      vertical_phase <= n_phase[2:0];
      vertical_flags <= vertical_active ? step_flags : 10'd0;
      vertical_load <= n_phase == 5'd31;
      vertical_clear <= x_first_row;
      low_from_memory <= !x_coarsest;
      low_field <= step_plus_one[1:0];
      horizontal_phase <= n_phase[2:0] + 3'd6;
      horizontal_flags <= running ? pair_flags : 10'd0;

      // Read the next column's state and write back the last one's
      state_capture_low <= n_phase == 5'd28;
      state_capture_high <= n_phase == 5'd29;
      state_store_low <= n_phase == 5'd31;
      state_store_high <= n_phase == 5'd0;
      state_convert <= (n_phase == 5'd0) || (n_phase == 5'd1);
      state_convert_high <= n_phase == 5'd1;
      if ((n_phase == 5'd27) || (n_phase == 5'd28)) begin
        state_enable <= next_column_active && !x_first_row;
        state_write <= 1'b0;
        state_address <= level_base(x_level) + {1'b0, next_column, 1'b0} + {7'd0, n_phase == 5'd28};
      end else if ((n_phase == 5'd1) || (n_phase == 5'd2)) begin
        state_enable <= running && !n_pre && (n_period != 6'd0) && (last_column < vertical_columns);
        state_write <= 1'b1;
        state_address <= level_base(x_level) + {1'b0, last_column, 1'b0} + {7'd0, n_phase == 5'd2};
      end else begin
        state_enable <= 1'b0;
        state_write <= 1'b0;
      end

      // Read the next column's LL rows and write the finished LL lines
      output_level <= x_o_level;
      rows_capture <= n_phase == 5'd26;
      assemble <= (n_phase[2:0] == 3'd3) || (n_phase[2:0] == 3'd4);
      assemble_row <= {n_phase[3], !n_phase[0]};
      assemble_stream <= !n_phase[0];
      rows_convert <= (n_phase == 5'd29) || (n_phase == 5'd30) || (n_phase == 5'd13) || (n_phase == 5'd14);
      rows_convert_odd <= (n_phase == 5'd30) || (n_phase == 5'd14);
      if (n_phase == 5'd25) begin
        rows_enable <= next_column_active && !x_coarsest;
        rows_write <= 1'b0;
        rows_address <= level_base(x_level) + {1'b0, next_column, 1'b0} + {7'd0, x_row_parity};
      end else if ((n_phase == 5'd30) || (n_phase == 5'd31)) begin
        rows_enable <= pair_kept && (x_o_level != 3'd1) && !x_o_first_row;
        rows_write <= 1'b1;
        rows_address <= rows_base + {pair_index, 2'b01} + {6'd0, n_phase == 5'd31, 1'b0};
      end else if ((n_phase == 5'd14) || (n_phase == 5'd15)) begin
        rows_enable <= pair_kept && (x_o_level != 3'd1);
        rows_write <= 1'b1;
        rows_address <= rows_base + {pair_index, 2'b00} + {6'd0, n_phase == 5'd15, 1'b0};
      end else begin
        rows_enable <= 1'b0;
        rows_write <= 1'b0;
      end

      // Send level-1 pixels through the inverse ICT
      ict_issue <= slot_issue && pair_kept && (x_o_level == 3'd1) && line_exists;
      ict_select <= slot_select;
      ict_tag[11:0] <= x_o_column_base + {5'd0, pair_index, 1'b0};
      ict_tag[23:12] <= x_o_first_line + {9'd0, line};
      ict_tag[24] <= x_o_level_last && (x_o_period + 6'd1 == x_o_pair_end) && ({1'b0, line} + 4'd1 == x_o_out_avail);
    end
  end

endmodule
