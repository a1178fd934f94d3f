// Top-level development bench

`timescale 1ns/1ps

module top_dev_tb;

  localparam int PORT_DEPTH = 200000;
  localparam int WORD_DEPTH = 40000;
  localparam int EXPECT_DEPTH = 200000;
  localparam int STALL_LIMIT = 20000;

  logic core_clk = 1'b0;
  logic egress_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic egress_rst_n = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;

  logic [63:0] s_tdata [0:3];
  logic [3:0] s_tvalid;
  logic [3:0] s_tlast;
  logic [3:0] s_tuser;
  wire [3:0] s_tready;

  wire [71:0] m_tdata;
  wire m_tvalid;
  wire m_tlast;
  wire [23:0] m_tuser;
  logic m_tready;

  ijiraq_idwt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .egress_clk(egress_clk),
    .egress_rst_n(egress_rst_n),
    .s0_axis_tdata(s_tdata[0]),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tready(s_tready[0]),
    .s0_axis_tlast(s_tlast[0]),
    .s0_axis_tuser(s_tuser[0]),
    .s1_axis_tdata(s_tdata[1]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tready(s_tready[1]),
    .s1_axis_tlast(s_tlast[1]),
    .s1_axis_tuser(s_tuser[1]),
    .s2_axis_tdata(s_tdata[2]),
    .s2_axis_tvalid(s_tvalid[2]),
    .s2_axis_tready(s_tready[2]),
    .s2_axis_tlast(s_tlast[2]),
    .s2_axis_tuser(s_tuser[2]),
    .s3_axis_tdata(s_tdata[3]),
    .s3_axis_tvalid(s_tvalid[3]),
    .s3_axis_tready(s_tready[3]),
    .s3_axis_tlast(s_tlast[3]),
    .s3_axis_tuser(s_tuser[3]),
    .m_axis_tdata(m_tdata),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .m_axis_tlast(m_tlast),
    .m_axis_tuser(m_tuser),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: 943 ps core, 1684 ps egress
  always #0.4715 core_clk = ~core_clk;
  always #0.842 egress_clk = ~egress_clk;

  // Run settings
  string case_dir;
  string vector_dir;
  int gap_pct;
  int ready_pct;
  int reset_at;
  bit restart = 1'b0;
  int seed;
  bit check_egress;
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;

  // Case contents
  logic [67:0] beats [0:3][0:PORT_DEPTH-1];
  int beat_count [0:3];
  int beat_index [0:3];
  logic [291:0] words [0:3][0:WORD_DEPTH-1];
  int word_count [0:3];
  int word_index [0:3];
  logic [99:0] expect_beats [0:EXPECT_DEPTH-1];
  int expect_count;
  int expect_seen;

  // Expected egress beats queued per stripe key (column / 64)
  int key_queue [int][$];
  int window_lasts [int];

  task automatic load_ports();
    logic [67:0] buffer [0:PORT_DEPTH-1];
    for (int port = 0; port < 4; port++) begin
      for (int i = 0; i < PORT_DEPTH; i++) buffer[i] = {68{1'b1}};
      $readmemh($sformatf("%s/port%0d.hex", case_dir, port), buffer);
      beat_count[port] = 0;
      while (beat_count[port] < PORT_DEPTH && buffer[beat_count[port]][67:64] != 4'hf) begin
        beats[port][beat_count[port]] = buffer[beat_count[port]];
        beat_count[port]++;
      end
      $display("top_dev: port %0d has %0d beats", port, beat_count[port]);
    end
  endtask

  task automatic load_words();
    logic [291:0] buffer [0:WORD_DEPTH-1];
    for (int engine = 0; engine < 4; engine++) begin
      for (int i = 0; i < WORD_DEPTH; i++) buffer[i] = {292{1'b1}};
      $readmemh($sformatf("%s/engine%0d_in.hex", vector_dir, engine), buffer);
      word_count[engine] = 0;
      while (word_count[engine] < WORD_DEPTH && buffer[word_count[engine]][291:288] != 4'hf) begin
        words[engine][word_count[engine]] = buffer[word_count[engine]];
        word_count[engine]++;
      end
      $display("top_dev: engine %0d expects %0d staging words", engine, word_count[engine]);
    end
  endtask

  task automatic load_expect();
    logic [99:0] buffer [0:EXPECT_DEPTH-1];
    for (int i = 0; i < EXPECT_DEPTH; i++) buffer[i] = {100{1'b1}};
    $readmemh($sformatf("%s/expect.hex", case_dir), buffer);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && buffer[expect_count][99:96] != 4'hf) begin
      expect_beats[expect_count] = buffer[expect_count];
      expect_count++;
    end
    queue_expect();
    $display("top_dev: %0d egress beats expected", expect_count);
  endtask

  task automatic queue_expect();
    key_queue.delete();
    window_lasts.delete();
    for (int i = 0; i < expect_count; i++) begin
      key_queue[expect_beats[i][83:72] / 64].push_back(i);
    end
    expect_seen = 0;
  endtask

  // Core reset in mid-traffic: the case starts again from its first beat
  task automatic core_reset();
    @(posedge core_clk);
    #0.3;
    $display("top_dev: core reset at cycle %0d", cycle);
    core_rst_n = 1'b0;
    restart = 1'b1;
    repeat (16) @(posedge core_clk);
    for (int engine = 0; engine < 4; engine++) word_index[engine] = 0;
    if (check_egress) queue_expect();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    restart = 1'b0;
    last_progress = cycle;
    $display("top_dev: core reset released at cycle %0d, sending the case again", cycle);
  endtask

  // Ingress drivers
  always @(posedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      int next;
      next = restart ? 0 : beat_index[port];
      if (s_tvalid[port] && s_tready[port] && !restart) begin
        next++;
        last_progress <= cycle;
      end
      beat_index[port] <= next;
      if (next < beat_count[port] && core_rst_n && ($urandom_range(99) >= gap_pct)) begin
        s_tvalid[port] <= 1'b1;
        s_tdata[port] <= beats[port][next][63:0];
        s_tlast[port] <= beats[port][next][64];
        s_tuser[port] <= beats[port][next][65];
      end else begin
        s_tvalid[port] <= 1'b0;
      end
    end
  end

  // Staging words at the engine inputs
  task automatic check_word(int engine, logic [255:0] data, logic [27:0] step, logic first);
    logic [291:0] expected;
    if (word_index[engine] >= word_count[engine]) begin
      errors++;
      $display("top_dev: ERROR engine %0d got a word beyond the %0d expected", engine, word_count[engine]);
      return;
    end
    expected = words[engine][word_index[engine]];
    if (expected[284] !== first || expected[283:256] !== step || expected[255:0] !== data) begin
      errors++;
      if (errors < 10) begin
        $display("top_dev: ERROR engine %0d word %0d: expected first %0d step %h data %h", engine,
                 word_index[engine], expected[284], expected[283:256], expected[255:0]);
        $display("top_dev:                     got first %0d step %h data %h", first, step, data);
      end
    end
    word_index[engine]++;
    last_progress <= cycle;
    if (word_index[engine] % 200 == 0) begin
      $display("top_dev: cycle %0d engine %0d has %0d of %0d words", cycle, engine, word_index[engine],
               word_count[engine]);
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && !restart) begin
      if (dut.stg_valid_low) begin
        check_word(int'(dut.stg_tag_low[1:0]), dut.stg_data_low, dut.stg_step_low, dut.stg_tag_low[2]);
      end
      if (dut.stg_valid_high) begin
        check_word(int'(dut.stg_tag_high[1:0]), dut.stg_data_high, dut.stg_step_high, dut.stg_tag_high[2]);
      end
    end
  end

  // Egress beats
  always @(posedge egress_clk) begin
    m_tready <= ($urandom_range(99) < ready_pct);
    if (check_egress && m_tvalid && m_tready && !restart) begin
      int key;
      int index;
      logic [99:0] expected;
      logic expect_last;
      key = m_tuser[11:0] / 64;
      if (!key_queue.exists(key) || key_queue[key].size() == 0) begin
        errors++;
        $display("top_dev: ERROR unexpected egress beat line %0d column %0d", m_tuser[23:12], m_tuser[11:0]);
      end else begin
        index = key_queue[key].pop_front();
        expected = expect_beats[index];
        expect_last = 1'b0;
        if (expected[96]) begin
          window_lasts[key / 4] = window_lasts.exists(key / 4) ? window_lasts[key / 4] + 1 : 1;
          if (window_lasts[key / 4] == 4) begin
            expect_last = 1'b1;
            window_lasts[key / 4] = 0;
          end
        end
        if (expected[95:72] !== m_tuser || expected[71:0] !== m_tdata || expect_last !== m_tlast) begin
          errors++;
          if (errors < 10) begin
            $display("top_dev: ERROR egress beat %0d: expected line %0d column %0d last %0d data %h",
                     index, expected[95:84], expected[83:72], expect_last, expected[71:0]);
            $display("top_dev:                got line %0d column %0d last %0d data %h", m_tuser[23:12],
                     m_tuser[11:0], m_tlast, m_tdata);
          end
        end
        expect_seen++;
        if (expect_seen % 1000 == 0) begin
          $display("top_dev: %0d of %0d egress beats checked", expect_seen, expect_count);
        end
      end
    end
  end

  // Scheduler state at a stall
  `define STREAM_DUMP(e) \
    $display("top_dev: stream %0d: state %0d job level %0d row %0d window %0d next %0d null %0d group %0d ll %0d region %0d present %0d request %0d cache %0d %h", \
             e, dut.u_scheduler.stream[e].u_stream.state, dut.u_scheduler.stream[e].u_stream.level, \
             dut.u_scheduler.stream[e].u_stream.row, dut.u_scheduler.stream[e].u_stream.window, \
             dut.u_scheduler.stream[e].u_stream.next_valid, dut.u_scheduler.stream[e].u_stream.next_null, \
             dut.u_scheduler.stream[e].u_stream.read_group, dut.u_scheduler.stream[e].u_stream.read_ll, \
             dut.u_scheduler.stream[e].u_stream.read_region, dut.u_scheduler.read_present[e], \
             dut.u_scheduler.read_request[e], dut.u_scheduler.cache[e].valid, dut.u_scheduler.cache[e].bits);

  task automatic dump_state();
    `STREAM_DUMP(0)
    `STREAM_DUMP(1)
    `STREAM_DUMP(2)
    `STREAM_DUMP(3)
    $display("top_dev: valid_window %h valid_limit %h admit_window %h admit_limit %h", dut.valid_window,
             dut.valid_limit, dut.admit_window, dut.admit_limit);
  endtask

  function automatic bit words_done();
    for (int engine = 0; engine < 4; engine++) begin
      if (word_index[engine] < word_count[engine]) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/k4_edge";
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/top_dev/vectors/k4_edge";
    if (!$value$plusargs("gap=%d", gap_pct)) gap_pct = 0;
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_reset=%d", reset_at)) reset_at = 0;
    check_egress = !$test$plusargs("no_egress");
    void'($urandom(seed));
    $display("top_dev: case %s, vectors %s, gap %0d%%, egress ready %0d%%", case_dir, vector_dir, gap_pct,
             ready_pct);
    load_ports();
    load_words();
    if (check_egress) load_expect();
    for (int port = 0; port < 4; port++) begin
      beat_index[port] = 0;
      s_tvalid[port] = 1'b0;
      s_tdata[port] = 64'd0;
      s_tlast[port] = 1'b0;
      s_tuser[port] = 1'b0;
    end
    for (int engine = 0; engine < 4; engine++) word_index[engine] = 0;
    expect_seen = 0;
    m_tready = 1'b1;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    egress_rst_n = 1'b1;
    $display("top_dev: reset released at cycle %0d", cycle);

    if (reset_at > 0) begin
      fork
        begin
          wait (cycle >= reset_at);
          core_reset();
        end
      join_none
    end

    // Run until every word and beat is checked, or nothing moves
    forever begin
      @(posedge core_clk);
      if (words_done() && (!check_egress || expect_seen == expect_count) && (reset_at == 0 || cycle > reset_at + 20)) begin
        repeat (50) @(posedge core_clk);
        break;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        $display("top_dev: no progress for %0d cycles at cycle %0d", STALL_LIMIT, cycle);
        for (int engine = 0; engine < 4; engine++) begin
          $display("top_dev: engine %0d received %0d of %0d words", engine, word_index[engine], word_count[engine]);
        end
        for (int port = 0; port < 4; port++) begin
          $display("top_dev: port %0d sent %0d of %0d beats", port, beat_index[port], beat_count[port]);
        end
        if (check_egress) $display("top_dev: %0d of %0d egress beats checked", expect_seen, expect_count);
        dump_state();
        errors++;
        break;
      end
    end
    $display("top_dev: finished at cycle %0d with %0d errors", cycle, errors);
    for (int engine = 0; engine < 4; engine++) begin
      $display("top_dev: engine %0d %0d of %0d words", engine, word_index[engine], word_count[engine]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
