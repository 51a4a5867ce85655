// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LEAD = 8;
  localparam int ALTERNATE_START = 24;
  localparam int TAIL = 8;
  localparam int MISSES_SHOWN = 5;

  // Shift controls and chain ports
  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Chain lengths and output polarities, found from the netlist
  int                  length [CHAINS];
  bit                  inverted [CHAINS];
  int                  misses [CHAINS];
  int                  checked [CHAINS];
  int                  cycles;

  sob dut (
    .clk_core(1'b0),
    .div_align(1'b0),
    .rst_core_n(1'b0),
    .rst_half_n(1'b0),
    .rst_qtr_n(1'b0),
    .cap0_valid(1'b0),
    .cap0_ready(),
    .cap0_data(128'b0),
    .cap0_buffer(2'b0),
    .cap0_draw(5'b0),
    .cap0_dwords(3'b0),
    .cap0_last(1'b0),
    .cap1_valid(1'b0),
    .cap1_ready(),
    .cap1_data(128'b0),
    .cap1_buffer(2'b0),
    .cap1_draw(5'b0),
    .cap1_dwords(3'b0),
    .cap1_last(1'b0),
    .fab_valid(),
    .fab_addr(),
    .fab_data(),
    .fab_dw_en(),
    .fab_credit(1'b0),
    .msg_tok_in_valid(1'b0),
    .msg_tok_in_ready(),
    .msg_tok_in_draw(5'b0),
    .msg_tok_in_offset(128'b0),
    .msg_tok_out_valid(),
    .msg_tok_out_ready(1'b0),
    .msg_tok_out_draw(),
    .msg_tok_out_offset(),
    .msg_ann_in_valid(1'b0),
    .msg_ann_in_ready(),
    .msg_ann_in_die(2'b0),
    .msg_ann_in_draw(5'b0),
    .msg_ann_in_size(128'b0),
    .msg_ann_out_valid(),
    .msg_ann_out_ready(1'b0),
    .msg_ann_out_die(),
    .msg_ann_out_draw(),
    .msg_ann_out_size(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bit k of a chain's stream: zeros with a single one, then alternating bits for longer than the chain
  function automatic bit stream_bit(int chain, int k);
    if (k == LEAD) begin
      return 1'b1;
    end
    if (k >= ALTERNATE_START && k < pattern_length(chain)) begin
      return (k - ALTERNATE_START) % 2 == 0;
    end
    return 1'b0;
  endfunction

  function automatic int pattern_length(int chain);
    return ALTERNATE_START + length[chain] + TAIL;
  endfunction

  // Read the chains
  initial begin
    int flops;
    int polarity;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), flops) || flops < 1) begin
        $fatal(1, "scan_shift: FAIL: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), polarity) || polarity < 0 || polarity > 1) begin
        $fatal(1, "scan_shift: FAIL: no polarity for chain %0d", chain);
      end
      length[chain] = flops;
      inverted[chain] = polarity[0];
      misses[chain] = 0;
      checked[chain] = 0;
      if (length[chain] + pattern_length(chain) > cycles) begin
        cycles = length[chain] + pattern_length(chain);
      end
    end
  end

  always #5 scan_clk = ~scan_clk;

  // Shift every chain at once
  // After t rising edges, scan_out shows stream bit t - length, so each
  // output is checked from its chain's length on, for the whole pattern.
  initial begin
    int failed;
    #1;
    $display("scan_shift: shifting %0d cycles of scan_clk, scan_mode = 1, scan_en = 1", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end

    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + pattern_length(chain)) begin
          check_output(chain, edges);
        end
        if (edges == length[chain] + pattern_length(chain) - 1) begin
          report_chain(chain);
        end
        scan_in[chain] = stream_bit(chain, edges);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] != 0 || checked[chain] != pattern_length(chain)) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("scan_shift: PASS: %0d chains", CHAINS);
    $finish;
  end

  task automatic check_output(int chain, int edges);
    bit expected;
    expected = stream_bit(chain, edges - length[chain]) ^ inverted[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      misses[chain]++;
      if (misses[chain] <= MISSES_SHOWN) begin
        $display("scan_shift: chain %0d miss after edge %0d: scan_out %b, expected %b (stream bit %0d)",
                 chain, edges, scan_out[chain], expected, edges - length[chain]);
      end
    end
  endtask

  task automatic report_chain(int chain);
    $display("scan_shift: chain %0d, %0d flops, %s: %s, %0d of %0d bits wrong",
             chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
             misses[chain] == 0 ? "PASS" : "FAIL", misses[chain], pattern_length(chain));
  endtask

endmodule
