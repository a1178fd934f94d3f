// Bank column pair channel
module idwt_pair_channel #(
  parameter [1:0] PAIR = 2'd0
) (
  input clk,
  input rst_n,
  input scan_en,

  input grant_read_valid,
  input [4:0] grant_read_bank,
  input [7:0] grant_read_row,
  input grant_write_valid,
  input [4:0] grant_write_bank,
  input [7:0] grant_write_row,
  input [255:0] write_data,

  output reg [255:0] read_data
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  wire read_here = grant_read_valid & (grant_read_bank[4:3] == PAIR);
  wire write_here = grant_write_valid & (grant_write_bank[4:3] == PAIR);

  // Decode the root grants onto the bank pins
  reg [255:0] bank_data;
  reg read_pending;
  reg [2:0] read_bank;

  reg read_capture;

  wire [255:0] bank_out [0:7];
  wire [255:0] bank_gated [0:7];

  genvar bank;
  genvar slice;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : column
      wire read_bank_hit = read_here & (grant_read_bank[2:0] == bank);
      wire write_bank_hit = write_here & (grant_write_bank[2:0] == bank);

      reg enable;
      reg write;
      reg [7:0] address;

      always @(posedge clk) begin
        if (!reset_n) begin
          enable <= 1'b0;
          write <= 1'b0;
        end else begin
          enable <= read_bank_hit | write_bank_hit;
          write <= write_bank_hit;
        end
      end

      always @(posedge clk) begin
        if (write_bank_hit) begin
          address <= grant_write_row;
        end else if (read_bank_hit) begin
          address <= grant_read_row;
        end
      end

      idwt_staging_bank u_bank (
        .clk(clk),
        .enable(enable),
        .write_enable(write),
        .address(address),
        .write_data(bank_data),
        .read_data(bank_out[bank])
      );

      // Gate the word beside its bank, each quarter with a select register
      // of its own, so that no select net runs the length of the channel.
      // The quarters are separate instances to keep synthesis from merging
      // the equal registers.
      wire select_next = read_pending & (read_bank == bank);

      for (slice = 0; slice < 4; slice = slice + 1) begin : quarter
        idwt_bank_gate u_gate (
          .clk(clk),
          .select_next(select_next),
          .data(bank_out[bank][slice * 64 +: 64]),
          .gated(bank_gated[bank][slice * 64 +: 64])
        );
      end
    end
  endgenerate

  // Load write data only for this pair
  wire data_clock;

  idwt_clock_gate u_data_gate (
    .clk(clk),
    .enable(write_here),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always @(posedge data_clock) begin
    bank_data <= write_data;
  end

  // Follow the access with the read select
  always @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      read_pending <= read_here;
      read_capture <= read_pending;
    end
  end

  always @(posedge clk) begin
    if (read_here) begin
      read_bank <= grant_read_bank[2:0];
    end
  end

  // Select the bank for stage 1
  wire stage_clock;

  idwt_clock_gate u_stage_gate (
    .clk(clk),
    .enable(read_capture),
    .scan_en(scan_en),
    .gated_clk(stage_clock)
  );

  always @(posedge stage_clock) begin
    read_data <= bank_gated[0] | bank_gated[1] | bank_gated[2] | bank_gated[3] |
                 bank_gated[4] | bank_gated[5] | bank_gated[6] | bank_gated[7];
  end

endmodule
