// Staging bank arbiter
module idwt_staging_arbiter (
  input clk,
  input rst_n,

  input [3:0] read_request,
  input [3:0] read_present,
  input [19:0] read_bank,
  input [31:0] read_row,
  input [23:0] read_step,
  input [3:0] read_first,
  output [3:0] read_grant,

  input [3:0] write_request,
  input [19:0] write_bank,
  input [31:0] write_row,
  input [3:0] write_set,
  input [31:0] write_set_group,
  input [23:0] write_set_ll,
  input [15:0] write_set_region,

  output reg grant_read_valid,
  output reg [4:0] grant_read_bank,
  output reg [7:0] grant_read_row,
  output reg [1:0] grant_read_engine,
  output reg grant_read_first,
  output reg [5:0] grant_read_step,
  output reg grant_write_valid,
  output reg [1:0] grant_write_port,
  // Sixteen copies of grant_write_port, one per 16-bit slice of the write
  // data select, which spans the three pair channels: as one net, placement
  // repair strung it through six BUFx2 in series (450 ps at SS in the top's
  // trial global route T7bg).
  output reg [31:0] grant_write_port_slice,
  output reg [4:0] grant_write_bank,
  output reg [7:0] grant_write_row,
  output reg set_valid,
  output reg [7:0] set_group,
  output reg [5:0] set_ll,
  output reg [3:0] set_region
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  reg [1:0] read_last;
  reg [1:0] write_last;

  // Choose the write candidate a cycle ahead
  reg candidate_valid;
  reg [1:0] candidate_port;
  reg [4:0] candidate_bank;
  reg [7:0] candidate_row;
  reg candidate_set;
  reg [7:0] candidate_group;
  reg [5:0] candidate_ll;
  reg [3:0] candidate_region;

  // Hold a read whose quad is not present yet, in its issue cycle
  wire [3:0] read_hold = ~read_present;
  wire [3:0] read_eligible = read_request & ~read_hold;

  // Serve round robin from the engine after the last one
  wire [7:0] read_twice = {read_eligible, read_eligible};
  wire [7:0] read_rotated = read_twice >> (read_last + 2'd1);
  wire [1:0] read_offset = read_rotated[0] ? 2'd0 :
                           read_rotated[1] ? 2'd1 :
                           read_rotated[2] ? 2'd2 :
                           2'd3;
  wire [1:0] read_engine = read_last + 2'd1 + read_offset;
  wire read_any = (read_eligible != 4'd0);

  assign read_grant = {4{read_any}} & (4'd1 << read_engine);

  wire [4:0] read_bank_chosen = read_bank[read_engine * 5 +: 5];

  // A read wins the bank, the write waits in its port. Each engine's bank is
  // compared beside the round robin to keep the grant shallow.
  wire [3:0] read_conflict;

  genvar engine;
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : conflict
      assign read_conflict[engine] = (read_bank[engine * 5 +: 5] == candidate_bank);
    end
  endgenerate

  wire write_grant = candidate_valid & ((read_grant & read_conflict) == 4'd0);

  // Skip ports whose grant has not reached them yet
  wire [3:0] write_busy = ({4{candidate_valid}} & (4'd1 << candidate_port)) |
                          ({4{grant_write_valid}} & (4'd1 << grant_write_port));
  wire [3:0] write_eligible = write_request & ~write_busy;
  wire [7:0] write_twice = {write_eligible, write_eligible};
  wire [7:0] write_rotated = write_twice >> (write_last + 2'd1);
  wire [1:0] write_offset = write_rotated[0] ? 2'd0 :
                            write_rotated[1] ? 2'd1 :
                            write_rotated[2] ? 2'd2 :
                            2'd3;
  wire [1:0] write_port = write_last + 2'd1 + write_offset;
  wire write_any = (write_eligible != 4'd0);
  wire candidate_load = ~candidate_valid | write_grant;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_last <= 2'd3;
      write_last <= 2'd3;
      candidate_valid <= 1'b0;
    end else begin
      if (read_any) begin
        read_last <= read_engine;
      end
      if (candidate_load) begin
        candidate_valid <= write_any;
        if (write_any) begin
          write_last <= write_port;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (candidate_load) begin
      candidate_port <= write_port;
      candidate_bank <= write_bank[write_port * 5 +: 5];
      candidate_row <= write_row[write_port * 8 +: 8];
      candidate_set <= write_set[write_port];
      candidate_group <= write_set_group[write_port * 8 +: 8];
      candidate_ll <= write_set_ll[write_port * 6 +: 6];
      candidate_region <= write_set_region[write_port * 4 +: 4];
    end
  end

  // Register the grants
  always @(posedge clk) begin
    if (!reset_n) begin
      grant_read_valid <= 1'b0;
      grant_write_valid <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      grant_read_valid <= read_any;
      grant_write_valid <= write_grant;
      set_valid <= write_grant & candidate_set;
    end
  end

  always @(posedge clk) begin
    grant_read_bank <= read_bank_chosen;
    grant_read_row <= read_row[read_engine * 8 +: 8];
    grant_read_engine <= read_engine;
    grant_read_first <= read_first[read_engine];
    grant_read_step <= read_step[read_engine * 6 +: 6];
    grant_write_port <= candidate_port;
    grant_write_port_slice <= {16{candidate_port}};
    grant_write_bank <= candidate_bank;
    grant_write_row <= candidate_row;
    set_group <= candidate_group;
    set_ll <= candidate_ll;
    set_region <= candidate_region;
  end

endmodule
