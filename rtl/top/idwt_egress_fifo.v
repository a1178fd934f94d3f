// Egress clock-crossing FIFO
module idwt_egress_fifo (
  input write_clk,
  input write_rst_n,
  input scan_en,
  input write,
  input [96:0] write_data,
  output [4:0] free,

  input read_clk,
  input read_rst_n,
  input read,
  output empty,
  output [96:0] read_data
);

  // Count the write pointer, binary and Gray
  reg [3:0] write_pointer;
  reg [3:0] write_gray;
  wire [3:0] write_pointer_next = write_pointer + 4'd1;

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
    end
  end

  // Count the read pointer, binary and Gray
  reg [3:0] read_pointer;
  reg [3:0] read_gray;
  wire [3:0] read_pointer_next = read_pointer + 4'd1;

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end
  end

  // Cross the pointers
  wire [3:0] read_gray_synced;
  wire [3:0] write_gray_synced;

  idwt_sync2 #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  idwt_sync2 #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  // Count free entries on the write side
  wire [3:0] read_seen;
  assign read_seen[3] = read_gray_synced[3];
  assign read_seen[2] = read_seen[3] ^ read_gray_synced[2];
  assign read_seen[1] = read_seen[2] ^ read_gray_synced[1];
  assign read_seen[0] = read_seen[1] ^ read_gray_synced[0];
  wire [3:0] used = write_pointer - read_seen;
  assign free = 5'd8 - {1'b0, used};

  assign empty = (read_gray == write_gray_synced);

  // Store entries, one clock gate each
  wire [96:0] entry_data [0:7];

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : slot
      wire entry_clock;
      reg [96:0] data;

      idwt_clock_gate u_gate (
        .clk(write_clk),
        .enable(write & (write_pointer[2:0] == entry)),
        .scan_en(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= write_data;
      end

      assign entry_data[entry] = data;
    end
  endgenerate

  assign read_data = entry_data[read_pointer[2:0]];

endmodule
