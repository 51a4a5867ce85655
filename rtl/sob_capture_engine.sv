// Capture pipeline of one engine

module sob_capture_engine #(
    parameter int N_BANKS = 16,
    parameter int ENGINE  = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,
    input  logic         full_reset_late,
    input  logic         enable,

    // Engine port
    input  logic         cap_valid,
    output logic         cap_ready,
    input  logic [127:0] cap_data,
    input  logic [1:0]   cap_buffer,
    input  logic [4:0]   cap_draw,
    input  logic [2:0]   cap_dwords,
    input  logic         cap_last,

    // Draw tracking
    input  logic [6:0]   oldest,
    input  logic [5:0]   close_ptr,
    output logic [6:0]   event_draw,
    output logic         draw_start,
    output logic         draw_finish,
    output logic         draw_lost,
    output logic         holds_draw,
    output logic         saturated,
    output logic [31:0]  flush_busy,

    // Row allocation
    input  logic         row_valid,
    input  logic [7:0]   row,
    input  logic         rows_plenty,
    input  logic [3:0]   reserve_ok,
    output logic         row_take,
    output logic [2:0]   row_chain,
    output logic [7:0]   row_prev,

    // Write lanes
    output logic [2:0]   lane_valid,
    output logic [3*N_BANKS-1:0] lane_bank,
    output logic [23:0]  lane_row,
    output logic [191:0] lane_data,
    input  logic [2:0]   lane_taken,
    output logic [51:0]  chain_written,

    // Count write at draw close
    output logic         close_valid,
    output logic [4:0]   close_slot,
    output logic [6:0]   close_draw,
    output logic [111:0] close_counts,
    input  logic         close_done
);

    localparam logic [5:0] BANKS = 6'(N_BANKS);
    localparam logic [27:0] COUNT_MAX = 28'hfffffff;

    // Skid buffer of two beats; it keeps beats taken at the port through a lone
    // core reset, so that every beat reaches the draw tracking and the counts
    typedef struct packed {
        logic [127:0] data;
        logic [1:0]   buffer;
        logic [4:0]   draw;
        logic [2:0]   dwords;
        logic         last;
    } beat_t;

    beat_t      skid [2];
    logic [1:0] skid_count;
    logic [1:0] skid_count_next;
    logic       skid_read;
    logic       skid_write;
    logic       ready;
    logic       push;
    logic       pop;
    logic [127:0] head_data;
    logic [4:0] behind_draw;
    logic       behind_last;
    logic [1:0] behind_buffer;
    logic [2:0] behind_dwords;

    assign cap_ready = ready && !quiesce;
    assign push = cap_valid && cap_ready;
    assign head_data = skid[skid_read].data;
    assign behind_draw = skid[!skid_read].draw;
    assign behind_last = skid[!skid_read].last;
    assign behind_buffer = skid[!skid_read].buffer;
    assign behind_dwords = skid[!skid_read].dwords;
    assign skid_count_next = skid_count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
        if (full_reset) begin
            skid_count <= 2'd0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (pop) begin
                skid_read <= !skid_read;
            end
            if (push) begin
                skid_write <= !skid_write;
            end
        end
    end

    // Ready runs through a lone core reset at its idle value, so that the
    // port takes a beat in the first cycle after the reset
    always_ff @(posedge clk) begin
        if (full_reset) begin
            ready <= 1'b0;
        end else begin
            ready <= enable && (skid_count_next < 2'd2);
        end
    end

    // Write the beat at the write pointer; the entries never move
    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (push && (skid_write == 1'(i))) begin
                skid[i] <= {cap_data, cap_buffer, cap_draw, cap_dwords, cap_last};
            end
        end
    end

    // Keep a copy of the head's control fields in a register of its own, so
    // that the counters see them without the pointer's multiplexer
    typedef struct packed {
        logic [1:0] buffer;
        logic [4:0] draw;
        logic [2:0] dwords;
        logic       last;
    } control_t;

    control_t head_control;
    control_t arriving;

    assign arriving = '{buffer: cap_buffer, draw: cap_draw, dwords: cap_dwords, last: cap_last};

    always_ff @(posedge clk) begin
        if (pop) begin
            head_control <= (skid_count == 2'd2) ? '{buffer: behind_buffer, draw: behind_draw, dwords: behind_dwords, last: behind_last} : arriving;
        end else if (skid_count == 2'd0) begin
            head_control <= arriving;
        end
    end

    // Reconstruct the draw number of a first beat
    logic       open;
    logic [6:0] draw;
    logic [4:0] step;
    logic [6:0] new_draw;
    logic       starts;
    logic [6:0] head_draw;
    logic       head_lost;
    logic       allowed;

    assign step = head_control.draw - draw[4:0] - 5'd1;
    assign new_draw = draw + 7'(step) + 7'd1;
    assign starts = !open;
    assign head_draw = starts ? new_draw : draw;

    // Check the 32-draw rule a cycle ahead for the beat that will be at the
    // head, to keep the check off the pop; oldest only grows, so the check
    // is never too lenient
    logic [4:0] next_slot;
    logic       next_open;
    logic [6:0] next_draw;
    logic [4:0] next_step;
    logic [6:0] next_new_draw;
    logic       allowed_next;

    always_comb begin
        if (pop) begin
            next_slot = (skid_count == 2'd2) ? behind_draw : cap_draw;
            next_open = !head_control.last;
            next_draw = head_draw;
        end else begin
            next_slot = (skid_count == 2'd0) ? cap_draw : head_control.draw;
            next_open = open;
            next_draw = draw;
        end
        next_step = next_slot - next_draw[4:0] - 5'd1;
        next_new_draw = next_draw + 7'(next_step) + 7'd1;
        allowed_next = next_open || ((next_new_draw - oldest) < 7'd32);
    end

    always_ff @(posedge clk) begin
        allowed <= allowed_next;
    end
    assign event_draw = head_draw;

    // Follow the draw open at the port, whose beats may still be in the skid
    logic port_open;

    always_ff @(posedge clk) begin
        if (full_reset) begin
            port_open <= 1'b0;
        end else if (push) begin
            port_open <= !cap_last;
        end
    end

    // Drop the beats of every draw started before a lone core reset, up to
    // the last beat of the draw that was open at the port: the lasts still
    // in the skid, and one more while a draw is open
    logic [1:0] lasts_held;
    logic [1:0] lasts_to_drop;

    assign lasts_held = 2'((skid_count != 2'd0) && head_control.last) + 2'((skid_count == 2'd2) && behind_last) + 2'(port_open);
    assign holds_draw = (skid_count != 2'd0) || port_open;
    assign head_lost = lasts_to_drop != 2'd0;

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            lasts_to_drop <= 2'd0;
        end else if (reset) begin
            lasts_to_drop <= lasts_held;
        end else if (pop && head_control.last && head_lost) begin
            lasts_to_drop <= lasts_to_drop - 2'd1;
        end
    end

    // Count the beat's dwords, saturating at 2^28 - 1
    logic [27:0] count [4];
    logic [27:0] counted [4];
    logic [2:0]  kept_of [4];
    logic        overflow_of [4];
    logic [2:0]  kept;
    logic        overflow;

    // Add the beat to all four counters, then pick the beat's buffer; a
    // draw's first beat counts from zero, so the counters need no reset
    logic [27:0] count_base [4];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [28:0] sum;
            count_base[b] = open ? count[b] : 28'd0;
            sum = {1'b0, count_base[b]} + 29'(head_control.dwords);
            overflow_of[b] = sum > {1'b0, COUNT_MAX};
            counted[b] = overflow_of[b] ? COUNT_MAX : sum[27:0];
            kept_of[b] = overflow_of[b] ? 3'(COUNT_MAX - count_base[b]) : head_control.dwords;
        end
    end

    assign overflow = overflow_of[head_control.buffer];
    assign kept = kept_of[head_control.buffer];

    // Take the head beat
    logic close_busy;
    logic wait_valid;
    logic b1_free;

    assign close_busy = close_valid && !close_done;
    assign pop = (skid_count != 2'd0) && !reset && allowed && b1_free && !(head_control.last && wait_valid);
    assign draw_start = pop && starts;
    assign draw_finish = pop && head_control.last;
    assign draw_lost = head_lost;
    assign saturated = pop && overflow;

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            open <= 1'b0;
            draw <= 7'd127;
        end else if (pop) begin
            open <= !head_control.last;
            draw <= head_draw;
        end
    end

    // Count lost draws too, so that they keep their true sizes
    always_ff @(posedge clk) begin
        if (pop) begin
            for (int b = 0; b < 4; b++) begin
                if (head_control.last) begin
                    count[b] <= 28'd0;
                end else if (head_control.buffer == 2'(b)) begin
                    count[b] <= counted[b];
                end else if (!open) begin
                    count[b] <= 28'd0;
                end
            end
        end
    end

    // Hold the draw's counts until the count table has them; a second close
    // waits behind the first, so that a short draw after a close costs no
    // input cycle
    logic         closing;
    logic [4:0]   closing_slot;
    logic [111:0] closing_counts;
    logic [4:0]   wait_slot;
    logic [6:0]   wait_draw;
    logic [111:0] wait_counts;

    assign closing = pop && head_control.last;
    assign closing_slot = head_draw[4:0];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            closing_counts[28*b +: 28] = (head_control.buffer == 2'(b)) ? counted[b] : count_base[b];
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            close_valid <= 1'b0;
            wait_valid <= 1'b0;
        end else if (!close_busy) begin
            close_valid <= wait_valid || closing;
            wait_valid <= wait_valid && closing;
        end else if (closing) begin
            wait_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!close_busy) begin
            close_slot <= wait_valid ? wait_slot : closing_slot;
            close_draw <= wait_valid ? wait_draw : head_draw;
            close_counts <= wait_valid ? wait_counts : closing_counts;
        end
        if (closing && (close_busy || wait_valid)) begin
            wait_slot <= closing_slot;
            wait_draw <= head_draw;
            wait_counts <= closing_counts;
        end
    end

    // Packing stage
    logic         b1_valid;
    logic [127:0] b1_data;
    logic [1:0]   b1_buffer;
    logic [2:0]   b1_kept;
    logic         b1_last;
    logic [5:0]   b1_draw;
    logic         b1_move;

    assign b1_free = !b1_valid || b1_move;

    always_ff @(posedge clk) begin
        if (reset) begin
            b1_valid <= 1'b0;
        end else if (pop && !head_lost) begin
            b1_valid <= 1'b1;
        end else if (b1_move) begin
            b1_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && !head_lost) begin
            b1_data <= head_data;
            b1_buffer <= head_control.buffer;
            b1_kept <= kept;
            b1_last <= head_control.last;
            b1_draw <= head_draw[5:0];
        end
    end

    // Held dword per chain; after a close it waits as a padded word
    logic        held_valid [4];
    logic        held_pad [4];
    logic [31:0] held_data [4];
    logic [5:0]  held_draw [4];

    // Join the beat's dwords to the chain's held dword; a padded word left
    // by the chain's previous draw goes first, and a last beat pads its odd
    // dword at once
    logic [63:0] pack_word [3];
    logic [1:0]  pack_count;
    logic        pack_pad;
    logic        keep_valid;
    logic [31:0] keep_data;

    always_comb begin
        logic [31:0] dword [5];
        logic        with_held;
        logic [2:0]  total;
        logic [63:0] core_word [3];
        logic [1:0]  core_count;
        pack_pad = held_valid[b1_buffer] && held_pad[b1_buffer];
        with_held = held_valid[b1_buffer] && !held_pad[b1_buffer];
        if (with_held) begin
            dword[0] = held_data[b1_buffer];
            for (int j = 0; j < 4; j++) begin
                dword[j + 1] = b1_data[32*j +: 32];
            end
            total = b1_kept + 3'd1;
        end else begin
            for (int j = 0; j < 4; j++) begin
                dword[j] = b1_data[32*j +: 32];
            end
            dword[4] = 32'd0;
            total = b1_kept;
        end

        // Pair the dwords, then pad or keep an odd one
        core_word[0] = (total >= 3'd2) ? {dword[1], dword[0]} : {32'd0, dword[0]};
        core_word[1] = (total >= 3'd4) ? {dword[3], dword[2]} : {32'd0, dword[2]};
        core_word[2] = {32'd0, dword[4]};
        core_count = 2'(total >> 1) + 2'(b1_last && total[0]);
        keep_valid = total[0] && !b1_last;
        case (total)
            3'd1: keep_data = dword[0];
            3'd3: keep_data = dword[2];
            default: keep_data = dword[4];
        endcase

        if (pack_pad) begin
            pack_word[0] = {32'd0, held_data[b1_buffer]};
            pack_word[1] = core_word[0];
            pack_word[2] = core_word[1];
            pack_count = core_count + 2'd1;
        end else begin
            pack_word = core_word;
            pack_count = core_count;
        end
    end

    // Bundle stage with a waiting entry behind it, so that the packer sees
    // only registered room
    typedef struct packed {
        logic [1:0]       chain;
        logic [1:0]       count;
        logic [2:0][63:0] word;
        logic [5:0]       draw;
        logic             pad;
        logic [5:0]       pad_draw;
    } words_t;

    logic   b2_valid;
    logic   bw_valid;
    words_t b2;
    words_t bw;
    words_t packed_words;
    logic   beat_go;
    logic   b1_words;
    logic   b2_advance;

    always_comb begin
        packed_words.chain = b1_buffer;
        packed_words.count = pack_count;
        for (int i = 0; i < 3; i++) begin
            packed_words.word[i] = pack_word[i];
        end
        packed_words.draw = b1_draw;
        packed_words.pad = pack_pad;
        packed_words.pad_draw = held_draw[b1_buffer];
    end

    assign b1_words = pack_count != 2'd0;
    assign b1_move = b1_valid && !bw_valid;
    assign b2_advance = !b2_valid || beat_go;

    always_ff @(posedge clk) begin
        if (reset) begin
            b2_valid <= 1'b0;
            bw_valid <= 1'b0;
        end else if (b2_advance) begin
            b2_valid <= bw_valid || (b1_move && b1_words);
            bw_valid <= bw_valid && b1_move && b1_words;
        end else begin
            bw_valid <= bw_valid || (b1_move && b1_words);
        end
    end

    always_ff @(posedge clk) begin
        if (b2_advance) begin
            b2 <= bw_valid ? bw : packed_words;
        end
        if ((!b2_advance || bw_valid) && b1_move && b1_words) begin
            bw <= packed_words;
        end
    end

    // Chain write positions; column N means the row is full
    logic [5:0] write_column [4];
    logic [4:0] write_bank [4];
    logic [7:0] write_row [4];

    // Choose a padded word of another chain for a free lane; words of the
    // chain still in the packer stages go first. The chain is chosen a cycle
    // ahead and checked again when it goes.
    logic       pad_pick;
    logic [1:0] pad_chain;
    logic       pad_ahead;
    logic [1:0] pad_ahead_chain;

    logic [3:0] pad_clear;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            pad_clear[x] = !(b1_valid && (b1_buffer == 2'(x)))
                        && !(b2_valid && (b2.chain == 2'(x)))
                        && !(bw_valid && (bw.chain == 2'(x)));
        end
    end

    always_comb begin
        pad_ahead = 1'b0;
        pad_ahead_chain = 2'd0;
        for (int x = 3; x >= 0; x--) begin
            if (held_valid[x] && held_pad[x] && pad_clear[x]) begin
                pad_ahead = 1'b1;
                pad_ahead_chain = 2'(x);
            end
        end
    end

    logic pad_chosen;

    always_ff @(posedge clk) begin
        if (reset) begin
            pad_chosen <= 1'b0;
        end else begin
            pad_chosen <= pad_ahead;
        end
    end

    always_ff @(posedge clk) begin
        pad_chain <= pad_ahead_chain;
    end

    assign pad_pick = pad_chosen && held_valid[pad_chain] && held_pad[pad_chain] && pad_clear[pad_chain];

    // Look up rows for the beat's words and the padded word
    localparam int DEPTH = 9;

    logic [4:0] fifo_count;
    logic       fifo_room;
    logic       beat_room;
    logic       beat_row_needed;
    logic       pad_row_needed;
    logic       beat_allowed;
    logic       pad_allowed;
    logic       pad_go;
    logic [5:0] beat_end;

    // A beat needs room for its own words, and a padded word for three
    assign beat_room = fifo_count + 5'(b2.count) <= 5'(DEPTH);
    assign fifo_room = fifo_count <= 5'(DEPTH - 3);
    assign beat_end = write_column[b2.chain] + 6'(b2.count);
    assign beat_row_needed = beat_end > BANKS;
    assign pad_row_needed = write_column[pad_chain] == BANKS;
    assign beat_allowed = rows_plenty || (reserve_ok[b2.chain]
                       && ((b2.draw == close_ptr) || (b2.pad && (b2.pad_draw == close_ptr))));
    assign pad_allowed = rows_plenty || (reserve_ok[pad_chain] && (held_draw[pad_chain] == close_ptr));
    assign beat_go = b2_valid && beat_room && (!beat_row_needed || (row_valid && beat_allowed));
    assign pad_go = pad_pick && fifo_room && !(beat_go && (b2.count == 2'd3))
                 && (!pad_row_needed || (row_valid && pad_allowed && !(beat_go && beat_row_needed)));

    assign row_take = (beat_go && beat_row_needed) || (pad_go && pad_row_needed);
    assign row_chain = {1'(ENGINE), (beat_go && beat_row_needed) ? b2.chain : pad_chain};
    assign row_prev = write_row[(beat_go && beat_row_needed) ? b2.chain : pad_chain];

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int x = 0; x < 4; x++) begin
                held_valid[x] <= 1'b0;
                held_pad[x] <= 1'b0;
            end
        end else begin
            if (pad_go) begin
                held_valid[pad_chain] <= 1'b0;
            end
            if (b1_move) begin
                held_valid[b1_buffer] <= keep_valid;
                held_pad[b1_buffer] <= 1'b0;
                if (b1_last) begin
                    for (int x = 0; x < 4; x++) begin
                        if ((2'(x) != b1_buffer) && held_valid[x]) begin
                            held_pad[x] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b1_move && keep_valid) begin
            held_data[b1_buffer] <= keep_data;
            held_draw[b1_buffer] <= b1_draw;
        end
    end

    // Build the words with their banks one-hot, the beat's first
    function automatic logic [N_BANKS-1:0] one_hot(input logic [4:0] bank);
        for (int k = 0; k < N_BANKS; k++) begin
            one_hot[k] = (bank == 5'(k));
        end
    endfunction

    typedef struct packed {
        logic [63:0]        data;
        logic [7:0]         row;
        logic [N_BANKS-1:0] bank;
        logic [1:0]         chain;
    } word_t;

    word_t      bundle [3];
    logic [1:0] bundle_count;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            logic [5:0] column;
            logic [5:0] bank;
            column = write_column[b2.chain] + 6'(i);
            bank = 6'(write_bank[b2.chain]) + 6'(i);
            bundle[i].data = b2.word[i];
            bundle[i].row = (column >= BANKS) ? row : write_row[b2.chain];
            bundle[i].bank = one_hot((bank >= BANKS) ? 5'(bank - BANKS) : bank[4:0]);
            bundle[i].chain = b2.chain;
        end
        bundle_count = beat_go ? b2.count : 2'd0;
        if (pad_go) begin
            bundle[bundle_count].data = {32'd0, held_data[pad_chain]};
            bundle[bundle_count].row = pad_row_needed ? row : write_row[pad_chain];
            bundle[bundle_count].bank = one_hot(write_bank[pad_chain]);
            bundle[bundle_count].chain = pad_chain;
            bundle_count = bundle_count + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int x = 0; x < 4; x++) begin
                write_column[x] <= 6'd0;
                write_bank[x] <= 5'((2 * (4 * ENGINE + x)) % N_BANKS);
                write_row[x] <= 8'(4 * ENGINE + x);
            end
        end else begin
            if (beat_go) begin
                logic [5:0] bank;
                bank = 6'(write_bank[b2.chain]) + 6'(b2.count);
                write_bank[b2.chain] <= (bank >= BANKS) ? 5'(bank - BANKS) : bank[4:0];
                if (beat_row_needed) begin
                    write_column[b2.chain] <= beat_end - BANKS;
                    write_row[b2.chain] <= row;
                end else begin
                    write_column[b2.chain] <= beat_end;
                end
            end
            if (pad_go) begin
                write_bank[pad_chain] <= (write_bank[pad_chain] == 5'(N_BANKS - 1)) ? 5'd0 : write_bank[pad_chain] + 5'd1;
                if (pad_row_needed) begin
                    write_column[pad_chain] <= 6'd1;
                    write_row[pad_chain] <= row;
                end else begin
                    write_column[pad_chain] <= write_column[pad_chain] + 6'd1;
                end
            end
        end
    end

    // Words wait in a ring behind the three lanes. A lane whose bank takes
    // it is marked sent, and leaves once every lane ahead of it has gone
    // too, so that the words of a chain count as written in order. The third
    // lane lets the queue catch up after a bank held a word back. The lanes
    // refill from the ring alone, so that only they wait on the grants.
    word_t      fifo [DEPTH];
    logic [3:0] fifo_head;
    logic [3:0] fifo_tail;
    word_t      lane [3];
    logic [1:0] lane_count;
    word_t      source [3];
    logic [2:0] sent;
    logic [2:0] done;
    logic [1:0] leaving;
    logic [1:0] staying;
    logic [1:0] moving;

    // Step a place in the ring, which wraps at its depth
    function automatic logic [3:0] ring_step(input logic [3:0] place, input logic [1:0] count);
        logic [4:0] sum;
        sum = 5'(place) + 5'(count);
        return (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
    endfunction

    always_comb begin
        logic [3:0] free_lanes;
        done = sent | (lane_valid & lane_taken);
        if (!done[0]) begin
            leaving = 2'd0;
        end else if (!done[1]) begin
            leaving = 2'd1;
        end else if (!done[2]) begin
            leaving = 2'd2;
        end else begin
            leaving = 2'd3;
        end
        staying = lane_count - leaving;
        free_lanes = 4'd3 - 4'(staying);
        moving = (fifo_count < free_lanes) ? 2'(fifo_count) : 2'(free_lanes);
        for (int j = 0; j < 3; j++) begin
            source[j] = fifo[ring_step(fifo_head, 2'(j))];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fifo_count <= 5'd0;
            fifo_head <= 4'd0;
            fifo_tail <= 4'd0;
            lane_count <= 2'd0;
            sent <= 3'd0;
            lane_valid <= 3'd0;
        end else begin
            fifo_count <= fifo_count - 5'(moving) + 5'(bundle_count);
            fifo_head <= ring_step(fifo_head, moving);
            fifo_tail <= ring_step(fifo_tail, bundle_count);
            lane_count <= staying + moving;
            for (int i = 0; i < 3; i++) begin
                logic was_sent;
                was_sent = (2'(i) < staying) && done[(i + 32'(leaving)) % 3];
                sent[i] <= was_sent;
                lane_valid[i] <= (3'(i) < 3'(staying) + 3'(moving)) && !was_sent;
            end
        end
    end

    // Entries are data behind the counts
    always_ff @(posedge clk) begin
        for (int j = 0; j < 3; j++) begin
            if (2'(j) < bundle_count) begin
                fifo[ring_step(fifo_tail, 2'(j))] <= bundle[j];
            end
        end
        for (int i = 0; i < 3; i++) begin
            if (2'(i) < staying) begin
                lane[i] <= lane[(i + 32'(leaving)) % 3];
            end else begin
                lane[i] <= source[(i - 32'(staying)) % 3];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            lane_bank[N_BANKS*i +: N_BANKS] = lane[i].bank;
            lane_row[8*i +: 8] = lane[i].row;
            lane_data[64*i +: 64] = lane[i].data;
        end
    end

    // Count words written per chain as they leave the queue
    logic [1:0]  left_count;
    logic [1:0]  left_chain [3];
    logic [12:0] written [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            left_count <= 2'd0;
        end else begin
            left_count <= leaving;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            left_chain[i] <= lane[i].chain;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int x = 0; x < 4; x++) begin
                written[x] <= 13'd0;
            end
        end else begin
            for (int x = 0; x < 4; x++) begin
                written[x] <= written[x]
                            + 13'((left_count > 2'd0) && (left_chain[0] == 2'(x)))
                            + 13'((left_count > 2'd1) && (left_chain[1] == 2'(x)))
                            + 13'((left_count > 2'd2) && (left_chain[2] == 2'(x)));
            end
        end
    end

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            chain_written[13*x +: 13] = written[x];
        end
    end

    // Mark draws that still have words without a row
    always_comb begin
        flush_busy = 32'd0;
        if (b1_valid) begin
            flush_busy[b1_draw[4:0]] = 1'b1;
        end
        for (int x = 0; x < 4; x++) begin
            if (held_valid[x]) begin
                flush_busy[held_draw[x][4:0]] = 1'b1;
            end
        end
        if (b2_valid) begin
            flush_busy[b2.draw[4:0]] = 1'b1;
            if (b2.pad) begin
                flush_busy[b2.pad_draw[4:0]] = 1'b1;
            end
        end
        if (bw_valid) begin
            flush_busy[bw.draw[4:0]] = 1'b1;
            if (bw.pad) begin
                flush_busy[bw.pad_draw[4:0]] = 1'b1;
            end
        end
    end

    // Check the pipeline
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (fifo_count - 5'(moving) + 5'(bundle_count) <= 5'(DEPTH));
            assert (!(b1_valid && (b1_kept > 3'd4)));
        end
    end

endmodule
