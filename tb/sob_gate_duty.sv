// Clock gate duty probe

`timescale 1ns/1ps

module sob_gate_duty (
    input logic clk,
    input logic enable
);

  longint unsigned edges = 0;
  longint unsigned open = 0;

  // Count the edges at the gate and those that pass it
  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1)
      open++;
  end

  final $display("duty: %m %0d of %0d", open, edges);

endmodule

bind sob_clock_gate sob_gate_duty u_duty (.clk(clk), .enable(enable | test_enable));
