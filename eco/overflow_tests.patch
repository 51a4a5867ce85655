Release 1.3 testbench for the OVERFLOW register. The reference model
predicts OVERFLOW at every turn and checks every read of it. The registers
run goes on to the OVERFLOW tests (also +test=overflow), the clamps, random,
cases and four-state runs read the register, and three directed cases give
its value with the new statement expect_overflow. Apply to a copy of the
release-1.2 sources with patch -p1, after overflow_rtl.patch.

diff --git a/tb/sob_ref_model.sv b/tb/sob_ref_model.sv
index d9c815d..0bcfdbd 100644
--- a/tb/sob_ref_model.sv
+++ b/tb/sob_ref_model.sv
@@ -305,6 +305,8 @@ package sob_ref_pkg;
     longint unsigned token_edge;
     logic [127:0] token_in;
     logic [127:0] token_out;
+    bit loaded;
+    longint unsigned load_edge;
     logic [127:0] announced_sizes;
 
     function new(int draw_number);
@@ -340,6 +342,13 @@ package sob_ref_pkg;
     longint unsigned dropped_dwords;
     longint unsigned lines_before_token;
 
+    // OVERFLOW and the edges at which it changed, from release 1.3
+    logic [3:0] overflow;
+    longint unsigned overflow_edges[$];
+    logic [3:0] overflow_values[$];
+    longint unsigned overflow_set_edge = '1;
+    logic [3:0] overflow_set_bits;
+
     function new(string label, ring_sizes ring);
       name = label;
       sizes = ring;
@@ -352,6 +361,8 @@ package sob_ref_pkg;
       end
       status_must = '0;
       status_may = '0;
+      overflow = '0;
+      overflow_set_bits = '0;
     endfunction
 
     function bit is_started(int draw);
@@ -373,7 +384,8 @@ package sob_ref_pkg;
     endfunction
 
     // Registers
-    function void reg_write(logic [7:0] address, logic [31:0] data);
+    // `at` is the edge at which the write completes.
+    function void reg_write(logic [7:0] address, logic [31:0] data, longint unsigned at);
       if (address == REG_CTRL) begin
         if (enabled && data[2:1] != 2'(die)) begin
           status_must[ST_CFG_REFUSED] = 1;
@@ -387,6 +399,10 @@ package sob_ref_pkg;
         enabled = data[0];
       end else if (address == REG_STATUS) begin
         status_must &= ~data[7:0];
+      end else if (address == REG_OVERFLOW) begin
+        logic [3:0] kept;
+        kept = overflow_set_edge == at ? overflow_set_bits : 4'd0;
+        overflow_change(at, overflow & ~(data[3:0] & ~kept));
       end else if (address >= REG_BASE_LO && address < REG_BASE_LO + 12) begin
         int b;
         b = address[1:0];
@@ -425,6 +441,64 @@ package sob_ref_pkg;
       end
     endfunction
 
+    // OVERFLOW, from release 1.3
+    // A bit is set at the edge that loads the token's output register and
+    // cleared at the edge where a write of 1 completes, unless it is set at
+    // that same edge. A read returns the value from before the edge that
+    // took it, so each change is kept with its edge.
+    function void overflow_change(longint unsigned at, logic [3:0] value);
+      if (overflow_edges.size() != 0 && overflow_edges[$] == at) begin
+        overflow_values[$] = value;
+      end else begin
+        overflow_edges.push_back(at);
+        overflow_values.push_back(value);
+      end
+      overflow = value;
+    endfunction
+
+    function logic [3:0] overflow_before(longint unsigned at);
+      logic [3:0] value;
+      value = '0;
+      foreach (overflow_edges[k])
+        if (overflow_edges[k] < at)
+          value = overflow_values[k];
+      return value;
+    endfunction
+
+    // Bits that a turn sets, from the real offsets and the counts it forwards
+    function logic [3:0] overflow_bits(draw_record record);
+      logic [3:0] bits;
+      for (int b = 0; b < 4; b++) begin
+        longint unsigned end_offset;
+        end_offset = longint'(record.token_in[32*b +: 32]) + 4 * longint'(record.dwords[b]);
+        bits[b] = record.dwords[b] != 0 && end_offset > longint'(limit[b]);
+      end
+      return bits;
+    endfunction
+
+    // Output register of this die's token loaded at `edge_index`
+    // A turn that waits at the port through a qtr reset is loaded again
+    // after it and sets its bits again.
+    function void token_loaded(longint unsigned edge_index);
+      draw_record record;
+      record = get(tok_next);
+      if (!record.token_taken)
+        return;
+      record.loaded = 1;
+      record.load_edge = edge_index;
+      overflow_set_edge = edge_index;
+      overflow_set_bits = overflow_bits(record);
+      overflow_change(edge_index, overflow | overflow_set_bits);
+    endfunction
+
+    function void check_overflow(logic [31:0] value, longint unsigned taken_edge);
+      logic [3:0] want;
+      want = overflow_before(taken_edge);
+      if (value !== {28'd0, want})
+        fail("interface: Register port (OVERFLOW)",
+             $sformatf("OVERFLOW reads %h from the edge %0d that took the read, expected %h", value, taken_edge, want));
+    endfunction
+
     // Prefix sums of the ring
     // u_sum holds the unclamped byte offset at ring position u_position.
     // The offset of each of this die's turns is fixed as the walk reaches
diff --git a/tb/sob_tb.sv b/tb/sob_tb.sv
index 7ab9b19..3c3eff5 100644
--- a/tb/sob_tb.sv
+++ b/tb/sob_tb.sv
@@ -129,6 +129,7 @@ module sob_tb;
 
   // Token timing
   bit tok_out_seen = 0;
+  bit tok_out_high = 0;
   longint unsigned tok_out_rise = 0;
   bit tok_out_window_hit = 0;
   int token_forward_max = 0;
@@ -528,6 +529,7 @@ module sob_tb;
   task automatic step_adapter(bit blocked);
     bit ann_valid;
     bit tok_valid;
+    bit tok_rise;
     ann_valid = msg_ann_out_valid === 1'b1;
     tok_valid = msg_tok_out_valid === 1'b1;
 
@@ -546,6 +548,11 @@ module sob_tb;
     if (!tok_valid)
       tok_out_was_valid = 0;
 
+    // Each rise of the valid loads the token's output register, also when a
+    // qtr reset makes the block compute a waiting turn again
+    tok_rise = tok_valid && !tok_out_high;
+    tok_out_high = tok_valid;
+
     msg_ann_out_ready = adapter_rng.chance(ann_out_ready_percent);
     msg_tok_out_ready = adapter_rng.chance(tok_out_ready_percent);
     if (edge_index < ann_out_hold_until)
@@ -570,6 +577,8 @@ module sob_tb;
         tok_out_seen = 1;
         tok_out_rise = edge_index;
       end
+      if (tok_rise)
+        model.token_loaded(edge_index);
       if (msg_tok_out_ready) begin
         draw_record record;
         if (blocked)
@@ -941,6 +950,13 @@ module sob_tb;
     value = regs.last_read[address];
   endtask
 
+  // Read OVERFLOW, checked against the model, from release 1.3
+  task automatic read_overflow(output logic [31:0] value);
+    regs.read(REG_OVERFLOW);
+    wait_registers();
+    value = regs.last_read[REG_OVERFLOW];
+  endtask
+
   // Idle registers: the credit count and the expected draw
   task automatic check_idle_registers();
     logic [31:0] value;
@@ -1507,13 +1523,14 @@ module sob_tb;
   // Register port
   task automatic test_registers();
     logic [31:0] value;
-    logic [7:0] unmapped[6] = '{8'h04, 8'h0f, 8'h1c, 8'h20, 8'h7f, 8'hff};
+    logic [7:0] unmapped[6] = '{8'h05, 8'h0f, 8'h1c, 8'h20, 8'h7f, 8'hff};
     bench_random rng;
     rng = new(seed * 29 + 1);
 
     // Values after a full reset
     regs.read(REG_CTRL);
     regs.read(REG_STATUS);
+    regs.read(REG_OVERFLOW);
     for (int b = 0; b < 4; b++) begin
       regs.read(REG_BASE_LO + 8'(b));
       regs.read(REG_BASE_HI + 8'(b));
@@ -1534,6 +1551,7 @@ module sob_tb;
       foreach (unmapped[k])
         regs.write(unmapped[k], rng.next32());
       regs.write(REG_STATUS, 32'hffff_ffff);
+      regs.write(REG_OVERFLOW, 32'hffff_ffff);
       regs.write(REG_CTRL, {rng.next32()} & 32'hffff_fffe);
       for (int b = 0; b < 4; b++) begin
         regs.read(REG_BASE_LO + 8'(b));
@@ -1544,6 +1562,7 @@ module sob_tb;
         regs.read(unmapped[k]);
       regs.read(REG_CTRL);
       regs.read(REG_STATUS);
+      regs.read(REG_OVERFLOW);
       wait_registers();
     end
 
@@ -1588,6 +1607,320 @@ module sob_tb;
     run_until_done(20000);
     check_idle_registers();
     read_status();
+
+    // OVERFLOW, from release 1.3
+    full_reset(3, 0);
+    test_overflow();
+  endtask
+
+  // OVERFLOW register, from release 1.3
+  // Every read of OVERFLOW is compared with the model, which sets a bit at
+  // the edge where msg_tok_out_valid rises and clears it at the edge where
+  // a write completes. The tests below also compare with values worked out
+  // by hand from the offsets and counts that they set up.
+  task automatic test_overflow();
+    overflow_rules();
+    full_reset(1, 0);
+    overflow_meetings();
+    full_reset(2, 0);
+    overflow_resets();
+  endtask
+
+  // Ring and fabric for explicit draws, with this die's turn of draw
+  // `held` kept at the port until a test lets it in
+  task automatic start_overflow_ring(int die, int draws, int held);
+    model.planned_draws = draws;
+    ring = new(seed * 17 + 11 + epoch, sizes, die, limits);
+    ring.end_position = 4 * draws;
+    ring.link_cycles = 8;
+    ring.die_cycles = 8;
+    ring.ann_link_cycles = 8;
+    ring.ahead_draws = 1;
+    ring.lag_cycles = 0;
+    ring.lag_jitter = 0;
+    ring.hold_turn_draw = held;
+    ring.hold_turn_until = '1;
+    ring.start(edge_index);
+    start_fabric(16, 4, 12);
+    set_enable(1);
+  endtask
+
+  task automatic wait_forwarded(int draw);
+    longint unsigned stop;
+    stop = edge_index + 20000;
+    while (model.tok_next <= draw && edge_index < stop)
+      @(stepped);
+    if (model.tok_next <= draw)
+      fail("bench", $sformatf("token of draw %0d not sent on within 20000 cycles", draw));
+  endtask
+
+  task automatic wait_token_taken(int draw);
+    longint unsigned stop;
+    stop = edge_index + 20000;
+    while (!model.get(draw).token_taken && edge_index < stop)
+      @(stepped);
+    if (!model.get(draw).token_taken)
+      fail("bench", $sformatf("token of draw %0d not taken within 20000 cycles", draw));
+  endtask
+
+  // Let the turn of draw D in, hold the next, and wait for the token out
+  task automatic overflow_turn(int draw);
+    ring.hold_turn_draw = draw + 1;
+    ring.hold_turn_until = '1;
+    wait_forwarded(draw);
+  endtask
+
+  task automatic expect_overflow(string label, logic [31:0] value, logic [3:0] bits);
+    if (value !== {28'd0, bits})
+      fail("interface: Register port (OVERFLOW)", $sformatf("%s: OVERFLOW reads %h, expected %h", label, value, bits));
+    else
+      note($sformatf("%s: OVERFLOW reads %h", label, value));
+  endtask
+
+  // Rules of one turn
+  // Die 1 with limits 256, 512, 1024 and the largest. Die 0 takes buffer 2
+  // past its limit in draw 0, and the dies before draw 1 bring buffer 3 to
+  // 0xffff_ffe8, so that draw 3's single dword ends at 2^32. The turns are
+  // let in one at a time, and after each the bits are read, compared with
+  // the table and cleared. "At limit" is a stream that starts at its limit.
+  //
+  //   draw  buffer 0       buffer 1       buffer 2   buffer 3         bits
+  //   0     empty          ends at limit  at limit   below            0100
+  //   1     below          at limit       empty      ends at limit    0010
+  //   2     ends at limit  empty          at limit   empty            0100
+  //   3     empty          empty          empty      at limit, 2^32   1000
+  //   4     at limit       empty          empty      empty            0001
+  //   5     empty          empty          empty      empty            0000
+  task automatic overflow_rules();
+    logic [31:0] value;
+    logic [3:0] expected[6] = '{4'b0100, 4'b0010, 4'b0100, 4'b1000, 4'b0001, 4'b0000};
+    note("overflow rules: six turns on die 1");
+    default_settings(32'hffff_fffc);
+    limits[0] = 32'd256;
+    limits[1] = 32'd512;
+    limits[2] = 32'd1024;
+    configure(1, 0);
+    sizes.empty_percent = 100;
+    sizes.set(0, {32'h3fff_fffc, 32'd2000, 32'd256, 32'd0});
+    sizes.set(2, {32'h3fff_fffc, 96'd0});
+    sizes.set(3, {32'h3fff_fffc, 96'd0});
+    sizes.set(4, {32'h3fff_fff0, 96'd0});
+    profile = base_profile(6);
+    profile.gap_percent = 0;
+    drive = new(seed * 13 + 5 + epoch, profile);
+    drive.add_draw(0, '{0, 64, 1, 1}, 4, 0);
+    drive.add_draw(1, '{63, 1, 0, 5}, 4, 0);
+    drive.add_draw(0, '{1, 0, 3, 0}, 4, 0);
+    drive.add_draw(1, '{0, 0, 0, 1}, 4, 0);
+    drive.add_draw(0, '{2, 0, 0, 0}, 4, 0);
+    drive.add_draw(1, '{0, 0, 0, 0}, 4, 0);
+    start_overflow_ring(1, 6, 0);
+    for (int d = 0; d < 6; d++) begin
+      overflow_turn(d);
+      read_overflow(value);
+      expect_overflow($sformatf("after the turn of draw %0d", d), value, expected[d]);
+      regs.write(REG_OVERFLOW, value);
+      read_overflow(value);
+    end
+    run_until_done(20000);
+    read_status();
+  endtask
+
+  // A read and a write at the edge that sets a bit
+  // Die 2 with every limit at 64 bytes. Draw 0 sets nothing, though buffer
+  // 2 ends at its limit, and gives the edges from the token taken to the
+  // output register loaded. Draw 1 sets bits 0 and 1, and a write of 1
+  // clears bit 0 alone. Draw 2 sets bit 2 at the edge that takes a read,
+  // which must return 0010. Draw 3 sets bits 0, 1 and 3 at the edge where
+  // a write of 1111 completes, which clears bit 2 alone.
+  task automatic overflow_meetings();
+    logic [31:0] value;
+    logic [7:0] neighbours[6] = '{8'h05, 8'h06, 8'h0c, 8'h24, 8'h44, 8'h84};
+    longint unsigned latency;
+    longint unsigned load_at;
+    note("overflow meetings: four turns on die 2");
+    default_settings(32'hffff_fffc);
+    for (int b = 0; b < 4; b++)
+      limits[b] = 32'd64;
+    configure(2, 0);
+    sizes.empty_percent = 100;
+    profile = base_profile(4);
+    profile.gap_percent = 0;
+    drive = new(seed * 13 + 5 + epoch, profile);
+    drive.add_draw(0, '{1, 1, 16, 1}, 4, 0);
+    drive.add_draw(1, '{17, 20, 0, 0}, 4, 0);
+    drive.add_draw(0, '{0, 0, 16, 1}, 4, 0);
+    drive.add_draw(1, '{1, 2, 0, 15}, 4, 0);
+    start_overflow_ring(2, 4, 0);
+    while (!model.is_closed(3))
+      @(stepped);
+
+    // Latency of a turn whose draw has closed
+    overflow_turn(0);
+    latency = model.get(0).load_edge - model.get(0).token_edge;
+    note($sformatf("output register loaded %0d core cycles after the token was taken", latency));
+    if (latency < 8)
+      fail("bench", $sformatf("load latency of %0d core cycles leaves no time to place a write", latency));
+    read_overflow(value);
+    expect_overflow("after the turn of draw 0", value, 4'b0000);
+
+    // Clear bit 0 while bit 1 stays set
+    overflow_turn(1);
+    read_overflow(value);
+    expect_overflow("after the turn of draw 1", value, 4'b0011);
+    regs.write(REG_OVERFLOW, 32'h1);
+    read_overflow(value);
+    expect_overflow("after a write of 0001", value, 4'b0010);
+
+    // Read taken at the edge that sets bit 2
+    ring.hold_turn_draw = 3;
+    wait_token_taken(2);
+    load_at = model.get(2).token_edge + latency;
+    while (edge_index + 8 < load_at)
+      @(stepped);
+    regs.read(REG_OVERFLOW);
+    wait_registers();
+    value = regs.last_read[REG_OVERFLOW];
+    if (regs.taken_edge != load_at || model.get(2).load_edge != load_at)
+      fail("bench", $sformatf("read taken at edge %0d and token of draw 2 loaded at edge %0d, planned %0d",
+                              regs.taken_edge, model.get(2).load_edge, load_at));
+    expect_overflow("read taken at the edge that sets bit 2", value, 4'b0010);
+    read_overflow(value);
+    expect_overflow("next read", value, 4'b0110);
+
+    // Write of 1111 completing at the edge that sets bits 0, 1 and 3
+    ring.hold_turn_draw = 4;
+    wait_token_taken(3);
+    load_at = model.get(3).token_edge + latency;
+    while (edge_index + 12 < load_at)
+      @(stepped);
+    regs.write(REG_OVERFLOW, 32'hf);
+    wait_registers();
+    if (regs.completed_edge != load_at || model.get(3).load_edge != load_at)
+      fail("bench", $sformatf("write completed at edge %0d and token of draw 3 loaded at edge %0d, planned %0d",
+                              regs.completed_edge, model.get(3).load_edge, load_at));
+    read_overflow(value);
+    expect_overflow("after a write of 1111 at the edge that sets bits 0, 1 and 3", value, 4'b1011);
+
+    // Unmapped words near 0x04, STATUS and bits 31:4 leave OVERFLOW alone
+    foreach (neighbours[k]) begin
+      regs.read(neighbours[k]);
+      regs.write(neighbours[k], 32'hffff_ffff);
+    end
+    regs.write(REG_STATUS, 32'hffff_ffff);
+    regs.write(REG_OVERFLOW, 32'hffff_fff0);
+    read_overflow(value);
+    expect_overflow("after writes of ones to other words and to bits 31:4", value, 4'b1011);
+    regs.write(REG_OVERFLOW, 32'hf);
+    read_overflow(value);
+    run_until_done(20000);
+    read_status();
+  endtask
+
+  // Lone resets in mid-traffic keep the bits, a full reset clears them
+  // Die 1 with limits 256 and 1056 on buffers 0 and 2. Draw 0 crosses 256
+  // and sets bit 0. Every draw brings 64 bytes to buffer 2, so draw 16
+  // crosses 1056 and sets bit 2, and every later draw sets it again. The
+  // token of draw 16 is taken in the last clk_qtr cycle before a lone qtr
+  // reset, which stops the turn before its output register is loaded. A
+  // read that waits through the reset must not see bit 2. The token of
+  // draw 17 waits at the port through another qtr reset after its bit was
+  // cleared, and sets the bit again when it is loaded again.
+  task automatic overflow_resets();
+    logic [31:0] value;
+    longint unsigned offer_at;
+    bench_random rng;
+    rng = new(seed * 53 + 17);
+    note("overflow resets: 24 draws on die 1");
+    default_settings(32'hffff_fffc);
+    limits[0] = 32'd256;
+    limits[2] = 32'd1056;
+    configure(1, 0);
+    sizes.empty_percent = 100;
+    profile = base_profile(24);
+    profile.gap_percent = 50;
+    drive = new(seed * 13 + 5 + epoch, profile);
+    drive.add_draw(0, '{80, 16, 16, 16}, 4, 0);
+    for (int d = 1; d < 24; d++) begin
+      int unsigned shape[4];
+      shape[0] = 0;
+      shape[1] = rng.range(16, 96);
+      shape[2] = 16;
+      shape[3] = rng.range(16, 96);
+      drive.add_draw(d % 2, shape, 4, 0);
+    end
+    start_overflow_ring(1, 24, 16);
+    wait_forwarded(0);
+    read_overflow(value);
+    expect_overflow("after the turn of draw 0", value, 4'b0001);
+
+    // Core reset alone while beats arrive
+    if (drive.done())
+      fail("bench", "every beat was taken before the core reset");
+    lone_reset(0, 1);
+    wait_steps(40);
+    read_overflow(value);
+    expect_overflow("after a lone core reset", value, 4'b0001);
+
+    // Half reset alone while lines are written
+    for (int k = 0; k < 2000 && model.board.outstanding(0) == 0; k++)
+      @(stepped);
+    if (model.board.outstanding(0) == 0)
+      fail("bench", "no line outstanding for the half reset");
+    lone_reset(1, 2);
+    wait_steps(40);
+    read_overflow(value);
+    expect_overflow("after a lone half reset", value, 4'b0001);
+
+    // Qtr reset alone with the token of draw 16 taken at its last edge
+    for (int k = 0; k < 20000 && !(ring.tok_position == 4 * 16 + 1 && !ring.tok_at_dut
+                                   && edge_index >= ring.tok_arrival + 16 && model.is_closed(16)); k++)
+      @(stepped);
+    wait_for_phase(0);
+    offer_at = edge_index + 5;
+    ring.hold_turn_until = offer_at;
+    to_reset_point();
+    set_reset_pin(2, 0);
+    repeat (reset_minimum(2))
+      @(posedge clk_core);
+    #(period_ns * 0.3);
+    regs.read(REG_OVERFLOW);
+    set_reset_pin(2, 1);
+    while (forbidden[2])
+      @(stepped);
+    wait_registers();
+    value = regs.last_read[REG_OVERFLOW];
+    expect_overflow($sformatf("read held through the qtr reset, taken at edge %0d", regs.taken_edge), value, 4'b0001);
+    if (model.get(16).token_edge != offer_at + 4)
+      fail("bench", $sformatf("token of draw 16 taken at edge %0d, planned %0d", model.get(16).token_edge, offer_at + 4));
+    wait_forwarded(16);
+    note($sformatf("qtr reset released at edge %0d, token of draw 16 taken at edge %0d and loaded at edge %0d",
+                   release_edge[2], model.get(16).token_edge, model.get(16).load_edge));
+    read_overflow(value);
+    expect_overflow("after a lone qtr reset and the turn of draw 16", value, 4'b0101);
+
+    // Qtr reset alone with the token of draw 17 waiting at the port
+    regs.write(REG_OVERFLOW, 32'h4);
+    tok_out_ready_percent = 0;
+    for (int k = 0; k < 20000 && !model.get(17).loaded; k++)
+      @(stepped);
+    read_overflow(value);
+    expect_overflow("with the token of draw 17 waiting at the port", value, 4'b0101);
+    regs.write(REG_OVERFLOW, 32'h4);
+    read_overflow(value);
+    lone_reset(2, 3);
+    tok_out_ready_percent = 100;
+    wait_forwarded(17);
+    note($sformatf("token of draw 17 loaded again at edge %0d", model.get(17).load_edge));
+    read_overflow(value);
+    expect_overflow("after a lone qtr reset with the token of draw 17 waiting", value, 4'b0101);
+
+    // Full reset while draws remain
+    wait_forwarded(18);
+    full_reset(1, 0);
+    read_overflow(value);
+    expect_overflow("after a full reset", value, 4'b0000);
+    read_status();
   endtask
 
   // Clamps here and upstream, order faults, early-sum mismatch
@@ -1596,6 +1929,7 @@ module sob_tb;
     int clamped_upstream;
     longint unsigned delta[4];
     logic [127:0] faulty;
+    logic [31:0] overflow_value;
 
     profile = base_profile(40);
     profile.stream_percent = 100;
@@ -1636,6 +1970,7 @@ module sob_tb;
       fail("bench", "a clamp case was not reached");
     read_status();
     clear_status(8'h06);
+    read_overflow(overflow_value);
 
     // An upstream die announces more than it adds: the early sum is wrong
     full_reset(2, 0);
@@ -1664,6 +1999,7 @@ module sob_tb;
     run_until_done(20000);
     model.status_must[ST_EARLY_MISMATCH] = 1;
     read_status();
+    read_overflow(overflow_value);
   endtask
 
   // Core reset alone in mid-traffic
@@ -1841,6 +2177,7 @@ module sob_tb;
     int die;
     int steps_of_32;
     int previous;
+    logic [31:0] overflow_value;
     rng = new(seed * 47 + 13);
     die = rng.range(0, 3);
     profile = base_profile(80);
@@ -1884,6 +2221,7 @@ module sob_tb;
       fail("bench", "no engine stepped 32 draws");
     check_idle_registers();
     read_status();
+    read_overflow(overflow_value);
 
     // Then bursts of odd-length streams from fixed seeds
     for (int k = 0; k < 6; k++)
@@ -1973,6 +2311,9 @@ module sob_tb;
     longint unsigned hold_ann_in;
     longint unsigned case_start;
     int idle_percent;
+    bit overflow_given;
+    logic [31:0] overflow_bits;
+    logic [31:0] overflow_value;
 
     file = $fopen(path, "r");
     if (file == 0) begin
@@ -1998,6 +2339,8 @@ module sob_tb;
     case_dwords = 0;
     expect_bits = 0;
     expect_early = 0;
+    overflow_given = 0;
+    overflow_bits = 0;
     default_settings(32'hffff_fffc);
     while ($fgets(line, file) != 0) begin
       int values[8];
@@ -2085,6 +2428,10 @@ module sob_tb;
         end
         "expect_status":
           count = $sscanf(line, "expect_status %h", expect_bits);
+        "expect_overflow": begin
+          count = $sscanf(line, "expect_overflow %h", overflow_bits);
+          overflow_given = count == 1;
+        end
         "expect_early": begin
           expect_early = 1;
           count = 1;
@@ -2242,6 +2589,9 @@ module sob_tb;
       if (expect_bits[k])
         model.status_must[k] = 1;
     read_status();
+    read_overflow(overflow_value);
+    if (overflow_given && overflow_value !== overflow_bits)
+      fail("bench", $sformatf("%s: OVERFLOW reads %h, the case gives %h", path, overflow_value, overflow_bits));
     if (expect_early) begin
       model.count_early_lines();
       if (model.lines_before_token == 0)
@@ -2285,9 +2635,11 @@ module sob_tb;
     profile = base_profile(8);
     profile.max_dwords = 48;
     traffic_for_resets(1, 8);
+    regs.read(REG_OVERFLOW);
     for (int domain = 0; domain < 3; domain++) begin
       wait_steps(150);
       lone_reset(domain, domain);
+      regs.read(REG_OVERFLOW);
     end
     run_until_done(20000);
     read_status();
@@ -2317,6 +2669,7 @@ module sob_tb;
       "late":       test_late();
       "align":      test_align();
       "registers":  test_registers();
+      "overflow":   test_overflow();
       "clamps":     test_clamps();
       "reset_core": test_reset_core();
       "reset_half": test_reset_half();
diff --git a/tb/sob_tb_base.sv b/tb/sob_tb_base.sv
index 7e67c08..7efc507 100644
--- a/tb/sob_tb_base.sv
+++ b/tb/sob_tb_base.sv
@@ -78,6 +78,8 @@ package sob_tb_base_pkg;
   localparam logic [7:0] REG_STATUS = 8'h01;
   localparam logic [7:0] REG_CREDIT = 8'h02;
   localparam logic [7:0] REG_INFO   = 8'h03;
+  // from release 1.3
+  localparam logic [7:0] REG_OVERFLOW = 8'h04;
   localparam logic [7:0] REG_BASE_LO = 8'h10;
   localparam logic [7:0] REG_BASE_HI = 8'h14;
   localparam logic [7:0] REG_LIMIT  = 8'h18;
diff --git a/tb/sob_tb_env.sv b/tb/sob_tb_env.sv
index 6ca9c4f..58c248c 100644
--- a/tb/sob_tb_env.sv
+++ b/tb/sob_tb_env.sv
@@ -528,6 +528,8 @@ package sob_tb_env_pkg;
     longint unsigned completed;
     longint unsigned first_ack_edge;
     bit watch_first;
+    longint unsigned taken_edge;
+    longint unsigned completed_edge;
 
     function void write(logic [7:0] address, logic [31:0] data);
       queue.push_back('{1'b1, address, data, 1'b1});
@@ -555,6 +557,7 @@ package sob_tb_env_pkg;
         busy = 0;
         req = 0;
         completed++;
+        completed_edge = now;
         finish_access(model);
         if (ack)
           fail("interface: Register port", "reg_ack high for two cycles");
@@ -567,6 +570,7 @@ package sob_tb_env_pkg;
         end else begin
           completing = 1;
           captured = rdata;
+          taken_edge = now;
           if (watch_first) begin
             first_ack_edge = now;
             watch_first = 0;
@@ -589,7 +593,7 @@ package sob_tb_env_pkg;
 
     function void finish_access(sob_model model);
       if (current.write) begin
-        model.reg_write(current.address, current.data);
+        model.reg_write(current.address, current.data, completed_edge);
         return;
       end
       last_read[current.address] = captured;
@@ -597,6 +601,8 @@ package sob_tb_env_pkg;
         return;
       if (current.address == REG_STATUS) begin
         model.check_status(captured);
+      end else if (current.address == REG_OVERFLOW) begin
+        model.check_overflow(captured, taken_edge);
       end else begin
         logic [31:0] value;
         logic [31:0] mask;
diff --git a/tests/cases/index.txt b/tests/cases/index.txt
index 44ae460..737ef34 100644
--- a/tests/cases/index.txt
+++ b/tests/cases/index.txt
@@ -28,3 +28,6 @@ core_reset_at_row_end.txt
 word_queue_full_at_shared_banks.txt
 early_sum_partial_after_mismatch.txt
 order_fault_after_next_lookup.txt
+overflow_limits_die3.txt
+overflow_sum_bit_32.txt
+overflow_lost_draw.txt
diff --git a/tests/cases/overflow_limits_die3.txt b/tests/cases/overflow_limits_die3.txt
new file mode 100644
index 0000000..2acacc1
--- /dev/null
+++ b/tests/cases/overflow_limits_die3.txt
@@ -0,0 +1,22 @@
+# OVERFLOW at the limits on die 3
+# Buffer 0 ends one dword past its limit of 256 bytes in draw 0 and sets
+# bit 0. Buffer 1 starts at 256 and ends exactly at its limit of 512, then
+# brings an empty stream to the limit in draw 1, so bit 1 stays clear. The
+# other dies bring buffer 2 to 0xffff_fe00 before draw 1, whose 128 dwords
+# end at 2^32, past the limit of 0xffff_ff00, so bit 2 is set only if the
+# sum has its 33rd bit. Buffer 3 stays below its limit.
+die 3
+limits 256 512 4294967040 4096
+other 0 0 128 805306368 0
+other 1 0 128 805306368 0
+other 2 0 0 805306368 0
+other 4 0 0 805306368 0
+other 5 0 0 805306368 0
+other 6 0 0 268434944 0
+draw 0 65 64 0 0 4 0
+draw 1 0 0 128 10 4 0
+expect_written 0 0 64
+expect_written 0 1 64
+expect_written 1 2 64
+expect_written 1 3 10
+expect_overflow 5
diff --git a/tests/cases/overflow_lost_draw.txt b/tests/cases/overflow_lost_draw.txt
new file mode 100644
index 0000000..4fffbf1
--- /dev/null
+++ b/tests/cases/overflow_lost_draw.txt
@@ -0,0 +1,16 @@
+# OVERFLOW from a draw lost at a core reset
+# Draw 0 brings 100 dwords to buffer 0, whose limit is 256 bytes. Its engine
+# stops after 32 dwords, below the limit, and the core domain is reset
+# alone. The other 68 dwords are counted and dropped, so the token still
+# carries 400 bytes, is clamped at 256, and sets bit 0 as it would have
+# without the reset.
+die 0
+limits 256 4294967292 4294967292 4294967292
+draw 0 100 0 0 0 4 0
+draw 1 0 8 8 8 4 0
+pause_draw 0 32
+reset_core_at 300
+expect_token 0 256 0 0 0
+expect_announce 0 400 0 0 0
+expect_status 40
+expect_overflow 1
diff --git a/tests/cases/overflow_sum_bit_32.txt b/tests/cases/overflow_sum_bit_32.txt
new file mode 100644
index 0000000..6b3d767
--- /dev/null
+++ b/tests/cases/overflow_sum_bit_32.txt
@@ -0,0 +1,19 @@
+# OVERFLOW from sums that pass 2^32
+# Every limit is 0xffff_ff00. The other dies bring all four buffers to
+# 0xffff_fe00 before draw 1 of die 2. Buffers 0 and 1 then end at 2^32 and
+# buffer 3 at 2^32 + 288, past the limit only in the 33-bit sum, while
+# buffer 2 ends exactly at the limit.
+die 2
+limits 4294967040 4294967040 4294967040 4294967040
+other 0 805306368 805306368 805306368 805306368
+other 1 805306368 805306368 805306368 805306368
+other 3 805306368 805306368 805306368 805306368
+other 4 805306368 805306368 805306368 805306368
+other 5 1073741312 1073741312 1073741312 1073741312
+draw 0 0 0 0 0 4 0
+draw 1 128 128 64 200 4 0
+expect_written 1 0 64
+expect_written 1 1 64
+expect_written 1 2 64
+expect_written 1 3 64
+expect_overflow b
