// Ijiraq-IDWT top-level testbench

`timescale 1ns/1ps

module ijiraq_idwt_tb;

  localparam int PORT_DEPTH = 262144;
  localparam int EXPECT_DEPTH = 524288;
  localparam int MAX_STRIPES = 256;
  localparam int MAX_WINDOWS = 128;
  localparam int ERROR_LIMIT = 8;
  localparam int DRAIN_CYCLES = 1000;
  localparam int PROGRESS_CYCLES = 20000;
  localparam int PAUSE_QUIET = 1000;
  localparam real EGRESS_HALF_NS = 0.842;
  localparam real EGRESS_PHASE_NS = 0.613;
  localparam int WORKLOAD_GOAL = 802;
  localparam int WINDOW_GOAL = 802;
  localparam int CORE_RESET_EDGES = 4;
  localparam int EGRESS_RESETS = 3;
  localparam int SETTLE_QUIET = 3000;
  localparam int IDLE_RESET_WAIT = 200;
  localparam int IDLE_SEND_WAIT = 300;
  localparam int STALL_PER_MILLE = 1;
  localparam int SKEW_LIMIT = 3;
  localparam int PACKET_BEATS = 33;

  // Clocks, resets and test pins
  logic core_clk;
  logic core_rst_n;
  logic egress_clk;
  logic egress_rst_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  // Ingress ports
  logic [63:0] s_tdata [0:3];
  logic [3:0] s_tlast;
  logic [3:0] s_tuser;
  logic [3:0] drive_valid;
  logic ingress_block;
  wire [3:0] s_tvalid;
  wire [3:0] s_tready;

  // Egress port
  wire [71:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [23:0] m_axis_tuser;
  wire m_axis_tready;
  logic ready_pattern;
  logic egress_hold;
  logic egress_force;

  // The upstream drops TVALID the moment it asserts a core reset, because
  // TREADY comes from a register and may still be high at the first edge.
  assign s_tvalid = drive_valid & {4{~ingress_block}};
  assign m_axis_tready = egress_hold ? 1'b0 : (egress_force | ready_pattern);

  ijiraq_idwt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .egress_clk     (egress_clk),
    .egress_rst_n   (egress_rst_n),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tuser  (s_tuser[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tuser  (s_tuser[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  string stall_name;
  int seed;
  int gap_pct;
  int ready_pct;
  int stall_mode;
  int max_cycles;
  int stall_limit;
  int reset_after;
  int hold_port;
  int release_port;
  int release_beats;
  int release_quiet;
  int release_min_beats;
  int reset_cycles;
  int reset_left;
  int stall_min;
  int stall_max;
  int skew_goal;
  int skew_stall;
  int skew_left;
  int skew_slot;
  bit workload;
  bit window_rate;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;

  // Case contents
  logic [67:0] port0_beats [0:PORT_DEPTH-1];
  logic [67:0] port1_beats [0:PORT_DEPTH-1];
  logic [67:0] port2_beats [0:PORT_DEPTH-1];
  logic [67:0] port3_beats [0:PORT_DEPTH-1];
  int port_count [0:3];
  int port_total;
  logic [99:0] expect_beats [0:EXPECT_DEPTH-1];
  int expect_count;

  // Stripes and windows of the expected output
  int stripe_total;
  int stripe_first [0:MAX_STRIPES-1];
  int stripe_length [0:MAX_STRIPES-1];
  int stripe_window [0:MAX_STRIPES-1];
  int stripe_engine [0:MAX_STRIPES-1];
  int stripe_frame [0:MAX_STRIPES-1];
  int stripe_slot [0:MAX_STRIPES-1];
  int stripe_next [0:MAX_STRIPES-1];
  bit stripe_has_last [0:MAX_STRIPES-1];
  int window_total;
  int window_frame [0:MAX_WINDOWS-1];
  int window_number [0:MAX_WINDOWS-1];
  int window_stripes [0:MAX_WINDOWS-1];
  int window_ends [0:MAX_WINDOWS-1];
  int key_first [0:63];
  int line191_expected;

  // Scoreboard state
  int stripe_pointer [0:MAX_STRIPES-1];
  int stripe_before_reset [0:MAX_STRIPES-1];
  bit stripe_done [0:MAX_STRIPES-1];
  bit stripe_cut [0:MAX_STRIPES-1];
  int window_closed [0:MAX_WINDOWS-1];
  bit window_cut [0:MAX_WINDOWS-1];
  int window_beats [0:MAX_WINDOWS-1];
  int window_finished [0:MAX_WINDOWS-1];
  int window_lost [0:MAX_WINDOWS-1];
  int window_unsettled [0:MAX_WINDOWS-1];
  int key_head [0:63];
  int key_cut [0:63];
  int stripes_finished;
  int stripes_cut;
  int engine_beats [0:3];
  int epoch;
  int epoch_beats;
  bit reset_trigger;

  // Egress reset model
  // An unsettled stripe had no beat transferred when an egress reset fell,
  // and the next beat of its engine tells whether it was lost whole.
  bit stripe_unsettled [0:MAX_STRIPES-1];
  int stripes_unsettled;
  int engine_unsettled [0:3];
  bit window_started [0:MAX_WINDOWS-1];
  int configurations_taken;
  int configuration_number;
  bit egress_reset_cut;
  int egress_resets_ended;
  int skew_largest;

  // Ingress driver state
  int sent_index [0:3];
  int gap_left [0:3];
  bit [3:0] accepted;
  bit all_sent;
  bit hold_active;
  bit ingress_wait;
  bit pause_until_reset;
  bit pause_active [0:3];
  int pause_served [0:3];
  longint pause_beats [0:3];
  longint sent_total;
  logic [31:0] ingress_random;

  // Egress monitor state
  logic [31:0] egress_random;
  int phase_left;
  int stall_left;
  bit held_valid;
  logic [71:0] held_data;
  logic [23:0] held_user;
  logic held_last;
  bit egress_reset_q1;
  bit egress_reset_q2;
  bit egress_reset_fell;
  int core_reset_edges;
  bit egress_started;
  longint beats_received;
  longint egress_cycle;

  // Core monitor state
  bit core_reset_q1;
  bit core_reset_q2;
  bit core_started;
  bit core_activity;
  bit egress_activity;
  bit draining;
  int idle_cycles;
  longint core_cycle;
  longint last_beat_cycle;

  // Workload interval
  longint measure_start_cycle;
  longint measure_start_beats;
  longint measure_end_cycle;
  longint measure_end_beats;
  int line191_seen;

  // Whole-window interval
  longint window_start_cycle;
  longint window_end_cycle;
  longint window_end_beats;

  // Verdict
  int error_count;
  string first_error;
  bit finished;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [67:0] port_beat(input int port, input int index);
    case (port)
      0: port_beat = port0_beats[index];
      1: port_beat = port1_beats[index];
      2: port_beat = port2_beats[index];
      default: port_beat = port3_beats[index];
    endcase
  endfunction

  function automatic string pixels_text(input logic [71:0] data);
    return $sformatf("left %0d %0d %0d, right %0d %0d %0d", data[11:0], data[23:12], data[35:24],
                     data[47:36], data[59:48], data[71:60]);
  endfunction

  function automatic string position_text(input int index);
    logic [99:0] beat;
    beat = expect_beats[index];
    return $sformatf("line %0d column %0d", beat[95:84], beat[83:72]);
  endfunction

  function automatic string stripe_text(input int stripe);
    return $sformatf("window %0d engine %0d (frame %0d of the case)", stripe_window[stripe],
                     stripe_engine[stripe], stripe_frame[stripe]);
  endfunction

  function automatic string ports_text();
    string text;
    text = "";
    for (int port = 0; port < 4; port++) begin
      text = {text, $sformatf(" port %0d %0d/%0d", port, sent_index[port], port_count[port])};
    end
    return text;
  endfunction

  function automatic string pending_text();
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      if (!stripe_done[stripe] && !stripe_cut[stripe]) begin
        return $sformatf("%s has %0d of %0d beats, next %s", stripe_text(stripe), stripe_pointer[stripe],
                         stripe_length[stripe], position_text(stripe_first[stripe] + stripe_pointer[stripe]));
      end
    end
    return "no stripe pending";
  endfunction

  // Verdict and errors
  task automatic note(input string text);
    if (!finished) begin
      $display("%s", text);
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary: %0d core_clk cycles, %0d beats sent, %0d beats received, %0d errors", core_cycle,
             sent_total, beats_received, error_count);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %s (%0d errors in all)", first_error, error_count);
    end
    $finish;
  endtask

  task automatic report_error(input string reason);
    if (finished) begin
      return;
    end
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = reason;
    end
    $display("ERROR at core cycle %0d: %s", core_cycle, reason);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic abort_run(input string reason);
    report_error(reason);
    finish_run();
  endtask

  // Settings
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "plain";
    end
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    if (!$value$plusargs("gap_pct=%d", gap_pct)) begin
      gap_pct = 0;
    end
    if (!$value$plusargs("ready_pct=%d", ready_pct)) begin
      ready_pct = 100;
    end
    if (!$value$plusargs("stall=%s", stall_name)) begin
      stall_name = (test_name == "backpressure") ? "long" : ((ready_pct < 100) ? "random" : "none");
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 1000000;
    end
    if (!$value$plusargs("stall_cycles=%d", stall_limit)) begin
      stall_limit = 20000;
    end
    if (!$value$plusargs("reset_after=%d", reset_after)) begin
      reset_after = 64;
    end
    if (!$value$plusargs("hold_port=%d", hold_port)) begin
      hold_port = -1;
    end
    if (!$value$plusargs("release_port=%d", release_port)) begin
      release_port = -1;
    end
    if (!$value$plusargs("release_beats=%d", release_beats)) begin
      release_beats = 0;
    end
    if (!$value$plusargs("release_quiet=%d", release_quiet)) begin
      release_quiet = 0;
    end
    if (!$value$plusargs("release_min_beats=%d", release_min_beats)) begin
      release_min_beats = 0;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 12;
    end
    if (!$value$plusargs("reset_left=%d", reset_left)) begin
      reset_left = 4;
    end
    if (!$value$plusargs("stall_min=%d", stall_min)) begin
      stall_min = 200;
    end
    if (!$value$plusargs("stall_max=%d", stall_max)) begin
      stall_max = 3000;
    end
    if (!$value$plusargs("skew_goal=%d", skew_goal)) begin
      skew_goal = 0;
    end
    if (!$value$plusargs("skew_stall=%d", skew_stall)) begin
      skew_stall = 0;
    end
    if (!$value$plusargs("skew_left=%d", skew_left)) begin
      skew_left = 128;
    end
    stall_mode = (stall_name == "rare") ? 3 : ((stall_name == "long") ? 2 : ((stall_name == "random") ? 1 : 0));
    workload = (test_name == "workload");
    window_rate = (test_name == "window");

    if (core_period_ns < 0.1 || core_period_ns > 100.0) begin
      abort_run($sformatf("+period_ns=%f is out of range", core_period_ns));
      return;
    end
    if (hold_port > 3 || release_port > 3 || (hold_port >= 0 && release_port < 0 && release_quiet <= 0)) begin
      abort_run("+hold_port needs a port 0 to 3 and either +release_port with +release_beats or +release_quiet");
      return;
    end
    if (reset_cycles < 8) begin
      abort_run($sformatf("+reset_cycles=%0d is shorter than the eight egress_clk cycles that a reset must last", reset_cycles));
      return;
    end
    if (skew_stall > 0 && stall_mode != 3) begin
      abort_run("+skew_stall needs +stall=rare");
      return;
    end
    if (window_rate && (gap_pct > 0 || stall_mode != 0 || hold_port >= 0)) begin
      abort_run("+test=window runs the ports at one beat a cycle with m_axis_tready high, so it takes no +gap_pct, +stall, +ready_pct or +hold_port");
      return;
    end
    if (stall_min < 1 || stall_max < stall_min) begin
      abort_run($sformatf("+stall_min=%0d and +stall_max=%0d do not give a range of stall lengths", stall_min, stall_max));
      return;
    end

    // Split the period into whole picoseconds
    core_high_ns = $floor(core_period_ns * 1000.0 / 2.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;

    ingress_random = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    egress_random = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    if (ingress_random == 32'd0) begin
      ingress_random = 32'd1;
    end
    if (egress_random == 32'd0) begin
      egress_random = 32'd1;
    end
    note($sformatf("test %s, case %s, seed %0d, core_clk %0.3f ns, egress_clk %0.3f ns, ingress gaps %0d%%, egress stall %s (ready %0d%%)",
             test_name, case_dir, seed, core_period_ns, 2.0 * EGRESS_HALF_NS, gap_pct, stall_name, ready_pct));
    if (stall_mode == 3) begin
      note($sformatf("backpressure: m_axis_tready low for %0d to %0d egress_clk cycles with a chance of %0d in 1000 per cycle",
               stall_min, stall_max, STALL_PER_MILLE));
    end
    if (skew_stall > 0) begin
      note($sformatf("backpressure: m_axis_tready low for %0d egress_clk cycles once per window when an engine has ended its stripe and the others have at most %0d beats left",
               skew_stall, skew_left));
    end
    if (hold_port >= 0 && release_port >= 0) begin
      note($sformatf("hold: port %0d sends nothing until port %0d has transferred %0d beats", hold_port, release_port,
               release_beats));
    end
    else if (hold_port >= 0) begin
      note($sformatf("hold: port %0d sends nothing until the egress has been idle for %0d core_clk cycles after its first beat",
               hold_port, release_quiet));
    end
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_egress_clock();
    #(EGRESS_PHASE_NS);
    forever begin
      egress_clk = 1'b1;
      #(EGRESS_HALF_NS) egress_clk = 1'b0;
      #(EGRESS_HALF_NS);
    end
  endtask

  // Case files
  task automatic load_port(input int port, output bit ok);
    string path;
    logic [67:0] beat;
    int count;
    int position;
    path = $sformatf("%s/port%0d.hex", case_dir, port);
    ok = 1'b0;
    case (port)
      0: $readmemh(path, port0_beats);
      1: $readmemh(path, port1_beats);
      2: $readmemh(path, port2_beats);
      default: $readmemh(path, port3_beats);
    endcase

    // Find the end marker
    count = 0;
    beat = port_beat(port, 0);
    while (count < PORT_DEPTH - 1 && beat[67:64] != 4'hf) begin
      count = count + 1;
      beat = port_beat(port, count);
    end
    if (beat[67:64] != 4'hf) begin
      abort_run($sformatf("%s: missing, unreadable or longer than %0d beats (no end marker)", path, PORT_DEPTH - 1));
      return;
    end

    // Check the packet framing. Flag 4 on a header asks the driver to pause
    // there until the engines have stopped.
    position = 0;
    for (int index = 0; index < count; index++) begin
      beat = port_beat(port, index);
      if (beat[67] || (beat[66] && position != 0)) begin
        abort_run($sformatf("%s beat %0d: unknown flag digit %h", path, index, beat[67:64]));
        return;
      end
      if (beat[64] != (position == 32)) begin
        abort_run($sformatf("%s beat %0d: TLAST %0d at position %0d of its packet", path, index, beat[64], position));
        return;
      end
      position = (position == 32) ? 0 : position + 1;
    end
    if (position != 0) begin
      abort_run($sformatf("%s: the last packet is cut short", path));
      return;
    end
    port_count[port] = count;
    ok = 1'b1;
  endtask

  task automatic load_expect(output bit ok);
    string path;
    logic [99:0] beat;
    int line;
    int column;
    int key;
    int previous_key;
    int frame;
    int slot;
    path = {case_dir, "/expect.hex"};
    ok = 1'b0;
    $readmemh(path, expect_beats);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_beats[expect_count][99:96] != 4'hf) begin
      expect_count = expect_count + 1;
    end
    if (expect_count >= EXPECT_DEPTH) begin
      abort_run($sformatf("%s: missing, unreadable or longer than %0d beats (no end marker)", path, EXPECT_DEPTH - 1));
      return;
    end
    if (expect_count == 0) begin
      abort_run($sformatf("%s: no expected beats", path));
      return;
    end

    // Group the beats into stripes and windows
    stripe_total = 0;
    window_total = 0;
    frame = 0;
    previous_key = -1;
    line191_expected = 0;
    for (int index = 0; index < expect_count; index++) begin
      beat = expect_beats[index];
      line = beat[95:84];
      column = beat[83:72];
      key = column / 64;
      if (beat[99:97] != 3'b000 || column % 2 != 0) begin
        abort_run($sformatf("%s line %0d: malformed beat", path, index + 1));
        return;
      end
      if (key != previous_key) begin
        if (stripe_total == MAX_STRIPES) begin
          abort_run($sformatf("%s: more than %0d stripes", path, MAX_STRIPES));
          return;
        end
        // Start a new frame where the stripe order turns back or skips a window
        if (key < previous_key || (previous_key >= 0 && key / 4 > previous_key / 4 + 1)) begin
          frame = frame + 1;
        end
        if (window_total == 0 || window_frame[window_total - 1] != frame || window_number[window_total - 1] != key / 4) begin
          if (window_total == MAX_WINDOWS) begin
            abort_run($sformatf("%s: more than %0d windows", path, MAX_WINDOWS));
            return;
          end
          window_frame[window_total] = frame;
          window_number[window_total] = key / 4;
          window_stripes[window_total] = 0;
          window_ends[window_total] = 0;
          window_total = window_total + 1;
        end
        slot = window_total - 1;
        stripe_first[stripe_total] = index;
        stripe_length[stripe_total] = 0;
        stripe_window[stripe_total] = key / 4;
        stripe_engine[stripe_total] = key % 4;
        stripe_frame[stripe_total] = frame;
        stripe_slot[stripe_total] = slot;
        stripe_next[stripe_total] = -1;
        stripe_has_last[stripe_total] = 1'b0;
        window_stripes[slot] = window_stripes[slot] + 1;
        stripe_total = stripe_total + 1;
        previous_key = key;
      end
      else if (stripe_has_last[stripe_total - 1]) begin
        abort_run($sformatf("%s line %0d: beat after the stripe's last pair", path, index + 1));
        return;
      end
      stripe_length[stripe_total - 1] = stripe_length[stripe_total - 1] + 1;
      if (beat[96]) begin
        stripe_has_last[stripe_total - 1] = 1'b1;
        window_ends[stripe_slot[stripe_total - 1]] = window_ends[stripe_slot[stripe_total - 1]] + 1;
      end
      if (frame == 0 && line == 191) begin
        line191_expected = line191_expected + 1;
      end
    end

    // Chain the stripes of each window and engine
    for (int index = 0; index < 64; index++) begin
      key_first[index] = -1;
    end
    for (int stripe = stripe_total - 1; stripe >= 0; stripe--) begin
      key = stripe_window[stripe] * 4 + stripe_engine[stripe];
      stripe_next[stripe] = key_first[key];
      key_first[key] = stripe;
    end
    ok = 1'b1;
  endtask

  task automatic load_case();
    bit ok;
    int closing;
    if (case_dir == "") begin
      abort_run("no +case=DIRECTORY given");
      return;
    end

    // Clear the memories so that a missing file cannot pass as data
    for (int index = 0; index < PORT_DEPTH; index++) begin
      port0_beats[index] = '0;
      port1_beats[index] = '0;
      port2_beats[index] = '0;
      port3_beats[index] = '0;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_beats[index] = '0;
    end

    port_total = 0;
    for (int port = 0; port < 4; port++) begin
      load_port(port, ok);
      if (!ok) begin
        return;
      end
      port_total = port_total + port_count[port];
    end
    load_expect(ok);
    if (!ok) begin
      return;
    end
    closing = 0;
    for (int slot = 0; slot < window_total; slot++) begin
      if (window_stripes[slot] == 4 && window_ends[slot] == 4) begin
        closing = closing + 1;
      end
    end
    note($sformatf("case loaded: ports %0d %0d %0d %0d beats, %0d expected beats in %0d stripes and %0d windows, %0d of them complete",
             port_count[0], port_count[1], port_count[2], port_count[3], expect_count, stripe_total, window_total, closing));
    if (window_rate && (window_total != 1 || closing != 1)) begin
      abort_run("+test=window needs a case of one complete window");
    end
  endtask

  // Scoreboard
  task automatic restart_scoreboard();
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      stripe_before_reset[stripe] = (epoch > 0) ? stripe_pointer[stripe] : 0;
      stripe_pointer[stripe] = 0;
      stripe_done[stripe] = 1'b0;
      stripe_cut[stripe] = 1'b0;
      stripe_unsettled[stripe] = 1'b0;
    end
    for (int slot = 0; slot < window_total; slot++) begin
      window_closed[slot] = 0;
      window_cut[slot] = 1'b0;
      window_beats[slot] = 0;
      window_finished[slot] = 0;
      window_lost[slot] = 0;
      window_unsettled[slot] = 0;
      window_started[slot] = 1'b0;
    end
    for (int key = 0; key < 64; key++) begin
      key_head[key] = key_first[key];
      key_cut[key] = -1;
    end
    for (int engine = 0; engine < 4; engine++) begin
      engine_beats[engine] = 0;
      engine_unsettled[engine] = 0;
    end
    stripes_finished = 0;
    stripes_cut = 0;
    stripes_unsettled = 0;
    configurations_taken = 0;
    configuration_number = -1;
    epoch_beats = 0;
  endtask

  // Find the oldest window not yet complete at the port
  // An unsettled stripe counts as lost here, so that a skew is never
  // charged to a stripe that the port will not show.
  function automatic int oldest_open_window();
    for (int slot = 0; slot < window_total; slot++) begin
      if (window_finished[slot] + window_lost[slot] + window_unsettled[slot] < window_stripes[slot]) begin
        return slot;
      end
    end
    return window_total;
  endfunction

  function automatic int find_in_stripe(input int stripe, input int line, input int column);
    logic [99:0] beat;
    for (int offset = 0; offset < stripe_length[stripe]; offset++) begin
      beat = expect_beats[stripe_first[stripe] + offset];
      if (beat[95:84] == line && beat[83:72] == column) begin
        return offset;
      end
    end
    return -1;
  endfunction

  task automatic check_beat(input logic [71:0] data, input logic [23:0] user, input logic last);
    int line;
    int column;
    int key;
    int stripe;
    int offset;
    int index;
    int slot;
    int open_slot;
    int ahead;
    logic [99:0] expected;
    logic expect_last;
    line = user[23:12];
    column = user[11:0];
    key = column / 64;
    beats_received = beats_received + 1;
    epoch_beats = epoch_beats + 1;
    if (epoch_beats == 1 && epoch == 0) begin
      note($sformatf("first egress beat at core cycle %0d: line %0d column %0d", core_cycle, line, column));
    end
    if (epoch_beats == 1 && epoch > 0) begin
      note($sformatf("first egress beat after the core reset at core cycle %0d: line %0d column %0d", core_cycle, line,
                     column));
    end
    egress_activity = 1'b1;
    last_beat_cycle = core_cycle;

    // Settle the stripes that an egress reset may have lost
    if (engine_unsettled[key % 4] > 0) begin
      settle_engine(key % 4, line, column, data);
    end

    // Find the stripe and the beat's place in it
    stripe = key_head[key];
    offset = -1;
    if (stripe >= 0) begin
      expected = expect_beats[stripe_first[stripe] + stripe_pointer[stripe]];
      if (expected[95:84] == line && expected[83:72] == column) begin
        offset = stripe_pointer[stripe];
      end
      else begin
        offset = find_in_stripe(stripe, line, column);
      end
    end
    if (offset < 0) begin
      if (key_cut[key] >= 0 && find_in_stripe(key_cut[key], line, column) >= 0) begin
        report_error($sformatf("beat at line %0d column %0d of %s came out after the egress reset cut that window",
                               line, column, stripe_text(key_cut[key])));
      end
      else if (stripe >= 0) begin
        report_error($sformatf("unexpected beat at line %0d column %0d (tlast %0d): %s expects %s next", line, column,
                               last, stripe_text(stripe), position_text(stripe_first[stripe] + stripe_pointer[stripe])));
      end
      else begin
        report_error($sformatf("unexpected beat at line %0d column %0d (tlast %0d): no stripe of window %0d engine %0d is pending",
                               line, column, last, key / 4, key % 4));
      end
      return;
    end
    if (offset < stripe_pointer[stripe]) begin
      report_error($sformatf("duplicate beat at line %0d column %0d of %s", line, column, stripe_text(stripe)));
      return;
    end
    if (offset > stripe_pointer[stripe] && offset == stripe_before_reset[stripe]) begin
      report_error($sformatf("%s: expected %s, got line %0d column %0d, which continues the frame that the core reset cut after %0d beats of this stripe",
                             stripe_text(stripe), position_text(stripe_first[stripe] + stripe_pointer[stripe]), line,
                             column, stripe_before_reset[stripe]));
      stripe_before_reset[stripe] = offset + 1;
      return;
    end
    if (offset > stripe_pointer[stripe]) begin
      report_error($sformatf("%s: expected %s, got line %0d column %0d, which is %0d beats later in the stripe's order",
                             stripe_text(stripe), position_text(stripe_first[stripe] + stripe_pointer[stripe]), line,
                             column, offset - stripe_pointer[stripe]));
    end
    index = stripe_first[stripe] + offset;
    expected = expect_beats[index];
    slot = stripe_slot[stripe];
    window_beats[slot] = window_beats[slot] + 1;

    // Check that the beat's window is at most two after the oldest open one
    open_slot = oldest_open_window();
    if (slot - open_slot >= SKEW_LIMIT) begin
      report_error($sformatf("beat at line %0d column %0d of %s came while window %0d of frame %0d was not complete, %0d windows earlier",
                             line, column, stripe_text(stripe), window_number[open_slot], window_frame[open_slot],
                             slot - open_slot));
    end

    // Compare the pixels
    if (data !== expected[71:0]) begin
      report_error($sformatf("data mismatch at line %0d column %0d, beat %0d of %s: expected %h (%s), got %h (%s)", line,
                             column, offset, stripe_text(stripe), expected[71:0], pixels_text(expected[71:0]), data,
                             pixels_text(data)));
    end

    // Expect TLAST only where the fourth stripe of a window ends
    expect_last = 1'b0;
    if (expected[96]) begin
      window_closed[slot] = window_closed[slot] + 1;
      if (window_closed[slot] == 4 && window_stripes[slot] == 4 && window_ends[slot] == 4 && !window_cut[slot]) begin
        expect_last = 1'b1;
      end
    end
    if (last !== expect_last) begin
      if (expect_last) begin
        report_error($sformatf("TLAST low on line %0d column %0d, the beat that completes window %0d", line, column,
                               stripe_window[stripe]));
      end
      else begin
        report_error($sformatf("TLAST high on line %0d column %0d, which does not complete window %0d", line, column,
                               stripe_window[stripe]));
      end
    end

    // Advance the stripe
    stripe_pointer[stripe] = offset + 1;
    engine_beats[stripe_engine[stripe]] = engine_beats[stripe_engine[stripe]] + 1;
    if (stripe_pointer[stripe] == stripe_length[stripe]) begin
      stripe_done[stripe] = 1'b1;
      stripes_finished = stripes_finished + 1;
      window_finished[slot] = window_finished[slot] + 1;
      key_head[key] = stripe_next[stripe];
      if (expect_last) begin
        note($sformatf("window %0d of frame %0d complete with TLAST at core cycle %0d, %0d beats checked", stripe_window[stripe],
                 stripe_frame[stripe], core_cycle, beats_received));
      end

      // Count the stripes that the engine has ended from the oldest open window on
      open_slot = oldest_open_window();
      ahead = (slot >= open_slot) ? slot - open_slot + 1 : 0;
      if (ahead > skew_largest) begin
        skew_largest = ahead;
        note($sformatf("skew: engine %0d has ended %0d stripes from window %0d of frame %0d on, the oldest open window, at core cycle %0d",
                 stripe_engine[stripe], ahead, window_number[open_slot], window_frame[open_slot], core_cycle));
      end
    end
    if (epoch == 0 && !reset_trigger && test_name != "egress_ahead" && engine_beats[0] >= reset_after &&
        engine_beats[1] >= reset_after && engine_beats[2] >= reset_after && engine_beats[3] >= reset_after) begin
      reset_trigger = 1'b1;
    end

    // Stall while an engine waits ahead
    if (skew_stall > 0) begin
      check_skew_stall();
    end

    // Trigger the egress reset a few beats before engine 0 ends window 0
    if (test_name == "egress_ahead" && !reset_trigger && stripe_engine[stripe] == 0 && slot == 0 &&
        stripe_length[stripe] - stripe_pointer[stripe] == reset_left) begin
      reset_trigger = 1'b1;
    end

    // Measure the workload interval. It opens at the transfer of the first
    // beat of line 64, which level-1 job 8 (the first job of block row 1)
    // sends, and closes at the transfer of the last beat of line 191, which
    // job 24 (the first job of block row 3) sends, so it spans the block-row
    // boundaries at jobs 16 and 24. Every beat transferred in between counts,
    // both ends included, against the core_clk edges between the two ends.
    if (workload && epoch == 0 && stripe_frame[stripe] == 0) begin
      if (line == 64 && measure_start_cycle < 0) begin
        measure_start_cycle = core_cycle;
        measure_start_beats = beats_received - 1;
        note($sformatf("workload: interval starts at core cycle %0d", core_cycle));
      end
      if (line == 191) begin
        line191_seen = line191_seen + 1;
        if (line191_seen == line191_expected && measure_start_cycle >= 0) begin
          measure_end_cycle = core_cycle;
          measure_end_beats = beats_received;
          note($sformatf("workload: interval ends at core cycle %0d", core_cycle));
        end
      end
    end

    // Close the whole-window interval at the beat that completes the window
    if (window_rate && epoch == 0 && expect_last && window_end_cycle < 0) begin
      window_end_cycle = core_cycle;
      window_end_beats = window_beats[slot];
      note($sformatf("window: interval ends at core cycle %0d, %0d beats of the window transferred", core_cycle,
               window_beats[slot]));
    end
  endtask

  // Stall the egress once per window while an engine waits ahead
  // The stall starts when an engine has ended its stripe of the oldest open
  // window and the others have at most +skew_left beats of it left. On
  // tests/cases/tlast_skew it gives a skew of two when it starts with 100 to
  // 170 beats left. That is late enough for the engines behind to have issued
  // their last reads, because the last level-1 job of a 31-line window reads
  // nothing, and early enough for the engines ahead to end the next window first.
  task automatic check_skew_stall();
    int open_slot;
    int ended;
    int most_left;
    open_slot = oldest_open_window();
    if (open_slot >= window_total || open_slot == skew_slot) begin
      return;
    end
    ended = 0;
    most_left = 0;
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      if (stripe_slot[stripe] == open_slot) begin
        if (stripe_done[stripe]) begin
          ended = ended + 1;
        end
        else if (stripe_length[stripe] - stripe_pointer[stripe] > most_left) begin
          most_left = stripe_length[stripe] - stripe_pointer[stripe];
        end
      end
    end
    if (ended > 0 && most_left <= skew_left) begin
      skew_slot = open_slot;
      if (stall_left < skew_stall) begin
        stall_left = skew_stall;
      end
      note($sformatf("backpressure: m_axis_tready low for %0d egress_clk cycles from core cycle %0d, with %0d stripes of window %0d of frame %0d ended and at most %0d beats left in the others",
               stall_left, core_cycle, ended, window_number[open_slot], window_frame[open_slot], most_left));
    end
  endtask

  // Release the held port once its condition holds
  task automatic check_release();
    bit due;
    string reason;
    due = 1'b0;
    if (release_port >= 0 && sent_index[release_port] >= release_beats) begin
      due = 1'b1;
      reason = $sformatf("port %0d has transferred %0d beats", release_port, sent_index[release_port]);
    end
    if (release_port < 0 && beats_received > 0 && core_cycle - last_beat_cycle >= release_quiet) begin
      due = 1'b1;
      reason = $sformatf("no egress beat for %0d core_clk cycles", core_cycle - last_beat_cycle);
    end
    if (!due) begin
      return;
    end
    hold_active = 1'b0;
    note($sformatf("hold: port %0d released at core cycle %0d, %s; beats checked by engine: %0d %0d %0d %0d", hold_port,
             core_cycle, reason, engine_beats[0], engine_beats[1], engine_beats[2], engine_beats[3]));
    if (epoch_beats < release_min_beats) begin
      report_error($sformatf("port %0d was released after only %0d checked beats, short of the %0d that the test needs",
                             hold_port, epoch_beats, release_min_beats));
    end
  endtask

  // End a pause once the egress has delivered a beat since it began and
  // then stayed quiet, which means every engine waits for the paused stripe
  // or has finished
  task automatic check_pause(input int port);
    if (pause_until_reset && egress_resets_ended == 0) begin
      return;
    end
    if (!pause_until_reset && (beats_received <= pause_beats[port] || core_cycle - last_beat_cycle < PAUSE_QUIET)) begin
      return;
    end
    pause_active[port] = 1'b0;
    pause_served[port] = sent_index[port];
    note($sformatf("pause: port %0d resumes at core cycle %0d after %0d quiet cycles, %0d beats checked", port, core_cycle,
             core_cycle - last_beat_cycle, epoch_beats));
  endtask

  // Lose the rest of a stripe
  task automatic lose_stripe(input int stripe);
    int key;
    key = stripe_window[stripe] * 4 + stripe_engine[stripe];
    if (stripe_unsettled[stripe]) begin
      stripe_unsettled[stripe] = 1'b0;
      stripes_unsettled = stripes_unsettled - 1;
      engine_unsettled[stripe_engine[stripe]] = engine_unsettled[stripe_engine[stripe]] - 1;
      window_unsettled[stripe_slot[stripe]] = window_unsettled[stripe_slot[stripe]] - 1;
    end
    stripe_cut[stripe] = 1'b1;
    stripes_cut = stripes_cut + 1;
    window_lost[stripe_slot[stripe]] = window_lost[stripe_slot[stripe]] + 1;
    window_cut[stripe_slot[stripe]] = 1'b1;
    key_cut[key] = stripe;
    if (key_head[key] == stripe) begin
      key_head[key] = stripe_next[stripe];
    end
  endtask

  // Expect a stripe whole
  task automatic keep_stripe(input int stripe);
    stripe_unsettled[stripe] = 1'b0;
    stripes_unsettled = stripes_unsettled - 1;
    engine_unsettled[stripe_engine[stripe]] = engine_unsettled[stripe_engine[stripe]] - 1;
    window_unsettled[stripe_slot[stripe]] = window_unsettled[stripe_slot[stripe]] - 1;
  endtask

  // Cut what an egress reset takes, at the first egress_clk edge after the fall
  task automatic cut_in_flight();
    int unsettled;
    egress_reset_cut = 1'b1;
    for (int engine = 0; engine < 4; engine++) begin
      unsettled = 0;
      for (int stripe = 0; stripe < stripe_total; stripe++) begin
        if (stripe_engine[stripe] == engine && !stripe_done[stripe] && !stripe_cut[stripe] && !stripe_unsettled[stripe]) begin
          if (stripe_pointer[stripe] > 0) begin
            lose_stripe(stripe);
            note($sformatf("egress reset: %s cut after %0d of %0d beats", stripe_text(stripe), stripe_pointer[stripe],
                     stripe_length[stripe]));
          end
          else begin
            stripe_unsettled[stripe] = 1'b1;
            stripes_unsettled = stripes_unsettled + 1;
            engine_unsettled[engine] = engine_unsettled[engine] + 1;
            window_unsettled[stripe_slot[stripe]] = window_unsettled[stripe_slot[stripe]] + 1;
            unsettled = unsettled + 1;
          end
        end
      end
      if (unsettled > 0) begin
        note($sformatf("egress reset: engine %0d has %0d stripes with no beat transferred, each either lost or sent whole", engine,
                 unsettled));
      end
    end

    // Take TLAST from every window that had begun at the port and not ended
    for (int slot = 0; slot < window_total; slot++) begin
      if (window_beats[slot] > 0 && window_finished[slot] < window_stripes[slot] && !window_cut[slot]) begin
        window_cut[slot] = 1'b1;
        note($sformatf("egress reset: window %0d of frame %0d loses its TLAST", window_number[slot], window_frame[slot]));
      end
    end
  endtask

  // Keep the stripes of windows that had not reached the ingress
  // An engine loses only stripes that the merge began before the reset
  // ended, so once one of its stripes must come, every later one comes too.
  task automatic settle_fresh_windows();
    bit keep;
    for (int engine = 0; engine < 4; engine++) begin
      keep = 1'b0;
      for (int stripe = 0; stripe < stripe_total && engine_unsettled[engine] > 0; stripe++) begin
        if (stripe_engine[stripe] == engine && stripe_unsettled[stripe]) begin
          if (!window_started[stripe_slot[stripe]] && !keep) begin
            keep = 1'b1;
            note($sformatf("egress reset: %s and the later stripes of engine %0d must come whole, because no packet of that window had reached the ingress",
                     stripe_text(stripe), engine));
          end
          if (keep) begin
            keep_stripe(stripe);
          end
        end
      end
    end
  endtask

  // Settle an engine's unsettled stripes from its next beat
  // A stripe that comes whole starts with its first beat, which is matched
  // with its pixels too, because frames of one geometry repeat positions.
  task automatic settle_engine(input int engine, input int line, input int column, input logic [71:0] data);
    logic [99:0] first;
    for (int stripe = 0; stripe < stripe_total && engine_unsettled[engine] > 0; stripe++) begin
      if (stripe_engine[stripe] == engine && stripe_unsettled[stripe]) begin
        first = expect_beats[stripe_first[stripe]];
        if (first[95:84] == line && first[83:72] == column && first[71:0] == data) begin
          note($sformatf("egress reset: %s comes whole", stripe_text(stripe)));
          for (int later = stripe; later < stripe_total; later++) begin
            if (stripe_engine[later] == engine && stripe_unsettled[later]) begin
              keep_stripe(later);
            end
          end
        end
        else begin
          lose_stripe(stripe);
          note($sformatf("egress reset: %s was lost whole", stripe_text(stripe)));
        end
      end
    end
  endtask

  // Lose the stripes that stayed unsettled while the egress was quiet
  task automatic lose_unsettled();
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      if (stripe_unsettled[stripe]) begin
        lose_stripe(stripe);
        note($sformatf("egress reset: %s was lost whole, since the egress stayed idle for %0d core_clk cycles",
                 stripe_text(stripe), idle_cycles));
      end
    end
  endtask

  // Note the windows whose stripe packets reach the ingress
  // A stripe of a frame not yet configured belongs to the next frame or a
  // later one, so it marks its window in all of them.
  task automatic note_stripe_header(input logic [63:0] header);
    int frame;
    bit current;
    current = configurations_taken > 0 && header[3:0] == configuration_number;
    frame = current ? configurations_taken - 1 : configurations_taken;
    for (int slot = 0; slot < window_total; slot++) begin
      if (window_number[slot] == header[31:28] && (window_frame[slot] == frame || (!current && window_frame[slot] > frame))) begin
        window_started[slot] = 1'b1;
      end
    end
  endtask

  // Ingress handshakes and core-side checks
  always @(posedge core_clk) begin
    logic [67:0] header;
    core_cycle = core_cycle + 1;

    // Check TREADY from the second edge of a core reset to the second edge after it
    if (!core_reset_q1 || !core_reset_q2) begin
      for (int port = 0; port < 4; port++) begin
        if (s_tready[port] !== 1'b0) begin
          report_error($sformatf("s%0d_axis_tready is %b while the core logic is in reset", port, s_tready[port]));
        end
      end
    end
    else if (core_started && $isunknown(s_tready)) begin
      report_error($sformatf("s*_axis_tready unknown after reset (%b)", s_tready));
    end
    core_reset_q2 = core_reset_q1;
    core_reset_q1 = core_rst_n;

    // Record transfers
    for (int port = 0; port < 4; port++) begin
      if (s_tvalid[port] && s_tready[port] === 1'b1) begin
        accepted[port] = 1'b1;
        sent_total = sent_total + 1;
        core_activity = 1'b1;
        header = port_beat(port, sent_index[port]);

        // Open the whole-window interval at the first transfer
        if (window_rate && window_start_cycle < 0) begin
          window_start_cycle = core_cycle;
          note($sformatf("window: interval starts at core cycle %0d with the first ingress transfer, on port %0d", core_cycle,
                   port));
        end

        if (sent_index[port] % PACKET_BEATS == 0 && header[65]) begin
          configurations_taken = configurations_taken + 1;
          configuration_number = header[3:0];
        end
        else if (sent_index[port] % PACKET_BEATS == 0) begin
          note_stripe_header(header[63:0]);
        end
      end
    end

    // Release a held port and end pauses
    if (hold_active) begin
      check_release();
    end
    for (int port = 0; port < 4; port++) begin
      if (pause_active[port]) begin
        check_pause(port);
      end
    end

    // Watch for a hang
    if (core_activity || egress_activity) begin
      idle_cycles = 0;
    end
    else if (!draining && core_rst_n && egress_rst_n && m_axis_tready === 1'b1) begin
      idle_cycles = idle_cycles + 1;
    end
    core_activity = 1'b0;
    egress_activity = 1'b0;
    if (idle_cycles >= stall_limit && !finished) begin
      abort_run($sformatf("no transfer on any port for %0d core_clk cycles; sent%s; checked %0d of %0d beats; %s",
                          stall_limit, ports_text(), epoch_beats, expect_count, pending_text()));
    end
    if (core_cycle >= max_cycles && !finished) begin
      abort_run($sformatf("watchdog: %0d core_clk cycles; sent%s; %s", max_cycles, ports_text(), pending_text()));
    end
    if (core_cycle % PROGRESS_CYCLES == 0) begin
      note($sformatf("progress: core cycle %0d, sent%s, checked %0d of %0d beats", core_cycle, ports_text(), epoch_beats,
               expect_count));
    end
  end

  // Ingress drivers
  always @(negedge core_clk) begin
    logic [67:0] beat;
    logic [31:0] draw;
    for (int port = 0; port < 4; port++) begin
      if (ingress_block) begin
        sent_index[port] = 0;
        gap_left[port] = 0;
        accepted[port] = 1'b0;
        pause_active[port] = 1'b0;
        pause_served[port] = -1;
      end
      else if (accepted[port]) begin
        accepted[port] = 1'b0;
        sent_index[port] = sent_index[port] + 1;
        if (gap_pct > 0) begin
          ingress_random = next_random(ingress_random);
          draw = ingress_random;
          if (draw % 100 < gap_pct) begin
            gap_left[port] = 1 + (draw >> 16) % 12;
          end
        end
      end
      if (ingress_wait || (hold_active && port == hold_port)) begin
        drive_valid[port] = 1'b0;
      end
      else if (gap_left[port] > 0) begin
        drive_valid[port] = 1'b0;
        gap_left[port] = gap_left[port] - 1;
      end
      else if (sent_index[port] < port_count[port]) begin
        beat = port_beat(port, sent_index[port]);

        // Pause at a marked header, once
        if (beat[66] && pause_served[port] != sent_index[port]) begin
          if (!pause_active[port]) begin
            pause_active[port] = 1'b1;
            pause_beats[port] = beats_received;
            note($sformatf("pause: port %0d stops before beat %0d (header %h) at core cycle %0d, %0d beats checked", port,
                     sent_index[port], beat[63:0], core_cycle, epoch_beats));
          end
          drive_valid[port] = 1'b0;
        end
        else begin
          s_tdata[port] = beat[63:0];
          s_tlast[port] = beat[64];
          s_tuser[port] = beat[65];
          drive_valid[port] = 1'b1;
        end
      end
      else begin
        drive_valid[port] = 1'b0;
      end
    end
    all_sent = !ingress_block && sent_index[0] == port_count[0] && sent_index[1] == port_count[1] &&
               sent_index[2] == port_count[2] && sent_index[3] == port_count[3];
  end

  // Egress monitor
  always @(negedge egress_rst_n) begin
    egress_reset_fell = 1'b1;
  end

  always @(posedge egress_rst_n) begin
    if (egress_reset_cut) begin
      egress_reset_cut = 1'b0;
      egress_resets_ended = egress_resets_ended + 1;
      settle_fresh_windows();
    end
  end

  always @(posedge egress_clk) begin
    bit egress_in_reset;
    bit egress_reset_seen;
    bit egress_reset_edge;
    egress_cycle = egress_cycle + 1;

    // The egress reset holds TVALID low until the second egress edge after it rises
    egress_in_reset = !egress_reset_q1 || !egress_reset_q2;
    egress_reset_seen = egress_reset_fell || !egress_rst_n;
    egress_reset_edge = egress_reset_fell;
    egress_reset_fell = 1'b0;
    if (egress_in_reset) begin
      if (m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("m_axis_tvalid is %b while the egress port is in reset (core_rst_n %b, egress_rst_n %b)",
                               m_axis_tvalid, core_rst_n, egress_rst_n));
      end
    end
    else if (egress_started) begin
      if ($isunknown(m_axis_tvalid)) begin
        report_error("m_axis_tvalid unknown after reset");
      end
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        report_error($sformatf("unknown bits on a valid egress beat: tuser %h tlast %b tdata %h", m_axis_tuser,
                               m_axis_tlast, m_axis_tdata));
      end

      // Hold TVALID and the payload while stalled. Only the egress reset may
      // withdraw an offered beat.
      if (held_valid && !egress_reset_seen) begin
        if (m_axis_tvalid !== 1'b1) begin
          report_error($sformatf("m_axis_tvalid dropped without a transfer at line %0d column %0d", held_user[23:12],
                                 held_user[11:0]));
        end
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last) begin
          report_error($sformatf("egress beat at line %0d column %0d changed while stalled: tuser %h tlast %b tdata %h became tuser %h tlast %b tdata %h",
                                 held_user[23:12], held_user[11:0], held_user, held_last, held_data, m_axis_tuser,
                                 m_axis_tlast, m_axis_tdata));
        end
      end

      // Offer no new beat after the first five egress_clk cycles of a core reset
      if (core_reset_edges > CORE_RESET_EDGES && m_axis_tvalid === 1'b1 && !held_valid) begin
        report_error($sformatf("new egress beat at line %0d column %0d offered %0d egress_clk cycles into a core reset",
                               m_axis_tuser[23:12], m_axis_tuser[11:0], core_reset_edges));
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end
    end

    // Cut after this edge, because a beat offered at the fall may still be taken on it
    if (egress_reset_edge && egress_started) begin
      cut_in_flight();
    end

    held_valid = (m_axis_tvalid === 1'b1) && !m_axis_tready && !egress_in_reset;
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;
    egress_reset_q2 = egress_reset_q1;
    egress_reset_q1 = egress_rst_n;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  // Egress backpressure
  always @(negedge egress_clk) begin
    if (stall_mode == 1) begin
      egress_random = next_random(egress_random);
      ready_pattern = (egress_random % 100) < ready_pct;
    end
    else if (stall_mode == 3) begin
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        ready_pattern = 1'b0;
      end
      else begin
        egress_random = next_random(egress_random);
        if (egress_random % 1000 < STALL_PER_MILLE) begin
          egress_random = next_random(egress_random);
          stall_left = stall_min - 1 + egress_random % (stall_max - stall_min + 1);
          ready_pattern = 1'b0;
          note($sformatf("backpressure: m_axis_tready low for %0d egress_clk cycles from core cycle %0d", stall_left + 1,
                   core_cycle));
        end
        else begin
          egress_random = next_random(egress_random);
          ready_pattern = (egress_random % 100) < ready_pct;
        end
      end
    end
    else if (stall_mode == 2 && beats_received > 0) begin
      if (phase_left == 0) begin
        egress_random = next_random(egress_random);
        ready_pattern = !ready_pattern;
        if (ready_pattern) begin
          phase_left = 400 + egress_random % 1200;
        end
        else begin
          phase_left = 1500 + egress_random % 2000;
          note($sformatf("backpressure: m_axis_tready low for %0d egress_clk cycles from core cycle %0d", phase_left,
                   core_cycle));
        end
      end
      phase_left = phase_left - 1;
    end
    else begin
      ready_pattern = 1'b1;
    end
  end

  // Mid-traffic core reset
  task automatic core_reset_sequence();
    wait (reset_trigger || (all_sent && stripes_finished == stripe_total));
    if (!reset_trigger) begin
      report_error($sformatf("the case ended before every engine delivered %0d beats, so no core reset was applied", reset_after));
      return;
    end

    // Stall the egress so that a beat is on offer and the FIFO is full when
    // the reset falls
    @(negedge egress_clk);
    egress_hold = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 200 && m_axis_tvalid !== 1'b1; wait_cycles++) begin
      @(posedge egress_clk);
    end
    if (m_axis_tvalid !== 1'b1) begin
      report_error("no egress beat on offer within 200 egress_clk cycles of the stall before the core reset");
    end

    // Let the FIFO fill behind the offered beat
    repeat (64) @(posedge egress_clk);
    @(posedge core_clk);
    #(core_period_ns * 0.35);
    note($sformatf("core reset: core_rst_n low at core cycle %0d with a beat on offer and m_axis_tready low, %0d beats sent, %0d of %0d beats checked",
             core_cycle, sent_total, epoch_beats, expect_count));
    core_rst_n = 1'b0;
    ingress_block = 1'b1;

    // Take the offered beat while the reset reaches the egress side, so that
    // a refill from the FIFO after the read side has stopped would show
    repeat (3) @(posedge egress_clk);
    @(negedge egress_clk);
    note($sformatf("core reset: m_axis_tready high at core cycle %0d", core_cycle));
    egress_hold = 1'b0;
    egress_force = 1'b1;
    repeat (4) @(posedge egress_clk);
    @(negedge egress_clk);
    egress_force = 1'b0;
    repeat (12) @(posedge core_clk);

    // Release on a falling edge and offer every port's first header at once
    @(negedge core_clk);
    note($sformatf("core reset: %0d beats of the cut frame were checked; expecting the whole frame again", epoch_beats));
    epoch = epoch + 1;
    restart_scoreboard();
    core_rst_n = 1'b1;
    ingress_block = 1'b0;
    note($sformatf("core reset: core_rst_n high at core cycle %0d, resending the case", core_cycle));
  endtask

  // Mid-traffic egress resets
  // The first reset falls 0.5 ns after an egress_clk edge, and the others
  // at spread phases of core_clk, each once the output has resumed.
  task automatic egress_reset_sequence();
    int resumed_beats [0:3];
    real core_phase;
    wait (reset_trigger || (all_sent && stripes_finished == stripe_total));
    if (!reset_trigger) begin
      report_error($sformatf("the case ended before every engine delivered %0d beats, so no egress reset was applied", reset_after));
      return;
    end
    for (int reset_index = 0; reset_index < EGRESS_RESETS; reset_index++) begin
      if (reset_index == 0) begin
        @(posedge egress_clk);
        #(0.5);
      end
      else begin
        core_phase = core_period_ns * (0.15 + 0.3 * (reset_index - 1));
        wait ((engine_beats[0] >= resumed_beats[0] && engine_beats[1] >= resumed_beats[1] &&
               engine_beats[2] >= resumed_beats[2] && engine_beats[3] >= resumed_beats[3]) ||
              (all_sent && stripes_finished + stripes_cut == stripe_total));
        if (engine_beats[0] < resumed_beats[0] || engine_beats[1] < resumed_beats[1] ||
            engine_beats[2] < resumed_beats[2] || engine_beats[3] < resumed_beats[3]) begin
          report_error($sformatf("the output of every engine did not resume for %0d beats after egress reset %0d",
                                 reset_after, reset_index - 1));
          return;
        end
        @(posedge core_clk);
        #(core_phase);
      end
      note($sformatf("egress reset %0d: egress_rst_n low at core cycle %0d, %0d of %0d beats checked", reset_index,
               core_cycle, epoch_beats, expect_count));
      egress_hold = 1'b1;
      egress_rst_n = 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        resumed_beats[engine] = engine_beats[engine] + reset_after;
      end
      repeat (reset_cycles) @(posedge egress_clk);

      // Release with m_axis_tready high in the first cycle
      @(negedge egress_clk);
      egress_rst_n = 1'b1;
      egress_hold = 1'b0;
      egress_force = 1'b1;
      note($sformatf("egress reset %0d: egress_rst_n high at core cycle %0d", reset_index, core_cycle));
      repeat (8) @(posedge egress_clk);
      @(negedge egress_clk);
      egress_force = 1'b0;
    end
  endtask

  // Egress reset with nothing in flight
  // No port sends before the reset, and the frame follows it.
  task automatic egress_idle_sequence();
    repeat (IDLE_RESET_WAIT) @(posedge core_clk);
    @(posedge egress_clk);
    #(0.5);
    note($sformatf("egress reset: egress_rst_n low at core cycle %0d with no frame sent and m_axis_tready high", core_cycle));
    egress_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge egress_clk);
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
    note($sformatf("egress reset: egress_rst_n high at core cycle %0d", core_cycle));
    repeat (IDLE_SEND_WAIT) @(posedge core_clk);
    ingress_wait = 1'b0;
    note($sformatf("ingress: ports start sending at core cycle %0d", core_cycle));
  endtask

  // Egress reset while engine 0 is ahead
  // Engine 0 has a few beats of window 0 left at the port, engines 1 to 3
  // are still sending window 0, and every port holds its first stripe of
  // window 1 until the reset has ended, so window 1 must come whole.
  task automatic egress_ahead_sequence();
    int ahead_stripe;
    wait (reset_trigger || (all_sent && stripes_finished == stripe_total));
    if (!reset_trigger) begin
      report_error($sformatf("the case ended before engine 0 had %0d beats of window 0 left, so no egress reset was applied",
                             reset_left));
      return;
    end

    // Report what the port shows
    ahead_stripe = key_first[0];
    note($sformatf("egress reset: triggered at core cycle %0d with engine 0 at %0d of %0d beats of window 0, engines 1 to 3 at %0d, %0d and %0d of %0d, %0d and %0d",
             core_cycle, stripe_pointer[ahead_stripe], stripe_length[ahead_stripe], stripe_pointer[key_first[1]],
             stripe_pointer[key_first[2]], stripe_pointer[key_first[3]], stripe_length[key_first[1]],
             stripe_length[key_first[2]], stripe_length[key_first[3]]));
    for (int engine = 1; engine < 4; engine++) begin
      if (stripe_done[key_first[engine]]) begin
        report_error($sformatf("engine %0d had ended window 0 at the port before engine 0 came within %0d beats of its end",
                               engine, reset_left));
      end
    end

    // Fall between egress_clk edges with m_axis_tready left high
    #(0.5);
    egress_rst_n = 1'b0;
    note($sformatf("egress reset: egress_rst_n low at core cycle %0d for %0d egress_clk cycles", core_cycle, reset_cycles));
    repeat (reset_cycles) @(posedge egress_clk);
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
    note($sformatf("egress reset: egress_rst_n high at core cycle %0d", core_cycle));
    if (window_total < 2 || window_started[1]) begin
      report_error("a stripe packet of window 1 reached the ingress before egress_rst_n rose, so window 1 is not bound to come whole");
    end
  endtask

  // Final checks
  task automatic final_checks();
    int reported;
    longint cycles;
    longint pixels;
    for (int port = 0; port < 4; port++) begin
      if (sent_index[port] != port_count[port]) begin
        report_error($sformatf("port %0d took only %0d of %0d beats", port, sent_index[port], port_count[port]));
      end
    end
    if (hold_active) begin
      report_error($sformatf("port %0d was never released", hold_port));
    end
    note($sformatf("skew: an engine ended at most %0d stripes from the oldest open window on", skew_largest));
    if (skew_largest < skew_goal) begin
      report_error($sformatf("an engine ended at most %0d stripes from the oldest open window on, short of the %0d that the test needs",
                             skew_largest, skew_goal));
    end
    reported = 0;
    for (int stripe = 0; stripe < stripe_total; stripe++) begin
      if (!stripe_done[stripe] && !stripe_cut[stripe] && reported < 4) begin
        report_error($sformatf("missing beats: %s delivered %0d of %0d beats, next %s", stripe_text(stripe),
                               stripe_pointer[stripe], stripe_length[stripe],
                               position_text(stripe_first[stripe] + stripe_pointer[stripe])));
        reported = reported + 1;
      end
    end
    if (workload) begin
      if (measure_start_cycle < 0 || measure_end_cycle < 0) begin
        report_error("the workload case does not reach the last beat of line 191");
      end
      else begin
        cycles = measure_end_cycle - measure_start_cycle;
        pixels = 2 * (measure_end_beats - measure_start_beats);
        note($sformatf("workload: %0d pixels in %0d core_clk cycles, from the first beat of line 64 to the last beat of line 191",
                 pixels, cycles));
        $display("FIGURE pixels_per_kcycle %0d", (pixels * 1000) / cycles);
        if ((pixels * 1000) / cycles < WORKLOAD_GOAL) begin
          report_error($sformatf("the workload gives %0d pixels per 1000 core_clk cycles, short of the %0d that the engines must reach",
                                 (pixels * 1000) / cycles, WORKLOAD_GOAL));
        end
      end
    end
    if (window_rate) begin
      if (window_start_cycle < 0 || window_end_cycle < 0) begin
        report_error("the window case has no ingress transfer or no beat that completes its window");
      end
      else begin
        cycles = window_end_cycle - window_start_cycle;
        pixels = 2 * window_end_beats;
        note($sformatf("window: %0d pixels in %0d core_clk cycles, from the first ingress transfer to the beat that completes the window",
                 pixels, cycles));
        $display("FIGURE window_pixels_per_kcycle %0d", (pixels * 1000) / cycles);
        if ((pixels * 1000) / cycles < WINDOW_GOAL) begin
          report_error($sformatf("the window gives %0d pixels per 1000 core_clk cycles, short of the %0d that the block must reach",
                                 (pixels * 1000) / cycles, WINDOW_GOAL));
        end
      end
    end
  endtask

  // Run
  initial begin
    core_clk = 1'b0;
    egress_clk = 1'b0;
    core_rst_n = 1'b1;
    egress_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;
    ingress_block = 1'b1;
    drive_valid = 4'b0000;
    s_tlast = 4'b0000;
    s_tuser = 4'b0000;
    for (int port = 0; port < 4; port++) begin
      s_tdata[port] = 64'd0;
      sent_index[port] = 0;
      gap_left[port] = 0;
      port_count[port] = 0;
      pause_active[port] = 1'b0;
      pause_served[port] = -1;
      pause_beats[port] = 0;
    end
    accepted = 4'b0000;
    all_sent = 1'b0;
    hold_active = 1'b0;
    ingress_wait = 1'b0;
    pause_until_reset = 1'b0;
    sent_total = 0;
    egress_hold = 1'b1;
    egress_force = 1'b0;
    ready_pattern = 1'b1;
    phase_left = 1000;
    stall_left = 0;
    skew_slot = -1;
    held_valid = 1'b0;
    held_data = 72'd0;
    held_user = 24'd0;
    held_last = 1'b0;
    egress_reset_q1 = 1'b1;
    egress_reset_q2 = 1'b1;
    egress_reset_fell = 1'b0;
    core_reset_edges = 0;
    core_reset_q1 = 1'b1;
    core_reset_q2 = 1'b1;
    egress_started = 1'b0;
    core_started = 1'b0;
    core_activity = 1'b0;
    egress_activity = 1'b0;
    draining = 1'b0;
    idle_cycles = 0;
    core_cycle = 0;
    last_beat_cycle = 0;
    egress_cycle = 0;
    beats_received = 0;
    stripe_total = 0;
    window_total = 0;
    expect_count = 0;
    epoch = 0;
    epoch_beats = 0;
    reset_trigger = 1'b0;
    stripes_finished = 0;
    stripes_cut = 0;
    stripes_unsettled = 0;
    egress_reset_cut = 1'b0;
    egress_resets_ended = 0;
    skew_largest = 0;
    measure_start_cycle = -1;
    measure_start_beats = 0;
    measure_end_cycle = -1;
    measure_end_beats = 0;
    line191_seen = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    window_end_beats = 0;
    error_count = 0;
    first_error = "";
    finished = 1'b0;

    read_settings();
    if (!finished) begin
      load_case();
    end
    if (!finished) begin
      run_test();
    end
  end

  task automatic run_test();
    restart_scoreboard();
    hold_active = (hold_port >= 0);
    ingress_wait = (test_name == "egress_idle");
    pause_until_reset = (test_name == "egress_ahead");

    // Assert both resets with a falling edge, ahead of the first clock edge,
    // so that the synchronizers' asynchronous reset acts from any start state
    #(0.1);
    core_rst_n = 1'b0;
    egress_rst_n = 1'b0;

    // Start both clocks and hold both resets
    fork
      run_core_clock();
      run_egress_clock();
    join_none
    repeat (10) @(posedge core_clk);

    // Release the egress reset, then the core reset with the first beats offered
    @(negedge egress_clk);
    egress_rst_n = 1'b1;
    egress_hold = 1'b0;
    egress_force = 1'b1;
    egress_started = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ingress_block = 1'b0;
    core_started = 1'b1;
    note($sformatf("resets released at core cycle %0d", core_cycle));
    repeat (4) @(posedge egress_clk);
    @(negedge egress_clk);
    egress_force = 1'b0;

    if (test_name == "core_reset") begin
      core_reset_sequence();
    end
    else if (test_name == "egress_reset") begin
      egress_reset_sequence();
    end
    else if (test_name == "egress_idle") begin
      egress_idle_sequence();
    end
    else if (test_name == "egress_ahead") begin
      egress_ahead_sequence();
    end

    // Wait for every stripe, and count an unsettled one as lost once the
    // egress has been idle with m_axis_tready high for a while
    forever begin
      wait (all_sent && stripes_finished + stripes_cut + stripes_unsettled == stripe_total);
      if (stripes_unsettled == 0) begin
        break;
      end
      wait (stripes_unsettled == 0 || idle_cycles >= SETTLE_QUIET);
      if (stripes_unsettled > 0) begin
        lose_unsettled();
      end
    end
    note($sformatf("all %0d beats sent and all expected beats checked at core cycle %0d; draining for %0d cycles", port_total,
             core_cycle, DRAIN_CYCLES));
    draining = 1'b1;
    @(negedge egress_clk);
    egress_force = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    final_checks();
    finish_run();
  endtask

endmodule
