// Read root: step table and stage 2
module idwt_read_root (
  input clk,
  input rst_n,
  input scan_en,

  input grant_read_valid,
  input [4:0] grant_read_bank,
  input [1:0] grant_read_engine,
  input grant_read_first,
  input [5:0] grant_read_step,

  input step_write,
  input [5:0] step_write_address,
  input [27:0] step_write_data,

  input [767:0] pair_data,

  output busy,
  output reg stage_valid,
  output reg [255:0] stage_data,
  output reg [27:0] stage_step,
  output reg [2:0] stage_tag
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  // Carry the word tags along the bank path
  reg [3:0] access_valid;
  reg [1:0] access_pair [1:3];
  reg [2:0] access_tag [1:3];

  always @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 4'd0;
    end else begin
      access_valid <= {access_valid[2:0], grant_read_valid};
    end
  end

  always @(posedge clk) begin
    access_pair[1] <= grant_read_bank[4:3];
    access_tag[1] <= {grant_read_first, grant_read_engine};
    access_pair[2] <= access_pair[1];
    access_tag[2] <= access_tag[1];
    access_pair[3] <= access_pair[2];
    access_tag[3] <= access_tag[2];
  end

  assign busy = grant_read_valid | access_valid[0];

  // Read the step table beside the banks, write it between frames
  reg step_enable;
  reg step_write_enable;
  reg [5:0] step_address;
  reg [27:0] step_data;
  wire [27:0] step_out;

  always @(posedge clk) begin
    if (!reset_n) begin
      step_enable <= 1'b0;
      step_write_enable <= 1'b0;
    end else begin
      step_enable <= grant_read_valid | step_write;
      step_write_enable <= step_write;
    end
  end

  always @(posedge clk) begin
    if (step_write) begin
      step_address <= step_write_address;
      step_data <= step_write_data;
    end else if (grant_read_valid) begin
      step_address <= grant_read_step;
    end
  end

  idwt_step_table u_step_table (
    .clk(clk),
    .enable(step_enable),
    .write_enable(step_write_enable),
    .address(step_address),
    .write_data(step_data),
    .read_data(step_out)
  );

  reg [27:0] step_held;

  always @(posedge clk) begin
    if (access_valid[1]) begin
      step_held <= step_out;
    end
  end

  // Select the pair channel for stage 2
  wire stage_clock;

  idwt_clock_gate u_stage_gate (
    .clk(clk),
    .enable(access_valid[2]),
    .scan_en(scan_en),
    .gated_clk(stage_clock)
  );

  wire [1:0] pair = access_pair[3];
  wire [255:0] pair_word = (pair == 2'd0) ? pair_data[255:0] :
                           (pair == 2'd1) ? pair_data[511:256] :
                           pair_data[767:512];

  always @(posedge stage_clock) begin
    stage_data <= pair_word;
    stage_step <= step_held;
    stage_tag <= access_tag[3];
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= access_valid[2];
    end
  end

endmodule
