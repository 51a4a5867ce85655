// Draw-change probe

`timescale 1ns/1ps

module sob_flip_probe;

  localparam int WINDOW = 16;

  // Next draw after each flip
  bit              watching = 0;
  int              since;
  longint unsigned flip_edge;
  int              draw;
  bit              engine;
  int              column [4];
  int              link_at [4];
  int              eligible_at [4];

  function automatic string after_flip(int at);
    if (at < 0)
      return "-";
    if (at == 0)
      return "held";
    return $sformatf("+%0d", at);
  endfunction

  task automatic report();
    string text;
    text = $sformatf("probe: flip at edge %0d to draw %0d, engine %0d:", flip_edge, draw, engine);
    for (int b = 0; b < 4; b++)
      text = {text, $sformatf(" b%0d column %0d link %s eligible %s%s", b, column[b],
                  after_flip(link_at[b]), after_flip(eligible_at[b]), (b < 3) ? ";" : "")};
    $display("%s", text);
  endtask

  // Sample at the rising edge, where the sequencer's registers still hold
  // the values of the cycle that ends
  always @(posedge sob_tb.dut.core_clk) begin
    if (watching) begin
      since++;
      for (int b = 0; b < 4; b++) begin
        if (link_at[b] < 0 && sob_tb.dut.u_drain_sequencer.next_ok[{engine, 2'(b)}])
          link_at[b] = since;
        if (eligible_at[b] < 0 && sob_tb.dut.u_drain_sequencer.plan_eligible[b])
          eligible_at[b] = since;
      end
      if (since == WINDOW) begin
        report();
        watching = 0;
      end
    end

    // Start a window at each flip
    if (sob_tb.dut.u_drain_sequencer.flip === 1'b1 && sob_tb.dut.u_drain_sequencer.reset === 1'b0) begin
      if (watching)
        report();
      watching = 1;
      since = 0;
      flip_edge = sob_tb.edge_index;
      draw = sob_tb.dut.u_drain_sequencer.next_draw;
      engine = sob_tb.dut.u_drain_sequencer.draw_engine[sob_tb.dut.u_drain_sequencer.next_draw[4:0]];
      for (int b = 0; b < 4; b++) begin
        column[b] = sob_tb.dut.u_drain_sequencer.read_column[{engine, 2'(b)}];
        link_at[b] = sob_tb.dut.u_drain_sequencer.next_ok[{engine, 2'(b)}] ? 0 : -1;
        eligible_at[b] = -1;
      end
    end
  end

endmodule
