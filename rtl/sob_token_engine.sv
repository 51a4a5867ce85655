// Offset token engine

module sob_token_engine (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,
    input  logic         scan_en,

    // Token channel
    input  logic         msg_tok_in_valid,
    output logic         msg_tok_in_ready,
    input  logic [4:0]   msg_tok_in_draw,
    input  logic [127:0] msg_tok_in_offset,
    output logic         msg_tok_out_valid,
    input  logic         msg_tok_out_ready,
    output logic [4:0]   msg_tok_out_draw,
    output logic [127:0] msg_tok_out_offset,

    // Announcement channel
    input  logic         msg_ann_in_valid,
    output logic         msg_ann_in_ready,
    input  logic [1:0]   msg_ann_in_die,
    input  logic [4:0]   msg_ann_in_draw,
    input  logic [127:0] msg_ann_in_size,
    output logic         msg_ann_out_valid,
    input  logic         msg_ann_out_ready,
    output logic [1:0]   msg_ann_out_die,
    output logic [4:0]   msg_ann_out_draw,
    output logic [127:0] msg_ann_out_size,

    // Settings from the register port
    input  logic         enable,
    input  logic [1:0]   die,
    input  logic [127:0] limit,

    // Draw state from the core domain
    input  logic [31:0]  slot_closed,
    input  logic [6:0]   drain_ptr,
    output logic [6:0]   fwd_ptr,
    output logic [6:0]   token_draw,

    // Counts of the token's draw, recorded by capture at its close
    input  logic         record_valid,
    input  logic [6:0]   record_draw,
    input  logic [111:0] record_counts,

    // Count table reads
    output logic         count_req,
    output logic [4:0]   count_slot,
    input  logic         count_ack,
    input  logic [111:0] count_data,

    // Stream destinations for the drain sequencer
    input  logic [4:0]   dest_slot,
    output logic [3:0]   dest_ok,
    output logic [3:0]   dest_partial,
    output logic [127:0] dest_offset,

    // Status to the register port
    output logic [5:0]   token_ptr,
    output logic [2:0]   token_status
);

    localparam logic [2:0] ENTRY_EMPTY    = 3'd0;
    localparam logic [2:0] ENTRY_UPSTREAM = 3'd1;
    localparam logic [2:0] ENTRY_EARLY    = 3'd2;
    localparam logic [2:0] ENTRY_REAL     = 3'd3;
    localparam logic [2:0] ENTRY_PARTIAL  = 3'd4;

    // Add two sums, held at the top value
    function automatic logic [32:0] add_saturate(input logic [32:0] a, input logic [32:0] b);
        logic [33:0] total;
        total = {1'b0, a} + {1'b0, b};
        return total[33] ? {33{1'b1}} : total[32:0];
    endfunction

    // Test that draw a lies before draw b
    function automatic logic is_before(input logic [6:0] a, input logic [6:0] b);
        logic [6:0] distance;
        distance = a - b;
        return distance >= 7'd64;
    endfunction

    // Test that a draw's slot is no longer taken by the draw 32 earlier
    function automatic logic slot_free(input logic [6:0] x, input logic [6:0] oldest_draw,
                                       input logic [6:0] drain_draw);
        logic [6:0] from_oldest;
        logic [6:0] from_drain;
        from_oldest = x - oldest_draw;
        from_drain = x - drain_draw;
        return ((from_oldest < 7'd32) || (from_oldest >= 7'd64))
               && ((from_drain < 7'd32) || (from_drain >= 7'd64));
    endfunction

    // Skip this die's own ring position
    function automatic logic [8:0] skip_own(input logic [8:0] position, input logic [1:0] own);
        return (position[1:0] == own) ? position + 9'd1 : position;
    endfunction

    // Find the own turn that an upstream position contributes to
    function automatic logic [6:0] turn_of(input logic [8:0] position, input logic [1:0] own);
        return (position[1:0] < own) ? position[8:2] : position[8:2] + 7'd1;
    endfunction

    // Byte sizes of four dword counts
    function automatic logic [131:0] byte_sizes(input logic [111:0] counts);
        logic [131:0] sizes;
        for (int b = 0; b < 4; b++) begin
            sizes[33*b +: 33] = {3'b000, counts[28*b +: 28], 2'b00};
        end
        return sizes;
    endfunction

    // Pointers, modulo 128
    logic [6:0]   tok_ptr;
    logic [6:0]   ann_ptr;
    logic [6:0]   drain_seen;
    logic [6:0]   tok_after;
    logic [6:0]   ann_after;
    logic [6:0]   oldest;
    logic [6:0]   oldest_seen;

    // Early-sum table
    logic [2:0]   entry_state [32];
    logic [3:0]   entry_ok [32];
    logic [31:0]  entry_tag;
    logic [4:0]   shared_slot;
    logic [131:0] shared_entry_sum;
    logic [131:0] dest_entry_sum;
    logic         table_write;
    logic [4:0]   table_slot;
    logic [131:0] table_sum;
    logic [2:0]   table_state;
    logic [3:0]   table_ok;
    logic         table_tag;

    // Count reads
    logic         count_req_q;
    logic [4:0]   count_slot_q;
    logic         read_done;
    logic         answer_valid;
    logic [111:0] answer_count;
    logic         want_tok;
    logic         want_ann;
    logic         want_chain;

    // Token path
    logic         held_valid;
    logic [127:0] held_offset;
    logic         held_written;
    logic [3:0]   held_early;
    logic         arrival_write;
    logic [3:0]   arrival_early;
    logic         tok_take;
    logic         tok_send;
    logic         tok_closed;
    logic         tok_free;
    logic         tok_waiting;
    logic [111:0] tok_count;
    logic         tok_count_valid;
    logic         record_hit;
    logic         tok_read;
    logic         tok_written;
    logic         t1_start;
    logic         t1_valid;
    logic [131:0] t1_sum;
    logic [127:0] clamped;
    logic [3:0]   t2_early;
    logic [3:0]   t2_differs;
    logic         tok_out_valid_q;

    // Announcement output
    logic         ann_closed;
    logic         ann_from_tok;
    logic         ann_from_read;
    logic         ann_load;
    logic         ann_send;
    logic         ann_out_valid_q;
    logic [111:0] ann_out_count;

    // Chain
    logic [6:0]   chain_draw;
    logic [131:0] chain_base;
    logic         chain_own_added;
    logic         chain_upstream_added;
    logic         own_ready;
    logic         chain_partial;
    logic         chain_first;
    logic         early_off;
    logic         mismatch_off;
    logic [6:0]   chain_previous;
    logic         own_closed;
    logic         own_from_tok;
    logic         own_from_read;
    logic         chain_rebase;
    logic         chain_add_own;
    logic         chain_step;
    logic [131:0] chain_with_own;
    logic [131:0] chain_sum;
    logic [3:0]   chain_ok;

    // Announcement input
    logic         in_valid;
    logic [8:0]   in_position;
    logic [1:0]   in_die;
    logic [4:0]   in_draw;
    logic [127:0] in_size;
    logic         skid_valid;
    logic [8:0]   skid_position;
    logic [1:0]   skid_die;
    logic [4:0]   skid_draw;
    logic [127:0] skid_size;
    logic [8:0]   ann_position;
    logic [131:0] ann_sum;
    logic         ann_in_ready_q;
    logic         ann_take;
    logic [8:0]   take_position;
    logic         in_order_ok;
    logic         in_group_end;
    logic [6:0]   in_turn;
    logic [131:0] in_total;
    logic         in_wants_write;
    logic         in_write;
    logic         in_done;
    logic         in_free;
    logic         skid_valid_next;
    logic [8:0]   position_after;
    logic [6:0]   next_turn;

    // Status pulses
    logic         tok_order_q;
    logic         ann_order_q;
    logic         mismatch_q;

    // Invariant checks
    logic         invariants_on;

    // Pointers

    // Sample drain_ptr, also while this domain is in reset, because the
    // drain keeps running
    always_ff @(posedge clk) begin
        if (full_reset) begin
            drain_seen <= '0;
        end else begin
            drain_seen <= drain_ptr;
        end
    end

    // Keep a slot until its draw is both forwarded and announced, because its
    // counts serve the later of the two
    always_comb begin
        tok_after = tok_send ? tok_ptr + 7'd1 : tok_ptr;
        ann_after = ann_send ? ann_ptr + 7'd1 : ann_ptr;
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            oldest <= '0;
        end else begin
            oldest <= is_before(ann_after, tok_after) ? ann_after : tok_after;
        end
    end

    assign fwd_ptr = oldest;
    assign token_draw = tok_ptr;
    assign token_ptr = tok_ptr[5:0];

    // Judge slot reuse one cycle late, which gives the draw table a clk_qtr
    // cycle to clear the flags of a slot after fwd_ptr passes it
    always_ff @(posedge clk) begin
        if (full_reset) begin
            oldest_seen <= '0;
        end else begin
            oldest_seen <= oldest;
        end
    end

    // Closed draws

    always_comb begin
        logic [4:0] slot;

        // Next token
        slot = tok_ptr[4:0];
        tok_free = slot_free(tok_ptr, oldest_seen, drain_seen);
        tok_closed = slot_closed[slot] && tok_free;

        // Next announcement
        // A draw behind tok_ptr counts as closed, because its token took
        // written counts, even if the draw still waits for padding
        slot = ann_ptr[4:0];
        ann_closed = is_before(ann_ptr, tok_ptr)
                     || (slot_closed[slot] && slot_free(ann_ptr, oldest_seen, drain_seen));

        // Previous own draw of the chain
        slot = chain_previous[4:0];
        own_closed = is_before(chain_previous, ann_ptr)
                     || (slot_closed[slot] && slot_free(chain_previous, oldest_seen, drain_seen));
    end

    // Count reads

    // Read for the token first, then the announcement, then the chain; one
    // answer serves every path that waits for the same slot. A held token
    // whose draw may still close keeps the other reads off the port, so that
    // no read is in flight when the close arrives.
    assign tok_waiting = held_valid && tok_free && !tok_count_valid;
    assign want_tok = tok_closed && !tok_count_valid;
    assign want_ann = !ann_out_valid_q && enable && ann_closed && !ann_from_tok && !tok_waiting;
    assign want_chain = !chain_own_added && own_closed && !own_from_tok && !own_from_read && !tok_waiting;
    assign read_done = count_req_q && count_ack && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            count_req_q <= 1'b0;
        end else if (read_done) begin
            count_req_q <= 1'b0;
        end else if (!count_req_q && !count_ack && (want_tok || want_ann || want_chain)) begin
            count_req_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!count_req_q) begin
            if (want_tok) begin
                count_slot_q <= tok_ptr[4:0];
            end else if (want_ann) begin
                count_slot_q <= ann_ptr[4:0];
            end else begin
                count_slot_q <= chain_previous[4:0];
            end
        end
    end

    assign count_req = count_req_q;
    assign count_slot = count_slot_q;

    // Register the answer for the chain, because count_data and slot_closed
    // come from the core domain with one core period and the chain's adder
    // takes more. count_slot_q still names the answered slot in the cycle
    // after.
    always_ff @(posedge clk) begin
        if (reset) begin
            answer_valid <= 1'b0;
        end else begin
            answer_valid <= read_done && own_closed && (count_slot_q == chain_previous[4:0]);
        end
    end

    always_ff @(posedge clk) begin
        if (read_done) begin
            answer_count <= count_data;
        end
    end

    // Token path

    assign msg_tok_in_ready = ~quiesce;
    assign tok_take = msg_tok_in_valid && !quiesce;
    assign tok_send = tok_out_valid_q && !quiesce && msg_tok_out_ready;
    assign t1_start = held_valid && !t1_valid && !tok_out_valid_q && !reset && tok_count_valid;

    // T0: hold the token
    always_ff @(posedge clk) begin
        if (full_reset) begin
            held_valid <= 1'b0;
            tok_ptr <= '0;
        end else if (tok_take) begin
            held_valid <= 1'b1;
        end else if (tok_send) begin
            held_valid <= 1'b0;
            tok_ptr <= tok_ptr + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            held_offset <= '0;
        end else if (tok_take) begin
            held_offset <= msg_tok_in_offset;
        end
    end

    // Make the held token's offsets final in the cycle after T0, so that its
    // draw can drain before it closes
    always_comb begin
        logic [4:0] slot;
        logic       early;
        slot = tok_ptr[4:0];
        early = (entry_tag[slot] == tok_ptr[5]) && (entry_state[slot] == ENTRY_EARLY);
        arrival_early = early ? entry_ok[slot] : 4'b0000;
        arrival_write = held_valid && !held_written && !reset;
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            held_written <= 1'b0;
            held_early <= '0;
        end else if (tok_send) begin
            held_written <= 1'b0;
        end else if (arrival_write) begin
            held_written <= 1'b1;
            held_early <= arrival_early;
        end
    end

    // Read the sizes of the next token's draw ahead of time
    // They are taken only once the draw's counts are written, from the
    // count table after the close or from capture's record as the write
    // completes, so T1 does not wait for slot_closed again. The record can
    // come before slot_closed, while padding still holds the draw open.
    assign record_hit = record_valid && (record_draw == tok_ptr);
    assign tok_read = read_done && (count_slot_q == tok_ptr[4:0]) && want_tok;

    // The record wins when both arrive on one edge, because the read may
    // have answered for another slot
    always_ff @(posedge clk) begin
        if (reset || tok_send) begin
            tok_count_valid <= 1'b0;
        end else if (!tok_count_valid && (record_hit || tok_read)) begin
            tok_count_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!tok_count_valid && record_hit) begin
            tok_count <= record_counts;
        end else if (!tok_count_valid && tok_read) begin
            tok_count <= count_data;
        end
    end

    // T1: add own sizes
    always_ff @(posedge clk) begin
        if (reset) begin
            t1_valid <= 1'b0;
        end else begin
            t1_valid <= t1_start;
        end
    end

    always_ff @(posedge clk) begin
        if (t1_start) begin
            for (int b = 0; b < 4; b++) begin
                t1_sum[33*b +: 33] <= {1'b0, held_offset[32*b +: 32]} + {3'b000, tok_count[28*b +: 28], 2'b00};
            end
        end
    end

    // T2: clamp to the limits, compare with the early sum
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (t1_sum[33*b +: 33] > {1'b0, limit[32*b +: 32]}) begin
                clamped[32*b +: 32] = limit[32*b +: 32];
            end else begin
                clamped[32*b +: 32] = t1_sum[33*b +: 32];
            end
            t2_early[b] = held_early[b];
            t2_differs[b] = shared_entry_sum[33*b +: 33] != {1'b0, held_offset[32*b +: 32]};
        end
    end

    // Load the output register at the end of T2
    always_ff @(posedge clk) begin
        if (reset) begin
            tok_out_valid_q <= 1'b0;
        end else if (t1_valid) begin
            tok_out_valid_q <= 1'b1;
        end else if (tok_send) begin
            tok_out_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (t1_valid) begin
            msg_tok_out_offset <= clamped;
            msg_tok_out_draw <= tok_ptr[4:0] + {4'd0, die == 2'd3};
        end
    end

    assign msg_tok_out_valid = tok_out_valid_q && !quiesce;

    // Announcement output

    assign ann_from_tok = (ann_ptr == tok_ptr) && tok_count_valid;
    assign ann_from_read = read_done && (count_slot_q == ann_ptr[4:0]);
    assign ann_send = ann_out_valid_q && !quiesce && msg_ann_out_ready;
    assign ann_load = !ann_out_valid_q && enable && !reset && ann_closed && (ann_from_tok || ann_from_read);

    always_ff @(posedge clk) begin
        if (full_reset) begin
            ann_ptr <= '0;
        end else if (ann_send) begin
            ann_ptr <= ann_ptr + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ann_out_valid_q <= 1'b0;
        end else if (ann_load) begin
            ann_out_valid_q <= 1'b1;
        end else if (ann_send) begin
            ann_out_valid_q <= 1'b0;
        end
    end

    // Load the payload in every cycle without a valid, so that the close and
    // the answer from the core domain reach only the valid register
    always_ff @(posedge clk) begin
        if (!ann_out_valid_q) begin
            msg_ann_out_die <= die;
            msg_ann_out_draw <= ann_ptr[4:0];
            ann_out_count <= ann_from_tok ? tok_count : count_data;
        end
    end

    // Send byte sizes
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            msg_ann_out_size[32*b +: 32] = {2'b00, ann_out_count[28*b +: 28], 2'b00};
        end
    end

    assign msg_ann_out_valid = ann_out_valid_q && !quiesce;

    // Announcement input

    assign ann_take = msg_ann_in_valid && ann_in_ready_q && !quiesce;
    assign take_position = skip_own(ann_position, die);

    // Check order, add sizes, find the group's turn
    always_comb begin
        in_order_ok = (in_die == in_position[1:0]) && (in_draw == in_position[6:2]);
        in_group_end = (in_position[1:0] + 2'd1) == die;
        in_turn = turn_of(in_position, die);
        for (int b = 0; b < 4; b++) begin
            in_total[33*b +: 33] = add_saturate(ann_sum[33*b +: 33], {1'b0, in_size[32*b +: 32]});
        end
    end

    // Drop the sum of a turn whose token has already arrived
    assign in_wants_write = in_group_end && !is_before(in_turn, tok_ptr)
                            && !(held_valid && (in_turn == tok_ptr));
    assign in_write = in_valid && in_wants_write && !arrival_write && !chain_step && !chain_partial && !reset;
    assign in_done = in_valid && !reset && (!in_wants_write || in_write);
    assign in_free = !in_valid || in_done;
    assign skid_valid_next = skid_valid ? !in_free : (ann_take && !in_free);

    always_ff @(posedge clk) begin
        if (full_reset) begin
            in_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            in_valid <= (in_valid && !in_done) || skid_valid || ann_take;
            skid_valid <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            in_position <= '0;
            in_die <= '0;
            in_draw <= '0;
            in_size <= '0;
        end else if (skid_valid && in_free) begin
            in_position <= skid_position;
            in_die <= skid_die;
            in_draw <= skid_draw;
            in_size <= skid_size;
        end else if (ann_take && in_free) begin
            in_position <= take_position;
            in_die <= msg_ann_in_die;
            in_draw <= msg_ann_in_draw;
            in_size <= msg_ann_in_size;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            skid_position <= '0;
            skid_die <= '0;
            skid_draw <= '0;
            skid_size <= '0;
        end else if (ann_take && !in_free) begin
            skid_position <= take_position;
            skid_die <= msg_ann_in_die;
            skid_draw <= msg_ann_in_draw;
            skid_size <= msg_ann_in_size;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            ann_position <= '0;
        end else if (ann_take) begin
            ann_position <= take_position + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            ann_sum <= '0;
        end else if (in_done) begin
            ann_sum <= in_group_end ? '0 : in_total;
        end
    end

    // Offer the next announcement only if its turn's entry is free
    assign position_after = skip_own(ann_take ? take_position + 9'd1 : ann_position, die);
    assign next_turn = turn_of(position_after, die);

    // Follow the kept state through a lone reset, so that an announcement
    // offered in the first cycle after the reset is taken
    always_ff @(posedge clk) begin
        if (full_reset) begin
            ann_in_ready_q <= 1'b1;
        end else begin
            ann_in_ready_q <= !skid_valid_next && slot_free(next_turn, oldest_seen, drain_seen);
        end
    end

    assign msg_ann_in_ready = ann_in_ready_q && !quiesce;

    // Chain of early sums

    // Continue from a held token's offsets, which are final
    assign chain_rebase = held_valid && (chain_draw == tok_ptr) && !reset;
    assign chain_previous = chain_draw - 7'd1;
    assign own_from_tok = (chain_previous == tok_ptr) && tok_count_valid;
    assign own_from_read = answer_valid && (count_slot_q == chain_previous[4:0]);
    assign chain_add_own = !chain_own_added && (own_from_tok || own_from_read) && !chain_rebase && !reset;
    assign own_ready = chain_own_added || chain_add_own;

    always_comb begin
        logic [131:0] own;
        logic [131:0] step_base;
        logic [4:0]   slot;
        logic         from_start;
        logic         upstream_ready;
        logic         chain_free;

        // Own sizes of the previous draw
        own = byte_sizes(own_from_tok ? tok_count : answer_count);
        for (int b = 0; b < 4; b++) begin
            chain_with_own[33*b +: 33] = add_saturate(chain_base[33*b +: 33], own[33*b +: 33]);
        end

        // Add them in the step itself when they arrive in its cycle, so that
        // the registered answer costs the chain no cycle
        step_base = (chain_own_added || !chain_add_own) ? chain_base : chain_with_own;

        // Upstream sizes of this turn; die 0's first turn has none
        slot = chain_draw[4:0];
        from_start = chain_first && (die == 2'd0);
        upstream_ready = from_start
                         || ((entry_tag[slot] == chain_draw[5]) && (entry_state[slot] == ENTRY_UPSTREAM));
        chain_free = enable && !early_off && !chain_rebase && !t1_valid && !arrival_write && !reset;

        // Complete a partial entry whose upstream part came before an order
        // error, because the drain may already have taken its destination;
        // the real token then checks the sum
        chain_step = own_ready && (chain_upstream_added || upstream_ready) && chain_free
                     || own_ready && chain_upstream_added && !mismatch_off && enable
                        && !chain_rebase && !t1_valid && !arrival_write && !reset;

        // Without the own sizes, write the upstream part alone, which the
        // drain sequencer completes with the counts that it already holds
        chain_partial = !own_ready && !chain_upstream_added && upstream_ready && !from_start && chain_free;
        for (int b = 0; b < 4; b++) begin
            if (from_start || chain_upstream_added) begin
                chain_sum[33*b +: 33] = step_base[33*b +: 33];
            end else begin
                chain_sum[33*b +: 33] = add_saturate(step_base[33*b +: 33], shared_entry_sum[33*b +: 33]);
            end
            chain_ok[b] = chain_sum[33*b +: 33] <= {1'b0, limit[32*b +: 32]};
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            chain_draw <= '0;
            chain_base <= '0;
            chain_own_added <= 1'b1;
            chain_upstream_added <= 1'b0;
            chain_first <= 1'b1;
        end else if (chain_rebase) begin
            chain_draw <= tok_ptr + 7'd1;
            for (int b = 0; b < 4; b++) begin
                chain_base[33*b +: 33] <= {1'b0, held_offset[32*b +: 32]};
            end
            chain_own_added <= 1'b0;
            chain_upstream_added <= 1'b0;
            chain_first <= 1'b0;
        end else if (chain_step) begin
            chain_draw <= chain_draw + 7'd1;
            chain_base <= chain_sum;
            chain_own_added <= 1'b0;
            chain_upstream_added <= 1'b0;
            chain_first <= 1'b0;
        end else if (chain_partial) begin
            chain_base <= chain_sum;
            chain_upstream_added <= 1'b1;
        end else if (chain_add_own) begin
            chain_base <= chain_with_own;
            chain_own_added <= 1'b1;
        end
    end

    // Stop early sums after an order error or a wrong early sum, because
    // every later sum would carry the same error
    always_ff @(posedge clk) begin
        if (full_reset) begin
            early_off <= 1'b0;
        end else if ((in_done && !in_order_ok) || (t1_valid && |(t2_early & t2_differs) && !reset)) begin
            early_off <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            mismatch_off <= 1'b0;
        end else if (t1_valid && |(t2_early & t2_differs) && !reset) begin
            mismatch_off <= 1'b1;
        end
    end

    // Early-sum table

    // Share one read port between the chain and T2, which blocks the chain
    assign shared_slot = (t1_valid || arrival_write) ? tok_ptr[4:0] : chain_draw[4:0];

    // Write by priority: token, chain, announcement input
    always_comb begin
        table_write = 1'b1;
        if (arrival_write) begin
            table_slot = tok_ptr[4:0];
            for (int b = 0; b < 4; b++) begin
                if (arrival_early[b]) begin
                    table_sum[33*b +: 33] = shared_entry_sum[33*b +: 33];
                end else begin
                    table_sum[33*b +: 33] = {1'b0, held_offset[32*b +: 32]};
                end
            end
            table_state = ENTRY_REAL;
            table_ok = 4'b1111;
            table_tag = tok_ptr[5];
        end else if (chain_step) begin
            table_slot = chain_draw[4:0];
            table_sum = chain_sum;
            table_state = ENTRY_EARLY;
            table_ok = chain_ok;
            table_tag = chain_draw[5];
        end else if (chain_partial) begin
            table_slot = chain_draw[4:0];
            table_sum = chain_sum;
            table_state = ENTRY_PARTIAL;
            table_ok = 4'b0000;
            table_tag = chain_draw[5];
        end else begin
            table_write = in_write;
            table_slot = in_turn[4:0];
            table_sum = in_total;
            table_state = ENTRY_UPSTREAM;
            table_ok = 4'b0000;
            table_tag = in_turn[5];
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            for (int s = 0; s < 32; s++) begin
                entry_state[s] <= ENTRY_EMPTY;
                entry_ok[s] <= '0;
            end
            entry_tag <= '0;
        end else if (table_write) begin
            entry_state[table_slot] <= table_state;
            entry_ok[table_slot] <= table_ok;
            entry_tag[table_slot] <= table_tag;
        end
    end

    // Keep one array of sums per buffer, each with two read ports. Each
    // group of four slots has a clock gate that opens only for a write to
    // one of its slots.
    logic [32:0] entry_sum [4][32];

    for (genvar g = 0; g < 8; g++) begin : g_sum_group
        logic sum_clk;

        sob_clock_gate u_sum_gate (
            .clk(clk),
            .enable(table_write && (table_slot[4:2] == 3'(g))),
            .test_enable(scan_en),
            .gclk(sum_clk)
        );

        for (genvar b = 0; b < 4; b++) begin : g_sum
            logic [32:0] group_sum [4];

            always_ff @(posedge sum_clk) begin
                group_sum[table_slot[1:0]] <= table_sum[33*b +: 33];
            end

            for (genvar i = 0; i < 4; i++) begin : g_slot
                assign entry_sum[b][4*g + i] = group_sum[i];
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_sum_read
        assign shared_entry_sum[33*b +: 33] = entry_sum[b][shared_slot];
        assign dest_entry_sum[33*b +: 33] = entry_sum[b][dest_slot];
    end

    // Read for the drain sequencer; the slot's draw lies in the 32 draws from drain_ptr
    always_comb begin
        logic tag;
        logic partial;
        tag = drain_ptr[5] ^ (dest_slot < drain_ptr[4:0]);
        dest_ok = (entry_tag[dest_slot] == tag) ? entry_ok[dest_slot] : 4'b0000;
        partial = (entry_tag[dest_slot] == tag) && (entry_state[dest_slot] == ENTRY_PARTIAL) && !early_off;
        for (int b = 0; b < 4; b++) begin
            dest_offset[32*b +: 32] = dest_entry_sum[33*b +: 32];
            dest_partial[b] = partial && !dest_entry_sum[33*b + 32];
        end
    end

    // Status

    always_ff @(posedge clk) begin
        if (reset) begin
            tok_order_q <= 1'b0;
            ann_order_q <= 1'b0;
            mismatch_q <= 1'b0;
        end else begin
            tok_order_q <= tok_take && (msg_tok_in_draw != tok_ptr[4:0]);
            ann_order_q <= in_done && !in_order_ok;
            mismatch_q <= t1_valid && |(t2_early & t2_differs);
        end
    end

    assign token_status = {tok_order_q, ann_order_q, mismatch_q};

    // Arm the invariants at the first full reset
    // Only the assertions read this flag, so synthesis drops it. It starts at 0
    // or unknown in the usual simulations, but a random two-state start can set
    // it before any reset, and the checks then see the random state.
    always_ff @(posedge clk) begin
        if (full_reset) begin
            invariants_on <= 1'b1;
        end
    end

    // Invariants
    // A draw's counts are written once its slot is closed or capture holds
    // its record, which can be while the draw still waits for padding
    assign tok_written = tok_closed || record_hit;

    always_ff @(posedge clk) begin
        if (invariants_on && !reset) begin
            assert (!(tok_take && held_valid));
            assert (!(ann_take && skid_valid));
            assert (!t1_start || held_written || arrival_write);
            assert (!is_before(chain_draw, tok_ptr));
            assert (chain_own_added || !is_before(chain_previous, tok_ptr));
            assert (!tok_count_valid || tok_written);
            assert (!(tok_count_valid && record_hit) || (tok_count == record_counts));
            assert (!chain_add_own || (own_from_tok ? tok_written : own_closed));
            assert (!(chain_partial && chain_step));
        end
    end

endmodule
