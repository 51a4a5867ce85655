// Capture pipeline of one engine

module sob_capture_engine #(
    parameter int N_BANKS = 16,
    parameter int ENGINE  = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,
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
    input  logic         open_lost,
    output logic [6:0]   engine_draw,
    output logic [6:0]   event_draw,
    output logic         draw_start,
    output logic         draw_finish,
    output logic         draw_finish_lost,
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
    logic       ready;
    logic       push;
    logic       pop;
    beat_t      head;

    assign cap_ready = ready && !quiesce;
    assign push = cap_valid && cap_ready;
    assign head = skid[0];
    assign skid_count_next = skid_count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
        if (full_reset) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= enable && (skid_count_next < 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            skid[0] <= (skid_count == 2'd2) ? skid[1] : {cap_data, cap_buffer, cap_draw, cap_dwords, cap_last};
        end else if (push && (skid_count == 2'd0)) begin
            skid[0] <= {cap_data, cap_buffer, cap_draw, cap_dwords, cap_last};
        end
        if (push && (skid_count_next == 2'd2)) begin
            skid[1] <= {cap_data, cap_buffer, cap_draw, cap_dwords, cap_last};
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

    assign step = head.draw - draw[4:0] - 5'd1;
    assign new_draw = draw + 7'(step) + 7'd1;
    assign starts = !open;
    assign head_draw = starts ? new_draw : draw;
    assign head_lost = !starts && open_lost;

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
            next_slot = (skid_count == 2'd2) ? skid[1].draw : cap_draw;
            next_open = !head.last;
            next_draw = head_draw;
        end else begin
            next_slot = (skid_count == 2'd0) ? cap_draw : skid[0].draw;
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
    assign engine_draw = draw;
    assign event_draw = head_draw;

    // Count the beat's dwords, saturating at 2^28 - 1
    logic [27:0] count [4];
    logic [27:0] counted [4];
    logic [2:0]  kept_of [4];
    logic        overflow_of [4];
    logic [2:0]  kept;
    logic        overflow;

    // Add the beat to all four counters, then pick the beat's buffer
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [28:0] sum;
            sum = {1'b0, count[b]} + 29'(head.dwords);
            overflow_of[b] = sum > {1'b0, COUNT_MAX};
            counted[b] = overflow_of[b] ? COUNT_MAX : sum[27:0];
            kept_of[b] = overflow_of[b] ? 3'(COUNT_MAX - count[b]) : head.dwords;
        end
    end

    assign overflow = overflow_of[head.buffer];
    assign kept = kept_of[head.buffer];

    // Take the head beat
    logic close_busy;
    logic b1_free;

    assign close_busy = close_valid && !close_done;
    assign pop = (skid_count != 2'd0) && !reset && allowed && b1_free && !(head.last && close_busy);
    assign draw_start = pop && starts;
    assign draw_finish = pop && head.last;
    assign draw_finish_lost = head_lost;
    assign saturated = pop && overflow;

    always_ff @(posedge clk) begin
        if (full_reset) begin
            open <= 1'b0;
            draw <= 7'd127;
        end else if (pop) begin
            open <= !head.last;
            draw <= head_draw;
        end
    end

    // Count lost draws too, so that they keep their true sizes
    always_ff @(posedge clk) begin
        if (full_reset) begin
            for (int b = 0; b < 4; b++) begin
                count[b] <= 28'd0;
            end
        end else if (pop) begin
            for (int b = 0; b < 4; b++) begin
                if (head.last) begin
                    count[b] <= 28'd0;
                end else if (head.buffer == 2'(b)) begin
                    count[b] <= counted[b];
                end
            end
        end
    end

    // Hold the draw's counts until the count table has them
    always_ff @(posedge clk) begin
        if (full_reset) begin
            close_valid <= 1'b0;
        end else if (pop && head.last) begin
            close_valid <= 1'b1;
        end else if (close_done) begin
            close_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop && head.last) begin
            close_slot <= head_draw[4:0];
            for (int b = 0; b < 4; b++) begin
                close_counts[28*b +: 28] <= (head.buffer == 2'(b)) ? counted[b] : count[b];
            end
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
            b1_data <= head.data;
            b1_buffer <= head.buffer;
            b1_kept <= kept;
            b1_last <= head.last;
            b1_draw <= head_draw[5:0];
        end
    end

    // Held dword per chain; after a close it waits as a padded word
    logic        held_valid [4];
    logic        held_pad [4];
    logic [31:0] held_data [4];
    logic [5:0]  held_draw [4];

    // Join the beat's dwords to the chain's held dword
    logic [63:0] pack_word [3];
    logic [1:0]  pack_count;
    logic        pack_pad;
    logic        keep_valid;
    logic [31:0] keep_data;

    always_comb begin
        logic [31:0] dword [4];
        logic        with_held;
        logic [63:0] first_pair;
        logic [63:0] second_pair;
        for (int j = 0; j < 4; j++) begin
            dword[j] = b1_data[32*j +: 32];
        end
        first_pair = {dword[1], dword[0]};
        second_pair = {dword[3], dword[2]};
        pack_pad = held_valid[b1_buffer] && held_pad[b1_buffer];
        with_held = held_valid[b1_buffer] && !held_pad[b1_buffer];
        for (int w = 0; w < 3; w++) begin
            pack_word[w] = 64'd0;
        end
        keep_valid = 1'b0;
        keep_data = dword[0];
        pack_count = 2'd0;
        if (with_held) begin
            pack_word[0] = {dword[0], held_data[b1_buffer]};
            pack_word[1] = {dword[2], dword[1]};
            case (b1_kept)
                3'd0: begin
                    keep_valid = 1'b1;
                    keep_data = held_data[b1_buffer];
                end
                3'd1: pack_count = 2'd1;
                3'd2: begin
                    pack_count = 2'd1;
                    keep_valid = 1'b1;
                    keep_data = dword[1];
                end
                3'd3: pack_count = 2'd2;
                default: begin
                    pack_count = 2'd2;
                    keep_valid = 1'b1;
                    keep_data = dword[3];
                end
            endcase
        end else begin
            case (b1_kept)
                3'd0: pack_count = 2'd0;
                3'd1: begin
                    keep_valid = 1'b1;
                    keep_data = dword[0];
                end
                3'd2: pack_count = 2'd1;
                3'd3: begin
                    pack_count = 2'd1;
                    keep_valid = 1'b1;
                    keep_data = dword[2];
                end
                default: pack_count = 2'd2;
            endcase
            if (pack_pad) begin
                pack_word[0] = {32'd0, held_data[b1_buffer]};
                pack_word[1] = first_pair;
                pack_word[2] = second_pair;
                pack_count = pack_count + 2'd1;
            end else begin
                pack_word[0] = first_pair;
                pack_word[1] = second_pair;
            end
        end
    end

    // Beat part and pad part of the row lookup stage; the beat part has a
    // waiting entry behind it, so that the packer sees only registered room
    typedef struct packed {
        logic [1:0]       chain;
        logic [1:0]       count;
        logic [2:0][63:0] word;
        logic [5:0]       draw;
        logic             pad;
        logic [5:0]       pad_draw;
    } words_t;

    logic        b2_valid;
    logic        bw_valid;
    words_t      b2;
    words_t      bw;
    words_t      packed_words;
    logic [1:0]  b2_chain;
    logic [1:0]  b2_count;
    logic [63:0] b2_word [3];
    logic [5:0]  b2_draw;
    logic        b2_pad;
    logic [5:0]  b2_pad_draw;
    logic        p2_valid;
    logic [1:0]  p2_chain;
    logic [63:0] p2_word;
    logic [5:0]  p2_draw;
    logic        beat_go;
    logic        pad_go;
    logic        b1_words;
    logic        b2_advance;

    assign b2_chain = b2.chain;
    assign b2_count = b2.count;
    assign b2_draw = b2.draw;
    assign b2_pad = b2.pad;
    assign b2_pad_draw = b2.pad_draw;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            b2_word[i] = b2.word[i];
        end
        packed_words.chain = b1_buffer;
        packed_words.count = pack_count;
        for (int i = 0; i < 3; i++) begin
            packed_words.word[i] = pack_word[i];
        end
        packed_words.draw = b1_draw;
        packed_words.pad = pack_pad;
        packed_words.pad_draw = held_draw[b1_buffer];
    end

    // Send a beat on while the waiting entry is free, and once its chain's
    // padded word has gone ahead
    assign b1_words = pack_count != 2'd0;
    assign b1_move = b1_valid && (!b1_words || !bw_valid) && !(p2_valid && (p2_chain == b1_buffer));
    assign b2_advance = !b2_valid || beat_go;

    // Choose a padded word for the tail lane
    logic       pad_pick;
    logic [1:0] pad_chain;

    always_comb begin
        pad_pick = 1'b0;
        pad_chain = 2'd0;
        for (int x = 3; x >= 0; x--) begin
            if (held_valid[x] && held_pad[x]
                && !(b1_valid && (b1_buffer == 2'(x)))
                && !(b2_valid && (b2.chain == 2'(x)))
                && !(bw_valid && (bw.chain == 2'(x)))) begin
                pad_pick = 1'b1;
                pad_chain = 2'(x);
            end
        end
        pad_pick = pad_pick && !p2_valid;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int x = 0; x < 4; x++) begin
                held_valid[x] <= 1'b0;
                held_pad[x] <= 1'b0;
            end
        end else begin
            if (pad_pick) begin
                held_valid[pad_chain] <= 1'b0;
                held_pad[pad_chain] <= 1'b0;
            end
            if (b1_move) begin
                held_valid[b1_buffer] <= keep_valid;
                held_pad[b1_buffer] <= keep_valid && b1_last;
                if (b1_last) begin
                    for (int x = 0; x < 4; x++) begin
                        if (2'(x) != b1_buffer) begin
                            held_pad[x] <= held_valid[x] && !(pad_pick && (pad_chain == 2'(x)));
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b1_move && keep_valid) begin
            held_data[b1_buffer] <= keep_data;
            if (!(held_valid[b1_buffer] && !held_pad[b1_buffer])) begin
                held_draw[b1_buffer] <= b1_draw;
            end
        end
    end

    // Move words from the packer through the waiting entry to the head
    always_ff @(posedge clk) begin
        if (reset) begin
            b2_valid <= 1'b0;
            bw_valid <= 1'b0;
            p2_valid <= 1'b0;
        end else begin
            if (b2_advance) begin
                b2_valid <= bw_valid || (b1_move && b1_words);
                bw_valid <= bw_valid && b1_move && b1_words;
            end else begin
                bw_valid <= bw_valid || (b1_move && b1_words);
            end
            if (pad_pick) begin
                p2_valid <= 1'b1;
            end else if (pad_go) begin
                p2_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (b2_advance) begin
            b2 <= bw_valid ? bw : packed_words;
        end
        if (!b2_advance || bw_valid) begin
            if (b1_move && b1_words) begin
                bw <= packed_words;
            end
        end
        if (pad_pick) begin
            p2_chain <= pad_chain;
            p2_word <= {32'd0, held_data[pad_chain]};
            p2_draw <= held_draw[pad_chain];
        end
    end

    // Chain write positions; column N means the row is full
    logic [5:0] write_column [4];
    logic [4:0] write_bank [4];
    logic [7:0] write_row [4];

    // Look up rows for the beat part and the pad part
    logic       lanes_room;
    logic       beat_row_needed;
    logic       pad_row_needed;
    logic       beat_allowed;
    logic       pad_allowed;
    logic [5:0] beat_end;

    assign beat_end = write_column[b2_chain] + 6'(b2_count);
    assign beat_row_needed = beat_end > BANKS;
    assign pad_row_needed = write_column[p2_chain] == BANKS;
    assign beat_allowed = rows_plenty || (reserve_ok[b2_chain]
                       && ((b2_draw == close_ptr) || (b2_pad && (b2_pad_draw == close_ptr))));
    assign pad_allowed = rows_plenty || (reserve_ok[p2_chain] && (p2_draw == close_ptr));
    assign beat_go = b2_valid && lanes_room && (!beat_row_needed || (row_valid && beat_allowed));
    assign pad_go = p2_valid && lanes_room && !(beat_go && (b2_count == 2'd3))
                 && (!pad_row_needed || (row_valid && pad_allowed && !(beat_go && beat_row_needed)));

    assign row_take = (beat_go && beat_row_needed) || (pad_go && pad_row_needed);
    assign row_chain = {1'(ENGINE), (beat_go && beat_row_needed) ? b2_chain : p2_chain};
    assign row_prev = write_row[(beat_go && beat_row_needed) ? b2_chain : p2_chain];

    // Build the lane bundle, with each word's bank one-hot
    function automatic logic [N_BANKS-1:0] one_hot(input logic [4:0] bank);
        for (int k = 0; k < N_BANKS; k++) begin
            one_hot[k] = (bank == 5'(k));
        end
    endfunction

    logic [2:0]  bundle_valid;
    logic [N_BANKS-1:0] bundle_bank [3];
    logic [7:0]  bundle_row [3];
    logic [63:0] bundle_data [3];
    logic [1:0]  bundle_chain [3];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            logic [5:0] column;
            logic [5:0] bank;
            column = write_column[b2_chain] + 6'(i);
            bank = 6'(write_bank[b2_chain]) + 6'(i);
            bundle_valid[i] = beat_go && (2'(i) < b2_count);
            bundle_bank[i] = one_hot((bank >= BANKS) ? 5'(bank - BANKS) : bank[4:0]);
            bundle_row[i] = (column >= BANKS) ? row : write_row[b2_chain];
            bundle_data[i] = b2_word[i];
            bundle_chain[i] = b2_chain;
        end
        if (pad_go) begin
            bundle_valid[2] = 1'b1;
            bundle_bank[2] = one_hot(write_bank[p2_chain]);
            bundle_row[2] = pad_row_needed ? row : write_row[p2_chain];
            bundle_data[2] = p2_word;
            bundle_chain[2] = p2_chain;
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
                bank = 6'(write_bank[b2_chain]) + 6'(b2_count);
                write_bank[b2_chain] <= (bank >= BANKS) ? 5'(bank - BANKS) : bank[4:0];
                if (beat_row_needed) begin
                    write_column[b2_chain] <= beat_end - BANKS;
                    write_row[b2_chain] <= row;
                end else begin
                    write_column[b2_chain] <= beat_end;
                end
            end
            if (pad_go) begin
                write_bank[p2_chain] <= (write_bank[p2_chain] == 5'(N_BANKS - 1)) ? 5'd0 : write_bank[p2_chain] + 5'd1;
                if (pad_row_needed) begin
                    write_column[p2_chain] <= 6'd1;
                    write_row[p2_chain] <= row;
                end else begin
                    write_column[p2_chain] <= write_column[p2_chain] + 6'd1;
                end
            end
        end
    end

    // Lane queue of two bundles in front of the bank array
    logic [2:0]         queue_valid [2];
    logic [N_BANKS-1:0] queue_bank [2][3];
    logic [7:0]         queue_row [2][3];
    logic [63:0]        queue_data [2][3];
    logic [1:0]         queue_chain [2][3];
    logic [1:0]         queue_count;
    logic               queue_push;
    logic               queue_pop;

    assign lanes_room = queue_count != 2'd2;
    assign queue_push = bundle_valid != 3'd0;
    assign queue_pop = (queue_count != 2'd0) && ((lane_valid & ~lane_taken) == 3'd0);

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            lane_bank[N_BANKS*i +: N_BANKS] = queue_bank[0][i];
            lane_row[8*i +: 8] = queue_row[0][i];
            lane_data[64*i +: 64] = queue_data[0][i];
        end
    end

    // Register the lane valids themselves, since they fan out to every bank
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            lane_valid <= 3'd0;
        end else begin
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
            if (queue_pop) begin
                lane_valid <= (queue_count == 2'd2) ? queue_valid[1] : bundle_valid;
            end else if (queue_count == 2'd0) begin
                lane_valid <= bundle_valid;
            end else begin
                lane_valid <= lane_valid & ~lane_taken;
            end
        end
    end

    // Load a free entry with the bundle whether or not one is pushed, whose
    // valid bits are then zero, so that the row lookup drives no enable here
    always_ff @(posedge clk) begin
        if (queue_pop && (queue_count == 2'd2)) begin
            queue_valid[0] <= queue_valid[1];
            queue_bank[0] <= queue_bank[1];
            queue_row[0] <= queue_row[1];
            queue_data[0] <= queue_data[1];
            queue_chain[0] <= queue_chain[1];
        end else if ((queue_count == 2'd0) || (queue_pop && (queue_count == 2'd1))) begin
            queue_valid[0] <= bundle_valid;
            queue_bank[0] <= bundle_bank;
            queue_row[0] <= bundle_row;
            queue_data[0] <= bundle_data;
            queue_chain[0] <= bundle_chain;
        end
        if ((queue_count == 2'd1) && !queue_pop) begin
            queue_valid[1] <= bundle_valid;
            queue_bank[1] <= bundle_bank;
            queue_row[1] <= bundle_row;
            queue_data[1] <= bundle_data;
            queue_chain[1] <= bundle_chain;
        end
    end

    // Count words written per chain once their whole bundle has gone
    logic        popped;
    logic [2:0]  popped_valid;
    logic [1:0]  popped_chain [3];
    logic [12:0] written [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            popped <= 1'b0;
        end else begin
            popped <= queue_pop;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            popped_valid <= queue_valid[0];
            popped_chain <= queue_chain[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int x = 0; x < 4; x++) begin
                written[x] <= 13'd0;
            end
        end else if (popped) begin
            for (int x = 0; x < 4; x++) begin
                written[x] <= written[x]
                            + 13'(popped_valid[0] && (popped_chain[0] == 2'(x)))
                            + 13'(popped_valid[1] && (popped_chain[1] == 2'(x)))
                            + 13'(popped_valid[2] && (popped_chain[2] == 2'(x)));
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
        if (p2_valid) begin
            flush_busy[p2_draw[4:0]] = 1'b1;
        end
    end

    // Check the pipeline
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(queue_push && (queue_count == 2'd2)));
            assert (!(b1_valid && (b1_kept > 3'd4)));
        end
    end

endmodule
