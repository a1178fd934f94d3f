// Reset X check of the engine
`timescale 1ps / 1ps

module idwt_engine_xcheck;

  localparam CORE_HIGH = 471;
  localparam CORE_LOW = 472;
  localparam DRIVE_DELAY = 100;
  localparam RESET_CYCLES = 16;
  localparam RESET_CHECKED = 4;
  localparam IDLE_CYCLES = 300;
  localparam TRAFFIC_LIMIT = 2000;
  localparam DRAIN_CYCLES = 300;
  localparam MAX_BEATS = 16384;
  localparam MAX_REPORTS = 20;
  localparam CREDITS = 4;

  // Clock
  reg core_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW;
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
    end
  end

  // Ports at their idle values
  reg core_rst_n = 1'b0;
  reg [1:0] engine_id = 2'd0;
  reg stg_valid = 1'b0;
  reg [255:0] stg_data = 256'd0;
  reg [27:0] stg_step = 28'd0;
  reg [2:0] stg_tag = 3'd0;
  wire stg_credit;
  reg [2:0] cfg_levels = 3'd1;
  reg [1:0] cfg_discard = 2'd0;
  reg [4:0] cfg_width = 5'd1;
  reg [11:0] cfg_height = 12'd1;
  reg [3:0] cfg_first_window = 4'd0;
  wire pix_valid;
  wire [71:0] pix_data;
  wire [24:0] pix_tag;
  reg pix_ready = 1'b1;
  wire [3:0] scan_out;

  idwt_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .engine_id(engine_id),
    .stg_valid(stg_valid),
    .stg_data(stg_data),
    .stg_step(stg_step),
    .stg_tag(stg_tag),
    .stg_credit(stg_credit),
    .cfg_levels(cfg_levels),
    .cfg_discard(cfg_discard),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_first_window(cfg_first_window),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_tag(pix_tag),
    .pix_ready(pix_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Check state
  reg checking = 1'b0;
  reg [8*8-1:0] phase = "reset";
  integer core_cycle = 0;
  integer errors = 0;
  integer samples = 0;
  integer data_x;
  integer data_x_max = 0;
  integer data_x_cycles = 0;
  integer credits_returned = 0;
  integer pairs_offered = 0;

  function integer unknown_bits;
    input [96:0] value;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < 97; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  task report_unknown;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= MAX_REPORTS) begin
          $display("xcheck: ERROR %0s is %b at core cycle %0d (%0s phase, %0t ps)", name, value, core_cycle, phase, $time);
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Check the control outputs mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      report_unknown("stg_credit", stg_credit);
      report_unknown("pix_valid", pix_valid);
      if (stg_credit === 1'b1) begin
        credits_returned = credits_returned + 1;
      end
      if (pix_valid === 1'b1) begin
        pairs_offered = pairs_offered + 1;
      end
      data_x = unknown_bits({pix_tag, pix_data});
      if (data_x > 0) begin
        data_x_cycles = data_x_cycles + 1;
      end
      if (data_x > data_x_max) begin
        data_x_max = data_x;
      end
    end
  end

  // Staging words built from the stripe packets of port 0, eight a packet
  reg [67:0] beats [0:MAX_BEATS-1];
  reg [8*256-1:0] case_dir;
  reg [67:0] header;
  reg [67:0] beat_value;
  integer word_limit;
  integer beat_index;
  integer column;
  integer row;
  reg [255:0] quad;
  reg [27:0] first_step;

  // Turn four column beats into one quad
  task make_quad;
    input integer first_beat;
    begin
      quad = 256'd0;
      for (column = 0; column < 4; column = column + 1) begin
        beat_value = beats[first_beat + column];
        for (row = 0; row < 4; row = row + 1) begin
          quad[64 * row + 16 * column +: 16] = beat_value[16 * row +: 16];
        end
      end
    end
  endtask

  // Send words against credit
  integer credits = CREDITS;
  integer words_sent = 0;
  reg sending = 1'b0;
  reg credit_seen = 1'b0;

  always @(negedge core_clk) begin
    credit_seen = stg_credit === 1'b1;
  end

  always @(posedge core_clk) begin
    if (sending) begin
      #DRIVE_DELAY;
      if (credit_seen) begin
        credits = credits + 1;
      end
      stg_valid = 1'b0;
      stg_tag = 3'd0;
      if (credits > 0 && words_sent < word_limit) begin
        make_quad(33 * (1 + words_sent / 8) + 1 + 4 * (words_sent % 8));
        stg_valid = 1'b1;
        stg_data = quad;
        stg_step = first_step;
        stg_tag = {words_sent == 0, engine_id};
        credits = credits - 1;
        words_sent = words_sent + 1;
      end
    end
  end

  // Wait for a number of core cycles
  task wait_core;
    input integer count;
    integer step;
    begin
      for (step = 0; step < count; step = step + 1) begin
        @(posedge core_clk);
      end
    end
  endtask

  task report_data;
    begin
      $display("xcheck: data pix_data and pix_tag: up to %0d of 97 bits unknown, unknown in %0d cycles, %0d now", data_x_max, data_x_cycles, unknown_bits({pix_tag, pix_data}));
      data_x_max = 0;
      data_x_cycles = 0;
    end
  endtask

  integer phase_start;
  integer errors_before;
  integer engine_number;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small_frame";
    end
    if (!$value$plusargs("words=%d", word_limit)) begin
      word_limit = 16;
    end
    if ($value$plusargs("engine=%d", engine_number)) begin
      engine_id = engine_number;
    end

    // Take the frame geometry and the first step from the configuration packet
    for (beat_index = 0; beat_index < MAX_BEATS; beat_index = beat_index + 1) begin
      beats[beat_index] = {68{1'bx}};
    end
    $readmemh({case_dir, "/port0.hex"}, beats);
    header = beats[0];
    if (header[65] !== 1'b1) begin
      $display("xcheck: ERROR %0s/port0.hex does not start with a configuration packet", case_dir);
      $display("XCHECK FAIL idwt_engine");
      $finish;
    end
    cfg_levels = header[6:4];
    cfg_discard = header[8:7];
    cfg_width = header[13:9];
    cfg_height = header[25:14];
    cfg_first_window = header[29:26];
    beat_value = beats[1];
    first_step = beat_value[27:0];
    $display("xcheck: engine %0d, levels %0d, discard %0d, width %0d x 256, height %0d, first window %0d", engine_id, cfg_levels, cfg_discard, cfg_width, cfg_height, cfg_first_window);

    // Check that enough stripe packets follow the configuration
    for (beat_index = 33; beat_index < 33 * (1 + (word_limit + 7) / 8); beat_index = beat_index + 33) begin
      beat_value = beats[beat_index];
      if (beat_value[65] !== 1'b0 || beats[beat_index + 32] === {68{1'bx}}) begin
        $display("xcheck: ERROR %0s/port0.hex has too few stripe packets for %0d words", case_dir, word_limit);
        $display("XCHECK FAIL idwt_engine");
        $finish;
      end
    end
    $display("xcheck: will send %0d staging words built from the first stripes", word_limit);

    // Hold the synchronous reset and check its last cycles
    $display("xcheck: core_rst_n asserted for %0d cycles, inputs idle", RESET_CYCLES);
    wait_core(RESET_CYCLES - RESET_CHECKED);
    checking = 1'b1;
    wait_core(RESET_CHECKED);
    #200;
    core_rst_n = 1'b1;
    $display("xcheck: reset released at core cycle %0d, %0d errors in reset", core_cycle, errors);
    data_x_max = 0;
    data_x_cycles = 0;

    // Idle after release
    phase = "idle";
    errors_before = errors;
    phase_start = core_cycle;
    wait_core(IDLE_CYCLES);
    $display("xcheck: idle phase, cycles %0d to %0d, %0d errors, stg_credit %b, pix_valid %b", phase_start, core_cycle, errors - errors_before, stg_credit, pix_valid);
    report_data;

    // Staging words against credit
    phase = "traffic";
    errors_before = errors;
    phase_start = core_cycle;
    credits_returned = 0;
    sending = 1'b1;
    while (words_sent < word_limit && core_cycle - phase_start < TRAFFIC_LIMIT) begin
      wait_core(1);
    end
    wait_core(2);
    sending = 1'b0;
    #DRIVE_DELAY;
    stg_valid = 1'b0;
    stg_tag = 3'd0;
    $display("xcheck: sent %0d of %0d words", words_sent, word_limit);
    if (words_sent < word_limit) begin
      $display("xcheck: note, the engine returned too few credits to take every word within %0d cycles", TRAFFIC_LIMIT);
    end
    wait_core(DRAIN_CYCLES);
    $display("xcheck: traffic phase, cycles %0d to %0d, %0d errors, %0d credits returned, %0d pair cycles offered", phase_start, core_cycle, errors - errors_before, credits_returned, pairs_offered);
    report_data;

    // Verdict
    $display("xcheck: %0d samples, %0d errors, the first %0d listed", samples, errors, errors < MAX_REPORTS ? errors : MAX_REPORTS);
    if (errors == 0) begin
      $display("XCHECK PASS idwt_engine");
    end else begin
      $display("XCHECK FAIL idwt_engine");
    end
    $finish;
  end

endmodule
