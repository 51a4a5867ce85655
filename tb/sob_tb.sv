// Stream-out ordering buffer testbench

`timescale 1ns/1ps

module sob_tb;
  import sob_tb_base_pkg::*;
  import sob_ref_pkg::*;
  import sob_tb_env_pkg::*;

  // Ports of the block
  bit           clk_core;
  logic         div_align;
  logic         rst_core_n;
  logic         rst_half_n;
  logic         rst_qtr_n;
  logic         cap0_valid;
  logic         cap0_ready;
  logic [127:0] cap0_data;
  logic [1:0]   cap0_buffer;
  logic [4:0]   cap0_draw;
  logic [2:0]   cap0_dwords;
  logic         cap0_last;
  logic         cap1_valid;
  logic         cap1_ready;
  logic [127:0] cap1_data;
  logic [1:0]   cap1_buffer;
  logic [4:0]   cap1_draw;
  logic [2:0]   cap1_dwords;
  logic         cap1_last;
  logic         fab_valid;
  logic [33:0]  fab_addr;
  logic [511:0] fab_data;
  logic [15:0]  fab_dw_en;
  logic         fab_credit;
  logic         msg_tok_in_valid;
  logic         msg_tok_in_ready;
  logic [4:0]   msg_tok_in_draw;
  logic [127:0] msg_tok_in_offset;
  logic         msg_tok_out_valid;
  logic         msg_tok_out_ready;
  logic [4:0]   msg_tok_out_draw;
  logic [127:0] msg_tok_out_offset;
  logic         msg_ann_in_valid;
  logic         msg_ann_in_ready;
  logic [1:0]   msg_ann_in_die;
  logic [4:0]   msg_ann_in_draw;
  logic [127:0] msg_ann_in_size;
  logic         msg_ann_out_valid;
  logic         msg_ann_out_ready;
  logic [1:0]   msg_ann_out_die;
  logic [4:0]   msg_ann_out_draw;
  logic [127:0] msg_ann_out_size;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  bit           scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  sob dut (.*);

  // Run settings
  string test_name;
  longint unsigned seed;
  real period_ns;
  longint unsigned watchdog_cycles;

  // Clocks
  // clk_core is the only functional clock pin; scan_clk toggles at its
  // 10 ns period with scan_mode low, where it must have no effect.
  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    #(period_ns / 2.0);
    forever begin
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Bench state
  sob_model model;
  sob_model old_model;
  ring_sizes sizes;
  traffic drive;
  ring_model ring;
  fabric_model fabric;
  register_master regs;
  ready_monitor readiness;
  traffic_profile profile;
  event stepped;

  longint unsigned edge_index = 0;
  bit aligned = 0;
  longint unsigned align_edge = 0;
  bit checks_on = 0;
  bit x_checks_on = 0;
  int epoch = 0;

  // Reset synchronizer copies, one per domain: 0 core, 1 half, 2 qtr
  bit sync1[3] = '{default: 0};
  bit sync2[3] = '{default: 0};
  bit sync3[3] = '{default: 0};
  bit pin_before[3] = '{default: 0};
  bit forbidden[3] = '{default: 0};
  longint unsigned release_edge[3] = '{default: 0};
  longint unsigned first_transfer_after[3] = '{default: 0};
  longint unsigned first_announcement_after = 0;
  longint unsigned credits_in_half_reset = 0;

  // Output change bookkeeping
  logic [511+34+16+1:0] half_outputs_seen = 0;
  logic [304:0] qtr_outputs_seen = 0;
  longint unsigned qtr_changes[4] = '{default: 0};
  longint unsigned half_changes[4] = '{default: 0};

  // Token timing
  bit tok_out_seen = 0;
  longint unsigned tok_out_rise = 0;
  bit tok_out_window_hit = 0;
  int token_forward_max = 0;
  int token_forward_count = 0;

  // Handshake holding
  bit ann_out_was_valid = 0;
  logic [134:0] ann_out_held = 0;
  bit tok_out_was_valid = 0;
  logic [132:0] tok_out_held = 0;

  // Measurement window
  longint unsigned window_start = 0;
  longint unsigned window_end = 0;
  longint unsigned window_beats = 0;
  longint unsigned window_lines = 0;

  // Enable as the core domain sees it
  longint unsigned enable_changed_edge = 0;

  // Line slots at the fabric port since the last full reset
  typedef struct {
    longint unsigned edge_index;
    bit line;
    bit credit;
  } line_slot_t;
  line_slot_t line_slots[$];

  // Other counters
  longint unsigned lines_total = 0;
  longint unsigned beats_total = 0;

  // Storage occupancy at the port, in dwords
  longint unsigned dwords_in_total = 0;
  longint unsigned dwords_out_total = 0;
  longint signed stored_at_window_start = -1;
  longint signed stored_at_window_end = -1;

  // Edge at which each announcement position was taken
  longint unsigned ann_in_edge[int];

  // Edge at which each dword was taken, by draw and buffer
  longint unsigned dword_arrival[string][$];
  longint unsigned tokens_in = 0;
  longint unsigned announcements_in = 0;

  function automatic bit is_qtr_edge(longint unsigned n);
    return aligned && n > align_edge && ((n - align_edge - 1) % 4 == 0);
  endfunction

  function automatic bit is_half_edge(longint unsigned n);
    return aligned && n > align_edge && ((n - align_edge - 1) % 2 == 0);
  endfunction

  // Inputs at rest
  task automatic idle_inputs();
    div_align = 0;
    cap0_valid = 0;
    cap0_data = '0;
    cap0_buffer = '0;
    cap0_draw = '0;
    cap0_dwords = '0;
    cap0_last = 0;
    cap1_valid = 0;
    cap1_data = '0;
    cap1_buffer = '0;
    cap1_draw = '0;
    cap1_dwords = '0;
    cap1_last = 0;
    fab_credit = 0;
    msg_tok_in_valid = 0;
    msg_tok_in_draw = '0;
    msg_tok_in_offset = '0;
    msg_tok_out_ready = 1;
    msg_ann_in_valid = 0;
    msg_ann_in_die = '0;
    msg_ann_in_draw = '0;
    msg_ann_in_size = '0;
    msg_ann_out_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endtask

  // Bench step, once per core cycle at the falling edge
  // Every input changes here and every output is sampled here, half a
  // cycle away from the rising edges where the block acts. A transfer is
  // decided from the values that the next rising edge of its domain sees.
  int ann_out_ready_percent = 100;
  int tok_out_ready_percent = 100;
  longint unsigned ann_out_hold_until = 0;
  bench_random adapter_rng;

  always @(negedge clk_core) begin
    edge_index++;
    cycle = edge_index;
    update_syncs();
    notice_lone_resets();
    if (checks_on)
      check_outputs();
    step_core();
    if (is_half_edge(edge_index))
      step_half();
    if (is_qtr_edge(edge_index))
      step_qtr();
    if (watchdog_cycles != 0 && edge_index > watchdog_cycles) begin
      fail("bench", $sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    -> stepped;
  end

  // Synchronizer copies
  // A reset pin changes only between a rising edge and the next falling
  // edge, so the value seen at the previous step is the one that the
  // domain's first stage takes at this edge.
  task automatic update_syncs();
    bit pins[3];
    bit domain_edge[3];
    pins[0] = rst_core_n;
    pins[1] = rst_half_n;
    pins[2] = rst_qtr_n;
    domain_edge[0] = 1;
    domain_edge[1] = is_half_edge(edge_index);
    domain_edge[2] = is_qtr_edge(edge_index);
    for (int k = 0; k < 3; k++) begin
      if (k != 0 && !aligned) begin
        sync1[k] = 0;
        sync2[k] = 0;
        sync3[k] = 0;
      end else if (domain_edge[k]) begin
        bit was_in_reset;
        was_in_reset = !sync3[k];
        sync3[k] = sync2[k];
        sync2[k] = sync1[k];
        sync1[k] = pin_before[k];
        if (was_in_reset && sync3[k])
          release_edge[k] = edge_index;
      end
      forbidden[k] = !(sync2[k] && sync3[k]);
      pin_before[k] = pins[k];
    end
  endtask

  // Lone resets as the ports see them
  // The model learns of a lone reset at the step after which its domain
  // can take no transfer, so every transfer before that counts as taken.
  bit forbidden_before[3];
  bit in_full_reset = 0;

  task automatic notice_lone_resets();
    // Clear the token window as the qtr domain leaves a full reset, so
    // that the first token after every full reset is timed
    if (forbidden[0] && forbidden[1] && forbidden[2])
      in_full_reset = 1;
    if (in_full_reset && !forbidden[2]) begin
      in_full_reset = 0;
      tok_out_window_hit = 0;
    end

    if (model != null && aligned) begin
      if (forbidden[0] && !forbidden_before[0] && !(forbidden[1] && forbidden[2])) begin
        note("core domain in reset");
        model.core_reset(edge_index);
        readiness.core_reset(edge_index);
      end
      if (forbidden[1] && !forbidden_before[1] && !(forbidden[0] && forbidden[2])) begin
        note("half domain in reset");
        model.half_reset(24);
      end
      if (forbidden[2] && !forbidden_before[2] && !(forbidden[0] && forbidden[1]))
        note("qtr domain in reset");
    end
    forbidden_before = forbidden;
  endtask

  // Four-state and protocol checks on outputs
  task automatic check_outputs();
    logic [511+34+16+1:0] half_now;
    logic [304:0] qtr_now;
    if (x_checks_on) begin
      if ($isunknown({cap0_ready, cap1_ready, fab_valid, fab_dw_en, msg_tok_in_ready, msg_tok_out_valid,
                      msg_ann_in_ready, msg_ann_out_valid, reg_ack}))
        fail("interface: Conventions", $sformatf("control output unknown: ready %b%b fab %b/%b tok %b%b ann %b%b ack %b",
             cap0_ready, cap1_ready, fab_valid, fab_dw_en, msg_tok_in_ready, msg_tok_out_valid,
             msg_ann_in_ready, msg_ann_out_valid, reg_ack));
      if (fab_valid === 1'b1 && $isunknown(fab_addr))
        fail("interface: Fabric port", "fab_addr unknown during a write");
      if (msg_tok_out_valid === 1'b1 && $isunknown({msg_tok_out_draw, msg_tok_out_offset}))
        fail("interface: Message channel", "token out payload unknown while valid");
      if (msg_ann_out_valid === 1'b1 && $isunknown({msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size}))
        fail("interface: Message channel", "announcement out payload unknown while valid");
      if ($isunknown(reg_rdata))
        fail("interface: Register port", "reg_rdata unknown");
      if (scan_out !== 8'd0)
        fail("interface: Scan", $sformatf("scan_out is %b with scan_mode low", scan_out));
    end

    // Divided-clock outputs change only on their own edges
    half_now = {fab_valid, fab_addr, fab_data, fab_dw_en};
    qtr_now = {msg_tok_in_ready, msg_tok_out_valid, msg_tok_out_draw, msg_tok_out_offset,
               msg_ann_in_ready, msg_ann_out_valid, msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size,
               reg_ack, reg_rdata};
    if (half_now !== half_outputs_seen && edge_index > align_edge) begin
      if (!is_half_edge(edge_index))
        fail("interface: Divider alignment",
             $sformatf("a clk_half output changed at edge %0d, which is A+%0d with A = %0d (was %h, now %h)",
                       edge_index, edge_index - align_edge, align_edge,
                       half_outputs_seen[511+34+16+1 -: 35], half_now[511+34+16+1 -: 35]));
      half_changes[(edge_index - align_edge - 1) % 4]++;
    end
    if (qtr_now !== qtr_outputs_seen && edge_index > align_edge) begin
      if (!is_qtr_edge(edge_index))
        fail("interface: Divider alignment",
             $sformatf("a clk_qtr output changed at edge %0d, which is A+%0d with A = %0d (was %h, now %h)",
                       edge_index, edge_index - align_edge, align_edge, qtr_outputs_seen, qtr_now));
      qtr_changes[(edge_index - align_edge - 1) % 4]++;
    end
    half_outputs_seen = half_now;
    qtr_outputs_seen = qtr_now;
  endtask

  // Outputs change only at a rising edge of clk_core
  always @(cap0_ready or cap1_ready or fab_valid or fab_dw_en or fab_addr or msg_tok_in_ready
           or msg_tok_out_valid or msg_ann_in_ready or msg_ann_out_valid or reg_ack or reg_rdata)
    if (checks_on && clk_core === 1'b0)
      fail("interface: Conventions", "an output changed while clk_core was low");

  // Capture ports
  task automatic step_core();
    bit transfer;
    bit ready[2];
    ready[0] = cap0_ready === 1'b1;
    ready[1] = cap1_ready === 1'b1;
    if (checks_on && model != null)
      readiness.observe(edge_index, ready, forbidden[0]);
    if (checks_on && model != null) begin
      bit disabled_long;
      disabled_long = !model.enabled && edge_index > enable_changed_edge + 16;
      if ((ready[0] || ready[1]) && forbidden[0])
        fail("interface: Capture", $sformatf("capN_ready high (%b%b) while the core domain is in reset",
                                             ready[1], ready[0]));
      else if ((ready[0] || ready[1]) && disabled_long)
        fail("interface: Capture", $sformatf("capN_ready high (%b%b) while the block is disabled",
                                             ready[1], ready[0]));
    end
    if (drive == null || model == null) begin
      cap0_valid = 0;
      cap1_valid = 0;
      return;
    end
    for (int e = 0; e < 2; e++) begin
      drive.step(e, ready[e], edge_index + 1, model, transfer);
      if (e == 0) begin
        cap0_valid = drive.valid[0];
        cap0_data = drive.current[0].data;
        cap0_buffer = drive.current[0].buffer;
        cap0_draw = 5'(drive.current[0].draw);
        cap0_dwords = drive.current[0].dwords;
        cap0_last = drive.current[0].last;
      end else begin
        cap1_valid = drive.valid[1];
        cap1_data = drive.current[1].data;
        cap1_buffer = drive.current[1].buffer;
        cap1_draw = 5'(drive.current[1].draw);
        cap1_dwords = drive.current[1].dwords;
        cap1_last = drive.current[1].last;
      end
      if (transfer) begin
        beat_t beat;
        beat = drive.current[e];
        if (forbidden[0])
          fail("interface: Resets", $sformatf("engine %0d beat taken while the core domain is in reset", e));
        if (!model.is_started(beat.draw))
          if (ring != null)
            ring.draw_started(beat.draw, edge_index + 1);
        readiness.beat_taken(e, beat, edge_index + 1, model.get(beat.draw).drop_rest);
        model.beat_accepted(e, beat, edge_index + 1, forbidden[0]);
        drive.retire(e);
        beats_total++;
        dwords_in_total += beat.dwords;
        for (int k = 0; k < beat.dwords; k++)
          dword_arrival[$sformatf("%0d/%0d", beat.draw, beat.buffer)].push_back(edge_index + 1);
        if (edge_index + 1 >= window_start && edge_index + 1 < window_end)
          window_beats++;
        if (first_transfer_after[0] <= release_edge[0])
          first_transfer_after[0] = edge_index + 1;
      end
    end
  endtask

  // Fabric port
  task automatic step_half();
    bit write;
    if (fabric == null) begin
      fab_credit = 0;
      return;
    end
    write = fab_valid === 1'b1;
    if (write && forbidden[1])
      fail("interface: Resets", "fab_valid high while the half domain is in reset");
    if (stored_at_window_start < 0 && edge_index + 2 > window_start && window_end != 0)
      stored_at_window_start = dwords_in_total - dwords_out_total;
    if (stored_at_window_end < 0 && edge_index + 2 > window_end && window_end != 0)
      stored_at_window_end = dwords_in_total - dwords_out_total;
    if (write)
      dwords_out_total += $countones(fab_dw_en);
    if (model != null)
      line_slots.push_back('{edge_index + 2, write, fabric.block_credits != 0});
    void'(fabric.step(edge_index, write));
    fab_credit = fabric.credit_drive;
    if (fab_credit && forbidden[1] && !forbidden[0])
      credits_in_half_reset++;
    if (write) begin
      sob_model target;
      target = model;
      if (old_model != null)
        target = old_model;
      lines_total++;
      readiness.line_written(edge_index + 2);
      if (edge_index + 2 > window_start && edge_index + 2 <= window_end)
        window_lines++;
      if (first_transfer_after[1] <= release_edge[1])
        first_transfer_after[1] = edge_index + 2;
      if (target == null)
        fail("interface: Fabric port", "line write with no traffic since the last full reset");
      else
        target.board.line_write(fab_addr, fab_data, fab_dw_en, edge_index + 2);
    end
  endtask

  // Message channel and register port
  task automatic step_qtr();
    bit tok_transfer;
    bit ann_transfer;
    bit blocked;
    blocked = forbidden[2];

    if (checks_on && !blocked && msg_tok_in_ready !== 1'b1)
      fail("interface: Tokens and announcements", "msg_tok_in_ready low outside a qtr reset");

    // Token and announcements from the ring
    if (ring != null && model != null) begin
      ring.step(edge_index, msg_tok_in_ready === 1'b1, msg_ann_in_ready === 1'b1, tok_transfer, ann_transfer);
      msg_tok_in_valid = ring.tok_valid;
      msg_tok_in_draw = ring.tok_draw;
      msg_tok_in_offset = ring.tok_offsets;
      msg_ann_in_valid = ring.ann_valid;
      msg_ann_in_die = ring.ann_die;
      msg_ann_in_draw = ring.ann_draw;
      msg_ann_in_size = ring.ann_size;
      if (tok_transfer) begin
        if (blocked)
          fail("interface: Resets", "token taken while the qtr domain is in reset");
        model.token_taken(ring.tok_draw, ring.tok_offsets, edge_index + 4,
                          ring.tok_position / 4 == ring.tok_order_fault_draw);
        ring.token_taken();
        tokens_in++;
        if (first_transfer_after[2] <= release_edge[2])
          first_transfer_after[2] = edge_index + 4;
      end
      if (ann_transfer) begin
        if (blocked)
          fail("interface: Resets", "announcement taken while the qtr domain is in reset");
        if (ring.ann_position == ring.ann_order_fault_position)
          model.status_must[ST_ANN_ORDER] = 1;
        ann_in_edge[ring.ann_position] = edge_index + 4;
        ring.announcement_taken();
        announcements_in++;
        if (first_announcement_after <= release_edge[2])
          first_announcement_after = edge_index + 4;
      end
    end else begin
      msg_tok_in_valid = 0;
      msg_ann_in_valid = 0;
    end

    // Announcements and tokens from this die
    step_adapter(blocked);

    // Register port
    if (regs.busy && regs.current.address == REG_CTRL)
      enable_changed_edge = edge_index;
    if (regs != null && model != null) begin
      regs.step(edge_index, reg_ack === 1'b1, reg_rdata, blocked, model);
      reg_req = regs.req;
      reg_we = regs.current.write;
      reg_addr = regs.current.address;
      reg_wdata = regs.current.data;
    end
  endtask

  task automatic step_adapter(bit blocked);
    bit ann_valid;
    bit tok_valid;
    ann_valid = msg_ann_out_valid === 1'b1;
    tok_valid = msg_tok_out_valid === 1'b1;

    // Valid and payload hold until the transfer
    if (checks_on && !blocked) begin
      if (ann_out_was_valid && (!ann_valid ||
          {msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size} !== ann_out_held))
        fail("interface: Conventions", "msg_ann_out dropped or changed before its transfer");
      if (tok_out_was_valid && (!tok_valid || {msg_tok_out_draw, msg_tok_out_offset} !== tok_out_held))
        fail("interface: Conventions", "msg_tok_out dropped or changed before its transfer");
    end
    if (blocked)
      tok_out_window_hit = 1;
    if (!ann_valid)
      ann_out_was_valid = 0;
    if (!tok_valid)
      tok_out_was_valid = 0;

    msg_ann_out_ready = adapter_rng.chance(ann_out_ready_percent);
    msg_tok_out_ready = adapter_rng.chance(tok_out_ready_percent);
    if (edge_index < ann_out_hold_until)
      msg_ann_out_ready = 0;
    if (model == null)
      return;

    if (ann_valid) begin
      if (msg_ann_out_ready) begin
        if (blocked)
          fail("interface: Resets", "announcement sent while the qtr domain is in reset");
        model.announced(msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size, edge_index + 4);
        ann_out_was_valid = 0;
      end else begin
        ann_out_was_valid = 1;
        ann_out_held = {msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size};
      end
    end

    if (tok_valid) begin
      if (!tok_out_seen) begin
        tok_out_seen = 1;
        tok_out_rise = edge_index;
      end
      if (msg_tok_out_ready) begin
        draw_record record;
        if (blocked)
          fail("interface: Resets", "token sent while the qtr domain is in reset");
        record = model.get(model.tok_next);
        check_token_time(record);
        model.token_forwarded(msg_tok_out_draw, msg_tok_out_offset, tok_out_rise);
        if (ring != null)
          ring.dut_forwarded(msg_tok_out_offset, edge_index + 4);
        tok_out_seen = 0;
        tok_out_window_hit = 0;
        tok_out_was_valid = 0;
      end else begin
        tok_out_was_valid = 1;
        tok_out_held = {msg_tok_out_draw, msg_tok_out_offset};
      end
    end
  endtask

  // Token forwarding time
  // A draw counts as closed for the bound when its last beat was taken at
  // least two clk_qtr cycles before the token, which leaves time for the
  // close to reach the token engine. Later closes get four clk_qtr cycles
  // from that point instead.
  localparam int CLOSE_MARGIN = 8;

  task automatic check_token_time(draw_record record);
    int cycles;
    longint unsigned visible;
    if (!record.token_taken || tok_out_window_hit)
      return;
    if (record.closed && record.close_edge + CLOSE_MARGIN <= record.token_edge) begin
      cycles = int'((tok_out_rise - record.token_edge) / 4);
      token_forward_count++;
      if (cycles > token_forward_max)
        token_forward_max = cycles;
      if (cycles > 4)
        fail("interface: Tokens and announcements (Timing)",
             $sformatf("token of draw %0d taken at edge %0d, valid at edge %0d: %0d clk_qtr cycles",
                       record.number, record.token_edge, tok_out_rise, cycles));
    end else if (record.closed) begin
      visible = record.close_edge + CLOSE_MARGIN;
      if (tok_out_rise > visible + 4 * 5)
        fail("interface: Tokens and announcements (Timing)",
             $sformatf("token of draw %0d held for its close at edge %0d sent at edge %0d",
                       record.number, record.close_edge, tok_out_rise));
    end
  endtask

  // Line slots across a draw change
  // Draw D+1 closed before draw D, so from the slot after D's last line up
  // to D+1's last line every clk_half cycle in which the block held a
  // credit must carry a line.
  task automatic check_back_to_back(string label, int draw);
    draw_record closing;
    draw_record waiting;
    longint unsigned closing_end;
    longint unsigned waiting_end;
    longint unsigned first_miss;
    int slots;
    int lines;
    closing = model.get(draw);
    waiting = model.get(draw + 1);
    if (!closing.closed || !waiting.closed || waiting.close_edge >= closing.close_edge) begin
      fail("bench", $sformatf("%s: draw %0d did not close before draw %0d", label, draw + 1, draw));
      return;
    end
    closing_end = 0;
    waiting_end = 0;
    foreach (model.board.log[i]) begin
      if (model.board.log[i].draw == draw && model.board.log[i].edge_index > closing_end)
        closing_end = model.board.log[i].edge_index;
      if (model.board.log[i].draw == draw + 1 && model.board.log[i].edge_index > waiting_end)
        waiting_end = model.board.log[i].edge_index;
    end
    if (closing_end == 0 || waiting_end <= closing_end) begin
      fail("bench", $sformatf("%s: draws %0d and %0d have no lines to compare", label, draw, draw + 1));
      return;
    end

    // Count the slots between the two last lines
    slots = 0;
    lines = 0;
    first_miss = 0;
    foreach (line_slots[i])
      if (line_slots[i].edge_index > closing_end && line_slots[i].edge_index <= waiting_end
          && line_slots[i].credit) begin
        slots++;
        if (line_slots[i].line)
          lines++;
        else if (first_miss == 0)
          first_miss = line_slots[i].edge_index;
      end
    note($sformatf("%s: draw %0d ends at edge %0d, draw %0d at edge %0d: %0d lines in %0d slots",
                   label, draw, closing_end, draw + 1, waiting_end, lines, slots));
    if (lines < slots)
      fail("interface: Throughput",
           $sformatf("%s: %0d of %0d clk_half cycles without a line after draw %0d closed behind whole draw %0d, first at edge %0d",
                     label, slots - lines, slots, draw, draw + 1, first_miss));
  endtask

  // Empty line slots at each draw change
  // From the last line of draw D-1 to the last line of draw D, at most
  // `allowed` clk_half cycles in which the block held a credit may pass
  // without a line.
  task automatic check_change_slots(string label, int first, int last, int allowed);
    longint unsigned ends[int];
    int worst;
    int total;
    foreach (model.board.log[i])
      if (!ends.exists(model.board.log[i].draw) || model.board.log[i].edge_index > ends[model.board.log[i].draw])
        ends[model.board.log[i].draw] = model.board.log[i].edge_index;
    worst = 0;
    total = 0;
    for (int d = first + 1; d <= last; d++) begin
      int empty;
      if (!ends.exists(d - 1) || !ends.exists(d) || ends[d] <= ends[d - 1]) begin
        fail("bench", $sformatf("%s: draws %0d and %0d have no lines to compare", label, d - 1, d));
        return;
      end
      empty = 0;
      foreach (line_slots[i])
        if (line_slots[i].edge_index > ends[d - 1] && line_slots[i].edge_index <= ends[d]
            && line_slots[i].credit && !line_slots[i].line)
          empty++;
      total += empty;
      if (empty > worst)
        worst = empty;
      if (empty > allowed)
        fail("interface: Throughput",
             $sformatf("%s: %0d clk_half cycles with a credit and no line between the last lines of draws %0d and %0d (edges %0d and %0d), at most %0d allowed",
                       label, empty, d - 1, d, ends[d - 1], ends[d], allowed));
    end
    note($sformatf("%s: draws %0d to %0d: %0d empty slots with a credit, at most %0d at one change",
                   label, first, last, total, worst));
  endtask

  // Reset sequences
  // A reset pin changes 30% of a core period after a rising edge, so the
  // domain's first synchronizer stage takes it at the next edge of its
  // clock.
  task automatic to_reset_point();
    @(posedge clk_core);
    #(period_ns * 0.3);
  endtask

  task automatic wait_steps(int count);
    repeat (count) @(stepped);
  endtask

  // Return when the next rising edge is `phase` edges after a clk_qtr edge
  task automatic wait_for_phase(int phase);
    @(stepped);
    while (((edge_index - align_edge) % 4) != phase)
      @(stepped);
  endtask

  function automatic int reset_minimum(int domain);
    return domain == 0 ? 16 : domain == 1 ? 32 : 64;
  endfunction

  task automatic set_reset_pin(int domain, bit level);
    case (domain)
      0: rst_core_n = level;
      1: rst_half_n = level;
      default: rst_qtr_n = level;
    endcase
  endtask

  // One domain's reset alone, at its minimum length
  task automatic lone_reset(int domain, int phase);
    wait_for_phase(phase);
    to_reset_point();
    set_reset_pin(domain, 0);
    repeat (reset_minimum(domain))
      @(posedge clk_core);
    #(period_ns * 0.3);
    set_reset_pin(domain, 1);
    while (forbidden[domain])
      @(stepped);
  endtask

  // Full reset at its minimum length, asserted at a chosen phase
  // The div_align pulse falls 26 to 29 edges after the pins, at
  // `pulse_phase` edges past the old alignment, so a nonzero phase
  // realigns the divider; the pins rise 64 core cycles after they fell.
  longint unsigned fall_edge;

  task automatic full_reset_assert(int assert_phase, int pulse_phase);
    note("full reset");
    if (aligned)
      wait_for_phase(assert_phase);
    to_reset_point();
    rst_core_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
    fall_edge = edge_index + 1;
    if (model != null) begin
      old_model = model;
      old_model.board.make_all_optional();
    end
    drive = null;
    ring = null;
    model = null;

    // Close the old epoch once no write can follow
    while (aligned && !forbidden[1])
      @(stepped);
    wait_steps(4);
    fabric.stop();
    if (old_model != null) begin
      old_model.finish(0);
      old_model = null;
    end

    // Align the divider
    while (edge_index + 1 < fall_edge + 26)
      @(stepped);
    if (aligned)
      while (((edge_index + 1 - align_edge) % 4) != pulse_phase)
        @(stepped);
    div_align = 1;
    @(stepped);
    div_align = 0;
    aligned = 1;
    align_edge = edge_index;
    note($sformatf("div_align taken at edge %0d", align_edge));
    while (edge_index + 1 < fall_edge + 64)
      @(stepped);
  endtask

  task automatic full_reset_release();
    to_reset_point();
    rst_core_n = 1;
    rst_half_n = 1;
    rst_qtr_n = 1;
    epoch++;
    model = new($sformatf("epoch %0d", epoch), null);
    sizes = new(seed * 7 + 3 + epoch, 0);
    model.sizes = sizes;
    readiness.start(model, edge_index);
    enable_changed_edge = edge_index;
    tok_out_seen = 0;
    tok_out_was_valid = 0;
    ann_out_was_valid = 0;
    line_slots.delete();
  endtask

  task automatic wait_out_of_reset();
    while (forbidden[0] || forbidden[1] || forbidden[2])
      @(stepped);
    checks_on = 1;
    x_checks_on = 1;
    half_outputs_seen = {fab_valid, fab_addr, fab_data, fab_dw_en};
    qtr_outputs_seen = {msg_tok_in_ready, msg_tok_out_valid, msg_tok_out_draw, msg_tok_out_offset,
                        msg_ann_in_ready, msg_ann_out_valid, msg_ann_out_die, msg_ann_out_draw, msg_ann_out_size,
                        reg_ack, reg_rdata};
    note("full reset done");
  endtask

  task automatic full_reset(int assert_phase, int pulse_phase);
    full_reset_assert(assert_phase, pulse_phase);
    full_reset_release();
    wait_out_of_reset();
  endtask

  // Settings and traffic for one epoch
  logic [31:0] limits[4];
  logic [39:0] bases[4];

  task automatic wait_registers();
    while (!regs.idle())
      @(stepped);
  endtask

  task automatic configure(int die, bit enable);
    for (int b = 0; b < 4; b++) begin
      regs.write(REG_BASE_LO + 8'(b), bases[b][31:0]);
      regs.write(REG_BASE_HI + 8'(b), {24'd0, bases[b][39:32]});
      regs.write(REG_LIMIT + 8'(b), limits[b]);
    end
    regs.write(REG_CTRL, {29'd0, 2'(die), 1'b0});
    for (int b = 0; b < 4; b++) begin
      regs.read(REG_BASE_LO + 8'(b));
      regs.read(REG_BASE_HI + 8'(b));
      regs.read(REG_LIMIT + 8'(b));
    end
    regs.read(REG_CTRL);
    wait_registers();
    sizes.die = die;
    if (enable)
      set_enable(1);
  endtask

  task automatic set_enable(bit on);
    regs.write(REG_CTRL, {29'd0, 2'(model.die), on});
    wait_registers();
    enable_changed_edge = edge_index;
    if (on && model.planned_draws >= 0)
      model.advance();
  endtask

  // Regions far apart so that no two streams can meet
  // Bases 1 to 3 also set bits 18 to 25, so that the address sum carries
  // through the middle of the word and not only through its low bits.
  task automatic default_settings(logic [31:0] limit_bytes);
    for (int b = 0; b < 4; b++) begin
      bases[b] = 40'h10_0000_0000 + 40'(b) * 40'h1_0154_0000;
      limits[b] = limit_bytes;
    end
  endtask

  // Pick random line-aligned bases, one 4 GB region per buffer
  task automatic random_bases(bench_random rng);
    for (int b = 0; b < 4; b++)
      bases[b] = {8'(2 * b + 1), rng.next32()} & 40'hff_ffff_ffc0;
  endtask

  task automatic start_traffic(int die);
    drive = new(seed * 13 + 5 + epoch, profile);
    model.planned_draws = profile.draws;
    ring = new(seed * 17 + 11 + epoch, sizes, die, limits);
    ring.end_position = 4 * profile.draws;
    ring.start(edge_index);
    if (model.enabled)
      model.advance();
  endtask

  task automatic start_fabric(int pool, int latency_min, int latency_max);
    fabric.pool = pool;
    fabric.latency_min = latency_min;
    fabric.latency_max = latency_max;
    fabric.start(edge_index);
  endtask

  function automatic bit traffic_done();
    return drive != null && drive.done() && model.ann_next >= profile.draws && model.tok_next >= profile.draws
           && model.board.outstanding(0) == 0;
  endfunction

  // Wait for every planned draw to be announced, forwarded and written
  task automatic run_until_done(longint unsigned limit_cycles);
    longint unsigned stop;
    stop = edge_index + limit_cycles;
    while (edge_index < stop && !traffic_done())
      @(stepped);
    if (!traffic_done())
      fail("bench", $sformatf("traffic not done after %0d cycles: %0d beats left, %0d announced, %0d forwarded, %0d dwords outstanding",
                              limit_cycles, drive.queue[0].size() + drive.queue[1].size(),
                              model.ann_next, model.tok_next, model.board.outstanding(0)));
    wait_steps(40);
  endtask

  task automatic read_status();
    regs.read(REG_STATUS);
    wait_registers();
  endtask

  task automatic clear_status(logic [7:0] bits);
    regs.write(REG_STATUS, {24'd0, bits});
    regs.read(REG_STATUS);
    wait_registers();
  endtask

  // Read a register without the model's check, for the test to judge
  task automatic read_value(logic [7:0] address, output logic [31:0] value);
    regs.read(address, 0);
    wait_registers();
    value = regs.last_read[address];
  endtask

  // Idle registers: the credit count and the expected draw
  task automatic check_idle_registers();
    logic [31:0] value;
    read_value(REG_CREDIT, value);
    if (value !== 32'(fabric.block_credits))
      fail("interface: Fabric credits", $sformatf("CREDIT reads %0d at rest, %0d credits were returned and not spent",
                                                  value, fabric.block_credits));
    read_value(REG_INFO, value);
    if (!(value[4:0] inside {5'd12, 5'd16, 5'd20}) || value[31:14] != 0 || value[7:5] != 0)
      fail("interface: Register port (INFO)", $sformatf("INFO reads %h", value));
    if (value[4:0] != 5'(readiness.n_banks))
      fail("bench", $sformatf("INFO gives %0d banks, the ready monitor places words on %0d", value[4:0], readiness.n_banks));
    if (value[13:8] !== 6'(model.tok_next))
      fail("interface: Register port (INFO)", $sformatf("INFO gives next draw %0d, expected %0d",
                                                        value[13:8], model.tok_next % 64));
  endtask

  // End of run
  task automatic finish_run();
    readiness.flush(edge_index, 1);
    note($sformatf("capture ready low for %0d and %0d cycles on engines 0 and 1: %s",
                   readiness.low_cycles[0], readiness.low_cycles[1], readiness.summary()));
    if (model != null) begin
      model.finish(1);
      note($sformatf("%0d beats, %0d line writes, %0d dwords checked, %0d tokens in, %0d announcements in",
                     beats_total, lines_total, model.board.dwords_matched, tokens_in, announcements_in));
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  function automatic traffic_profile base_profile(int draws);
    traffic_profile shape;
    shape = new;
    shape.draws = draws;
    return shape;
  endfunction

  task automatic report_phases(string label);
    note($sformatf("%s: clk_qtr outputs changed %0d times at A+1+4k and %0d/%0d/%0d at A+2/3/4+4k",
                   label, qtr_changes[0], qtr_changes[1], qtr_changes[2], qtr_changes[3]));
    note($sformatf("%s: clk_half outputs changed %0d times at A+1+4k, %0d at A+3+4k, %0d/%0d at A+2/4+4k",
                   label, half_changes[0], half_changes[2], half_changes[1], half_changes[3]));
    if (qtr_changes[0] == 0 || half_changes[0] == 0 || half_changes[2] == 0)
      fail("bench", $sformatf("%s: the outputs did not change on every edge phase of their clocks", label));
    for (int k = 0; k < 4; k++) begin
      qtr_changes[k] = 0;
      half_changes[k] = 0;
    end
  endtask

  // Sustained workload
  // Streams are whole lines at line-aligned offsets, which is what full
  // output rate needs, and each engine starts its draws on its own phase
  // of four cycles so that the two engines never close in one cycle.
  traffic_profile partial_profile;
  int partial_first_draw;
  longint unsigned low_before_partial;

  // Empty line slots of the window, by cause
  // A slot is empty when it has a credit and no line. The draws written on
  // either side of it give its cause. Within one draw the drain has caught
  // up with data still arriving, through capture too after the last beat.
  // At a draw change it waits for the next draw's place: after a draw under
  // the 256 bytes of the Throughput conditions, behind an announcement group
  // later than 12 core cycles before the close, or else for the change
  // itself.
  localparam int CAPTURE_LAG = 40;
  localparam int GROUP_LEAD = 12;

  task automatic report_line_losses();
    write_log_t writes[$];
    int causes[string];
    int empty_slots;
    int no_credit;
    int lost;
    int previous;
    int ideal_lines;
    int ideal_empty;
    writes = model.board.log;
    writes.sort() with (item.edge_index);
    causes["drain caught up with a draw still arriving"] = 0;
    causes["draw change after a draw under 256 bytes"] = 0;
    causes["draw change behind a late announcement group"] = 0;
    causes["draw change, place known in time"] = 0;
    causes["within a draw whose data is in"] = 0;
    empty_slots = 0;
    no_credit = 0;
    previous = 0;
    foreach (line_slots[i]) begin
      longint unsigned slot;
      int earlier;
      int later;
      draw_record closing;
      string cause;
      slot = line_slots[i].edge_index;
      if (slot <= window_start || slot > window_end || line_slots[i].line)
        continue;
      if (!line_slots[i].credit) begin
        no_credit++;
        continue;
      end
      empty_slots++;

      // Find the writes on either side
      while (previous + 1 < writes.size() && writes[previous + 1].edge_index < slot)
        previous++;
      earlier = writes[previous].draw;
      later = earlier;
      for (int k = previous + 1; k < writes.size(); k++)
        if (writes[k].edge_index > slot) begin
          later = writes[k].draw;
          break;
        end
      closing = model.get(earlier);

      // Name the cause
      if (later == earlier) begin
        if (!closing.closed || closing.close_edge + CAPTURE_LAG >= slot)
          cause = "drain caught up with a draw still arriving";
        else
          cause = "within a draw whose data is in";
      end else begin
        int last_position;
        last_position = 4 * later + model.die - 1;
        if (4 * (closing.dwords[0] + closing.dwords[1] + closing.dwords[2] + closing.dwords[3]) < 256)
          cause = "draw change after a draw under 256 bytes";
        else if (closing.close_edge + CAPTURE_LAG >= slot && (!ann_in_edge.exists(last_position)
                 || ann_in_edge[last_position] + GROUP_LEAD > closing.close_edge))
          cause = "draw change behind a late announcement group";
        else
          cause = "draw change, place known in time";
      end
      causes[cause]++;
      note($sformatf("empty slot at edge %0d between draws %0d and %0d (draw %0d: %0d bytes, last beat at edge %0d): %s",
                     slot, earlier, later, earlier,
                     4 * (closing.dwords[0] + closing.dwords[1] + closing.dwords[2] + closing.dwords[3]),
                     closing.close_edge, cause));
    end

    // The causes add up to the loss
    lost = int'((window_end - window_start) / 2 - window_lines);
    foreach (causes[c])
      note($sformatf("lost slots: %0d %s", causes[c], c));
    note($sformatf("lost slots: %0d without a credit", no_credit));
    note($sformatf("window: %0d line slots lost, %0d empty with a credit and %0d without",
                   lost, empty_slots, no_credit));
    note($sformatf("storage at the window's start %0d bytes, at its end %0d bytes",
                   4 * stored_at_window_start, 4 * stored_at_window_end));
    if (empty_slots + no_credit != lost)
      fail("bench", $sformatf("lost slots by cause add up to %0d, the window lost %0d",
                              empty_slots + no_credit, lost));

    // Compare with an ideal drain
    ideal_drain(writes, ideal_lines, ideal_empty);
    $display("FIGURE ideal_out_bits_per_cycle %0.1f", 512.0 * ideal_lines / (window_end - window_start));
    note($sformatf("ideal drain: %0d lines and %0d empty slots in the window, against %0d and %0d",
                   ideal_lines, ideal_empty, window_lines, empty_slots + no_credit));
  endtask

  // Ideal drain
  // It writes the same lines, each stream's in the same order and draws in
  // draw order, in the first slot at which the line's last dword has been
  // taken at the port and the draw's place can be known: the previous draw
  // has closed and the announcement group of the turn is in, or the token
  // has come. It has no latency of its own and a credit in every slot, so
  // what it loses no design that writes a draw only once its place is known
  // can avoid.
  task automatic ideal_drain(write_log_t writes[$], output int lines, output int empty);
    longint unsigned ready[int][4][$];
    int filled[string];
    int draws[$];
    longint unsigned first_slot;
    longint unsigned slot;
    int current;
    int taken[4];

    // Ready edge of each line
    foreach (writes[i]) begin
      string key;
      draw_record record;
      longint unsigned at;
      int position;
      key = $sformatf("%0d/%0d", writes[i].draw, writes[i].buffer);
      if (!filled.exists(key))
        filled[key] = 0;
      filled[key] += writes[i].dwords;
      at = dword_arrival[key][filled[key] - 1];
      record = model.get(writes[i].draw);
      position = 4 * writes[i].draw + model.die - 1;
      if (writes[i].draw > 0) begin
        longint unsigned place;
        place = model.get(writes[i].draw - 1).close_edge;
        if (position >= 0 && ann_in_edge.exists(position) && ann_in_edge[position] > place)
          place = ann_in_edge[position];
        if (record.token_taken && record.token_edge < place)
          place = record.token_edge;
        if (place > at)
          at = place;
      end
      if (!ready.exists(writes[i].draw))
        draws.push_back(writes[i].draw);
      ready[writes[i].draw][writes[i].buffer].push_back(at);
    end
    draws.sort();

    // Write one line in each slot where one is ready
    lines = 0;
    empty = 0;
    first_slot = line_slots[0].edge_index;
    slot = first_slot;
    current = 0;
    for (int b = 0; b < 4; b++)
      taken[b] = 0;
    while (current < draws.size()) begin
      int draw;
      int pick;
      bit left;
      draw = draws[current];
      pick = -1;
      left = 0;
      for (int b = 0; b < 4; b++)
        if (taken[b] < ready[draw][b].size()) begin
          left = 1;
          if (pick < 0 && ready[draw][b][taken[b]] < slot)
            pick = b;
        end
      if (!left) begin
        current++;
        for (int b = 0; b < 4; b++)
          taken[b] = 0;
        continue;
      end
      if (slot > window_start && slot <= window_end) begin
        if (pick >= 0)
          lines++;
        else
          empty++;
      end
      if (pick >= 0)
        taken[pick]++;
      slot += 2;
    end
  endtask

  task automatic test_workload();
    profile = base_profile(170);
    profile.stream_percent = 75;
    profile.empty_draw_percent = 0;
    profile.min_dwords = 16;
    profile.max_dwords = 256;
    profile.granule_dwords = 16;
    profile.full_beat_percent = 100;
    profile.gap_percent = 0;
    profile.separate_last_percent = 0;
    profile.switch_percent = 25;
    profile.align_closes = 1;
    profile.balance = 1;
    profile.nonempty = 1;
    default_settings(32'hffff_fffc);
    configure(2, 1);
    sizes.min_bytes = 64;
    sizes.max_bytes = 1024;
    sizes.granule_bytes = 64;
    sizes.empty_percent = 20;
    start_fabric(32, 4, 10);
    start_traffic(2);
    ring.link_cycles = 2;
    ring.die_cycles = 2;
    ring.ann_link_cycles = 4;
    ring.ahead_draws = 1;
    ring.lag_cycles = 0;
    ring.lag_jitter = 4;

    // Measure in steady state, with no ready low allowed
    window_start = edge_index + 1500;
    window_end = window_start + 4096;
    while (edge_index + 1 < window_start)
      @(stepped);
    readiness.strict = 1;
    readiness.strict_label = "in the measured window";
    while (edge_index + 1 < window_end)
      @(stepped);
    readiness.strict = 0;
    while (edge_index < window_end + 4)
      @(stepped);

    // Then draws whose streams end in partial beats on all four buffers
    partial_profile = base_profile(profile.draws);
    partial_profile.stream_percent = 100;
    partial_profile.min_dwords = 16;
    partial_profile.max_dwords = 64;
    partial_profile.granule_dwords = 16;
    partial_profile.partial_ends = 1;
    partial_profile.gap_percent = 0;
    partial_profile.separate_last_percent = 0;
    partial_profile.close_parity = 1;
    partial_profile.balance = 1;
    drive.profile = partial_profile;
    profile = partial_profile;
    partial_first_draw = drive.next_draw;
    low_before_partial = readiness.low_cycles[0] + readiness.low_cycles[1];
    readiness.strict = 1;
    readiness.strict_label = "while draws close with partial words";
    while (!drive.done())
      @(stepped);
    readiness.strict = 0;
    note($sformatf("draws %0d to %0d end in partial beats: %0d cycles with a ready low",
                   partial_first_draw, profile.draws - 1,
                   readiness.low_cycles[0] + readiness.low_cycles[1] - low_before_partial));
    run_until_done(30000);
    $display("FIGURE in_bits_per_cycle %0.1f", 128.0 * window_beats / (window_end - window_start));
    $display("FIGURE out_bits_per_cycle %0.1f", 512.0 * window_lines / (window_end - window_start));
    $display("FIGURE token_forward_qtr_cycles %0d", token_forward_max);
    note($sformatf("window edges %0d to %0d: %0d beats, %0d line writes; %0d tokens timed",
                   window_start, window_end, window_beats, window_lines, token_forward_count));
    if (token_forward_count == 0)
      fail("bench", "no token was timed");
    report_line_losses();
    read_status();
  endtask

  // Small draws, long token latency, early sums for dies 0 and 3
  task automatic test_early();
    for (int pass = 0; pass < 2; pass++) begin
      int die;
      int out_of_order;
      longint unsigned lines;
      die = pass == 0 ? 0 : 3;
      if (pass == 1)
        full_reset(1, 0);
      profile = base_profile(40);
      profile.stream_percent = 60;
      profile.empty_draw_percent = 8;
      profile.min_dwords = 1;
      profile.max_dwords = 40;
      profile.large_percent = 15;
      profile.large_max_dwords = 200;
      profile.full_beat_percent = 60;
      profile.gap_percent = 5;
      profile.separate_last_percent = 20;
      profile.switch_percent = 40;
      profile.partial_ends = 1;
      default_settings(32'hffff_fffc);
      configure(die, 1);
      sizes.min_bytes = 0;
      sizes.max_bytes = 256;
      sizes.granule_bytes = 4;
      sizes.empty_percent = 25;
      start_fabric(24, 4, 16);
      start_traffic(die);
      ring.link_cycles = 40;
      ring.die_cycles = 8;
      ring.ann_link_cycles = 4;
      ring.ahead_draws = 2;
      ring.lag_cycles = 0;
      ring.lag_jitter = 16;
      run_until_done(40000);

      // Early sums used, closes out of order
      model.count_early_lines();
      lines = model.board.log.size();
      out_of_order = 0;
      for (int d = 0; d + 1 < profile.draws; d++)
        if (model.draws[d + 1].close_edge < model.draws[d].close_edge)
          out_of_order++;
      note($sformatf("die %0d: %0d of %0d line writes went out before their draw's token; %0d draws closed before the one ahead of them",
                     die, model.lines_before_token, lines, out_of_order));
      if (model.lines_before_token * 4 < lines)
        fail("interface: Tokens and announcements (Early sum)",
             $sformatf("die %0d: only %0d of %0d lines were written before their token", die,
                       model.lines_before_token, lines));
      if (out_of_order == 0)
        fail("bench", "no draw closed out of order");
      read_status();
      check_idle_registers();
    end
  endtask

  // Late tokens: storage fills
  longint unsigned held_behind;

  task automatic test_late();
    longint unsigned first_beat;
    longint unsigned stall_edge;
    logic [31:0] info;
    int expected_fill;
    read_value(REG_INFO, info);
    profile = base_profile(24);
    profile.stream_percent = 100;
    profile.min_dwords = 96;
    profile.max_dwords = 160;
    profile.granule_dwords = 16;
    profile.full_beat_percent = 100;
    profile.gap_percent = 0;
    profile.separate_last_percent = 0;
    profile.align_closes = 1;
    profile.balance = 1;
    default_settings(32'hffff_fffc);
    configure(1, 1);
    sizes.min_bytes = 256;
    sizes.max_bytes = 1024;
    sizes.granule_bytes = 64;
    start_fabric(32, 4, 10);
    start_traffic(1);
    ring.hold_tokens_until = '1;
    ring.hold_announcements_until = '1;

    // Run at full rate until an engine stalls
    first_beat = 0;
    stall_edge = 0;
    while (stall_edge == 0 && edge_index < 20000) begin
      @(stepped);
      if (first_beat == 0 && beats_total != 0)
        first_beat = edge_index;
      if (first_beat != 0 && ((drive.valid[0] && cap0_ready !== 1'b1) || (drive.valid[1] && cap1_ready !== 1'b1)))
        stall_edge = edge_index + 1;
    end
    // The requirement is 64 core cycles a bank; the sign-off goal on the
    // figure judges the time, so the run sets no bound of its own below it.
    // The usable rows give 240 x N_BANKS / 4 (specification, Sizes).
    expected_fill = 240 * int'(info[4:0]) / 4;
    $display("FIGURE storage_fill_cycles %0d", stall_edge - first_beat);
    note($sformatf("storage full after %0d core cycles with no token or announcement (%0d banks, %0d required, %0d from the usable rows)",
                   stall_edge - first_beat, info[4:0], 64 * int'(info[4:0]), expected_fill));
    if (stall_edge == 0)
      fail("interface: Tokens and announcements (On time)",
           $sformatf("storage did not fill in %0d core cycles", edge_index));

    // Let the tokens through
    wait_steps(400);
    ring.hold_tokens_until = 0;
    ring.hold_announcements_until = 0;
    run_until_done(40000);
    read_status();

    // Storage full behind the oldest open draw, on each engine
    reserve_fill(0);
    reserve_fill(1);
  endtask

  // Storage full behind the oldest open draw
  // Draw 0 first runs every chain of the slow engine through several rows
  // and back to one. The slow engine then waits while the other engine
  // fills storage with draws 2 to 32, which cannot drain before draw 1.
  // Draw 1 comes last, one dword per beat into all four buffers, and must go
  // on through the reserve rows and close. Odd stream sizes leave padded
  // words in the filling engine while it is held.
  task automatic reserve_fill(int slow_engine);
    longint unsigned give_up;
    full_reset(2, 0);
    default_settings(32'hffff_fffc);
    configure(3, 0);
    sizes.max_bytes = 64;
    profile = base_profile(33);
    profile.gap_percent = 0;
    drive = new(seed * 13 + 5 + epoch, profile);
    drive.add_draw(slow_engine, '{160, 160, 160, 160}, 4, 3000);
    drive.add_draw(slow_engine, '{104, 40, 40, 40}, 1, 0, 1);
    for (int d = 2; d < 33; d++)
      drive.add_draw(1 - slow_engine, '{96 - d % 4, 93 + d % 3, 95, 96}, 4, 0);
    model.planned_draws = 33;
    ring = new(seed * 17 + 11 + epoch, sizes, 3, limits);
    ring.end_position = 4 * 33;
    ring.link_cycles = 4;
    ring.die_cycles = 4;
    ring.ann_link_cycles = 2;
    ring.ahead_draws = 1;
    ring.start(edge_index);
    start_fabric(32, 4, 10);
    set_enable(1);
    held_behind = 0;
    give_up = edge_index + 20000;
    while (!model.is_closed(1) && edge_index < give_up) begin
      @(stepped);
      if (drive.valid[1 - slow_engine] && (slow_engine == 0 ? cap1_ready : cap0_ready) !== 1'b1)
        held_behind++;
    end
    if (!model.is_closed(1))
      fail("interface: Capture", $sformatf("draw 1 on engine %0d never closed with storage full behind it", slow_engine));
    else
      note($sformatf("draw 1 on engine %0d closed at edge %0d; engine %0d was held %0d cycles behind it",
                     slow_engine, model.get(1).close_edge, 1 - slow_engine, held_behind));
    if (held_behind == 0)
      fail("bench", "storage never filled behind the oldest open draw");
    run_until_done(20000);
    read_status();
  endtask

  // Divider alignment at the ports
  task automatic pulse_div_align(int phase);
    while (((edge_index + 1 - align_edge) % 4) != phase)
      @(stepped);
    div_align = 1;
    @(stepped);
    div_align = 0;
  endtask

  task automatic busy_register_port(int count);
    for (int k = 0; k < count; k++)
      regs.read(8'((k % 3 == 0) ? REG_CTRL : (k % 3 == 1) ? REG_LIMIT + 8'(k % 4) : REG_BASE_LO + 8'(k % 4)));
  endtask

  task automatic align_traffic(int die);
    profile = base_profile(30);
    profile.min_dwords = 8;
    profile.max_dwords = 64;
    profile.gap_percent = 20;
    default_settings(32'hffff_fffc);
    configure(die, 1);
    start_fabric(1, 1, 3);
    start_traffic(die);
    busy_register_port(40);
  endtask

  task automatic test_align();
    note($sformatf("divider aligned at edge A = %0d", align_edge));
    align_traffic(2);

    // A pulse in the same phase changes nothing
    wait_steps(300);
    pulse_div_align(0);
    wait_steps(40);
    read_status();

    // A pulse in another phase while running is ignored and flagged
    for (int phase = 1; phase < 4; phase++) begin
      busy_register_port(10);
      pulse_div_align(phase);
      model.status_must[ST_ALIGN_PHASE] = 1;
      wait_steps(40);
      read_status();
      clear_status(8'h20);
    end

    // Another phase while only the half domain is in reset
    wait_for_phase(0);
    to_reset_point();
    rst_half_n = 0;
    wait_steps(40);
    pulse_div_align(2);
    model.status_must[ST_ALIGN_PHASE] = 1;
    repeat (12)
      @(posedge clk_core);
    #(period_ns * 0.3);
    rst_half_n = 1;
    while (forbidden[1])
      @(stepped);
    run_until_done(20000);
    read_status();
    report_phases($sformatf("A = %0d", align_edge));

    // Realign in each other phase through a full reset
    for (int phase = 1; phase < 4; phase++) begin
      full_reset(phase, phase);
      note($sformatf("divider realigned at edge A = %0d (phase %0d)", align_edge, phase));
      align_traffic(phase);
      run_until_done(20000);
      read_status();
      report_phases($sformatf("A = %0d", align_edge));
    end
  endtask

  // Register port
  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped[6] = '{8'h04, 8'h0f, 8'h1c, 8'h20, 8'h7f, 8'hff};
    bench_random rng;
    rng = new(seed * 29 + 1);

    // Values after a full reset
    regs.read(REG_CTRL);
    regs.read(REG_STATUS);
    for (int b = 0; b < 4; b++) begin
      regs.read(REG_BASE_LO + 8'(b));
      regs.read(REG_BASE_HI + 8'(b));
      regs.read(REG_LIMIT + 8'(b));
    end
    foreach (unmapped[k])
      regs.read(unmapped[k]);
    wait_registers();
    check_idle_registers();

    // Settings written and read back, unmapped words ignored
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        regs.write(REG_BASE_LO + 8'(b), rng.next32());
        regs.write(REG_BASE_HI + 8'(b), rng.next32());
        regs.write(REG_LIMIT + 8'(b), rng.next32());
      end
      foreach (unmapped[k])
        regs.write(unmapped[k], rng.next32());
      regs.write(REG_STATUS, 32'hffff_ffff);
      regs.write(REG_CTRL, {rng.next32()} & 32'hffff_fffe);
      for (int b = 0; b < 4; b++) begin
        regs.read(REG_BASE_LO + 8'(b));
        regs.read(REG_BASE_HI + 8'(b));
        regs.read(REG_LIMIT + 8'(b));
      end
      foreach (unmapped[k])
        regs.read(unmapped[k]);
      regs.read(REG_CTRL);
      regs.read(REG_STATUS);
      wait_registers();
    end

    // Settings refused while enabled
    regs.write(REG_CTRL, {29'd0, 2'd1, 1'b1});
    regs.write(REG_BASE_LO + 8'd2, 32'h1234_5640);
    regs.read(REG_BASE_LO + 8'd2);
    regs.read(REG_STATUS);
    regs.write(REG_STATUS, 32'h8);
    regs.read(REG_STATUS);
    regs.write(REG_LIMIT + 8'd1, 32'h0000_1000);
    regs.write(REG_BASE_HI + 8'd3, 32'h0000_0077);
    regs.read(REG_LIMIT + 8'd1);
    regs.read(REG_BASE_HI + 8'd3);
    regs.read(REG_STATUS);
    regs.write(REG_STATUS, 32'h8);
    regs.write(REG_CTRL, {29'd0, 2'd2, 1'b1});
    regs.read(REG_CTRL);
    regs.read(REG_STATUS);
    regs.write(REG_CTRL, {29'd0, 2'd1, 1'b0});
    regs.read(REG_CTRL);
    regs.write(REG_STATUS, 32'h8);
    regs.write(REG_LIMIT + 8'd1, 32'h0000_2000);
    regs.read(REG_LIMIT + 8'd1);
    regs.read(REG_STATUS);
    wait_registers();

    // Credits saturate at 63
    fabric.pool = 0;
    fabric.start(edge_index);
    fabric.extra_credits = 70;
    wait_steps(200);
    read_value(REG_CREDIT, value);
    if (value !== 32'd63)
      fail("interface: Fabric credits", $sformatf("CREDIT reads %0d after 70 credits, expected 63", value));

    // Traffic, then the idle registers
    profile = base_profile(12);
    default_settings(32'h0010_0000);
    configure(1, 1);
    start_traffic(1);
    run_until_done(20000);
    check_idle_registers();
    read_status();
  endtask

  // Clamps here and upstream, order faults, early-sum mismatch
  task automatic test_clamps();
    int clamped_here;
    int clamped_upstream;
    longint unsigned delta[4];
    logic [127:0] faulty;

    profile = base_profile(40);
    profile.stream_percent = 100;
    profile.min_dwords = 100;
    profile.max_dwords = 400;
    default_settings(32'hffff_fffc);
    limits[0] = 32'h0000_1800;
    limits[1] = 32'h0000_3000;
    limits[2] = 32'h0000_5000;
    limits[3] = 32'h0000_0000;
    configure(2, 1);
    sizes.min_bytes = 0;
    sizes.max_bytes = 256;
    sizes.granule_bytes = 4;
    start_fabric(16, 4, 12);
    start_traffic(2);
    ring.link_cycles = 16;
    ring.ahead_draws = 1;
    ring.tok_order_fault_draw = 12;
    ring.ann_order_fault_position = 4 * 30 + 1;
    run_until_done(40000);

    // Both kinds of clamp happened
    clamped_here = 0;
    clamped_upstream = 0;
    for (int d = 0; d < profile.draws; d++)
      for (int b = 0; b < 3; b++) begin
        longint unsigned in_offset;
        in_offset = model.draws[d].token_in[32*b +: 32];
        if (in_offset < limits[b] && in_offset + 4 * model.draws[d].dwords[b] > limits[b])
          clamped_here++;
        if (in_offset == limits[b] && model.draws[d].dwords[b] != 0)
          clamped_upstream++;
      end
    note($sformatf("%0d streams clamped on this die, %0d streams fell back to a clamped real token",
                   clamped_here, clamped_upstream));
    if (clamped_here == 0 || clamped_upstream == 0)
      fail("bench", "a clamp case was not reached");
    read_status();
    clear_status(8'h06);

    // An upstream die announces more than it adds: the early sum is wrong
    full_reset(2, 0);
    profile = base_profile(10);
    profile.min_dwords = 4;
    profile.max_dwords = 64;
    default_settings(32'hffff_fffc);
    configure(1, 1);
    sizes.min_bytes = 0;
    sizes.max_bytes = 512;
    start_fabric(16, 4, 12);
    start_traffic(1);
    ring.ahead_draws = 2;
    ring.hold_tokens_until = '1;
    faulty = sizes.fwd(4 * 9);
    for (int b = 0; b < 4; b++) begin
      delta[b] = 4096;
      faulty[32*b +: 32] += 32'd4096;
    end
    sizes.set_announced(4 * 9, faulty);
    model.set_alternate(9, delta);
    while (!drive.done())
      @(stepped);
    wait_steps(3000);
    ring.hold_tokens_until = 0;
    run_until_done(20000);
    model.status_must[ST_EARLY_MISMATCH] = 1;
    read_status();
  endtask

  // Core reset alone in mid-traffic
  task automatic traffic_for_resets(int die, int draws);
    profile = base_profile(draws);
    profile.min_dwords = 4;
    profile.max_dwords = 96;
    profile.gap_percent = 5;
    default_settings(32'hffff_fffc);
    configure(die, 1);
    sizes.min_bytes = 0;
    sizes.max_bytes = 384;
    start_fabric(24, 8, 30);
    start_traffic(die);
    ring.link_cycles = 12;
    ring.ahead_draws = 1;
  endtask

  task automatic test_reset_core();
    bench_random rng;
    rng = new(seed * 31 + 3);
    traffic_for_resets(1, 70);
    for (int phase = 0; phase < 4; phase++) begin
      bit pending;
      wait_steps(rng.range(250, 450));
      if (phase == 1) begin
        pulse_div_align(3);
        model.status_must[ST_ALIGN_PHASE] = 1;
        wait_steps(40);
        read_status();
      end
      lone_reset(0, phase);
      pending = drive.valid[0] || drive.valid[1];
      wait_steps(8);
      note($sformatf("core reset at phase %0d: released at edge %0d, first beat at edge %0d",
                     phase, release_edge[0], first_transfer_after[0]));
      if (pending && first_transfer_after[0] != release_edge[0] + 1)
        fail("interface: Resets", $sformatf("first beat after the core reset at edge %0d, reset ended at edge %0d",
                                            first_transfer_after[0], release_edge[0]));
      wait_steps(40);
      read_status();
    end
    run_until_done(40000);
    read_status();
    note($sformatf("%0d dwords dropped after core resets", model.dropped_dwords));
  endtask

  // Half reset alone with lines outstanding and credits returning

  task automatic test_reset_half();
    bench_random rng;
    rng = new(seed * 37 + 5);
    traffic_for_resets(3, 60);
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    for (int phase = 0; phase < 4; phase++) begin
      bit pending;
      wait_steps(rng.range(250, 450));
      lone_reset(1, phase);
      pending = model.board.outstanding(0) != 0;
      wait_steps(40);
      note($sformatf("half reset at phase %0d: released at edge %0d, first line write at edge %0d",
                     phase, release_edge[1], first_transfer_after[1]));
      if (pending && (first_transfer_after[1] <= release_edge[1] || first_transfer_after[1] > release_edge[1] + 24))
        fail("interface: Resets", $sformatf("no line write within 12 clk_half cycles of the half reset's end at edge %0d",
                                            release_edge[1]));
    end
    run_until_done(40000);
    note($sformatf("%0d credits returned while the half domain was in reset", credits_in_half_reset));
    if (credits_in_half_reset == 0)
      fail("bench", "no credit came back during a half reset");
    check_idle_registers();
    read_status();
  endtask

  // Qtr reset alone while a token arrives
  // The ring holds back its next offer until the reset is on, so that a
  // token or an announcement waits at the port through the reset.
  task automatic test_reset_qtr();
    bench_random rng;
    int tokens_held;
    rng = new(seed * 41 + 7);
    traffic_for_resets(2, 60);
    tokens_held = 0;
    for (int phase = 0; phase < 4; phase++) begin
      wait_steps(rng.range(200, 400));
      for (int k = 0; k < 400 && (ring.tok_at_dut || ring.tok_position % 4 == ring.die); k++)
        @(stepped);
      ring.hold_offer_until = edge_index + 40;
      busy_register_port(30);
      lone_reset(2, phase);
      regs.watch_first = 1;
      wait_steps(24);
      note($sformatf("qtr reset at phase %0d: released at edge %0d, token offered at %0d taken at %0d, announcement offered at %0d taken at %0d, acknowledge at %0d",
                     phase, release_edge[2], ring.tok_offered_edge, first_transfer_after[2],
                     ring.ann_offered_edge, first_announcement_after, regs.first_ack_edge));
      if (ring.tok_offered_edge < release_edge[2] && ring.tok_offered_edge > release_edge[2] - 64) begin
        tokens_held++;
        if (first_transfer_after[2] != release_edge[2] + 4)
          fail("interface: Resets", $sformatf("token held through the qtr reset taken at edge %0d, reset ended at edge %0d",
                                              first_transfer_after[2], release_edge[2]));
      end
      if (regs.first_ack_edge != release_edge[2] + 4)
        fail("interface: Resets", $sformatf("register request held through the qtr reset acknowledged at edge %0d, reset ended at edge %0d",
                                            regs.first_ack_edge, release_edge[2]));
      for (int b = 0; b < 4; b++) begin
        regs.read(REG_BASE_LO + 8'(b));
        regs.read(REG_LIMIT + 8'(b));
      end
      regs.read(REG_CTRL);
      wait_registers();
    end
    if (tokens_held == 0)
      fail("bench", "no token waited at the port through a qtr reset");
    run_until_done(40000);
    read_status();
  endtask

  // Full resets at their minimum length from random traffic
  // After each reset a register write, die 0's first token, die 1's first
  // announcement and a beat wait at the ports, as die 0 is the reset
  // value of CTRL.die.
  task automatic random_traffic_profile(bench_random rng, int draws);
    profile = base_profile(draws);
    profile.min_dwords = 1;
    profile.max_dwords = rng.range(8, 128);
    profile.gap_percent = rng.range(0, 20);
    default_settings(32'hffff_fffc);
    bases[0] = 40'h1000;
  endtask

  task automatic test_reset_full();
    bench_random rng;
    int die;
    rng = new(seed * 43 + 9);
    die = rng.range(1, 3);
    random_traffic_profile(rng, 60);
    configure(die, 1);
    start_fabric(rng.range(2, 40), 2, 20);
    start_traffic(die);
    ring.link_cycles = rng.range(2, 40);
    for (int phase = 0; phase < 4; phase++) begin
      wait_steps(rng.range(300, 900));
      full_reset_assert(phase, phase);
      regs.write(REG_BASE_LO, 32'h0000_1000);
      regs.watch_first = 1;
      full_reset_release();
      random_traffic_profile(rng, phase == 3 ? 12 : 60);
      start_traffic(0);
      ring.link_cycles = rng.range(2, 40);
      ring.ahead_draws = 1;
      ring.lag_cycles = 0;
      ring.lag_jitter = 0;
      ring.ann_link_cycles = 0;
      wait_out_of_reset();
      wait_steps(24);
      note($sformatf("full reset at phase %0d: released at edge %0d, token at %0d, announcement at %0d, acknowledge at %0d",
                     phase, release_edge[2], first_transfer_after[2], first_announcement_after, regs.first_ack_edge));
      if (first_transfer_after[2] != release_edge[2] + 4)
        fail("interface: Resets", "die 0's first token not taken in the first clk_qtr cycle after the full reset");
      if (first_announcement_after != release_edge[2] + 4)
        fail("interface: Resets", "die 1's first announcement not taken in the first clk_qtr cycle after the full reset");
      if (regs.first_ack_edge != release_edge[2] + 4)
        fail("interface: Resets", "register request not acknowledged in the first clk_qtr cycle after the full reset");
      configure(0, 1);
      start_fabric(rng.range(2, 40), 2, 20);
    end
    run_until_done(20000);
    read_status();
  endtask

  // Mixed random traffic with back-pressure everywhere
  task automatic test_random();
    bench_random rng;
    int die;
    int steps_of_32;
    int previous;
    rng = new(seed * 47 + 13);
    die = rng.range(0, 3);
    profile = base_profile(80);
    profile.engine1_percent = 0;
    profile.stream_percent = rng.range(30, 90);
    profile.empty_draw_percent = 10;
    profile.min_dwords = 1;
    profile.max_dwords = rng.range(16, 160);
    profile.gap_percent = rng.range(0, 30);
    profile.separate_last_percent = 30;
    default_settings(32'hffff_fffc);
    random_bases(rng);
    limits[rng.range(0, 3)] = 32'h0000_4000;
    configure(die, 1);
    sizes.max_bytes = 600;
    sizes.empty_percent = 30;
    start_fabric(rng.range(1, 40), 1, 30);
    start_traffic(die);
    ring.link_cycles = rng.range(1, 60);
    ring.die_cycles = rng.range(1, 20);
    ring.ahead_draws = rng.range(0, 3);
    ring.lag_cycles = rng.range(0, 100);
    ann_out_ready_percent = 60;
    tok_out_ready_percent = 70;
    busy_register_port(30);
    run_until_done(60000);
    ann_out_ready_percent = 100;
    tok_out_ready_percent = 100;

    // Engine 1 takes a draw only when the step rule forces it, 32 apart
    steps_of_32 = 0;
    previous = -1;
    for (int d = 0; d < profile.draws; d++)
      if (drive.engine_of[d] == 1) begin
        if (previous >= 0 && d - previous == 32)
          steps_of_32++;
        previous = d;
      end
    note($sformatf("%0d steps of 32 draws on engine 1", steps_of_32));
    if (steps_of_32 == 0)
      fail("bench", "no engine stepped 32 draws");
    check_idle_registers();
    read_status();

    // Then bursts of odd-length streams from fixed seeds
    for (int k = 0; k < 6; k++)
      odd_bursts(1000 + k, 8);
  endtask

  // Bursts of odd-length streams on both engines
  // The engines alternate draws of 5 to 39 odd dwords per buffer in
  // four-dword beats, in bursts of 24 draws with 600 idle cycles between
  // them. Tokens then often arrive just before their draw closes, which
  // times the held token's path.
  task automatic odd_bursts(longint unsigned burst_seed, int bursts);
    bench_random rng;
    int draws;
    rng = new(burst_seed);
    draws = 24 * bursts;
    full_reset(int'(burst_seed % 4), 0);
    note($sformatf("odd bursts, seed %0d: %0d draws", burst_seed, draws));
    default_settings(32'hffff_fffc);
    configure(3, 0);
    sizes.empty_percent = 100;
    profile = base_profile(draws);
    drive = new(burst_seed, profile);
    for (int d = 0; d < draws; d++) begin
      int unsigned shape[4];
      for (int b = 0; b < 4; b++)
        shape[b] = 2 * rng.range(2, 19) + 1;
      drive.add_draw(d % 2, shape, 4, d % 24 >= 22 ? 600 : 0);
    end
    model.planned_draws = draws;
    ring = new(burst_seed * 3 + 1, sizes, 3, limits);
    ring.end_position = 4 * draws;
    ring.link_cycles = 2;
    ring.die_cycles = 2;
    ring.ann_link_cycles = 2;
    ring.ahead_draws = 1;
    ring.lag_cycles = 0;
    ring.lag_jitter = 0;
    ring.start(edge_index);
    start_fabric(32, 2, 8);
    set_enable(1);
    run_until_done(20000 + 1000 * bursts);
    read_status();
  endtask

  // Directed cases
  // tests/cases/index.txt names the case files, one a line. A case gives
  // the die, settings, ring timing, the other dies' sizes, this die's
  // draws and the outcome beyond the model's own checks. Positions that no
  // line sizes are empty. Any line the player cannot read fails the run.
  task automatic play_case(string path);
    int file;
    string line;
    string word;
    int die;
    int count;
    int engines[$];
    int unsigned shapes[$][4];
    int beats[$];
    int gaps[$];
    int other_positions[$];
    logic [127:0] other_sizes[$];
    int announce_positions[$];
    logic [127:0] announce_sizes[$];
    int ring_timing[5];
    int fabric_setting[3];
    longint unsigned hold_tokens;
    int unsigned expect_bits;
    bit expect_early;
    longint unsigned limit_values[4];
    int token_checks[$][5];
    int announce_checks[$][5];
    int written_checks[$][3];
    int hold_turn[2];
    int ann_wait_token_draw;
    int wrong_slot_position;
    longint unsigned hold_credits;
    int pause[2];
    int reset_after[3];
    longint unsigned reset_at;
    int engine_wait[2];
    int credits_after[2];
    longint unsigned case_dwords;
    int back_to_back[$];
    int change_slots[$][3];
    longint unsigned hold_ann_out;
    longint unsigned hold_ann_in;
    longint unsigned case_start;
    int idle_percent;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail("bench", $sformatf("cannot open case %s", path));
      return;
    end
    die = 0;
    ring_timing = '{8, 8, 8, 1, 0};
    fabric_setting = '{16, 4, 12};
    hold_tokens = 0;
    hold_turn = '{-1, 0};
    ann_wait_token_draw = -1;
    wrong_slot_position = -1;
    hold_credits = 0;
    hold_ann_out = 0;
    hold_ann_in = 0;
    idle_percent = -1;
    pause = '{-1, 0};
    reset_after = '{-1, 0, 0};
    reset_at = 0;
    engine_wait = '{0, 0};
    credits_after = '{-1, 0};
    case_dwords = 0;
    expect_bits = 0;
    expect_early = 0;
    default_settings(32'hffff_fffc);
    while ($fgets(line, file) != 0) begin
      int values[8];
      int unsigned shape[4];
      logic [127:0] packed_sizes;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
        continue;
      case (word)
        "die":
          count = $sscanf(line, "die %d", die);
        "limits": begin
          count = $sscanf(line, "limits %d %d %d %d", limit_values[0], limit_values[1], limit_values[2], limit_values[3]);
          for (int b = 0; b < 4; b++)
            limits[b] = limit_values[b][31:0];
          count = count == 4 ? 1 : 0;
        end
        "ring":
          count = $sscanf(line, "ring %d %d %d %d %d", ring_timing[0], ring_timing[1], ring_timing[2],
                          ring_timing[3], ring_timing[4]) == 5;
        "fabric":
          count = $sscanf(line, "fabric %d %d %d", fabric_setting[0], fabric_setting[1], fabric_setting[2]) == 3;
        "other", "announce": begin
          if (word == "other")
            count = $sscanf(line, "other %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]) == 5;
          else
            count = $sscanf(line, "announce %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]) == 5;
          packed_sizes = {32'(values[4]), 32'(values[3]), 32'(values[2]), 32'(values[1])};
          if (word == "other") begin
            other_positions.push_back(values[0]);
            other_sizes.push_back(packed_sizes);
          end else begin
            announce_positions.push_back(values[0]);
            announce_sizes.push_back(packed_sizes);
          end
        end
        "draw": begin
          count = $sscanf(line, "draw %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                          values[4], values[5], values[6]) == 7;
          for (int b = 0; b < 4; b++)
            shape[b] = values[b + 1];
          engines.push_back(values[0]);
          shapes.push_back(shape);
          case_dwords += values[1] + values[2] + values[3] + values[4];
          beats.push_back(values[5]);
          gaps.push_back(values[6]);
        end
        "hold_tokens":
          count = $sscanf(line, "hold_tokens %d", hold_tokens);
        "hold_turn":
          count = $sscanf(line, "hold_turn %d %d", hold_turn[0], hold_turn[1]) == 2;
        "hold_announcements_until_token":
          count = $sscanf(line, "hold_announcements_until_token %d", ann_wait_token_draw);
        "announce_wrong_slot": begin
          count = $sscanf(line, "announce_wrong_slot %d", wrong_slot_position);
          if (wrong_slot_position < 0)
            count = 0;
        end
        "hold_credits":
          count = $sscanf(line, "hold_credits %d", hold_credits);
        "hold_announcements_out":
          count = $sscanf(line, "hold_announcements_out %d", hold_ann_out);
        "hold_announcements_in":
          count = $sscanf(line, "hold_announcements_in %d", hold_ann_in);
        "idle_percent":
          count = $sscanf(line, "idle_percent %d", idle_percent);
        "pause_draw":
          count = $sscanf(line, "pause_draw %d %d", pause[0], pause[1]) == 2;
        "engine_wait": begin
          count = $sscanf(line, "engine_wait %d %d", values[0], values[1]) == 2;
          if (count == 1 && values[0] >= 0 && values[0] < 2)
            engine_wait[values[0]] = values[1];
          else
            count = 0;
        end
        "hold_credits_until_taken":
          count = $sscanf(line, "hold_credits_until_taken %d %d", credits_after[0], credits_after[1]) == 2;
        "reset_core_at":
          count = $sscanf(line, "reset_core_at %d", reset_at);
        "reset_core_after":
          count = $sscanf(line, "reset_core_after %d %d %d", reset_after[0], reset_after[1], reset_after[2]) == 3;
        "expect_announce": begin
          int check[5];
          count = $sscanf(line, "expect_announce %d %d %d %d %d", check[0], check[1], check[2], check[3], check[4]) == 5;
          announce_checks.push_back(check);
        end
        "expect_status":
          count = $sscanf(line, "expect_status %h", expect_bits);
        "expect_early": begin
          expect_early = 1;
          count = 1;
        end
        "expect_change_slots": begin
          int check[3];
          count = $sscanf(line, "expect_change_slots %d %d %d", check[0], check[1], check[2]) == 3;
          change_slots.push_back(check);
        end
        "expect_back_to_back": begin
          int check;
          count = $sscanf(line, "expect_back_to_back %d", check);
          back_to_back.push_back(check);
        end
        "expect_token": begin
          int check[5];
          count = $sscanf(line, "expect_token %d %d %d %d %d", check[0], check[1], check[2], check[3], check[4]) == 5;
          token_checks.push_back(check);
        end
        "expect_written": begin
          int check[3];
          count = $sscanf(line, "expect_written %d %d %d", check[0], check[1], check[2]) == 3;
          written_checks.push_back(check);
        end
        default:
          count = 0;
      endcase
      if (count != 1)
        fail("bench", $sformatf("%s: cannot read line: %s", path, line));
    end
    $fclose(file);
    note($sformatf("case %s: die %0d, %0d draws", path, die, engines.size()));

    // Only another die's position is offered as an announcement
    if (wrong_slot_position >= 0 && wrong_slot_position % 4 == die)
      fail("bench", $sformatf("%s: announce_wrong_slot %0d is a turn of this die", path, wrong_slot_position));

    // Settings, ring and draws
    configure(die, 0);
    sizes.empty_percent = 100;
    foreach (other_positions[k])
      sizes.set(other_positions[k], other_sizes[k]);
    foreach (announce_positions[k]) begin
      longint unsigned delta[4];
      int turn;
      logic [127:0] forwarded;
      forwarded = sizes.fwd(announce_positions[k]);
      sizes.set_announced(announce_positions[k], announce_sizes[k]);
      turn = announce_positions[k] + 1;
      while (turn % 4 != die)
        turn++;
      for (int b = 0; b < 4; b++)
        delta[b] = longint'(announce_sizes[k][32*b +: 32]) - longint'(forwarded[32*b +: 32]);
      model.set_alternate(turn / 4, delta);
    end
    profile = base_profile(engines.size());
    if (idle_percent >= 0)
      profile.gap_percent = idle_percent;
    drive = new(seed * 13 + 5 + epoch, profile);
    foreach (engines[k])
      drive.add_draw(engines[k], shapes[k], beats[k], gaps[k]);
    drive.gap_left[0] = engine_wait[0];
    drive.gap_left[1] = engine_wait[1];
    model.planned_draws = engines.size();
    ring = new(seed * 17 + 11 + epoch, sizes, die, limits);
    ring.end_position = 4 * engines.size();
    ring.link_cycles = ring_timing[0];
    ring.die_cycles = ring_timing[1];
    ring.ann_link_cycles = ring_timing[2];
    ring.ahead_draws = ring_timing[3];
    ring.lag_cycles = ring_timing[4];
    ring.lag_jitter = 0;
    ring.start(edge_index);
    if (hold_tokens != 0)
      ring.hold_tokens_until = edge_index + hold_tokens;
    if (hold_ann_in != 0)
      ring.hold_announcements_until = edge_index + hold_ann_in;
    ring.hold_turn_draw = hold_turn[0];
    ring.hold_turn_until = edge_index + hold_turn[1];
    ring.ann_wait_token_draw = ann_wait_token_draw;
    ring.ann_order_fault_position = wrong_slot_position;
    drive.pause_draw = pause[0];
    drive.pause_after_dwords = pause[1];
    start_fabric(fabric_setting[0], fabric_setting[1], fabric_setting[2]);
    fabric.hold_until = edge_index + hold_credits;
    if (credits_after[0] >= 0)
      fabric.hold_until = '1;
    ann_out_hold_until = edge_index + hold_ann_out;
    case_start = edge_index;
    set_enable(1);

    // A lone core reset once the fabric has a given part of a stream
    if (reset_after[0] >= 0) begin
      string stream;
      longint unsigned stop;
      stream = $sformatf("%0d/%0d", reset_after[0], reset_after[1]);
      stop = edge_index + 20000;
      while (edge_index < stop && !(model.board.written.exists(stream)
                                    && model.board.written[stream] >= reset_after[2]))
        @(stepped);
      if (edge_index >= stop)
        fail("bench", $sformatf("%s: draw %0d buffer %0d never had %0d dwords written", path,
                                reset_after[0], reset_after[1], reset_after[2]));
      lone_reset(0, 0);
    end
    if (reset_at != 0) begin
      while (edge_index < case_start + reset_at)
        @(stepped);
      lone_reset(0, 0);
    end
    drive.resume = 1;

    // Return credits once the engines have sent part of a draw
    if (credits_after[0] >= 0) begin
      while (!drive.dwords_sent.exists(credits_after[0]) || drive.dwords_sent[credits_after[0]] < credits_after[1])
        @(stepped);
      fabric.hold_until = edge_index;
    end
    run_until_done(40000 + case_dwords / 4);

    // Outcome
    if (wrong_slot_position >= 0 && ring.ann_position <= wrong_slot_position)
      fail("bench", $sformatf("%s: the announcement of position %0d with the wrong slot was never taken", path,
                              wrong_slot_position));
    foreach (token_checks[k]) begin
      logic [127:0] want;
      for (int b = 0; b < 4; b++)
        want[32*b +: 32] = token_checks[k][b + 1];
      if (model.get(token_checks[k][0]).token_out !== want)
        fail("bench", $sformatf("%s: token out of draw %0d is %h, the case gives %h", path,
                                token_checks[k][0], model.get(token_checks[k][0]).token_out, want));
    end
    foreach (announce_checks[k]) begin
      logic [127:0] want;
      for (int b = 0; b < 4; b++)
        want[32*b +: 32] = announce_checks[k][b + 1];
      if (model.get(announce_checks[k][0]).announced_sizes !== want)
        fail("bench", $sformatf("%s: announcement of draw %0d is %h, the case gives %h", path,
                                announce_checks[k][0], model.get(announce_checks[k][0]).announced_sizes, want));
    end
    foreach (written_checks[k]) begin
      string stream;
      int unsigned got;
      stream = $sformatf("%0d/%0d", written_checks[k][0], written_checks[k][1]);
      got = model.board.written.exists(stream) ? model.board.written[stream] : 0;
      if (got != written_checks[k][2])
        fail("bench", $sformatf("%s: draw %0d buffer %0d wrote %0d dwords, the case gives %0d", path,
                                written_checks[k][0], written_checks[k][1], got, written_checks[k][2]));
    end
    foreach (back_to_back[k])
      check_back_to_back(path, back_to_back[k]);
    foreach (change_slots[k])
      check_change_slots(path, change_slots[k][0], change_slots[k][1], change_slots[k][2]);
    for (int k = 0; k < 8; k++)
      if (expect_bits[k])
        model.status_must[k] = 1;
    read_status();
    if (expect_early) begin
      model.count_early_lines();
      if (model.lines_before_token == 0)
        fail("interface: Tokens and announcements (Early sum)",
             $sformatf("%s: no line was written before its token", path));
      note($sformatf("%s: %0d of %0d lines written before their token", path,
                     model.lines_before_token, model.board.log.size()));
    end
  endtask

  task automatic test_cases();
    int index;
    string line;
    string path;
    string folder;
    int played;
    folder = "tests/cases";
    void'($value$plusargs("case_dir=%s", folder));
    index = $fopen({folder, "/index.txt"}, "r");
    if (index == 0) begin
      fail("bench", {"cannot open ", folder, "/index.txt"});
      return;
    end
    played = 0;
    while ($fgets(line, index) != 0) begin
      if ($sscanf(line, "%s", path) != 1 || path.substr(0, 0) == "#")
        continue;
      if (played != 0)
        full_reset(played % 4, 0);
      play_case({folder, "/", path});
      played++;
    end
    $fclose(index);
    if (played == 0)
      fail("bench", {folder, "/index.txt names no case"});
  endtask

  // Short run for the four-state reset check: traffic, then each reset
  // alone, with every control output checked for X and Z at each step
  task automatic test_fourstate();
    profile = base_profile(8);
    profile.max_dwords = 48;
    traffic_for_resets(1, 8);
    for (int domain = 0; domain < 3; domain++) begin
      wait_steps(150);
      lone_reset(domain, domain);
    end
    run_until_done(20000);
    read_status();
  endtask

  initial begin
    idle_inputs();
    rst_core_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("fail_limit=%d", fail_print_limit));
    adapter_rng = new(seed * 19 + 2);
    regs = new;
    readiness = new;
    fabric = new(seed * 23 + 7);
    watchdog_cycles = 200000;
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

    full_reset(0, 0);
    case (test_name)
      "workload":   test_workload();
      "early":      test_early();
      "late":       test_late();
      "align":      test_align();
      "registers":  test_registers();
      "clamps":     test_clamps();
      "reset_core": test_reset_core();
      "reset_half": test_reset_half();
      "reset_qtr":  test_reset_qtr();
      "reset_full": test_reset_full();
      "random":     test_random();
      "fourstate":  test_fourstate();
      "cases":      test_cases();
      default:      fail("bench", $sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
