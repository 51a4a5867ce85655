// Drivers and models around the block

`timescale 1ns/1ps

package sob_tb_env_pkg;
  import sob_tb_base_pkg::*;
  import sob_ref_pkg::*;

  // Draw shapes
  class traffic_profile;
    int draws = 40;
    int engine1_percent = 50;
    int stream_percent = 80;
    int empty_draw_percent = 5;
    int min_dwords = 1;
    int max_dwords = 64;
    int granule_dwords = 1;
    int full_beat_percent = 70;
    int gap_percent = 10;
    int separate_last_percent = 20;
    int switch_percent = 30;
    int large_percent = 0;
    int large_max_dwords = 256;
    bit align_closes;
    bit close_parity;
    bit partial_ends;
    bit balance;
    bit nonempty;
  endclass

  // Draw planner and geometry engine drivers
  // Draws are handed out in ring order to the two engines under the step
  // rule (1 to 32 between an engine's draws), then cut into beats.
  class traffic;
    bench_random rng;
    traffic_profile profile;
    beat_t queue[2][$];
    int next_draw;
    int last_draw[2];
    bit valid[2];
    beat_t current[2];
    int engine_of[int];
    longint unsigned accepted[2];
    longint unsigned planned_beats[2];
    bit explicit;
    int gap_after[int];
    int gap_left[2];
    int pause_draw = -1;
    int pause_after_dwords;
    int dwords_sent[int];
    bit resume;

    function new(longint unsigned seed, traffic_profile shape);
      rng = new(seed);
      profile = shape;
      last_draw[0] = -1;
      last_draw[1] = -1;
    endfunction

    function int pick_engine(int draw);
      if (draw - last_draw[0] >= 32)
        return 0;
      if (draw - last_draw[1] >= 32)
        return 1;
      if (profile.balance)
        return planned_beats[1] < planned_beats[0] ? 1 : 0;
      return rng.chance(profile.engine1_percent) ? 1 : 0;
    endfunction

    function void plan_draw();
      int engine;
      int draw;
      int unsigned dwords[4];
      int left[4];
      int active;
      int buffer;
      bit empty;
      draw = next_draw;
      engine = pick_engine(draw);
      last_draw[engine] = draw;
      engine_of[draw] = engine;
      next_draw++;

      // Choose stream sizes
      active = 0;
      empty = rng.chance(profile.empty_draw_percent);
      for (int b = 0; b < 4; b++) begin
        dwords[b] = 0;
        if (rng.chance(profile.stream_percent))
          dwords[b] = profile.granule_dwords *
                      rng.range(profile.min_dwords / profile.granule_dwords,
                                (rng.chance(profile.large_percent) ? profile.large_max_dwords : profile.max_dwords)
                                / profile.granule_dwords);
        if (profile.partial_ends && dwords[b] != 0 && dwords[b] % 4 == 0)
          dwords[b] += rng.range(1, 3);
        if (empty)
          dwords[b] = 0;
      end
      if (profile.nonempty && dwords[0] + dwords[1] + dwords[2] + dwords[3] == 0)
        dwords[rng.range(0, 3)] = profile.min_dwords;
      for (int b = 0; b < 4; b++) begin
        left[b] = dwords[b];
        if (dwords[b] != 0)
          active++;
      end

      // Cut the streams into beats
      buffer = rng.range(0, 3);
      while (active > 0) begin
        beat_t beat;
        int count;
        if (left[buffer] == 0 || rng.chance(profile.switch_percent)) begin
          do
            buffer = (buffer + 1) % 4;
          while (left[buffer] == 0);
        end
        count = rng.chance(profile.full_beat_percent) ? 4 : rng.range(1, 4);
        if (profile.partial_ends && left[buffer] > 4)
          count = 4;
        if (count > left[buffer])
          count = left[buffer];
        beat.data = rng.word128();
        beat.dwords = 3'(count);
        beat.buffer = 2'(buffer);
        beat.draw = draw;
        beat.last = 0;
        left[buffer] -= count;
        if (left[buffer] == 0)
          active--;
        queue[engine].push_back(beat);
        planned_beats[engine]++;
      end

      // Close the draw
      if (queue[engine].size() == 0 || queue[engine][$].draw != draw
          || queue[engine][$].last || rng.chance(profile.separate_last_percent)) begin
        beat_t beat;
        beat.data = rng.word128();
        beat.dwords = 0;
        beat.buffer = 2'(rng.range(0, 3));
        beat.draw = draw;
        beat.last = 1;
        queue[engine].push_back(beat);
        planned_beats[engine]++;
      end else begin
        queue[engine][$].last = 1;
      end
    endfunction

    function void refill();
      if (explicit)
        return;
      while (next_draw < profile.draws && (queue[0].size() < 8 || queue[1].size() < 8))
        plan_draw();
    endfunction

    function void push_beat(int engine, int draw, int buffer, int beat_dwords, ref int left);
      beat_t beat;
      beat.data = rng.word128();
      beat.dwords = 3'(left < beat_dwords ? left : beat_dwords);
      beat.buffer = 2'(buffer);
      beat.draw = draw;
      beat.last = 0;
      left -= beat.dwords;
      queue[engine].push_back(beat);
    endfunction

    // A draw given in full: stream sizes in dwords, cut into beats of
    // `beat_dwords`, buffer after buffer or one beat per buffer in turn,
    // `last` on the final beat
    function void add_draw(int engine, int unsigned dwords[4], int beat_dwords, int gap_beats,
                           bit round_robin = 0);
      int draw;
      bit any;
      int left[4];
      draw = next_draw;
      next_draw++;
      explicit = 1;
      last_draw[engine] = draw;
      engine_of[draw] = engine;
      for (int b = 0; b < 4; b++)
        left[b] = dwords[b];
      any = left[0] + left[1] + left[2] + left[3] != 0;
      if (round_robin) begin
        while (left[0] + left[1] + left[2] + left[3] != 0)
          for (int b = 0; b < 4; b++)
            if (left[b] > 0)
              push_beat(engine, draw, b, beat_dwords, left[b]);
      end else begin
        for (int b = 0; b < 4; b++)
          while (left[b] > 0)
            push_beat(engine, draw, b, beat_dwords, left[b]);
      end
      if (!any) begin
        beat_t beat;
        beat.data = rng.word128();
        beat.dwords = 0;
        beat.buffer = 0;
        beat.draw = draw;
        beat.last = 1;
        queue[engine].push_back(beat);
      end else begin
        queue[engine][$].last = 1;
      end
      gap_after[draw] = gap_beats;
    endfunction

    function bit done();
      return (explicit || next_draw >= profile.draws) && queue[0].size() == 0 && queue[1].size() == 0
             && !valid[0] && !valid[1];
    endfunction

    // One core step: drives for the next edge, and the transfer there
    function void step(int engine, bit ready, longint unsigned next_edge, sob_model model,
                       output bit transfer);
      transfer = 0;
      refill();
      if (gap_left[engine] > 0) begin
        gap_left[engine]--;
      end else if (!valid[engine] && queue[engine].size() != 0) begin
        beat_t next;
        bit starts_draw;
        next = queue[engine][0];
        starts_draw = !model.is_started(next.draw);
        if (next.draw == pause_draw && !resume && dwords_sent.exists(next.draw)
            && dwords_sent[next.draw] >= pause_after_dwords) begin
          // hold the rest of the draw until the test resumes it
        end else if (profile.align_closes && starts_draw && next_edge % 4 != 2 * engine) begin
          // hold the start of a draw until its engine's phase
        end else if (profile.close_parity && next.last && next_edge % 2 != engine) begin
          // hold a last beat until its engine's parity
        end else if (!rng.chance(profile.gap_percent)) begin
          current[engine] = next;
          void'(queue[engine].pop_front());
          valid[engine] = 1;
        end
      end
      if (valid[engine] && ready) begin
        transfer = 1;
        accepted[engine]++;
        if (!dwords_sent.exists(current[engine].draw))
          dwords_sent[current[engine].draw] = 0;
        dwords_sent[current[engine].draw] += current[engine].dwords;
        if (current[engine].last && gap_after.exists(current[engine].draw))
          gap_left[engine] = gap_after[current[engine].draw];
      end
    endfunction

    function void retire(int engine);
      valid[engine] = 0;
    endfunction
  endclass

  // The other three dies and the adapter
  // Each other die closes its draw d a lag after this die started draw
  // d - ahead, forwards the token a fixed time after it has both the token
  // and its close, and announces after its close. The adapter hands
  // announcements to this die in ring-position order.
  class ring_model;
    bench_random rng;
    ring_sizes sizes;
    int die;
    logic [31:0] limit[4];
    int link_cycles = 8;
    int die_cycles = 8;
    int ann_link_cycles = 8;
    int ahead_draws = 0;
    int lag_cycles = 16;
    int lag_jitter = 8;
    longint unsigned start_cycle;
    longint unsigned hold_tokens_until;
    longint unsigned hold_announcements_until;
    longint unsigned hold_offer_until;
    longint unsigned tok_offered_edge;
    longint unsigned ann_offered_edge;
    int tok_order_fault_draw = -1;
    int ann_order_fault_position = -1;
    int end_position = -1;
    int hold_turn_draw = -1;
    longint unsigned hold_turn_until;
    int ann_wait_token_draw = -1;
    int tokens_taken_draw = -1;

    // this die's draw starts
    longint unsigned dut_start[int];
    int progress_upto = -1;
    longint unsigned progress_time[int];

    // other dies' closes
    longint unsigned close_time[int];

    // token
    int tok_position;
    logic [127:0] tok_offsets;
    longint unsigned tok_arrival;
    bit tok_at_dut;
    bit tok_valid;
    logic [4:0] tok_draw;

    // announcements
    int ann_position;
    bit ann_valid;
    logic [1:0] ann_die;
    logic [4:0] ann_draw;
    logic [127:0] ann_size;

    function new(longint unsigned seed, ring_sizes ring, int die_index, logic [31:0] limits[4]);
      rng = new(seed);
      sizes = ring;
      die = die_index;
      limit = limits;
      tok_position = 0;
      tok_offsets = '0;
      ann_position = die == 0 ? 1 : 0;
    endfunction

    function void start(longint unsigned now);
      start_cycle = now;
      tok_arrival = now;
    endfunction

    function void draw_started(int draw, longint unsigned now);
      if (!dut_start.exists(draw))
        dut_start[draw] = now;
      while (dut_start.exists(progress_upto + 1)) begin
        progress_upto++;
        progress_time[progress_upto] = now;
      end
    endfunction

    // Close time of another die's turn, once it can be known
    function bit closed_at(int position, output longint unsigned at);
      int draw;
      int reference_draw;
      longint unsigned earliest;
      at = 0;
      if (close_time.exists(position)) begin
        at = close_time[position];
        return 1;
      end
      draw = position / 4;
      reference_draw = draw - ahead_draws;
      if (reference_draw > progress_upto)
        return 0;
      earliest = reference_draw < 0 ? start_cycle : progress_time[reference_draw];
      earliest += lag_cycles + rng.range(0, lag_jitter);
      if (position >= 4 && position % 4 != die) begin
        longint unsigned previous;
        if (!closed_at(position - 4, previous))
          return 0;
        if (earliest <= previous)
          earliest = previous + 1;
      end
      close_time[position] = earliest;
      at = earliest;
      return 1;
    endfunction

    // One qtr step
    function void step(longint unsigned now, bit tok_ready, bit ann_ready,
                       output bit tok_transfer, output bit ann_transfer);
      tok_transfer = 0;
      ann_transfer = 0;

      // Move the token through the other dies, up to the end of the traffic
      while (!tok_at_dut && tok_position % 4 != die && (end_position < 0 || tok_position < end_position)) begin
        longint unsigned closed;
        logic [127:0] added;
        if (!closed_at(tok_position, closed))
          break;
        if (closed < tok_arrival)
          closed = tok_arrival;
        if (now < closed + die_cycles || now < hold_tokens_until)
          break;
        added = sizes.fwd(tok_position);
        for (int b = 0; b < 4; b++) begin
          longint unsigned sum;
          sum = longint'(tok_offsets[32*b +: 32]) + longint'(added[32*b +: 32]);
          tok_offsets[32*b +: 32] = sum < limit[b] ? sum[31:0] : limit[b];
        end
        tok_position++;
        tok_arrival = closed + die_cycles + link_cycles;
      end

      // Offer this die's token
      if (!tok_at_dut && !tok_valid && tok_position % 4 == die && now >= tok_arrival
          && (end_position < 0 || tok_position < end_position)
          && now >= hold_tokens_until && now >= hold_offer_until
          && (tok_position / 4 != hold_turn_draw || now >= hold_turn_until)) begin
        tok_valid = 1;
        tok_offered_edge = now;
        tok_draw = 5'(tok_position / 4);
        if (tok_position / 4 == tok_order_fault_draw)
          tok_draw = tok_draw + 5'd3;
      end
      if (tok_valid && tok_ready) begin
        tok_transfer = 1;
      end

      // Offer announcements in ring-position order
      if (!ann_valid && now >= hold_announcements_until && (end_position < 0 || ann_position < end_position)
          && (hold_turn_draw < 0 || ann_position < 4 * hold_turn_draw + die - 3 || now >= hold_turn_until)
          && tokens_taken_draw >= ann_wait_token_draw) begin
        longint unsigned closed;
        if (closed_at(ann_position, closed) && now >= closed + ann_link_cycles && now >= hold_offer_until) begin
          ann_valid = 1;
          ann_offered_edge = now;
          ann_die = 2'(ann_position % 4);
          ann_draw = 5'(ann_position / 4);
          ann_size = sizes.ann(ann_position);
          if (ann_position == ann_order_fault_position)
            ann_draw = ann_draw + 5'd1;
        end
      end
      if (ann_valid && ann_ready)
        ann_transfer = 1;
    endfunction

    function void token_taken();
      tok_valid = 0;
      tok_at_dut = 1;
      tokens_taken_draw = tok_position / 4;
    endfunction

    function void announcement_taken();
      ann_valid = 0;
      ann_position++;
      if (ann_position % 4 == die)
        ann_position++;
    endfunction

    // This die sent the token on
    function void dut_forwarded(logic [127:0] offsets, longint unsigned now);
      tok_offsets = offsets;
      tok_position++;
      tok_arrival = now + link_cycles;
      tok_at_dut = 0;
    endfunction
  endclass

  // Fabric: line writes against credits
  class fabric_model;
    bench_random rng;
    int pool = 32;
    int latency_min = 4;
    int latency_max = 12;
    int block_credits;
    longint unsigned returns[$];
    bit credit_drive;
    bit credit_sampled;
    bit running;
    int extra_credits;
    longint unsigned writes;
    longint unsigned hold_until;

    function new(longint unsigned seed);
      rng = new(seed);
    endfunction

    // Start after a full reset: the pool comes back as initial credits
    function void start(longint unsigned now);
      running = 1;
      block_credits = 0;
      returns.delete();
      credit_drive = 0;
      credit_sampled = 0;
      for (int k = 0; k < pool; k++)
        returns.push_back(now);
    endfunction

    function void stop();
      running = 0;
      hold_until = 0;
      block_credits = 0;
      returns.delete();
      credit_drive = 0;
      credit_sampled = 0;
    endfunction

    // One half step; returns 1 when a write is seen
    function bit step(longint unsigned now, bit valid);
      // credit driven last step was sampled at this edge
      if (credit_sampled) begin
        if (block_credits < CREDIT_MAX)
          block_credits++;
        credit_sampled = 0;
      end
      if (valid) begin
        writes++;
        if (block_credits == 0)
          fail("interface: Fabric credits", "line write without a credit");
        else
          block_credits--;
        returns.push_back(now + 2 * rng.range(latency_min, latency_max));
      end
      credit_drive = 0;
      if (running) begin
        if (extra_credits > 0) begin
          credit_drive = 1;
          extra_credits--;
        end else if (returns.size() != 0 && returns[0] <= now && now >= hold_until) begin
          credit_drive = 1;
          void'(returns.pop_front());
        end
      end
      credit_sampled = credit_drive;
      return valid;
    endfunction
  endclass

  // Register master
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          check;
  } reg_op_t;

  class register_master;
    reg_op_t queue[$];
    reg_op_t current;
    bit busy;
    bit req;
    bit taken_next;
    bit completing;
    logic [31:0] captured;
    logic [31:0] last_read[int];
    longint unsigned completed;
    longint unsigned first_ack_edge;
    bit watch_first;

    function void write(logic [7:0] address, logic [31:0] data);
      queue.push_back('{1'b1, address, data, 1'b1});
    endfunction

    function void read(logic [7:0] address, bit check = 1);
      queue.push_back('{1'b0, address, 32'd0, check});
    endfunction

    function bit idle();
      return queue.size() == 0 && !busy;
    endfunction

    // One qtr step
    // `blocked` is high while the qtr domain is in reset or quiescing after
    // this edge: the acknowledge is dropped there, and a request that was
    // in flight is presented again after the reset.
    function void step(longint unsigned now, bit ack, logic [31:0] rdata, bit blocked, sob_model model);
      if (!blocked && rdata !== 32'd0 && ack !== 1'b1)
        fail("interface: Register port", $sformatf("reg_rdata is %h while reg_ack is low", rdata));

      // Finish the access that completed at this edge
      if (completing) begin
        completing = 0;
        busy = 0;
        req = 0;
        completed++;
        finish_access(model);
        if (ack)
          fail("interface: Register port", "reg_ack high for two cycles");
      end else if (blocked) begin
        if (ack)
          fail("interface: Resets", "reg_ack high while the qtr domain is in reset");
      end else if (ack) begin
        if (!taken_next) begin
          fail("interface: Register port", "reg_ack without a request taken in the cycle before");
        end else begin
          completing = 1;
          captured = rdata;
          if (watch_first) begin
            first_ack_edge = now;
            watch_first = 0;
          end
        end
      end else if (taken_next) begin
        fail("interface: Register port", "request taken but not acknowledged in the next cycle");
      end
      taken_next = 0;

      // Present the next request
      if (!busy && !completing && queue.size() != 0) begin
        current = queue.pop_front();
        busy = 1;
        req = 1;
      end
      if (req && !completing && !ack && !blocked)
        taken_next = 1;
    endfunction

    function void finish_access(sob_model model);
      if (current.write) begin
        model.reg_write(current.address, current.data);
        return;
      end
      last_read[current.address] = captured;
      if (!current.check)
        return;
      if (current.address == REG_STATUS) begin
        model.check_status(captured);
      end else begin
        logic [31:0] value;
        logic [31:0] mask;
        model.reg_expect(current.address, value, mask);
        if ((captured & mask) !== (value & mask))
          fail("interface: Register port",
               $sformatf("read of register %h gives %h, expected %h under mask %h",
                         current.address, captured, value, mask));
      end
    endfunction
  endclass

  // Causes of a low capture ready
  typedef struct {
    longint unsigned edge_index;
    longint unsigned serial;
    int              draw;
    bit              last;
    bit              starts;
  } taken_beat_t;

  typedef struct {
    longint unsigned serial;
    longint unsigned pop_bound;
  } close_bound_t;

  typedef struct {
    int              draw;
    longint unsigned end_word;
    bit              closed;
  } chain_stream_t;

  typedef struct {
    longint unsigned step;
    int              engine;
    int              stretch;
    string           seen;
  } ready_pending_t;

  // Bounds of the causes, in core cycles and rows
  // A row count at or below 13 may hold a beat, since engine 1 takes a new
  // row only while more than 11 are free and the count is a cycle old. A
  // close waits at most for one operation in progress, one token read and
  // one close of the other engine, and is written in two cycles.
  localparam longint unsigned NEVER = 64'hffff_ffff_ffff_ffff;
  localparam int ROWS = 256;
  localparam int STORAGE_FREE_LIMIT = 13;
  localparam int SLOT_LAG = 24;
  localparam int CLOSE_WRITE_BOUND = 12;
  localparam int MEET_CYCLES = 4;
  localparam int BANK_WINDOW = 40;
  localparam int READ_BEFORE = 72;
  localparam int READ_AFTER = 64;
  localparam int RESET_LAG = 4;
  localparam int ENABLE_LAG = 12;

  // Capture ready monitor
  // Every cycle with a ready low needs one of the interface's causes, seen
  // from the ports. The bank queues depend on the drain's reads, which the
  // ports do not show, so a low ready that only they can explain is judged
  // 64 cycles later, once the line writes around it are known.
  class ready_monitor;
    int n_banks = 12;
    sob_model model;
    bit strict;
    string strict_label;

    // Beats and closes per engine
    taken_beat_t taken[2][$];
    close_bound_t closes[2][$];
    longint unsigned taken_count[2];
    bit open[2];

    // Chains: words placed, odd dword held, words certainly read
    longint unsigned chain_words[8];
    bit chain_held[8];
    longint unsigned chain_read[8];
    longint unsigned stream_start[int];
    chain_stream_t chain_streams[8][$];
    longint unsigned word_edge[int];
    longint unsigned meetings[$];
    longint unsigned lines[$];
    int log_seen;
    int written_max_draw;

    // Draw pointers
    int drained_next;
    int oldest_history[64];
    int free_history[8];

    // Ready stretches and judgments
    longint unsigned last_reset_step;
    longint unsigned last_disabled_step;
    bit was_low[2];
    int stretch[2];
    int failed_stretch[2];
    ready_pending_t pending[$];
    longint unsigned low_cycles[2];
    longint unsigned cause_cycles[6];

    function new();
      failed_stretch = '{-1, -1};
      stretch = '{0, 0};
    endfunction

    // A new epoch after a full reset
    function string summary();
      return $sformatf("%0d cycles in reset, %0d disabled, %0d at the slot rule, %0d with storage full, %0d at a third close, %0d with bank queues possibly full",
                       cause_cycles[0], cause_cycles[1], cause_cycles[2], cause_cycles[3], cause_cycles[4], cause_cycles[5]);
    endfunction

    function void start(sob_model epoch_model, longint unsigned now);
      flush(now, 1);
      model = epoch_model;
      for (int e = 0; e < 2; e++) begin
        taken[e].delete();
        closes[e].delete();
        taken_count[e] = 0;
        open[e] = 0;
        was_low[e] = 0;
      end
      clear_chains();
      lines.delete();
      log_seen = 0;
      written_max_draw = -1;
      drained_next = 0;
      foreach (oldest_history[k])
        oldest_history[k] = 0;
      foreach (free_history[k])
        free_history[k] = ROWS;
      last_reset_step = now;
      last_disabled_step = now;
    endfunction

    function void clear_chains();
      for (int c = 0; c < 8; c++) begin
        chain_words[c] = 0;
        chain_held[c] = 0;
        chain_read[c] = 0;
        chain_streams[c].delete();
      end
      stream_start.delete();
      word_edge.delete();
      meetings.delete();
    endfunction

    // A lone core reset clears storage and restarts every chain
    function void core_reset(longint unsigned now);
      clear_chains();
      last_reset_step = now;
    endfunction

    // Place one word of chain c at its bank and note a meeting with another
    // chain's word on that bank
    function void place_word(int c, longint unsigned edge_index);
      int bank;
      bank = int'((chain_words[c] + 2 * c) % n_banks);
      for (int other = 0; other < 8; other++)
        if (other != c && word_edge.exists(8 * bank + other)
            && edge_index <= word_edge[8 * bank + other] + MEET_CYCLES)
          if (meetings.size() == 0 || meetings[$] != edge_index)
            meetings.push_back(edge_index);
      word_edge[8 * bank + c] = edge_index;
      chain_words[c]++;
    endfunction

    // A beat taken at the port; `dropped` for beats of a lost draw
    function void beat_taken(int engine, beat_t beat, longint unsigned edge_index, bit dropped);
      taken_beat_t record;
      int c;
      int total;
      record.edge_index = edge_index;
      record.serial = taken_count[engine];
      record.draw = beat.draw;
      record.last = beat.last;
      record.starts = !open[engine];
      taken[engine].push_back(record);
      if (taken[engine].size() > 8)
        void'(taken[engine].pop_front());
      if (beat.last) begin
        closes[engine].push_back('{taken_count[engine], NEVER});
        if (closes[engine].size() > 8)
          void'(closes[engine].pop_front());
      end
      taken_count[engine]++;
      open[engine] = !beat.last;
      if (dropped)
        return;

      // Words of the beat, packed per chain
      c = 4 * engine + beat.buffer;
      if (beat.dwords != 0 && !stream_start.exists(4 * beat.draw + beat.buffer)) begin
        stream_start[4 * beat.draw + beat.buffer] = chain_words[c];
        chain_streams[c].push_back('{beat.draw, 0, 0});
      end
      total = beat.dwords + chain_held[c];
      for (int k = 0; k < total / 2 + ((beat.last && total % 2 == 1) ? 1 : 0); k++)
        place_word(c, edge_index);
      chain_held[c] = total % 2 == 1 && !beat.last;

      // A close pads the odd dword of every other chain of the engine
      if (beat.last)
        for (int b = 0; b < 4; b++) begin
          int chain;
          chain = 4 * engine + b;
          if (chain_held[chain]) begin
            place_word(chain, edge_index);
            chain_held[chain] = 0;
          end
          if (chain_streams[chain].size() != 0 && chain_streams[chain][$].draw == beat.draw) begin
            chain_streams[chain][$].end_word = chain_words[chain];
            chain_streams[chain][$].closed = 1;
          end
        end
    endfunction

    function void line_written(longint unsigned edge_index);
      lines.push_back(edge_index);
    endfunction

    // Words certainly read, from the lines matched so far
    function void follow_reads();
      while (log_seen < model.board.log.size()) begin
        write_log_t entry;
        string stream;
        entry = model.board.log[log_seen];
        log_seen++;
        if (entry.draw > written_max_draw)
          written_max_draw = entry.draw;

        // The drain takes draws in order, so every older stream was read
        for (int c = 0; c < 8; c++)
          while (chain_streams[c].size() != 0 && chain_streams[c][0].draw < entry.draw
                 && chain_streams[c][0].closed) begin
            if (chain_streams[c][0].end_word > chain_read[c])
              chain_read[c] = chain_streams[c][0].end_word;
            void'(chain_streams[c].pop_front());
          end

        // Words of this stream up to its highest dword written
        stream = $sformatf("%0d/%0d", entry.draw, entry.buffer);
        if (stream_start.exists(4 * entry.draw + entry.buffer) && model.board.written.exists(stream)
            && model.draws.exists(entry.draw) && model.draws[entry.draw].engine >= 0) begin
          int c;
          longint unsigned upto;
          c = 4 * model.draws[entry.draw].engine + entry.buffer;
          upto = stream_start[4 * entry.draw + entry.buffer] + (model.board.written[stream] + 1) / 2;
          if (upto > chain_read[c])
            chain_read[c] = upto;
        end
      end
    endfunction

    // Rows in use, at most: each chain holds the rows from its oldest word
    // not certainly read to its newest word placed
    function int rows_free_at_least();
      int used;
      used = 0;
      for (int c = 0; c < 8; c++) begin
        longint unsigned write_row;
        longint unsigned read_row;
        write_row = chain_words[c] == 0 ? 0 : (chain_words[c] - 1) / n_banks;
        read_row = chain_read[c] / n_banks;
        if (read_row > write_row)
          read_row = write_row;
        used += int'(write_row - read_row + 1);
      end
      return ROWS - used;
    endfunction

    // Oldest draw in use: not yet announced, forwarded or drained
    function bit drained(int draw);
      draw_record record;
      if (!model.draws.exists(draw))
        return 0;
      record = model.draws[draw];
      if (!record.closed)
        return 0;
      if (record.lost || written_max_draw > draw)
        return 1;
      if (!record.offset_known)
        return 0;
      for (int b = 0; b < 4; b++) begin
        longint unsigned expected;
        string stream;
        expected = record.kept[b];
        if (record.offset[b] + 4 * expected > model.limit[b])
          return 0;
        stream = $sformatf("%0d/%0d", draw, b);
        if (expected != 0 && (!model.board.written.exists(stream) || model.board.written[stream] < expected))
          return 0;
      end
      return 1;
    endfunction

    function int oldest_now();
      int oldest;
      while (drained(drained_next))
        drained_next++;
      oldest = drained_next;
      if (model.ann_next < oldest)
        oldest = model.ann_next;
      if (model.tok_next < oldest)
        oldest = model.tok_next;
      return oldest;
    endfunction

    // Latest time at which a close may still be written, from the edges by
    // which the ready showed it popped; a close takes at most
    // CLOSE_WRITE_BOUND cycles once it is the engine's oldest
    function longint unsigned close_done_bound(int engine, int index);
      longint unsigned done;
      done = 0;
      for (int k = 0; k <= index; k++) begin
        longint unsigned start;
        if (closes[engine][k].pop_bound == NEVER)
          return NEVER;
        start = closes[engine][k].pop_bound + 1;
        if (done + 1 > start)
          start = done + 1;
        done = start + CLOSE_WRITE_BOUND;
      end
      return done;
    endfunction

    function bit any_between(ref longint unsigned times[$], input longint unsigned low, input longint unsigned high);
      foreach (times[k])
        if (times[k] >= low && times[k] <= high)
          return 1;
      return 0;
    endfunction

    function longint unsigned earlier(longint unsigned now, int cycles);
      return now > cycles ? now - cycles : 0;
    endfunction

    // One step: ready as it stands after edge `now`
    function void observe(longint unsigned now, bit ready[2], bit core_blocked);
      int oldest;
      int free_rows;
      int free_least;
      follow_reads();
      oldest = oldest_now();
      oldest_history[now % 64] = oldest;
      free_rows = rows_free_at_least();
      free_history[now % 8] = free_rows;
      free_least = free_rows;
      foreach (free_history[k])
        if (free_history[k] < free_least)
          free_least = free_history[k];
      if (core_blocked)
        last_reset_step = now;
      if (!model.enabled)
        last_disabled_step = now;

      for (int e = 0; e < 2; e++) begin
        // A high ready shows every beat but the newest out of the skid
        if (ready[e])
          foreach (closes[e][k])
            if (closes[e][k].serial + 1 < taken_count[e] && closes[e][k].pop_bound > now)
              closes[e][k].pop_bound = now;

        if (!ready[e]) begin
          string seen;
          bit cause;
          if (!was_low[e])
            stretch[e]++;
          low_cycles[e]++;
          cause = causes(e, now, oldest, free_least, seen);
          if (strict && failed_stretch[e] != stretch[e]) begin
            failed_stretch[e] = stretch[e];
            if (!cause)
              seen = {"no listed condition (", seen, $sformatf("), bank words meeting %s, a line written in the last %0d cycles %s",
                      any_between(meetings, earlier(now, BANK_WINDOW), now) ? "yes" : "no", READ_BEFORE,
                      any_between(lines, earlier(now, READ_BEFORE), now) ? "yes" : "no")};
            fail("interface: Throughput", $sformatf("cap%0d_ready low %s; the bench sees %s", e, strict_label, seen));
          end else if (!cause) begin
            pending.push_back('{now, e, stretch[e], seen});
          end
        end
        was_low[e] = !ready[e];
      end
      flush(now, 0);
    endfunction

    // Causes that the bench can judge at once
    function bit causes(int e, longint unsigned now, int oldest, int free_least, output string seen);
      taken_beat_t head;
      int lagged;
      if (now <= last_reset_step + RESET_LAG) begin
        seen = "the core domain in reset or quiescing";
        cause_cycles[0]++;
        return 1;
      end
      if (now <= last_disabled_step + ENABLE_LAG) begin
        seen = "the block disabled";
        cause_cycles[1]++;
        return 1;
      end
      if (taken[e].size() < 2) begin
        seen = $sformatf("fewer than two beats taken on engine %0d", e);
        return 0;
      end
      head = taken[e][$ - 1];

      // Slot of the head beat
      lagged = oldest_history[(now - SLOT_LAG) % 64];
      if (now < SLOT_LAG)
        lagged = 0;
      if (head.starts && head.draw - lagged >= 32) begin
        seen = $sformatf("draw %0d starting 32 or more past the oldest draw in use (%0d)", head.draw, lagged);
        cause_cycles[2]++;
        return 1;
      end

      // Storage
      if (free_least <= STORAGE_FREE_LIMIT) begin
        seen = $sformatf("storage with at most %0d rows free", free_least);
        cause_cycles[3]++;
        return 1;
      end

      // Count table: a third close behind two pending ones
      if (head.last) begin
        int index;
        index = -1;
        foreach (closes[e][k])
          if (closes[e][k].serial < head.serial)
            index = k;
        if (index >= 1 && close_done_bound(e, index - 1) + 2 >= now) begin
          seen = $sformatf("the close of draw %0d behind two pending closes", head.draw);
          cause_cycles[4]++;
          return 1;
        end
      end

      seen = $sformatf("head beat of draw %0d", head.draw);
      if (head.starts)
        seen = {seen, " (its first)"};
      if (head.last)
        seen = {seen, " (its last)"};
      seen = {seen, $sformatf(", oldest draw in use %0d, at least %0d rows free", lagged, free_least)};
      return 0;
    endfunction

    // Judge the bank cause once the line writes after the low cycle are known
    function void flush(longint unsigned now, bit all);
      while (pending.size() != 0 && (all || pending[0].step + READ_AFTER <= now)) begin
        ready_pending_t item;
        bit meeting;
        bit reading;
        item = pending.pop_front();
        meeting = any_between(meetings, earlier(item.step, BANK_WINDOW), item.step);
        reading = any_between(lines, earlier(item.step, READ_BEFORE), item.step + READ_AFTER);
        if (meeting || reading) begin
          cause_cycles[5]++;
        end else if (failed_stretch[item.engine] != item.stretch) begin
          failed_stretch[item.engine] = item.stretch;
          fail("interface: Capture",
               $sformatf("cap%0d_ready low at cycle %0d with no listed condition: %s, no two words on one bank within %0d cycles of each other since cycle %0d, no line write from cycle %0d to %0d",
                         item.engine, item.step, item.seen, MEET_CYCLES, earlier(item.step, BANK_WINDOW),
                         earlier(item.step, READ_BEFORE), item.step + READ_AFTER));
        end
      end

      // Keep only the times that later judgments can still ask for
      while (meetings.size() != 0 && meetings[0] + 400 < now)
        void'(meetings.pop_front());
      while (lines.size() != 0 && lines[0] + 400 < now)
        void'(lines.pop_front());
    endfunction
  endclass

endpackage
