// Engine input buffer
module idwt_input_buffer (
  input clk,
  input rst_n,
  input scan_en,
  input [1:0] engine_id,
  input stg_valid,
  input [255:0] stg_data,
  input [27:0] stg_step,
  input [2:0] stg_tag,
  input pop,
  output head_valid,
  output [255:0] head_data,
  output [27:0] head_step,
  output head_first,
  output first_captured,
  output stg_credit
);

  // Input register, the last stage of the staging read path
  wire in_match = stg_valid && (stg_tag[1:0] == engine_id);
  reg in_valid;
  reg [255:0] in_data;
  reg [27:0] in_step;
  reg in_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_match;
    end
  end

  always @(posedge clk) begin
    in_data <= stg_data;
    in_step <= stg_step;
    in_first <= stg_tag[2];
  end

  // Four entries, each behind its own clock gate
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] count;
  reg [4*285-1:0] entries;
  wire [3:0] entry_clk;

  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
      idwt_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid && (write_pointer == slot)),
        .scan_en(scan_en),
        .gated_clk(entry_clk[slot])
      );

      always @(posedge entry_clk[slot]) begin
        entries[285 * slot +: 285] <= {in_first, in_step, in_data};
      end
    end
  endgenerate

  // Track the fill level and return a credit for every freed entry
  reg credit_r;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit_r <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      credit_r <= pop;
    end
  end

  wire [284:0] head = entries[285 * read_pointer +: 285];

  assign head_valid = count != 3'd0;
  assign head_data = head[255:0];
  assign head_step = head[283:256];
  assign head_first = head[284];
  assign first_captured = in_match && stg_tag[2];
  assign stg_credit = credit_r;

endmodule
