// Ingress port
module idwt_ingress_port (
  input clk,
  input rst_n,
  input ready_rst_n,
  input scan_en,

  input [63:0] s_axis_tdata,
  input s_axis_tvalid,
  output s_axis_tready,
  input s_axis_tlast,
  input s_axis_tuser,

  input configured,
  input [3:0] frame,
  input [1:0] discard,
  input [4:0] width,
  input [29:0] admit_window,
  input [59:0] admit_limit,

  output config_request,
  output [29:0] config_header,
  input config_grant,
  output config_beat_valid,
  output [63:0] config_beat_data,
  output config_beat_last,

  output write_request,
  output [4:0] write_bank,
  output [7:0] write_row,
  output write_set,
  output [7:0] write_set_group,
  output [5:0] write_set_ll,
  output [3:0] write_set_region,
  output [255:0] write_data,
  input write_done
);

  localparam PHASE_HEADER = 2'd0;
  localparam PHASE_STRIPE = 2'd1;
  localparam PHASE_CONFIG = 2'd2;

  localparam KIND_HEADER = 2'd0;
  localparam KIND_DATA = 2'd1;
  localparam KIND_CONFIG = 2'd2;

  localparam CTX_IDLE = 4'd0;
  localparam CTX_FRAME = 4'd1;
  localparam CTX_DECODE1 = 4'd2;
  localparam CTX_DECODE2 = 4'd3;
  localparam CTX_DECODE3 = 4'd4;
  localparam CTX_DECODE4 = 4'd5;
  localparam CTX_READY = 4'd6;
  localparam CTX_CONFIG_WAIT = 4'd7;
  localparam CTX_CONFIG = 4'd8;

  localparam HALF_FREE = 3'd0;
  localparam HALF_FILL = 3'd1;
  localparam HALF_FULL = 3'd2;
  localparam HALF_PEND = 3'd3;
  localparam HALF_DROP = 3'd4;

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  wire tready;
  reg [1:0] phase;
  reg [4:0] data_count;
  reg config_go;

  reg beat_valid;
  reg [1:0] beat_kind;
  reg [63:0] beat_data;
  reg beat_last;
  reg beat_user;
  reg [4:0] beat_index;

  reg [3:0] ctx_state;
  reg [31:0] header;
  reg [3:0] credit;

  reg [2:0] half_state0;
  reg [2:0] half_state1;
  reg fill_half;
  reg latch_half;
  reg release_half;
  reg [15:0] release_half_word;

  // Split the header
  wire [1:0] header_component = header[5:4];
  wire [2:0] header_level = header[8:6];
  wire [1:0] header_band = header[10:9];
  wire [6:0] header_block_row = header[17:11];
  wire [6:0] header_block_column = header[24:18];
  wire [2:0] header_stripe = header[27:25];
  wire [3:0] header_window = header[31:28];

  // Drain the beat register
  wire ctx_idle = (ctx_state == CTX_IDLE);
  wire header_drain = beat_valid & (beat_kind == KIND_HEADER) & ctx_idle;
  wire data_drain = beat_valid & (beat_kind == KIND_DATA);
  wire config_drain = beat_valid & (beat_kind == KIND_CONFIG);
  wire header_blocked = beat_valid & (beat_kind == KIND_HEADER) & ~ctx_idle;

  // Hold the stripe context
  reg [2:0] ctx_level;
  reg [9:0] ctx_quad_row;
  reg [3:0] ctx_region;
  reg [3:0] ctx_window;
  reg [9:0] ctx_first_column;
  reg [9:0] ctx_end_column;
  reg [9:0] ctx_block_start;
  reg [6:0] ctx_block_column;
  reg [3:0] ctx_ring_row;
  reg [3:0] ctx_low;
  reg [3:0] ctx_high;
  reg [2:0] ctx_slot;
  reg [5:0] ctx_column_offset;
  reg [4:0] ctx_bank;
  reg [7:0] ctx_row;
  reg [7:0] ctx_ring_group;
  reg [5:0] ctx_ring_ll;
  reg [7:0] ctx_group;
  reg [5:0] ctx_ll;
  reg [4:0] ctx_ring_bank;
  reg [7:0] ctx_ring_offset;
  reg [4:0] ctx_region_bank;
  reg [7:0] ctx_region_row;
  reg [4:0] ctx_column_bank;
  reg ctx_column_row;
  reg ctx_admitted;
  reg [2:0] ctx_quad;

  // Decode level, window range and region
  wire [2:0] decode_level = header_level - {1'b0, discard};
  wire [9:0] range_first;
  wire [9:0] range_end;

  idwt_window_range u_range (
    .window(header_window),
    .level(ctx_level),
    .width(width),
    .discard(discard),
    .first_column(range_first),
    .end_column(range_end)
  );

  wire [3:0] component_base = {header_component, 1'b0} + {2'b00, header_component};
  wire [3:0] decode_region = (header_band == 2'd0) ? 4'd9 + {2'b00, header_component} :
                             component_base + {2'b00, header_band} - 4'd1;

  // Find the ring row and the quads in range
  wire [3:0] decode_ring_row;

  idwt_ring_row u_ring_row (
    .quad_row(ctx_quad_row),
    .level(ctx_level),
    .ring_row(decode_ring_row)
  );

  wire [9:0] low_gap = ctx_first_column - ctx_block_start;
  wire [9:0] high_gap = ctx_end_column - ctx_block_start;
  wire [3:0] decode_low = (ctx_first_column <= ctx_block_start) ? 4'd0 :
                          (low_gap >= 10'd8) ? 4'd8 :
                          low_gap[3:0];
  wire [3:0] decode_high = (ctx_end_column <= ctx_block_start) ? 4'd0 :
                           (high_gap >= 10'd8) ? 4'd8 :
                           high_gap[3:0];
  wire [9:0] decode_column = ctx_block_start + {6'd0, decode_low} - ctx_first_column;
  wire [6:0] decode_slot = ctx_block_column - ctx_first_column[9:3];

  // Locate the first quad and its presence bit
  wire [4:0] ring_bank;
  wire [7:0] ring_row_offset;
  wire [7:0] ring_group;
  wire [4:0] region_bank;
  wire [7:0] region_row;
  wire [4:0] first_bank;
  wire [7:0] first_row;

  idwt_ring_offset u_ring_offset (
    .level(ctx_level),
    .ring_row(ctx_ring_row),
    .bank(ring_bank),
    .row(ring_row_offset),
    .group(ring_group)
  );

  idwt_region_offset u_region_offset (
    .level(ctx_level),
    .region(ctx_region),
    .bank(region_bank),
    .row(region_row)
  );

  wire column_wraps = (ctx_column_offset >= 6'd24);
  wire [5:0] column_bank = column_wraps ? ctx_column_offset - 6'd24 : ctx_column_offset;

  idwt_address_sum u_first_address (
    .bank_a(ctx_ring_bank),
    .row_a(ctx_ring_offset),
    .bank_b(ctx_region_bank),
    .row_b(ctx_region_row),
    .bank_c(ctx_column_bank),
    .row_c({7'd0, ctx_column_row}),
    .bank(first_bank),
    .row(first_row)
  );

  wire [5:0] ring_ll = {ctx_ring_row, 2'b00} + {1'b0, ctx_ring_row, 1'b0};

  // Admit the stripe once its ring row is free
  wire [4:0] level_window = admit_window[(ctx_level - 3'd1) * 5 +: 5];
  wire [9:0] level_limit = admit_limit[(ctx_level - 3'd1) * 10 +: 10];
  wire in_range = (ctx_high > ctx_low);
  wire admit_now = (ctx_state == CTX_READY) & in_range & ~ctx_admitted &
                   ({1'b0, ctx_window} == level_window) & (ctx_quad_row < level_limit);

  // Latch quads in fill order
  wire latch_full = latch_half ? (half_state1 == HALF_FULL) : (half_state0 == HALF_FULL);
  wire quad_inside = ({1'b0, ctx_quad} >= ctx_low) & ({1'b0, ctx_quad} < ctx_high);
  wire latch_ready = (ctx_state == CTX_READY) & (~quad_inside | ctx_admitted);
  wire latch = latch_full & latch_ready;
  wire latch_pend = latch & quad_inside;
  wire latch_set = ({1'b0, ctx_quad} == ctx_high - 4'd1);

  // Halves are filled, latched and released in the same order, so a
  // dropped quad is released only after the older write
  wire [2:0] release_state = release_half ? half_state1 : half_state0;
  wire release_drop = (release_state == HALF_DROP);
  wire released = release_drop | write_done;

  // Count the accepted beat one cycle late. The packet position, the slot
  // count and the configuration hold are updated from the beat register, so
  // that the input pins reach only the beat register and the two ready
  // registers. Ready and the beat kind look at the position as it will be
  // once the beat in the register is counted.
  reg accepted;

  wire beat_header = (beat_kind == KIND_HEADER);
  wire beat_data_kind = (beat_kind == KIND_DATA);
  wire beat_config = (beat_kind == KIND_CONFIG);
  wire [1:0] phase_after_beat = beat_header ? (beat_user ? PHASE_CONFIG : PHASE_STRIPE) :
                                beat_last ? PHASE_HEADER :
                                phase;
  wire [4:0] count_after_beat = beat_header ? 5'd0 : data_count + 5'd1;
  wire [1:0] phase_now = accepted ? phase_after_beat : phase;
  wire [4:0] count_now = accepted ? count_after_beat : data_count;
  wire beat_takes_slot = accepted & beat_data_kind;
  wire config_go_now = config_go & ~(accepted & beat_config & beat_last);

  // Count free beat slots in the two halves
  wire [3:0] credit_gain = {1'b0, released, 2'b00};
  wire [3:0] credit_idle = credit + credit_gain - {3'd0, beat_takes_slot};
  wire [3:0] credit_take = credit_idle - 4'd1;

  // Prepare ready for each outcome of the transfer
  wire ready_on_beat = (phase_now == PHASE_STRIPE) & (credit_take != 4'd0);
  wire ready_on_last = (phase_now == PHASE_STRIPE);
  wire ready_on_idle = (phase_now == PHASE_HEADER) |
                       ((phase_now == PHASE_STRIPE) & ~header_blocked & (credit_idle != 4'd0)) |
                       ((phase_now == PHASE_CONFIG) & config_go_now & ~header_blocked);

  // Clear ready on the ingress synchronizer's reset as well as the local
  // copy of the core reset, so that ready is low from the first edge of a
  // reset and stays low until the whole port has left it.
  wire ready_clear = ~ready_rst_n | ~reset_n;

  // Choose ready late from the input pins, in a copy for the port logic and
  // a copy at the pin that has no other load
  idwt_ready_register u_ready (
    .clk(clk),
    .clear(ready_clear),
    .valid(s_axis_tvalid),
    .last(s_axis_tlast),
    .ready_on_beat(ready_on_beat),
    .ready_on_last(ready_on_last),
    .ready_on_idle(ready_on_idle),
    .ready(tready)
  );

  idwt_ready_register u_ready_port (
    .clk(clk),
    .clear(ready_clear),
    .valid(s_axis_tvalid),
    .last(s_axis_tlast),
    .ready_on_beat(ready_on_beat),
    .ready_on_last(ready_on_last),
    .ready_on_idle(ready_on_idle),
    .ready(s_axis_tready)
  );

  wire accept = s_axis_tvalid & tready;

  // Track the packet position
  always @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      phase <= PHASE_HEADER;
      data_count <= 5'd0;
    end else begin
      accepted <= accept;
      phase <= phase_now;
      data_count <= count_now;
    end
  end

  // Capture every accepted beat
  always @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (header_drain | data_drain | config_drain) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the beat register whenever ready is high, so the input pins see
  // only a flop. Ready is high only when the previous beat leaves in the
  // same cycle, and beat_valid marks a real transfer.
  always @(posedge clk) begin
    if (tready) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
      beat_user <= s_axis_tuser;
      beat_index <= count_now;
      if (phase_now == PHASE_HEADER) begin
        beat_kind <= KIND_HEADER;
      end else if (phase_now == PHASE_STRIPE) begin
        beat_kind <= KIND_DATA;
      end else begin
        beat_kind <= KIND_CONFIG;
      end
    end
  end

  // Pass configuration beats on
  always @(posedge clk) begin
    if (!reset_n) begin
      config_go <= 1'b0;
    end else if (config_grant) begin
      config_go <= 1'b1;
    end else begin
      config_go <= config_go_now;
    end
  end

  // Hand configuration beats on from a register of their own, so that the
  // far configuration unit does not pull the beat register off the pins.
  // Beats come at most every other cycle, and the unit takes them a cycle
  // later.
  reg config_valid_held;
  reg [63:0] config_data_held;
  reg config_last_held;

  always @(posedge clk) begin
    if (!reset_n) begin
      config_valid_held <= 1'b0;
    end else begin
      config_valid_held <= config_drain;
    end
  end

  always @(posedge clk) begin
    if (config_drain) begin
      config_data_held <= beat_data;
      config_last_held <= beat_last;
    end
  end

  assign config_request = (ctx_state == CTX_CONFIG_WAIT);
  assign config_header = header[29:0];
  assign config_beat_valid = config_valid_held;
  assign config_beat_data = config_data_held;
  assign config_beat_last = config_last_held;

  // Load the header
  always @(posedge clk) begin
    if (header_drain) begin
      header <= beat_data[31:0];
    end
  end

  // Step the stripe context
  always @(posedge clk) begin
    if (!reset_n) begin
      ctx_state <= CTX_IDLE;
    end else begin
      case (ctx_state)
        CTX_IDLE: begin
          if (header_drain) begin
            ctx_state <= beat_user ? CTX_CONFIG_WAIT : CTX_FRAME;
          end
        end
        CTX_FRAME: begin
          if (configured & (header[3:0] == frame)) begin
            ctx_state <= CTX_DECODE1;
          end
        end
        CTX_DECODE1: begin
          ctx_state <= CTX_DECODE2;
        end
        CTX_DECODE2: begin
          ctx_state <= CTX_DECODE3;
        end
        CTX_DECODE3: begin
          ctx_state <= CTX_DECODE4;
        end
        CTX_DECODE4: begin
          ctx_state <= CTX_READY;
        end
        CTX_READY: begin
          if (latch & (ctx_quad == 3'd7)) begin
            ctx_state <= CTX_IDLE;
          end
        end
        CTX_CONFIG_WAIT: begin
          if (config_grant) begin
            ctx_state <= CTX_CONFIG;
          end
        end
        default: begin
          if (config_drain & beat_last) begin
            ctx_state <= CTX_IDLE;
          end
        end
      endcase
    end
  end

  // Take the level while the header waits for its frame. The frame's
  // configuration is applied by the last cycle of the wait, so the window
  // range starts from a register.
  always @(posedge clk) begin
    if (ctx_state == CTX_FRAME) begin
      ctx_level <= decode_level;
    end
  end

  // Register the decode stages
  always @(posedge clk) begin
    if (ctx_state == CTX_DECODE1) begin
      ctx_quad_row <= {header_block_row, header_stripe};
      ctx_region <= decode_region;
      ctx_window <= header_window;
      ctx_first_column <= range_first;
      ctx_end_column <= range_end;
      ctx_block_start <= {header_block_column, 3'b000};
      ctx_block_column <= header_block_column;
    end
    if (ctx_state == CTX_DECODE2) begin
      ctx_ring_row <= decode_ring_row;
      ctx_low <= decode_low;
      ctx_high <= decode_high;
      ctx_slot <= decode_slot[2:0];
      ctx_column_offset <= decode_column[5:0];
    end
  end

  always @(posedge clk) begin
    if (ctx_state == CTX_DECODE3) begin
      ctx_ring_bank <= ring_bank;
      ctx_ring_offset <= ring_row_offset;
      ctx_region_bank <= region_bank;
      ctx_region_row <= region_row;
      ctx_column_bank <= column_bank[4:0];
      ctx_column_row <= column_wraps;
      ctx_ring_group <= ring_group;
      ctx_ring_ll <= ring_ll;
    end
  end

  // Add the block column to the presence group a stage after the table
  always @(posedge clk) begin
    if (ctx_state == CTX_DECODE4) begin
      ctx_group <= ctx_ring_group + {5'd0, ctx_slot};
      ctx_ll <= ctx_ring_ll + {3'd0, ctx_slot};
    end
  end

  // Advance the address per quad in range
  always @(posedge clk) begin
    if (ctx_state == CTX_DECODE4) begin
      ctx_bank <= first_bank;
      ctx_row <= first_row;
    end else if (latch_pend) begin
      if (ctx_bank == 5'd23) begin
        ctx_bank <= 5'd0;
        ctx_row <= ctx_row + 8'd1;
      end else begin
        ctx_bank <= ctx_bank + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      ctx_admitted <= 1'b0;
      ctx_quad <= 3'd0;
    end else if (ctx_state == CTX_DECODE4) begin
      ctx_admitted <= 1'b0;
      ctx_quad <= 3'd0;
    end else begin
      if (admit_now) begin
        ctx_admitted <= 1'b1;
      end
      if (latch) begin
        ctx_quad <= ctx_quad + 3'd1;
      end
    end
  end

  // Fill, latch and release the halves
  wire fill_write = data_drain;
  wire fill_complete = data_drain & (beat_index[1:0] == 2'd3);

  always @(posedge clk) begin
    if (!reset_n) begin
      half_state0 <= HALF_FREE;
      half_state1 <= HALF_FREE;
      fill_half <= 1'b0;
      latch_half <= 1'b0;
      release_half <= 1'b0;
    end else begin
      if (fill_write & ~fill_half) begin
        half_state0 <= fill_complete ? HALF_FULL : HALF_FILL;
      end else if (latch & ~latch_half) begin
        half_state0 <= quad_inside ? HALF_PEND : HALF_DROP;
      end else if (released & ~release_half) begin
        half_state0 <= HALF_FREE;
      end
      if (fill_write & fill_half) begin
        half_state1 <= fill_complete ? HALF_FULL : HALF_FILL;
      end else if (latch & latch_half) begin
        half_state1 <= quad_inside ? HALF_PEND : HALF_DROP;
      end else if (released & release_half) begin
        half_state1 <= HALF_FREE;
      end
      if (fill_complete) begin
        fill_half <= ~fill_half;
      end
      if (latch) begin
        latch_half <= ~latch_half;
      end
      if (released) begin
        release_half <= ~release_half;
      end
    end
  end

  // Copy the release half per word slice
  // Each copy drives the select of one 16-bit slice of write_data, to keep
  // the fanout of release_half low.
  always @(posedge clk) begin
    if (!reset_n) begin
      release_half_word <= 16'd0;
    end else if (released) begin
      release_half_word <= ~release_half_word;
    end
  end

  // Update the beat slot credits
  always @(posedge clk) begin
    if (!reset_n) begin
      credit <= 4'd8;
    end else begin
      credit <= credit_idle;
    end
  end

  // Store quad columns, one clock gate each
  wire [7:0] column_load;
  wire [7:0] column_clock;
  wire [63:0] column_data [0:7];

  genvar column;
  generate
    for (column = 0; column < 8; column = column + 1) begin : quad_column
      assign column_load[column] = fill_write & (fill_half == column[2]) & (beat_index[1:0] == column[1:0]);

      idwt_clock_gate u_gate (
        .clk(clk),
        .enable(column_load[column]),
        .scan_en(scan_en),
        .gated_clk(column_clock[column])
      );

      reg [63:0] data;

      always @(posedge column_clock[column]) begin
        data <= beat_data;
      end

      assign column_data[column] = data;
    end
  endgenerate

  // Keep each half's address and presence target
  reg [4:0] pend_bank [0:1];
  reg [7:0] pend_row [0:1];
  reg pend_set [0:1];
  reg [7:0] pend_group [0:1];
  reg [5:0] pend_ll [0:1];
  reg [3:0] pend_region [0:1];

  always @(posedge clk) begin
    if (latch_pend) begin
      pend_bank[latch_half] <= ctx_bank;
      pend_row[latch_half] <= ctx_row;
      pend_set[latch_half] <= latch_set;
      pend_group[latch_half] <= ctx_group;
      pend_ll[latch_half] <= ctx_ll;
      pend_region[latch_half] <= ctx_region;
    end
  end

  assign write_request = (release_state == HALF_PEND);
  assign write_bank = pend_bank[release_half];
  assign write_row = pend_row[release_half];
  assign write_set = pend_set[release_half];
  assign write_set_group = pend_group[release_half];
  assign write_set_ll = pend_ll[release_half];
  assign write_set_region = pend_region[release_half];

  // Form the staging word from the beat columns
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : word_row
      for (column = 0; column < 4; column = column + 1) begin : word_column
        assign write_data[row * 64 + column * 16 +: 16] = release_half_word[row * 4 + column] ?
                                                           column_data[4 + column][row * 16 +: 16] :
                                                           column_data[column][row * 16 +: 16];
      end
    end
  endgenerate

endmodule
