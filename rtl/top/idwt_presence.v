// Staging presence bits
module idwt_presence (
  input clk,
  input rst_n,
  input clear_all,
  input [2:0] coarsest_level,
  input [5:0] clear_row_valid,
  input [23:0] clear_row,
  input [5:0] clear_level,

  input set_valid,
  input [7:0] set_group,
  input [5:0] set_ll,
  input [3:0] set_region,

  input [7:0] lookup_group,
  input [5:0] lookup_ll,
  output [11:0] lookup_bits
);

  // Register the reset beside the unit
  wire reset_n;

  idwt_reset_stage u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .local_rst_n(reset_n)
  );

  localparam GROUPS = 166;
  localparam LL_GROUPS = 60;

  // Map a presence group to its level (0 to 5) and ring row
  function integer group_level;
    input integer group;
    begin
      if (group < 54) group_level = 0;
      else if (group < 94) group_level = 1;
      else if (group < 118) group_level = 2;
      else if (group < 134) group_level = 3;
      else if (group < 150) group_level = 4;
      else group_level = 5;
    end
  endfunction

  function integer group_ring;
    input integer group;
    begin
      if (group < 54) group_ring = group / 6;
      else if (group < 94) group_ring = (group - 54) / 4;
      else if (group < 118) group_ring = (group - 94) / 3;
      else if (group < 134) group_ring = (group - 118) / 2;
      else if (group < 150) group_ring = (group - 134) / 2;
      else group_ring = (group - 150) / 2;
    end
  endfunction

  function integer ring_depth;
    input integer level;
    begin
      if (level == 0) ring_depth = 9;
      else if (level == 1) ring_depth = 10;
      else ring_depth = 8;
    end
  endfunction

  // Register the clear of every ring row. A clear lands two cycles after
  // the release decision, and the read limit in the staging progress is
  // delayed to match, so no read passes on the old quad row's bits. A
  // stripe admitted on the same release sets its bit five cycles after the
  // clear at the earliest. Reset also goes through these registers, which
  // stay high for at least two edges of a reset.
  wire [59:0] ring_clear;

  genvar level;
  genvar ring;
  generate
    for (level = 0; level < 6; level = level + 1) begin : clear_level_rows
      for (ring = 0; ring < 10; ring = ring + 1) begin : clear_ring_row
        if (ring < ring_depth(level)) begin : used
          reg clear_now;

          always @(posedge clk) begin
            clear_now <= ~reset_n | clear_all | clear_level[level] |
                         (clear_row_valid[level] & (clear_row[level * 4 +: 4] == ring));
          end

          assign ring_clear[level * 10 + ring] = clear_now;
        end else begin : unused
          assign ring_clear[level * 10 + ring] = 1'b0;
        end
      end
    end
  endgenerate

  // Select the coarsest level's clear for the LL rows
  wire [2:0] coarsest_index = coarsest_level - 3'd1;
  wire ll_clear_level = clear_level[coarsest_index];
  wire ll_clear_row_valid = clear_row_valid[coarsest_index];
  wire [3:0] ll_clear_row = clear_row[coarsest_index * 4 +: 4];
  wire [9:0] ll_ring_clear;

  generate
    for (ring = 0; ring < 10; ring = ring + 1) begin : clear_ll_row
      reg clear_now;

      always @(posedge clk) begin
        clear_now <= ~reset_n | clear_all | ll_clear_level | (ll_clear_row_valid & (ll_clear_row == ring));
      end

      assign ll_ring_clear[ring] = clear_now;
    end
  endgenerate

  // Decode the set a cycle ahead. The bit now goes up on the bank edge of
  // the stripe's last write, and a read that sees it reaches its bank five
  // cycles later.
  wire [11:0] region_bit = 12'd1 << set_region;
  wire set_main = set_valid & ~region_bit[9] & ~region_bit[10] & ~region_bit[11];
  wire set_coarse = set_valid & (region_bit[9] | region_bit[10] | region_bit[11]);
  wire [5:0] set_level_bit = (set_group < 8'd54) ? 6'b000001 :
                             (set_group < 8'd94) ? 6'b000010 :
                             (set_group < 8'd118) ? 6'b000100 :
                             (set_group < 8'd134) ? 6'b001000 :
                             (set_group < 8'd150) ? 6'b010000 :
                             6'b100000;

  // Keep one region copy per level to split the fanout
  wire [53:0] level_region;

  generate
    for (level = 0; level < 6; level = level + 1) begin : set_region_copy
      reg [8:0] region;

      always @(posedge clk) begin
        region <= {9{set_main & set_level_bit[level]}} & region_bit[8:0];
      end

      assign level_region[level * 9 +: 9] = region;
    end
  endgenerate

  reg [2:0] ll_region;

  always @(posedge clk) begin
    ll_region <= {3{set_coarse}} & region_bit[11:9];
  end

  // Track HL, LH and HH, nine regions per group
  wire [8:0] group_bits [0:GROUPS-1];

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : main
      localparam integer LEVEL = group_level(group);
      localparam integer RING = group_ring(group);

      reg group_hit;
      reg [8:0] present;

      always @(posedge clk) begin
        group_hit <= (set_group == group);
      end

      always @(posedge clk) begin
        if (ring_clear[LEVEL * 10 + RING]) begin
          present <= 9'd0;
        end else if (group_hit) begin
          present <= present | level_region[LEVEL * 9 +: 9];
        end
      end

      assign group_bits[group] = present;
    end
  endgenerate

  // Track the coarsest level's LL regions, ring row times 6 plus block column
  wire [2:0] ll_bits [0:LL_GROUPS-1];

  generate
    for (group = 0; group < LL_GROUPS; group = group + 1) begin : coarse
      localparam integer RING = group / 6;

      reg group_hit;
      reg [2:0] present;

      always @(posedge clk) begin
        group_hit <= (set_ll == group);
      end

      always @(posedge clk) begin
        if (ll_ring_clear[RING]) begin
          present <= 3'd0;
        end else if (group_hit) begin
          present <= present | ll_region;
        end
      end

      assign ll_bits[group] = present;
    end
  endgenerate

  // Read one group in two halves. Each block of 16 groups is narrowed to
  // one in registers beside the table, and the blocks are selected in the
  // next cycle on the way to the scheduler's cache, so the bits are still
  // sampled in the cycle after the lookup address.
  reg [3:0] block_select;
  reg [1:0] ll_block_select;
  wire [8:0] block_bits [0:10];
  wire [2:0] ll_block_bits [0:3];

  always @(posedge clk) begin
    block_select <= lookup_group[7:4];
    ll_block_select <= lookup_ll[5:4];
  end

  genvar block;
  generate
    for (block = 0; block < 11; block = block + 1) begin : main_block
      localparam [3:0] BLOCK = block;
      wire [7:0] index = {BLOCK, lookup_group[3:0]};
      reg [8:0] bits;

      always @(posedge clk) begin
        if (index < GROUPS) begin
          bits <= group_bits[index];
        end else begin
          bits <= 9'd0;
        end
      end

      assign block_bits[block] = bits;
    end

    for (block = 0; block < 4; block = block + 1) begin : coarse_block
      localparam [1:0] BLOCK = block;
      wire [5:0] index = {BLOCK, lookup_ll[3:0]};
      reg [2:0] bits;

      always @(posedge clk) begin
        if (index < LL_GROUPS) begin
          bits <= ll_bits[index];
        end else begin
          bits <= 3'd0;
        end
      end

      assign ll_block_bits[block] = bits;
    end
  endgenerate

  wire [8:0] main_bits = (block_select < 4'd11) ? block_bits[block_select] : 9'd0;

  assign lookup_bits = {ll_block_bits[ll_block_select], main_bits};

endmodule
