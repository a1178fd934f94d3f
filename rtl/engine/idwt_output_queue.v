// Pixel output queue
module idwt_output_queue (
  input clk,
  input rst_n,
  input scan_en,
  input write,
  input [71:0] write_data,
  input [24:0] write_tag,
  output full,
  output pix_valid,
  output [71:0] pix_data,
  output [24:0] pix_tag,
  input pix_ready
);

  // Sixteen pairs let the four engines' level-1 bursts wait for the shared
  // egress through the coarse jobs that follow; eight fall short of the
  // sustained rate.
  localparam DEPTH = 16;

  // Entry 0 is the head and drives the port, so pairs move forward on a pop
  reg [97*DEPTH-1:0] entries;
  reg [4:0] count;
  reg head_valid;
  wire pop = head_valid && pix_ready;
  wire [DEPTH-1:0] entry_clk;

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire shift_in = pop && (slot + 1 < count);
      wire append = write && (pop ? (slot + 1 == count) : (slot == count));

      idwt_clock_gate u_gate (
        .clk(clk),
        .enable(shift_in || append),
        .scan_en(scan_en),
        .gated_clk(entry_clk[slot])
      );

      if (slot == DEPTH - 1) begin : g_tail
        always @(posedge entry_clk[slot]) begin
          entries[97 * slot +: 97] <= {write_tag, write_data};
        end
      end else begin : g_body
        always @(posedge entry_clk[slot]) begin
          entries[97 * slot +: 97] <= shift_in ? entries[97 * (slot + 1) +: 97] : {write_tag, write_data};
        end
      end
    end
  endgenerate

  // Count the pairs held
  wire [4:0] next_count = count + {4'd0, write} - {4'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      count <= next_count;
      head_valid <= next_count != 5'd0;
    end
  end

  assign full = count == DEPTH;
  assign pix_valid = head_valid;
  assign pix_data = entries[71:0];
  assign pix_tag = entries[96:72];

endmodule
