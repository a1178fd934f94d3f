// Engine development bench
module idwt_engine_tb;

  // Clock and reset
  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;

  always #1 core_clk = ~core_clk;

  // Staging bus and pixel port
  reg [1:0] engine_id;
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

  // Vectors
  localparam MAX_WORDS = 200000;
  localparam MAX_PAIRS = 400000;
  localparam MAX_FRAMES = 4;

  reg [284:0] words [0:MAX_WORDS-1];
  reg [96:0] pairs [0:MAX_PAIRS-1];
  integer word_count = 0;
  integer pair_count = 0;
  integer frame_count = 0;
  integer frame_levels [0:MAX_FRAMES-1];
  integer frame_discard [0:MAX_FRAMES-1];
  integer frame_width [0:MAX_FRAMES-1];
  integer frame_height [0:MAX_FRAMES-1];
  integer frame_first_window [0:MAX_FRAMES-1];

  string directory;
  string path;
  string line;
  integer file;
  integer fields;
  integer value [0:5];
  reg [291:0] word_value;
  reg [99:0] pair_value;

  task read_vectors;
    begin
      path = $sformatf("%s/engine%0d_in.hex", directory, engine_id);
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("FAIL cannot open the input vectors in %s", directory);
        $finish;
      end
      while ($fgets(line, file) > 0) begin
        if (line.substr(0, 1) == "//") begin
          fields = $sscanf(line, "// frame %d levels %d discard %d width %d height %d first_window %d",
                           value[0], value[1], value[2], value[3], value[4], value[5]);
          if (fields == 6) begin
            frame_levels[frame_count] = value[1];
            frame_discard[frame_count] = value[2];
            frame_width[frame_count] = value[3];
            frame_height[frame_count] = value[4];
            frame_first_window[frame_count] = value[5];
            frame_count = frame_count + 1;
          end
        end else if (line.len() > 70 && line.substr(0, 0) != "f") begin
          fields = $sscanf(line, "%h", word_value);
          words[word_count] = word_value[284:0];
          word_count = word_count + 1;
        end
      end
      $fclose(file);
      path = $sformatf("%s/engine%0d_out.hex", directory, engine_id);
      file = $fopen(path, "r");
      while ($fgets(line, file) > 0) begin
        if (line.substr(0, 1) != "//" && line.len() > 20 && line.substr(0, 0) != "f") begin
          fields = $sscanf(line, "%h", pair_value);
          pairs[pair_count] = pair_value[96:0];
          pair_count = pair_count + 1;
        end
      end
      $fclose(file);
    end
  endtask

  // Bench knobs
  integer latency;
  integer idle_percent;
  integer ready_percent;
  integer other_percent;
  integer max_cycles;
  integer reset_at;
  integer seed;

  // Scheduler model: four credits, a fixed read latency, random gaps
  integer credits = 4;
  integer sent = 0;
  integer frame_index = -1;
  reg [284:0] pipe_word [0:15];
  reg pipe_valid [0:15];
  reg [1:0] pipe_engine [0:15];
  integer i;
  integer cycle = 0;

  // Check the pixel pairs in order
  integer received = 0;
  integer errors = 0;
  reg [96:0] expected;
  reg [96:0] got;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      received = 0;
    end
    if (core_rst_n && (^{pix_valid, stg_credit, scan_out} === 1'bx)) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("FAIL unknown control output at cycle %0d", cycle);
      end
    end
    if (core_rst_n && pix_valid && pix_ready) begin
      got = {pix_tag[24], pix_tag[23:12], pix_tag[11:0], pix_data};
      if (received >= pair_count) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("FAIL extra pair %0d: line %0d column %0d", received, pix_tag[23:12], pix_tag[11:0]);
        end
      end else begin
        expected = pairs[received];
        if (got !== expected) begin
          errors = errors + 1;
          if (errors <= 10) begin
            $display("FAIL pair %0d at cycle %0d: got last %0d line %0d column %0d data %018h, expected last %0d line %0d column %0d data %018h",
                     received, cycle, got[96], got[95:84], got[83:72], got[71:0], expected[96], expected[95:84], expected[83:72], expected[71:0]);
          end
        end
      end
      received = received + 1;
      if (received % 2000 == 0) begin
        $display("  %0d of %0d pairs at cycle %0d, %0d errors", received, pair_count, cycle, errors);
      end
    end
  end

  // Measure the cycles of each job from one job start to the next
  integer job_start = -1;
  integer job_level = 0;
  integer level_cycles [1:6];
  integer level_jobs [1:6];
  integer level_max [1:6];
  integer span;
  integer first_pair_cycle = -1;
  integer last_pair_cycle = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_control.run && dut.u_control.copy &&
        ((dut.u_control.mode == 2'd0) || dut.u_control.copy_next)) begin
      if (job_start >= 0 && dut.u_control.mode != 2'd0) begin
        span = cycle - job_start;
        level_cycles[job_level] = level_cycles[job_level] + span;
        level_jobs[job_level] = level_jobs[job_level] + 1;
        if (span > level_max[job_level]) begin
          level_max[job_level] = span;
        end
      end
      job_start = cycle;
      job_level = dut.u_control.set_level;
    end
    if (core_rst_n && pix_valid && pix_ready) begin
      if (first_pair_cycle < 0) begin
        first_pair_cycle = cycle;
      end
      last_pair_cycle = cycle;
    end
  end

  // Drive the staging bus; a reset empties the read path and restarts the vectors
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      credits = 4;
      sent = 0;
      frame_index = -1;
      for (i = 0; i < 16; i = i + 1) begin
        pipe_valid[i] = 1'b0;
      end
      stg_valid <= 1'b0;
    end else begin
      if (stg_credit) begin
        credits = credits + 1;
        if (credits > 4) begin
          errors = errors + 1;
          $display("FAIL credit returned without a word at cycle %0d", cycle);
        end
      end
      for (i = 15; i > 0; i = i - 1) begin
        pipe_word[i] = pipe_word[i - 1];
        pipe_valid[i] = pipe_valid[i - 1];
        pipe_engine[i] = pipe_engine[i - 1];
      end
      pipe_valid[0] = 1'b0;
      if (sent < word_count && credits > 0 && ($urandom % 100) >= idle_percent) begin
        pipe_word[0] = words[sent];
        pipe_valid[0] = 1'b1;
        pipe_engine[0] = engine_id;
        credits = credits - 1;
        sent = sent + 1;
      end else if (($urandom % 100) < other_percent) begin
        pipe_word[0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        pipe_valid[0] = 1'b1;
        pipe_engine[0] = engine_id + 2'd1 + ($urandom % 3);
      end
      stg_valid <= pipe_valid[latency - 1];
      stg_data <= pipe_word[latency - 1][255:0];
      stg_step <= pipe_word[latency - 1][283:256];
      stg_tag <= {pipe_word[latency - 1][284], pipe_engine[latency - 1]};

      // Present a frame's configuration with its first word
      if (pipe_valid[latency - 1] && pipe_engine[latency - 1] == engine_id && pipe_word[latency - 1][284]) begin
        frame_index = frame_index + 1;
        cfg_levels <= frame_levels[frame_index];
        cfg_discard <= frame_discard[frame_index];
        cfg_width <= frame_width[frame_index];
        cfg_height <= frame_height[frame_index];
        cfg_first_window <= frame_first_window[frame_index];
        $display("  frame %0d starts near word %0d: levels %0d discard %0d width %0d height %0d first window %0d",
                 frame_index, sent, frame_levels[frame_index], frame_discard[frame_index], frame_width[frame_index],
                 frame_height[frame_index], frame_first_window[frame_index]);
      end
      pix_ready <= ($urandom % 100) < ready_percent;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/engine_dev/vectors/k4_edge";
    if (!$value$plusargs("engine=%d", engine_id)) engine_id = 2'd0;
    if (!$value$plusargs("latency=%d", latency)) latency = 6;
    if (!$value$plusargs("idle=%d", idle_percent)) idle_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("other=%d", other_percent)) other_percent = 30;
    if (!$value$plusargs("cycles=%d", max_cycles)) max_cycles = 4000000;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if ($value$plusargs("seed=%d", seed)) i = $urandom(seed);
    for (i = 1; i <= 6; i = i + 1) begin
      level_cycles[i] = 0;
      level_jobs[i] = 0;
      level_max[i] = 0;
    end
    for (i = 0; i < 16; i = i + 1) begin
      pipe_valid[i] = 1'b0;
    end
    read_vectors();
    $display("engine %0d: %0d words, %0d pairs, %0d frames from %s", engine_id, word_count, pair_count, frame_count, directory);
    $display("  read latency %0d, idle %0d%%, ready %0d%%, other engines %0d%%", latency, idle_percent, ready_percent, other_percent);
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // Reset once in mid-traffic and start the vectors again
    if (reset_at > 0) begin
      while (cycle < reset_at) begin
        @(posedge core_clk);
      end
      $display("  reset at cycle %0d after %0d words and %0d pairs", cycle, sent, received);
      core_rst_n <= 1'b0;
      repeat (3) @(posedge core_clk);
      core_rst_n <= 1'b1;
      job_start = -1;
      first_pair_cycle = -1;
    end

    while (received < pair_count && cycle < max_cycles) begin
      @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);
    $display("  %0d words sent, %0d pairs received in %0d cycles", sent, received, cycle);
    for (i = 1; i <= 6; i = i + 1) begin
      if (level_jobs[i] > 0) begin
        $display("  level %0d: %0d jobs, %0d cycles per job on average, %0d at most", i, level_jobs[i], level_cycles[i] / level_jobs[i], level_max[i]);
      end
    end
    if (first_pair_cycle >= 0 && last_pair_cycle > first_pair_cycle) begin
      $display("  pixels per kcycle from first to last pair: %0d", (2000 * (received - 1)) / (last_pair_cycle - first_pair_cycle));
    end
    if (received < pair_count) begin
      errors = errors + 1;
      $display("FAIL only %0d of %0d pairs after %0d cycles", received, pair_count, cycle);
    end
    if (errors == 0) begin
      $display("PASS engine %0d: %0d pairs match", engine_id, pair_count);
    end else begin
      $display("FAIL engine %0d: %0d errors", engine_id, errors);
    end
    $finish;
  end

endmodule
