// Drain sequencer

module sob_drain_sequencer #(
    parameter int N_BANKS = 16
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   full_reset,
    input  logic [1:0]             core_phase,

    // Draw table
    input  logic [95:0]            draw_state,
    input  logic [31:0]            draw_engine,
    input  logic [31:0]            draw_epoch,
    input  logic [103:0]           chain_written,
    output logic [6:0]             drain_ptr,

    // Destinations and settings
    output logic [4:0]             dest_slot,
    input  logic [3:0]             dest_ok,
    input  logic [3:0]             dest_partial,
    input  logic [127:0]           dest_offset,
    input  logic [159:0]           base,
    input  logic [127:0]           limit,

    // Count table reads
    output logic                   seq_count_req,
    output logic [4:0]             seq_count_slot,
    input  logic                   seq_count_ack,
    input  logic [111:0]           seq_count_data,

    // Row links and freeing
    output logic [7:0]             link_row,
    input  logic [7:0]             link_next,
    input  logic                   link_valid,
    output logic                   free_valid,
    output logic [7:0]             free_row,
    output logic [2:0]             free_chain,

    // Bank reads
    output logic [N_BANKS-1:0]     read_enable,
    output logic [8*N_BANKS-1:0]   read_row,
    output logic [4:0]             read_first,
    input  logic [255:0]           read_data,

    // Lines to the drain
    // line_info holds {kept[4:0], address[39:2], dwords[4:0], last, first,
    // buffer[1:0], valid}, valid in bit 0
    output logic [511:0]           line_data,
    output logic [52:0]            line_info,
    input  logic                   drain_room,
    input  logic                   half_reset,
    input  logic                   half_quiesce
);

    localparam int CHAINS = 8;
    localparam logic [5:0] BANKS = 6'(N_BANKS);

    localparam logic [2:0] FREE = 3'd0;
    localparam logic [2:0] OPEN = 3'd1;

    typedef struct packed {
        logic [4:0]  kept;
        logic [37:0] address;
        logic [4:0]  dwords;
        logic        last;
        logic        first;
        logic [1:0]  buffer;
    } line_t;

    // Select and issue in phase 0 and 2 cycles, compute in phase 1 and 3;
    // the parity is registered a cycle ahead because it enables most stages
    logic even;

    always_ff @(posedge clk) begin
        even <= (core_phase == 2'd1) || (core_phase == 2'd3);
    end

    // Chain read positions
    logic [12:0] read_count [CHAINS];
    logic [5:0]  read_column [CHAINS];
    logic [4:0]  read_bank [CHAINS];
    logic [7:0]  read_row_of [CHAINS];
    logic [7:0]  next_row [CHAINS];
    logic        next_ok [CHAINS];
    logic [7:0]  later_row [CHAINS];
    logic        later_ok [CHAINS];

    // Draw contexts: the current draw, whose lines are picked, and the next
    typedef struct packed {
        logic [2:0] state;
        logic       started;
        logic       engine;
    } entry_t;

    logic [6:0]  select_ptr;
    logic [6:0]  next_draw;
    logic        flip;

    logic        cur_known;
    logic        cur_dest [4];
    logic        cur_tail [4];
    logic        cur_lines;
    logic [37:0] cur_address [4];
    logic [29:0] cur_room [4];
    logic [27:0] cur_done [4];
    logic [27:0] cur_remain [4];
    logic [27:0] cur_size [4];
    logic        prev_known;
    logic [27:0] prev_size [4];

    logic        nxt_known;
    logic        nxt_dest [4];
    logic [37:0] nxt_address [4];
    logic [29:0] nxt_room [4];
    logic [27:0] nxt_remain [4];

    // Look up both draws in the draw table; after a flip the next draw's
    // entry is a cycle old and counts as not started
    function automatic entry_t lookup(input logic [5:0] draw);
        logic [4:0] slot;
        slot = draw[4:0];
        lookup.state = draw_state[3*slot +: 3];
        lookup.started = (draw_state[3*slot +: 3] != FREE) && (draw_epoch[slot] == draw[5]);
        lookup.engine = draw_engine[slot];
    endfunction

    entry_t     cur_entry;
    logic [2:1] nxt_state;
    logic       nxt_begun;
    logic       cur_fresh;
    logic       nxt_fresh;

    always_ff @(posedge clk) begin
        cur_entry <= flip ? lookup(next_draw[5:0]) : lookup(select_ptr[5:0]);
        nxt_state <= draw_state[3*next_draw[4:0] + 1 +: 2];
        nxt_begun <= (draw_state[3*next_draw[4:0] +: 3] != FREE) && (draw_epoch[next_draw[4:0]] == next_draw[5]);
    end

    always_ff @(posedge clk) begin
        cur_fresh <= !reset;
        nxt_fresh <= !reset && !flip;
    end

    logic cur_started;
    logic cur_lost;
    logic cur_open;
    logic cur_lost_closed;
    logic nxt_started;
    logic nxt_lost;
    logic engine;

    assign cur_started = cur_fresh && cur_entry.started;
    assign cur_lost = cur_started && cur_entry.state[2];
    assign cur_open = cur_started && (cur_entry.state == OPEN);
    assign cur_lost_closed = cur_started && (cur_entry.state == 3'd7);
    assign nxt_started = nxt_fresh && nxt_begun;
    assign nxt_lost = nxt_started && nxt_state[2];
    assign engine = cur_entry.engine;

    // Words written and not yet picked, per chain; the register misses the
    // pick of the cycle before, which the plan takes off
    logic [12:0] available [CHAINS];
    logic        picked;
    logic [2:0]  picked_chain;
    logic [3:0]  picked_need;

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHAINS; c++) begin
            available[c] <= chain_written[13*c +: 13] - read_count[c];
        end
    end

    // Prepare the current draw's streams
    logic        plan_eligible [4];
    logic [3:0]  plan_need [4];
    logic        plan_last [4];
    logic [4:0]  plan_dwords [4];
    logic [4:0]  plan_kept [4];
    logic        plan_first [4];
    logic        plan_finishes [4];
    logic        plan_draw_done;
    logic        plan_known;
    logic        eligible [4];
    logic [3:0]  need [4];
    logic        last [4];
    logic [4:0]  dwords [4];
    logic [4:0]  kept [4];
    logic        first [4];
    logic        stream_done [4];
    logic        finishes [4];
    logic        draw_done;

    // A line taken while the draw is open may turn out to be the stream's
    // last, unmarked. The stream then ends with a flush line, which reads
    // nothing and keeps no dword, so that the drain writes out its carry.
    // A stream at a line-aligned destination has no carry and needs none.
    logic flush [4];

    always_comb begin
        logic [2:0]  c;
        logic [4:0]  wanted;
        logic        data_ok;
        logic        below_line;
        logic        all_done;
        for (int b = 0; b < 4; b++) begin
            c = {engine, 2'(b)};
            below_line = cur_remain[b][27:5] == 23'd0;
            flush[b] = cur_known && (cur_remain[b] == 28'd0) && cur_tail[b] && (cur_address[b][3:0] != 4'd0);
            if (cur_known && below_line && (cur_remain[b][4:0] < 5'd15)) begin
                need[b] = 4'((cur_remain[b][3:0] + 4'd1) >> 1);
            end else begin
                need[b] = 4'd8;
            end
            wanted = 5'(need[b]);
            if (picked && (picked_chain == c)) begin
                wanted = wanted + 5'(picked_need);
            end
            data_ok = cur_known ? (cur_remain[b] != 28'd0) : cur_open;
            data_ok = flush[b] || (data_ok && ((available[c][12:5] != 8'd0) || (available[c][4:0] >= wanted)));
            eligible[b] = cur_started && !cur_lost && cur_dest[b] && data_ok
                       && ((read_column[c] + 6'(need[b]) <= BANKS) || next_ok[c]);
            last[b] = cur_known && below_line && (cur_remain[b][4:0] <= 5'd16);
            dwords[b] = last[b] ? cur_remain[b][4:0] : 5'd16;
            kept[b] = ((cur_room[b][29:5] != 25'd0) || (cur_room[b][4:0] >= dwords[b])) ? dwords[b] : cur_room[b][4:0];
            first[b] = (cur_done[b] == 28'd0);
            stream_done[b] = cur_known && (cur_remain[b] == 28'd0) && !flush[b];
        end
        all_done = stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3];
        for (int b = 0; b < 4; b++) begin
            finishes[b] = last[b];
            for (int o = 0; o < 4; o++) begin
                if (o != b) begin
                    finishes[b] = finishes[b] && stream_done[o];
                end
            end
        end
        draw_done = cur_lost_closed || all_done;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int b = 0; b < 4; b++) begin
                plan_eligible[b] <= 1'b0;
            end
            plan_draw_done <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                plan_eligible[b] <= eligible[b] && !flip;
            end
            plan_draw_done <= draw_done && !flip;
        end
    end

    // Work out each stream's values after its next line, for the pick to
    // take; the sums do not wait for the line's size, which picks one
    logic [27:0] plan_remain [4];
    logic [27:0] plan_done [4];
    logic [37:0] plan_address [4];
    logic [29:0] plan_room [4];
    logic [12:0] plan_count [4];
    logic [5:0]  plan_column [4];
    logic [4:0]  plan_bank [4];
    logic        plan_advance [4];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            logic [2:0]  c;
            logic [5:0]  column_sum;
            logic [5:0]  bank_sum;
            logic [27:0] done_whole;
            logic [27:0] done_part;
            c = {engine, 2'(b)};
            column_sum = read_column[c] + 6'(need[b]);
            bank_sum = 6'(read_bank[c]) + 6'(need[b]);
            done_whole = cur_done[b] + 28'd16;
            done_part = cur_done[b] + 28'(cur_remain[b][4:0]);
            plan_remain[b] <= last[b] ? 28'd0 : cur_remain[b] - 28'd16;
            plan_done[b] <= last[b] ? done_part : done_whole;
            plan_address[b] <= cur_address[b] + 38'd16;
            plan_room[b] <= (cur_room[b] > 30'd16) ? cur_room[b] - 30'd16 : 30'd0;
            plan_count[b] <= read_count[c] + 13'(need[b]);
            plan_advance[b] <= (column_sum >= BANKS) && next_ok[c];
            plan_column[b] <= ((column_sum >= BANKS) && next_ok[c]) ? column_sum - BANKS : column_sum;
            plan_bank[b] <= (bank_sum >= BANKS) ? 5'(bank_sum - BANKS) : bank_sum[4:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            plan_need[b] <= need[b];
            plan_last[b] <= last[b];
            plan_dwords[b] <= flush[b] ? 5'd1 : dwords[b];
            plan_kept[b] <= kept[b];
            plan_first[b] <= first[b];
            plan_finishes[b] <= finishes[b];
        end
        plan_known <= cur_known;
    end

    // Lines on their way to the core read register
    logic nl_valid;
    logic issued_valid;
    logic landing_valid;

    // Pick the next stream round robin
    logic [1:0] round;
    logic       select;
    logic [1:0] pick;
    logic       sel_valid;
    logic       finish_picked;

    always_comb begin
        logic found;
        found = 1'b0;
        pick = round;
        for (int i = 1; i <= 4; i++) begin
            logic [1:0] b;
            b = round + 2'(i);
            if (!found && plan_eligible[b]) begin
                found = 1'b1;
                pick = b;
            end
        end
        select = even && !sel_valid && found;
    end

    // A stream whose line finishes the draw is the only one left, so the
    // pick need not be known to flip
    always_comb begin
        finish_picked = 1'b0;
        for (int b = 0; b < 4; b++) begin
            finish_picked = finish_picked || (plan_eligible[b] && plan_finishes[b]);
        end
        finish_picked = even && !sel_valid && finish_picked;
    end

    // A draw that is found finished after its last line was picked hands its
    // end to the youngest line on its way, so that drain_ptr still passes
    // the draw when that line lands. A draw without lines finishes once no
    // line of an older draw is on its way.
    logic end_now;
    logic end_later;
    logic mark;

    assign end_now = !(sel_valid || nl_valid || issued_valid) && !(landing_valid && !cur_lines);
    assign end_later = !end_now && cur_lines;
    assign mark = even && plan_draw_done && end_later;
    assign flip = finish_picked || (even && plan_draw_done && (end_now || end_later));

    // Advance the picked chain
    logic [2:0] select_chain;
    logic [3:0] pick_need;
    logic       advance;
    logic       select_crosses;

    assign select_chain = {engine, pick};
    assign pick_need = plan_need[pick];
    assign advance = plan_advance[pick];
    assign select_crosses = select && advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            picked <= 1'b0;
        end else begin
            picked <= select;
        end
    end

    always_ff @(posedge clk) begin
        picked_chain <= select_chain;
        picked_need <= pick_need;
    end

    // Refresh the links in two steps, two rows ahead of each chain's read
    // position: the row's address is registered, and the allocator's answer
    // is taken in the next cycle unless the chain moved on meanwhile. The
    // crossing chain goes first, then the others in turn.
    logic [2:0] refresh_chain;
    logic [2:0] asked_chain;
    logic       asked;
    logic       asked_later;
    logic       refresh_hit;
    logic [2:0] refresh_following;
    logic       wants [CHAINS];

    // Ask for a row's link only once words beyond the row are written. The
    // allocator links a row before any word in it counts as written, so no
    // ask is wasted on a chain that has caught up with its writer.
    logic       past_row [CHAINS];
    logic       past_next [CHAINS];

    always_comb begin
        for (int c = 0; c < CHAINS; c++) begin
            logic [6:0] reach;
            reach = 7'(available[c][5:0]) + 7'(read_column[c]);
            past_row[c] = (available[c][12:6] != 7'd0) || (reach > 7'(BANKS));
            past_next[c] = (available[c][12:6] != 7'd0) || (reach > 7'(2 * BANKS));
        end
    end

    // The current draw's engine goes before the other
    always_comb begin
        logic found;
        for (int c = 0; c < CHAINS; c++) begin
            wants[c] = (!next_ok[c] && past_row[c]) || (!later_ok[c] && past_next[c]);
        end
        found = 1'b0;
        refresh_following = refresh_chain;
        for (int i = 1; i <= CHAINS; i++) begin
            logic [2:0] c;
            c = refresh_chain + 3'(i);
            if (!found && wants[c]) begin
                found = 1'b1;
                refresh_following = c;
            end
        end
        found = 1'b0;
        for (int i = 1; i <= 4; i++) begin
            logic [1:0] b;
            b = refresh_chain[1:0] + 2'(i);
            if (!found && wants[{engine, b}]) begin
                found = 1'b1;
                refresh_following = {engine, b};
            end
        end
        if (select_crosses) begin
            refresh_following = select_chain;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            refresh_chain <= 3'd0;
            asked <= 1'b0;
        end else begin
            refresh_chain <= refresh_following;
            asked <= wants[refresh_chain] && !(select_crosses && (select_chain == refresh_chain));
        end
    end

    always_ff @(posedge clk) begin
        link_row <= next_ok[refresh_chain] ? next_row[refresh_chain] : read_row_of[refresh_chain];
        asked_later <= next_ok[refresh_chain];
        asked_chain <= refresh_chain;
    end

    // An answer for the row after next that meets the chain's advance is
    // the new next row
    logic refresh_moves;

    assign refresh_hit = asked && link_valid && !(select_crosses && (select_chain == asked_chain));
    assign refresh_moves = asked && link_valid && asked_later && select_crosses && (select_chain == asked_chain);

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int c = 0; c < CHAINS; c++) begin
                read_count[c] <= 13'd0;
                read_column[c] <= 6'd0;
                read_bank[c] <= 5'((2 * c) % N_BANKS);
                read_row_of[c] <= 8'(c);
                next_ok[c] <= 1'b0;
                later_ok[c] <= 1'b0;
            end
        end else begin
            if (refresh_hit) begin
                if (asked_later) begin
                    later_ok[asked_chain] <= 1'b1;
                end else begin
                    next_ok[asked_chain] <= 1'b1;
                end
            end
            if (select) begin
                read_count[select_chain] <= plan_count[pick];
                read_bank[select_chain] <= plan_bank[pick];
                read_column[select_chain] <= plan_column[pick];
                if (advance) begin
                    read_row_of[select_chain] <= next_row[select_chain];
                    next_ok[select_chain] <= later_ok[select_chain] || refresh_moves;
                    later_ok[select_chain] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHAINS; c++) begin
            if (select_crosses && (select_chain == 3'(c))) begin
                next_row[c] <= refresh_moves ? link_next : later_row[c];
            end else if (refresh_hit && !asked_later && (asked_chain == 3'(c))) begin
                next_row[c] <= link_next;
            end
            if (refresh_hit && asked_later && (asked_chain == 3'(c))) begin
                later_row[c] <= link_next;
            end
        end
    end

    // Selected line
    line_t      sel_line;
    logic [5:0] sel_column;
    logic [4:0] sel_bank;
    logic [7:0] sel_row;
    logic [7:0] sel_next_row;
    logic [3:0] sel_need;
    logic       sel_free;
    logic [7:0] sel_free_row;
    logic [2:0] sel_free_chain;
    logic       sel_ends;

    always_ff @(posedge clk) begin
        if (reset) begin
            sel_valid <= 1'b0;
        end else if (select) begin
            sel_valid <= 1'b1;
        end else if (!even && !nl_valid) begin
            sel_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (select) begin
            sel_line.buffer <= pick;
            sel_line.first <= plan_first[pick];
            sel_line.last <= plan_last[pick];
            sel_line.dwords <= plan_dwords[pick];
            sel_line.address <= cur_address[pick];
            sel_line.kept <= plan_kept[pick];
            sel_column <= read_column[select_chain];
            sel_bank <= read_bank[select_chain];
            sel_row <= read_row_of[select_chain];
            sel_next_row <= next_row[select_chain];
            sel_need <= pick_need;
            sel_free <= advance;
            sel_free_row <= read_row_of[select_chain];
            sel_free_chain <= select_chain;
        end
    end

    // Spread the line over the banks: masks by the word's place in the
    // line, turned to the line's first bank
    function automatic logic [N_BANKS-1:0] turn(input logic [N_BANKS-1:0] mask, input logic [4:0] amount);
        turn = mask;
        for (int j = 0; j < 5; j++) begin
            if (amount[j]) begin
                for (int k = 0; k < N_BANKS; k++) begin
                    mask[(k + (1 << j)) % N_BANKS] = turn[k];
                end
                turn = mask;
            end
        end
    endfunction

    logic [N_BANKS-1:0] first_banks;
    logic [N_BANKS-1:0] second_banks;
    logic [N_BANKS-1:0] next_banks;

    always_comb begin
        logic [N_BANKS-1:0] first_mask;
        logic [N_BANKS-1:0] second_mask;
        logic [N_BANKS-1:0] next_mask;
        for (int i = 0; i < N_BANKS; i++) begin
            first_mask[i] = (i < 4) && (5'(i) < 5'(sel_need));
            second_mask[i] = (i >= 4) && (5'(i) < 5'(sel_need));
            next_mask[i] = 6'(i) + sel_column >= BANKS;
        end
        first_banks = turn(first_mask, sel_bank);
        second_banks = turn(second_mask, sel_bank);
        next_banks = turn(next_mask, sel_bank);
    end

    // Next line, ready to issue
    line_t              nl_line;
    logic [N_BANKS-1:0] nl_first_banks;
    logic [N_BANKS-1:0] nl_second_banks;
    logic [8*N_BANKS-1:0] nl_rows;
    logic [4:0]         nl_first;
    logic [4:0]         nl_second;
    logic               nl_free;
    logic [7:0]         nl_free_row;
    logic [2:0]         nl_free_chain;
    logic               nl_ends;
    logic               compute;
    logic               issue;

    assign compute = !even && sel_valid && !nl_valid;
    assign issue = even && nl_valid && drain_room && !half_reset && !half_quiesce;

    always_ff @(posedge clk) begin
        if (reset) begin
            nl_valid <= 1'b0;
        end else if (compute) begin
            nl_valid <= 1'b1;
        end else if (issue) begin
            nl_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (compute) begin
            logic [5:0] second;
            second = 6'(sel_bank) + 6'd4;
            nl_line <= sel_line;
            nl_first_banks <= first_banks;
            nl_second_banks <= second_banks;
            for (int k = 0; k < N_BANKS; k++) begin
                nl_rows[8*k +: 8] <= next_banks[k] ? sel_next_row : sel_row;
            end
            nl_first <= sel_bank;
            nl_second <= (second >= BANKS) ? 5'(second - BANKS) : second[4:0];
            nl_free <= sel_free;
            nl_free_row <= sel_free_row;
            nl_free_chain <= sel_free_chain;
        end
    end

    // Issue the two reads of a line, and free a row once its last read has
    // issued, so that no later write to the row can overtake the read
    logic [N_BANKS-1:0] pending_banks;
    logic [4:0]         pending_first;
    logic               pending_free;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_enable <= '0;
            pending_banks <= '0;
            pending_free <= 1'b0;
            free_valid <= 1'b0;
        end else if (even) begin
            read_enable <= issue ? nl_first_banks : '0;
            pending_banks <= issue ? nl_second_banks : '0;
            pending_free <= issue && nl_free;
            free_valid <= 1'b0;
        end else begin
            read_enable <= pending_banks;
            pending_banks <= '0;
            pending_free <= 1'b0;
            free_valid <= pending_free;
        end
    end

    // Hold each bank's row for both reads; the rows load whether or not the
    // line issues, since only the enables depend on the drain
    always_ff @(posedge clk) begin
        if (even && nl_valid) begin
            read_row <= nl_rows;
            read_first <= nl_first;
            pending_first <= nl_second;
            free_row <= nl_free_row;
            free_chain <= nl_free_chain;
        end else if (!even) begin
            read_first <= pending_first;
        end
    end

    // Follow the line to the core read register
    line_t issued_line;
    line_t landing_line;
    logic  issued_ends;
    logic  landing_ends;
    logic [255:0] line_low;
    logic [255:0] line_high;

    always_ff @(posedge clk) begin
        if (reset) begin
            issued_valid <= 1'b0;
            landing_valid <= 1'b0;
            line_info[0] <= 1'b0;
        end else if (even) begin
            issued_valid <= issue;
            landing_valid <= issued_valid;
            line_info[0] <= landing_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (even) begin
            issued_line <= nl_line;
            landing_line <= issued_line;
            line_info[52:1] <= landing_line;
        end
    end

    // Mark the line that ends its draw; a late end goes to the youngest line
    always_ff @(posedge clk) begin
        if (select) begin
            sel_ends <= plan_finishes[pick];
        end else if (mark && sel_valid) begin
            sel_ends <= 1'b1;
        end
        if (compute) begin
            nl_ends <= sel_ends;
        end else if (mark && !sel_valid && nl_valid && !issue) begin
            nl_ends <= 1'b1;
        end
        if (even) begin
            issued_ends <= nl_ends || (mark && !sel_valid && nl_valid);
            landing_ends <= issued_ends || (mark && !sel_valid && !nl_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (landing_valid && !even) begin
            line_low <= read_data;
        end
        if (landing_valid && even) begin
            line_high <= read_data;
        end
    end

    assign line_data = {line_high, line_low};

    // Draw pointers, reset a cycle after a full reset reaches the unit
    logic full_reset_late;

    always_ff @(posedge clk) begin
        full_reset_late <= full_reset;
    end

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            drain_ptr <= 7'd0;
        end else if (!reset && ((even && landing_valid && landing_ends) || (flip && end_now && !finish_picked))) begin
            drain_ptr <= drain_ptr + 7'd1;
        end
    end

    // Restart after a core reset from the first draw not fully drained
    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            select_ptr <= 7'd0;
            next_draw <= 7'd1;
        end else if (reset) begin
            select_ptr <= drain_ptr;
            next_draw <= drain_ptr + 7'd1;
        end else if (flip) begin
            select_ptr <= next_draw;
            next_draw <= next_draw + 7'd1;
        end
    end

    // Destinations, final once the token engine says so; they are taken
    // only for a draw that has started, so that the settings are those of
    // the enabled block
    logic [6:0]   dest_slot_draw;
    logic [3:0]   dest_hold_ok;
    logic [3:0]   dest_hold_partial;
    logic [127:0] dest_hold_offset;
    logic [6:0]   dest_hold_draw;
    logic [3:0]   dest_own_ok;
    logic [127:0] dest_own_offset;
    logic [6:0]   dest_own_draw;
    logic [3:0]   dest_sum_ok;
    logic [6:0]   dest_sum_draw;
    logic [37:0]  dest_sum_address [4];
    logic [29:0]  dest_sum_room [4];
    logic         dest_pending;

    always_comb begin
        dest_pending = 1'b0;
        for (int b = 0; b < 4; b++) begin
            dest_pending = dest_pending || !cur_dest[b];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            dest_slot_draw <= 7'd0;
            dest_hold_ok <= 4'd0;
            dest_hold_partial <= 4'd0;
            dest_hold_draw <= 7'd0;
        end else begin
            dest_slot_draw <= dest_pending ? select_ptr : next_draw;
            dest_hold_ok <= dest_ok;
            dest_hold_partial <= dest_partial;
            dest_hold_draw <= dest_slot_draw;
        end
    end

    always_ff @(posedge clk) begin
        dest_hold_offset <= dest_offset;
    end

    assign dest_slot = dest_slot_draw[4:0];

    // Complete a partial early sum with the previous draw's own sizes, which
    // this unit holds once that draw's counts are known; the token engine
    // would add the same sizes only after reading them from the count table
    logic        own_known;
    logic        own_for_next;
    logic [32:0] own_sum [4];
    logic [3:0]  own_ok;

    always_comb begin
        own_for_next = dest_hold_draw == next_draw;
        own_known = own_for_next ? cur_known : ((dest_hold_draw == select_ptr) && prev_known);
        for (int b = 0; b < 4; b++) begin
            logic [27:0] size;
            size = own_for_next ? cur_size[b] : prev_size[b];
            own_sum[b] = {1'b0, dest_hold_offset[32*b +: 32]} + {3'b000, size, 2'b00};
            own_ok[b] = dest_hold_partial[b] && own_known && (own_sum[b] <= {1'b0, limit[32*b +: 32]});
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            dest_own_ok <= 4'd0;
            dest_own_draw <= 7'd0;
        end else begin
            dest_own_ok <= dest_hold_ok | own_ok;
            dest_own_draw <= dest_hold_draw;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            dest_own_offset[32*b +: 32] <= dest_hold_ok[b] ? dest_hold_offset[32*b +: 32] : own_sum[b][31:0];
        end
    end

    // Add each offset to its base and measure the room before the limit
    always_ff @(posedge clk) begin
        if (reset) begin
            dest_sum_ok <= 4'd0;
            dest_sum_draw <= 7'd0;
        end else begin
            dest_sum_ok <= dest_own_ok;
            dest_sum_draw <= dest_own_draw;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            logic [30:0] difference;
            difference = {1'b0, limit[32*b + 2 +: 30]} - {1'b0, dest_own_offset[32*b + 2 +: 30]};
            dest_sum_address[b] <= base[40*b + 2 +: 38] + 38'(dest_own_offset[32*b + 2 +: 30]);
            dest_sum_room[b] <= difference[30] ? 30'd0 : difference[29:0];
        end
    end

    // Watch the first context that lacks its counts. The count table answers
    // with a close of the watched slot while it writes it, and reads the
    // macros for a draw already seen closing; an answer belongs to the
    // draw watched or asked in the cycle before it.
    logic       cur_needs;
    logic       nxt_needs;
    logic       watch_next;
    logic       watch_ended;
    logic [6:0] count_draw;
    logic [6:0] answer_draw;

    assign cur_needs = cur_started && !cur_lost && !cur_known;
    assign nxt_needs = nxt_started && !nxt_lost && !nxt_known;
    assign watch_next = !cur_needs;
    assign watch_ended = watch_next ? (nxt_state[2:1] == 2'b01) : (cur_entry.state[2:1] == 2'b01);

    always_ff @(posedge clk) begin
        if (reset) begin
            seq_count_req <= 1'b0;
            count_draw <= 7'd0;
        end else if (seq_count_req) begin
            if (seq_count_ack) begin
                seq_count_req <= 1'b0;
            end
        end else begin
            seq_count_req <= (cur_needs || nxt_needs) && watch_ended && !seq_count_ack;
            count_draw <= watch_next ? next_draw : select_ptr;
        end
    end

    always_ff @(posedge clk) begin
        answer_draw <= count_draw;
    end

    assign seq_count_slot = count_draw[4:0];

    // Which context each arrival is for
    logic dest_cur;
    logic dest_nxt;
    logic count_cur;
    logic count_nxt;

    assign dest_cur = (dest_sum_draw == select_ptr) && cur_started;
    assign dest_nxt = (dest_sum_draw == next_draw) && nxt_started;
    assign count_cur = seq_count_ack && (answer_draw == select_ptr);
    assign count_nxt = seq_count_ack && (answer_draw == next_draw);

    // Next context, taken over by the current one at a flip
    always_ff @(posedge clk) begin
        if (reset || flip) begin
            nxt_known <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                nxt_dest[b] <= 1'b0;
            end
        end else begin
            if (count_nxt) begin
                nxt_known <= 1'b1;
            end
            for (int b = 0; b < 4; b++) begin
                if (dest_nxt && dest_sum_ok[b]) begin
                    nxt_dest[b] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (dest_nxt && dest_sum_ok[b] && !nxt_dest[b]) begin
                nxt_address[b] <= dest_sum_address[b];
                nxt_room[b] <= dest_sum_room[b];
            end
            if (count_nxt) begin
                nxt_remain[b] <= seq_count_data[28*b +: 28];
            end
        end
    end

    // Current context
    always_ff @(posedge clk) begin
        if (reset) begin
            round <= 2'd3;
            cur_known <= 1'b0;
            prev_known <= 1'b0;
            cur_lines <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                cur_dest[b] <= 1'b0;
                cur_tail[b] <= 1'b0;
                cur_done[b] <= 28'd0;
            end
        end else if (flip) begin
            round <= 2'd3;
            cur_known <= nxt_known || count_nxt;
            prev_known <= cur_known;
            cur_lines <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                cur_dest[b] <= nxt_dest[b] || (dest_nxt && dest_sum_ok[b]);
                cur_tail[b] <= 1'b0;
                cur_done[b] <= 28'd0;
            end
        end else begin
            if (select) begin
                round <= pick;
                cur_lines <= 1'b1;
            end
            if (count_cur) begin
                cur_known <= 1'b1;
            end
            for (int b = 0; b < 4; b++) begin
                if (select && (pick == 2'(b))) begin
                    cur_done[b] <= plan_done[b];
                    cur_tail[b] <= !plan_last[b];
                end
                if (dest_cur && dest_sum_ok[b]) begin
                    cur_dest[b] <= 1'b1;
                end
            end
        end
    end

    // Stream addresses and room before the limit, data behind the flags;
    // counts can arrive while a line of the draw is picked, and after a
    // line was planned without them, which is then a whole line
    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            logic        picked_here;
            logic [27:0] count_left;
            logic [27:0] count_after;
            picked_here = select && (pick == 2'(b));
            count_left = seq_count_data[28*b +: 28] - cur_done[b];
            count_after = seq_count_data[28*b +: 28] - plan_done[b];
            if (flip) begin
                cur_address[b] <= (dest_nxt && dest_sum_ok[b] && !nxt_dest[b]) ? dest_sum_address[b] : nxt_address[b];
                cur_room[b] <= (dest_nxt && dest_sum_ok[b] && !nxt_dest[b]) ? dest_sum_room[b] : nxt_room[b];
                cur_remain[b] <= count_nxt ? seq_count_data[28*b +: 28] : nxt_remain[b];
                cur_size[b] <= count_nxt ? seq_count_data[28*b +: 28] : nxt_remain[b];
                prev_size[b] <= cur_size[b];
            end else begin
                if (dest_cur && dest_sum_ok[b] && !cur_dest[b]) begin
                    cur_address[b] <= dest_sum_address[b];
                    cur_room[b] <= dest_sum_room[b];
                end else if (picked_here) begin
                    cur_address[b] <= plan_address[b];
                    cur_room[b] <= plan_room[b];
                end
                if (count_cur) begin
                    cur_remain[b] <= picked_here ? count_after : count_left;
                    cur_size[b] <= seq_count_data[28*b +: 28];
                end else if (picked_here) begin
                    cur_remain[b] <= plan_known ? plan_remain[b] : cur_remain[b] - 28'd16;
                end
            end
        end
    end

endmodule
