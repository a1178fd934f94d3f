// Ijiraq-IDWT top level
module ijiraq_idwt (
  input core_clk,
  input core_rst_n,
  input egress_clk,
  input egress_rst_n,

  input [63:0] s0_axis_tdata,
  input s0_axis_tvalid,
  output s0_axis_tready,
  input s0_axis_tlast,
  input s0_axis_tuser,
  input [63:0] s1_axis_tdata,
  input s1_axis_tvalid,
  output s1_axis_tready,
  input s1_axis_tlast,
  input s1_axis_tuser,
  input [63:0] s2_axis_tdata,
  input s2_axis_tvalid,
  output s2_axis_tready,
  input s2_axis_tlast,
  input s2_axis_tuser,
  input [63:0] s3_axis_tdata,
  input s3_axis_tvalid,
  output s3_axis_tready,
  input s3_axis_tlast,
  input s3_axis_tuser,

  output [71:0] m_axis_tdata,
  output m_axis_tvalid,
  input m_axis_tready,
  output m_axis_tlast,
  output [23:0] m_axis_tuser,

  input scan_en,
  input test_mode,
  input [19:0] scan_in,
  output [19:0] scan_out
);

  // Resets
  wire core_reset_n;
  wire ingress_reset_n;
  wire egress_reset_n;

  // Every unit and engine registers its own copy of core_reset_n beside
  // its logic, so that the reset crosses the die in a cycle of its own.
  // The units therefore enter and leave reset one cycle after the
  // synchronizer. Only the ingress ready registers see the reset as early as
  // the synchronizer does, from one of their own.
  idwt_reset_sync u_core_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  // The ingress ready registers take a synchronizer of their own, whose
  // loads all sit at the west edge. It releases within a cycle of the
  // core's, and each port holds ready low until its own copy of the core
  // reset is released as well.
  idwt_reset_sync u_ingress_reset (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(ingress_reset_n)
  );

  idwt_reset_sync u_egress_reset (
    .clk(egress_clk),
    .async_rst_n(egress_rst_n),
    .test_mode(test_mode),
    .rst_n(egress_reset_n)
  );

  // FIFO reset
  // A reset of one domain reaches the other domain's side of the FIFO only
  // through a two-stage synchronizer of both edges, so that a running side
  // enters and leaves reset on its own clock edge. The core reset goes to the
  // egress side first, which stops reading, and comes back from there to
  // clear the write pointer, so that neither Gray pointer moves while the
  // other side uses it. Both crossings start from plain registers, so that
  // scan insertion finds their first stages.
  wire both_reset_n = core_rst_n & egress_rst_n;
  wire core_state_n;
  wire core_seen_n;
  wire fifo_egress_reset_n;
  wire fifo_core_reset_n;

  idwt_reset_stage u_core_state (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .local_rst_n(core_state_n)
  );

  idwt_reset_cross u_core_to_egress (
    .clk(egress_clk),
    .async_rst_n(core_state_n),
    .test_mode(test_mode),
    .test_rst_n(core_rst_n),
    .rst_n(core_seen_n)
  );

  idwt_reset_stage u_fifo_egress_state (
    .clk(egress_clk),
    .rst_n(egress_reset_n & core_seen_n),
    .local_rst_n(fifo_egress_reset_n)
  );

  idwt_reset_cross u_egress_to_core (
    .clk(core_clk),
    .async_rst_n(fifo_egress_reset_n),
    .test_mode(test_mode),
    .test_rst_n(both_reset_n),
    .rst_n(fifo_core_reset_n)
  );

  // Configuration
  wire configured;
  wire [3:0] frame;
  wire [2:0] cfg_levels;
  wire [1:0] cfg_discard;
  wire [4:0] cfg_width;
  wire [11:0] cfg_height;
  wire [3:0] cfg_first_window;
  wire start;
  wire step_write;
  wire [5:0] step_address;
  wire [27:0] step_data;
  wire [3:0] config_request;
  wire [119:0] config_header;
  wire [3:0] config_grant;
  wire [3:0] config_beat_valid;
  wire [255:0] config_beat_data;
  wire [3:0] config_beat_last;
  wire frame_reads_done;

  idwt_config_unit u_config (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request(config_request),
    .request_header(config_header),
    .grant(config_grant),
    .beat_valid(config_beat_valid),
    .beat_data(config_beat_data),
    .beat_last(config_beat_last),
    .frame_reads_done(frame_reads_done),
    .step_write(step_write),
    .step_address(step_address),
    .step_data(step_data),
    .configured(configured),
    .frame(frame),
    .levels(cfg_levels),
    .discard(cfg_discard),
    .width(cfg_width),
    .height(cfg_height),
    .first_window(cfg_first_window),
    .start(start)
  );

  // Ingress ports
  wire [29:0] admit_window;
  wire [59:0] admit_limit;
  wire [3:0] write_request;
  wire [19:0] write_bank;
  wire [31:0] write_row;
  wire [3:0] write_set;
  wire [31:0] write_set_group;
  wire [23:0] write_set_ll;
  wire [15:0] write_set_region;
  wire [1023:0] port_data;
  wire [3:0] write_done;

  idwt_ingress_port u_ingress0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ready_rst_n(ingress_reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s0_axis_tdata),
    .s_axis_tvalid(s0_axis_tvalid),
    .s_axis_tready(s0_axis_tready),
    .s_axis_tlast(s0_axis_tlast),
    .s_axis_tuser(s0_axis_tuser),
    .configured(configured),
    .frame(frame),
    .discard(cfg_discard),
    .width(cfg_width),
    .admit_window(admit_window),
    .admit_limit(admit_limit),
    .config_request(config_request[0]),
    .config_header(config_header[29:0]),
    .config_grant(config_grant[0]),
    .config_beat_valid(config_beat_valid[0]),
    .config_beat_data(config_beat_data[63:0]),
    .config_beat_last(config_beat_last[0]),
    .write_request(write_request[0]),
    .write_bank(write_bank[4:0]),
    .write_row(write_row[7:0]),
    .write_set(write_set[0]),
    .write_set_group(write_set_group[7:0]),
    .write_set_ll(write_set_ll[5:0]),
    .write_set_region(write_set_region[3:0]),
    .write_data(port_data[255:0]),
    .write_done(write_done[0])
  );
  idwt_ingress_port u_ingress1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ready_rst_n(ingress_reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s1_axis_tdata),
    .s_axis_tvalid(s1_axis_tvalid),
    .s_axis_tready(s1_axis_tready),
    .s_axis_tlast(s1_axis_tlast),
    .s_axis_tuser(s1_axis_tuser),
    .configured(configured),
    .frame(frame),
    .discard(cfg_discard),
    .width(cfg_width),
    .admit_window(admit_window),
    .admit_limit(admit_limit),
    .config_request(config_request[1]),
    .config_header(config_header[59:30]),
    .config_grant(config_grant[1]),
    .config_beat_valid(config_beat_valid[1]),
    .config_beat_data(config_beat_data[127:64]),
    .config_beat_last(config_beat_last[1]),
    .write_request(write_request[1]),
    .write_bank(write_bank[9:5]),
    .write_row(write_row[15:8]),
    .write_set(write_set[1]),
    .write_set_group(write_set_group[15:8]),
    .write_set_ll(write_set_ll[11:6]),
    .write_set_region(write_set_region[7:4]),
    .write_data(port_data[511:256]),
    .write_done(write_done[1])
  );
  idwt_ingress_port u_ingress2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ready_rst_n(ingress_reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s2_axis_tdata),
    .s_axis_tvalid(s2_axis_tvalid),
    .s_axis_tready(s2_axis_tready),
    .s_axis_tlast(s2_axis_tlast),
    .s_axis_tuser(s2_axis_tuser),
    .configured(configured),
    .frame(frame),
    .discard(cfg_discard),
    .width(cfg_width),
    .admit_window(admit_window),
    .admit_limit(admit_limit),
    .config_request(config_request[2]),
    .config_header(config_header[89:60]),
    .config_grant(config_grant[2]),
    .config_beat_valid(config_beat_valid[2]),
    .config_beat_data(config_beat_data[191:128]),
    .config_beat_last(config_beat_last[2]),
    .write_request(write_request[2]),
    .write_bank(write_bank[14:10]),
    .write_row(write_row[23:16]),
    .write_set(write_set[2]),
    .write_set_group(write_set_group[23:16]),
    .write_set_ll(write_set_ll[17:12]),
    .write_set_region(write_set_region[11:8]),
    .write_data(port_data[767:512]),
    .write_done(write_done[2])
  );
  idwt_ingress_port u_ingress3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ready_rst_n(ingress_reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s3_axis_tdata),
    .s_axis_tvalid(s3_axis_tvalid),
    .s_axis_tready(s3_axis_tready),
    .s_axis_tlast(s3_axis_tlast),
    .s_axis_tuser(s3_axis_tuser),
    .configured(configured),
    .frame(frame),
    .discard(cfg_discard),
    .width(cfg_width),
    .admit_window(admit_window),
    .admit_limit(admit_limit),
    .config_request(config_request[3]),
    .config_header(config_header[119:90]),
    .config_grant(config_grant[3]),
    .config_beat_valid(config_beat_valid[3]),
    .config_beat_data(config_beat_data[255:192]),
    .config_beat_last(config_beat_last[3]),
    .write_request(write_request[3]),
    .write_bank(write_bank[19:15]),
    .write_row(write_row[31:24]),
    .write_set(write_set[3]),
    .write_set_group(write_set_group[31:24]),
    .write_set_ll(write_set_ll[23:18]),
    .write_set_region(write_set_region[15:12]),
    .write_data(port_data[1023:768]),
    .write_done(write_done[3])
  );

  // Ring progress and presence
  wire [3:0] event_valid;
  wire [11:0] event_level;
  wire [15:0] event_window;
  wire [35:0] event_row;
  wire [3:0] event_level_last;
  wire [29:0] valid_window;
  wire [59:0] valid_limit;
  wire [5:0] clear_row_valid;
  wire [23:0] clear_row;
  wire [5:0] clear_level;
  wire set_valid;
  wire [7:0] set_group;
  wire [5:0] set_ll;
  wire [3:0] set_region;
  wire [7:0] lookup_group;
  wire [5:0] lookup_ll;
  wire [11:0] lookup_bits;

  idwt_staging_progress u_progress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(start),
    .first_window(cfg_first_window),
    .event_valid(event_valid),
    .event_level(event_level),
    .event_window(event_window),
    .event_row(event_row),
    .event_level_last(event_level_last),
    .admit_window(admit_window),
    .admit_limit(admit_limit),
    .valid_window(valid_window),
    .valid_limit(valid_limit),
    .clear_row_valid(clear_row_valid),
    .clear_row(clear_row),
    .clear_level(clear_level)
  );

  idwt_presence u_presence (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .clear_all(start),
    .coarsest_level(cfg_levels - {1'b0, cfg_discard}),
    .clear_row_valid(clear_row_valid),
    .clear_row(clear_row),
    .clear_level(clear_level),
    .set_valid(set_valid),
    .set_group(set_group),
    .set_ll(set_ll),
    .set_region(set_region),
    .lookup_group(lookup_group),
    .lookup_ll(lookup_ll),
    .lookup_bits(lookup_bits)
  );

  // Scheduler and arbiter
  wire [3:0] stg_credit;
  wire [3:0] read_grant;
  wire [3:0] read_request;
  wire [3:0] read_present;
  wire [19:0] read_bank;
  wire [31:0] read_row;
  wire [23:0] read_step;
  wire [3:0] read_first;
  wire scheduler_idle;

  idwt_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .start(start),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .credit_return(stg_credit),
    .read_grant(read_grant),
    .read_request(read_request),
    .read_present(read_present),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_step(read_step),
    .read_first(read_first),
    .lookup_group(lookup_group),
    .lookup_ll(lookup_ll),
    .lookup_bits(lookup_bits),
    .valid_window(valid_window),
    .valid_limit(valid_limit),
    .event_valid(event_valid),
    .event_level(event_level),
    .event_window(event_window),
    .event_row(event_row),
    .event_level_last(event_level_last),
    .idle(scheduler_idle)
  );

  wire grant_read_valid;
  wire [4:0] grant_read_bank;
  wire [7:0] grant_read_row;
  wire [1:0] grant_read_engine;
  wire grant_read_first;
  wire [5:0] grant_read_step;
  wire grant_write_valid;
  wire [1:0] grant_write_port;
  wire [31:0] grant_write_port_slice;
  wire [4:0] grant_write_bank;
  wire [7:0] grant_write_row;

  idwt_staging_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .read_request(read_request),
    .read_present(read_present),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_step(read_step),
    .read_first(read_first),
    .read_grant(read_grant),
    .write_request(write_request),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_set(write_set),
    .write_set_group(write_set_group),
    .write_set_ll(write_set_ll),
    .write_set_region(write_set_region),
    .grant_read_valid(grant_read_valid),
    .grant_read_bank(grant_read_bank),
    .grant_read_row(grant_read_row),
    .grant_read_engine(grant_read_engine),
    .grant_read_first(grant_read_first),
    .grant_read_step(grant_read_step),
    .grant_write_valid(grant_write_valid),
    .grant_write_port(grant_write_port),
    .grant_write_port_slice(grant_write_port_slice),
    .grant_write_bank(grant_write_bank),
    .grant_write_row(grant_write_row),
    .set_valid(set_valid),
    .set_group(set_group),
    .set_ll(set_ll),
    .set_region(set_region)
  );

  assign write_done = {4{grant_write_valid}} & (4'd1 << grant_write_port);

  // Staging banks: three column pairs of eight
  wire [255:0] write_data;
  wire [767:0] pair_data;

  idwt_write_select u_write_select (
    .port_data(port_data),
    .port_slice(grant_write_port_slice),
    .write_data(write_data)
  );

  idwt_pair_channel #(
    .PAIR(2'd0)
  ) u_pair0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .grant_read_valid(grant_read_valid),
    .grant_read_bank(grant_read_bank),
    .grant_read_row(grant_read_row),
    .grant_write_valid(grant_write_valid),
    .grant_write_bank(grant_write_bank),
    .grant_write_row(grant_write_row),
    .write_data(write_data),
    .read_data(pair_data[255:0])
  );
  idwt_pair_channel #(
    .PAIR(2'd1)
  ) u_pair1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .grant_read_valid(grant_read_valid),
    .grant_read_bank(grant_read_bank),
    .grant_read_row(grant_read_row),
    .grant_write_valid(grant_write_valid),
    .grant_write_bank(grant_write_bank),
    .grant_write_row(grant_write_row),
    .write_data(write_data),
    .read_data(pair_data[511:256])
  );
  idwt_pair_channel #(
    .PAIR(2'd2)
  ) u_pair2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .grant_read_valid(grant_read_valid),
    .grant_read_bank(grant_read_bank),
    .grant_read_row(grant_read_row),
    .grant_write_valid(grant_write_valid),
    .grant_write_bank(grant_write_bank),
    .grant_write_row(grant_write_row),
    .write_data(write_data),
    .read_data(pair_data[767:512])
  );

  // Read root and trunk
  wire read_busy;
  wire stage_valid;
  wire [255:0] stage_data;
  wire [27:0] stage_step;
  wire [2:0] stage_tag;

  idwt_read_root u_read_root (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .grant_read_valid(grant_read_valid),
    .grant_read_bank(grant_read_bank),
    .grant_read_engine(grant_read_engine),
    .grant_read_first(grant_read_first),
    .grant_read_step(grant_read_step),
    .step_write(step_write),
    .step_write_address(step_address),
    .step_write_data(step_data),
    .pair_data(pair_data),
    .busy(read_busy),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_step(stage_step),
    .stage_tag(stage_tag)
  );

  assign frame_reads_done = scheduler_idle & ~read_busy;

  wire stg_valid_low;
  wire [255:0] stg_data_low;
  wire [27:0] stg_step_low;
  wire [2:0] stg_tag_low;
  wire stg_valid_high;
  wire [255:0] stg_data_high;
  wire [27:0] stg_step_high;
  wire [2:0] stg_tag_high;

  idwt_trunk_stage #(
    .UPPER(1'b0)
  ) u_trunk_low (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_step(stage_step),
    .stage_tag(stage_tag),
    .stg_valid(stg_valid_low),
    .stg_data(stg_data_low),
    .stg_step(stg_step_low),
    .stg_tag(stg_tag_low)
  );

  idwt_trunk_stage #(
    .UPPER(1'b1)
  ) u_trunk_high (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_step(stage_step),
    .stage_tag(stage_tag),
    .stg_valid(stg_valid_high),
    .stg_data(stg_data_high),
    .stg_step(stg_step_high),
    .stg_tag(stg_tag_high)
  );

  // Engine resets, one register beside each engine
  wire [3:0] engine_reset_n;

  genvar engine;
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : engine_reset
      idwt_reset_stage u_reset (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .local_rst_n(engine_reset_n[engine])
      );
    end
  endgenerate

  // Engines
  wire [3:0] pix_valid;
  wire [287:0] pix_data;
  wire [99:0] pix_tag;
  wire [3:0] pix_ready;

  idwt_engine u_engine0 (
    .core_clk(core_clk),
    .core_rst_n(engine_reset_n[0]),
    .engine_id(2'd0),
    .stg_valid(stg_valid_low),
    .stg_data(stg_data_low),
    .stg_step(stg_step_low),
    .stg_tag(stg_tag_low),
    .stg_credit(stg_credit[0]),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .pix_valid(pix_valid[0]),
    .pix_data(pix_data[71:0]),
    .pix_tag(pix_tag[24:0]),
    .pix_ready(pix_ready[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );
  idwt_engine u_engine1 (
    .core_clk(core_clk),
    .core_rst_n(engine_reset_n[1]),
    .engine_id(2'd1),
    .stg_valid(stg_valid_low),
    .stg_data(stg_data_low),
    .stg_step(stg_step_low),
    .stg_tag(stg_tag_low),
    .stg_credit(stg_credit[1]),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .pix_valid(pix_valid[1]),
    .pix_data(pix_data[143:72]),
    .pix_tag(pix_tag[49:25]),
    .pix_ready(pix_ready[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );
  idwt_engine u_engine2 (
    .core_clk(core_clk),
    .core_rst_n(engine_reset_n[2]),
    .engine_id(2'd2),
    .stg_valid(stg_valid_high),
    .stg_data(stg_data_high),
    .stg_step(stg_step_high),
    .stg_tag(stg_tag_high),
    .stg_credit(stg_credit[2]),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .pix_valid(pix_valid[2]),
    .pix_data(pix_data[215:144]),
    .pix_tag(pix_tag[74:50]),
    .pix_ready(pix_ready[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );
  idwt_engine u_engine3 (
    .core_clk(core_clk),
    .core_rst_n(engine_reset_n[3]),
    .engine_id(2'd3),
    .stg_valid(stg_valid_high),
    .stg_data(stg_data_high),
    .stg_step(stg_step_high),
    .stg_tag(stg_tag_high),
    .stg_credit(stg_credit[3]),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .pix_valid(pix_valid[3]),
    .pix_data(pix_data[287:216]),
    .pix_tag(pix_tag[99:75]),
    .pix_ready(pix_ready[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Tie off the top level's own chains, which scan insertion fills
  assign scan_out[19:16] = 4'd0;

  // Egress
  wire fifo_write;
  wire [96:0] fifo_write_data;
  wire [4:0] fifo_free;
  wire fifo_read;
  wire fifo_empty;
  wire [96:0] fifo_read_data;

  idwt_egress_merge u_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fifo_rst_n(fifo_core_reset_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .pix_ready(pix_ready),
    .fifo_free(fifo_free),
    .fifo_write(fifo_write),
    .fifo_data(fifo_write_data)
  );

  idwt_egress_fifo u_fifo (
    .write_clk(core_clk),
    .write_rst_n(fifo_core_reset_n),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .free(fifo_free),
    .read_clk(egress_clk),
    .read_rst_n(fifo_egress_reset_n),
    .read(fifo_read),
    .empty(fifo_empty),
    .read_data(fifo_read_data)
  );

  idwt_egress_port u_egress (
    .clk(egress_clk),
    .rst_n(egress_reset_n),
    .fifo_rst_n(fifo_egress_reset_n),
    .fifo_empty(fifo_empty),
    .fifo_data(fifo_read_data),
    .fifo_read(fifo_read),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
