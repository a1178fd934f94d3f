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

  // Decode the region of a set
  wire [11:0] region_bit = 12'd1 << set_region;

  // Track HL, LH and HH, nine regions per group
  wire [8:0] group_bits [0:GROUPS-1];

  genvar group;
  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : main
      localparam integer LEVEL = group_level(group);
      localparam integer RING = group_ring(group);

      reg [8:0] present;
      wire clear_hit = clear_all | clear_level[LEVEL] |
                       (clear_row_valid[LEVEL] & (clear_row[LEVEL * 4 +: 4] == RING[3:0]));
      wire set_hit = set_valid & ~region_bit[9] & ~region_bit[10] & ~region_bit[11] & (set_group == group);

      always @(posedge clk) begin
        if (!rst_n | clear_hit) begin
          present <= 9'd0;
        end else if (set_hit) begin
          present <= present | region_bit[8:0];
        end
      end

      assign group_bits[group] = present;
    end
  endgenerate

  // Track the coarsest level's LL regions, ring row times 6 plus block column
  wire [2:0] coarsest_index = coarsest_level - 3'd1;
  wire ll_clear_level = clear_level[coarsest_index];
  wire ll_clear_row_valid = clear_row_valid[coarsest_index];
  wire [3:0] ll_clear_row = clear_row[coarsest_index * 4 +: 4];
  wire [2:0] ll_bits [0:LL_GROUPS-1];

  generate
    for (group = 0; group < LL_GROUPS; group = group + 1) begin : coarse
      localparam integer RING = group / 6;

      reg [2:0] present;
      wire clear_hit = clear_all | ll_clear_level | (ll_clear_row_valid & (ll_clear_row == RING[3:0]));
      wire set_hit = set_valid & (set_ll == group) & (region_bit[9] | region_bit[10] | region_bit[11]);

      always @(posedge clk) begin
        if (!rst_n | clear_hit) begin
          present <= 3'd0;
        end else if (set_hit) begin
          present <= present | region_bit[11:9];
        end
      end

      assign ll_bits[group] = present;
    end
  endgenerate

  // Read one group
  assign lookup_bits = {ll_bits[lookup_ll], group_bits[lookup_group]};

endmodule
