// Reference model and scoreboard

`timescale 1ns/1ps

package sob_ref_pkg;
  import sob_tb_base_pkg::*;

  // Sizes of the other dies' turns
  // Sizes are drawn in ring-position order whatever order they are asked
  // for, so a seed always gives the same ring. A position may also be set
  // by hand, and its announcement may differ from what its die adds to the
  // token (a faulty die).
  class ring_sizes;
    bench_random rng;
    int die;
    int unsigned min_bytes = 0;
    int unsigned max_bytes = 1024;
    int unsigned granule_bytes = 4;
    int unsigned empty_percent = 20;
    logic [127:0] forwarded[int];
    logic [127:0] announced[int];
    int drawn_up_to = -1;

    function new(longint unsigned seed, int die_index);
      rng = new(seed);
      die = die_index;
    endfunction

    function logic [127:0] draw_sizes();
      logic [127:0] sizes;
      for (int b = 0; b < 4; b++) begin
        int unsigned granules;
        granules = rng.range(min_bytes / granule_bytes, max_bytes / granule_bytes);
        sizes[32*b +: 32] = rng.chance(empty_percent) ? 32'd0 : granules * granule_bytes;
      end
      return sizes;
    endfunction

    function void fill_to(int position);
      while (drawn_up_to < position) begin
        drawn_up_to++;
        if (drawn_up_to % 4 != die && !forwarded.exists(drawn_up_to)) begin
          forwarded[drawn_up_to] = draw_sizes();
          announced[drawn_up_to] = forwarded[drawn_up_to];
        end
      end
    endfunction

    function logic [127:0] fwd(int position);
      fill_to(position);
      return forwarded[position];
    endfunction

    function logic [127:0] ann(int position);
      fill_to(position);
      return announced[position];
    endfunction

    function void set(int position, logic [127:0] sizes);
      forwarded[position] = sizes;
      announced[position] = sizes;
    endfunction

    function void set_announced(int position, logic [127:0] sizes);
      fill_to(position);
      announced[position] = sizes;
    endfunction
  endclass

  // One expected dword at the fabric
  typedef struct {
    int              draw;
    int              buffer;
    int              index;
    logic [31:0]     data;
    bit              optional;
    bit              has_partner;
    longint unsigned partner;
  } expect_t;

  // One matched line write, for the order rules
  typedef struct {
    longint unsigned seq;
    longint unsigned edge_index;
    int              draw;
    int              buffer;
    longint unsigned line;
    int              dwords;
  } write_log_t;

  // One line write still waiting for its dwords to be expected
  typedef struct {
    longint unsigned seq;
    longint unsigned edge_index;
    longint unsigned line;
    logic [511:0]    data;
    logic [15:0]     enables;
  } pending_write_t;

  typedef class sob_model;

  // Scoreboard of fabric writes
  class scoreboard;
    sob_model owner;
    string name;
    expect_t expected[longint unsigned];
    pending_write_t pending[$];
    write_log_t log[$];
    longint unsigned seq;
    longint unsigned writes;
    longint unsigned dwords_matched;
    int unsigned defer_limit = 6000;
    int unsigned written[string];

    function new(string label);
      name = label;
    endfunction

    function void add(longint unsigned key, expect_t entry);
      // A lost draw announced with size zero gives its range to the next turn
      if (expected.exists(key)) begin
        expect_t held;
        held = expected[key];
        if (held.optional && held.draw != entry.draw)
          expected.delete(key);
      end
      if (expected.exists(key)) begin
        fail("bench", $sformatf("%s: two expected dwords at byte address %h (draws %0d and %0d)",
                                name, key << 2, expected[key].draw, entry.draw));
        return;
      end
      expected[key] = entry;
    endfunction

    function void make_optional_draw(int draw);
      foreach (expected[key])
        if (expected[key].draw == draw)
          expected[key].optional = 1;
    endfunction

    function void make_all_optional();
      foreach (expected[key])
        expected[key].optional = 1;
    endfunction

    // Try to match one write; returns 0 when some dword is not expected yet
    function bit try_match(pending_write_t write, bit final_try);
      int draw;
      int buffer;
      bit first;
      first = 1;
      draw = -1;
      buffer = -1;
      for (int k = 0; k < 16; k++) begin
        if (write.enables[k]) begin
          longint unsigned key;
          key = (write.line << 4) | k;
          if (!expected.exists(key)) begin
            if (final_try)
              fail("interface: Where the data goes",
                   $sformatf("%s: line %h dword %0d written at edge %0d was never expected (data %h%s)",
                             name, write.line, k, write.edge_index, write.data[32*k +: 32],
                             owner == null ? "" : owner.locate(key)));
            if (final_try)
              continue;
            return 0;
          end
          if (first) begin
            draw = expected[key].draw;
            buffer = expected[key].buffer;
            first = 0;
          end
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (write.enables[k]) begin
          longint unsigned key;
          expect_t entry;
          key = (write.line << 4) | k;
          if (!expected.exists(key))
            continue;
          entry = expected[key];
          if (entry.draw != draw || entry.buffer != buffer)
            fail("interface: Where the data goes",
                 $sformatf("%s: line %h at edge %0d mixes draw %0d buffer %0d with draw %0d buffer %0d",
                           name, write.line, write.edge_index, draw, buffer, entry.draw, entry.buffer));
          if (write.data[32*k +: 32] !== entry.data)
            fail("interface: Where the data goes",
                 $sformatf("%s: line %h dword %0d (draw %0d buffer %0d dword %0d) is %h, expected %h",
                           name, write.line, k, entry.draw, entry.buffer, entry.index,
                           write.data[32*k +: 32], entry.data));
          expected.delete(key);
          if (entry.has_partner)
            expected.delete(entry.partner);
          dwords_matched++;
          if (!written.exists($sformatf("%0d/%0d", entry.draw, entry.buffer)))
            written[$sformatf("%0d/%0d", entry.draw, entry.buffer)] = 0;
          written[$sformatf("%0d/%0d", entry.draw, entry.buffer)]++;
        end
      end
      if (draw >= 0)
        log.push_back('{write.seq, write.edge_index, draw, buffer, write.line, $countones(write.enables)});
      return 1;
    endfunction

    function void line_write(longint unsigned line, logic [511:0] data, logic [15:0] enables,
                             longint unsigned edge_index);
      pending_write_t write;
      writes++;
      write = '{seq, edge_index, line, data, enables};
      seq++;
      if (enables == 0) begin
        fail("interface: Fabric port", $sformatf("%s: write of line %h with no dword enabled", name, line));
        return;
      end
      if (!try_match(write, 0))
        pending.push_back(write);
    endfunction

    // Retry writes that came before their dwords were expected
    function void retry(bit final_try);
      pending_write_t keep[$];
      foreach (pending[i]) begin
        if (!try_match(pending[i], final_try || (cycle > pending[i].edge_index + defer_limit)))
          keep.push_back(pending[i]);
      end
      pending = keep;
    endfunction

    function int unsigned outstanding(bit count_optional);
      int unsigned total;
      total = 0;
      foreach (expected[key])
        if (count_optional || !expected[key].optional)
          total++;
      return total;
    endfunction

    // Order rules: ascending lines in a stream, draw order
    function void check_order();
      write_log_t by_seq[$];
      longint unsigned last_line[string];
      int max_draw;
      longint unsigned max_draw_edge;
      by_seq = log;
      by_seq.sort() with (item.seq);
      max_draw = -1;
      foreach (by_seq[i]) begin
        string stream;
        stream = $sformatf("%0d/%0d", by_seq[i].draw, by_seq[i].buffer);
        if (last_line.exists(stream) && by_seq[i].line <= last_line[stream])
          fail("interface: Where the data goes (ascending lines)",
               $sformatf("%s: draw %0d buffer %0d writes line %h at edge %0d after line %h",
                         name, by_seq[i].draw, by_seq[i].buffer, by_seq[i].line,
                         by_seq[i].edge_index, last_line[stream]));
        last_line[stream] = by_seq[i].line;
        if (by_seq[i].draw < max_draw)
          fail("interface: Where the data goes (draw order)",
               $sformatf("%s: a line of draw %0d at edge %0d follows a line of draw %0d at edge %0d",
                         name, by_seq[i].draw, by_seq[i].edge_index, max_draw, max_draw_edge));
        if (by_seq[i].draw > max_draw) begin
          max_draw = by_seq[i].draw;
          max_draw_edge = by_seq[i].edge_index;
        end
      end
    endfunction

    function void report_missing(int limit_lines);
      int shown;
      shown = 0;
      foreach (expected[key]) begin
        if (!expected[key].optional) begin
          if (shown < limit_lines)
            fail("interface: Where the data goes",
                 $sformatf("%s: draw %0d buffer %0d dword %0d (byte address %h) was never written",
                           name, expected[key].draw, expected[key].buffer, expected[key].index, key << 2));
          shown++;
        end
      end
      if (shown > limit_lines)
        note($sformatf("%s: %0d more dwords were never written", name, shown - limit_lines));
    endfunction
  endclass

  // One draw of this die
  class draw_record;
    int number;
    int engine = -1;
    bit started;
    bit closed;
    longint unsigned first_edge;
    longint unsigned close_edge;
    int unsigned dwords[4];
    logic [31:0] stream[4][$];
    bit offset_known;
    longint unsigned offset[4];
    bit has_alternate;
    longint unsigned alternate[4];
    bit lost;
    bit drop_rest;
    int kept[4];
    bit announced;
    bit forwarded;
    bit token_taken;
    longint unsigned token_edge;
    logic [127:0] token_in;
    logic [127:0] token_out;
    logic [127:0] announced_sizes;

    function new(int draw_number);
      number = draw_number;
    endfunction

    function logic [127:0] byte_sizes();
      logic [127:0] sizes;
      for (int b = 0; b < 4; b++)
        sizes[32*b +: 32] = 32'(4 * dwords[b]);
      return sizes;
    endfunction
  endclass

  // Reference model of one die at its ports
  class sob_model;
    string name;
    int die;
    bit enabled;
    logic [39:0] base[4];
    logic [31:0] limit[4];
    logic [7:0] status_must;
    logic [7:0] status_may;
    ring_sizes sizes;
    scoreboard board;
    draw_record draws[int];
    int u_position;
    longint unsigned u_sum[4];
    int ann_next;
    int tok_next;
    int closed_prefix;
    int planned_draws = -1;
    longint unsigned dropped_dwords;
    longint unsigned lines_before_token;

    function new(string label, ring_sizes ring);
      name = label;
      sizes = ring;
      board = new(label);
      board.owner = this;
      for (int b = 0; b < 4; b++) begin
        base[b] = '0;
        limit[b] = '0;
        u_sum[b] = 0;
      end
      status_must = '0;
      status_may = '0;
    endfunction

    function bit is_started(int draw);
      if (!draws.exists(draw))
        return 0;
      return draws[draw].started;
    endfunction

    function bit is_closed(int draw);
      if (!draws.exists(draw))
        return 0;
      return draws[draw].closed;
    endfunction

    function draw_record get(int draw);
      if (!draws.exists(draw))
        draws[draw] = new(draw);
      return draws[draw];
    endfunction

    // Registers
    function void reg_write(logic [7:0] address, logic [31:0] data);
      if (address == REG_CTRL) begin
        if (enabled && data[2:1] != 2'(die)) begin
          status_must[ST_CFG_REFUSED] = 1;
          return;
        end
        if (!enabled) begin
          die = data[2:1];
          if (sizes != null)
            sizes.die = die;
        end
        enabled = data[0];
      end else if (address == REG_STATUS) begin
        status_must &= ~data[7:0];
      end else if (address >= REG_BASE_LO && address < REG_BASE_LO + 12) begin
        int b;
        b = address[1:0];
        if (enabled) begin
          status_must[ST_CFG_REFUSED] = 1;
          return;
        end
        if (address < REG_BASE_HI)
          base[b][31:6] = data[31:6];
        else if (address < REG_LIMIT)
          base[b][39:32] = data[7:0];
        else
          limit[b] = {data[31:2], 2'b00};
      end
    endfunction

    // Expected read value and the bits that are compared
    function void reg_expect(logic [7:0] address, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      if (address == REG_CTRL) begin
        value = {29'd0, 2'(die), enabled};
        mask = 32'h7;
      end else if (address == REG_STATUS) begin
        value = {24'd0, status_must};
        mask = {24'hff_ffff, ~status_may};
      end else if (address == REG_CREDIT || address == REG_INFO) begin
        mask = '0;
      end else if (address >= REG_BASE_LO && address < REG_BASE_LO + 4) begin
        value = {base[address[1:0]][31:6], 6'd0};
      end else if (address >= REG_BASE_HI && address < REG_BASE_HI + 4) begin
        value = {24'd0, base[address[1:0]][39:32]};
        mask = 32'hff;
      end else if (address >= REG_LIMIT && address < REG_LIMIT + 4) begin
        value = limit[address[1:0]];
      end
    endfunction

    // Prefix sums of the ring
    // u_sum holds the unclamped byte offset at ring position u_position.
    // The offset of each of this die's turns is fixed as the walk reaches
    // it, and the walk stops at this die's first draw that is still open.
    function void advance();
      forever begin
        int draw;
        draw = u_position / 4;
        if (u_position % 4 == die) begin
          draw_record record;
          if (planned_draws >= 0 && draw >= planned_draws)
            return;
          record = get(draw);
          if (!record.offset_known)
            set_offset(record);
          if (!record.closed)
            return;
          for (int b = 0; b < 4; b++)
            u_sum[b] += 4 * longint'(record.dwords[b]);
        end else begin
          logic [127:0] other;
          other = sizes.fwd(u_position);
          for (int b = 0; b < 4; b++)
            u_sum[b] += other[32*b +: 32];
        end
        u_position++;
      end
    endfunction

    function void set_offset(draw_record record);
      for (int b = 0; b < 4; b++)
        record.offset[b] = u_sum[b] < limit[b] ? u_sum[b] : limit[b];
      record.offset_known = 1;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < record.kept[b]; i++)
          expect_dword(record, b, i);
      board.retry(0);
    endfunction

    // An upstream die that announced other sizes than it forwarded leaves
    // two places for this die's stream; either is accepted, once.
    function void set_alternate(int draw, longint unsigned delta[4]);
      draw_record record;
      record = get(draw);
      record.has_alternate = 1;
      for (int b = 0; b < 4; b++)
        record.alternate[b] = delta[b];
    endfunction

    function void expect_dword(draw_record record, int b, int i);
      longint unsigned byte_offset;
      longint unsigned key;
      longint unsigned alt_offset;
      expect_t entry;
      byte_offset = record.offset[b] + 4 * longint'(i);
      entry.draw = record.number;
      entry.buffer = b;
      entry.index = i;
      entry.data = record.stream[b][i];
      entry.optional = record.lost;
      entry.has_partner = 0;
      entry.partner = 0;
      key = (40'(base[b]) + byte_offset) >> 2;
      if (record.has_alternate && record.alternate[b] != 0) begin
        alt_offset = byte_offset + record.alternate[b];
        if (alt_offset < limit[b]) begin
          expect_t other;
          longint unsigned other_key;
          other = entry;
          other_key = (40'(base[b]) + alt_offset) >> 2;
          if (byte_offset < limit[b]) begin
            other.has_partner = 1;
            other.partner = key;
            entry.has_partner = 1;
            entry.partner = other_key;
          end else begin
            other.optional = 1;
          end
          board.add(other_key, other);
        end
      end
      if (byte_offset < limit[b])
        board.add(key, entry);
    endfunction

    // Capture
    function void beat_accepted(int engine, beat_t beat, longint unsigned edge_index, bit core_in_reset);
      draw_record record;
      record = get(beat.draw);
      if (!record.started) begin
        record.started = 1;
        record.engine = engine;
        record.first_edge = edge_index;
      end else if (record.engine != engine) begin
        fail("bench", $sformatf("draw %0d sent on both engines", beat.draw));
      end
      if (record.closed)
        fail("bench", $sformatf("draw %0d has a beat after its last", beat.draw));
      for (int k = 0; k < beat.dwords; k++) begin
        int i;
        i = record.stream[beat.buffer].size();
        record.stream[beat.buffer].push_back(beat.data[32*k +: 32]);
        record.dwords[beat.buffer]++;
        if (record.drop_rest) begin
          dropped_dwords++;
          status_must[ST_CORE_LOSS] = 1;
        end else begin
          record.kept[beat.buffer]++;
          if (record.offset_known)
            expect_dword(record, beat.buffer, i);
        end
      end
      if (beat.last) begin
        record.closed = 1;
        record.close_edge = edge_index;
        while (is_closed(closed_prefix))
          closed_prefix++;
        advance();
      end
      if (record.offset_known)
        board.retry(0);
    endfunction

    // Token of this die's turn taken from the ring
    function void token_taken(logic [4:0] slot, logic [127:0] offsets, longint unsigned edge_index,
                              bit order_fault);
      draw_record record;
      record = get(tok_next);
      if (slot != 5'(tok_next)) begin
        if (!order_fault)
          fail("bench", $sformatf("ring sent slot %0d for draw %0d", slot, tok_next));
        status_must[ST_TOK_ORDER] = 1;
      end
      record.token_taken = 1;
      record.token_edge = edge_index;
      record.token_in = offsets;
      if (record.offset_known && !record.has_alternate)
        for (int b = 0; b < 4; b++)
          if (offsets[32*b +: 32] != record.offset[b][31:0])
            fail("bench", $sformatf("ring offset %h for draw %0d buffer %0d, prefix sum gives %h",
                                    offsets[32*b +: 32], tok_next, b, record.offset[b]));
    endfunction

    // Token sent on by this die
    function void token_forwarded(logic [4:0] slot, logic [127:0] offsets, longint unsigned rise_edge);
      draw_record record;
      int draw;
      logic [127:0] want;
      draw = tok_next;
      record = get(draw);
      if (!record.token_taken) begin
        fail("interface: Tokens and announcements",
             $sformatf("token out for draw %0d before this die took that turn's token", draw));
        return;
      end
      if (!record.closed || record.close_edge >= rise_edge)
        fail("interface: Tokens and announcements",
             $sformatf("token of draw %0d sent at edge %0d before the draw closed", draw, rise_edge));
      if (slot != 5'(die == 3 ? draw + 1 : draw))
        fail("interface: Tokens and announcements",
             $sformatf("token out of draw %0d carries slot %0d", draw, slot));
      for (int b = 0; b < 4; b++) begin
        longint unsigned sum;
        sum = longint'(record.token_in[32*b +: 32]) + 4 * longint'(record.dwords[b]);
        want[32*b +: 32] = sum < limit[b] ? sum[31:0] : limit[b];
      end
      if (offsets !== want)
        fail("interface: Tokens and announcements",
             $sformatf("token out of draw %0d is %h, expected %h (in %h)", draw, offsets, want, record.token_in));
      record.forwarded = 1;
      record.token_out = offsets;
      tok_next++;
    endfunction

    // Announcement of this die
    function void announced(logic [1:0] die_field, logic [4:0] slot, logic [127:0] size,
                            longint unsigned edge_index);
      draw_record record;
      int draw;
      draw = ann_next;
      record = get(draw);
      if (die_field != 2'(die) || slot != 5'(draw))
        fail("interface: Tokens and announcements",
             $sformatf("announcement carries die %0d slot %0d, expected die %0d draw %0d",
                       die_field, slot, die, draw));
      if (!record.closed || record.close_edge >= edge_index || closed_prefix <= draw)
        fail("interface: Tokens and announcements",
             $sformatf("announcement of draw %0d at edge %0d before it and every older draw closed",
                       draw, edge_index));
      if (size !== record.byte_sizes())
        fail("interface: Tokens and announcements",
             $sformatf("announcement of draw %0d has sizes %h, expected %h", draw, size, record.byte_sizes()));
      record.announced = 1;
      record.announced_sizes = size;
      ann_next++;
    endfunction

    // A lone core reset loses every draw that was open, or closed and not
    // yet fully written. A lost draw keeps its true sizes: its unwritten
    // dwords may be missing, and the beats of an open draw that follow the
    // reset are counted but never written.
    function void core_reset(longint unsigned edge_index);
      foreach (draws[d]) begin
        draw_record record;
        record = draws[d];
        if (!record.started)
          continue;
        if (record.closed && record.offset_known && !has_unwritten(record))
          continue;
        record.lost = 1;
        board.make_optional_draw(record.number);
        if (!record.closed)
          record.drop_rest = 1;
        status_may[ST_CORE_LOSS] = 1;
      end
      status_must[ST_ALIGN_PHASE] = 0;
      status_may[ST_ALIGN_PHASE] = 0;
    endfunction

    function bit has_unwritten(draw_record record);
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < record.kept[b]; i++) begin
          longint unsigned byte_offset;
          byte_offset = record.offset[b] + 4 * longint'(i);
          if (byte_offset < limit[b] && board.expected.exists((40'(base[b]) + byte_offset) >> 2))
            return 1;
        end
      return 0;
    endfunction

    // A lone half reset loses the lines inside the drain. The port cannot
    // show which, so the first lines still unwritten of every stream near
    // the drain's position may be missing.
    function void half_reset(int window_lines);
      int marked;
      int lowest;
      marked = 0;
      lowest = -1;
      foreach (draws[d])
        if (lowest < 0 && draws[d].offset_known && has_unwritten(draws[d]))
          lowest = d;
      if (lowest < 0)
        return;
      for (int d = lowest; marked < window_lines; d++) begin
        draw_record record;
        if (!draws.exists(d))
          break;
        record = draws[d];
        if (!record.offset_known)
          break;
        for (int b = 0; b < 4; b++) begin
          longint unsigned last_line;
          int lines;
          lines = 0;
          last_line = '1;
          for (int i = 0; i < record.kept[b] && lines <= window_lines; i++) begin
            longint unsigned byte_offset;
            longint unsigned key;
            byte_offset = record.offset[b] + 4 * longint'(i);
            key = (40'(base[b]) + byte_offset) >> 2;
            if (!board.expected.exists(key))
              continue;
            if ((key >> 4) != last_line) begin
              lines++;
              last_line = key >> 4;
            end
            if (lines <= window_lines)
              board.expected[key].optional = 1;
          end
          marked += lines;
        end
      end
      status_may[ST_HALF_LOSS] = 1;
    endfunction

    // Which stream's range holds a dword address, for failure reports
    function string locate(longint unsigned key);
      foreach (draws[d]) begin
        draw_record record;
        record = draws[d];
        if (!record.offset_known)
          continue;
        for (int b = 0; b < 4; b++) begin
          longint unsigned first;
          first = (40'(base[b]) + record.offset[b]) >> 2;
          if (key >= first && key < first + record.dwords[b])
            return $sformatf(", inside draw %0d buffer %0d at dword %0d%s", d, b, key - first,
                             key - first >= record.kept[b] ? ", which was dropped" : "");
        end
      end
      return ", outside every stream";
    endfunction

    // STATUS read
    function void check_status(logic [31:0] value);
      logic [7:0] missing;
      logic [7:0] extra;
      missing = status_must & ~value[7:0];
      extra = value[7:0] & ~status_must & ~status_may;
      for (int k = 0; k < 8; k++) begin
        if (missing[k])
          fail("interface: Register port (STATUS)", $sformatf("STATUS.%s is clear, expected set", status_name(k)));
        if (extra[k])
          fail("interface: Register port (STATUS)", $sformatf("STATUS.%s is set, expected clear", status_name(k)));
      end
      if (value[31:8] != 0)
        fail("interface: Register port (STATUS)", $sformatf("STATUS reads %h, bits 31:8 set", value));
    endfunction

    // End of a run or of an epoch
    function void finish(bit expect_all_draws);
      board.retry(1);
      board.report_missing(8);
      board.check_order();
      if (expect_all_draws && planned_draws >= 0) begin
        if (ann_next < planned_draws)
          fail("interface: Tokens and announcements",
               $sformatf("%0d of %0d draws announced", ann_next, planned_draws));
        if (tok_next < planned_draws)
          fail("interface: Tokens and announcements",
               $sformatf("%0d of %0d tokens forwarded", tok_next, planned_draws));
      end
    endfunction

    function void count_early_lines();
      foreach (board.log[i]) begin
        draw_record record;
        record = get(board.log[i].draw);
        if (!record.token_taken || board.log[i].edge_index < record.token_edge)
          lines_before_token++;
      end
    endfunction
  endclass

endpackage
