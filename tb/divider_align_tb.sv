// Divider alignment testbench

`timescale 1ns/1ps

module divider_align_tb;

  localparam int WATCHED = 64;
  localparam int RESET_LEAD = 32;
  localparam int RESET_TAIL = 32;
  localparam int EDGES = 8192;
  localparam int ACK_WAIT = 64;
  localparam logic [7:0] STATUS = 8'h01;
  localparam int ALIGN_PHASE_BIT = 5;

  // Clock, resets and register port
  logic        clk_core = 1'b0;
  logic        div_align = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_half_n = 1'b0;
  logic        rst_qtr_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sob dut (
    .clk_core(clk_core),
    .div_align(div_align),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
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
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'b0),
    .scan_out()
  );

  // Hub outputs, where the divided trees start
`ifdef NETLIST
  wire half_clk = dut.\u_clock_hub/u_mux_half/u_cell .Y;
  wire qtr_clk = dut.\u_clock_hub/u_mux_qtr/u_cell .Y;
`else
  wire half_clk = dut.u_clock_hub.half_clk;
  wire qtr_clk = dut.u_clock_hub.qtr_clk;
`endif

  // Per clk_core edge: 0 no rise, 1 rise, 2 unknown or not low in the second half
  byte         half_rose [EDGES];
  byte         qtr_rose [EDGES];
  int          edge_count = 0;
  bit          half_low = 1'b0;
  bit          qtr_low = 1'b0;

  int          expected_offset = 0;
  int          last_align = -1;
  int          cases = 0;
  int          failures = 0;

  // Drive clk_core and sample the hub outputs a quarter period after each edge and after each fall
  // A divided clock rose at an edge when it was low late in the cycle before and is high early in this one.
  initial begin
    forever begin
      #0.236 clk_core = 1'b1;
      edge_count++;
      #0.236;
      if (edge_count < EDGES) begin
        half_rose[edge_count] = classify(half_clk, half_low);
        qtr_rose[edge_count] = classify(qtr_clk, qtr_low);
      end
      #0.236 clk_core = 1'b0;
      #0.235;
      half_low = (half_clk === 1'b0);
      qtr_low = (qtr_clk === 1'b0);
      if (edge_count < EDGES && !half_low) half_rose[edge_count] = 2;
      if (edge_count < EDGES && !qtr_low) qtr_rose[edge_count] = 2;
    end
  end

  function automatic byte classify(logic level, bit was_low);
    if (level === 1'b1 && was_low) return 1;
    if (level === 1'b0) return 0;
    return 2;
  endfunction

  // Wait for the falling edge that follows edge number `target`
  task automatic after_edge(int target);
    do @(negedge clk_core); while (edge_count < target);
  endtask

  // Pulse div_align for one cycle so that it is high at edge `target`
  task automatic pulse_at(int target);
    after_edge(target - 1);
    div_align = 1'b1;
    @(negedge clk_core);
    div_align = 1'b0;
  endtask

  // Run one register access on the hub's clk_qtr, as the register master does
  // Inputs change at a falling edge of clk_core, and reg_ack is read at the fall of clk_qtr,
  // in the cycle in which it is high.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge clk_core);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    read_data = 'x;
    while (waited < ACK_WAIT) begin
      @(negedge qtr_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        break;
      end
    end
    if (waited >= ACK_WAIT) $display("divider_align: no reg_ack within %0d clk_qtr cycles", ACK_WAIT);
    @(negedge qtr_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // Read STATUS.align_phase through the register port
  task automatic read_align_phase(output logic value);
    logic [31:0] word;
    register_access(1'b0, STATUS, 32'h0, word);
    value = word[ALIGN_PHASE_BIT];
  endtask

  // Find the first edge from `earliest` at `offset` core cycles from the present alignment
  function automatic int edge_in_phase(int earliest, int offset);
    int found = earliest;
    if (last_align < 0) return earliest;
    while (((found - last_align) % 4 + 4) % 4 != offset) found++;
    return found;
  endfunction

  // Hold the recorded edges to the rule, counted from the reference edge
  // clk_half rises at every odd edge after the reference and clk_qtr at the first of every four.
  function automatic bit check_edges(int reference, int pulse, output string pattern);
    bit good = 1'b1;
    pattern = "";
    for (int edge_number = pulse + 1; edge_number <= pulse + WATCHED; edge_number++) begin
      int distance = edge_number - reference;
      byte half_expected = ((distance % 2 + 2) % 2 == 1) ? 1 : 0;
      byte qtr_expected = ((distance % 4 + 4) % 4 == 1) ? 1 : 0;
      byte half_seen = half_rose[edge_number];
      byte qtr_seen = qtr_rose[edge_number];
      if (half_seen == 2 || qtr_seen == 2) pattern = {pattern, "x"};
      else if (half_seen == 1 && qtr_seen == 1) pattern = {pattern, "B"};
      else if (half_seen == 1) pattern = {pattern, "H"};
      else if (qtr_seen == 1) pattern = {pattern, "Q"};
      else pattern = {pattern, "."};
      if (half_seen != half_expected || qtr_seen != qtr_expected) good = 1'b0;
    end
    return good;
  endfunction

  // Report one case and count it
  // The offset is measured from the last clk_qtr rise before the pulse, except at power-up (offset -1), where the
  // divider may start in any state.
  task automatic report(string name, string state, int offset, int pulse, int reference, bit edges_good,
                        string pattern, logic align_phase, logic align_expected);
    int previous = pulse;
    bit good;
    while (previous > 0 && qtr_rose[previous] != 1) previous--;
    good = edges_good && (align_phase === align_expected) && (offset < 0 || (pulse + 1 - previous) % 4 == offset);
    cases++;
    if (!good) failures++;
    $display("divider_align: case %s, %s, offset %s: clk_qtr last rose at edge %0d, pulse at edge %0d, reference edge %0d, edges after it %s, align_phase %b (expected %b), %s",
             name, state, offset < 0 ? "none" : $sformatf("%0d", offset), previous, pulse, reference, pattern, align_phase, align_expected, good ? "PASS" : "FAIL");
  endtask

  // Pulse while every domain is in reset; the divider realigns to the pulse
  task automatic case_in_reset(string name, int offset_asked);
    int offset = offset_asked;
    int start;
    int pulse;
    string pattern;
    bit edges_good;
    logic align_phase;
    after_edge(edge_count);
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    start = edge_count;
    if (last_align < 0) offset = -1;
    pulse = edge_in_phase(start + RESET_LEAD, offset);
    pulse_at(pulse);
    after_edge(pulse + RESET_TAIL);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    after_edge(pulse + WATCHED);
    last_align = pulse;
    edges_good = check_edges(pulse + expected_offset, pulse, pattern);
    read_align_phase(align_phase);
    report(name, "in reset", offset, pulse, pulse + expected_offset, edges_good, pattern, align_phase, 1'b0);
  endtask

  // Pulse while the divided domains run; the clocks keep their phase, and a pulse out of phase sets the status bit
  task automatic case_running(string name, int offset);
    int pulse;
    int reference;
    string pattern;
    bit edges_good;
    logic align_phase;
    logic [31:0] word;
    pulse = edge_in_phase(edge_count + 8, offset);
    reference = (offset == 0) ? pulse : last_align;
    pulse_at(pulse);
    after_edge(pulse + WATCHED);
    edges_good = check_edges(reference + expected_offset, pulse, pattern);
    read_align_phase(align_phase);
    report(name, "running", offset, pulse, reference + expected_offset, edges_good, pattern, align_phase,
           offset != 0);

    // Clear the status bit for the next case
    register_access(1'b1, STATUS, 32'h1 << ALIGN_PHASE_BIT, word);
    read_align_phase(align_phase);
    if (align_phase !== 1'b0) begin
      $display("divider_align: STATUS.align_phase is %b after the clear", align_phase);
      failures++;
    end
  endtask

  // Power-up alignment, then each phase in reset and while running
  initial begin
    void'($value$plusargs("expected_offset=%d", expected_offset));
    if (expected_offset != 0) $display("divider_align: the expected phase is %0d edges off", expected_offset);
    $display("divider_align: watching %0d clk_core edges after each pulse", WATCHED);

    case_in_reset("power-up", 0);
    for (int offset = 0; offset < 4; offset++) case_in_reset($sformatf("reset-%0d", offset), offset);
    for (int offset = 0; offset < 4; offset++) case_running($sformatf("running-%0d", offset), offset);

    if (failures == 0) begin
      $display("divider_align: PASS: %0d cases", cases);
    end else begin
      $display("divider_align: FAIL: %0d of %0d cases", failures, cases);
      $error("divider alignment failed");
    end
    $finish;
  end

endmodule
