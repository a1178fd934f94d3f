// Scheduler stream of one engine
module idwt_stream (
  input clk,
  input rst_n,
  input [1:0] engine_id,
  input start,
  input [2:0] cfg_levels,
  input [1:0] cfg_discard,
  input [4:0] cfg_width,
  input [11:0] cfg_height,
  input [3:0] cfg_first_window,

  output read_request,
  input read_grant,
  output reg [4:0] read_bank,
  output reg [7:0] read_row,
  output reg [5:0] read_step,
  output reg read_first,
  output reg [3:0] read_region,
  output reg [7:0] read_group,
  output reg [5:0] read_ll,
  output reg read_epoch,
  output group_change,

  output [2:0] job_level,
  output [3:0] job_window,
  output [8:0] job_row,

  output reg event_valid,
  output reg [2:0] event_level,
  output reg [3:0] event_window,
  output reg [8:0] event_row,
  output reg event_level_last,
  output idle
);

  localparam JOB_IDLE = 3'd0;
  localparam JOB_SETUP1 = 3'd1;
  localparam JOB_SETUP2 = 3'd2;
  localparam JOB_RUN = 3'd3;
  localparam JOB_DRAIN = 3'd4;

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  // Keep a local copy of the frame configuration. The configuration unit
  // changes it a cycle before the start pulse, so the copy is ready when
  // the sequencer takes it.
  reg [2:0] frame_levels;
  reg [1:0] frame_discard;
  reg [4:0] frame_width;
  reg [11:0] frame_height;
  reg [3:0] frame_first_window;

  always @(posedge clk) begin
    frame_levels <= cfg_levels;
    frame_discard <= cfg_discard;
    frame_width <= cfg_width;
    frame_height <= cfg_height;
    frame_first_window <= cfg_first_window;
  end

  // Walk the engine's job order
  wire sequence_valid;
  wire [3:0] sequence_window;
  wire [2:0] sequence_level;
  wire [2:0] sequence_band_level;
  wire sequence_coarsest;
  wire [8:0] sequence_row;
  wire [9:0] sequence_first_column;
  wire [3:0] sequence_columns;
  wire sequence_low;
  wire sequence_high;
  wire sequence_window_last;
  wire sequence_frame_done;
  wire sequence_level_last;
  reg advance;

  idwt_job_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .start(start),
    .cfg_levels(frame_levels),
    .cfg_discard(frame_discard),
    .cfg_width(frame_width),
    .cfg_height(frame_height),
    .cfg_first_window(frame_first_window),
    .engine_id(engine_id),
    .advance(advance),
    .job_valid(sequence_valid),
    .job_window(sequence_window),
    .job_level(sequence_level),
    .job_band_level(sequence_band_level),
    .job_coarsest(sequence_coarsest),
    .job_row(sequence_row),
    .job_first_column(sequence_first_column),
    .job_columns(sequence_columns),
    .job_low_exists(sequence_low),
    .job_high_exists(sequence_high),
    .job_window_last(sequence_window_last),
    .frame_done(sequence_frame_done),
    .job_level_last(sequence_level_last),
    .job_low_height(),
    .job_high_height(),
    .job_out_height(),
    .job_keep_first_column(),
    .job_keep_columns()
  );

  reg [2:0] state;
  reg sequence_finished;
  reg first_pending;

  // Current job
  reg [3:0] window;
  reg [2:0] level;
  reg [2:0] band_level;
  reg coarsest;
  reg [8:0] row;
  reg [9:0] first_column;
  reg [3:0] columns;
  reg low_exists;
  reg high_exists;

  // Job constants
  reg [9:0] window_first;
  reg [5:0] column_start;
  reg [3:0] ring_row;
  reg level_last;
  reg [3:0] step_base;
  reg [4:0] job_bank;
  reg [7:0] job_row_offset;
  reg [7:0] group_base;
  reg [5:0] ll_base;
  reg [1:0] band_first;
  reg [1:0] band_last;

  // Quad counters
  reg [3:0] column;
  reg [1:0] component;
  reg [1:0] band;

  // Quad stage
  reg quad_valid;
  reg quad_null;
  reg quad_job_last;
  reg quad_first;
  reg quad_group_start;
  reg [4:0] quad_region_bank;
  reg [7:0] quad_region_row;
  reg [4:0] quad_column_bank;
  reg quad_column_row;
  reg [5:0] quad_step;
  reg [3:0] quad_region;
  reg [7:0] quad_group;
  reg [5:0] quad_ll;

  // Next quad stage
  reg next_valid;
  reg next_null;
  reg next_job_last;

  assign job_level = level;
  assign job_window = window;
  assign job_row = row;

  // Set up the window range and ring row
  wire [9:0] range_first;

  idwt_window_range u_range (
    .window(window),
    .level(level),
    .width(frame_width),
    .discard(frame_discard),
    .first_column(range_first),
    .end_column()
  );

  wire [3:0] setup_ring_row;

  idwt_ring_row u_ring_row (
    .quad_row({1'b0, row}),
    .level(level),
    .ring_row(setup_ring_row)
  );

  wire [9:0] setup_column_start = first_column - range_first;
  wire [3:0] setup_step_base = {band_level - 3'd1, 1'b0} + {1'b0, band_level - 3'd1};

  // Set up the ring offset and presence groups
  wire [4:0] ring_bank;
  wire [7:0] ring_offset_row;
  wire [7:0] ring_group;

  idwt_ring_offset u_ring_offset (
    .level(level),
    .ring_row(ring_row),
    .bank(ring_bank),
    .row(ring_offset_row),
    .group(ring_group)
  );

  // Derive the quad fields
  wire [9:0] quad_column_absolute = first_column + {6'd0, column};
  wire [6:0] quad_slot = quad_column_absolute[9:3] - window_first[9:3];
  wire [5:0] quad_column_offset = column_start + {2'd0, column};
  wire [3:0] component_base = {component, 1'b0} + {2'b00, component};
  wire [3:0] generate_region = (band == 2'd0) ? 4'd9 + {2'b00, component} :
                               component_base + {2'b00, band} - 4'd1;
  wire [5:0] component_step = {component, 4'b0000} + {2'b00, component, 2'b00};
  wire [5:0] generate_step = (band == 2'd0) ? component_step + 6'd18 :
                             component_step + {2'b00, step_base} + {4'd0, band} - 6'd1;
  wire [4:0] region_bank;
  wire [7:0] region_row;

  idwt_region_offset u_region_offset (
    .level(level),
    .region(generate_region),
    .bank(region_bank),
    .row(region_row)
  );

  wire column_wraps = (quad_column_offset >= 6'd24);
  wire [5:0] column_bank = column_wraps ? quad_column_offset - 6'd24 : quad_column_offset;
  wire last_column = (column == columns - 4'd1);
  wire last_quad = last_column & (component == 2'd2) & (band == band_last);
  wire group_start = ((column == 4'd0) | (quad_column_absolute[2:0] == 3'd0)) &
                     (component == 2'd0) & (band == band_first);

  // Hand quads down the stages
  wire next_load = quad_valid & ~next_valid;
  wire quad_ready = ~quad_valid | next_load;
  wire generate_quad = (state == JOB_RUN) & quad_ready;
  wire retire = next_valid & (next_null | read_grant);

  assign read_request = next_valid & ~next_null;
  assign group_change = next_load & quad_group_start;
  wire job_retired = retire & next_job_last;
  assign idle = sequence_finished & (state == JOB_IDLE) & ~quad_valid & ~next_valid & ~event_valid;

  // Step the job state
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= JOB_IDLE;
      advance <= 1'b0;
    end else begin
      advance <= 1'b0;
      case (state)
        JOB_IDLE: begin
          if (sequence_valid) begin
            state <= JOB_SETUP1;
          end
        end
        JOB_SETUP1: begin
          state <= JOB_SETUP2;
        end
        JOB_SETUP2: begin
          state <= JOB_RUN;
        end
        JOB_RUN: begin
          if (generate_quad & (last_quad | ~low_exists)) begin
            advance <= 1'b1;
            state <= JOB_DRAIN;
          end
        end
        default: begin
          if (job_retired) begin
            state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  // Report finished jobs to the ring progress
  always @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= job_retired;
    end
  end

  // Follow the job every cycle rather than on the retire, which comes late
  // from the arbiter's grant. The job registers only change in the cycle
  // after the event.
  always @(posedge clk) begin
    event_level <= level;
    event_window <= window;
    event_row <= row;
    event_level_last <= level_last;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sequence_finished <= 1'b1;
      first_pending <= 1'b0;
    end else if (start) begin
      sequence_finished <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (sequence_frame_done) begin
        sequence_finished <= 1'b1;
      end
      if (generate_quad & low_exists) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Capture the job
  always @(posedge clk) begin
    if ((state == JOB_IDLE) & sequence_valid) begin
      window <= sequence_window;
      level <= sequence_level;
      band_level <= sequence_band_level;
      coarsest <= sequence_coarsest;
      row <= sequence_row;
      first_column <= sequence_first_column;
      columns <= sequence_columns;
      low_exists <= sequence_low;
      high_exists <= sequence_high;
      level_last <= sequence_level_last;
    end
  end

  // Compute the job constants
  always @(posedge clk) begin
    if (state == JOB_SETUP1) begin
      window_first <= range_first;
      column_start <= setup_column_start[5:0];
      ring_row <= setup_ring_row;
      step_base <= setup_step_base;
      band_first <= coarsest ? 2'd0 : 2'd1;
      band_last <= high_exists ? 2'd3 : 2'd1;
    end
    if (state == JOB_SETUP2) begin
      job_bank <= ring_bank;
      job_row_offset <= ring_offset_row;
      group_base <= ring_group;
      ll_base <= {ring_row, 2'b00} + {1'b0, ring_row, 1'b0};
    end
  end

  // Count bands, then components, then columns
  always @(posedge clk) begin
    if (state == JOB_SETUP2) begin
      column <= 4'd0;
      component <= 2'd0;
      band <= band_first;
    end else if (generate_quad) begin
      if (band != band_last) begin
        band <= band + 2'd1;
      end else begin
        band <= band_first;
        if (component != 2'd2) begin
          component <= component + 2'd1;
        end else begin
          component <= 2'd0;
          column <= column + 4'd1;
        end
      end
    end
  end

  // Load the quad stage
  always @(posedge clk) begin
    if (!reset_n) begin
      quad_valid <= 1'b0;
    end else if (generate_quad) begin
      quad_valid <= 1'b1;
    end else if (next_load) begin
      quad_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (generate_quad) begin
      quad_null <= ~low_exists;
      quad_job_last <= last_quad | ~low_exists;
      quad_first <= first_pending;
      quad_group_start <= group_start & low_exists;
      quad_region_bank <= region_bank;
      quad_region_row <= region_row;
      quad_column_bank <= column_bank[4:0];
      quad_column_row <= column_wraps;
      quad_step <= generate_step;
      quad_region <= generate_region;
      quad_group <= group_base + {1'b0, quad_slot};
      quad_ll <= ll_base + {3'd0, quad_slot[2:0]};
    end
  end

  // Add up the staging address of the next quad
  wire [4:0] sum_bank;
  wire [7:0] sum_row;

  idwt_address_sum u_address (
    .bank_a(job_bank),
    .row_a(job_row_offset),
    .bank_b(quad_region_bank),
    .row_b(quad_region_row),
    .bank_c(quad_column_bank),
    .row_c({7'd0, quad_column_row}),
    .bank(sum_bank),
    .row(sum_row)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      read_epoch <= 1'b0;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (retire) begin
        next_valid <= 1'b0;
      end
      if (group_change) begin
        read_epoch <= ~read_epoch;
      end
    end
  end

  always @(posedge clk) begin
    if (next_load) begin
      next_null <= quad_null;
      next_job_last <= quad_job_last;
      read_bank <= sum_bank;
      read_row <= sum_row;
      read_step <= quad_step;
      read_first <= quad_first;
      read_region <= quad_region;
      read_group <= quad_group;
      read_ll <= quad_ll;
    end
  end

endmodule
