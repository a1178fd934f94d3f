// Reset X check of the top level
`timescale 1ps / 1ps

module ijiraq_idwt_xcheck;

  localparam CORE_HIGH = 471;
  localparam CORE_LOW = 472;
  localparam EGRESS_HALF = 842;
  localparam DRIVE_DELAY = 100;
  localparam RESET_CYCLES = 16;
  localparam RESET_CHECKED = 4;
  localparam IDLE_CYCLES = 300;
  localparam TRAFFIC_LIMIT = 4000;
  localparam DRAIN_CYCLES = 300;
  localparam MAX_BEATS = 16384;
  localparam MAX_REPORTS = 20;
  localparam LONE_RESET_CYCLES = 16;
  localparam LONE_IDLE_CYCLES = 40;

  // Clocks
  reg core_clk;
  reg egress_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW;
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
    end
  end

  initial begin
    egress_clk = 1'b0;
    #300;
    forever begin
      #EGRESS_HALF;
      egress_clk = ~egress_clk;
    end
  end

  // Ports at their idle values
  reg core_rst_n = 1'b0;
  reg egress_rst_n = 1'b0;
  reg [255:0] tdata = 256'd0;
  reg [3:0] tvalid = 4'd0;
  reg [3:0] tlast = 4'd0;
  reg [3:0] tuser = 4'd0;
  wire [3:0] tready;
  wire [71:0] m_axis_tdata;
  wire m_axis_tvalid;
  reg m_axis_tready = 1'b1;
  wire m_axis_tlast;
  wire [23:0] m_axis_tuser;
  wire [19:0] scan_out;

  ijiraq_idwt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .egress_clk(egress_clk),
    .egress_rst_n(egress_rst_n),
    .s0_axis_tdata(tdata[63:0]),
    .s0_axis_tvalid(tvalid[0]),
    .s0_axis_tready(tready[0]),
    .s0_axis_tlast(tlast[0]),
    .s0_axis_tuser(tuser[0]),
    .s1_axis_tdata(tdata[127:64]),
    .s1_axis_tvalid(tvalid[1]),
    .s1_axis_tready(tready[1]),
    .s1_axis_tlast(tlast[1]),
    .s1_axis_tuser(tuser[1]),
    .s2_axis_tdata(tdata[191:128]),
    .s2_axis_tvalid(tvalid[2]),
    .s2_axis_tready(tready[2]),
    .s2_axis_tlast(tlast[2]),
    .s2_axis_tuser(tuser[2]),
    .s3_axis_tdata(tdata[255:192]),
    .s3_axis_tvalid(tvalid[3]),
    .s3_axis_tready(tready[3]),
    .s3_axis_tlast(tlast[3]),
    .s3_axis_tuser(tuser[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Check state
  reg checking = 1'b0;
  reg [8*8-1:0] phase = "reset";
  integer core_cycle = 0;
  integer errors = 0;
  integer samples = 0;
  integer data_x_max = 0;
  integer data_x_cycles = 0;

  function integer unknown_bits;
    input [95:0] value;
    input integer width;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  task report_unknown;
    input [8*16-1:0] name;
    input value;
    input integer cycle;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= MAX_REPORTS) begin
          $display("xcheck: ERROR %0s is %b at core cycle %0d (%0s phase, %0t ps)", name, value, cycle, phase, $time);
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Check the ingress ready outputs mid-cycle on core_clk
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      report_unknown("s0_axis_tready", tready[0], core_cycle);
      report_unknown("s1_axis_tready", tready[1], core_cycle);
      report_unknown("s2_axis_tready", tready[2], core_cycle);
      report_unknown("s3_axis_tready", tready[3], core_cycle);
    end
  end

  // Check the egress control outputs mid-cycle on egress_clk, counted in core cycles
  integer data_x;

  always @(negedge egress_clk) begin
    if (checking) begin
      samples = samples + 1;
      report_unknown("m_axis_tvalid", m_axis_tvalid, core_cycle);
      report_unknown("m_axis_tlast", m_axis_tlast, core_cycle);
      data_x = unknown_bits({m_axis_tuser, m_axis_tdata}, 96);
      if (data_x > 0) begin
        data_x_cycles = data_x_cycles + 1;
      end
      if (data_x > data_x_max) begin
        data_x_max = data_x;
      end
    end
  end

`ifdef XCHECK_RTL
  // Check that each side of the egress FIFO, while its own domain runs,
  // enters and leaves reset only on its own clock edge
  time core_edge = 0;
  time egress_edge = 0;

  always @(posedge core_clk) begin
    core_edge = $time;
  end

  always @(posedge egress_clk) begin
    egress_edge = $time;
  end

  always @(dut.u_fifo.write_rst_n) begin
    if (checking && core_rst_n === 1'b1 && $time != core_edge) begin
      errors = errors + 1;
      $display("xcheck: ERROR the FIFO write side's reset became %b at %0t ps, %0t ps after a core_clk edge (%0s phase)",
               dut.u_fifo.write_rst_n, $time, $time - core_edge, phase);
    end
  end

  always @(dut.u_fifo.read_rst_n) begin
    if (checking && egress_rst_n === 1'b1 && $time != egress_edge) begin
      errors = errors + 1;
      $display("xcheck: ERROR the FIFO read side's reset became %b at %0t ps, %0t ps after an egress_clk edge (%0s phase)",
               dut.u_fifo.read_rst_n, $time, $time - egress_edge, phase);
    end
  end
`endif

  // Packets of the case, one memory per port
  reg [67:0] beats0 [0:MAX_BEATS-1];
  reg [67:0] beats1 [0:MAX_BEATS-1];
  reg [67:0] beats2 [0:MAX_BEATS-1];
  reg [67:0] beats3 [0:MAX_BEATS-1];
  reg [8*256-1:0] case_dir;
  integer stripe_limit;

  function [67:0] beat_at;
    input integer port;
    input integer index;
    begin
      case (port)
        0: beat_at = beats0[index];
        1: beat_at = beats1[index];
        2: beat_at = beats2[index];
        default: beat_at = beats3[index];
      endcase
    end
  endfunction

  // Count the beats of the configuration packet and the first stripes
  integer port_index;
  integer beat_index;
  integer stripes_seen;
  integer planned [0:3];
  integer planned_packets [0:3];
  reg [67:0] beat_value;
  reg at_header;
  reg is_config;

  task plan_port;
    input integer port;
    begin
      beat_index = 0;
      stripes_seen = 0;
      planned_packets[port] = 0;
      at_header = 1'b1;
      is_config = 1'b0;
      beat_value = beat_at(port, 0);
      while (beat_index < MAX_BEATS && beat_value !== {68{1'b1}} && beat_value !== {68{1'bx}} && stripes_seen < stripe_limit) begin
        if (at_header) begin
          is_config = beat_value[65];
        end
        at_header = beat_value[64];
        if (beat_value[64]) begin
          planned_packets[port] = planned_packets[port] + 1;
          if (!is_config) begin
            stripes_seen = stripes_seen + 1;
          end
        end
        beat_index = beat_index + 1;
        beat_value = beat_at(port, beat_index);
      end
      planned[port] = beat_index;
    end
  endtask

  // Note each transfer mid-cycle and present the next beat after the edge
  integer sent [0:3];
  integer drive_port;
  reg [3:0] taken = 4'd0;
  reg sending = 1'b0;

  always @(negedge core_clk) begin
    taken = tvalid & tready;
  end

  task present_beat;
    input integer port;
    begin
      if (sent[port] < planned[port]) begin
        beat_value = beat_at(port, sent[port]);
        tvalid[port] = 1'b1;
        tdata[64 * port +: 64] = beat_value[63:0];
        tlast[port] = beat_value[64];
        tuser[port] = beat_value[65];
      end else begin
        tvalid[port] = 1'b0;
        tdata[64 * port +: 64] = 64'd0;
        tlast[port] = 1'b0;
        tuser[port] = 1'b0;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (sending) begin
      #DRIVE_DELAY;
      for (drive_port = 0; drive_port < 4; drive_port = drive_port + 1) begin
        if (taken[drive_port] === 1'b1) begin
          sent[drive_port] = sent[drive_port] + 1;
        end
        present_beat(drive_port);
      end
    end
  end

  function integer all_sent;
    input dummy;
    begin
      all_sent = sent[0] >= planned[0] && sent[1] >= planned[1] && sent[2] >= planned[2] && sent[3] >= planned[3];
    end
  endfunction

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
      $display("xcheck: data m_axis_tdata and m_axis_tuser: up to %0d of 96 bits unknown, unknown in %0d egress cycles, %0d now", data_x_max, data_x_cycles, unknown_bits({m_axis_tuser, m_axis_tdata}, 96));
      data_x_max = 0;
      data_x_cycles = 0;
    end
  endtask

  integer phase_start;
  integer errors_before;
  integer reset_index;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/small_frame";
    end
    if (!$value$plusargs("stripes=%d", stripe_limit)) begin
      stripe_limit = 4;
    end
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
      sent[port_index] = 0;
    end

    // Load the case
    for (beat_index = 0; beat_index < MAX_BEATS; beat_index = beat_index + 1) begin
      beats0[beat_index] = {68{1'bx}};
      beats1[beat_index] = {68{1'bx}};
      beats2[beat_index] = {68{1'bx}};
      beats3[beat_index] = {68{1'bx}};
    end
    $readmemh({case_dir, "/port0.hex"}, beats0);
    $readmemh({case_dir, "/port1.hex"}, beats1);
    $readmemh({case_dir, "/port2.hex"}, beats2);
    $readmemh({case_dir, "/port3.hex"}, beats3);
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
      plan_port(port_index);
      $display("xcheck: port %0d will send %0d packets, %0d beats", port_index, planned_packets[port_index], planned[port_index]);
    end
    if (planned[0] == 0) begin
      $display("xcheck: ERROR no packets read from %0s", case_dir);
      $display("XCHECK FAIL ijiraq_idwt");
      $finish;
    end

    // Hold both resets and check their last cycles
    $display("xcheck: resets asserted for %0d core cycles, inputs idle", RESET_CYCLES);
    wait_core(RESET_CYCLES - RESET_CHECKED);
    checking = 1'b1;
    wait_core(RESET_CHECKED);
    #200;
    core_rst_n = 1'b1;
    egress_rst_n = 1'b1;
    $display("xcheck: resets released at core cycle %0d, %0d errors in reset", core_cycle, errors);
    data_x_max = 0;
    data_x_cycles = 0;

    // Idle after release
    phase = "idle";
    errors_before = errors;
    phase_start = core_cycle;
    wait_core(IDLE_CYCLES);
    $display("xcheck: idle phase, core cycles %0d to %0d, %0d errors, tready %b, m_axis_tvalid %b", phase_start, core_cycle, errors - errors_before, tready, m_axis_tvalid);
    report_data;

    // One configuration packet and a few stripes on every port
    phase = "traffic";
    errors_before = errors;
    phase_start = core_cycle;
    sending = 1'b1;
    while (!all_sent(1'b0) && core_cycle - phase_start < TRAFFIC_LIMIT) begin
      wait_core(1);
    end
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
      $display("xcheck: port %0d sent %0d of %0d beats", port_index, sent[port_index], planned[port_index]);
    end
    if (!all_sent(1'b0)) begin
      $display("xcheck: note, not every planned beat was taken within %0d cycles", TRAFFIC_LIMIT);
    end
    wait_core(DRAIN_CYCLES);
    $display("xcheck: traffic phase, core cycles %0d to %0d, %0d errors, m_axis_tvalid %b", phase_start, core_cycle, errors - errors_before, m_axis_tvalid);
    report_data;

    // Reset each domain alone at spread phases of the other clock
    phase = "lone";
    errors_before = errors;
    phase_start = core_cycle;
    for (reset_index = 0; reset_index < 6; reset_index = reset_index + 1) begin
      @(posedge egress_clk);
      #(200 + 250 * (reset_index % 3));
      if (reset_index < 3) begin
        egress_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      wait_core(LONE_RESET_CYCLES);
      #(150 * (reset_index % 3));
      core_rst_n = 1'b1;
      egress_rst_n = 1'b1;
      wait_core(LONE_IDLE_CYCLES);
    end
    $display("xcheck: lone resets, three egress and three core, core cycles %0d to %0d, %0d errors, tready %b, m_axis_tvalid %b", phase_start, core_cycle, errors - errors_before, tready, m_axis_tvalid);

    // Verdict
    $display("xcheck: %0d samples, %0d errors, the first %0d listed", samples, errors, errors < MAX_REPORTS ? errors : MAX_REPORTS);
    if (errors == 0) begin
      $display("XCHECK PASS ijiraq_idwt");
    end else begin
      $display("XCHECK FAIL ijiraq_idwt");
    end
    $finish;
  end

endmodule
