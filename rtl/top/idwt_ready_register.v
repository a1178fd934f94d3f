// Ingress ready register
module idwt_ready_register (
  input clk,
  input clear,
  input valid,
  input last,
  input ready_on_beat,
  input ready_on_last,
  input ready_on_idle,
  output reg ready
);

  // Select with the late pins last
  wire ready_on_transfer = last ? ready_on_last : ready_on_beat;

  always @(posedge clk) begin
    if (clear) begin
      ready <= 1'b0;
    end else if (valid & ready) begin
      ready <= ready_on_transfer;
    end else begin
      ready <= ready_on_idle;
    end
  end

endmodule
