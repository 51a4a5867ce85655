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
    localparam logic [2:0] CLOSED = 3'd3;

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

    // Draw contexts: the current draw and the next one
    logic        current;
    logic        counts_known [2];
    logic        dest_known [2][4];
    logic [37:0] address [2][4];
    logic [29:0] room [2][4];
    logic [27:0] done_dwords [2][4];
    logic [27:0] remain [2][4];
    logic [6:0]  context_draw [2];
    logic [6:0]  select_ptr;

    assign context_draw[0] = select_ptr + 7'(current);
    assign context_draw[1] = select_ptr + 7'(!current);

    // Register each context's draw table entry with the draw it was read for;
    // an entry read for another draw counts as not started
    logic       started [2];
    logic       lost [2];
    logic       open [2];
    logic       closed [2];
    logic       lost_closed [2];
    logic       engine [2];
    logic [2:0] entry_state [2];
    logic       entry_started [2];
    logic       entry_engine [2];
    logic [6:0] entry_draw [2];

    always_ff @(posedge clk) begin
        for (int x = 0; x < 2; x++) begin
            logic [4:0] slot;
            slot = context_draw[x][4:0];
            entry_state[x] <= draw_state[3*slot +: 3];
            entry_started[x] <= (draw_state[3*slot +: 3] != FREE) && (draw_epoch[slot] == context_draw[x][5]);
            entry_engine[x] <= draw_engine[slot];
            entry_draw[x] <= context_draw[x];
        end
    end

    always_comb begin
        for (int x = 0; x < 2; x++) begin
            started[x] = entry_started[x] && (entry_draw[x] == context_draw[x]);
            lost[x] = started[x] && entry_state[x][2];
            open[x] = started[x] && (entry_state[x] == OPEN);
            closed[x] = started[x] && (entry_state[x] == CLOSED);
            lost_closed[x] = started[x] && (entry_state[x] == 3'd7);
            engine[x] = entry_engine[x];
        end
    end

    // Link refresh
    logic [2:0] refresh_chain;
    logic       refresh_hit;
    logic       select_crosses;
    logic [2:0] select_chain;
    logic       next_ok_now [CHAINS];

    assign link_row = read_row_of[refresh_chain];
    assign refresh_hit = link_valid && !next_ok[refresh_chain] && !(select_crosses && (select_chain == refresh_chain));

    always_comb begin
        for (int c = 0; c < CHAINS; c++) begin
            next_ok_now[c] = next_ok[c] || (refresh_hit && (refresh_chain == 3'(c)));
        end
    end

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
    logic        eligible [4];
    logic [3:0]  need [4];
    logic        last [4];
    logic [4:0]  dwords [4];
    logic [4:0]  kept [4];
    logic        first [4];
    logic        stream_done [4];
    logic        finishes [4];
    logic        draw_done;

    always_comb begin
        logic [2:0]  c;
        logic [4:0]  wanted;
        logic        data_ok;
        logic        all_done;
        for (int b = 0; b < 4; b++) begin
            c = {engine[current], 2'(b)};
            if (counts_known[current] && (remain[current][b] < 28'd15)) begin
                need[b] = 4'((remain[current][b][3:0] + 4'd1) >> 1);
            end else begin
                need[b] = 4'd8;
            end
            // Keep one word beyond the line, so that a line taken before
            // the count is known is never the stream's last
            wanted = counts_known[current] ? 5'(need[b]) : 5'd9;
            if (picked && (picked_chain == c)) begin
                wanted = wanted + 5'(picked_need);
            end
            if (counts_known[current]) begin
                data_ok = (remain[current][b] != 28'd0);
            end else begin
                data_ok = open[current];
            end
            data_ok = data_ok && ((available[c][12:5] != 8'd0) || (available[c][4:0] >= wanted));
            eligible[b] = started[current] && !lost[current] && dest_known[current][b] && data_ok
                       && ((read_column[c] + 6'(need[b]) <= BANKS) || next_ok_now[c]);
            last[b] = counts_known[current] && (remain[current][b] <= 28'd16);
            dwords[b] = last[b] ? remain[current][b][4:0] : 5'd16;
            kept[b] = (room[current][b] >= 30'(dwords[b])) ? dwords[b] : room[current][b][4:0];
            first[b] = (done_dwords[current][b] == 28'd0);
            stream_done[b] = counts_known[current] && (remain[current][b] == 28'd0);
        end
        all_done = stream_done[0] && stream_done[1] && stream_done[2] && stream_done[3];
        for (int b = 0; b < 4; b++) begin
            finishes[b] = closed[current] && last[b];
            for (int o = 0; o < 4; o++) begin
                if (o != b) begin
                    finishes[b] = finishes[b] && stream_done[o];
                end
            end
        end
        draw_done = lost_closed[current] || (closed[current] && all_done);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int b = 0; b < 4; b++) begin
                plan_eligible[b] <= 1'b0;
            end
            plan_draw_done <= 1'b0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                plan_eligible[b] <= eligible[b];
            end
            plan_draw_done <= draw_done;
        end
    end

    // Work out each stream's values after its next line, for the pick to take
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
            logic [2:0] c;
            logic [5:0] column_sum;
            logic [5:0] bank_sum;
            c = {engine[current], 2'(b)};
            column_sum = read_column[c] + 6'(need[b]);
            bank_sum = 6'(read_bank[c]) + 6'(need[b]);
            plan_remain[b] <= remain[current][b] - 28'(dwords[b]);
            plan_done[b] <= done_dwords[current][b] + 28'(dwords[b]);
            plan_address[b] <= address[current][b] + 38'd16;
            plan_room[b] <= (room[current][b] > 30'd16) ? room[current][b] - 30'd16 : 30'd0;
            plan_count[b] <= read_count[c] + 13'(need[b]);
            plan_advance[b] <= (column_sum >= BANKS) && next_ok_now[c];
            plan_column[b] <= ((column_sum >= BANKS) && next_ok_now[c]) ? column_sum - BANKS : column_sum;
            plan_bank[b] <= (bank_sum >= BANKS) ? 5'(bank_sum - BANKS) : bank_sum[4:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            plan_need[b] <= need[b];
            plan_last[b] <= last[b];
            plan_dwords[b] <= dwords[b];
            plan_kept[b] <= kept[b];
            plan_first[b] <= first[b];
            plan_finishes[b] <= finishes[b];
        end
    end

    // Pick the next stream round robin
    logic [1:0] round;
    logic       select;
    logic [1:0] pick;
    logic       sel_valid;
    logic       flip;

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

    // A draw without lines finishes only once no line is on its way, so
    // that drain_ptr passes draws in order
    logic line_on_way;

    assign flip = even && (select ? plan_finishes[pick] : (plan_draw_done && !line_on_way));

    // Advance the picked chain
    logic [3:0] pick_need;
    logic       advance;

    assign select_chain = {engine[current], pick};
    assign pick_need = plan_need[pick];
    assign advance = plan_advance[pick];
    assign select_crosses = select && advance;

    // Refresh the crossing chain first, then the others in turn
    logic [2:0] refresh_following;

    always_comb begin
        logic found;
        found = 1'b0;
        refresh_following = refresh_chain;
        for (int i = 1; i <= CHAINS; i++) begin
            logic [2:0] c;
            c = refresh_chain + 3'(i);
            if (!found && !next_ok[c] && !(refresh_hit && (c == refresh_chain))) begin
                found = 1'b1;
                refresh_following = c;
            end
        end
        if (select_crosses) begin
            refresh_following = select_chain;
        end
    end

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

    always_ff @(posedge clk) begin
        if (reset) begin
            refresh_chain <= 3'd0;
        end else begin
            refresh_chain <= refresh_following;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int c = 0; c < CHAINS; c++) begin
                read_count[c] <= 13'd0;
                read_column[c] <= 6'd0;
                read_bank[c] <= 5'((2 * c) % N_BANKS);
                read_row_of[c] <= 8'(c);
                next_ok[c] <= 1'b0;
            end
        end else begin
            if (refresh_hit) begin
                next_ok[refresh_chain] <= 1'b1;
            end
            if (select) begin
                read_count[select_chain] <= plan_count[pick];
                read_bank[select_chain] <= plan_bank[pick];
                read_column[select_chain] <= plan_column[pick];
                if (advance) begin
                    read_row_of[select_chain] <= next_row[select_chain];
                    next_ok[select_chain] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refresh_hit) begin
            next_row[refresh_chain] <= link_next;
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
    logic       nl_valid;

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
            sel_line.address <= address[current][pick];
            sel_line.kept <= plan_kept[pick];
            sel_column <= read_column[select_chain];
            sel_bank <= read_bank[select_chain];
            sel_row <= read_row_of[select_chain];
            sel_next_row <= next_row[select_chain];
            sel_need <= pick_need;
            sel_free <= advance;
            sel_free_row <= read_row_of[select_chain];
            sel_free_chain <= select_chain;
            sel_ends <= plan_finishes[pick];
        end
    end

    // Spread the line over the banks
    logic [N_BANKS-1:0] first_banks;
    logic [N_BANKS-1:0] second_banks;
    logic [7:0]         bank_rows [N_BANKS];

    always_comb begin
        for (int k = 0; k < N_BANKS; k++) begin
            logic [5:0] offset;
            if (6'(k) >= 6'(sel_bank)) begin
                offset = 6'(k) - 6'(sel_bank);
            end else begin
                offset = 6'(k) + BANKS - 6'(sel_bank);
            end
            first_banks[k] = (offset < 6'(sel_need)) && (offset < 6'd4);
            second_banks[k] = (offset < 6'(sel_need)) && (offset >= 6'd4);
            bank_rows[k] = (sel_column + offset >= BANKS) ? sel_next_row : sel_row;
        end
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
                nl_rows[8*k +: 8] <= bank_rows[k];
            end
            nl_first <= sel_bank;
            nl_second <= (second >= BANKS) ? 5'(second - BANKS) : second[4:0];
            nl_free <= sel_free;
            nl_free_row <= sel_free_row;
            nl_free_chain <= sel_free_chain;
            nl_ends <= sel_ends;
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

    // Hold each bank's row for both reads
    always_ff @(posedge clk) begin
        if (issue) begin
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
    logic  issued_valid;
    logic  landing_valid;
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
            issued_ends <= nl_ends;
            landing_ends <= issued_ends;
            line_info[52:1] <= landing_line;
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
    assign line_on_way = sel_valid || nl_valid || issued_valid || landing_valid;

    // Draw pointers, contexts and their inputs
    logic [6:0] dest_draw;
    logic [4:0] seq_count_draw;
    logic [3:0] dest_hold_ok;
    logic [127:0] dest_hold_offset;
    logic [6:0] dest_hold_draw;
    logic [3:0] dest_low_ok;
    logic [6:0] dest_low_draw;
    logic [3:0] dest_sum_ok;
    logic [6:0] dest_sum_draw;
    logic [37:0] dest_sum_address [4];
    logic [29:0] dest_sum_room [4];
    logic       count_target;

    // Count a draw drained when its last line reaches the core read register
    always_ff @(posedge clk) begin
        if (full_reset) begin
            drain_ptr <= 7'd0;
        end else if (!reset && ((even && landing_valid && landing_ends) || (flip && !select))) begin
            drain_ptr <= drain_ptr + 7'd1;
        end
    end

    // Restart after a core reset from the first draw not fully drained
    always_ff @(posedge clk) begin
        if (full_reset) begin
            select_ptr <= 7'd0;
        end else if (reset) begin
            select_ptr <= drain_ptr;
        end else if (flip) begin
            select_ptr <= select_ptr + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            current <= 1'b0;
            round <= 2'd3;
            for (int x = 0; x < 2; x++) begin
                counts_known[x] <= 1'b0;
                for (int b = 0; b < 4; b++) begin
                    dest_known[x][b] <= 1'b0;
                    done_dwords[x][b] <= 28'd0;
                end
            end
        end else begin
            if (select) begin
                round <= pick;
                done_dwords[current][pick] <= plan_done[pick];
            end

            // Store counts of the requested draw
            if (seq_count_ack) begin
                counts_known[count_target] <= 1'b1;
            end

            // Store destinations as they become final
            for (int x = 0; x < 2; x++) begin
                if (context_draw[x] == dest_sum_draw) begin
                    for (int b = 0; b < 4; b++) begin
                        if (dest_sum_ok[b]) begin
                            dest_known[x][b] <= 1'b1;
                        end
                    end
                end
            end

            // Clear the finished context for the draw after next
            if (flip) begin
                current <= !current;
                round <= 2'd3;
                counts_known[current] <= 1'b0;
                for (int b = 0; b < 4; b++) begin
                    dest_known[current][b] <= 1'b0;
                    done_dwords[current][b] <= 28'd0;
                end
            end
        end
    end

    // Stream addresses and room before the limit, data behind dest_known
    always_ff @(posedge clk) begin
        for (int x = 0; x < 2; x++) begin
            for (int b = 0; b < 4; b++) begin
                if ((context_draw[x] == dest_sum_draw) && dest_sum_ok[b] && !dest_known[x][b]) begin
                    address[x][b] <= dest_sum_address[b];
                    room[x][b] <= dest_sum_room[b];
                end else if (select && (x == 32'(current)) && (b == 32'(pick))) begin
                    address[x][b] <= plan_address[b];
                    room[x][b] <= plan_room[b];
                end
            end
        end
    end

    // Counts arrive only for closed draws, which no pick touches while open
    always_ff @(posedge clk) begin
        for (int x = 0; x < 2; x++) begin
            for (int b = 0; b < 4; b++) begin
                if (seq_count_ack && (count_target == 1'(x))) begin
                    remain[x][b] <= seq_count_data[28*b +: 28] - done_dwords[x][b];
                end else if (select && (x == 32'(current)) && (b == 32'(pick))) begin
                    remain[x][b] <= plan_remain[b];
                end
            end
        end
    end

    // Ask the token engine for the draw that still lacks a destination; its
    // answer holds only the draws in the 32 from drain_ptr
    always_comb begin
        logic pending;
        pending = 1'b0;
        for (int b = 0; b < 4; b++) begin
            pending = pending || !dest_known[current][b];
        end
        dest_draw = pending ? context_draw[current] : context_draw[!current];
    end

    logic [6:0] dest_slot_draw;

    always_ff @(posedge clk) begin
        if (reset) begin
            dest_slot_draw <= 7'd0;
            dest_hold_ok <= 4'd0;
            dest_hold_draw <= 7'd0;
        end else begin
            dest_slot_draw <= dest_draw;
            dest_hold_ok <= dest_ok;
            dest_hold_draw <= dest_slot_draw;
        end
    end

    always_ff @(posedge clk) begin
        dest_hold_offset <= dest_offset;
    end

    // Add each offset to its base and measure the room before the limit
    always_ff @(posedge clk) begin
        if (reset) begin
            dest_sum_ok <= 4'd0;
            dest_sum_draw <= 7'd0;
        end else begin
            dest_sum_ok <= dest_low_ok;
            dest_sum_draw <= dest_low_draw;
        end
    end

    // Add in two halves over two cycles; the low half's carry goes on
    logic [19:0] dest_low_sum [4];
    logic        dest_low_carry [4];
    logic [17:0] dest_low_base [4];
    logic [9:0]  dest_low_offset [4];
    logic [29:0] dest_low_room [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            dest_low_ok <= 4'd0;
            dest_low_draw <= 7'd0;
        end else begin
            dest_low_ok <= dest_hold_ok;
            dest_low_draw <= dest_hold_draw;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            logic [30:0] difference;
            logic [20:0] low;
            difference = {1'b0, limit[32*b + 2 +: 30]} - {1'b0, dest_hold_offset[32*b + 2 +: 30]};
            low = {1'b0, base[40*b + 2 +: 20]} + {1'b0, dest_hold_offset[32*b + 2 +: 20]};
            dest_low_sum[b] <= low[19:0];
            dest_low_carry[b] <= low[20];
            dest_low_base[b] <= base[40*b + 22 +: 18];
            dest_low_offset[b] <= dest_hold_offset[32*b + 22 +: 10];
            dest_low_room[b] <= difference[30] ? 30'd0 : difference[29:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            dest_sum_address[b] <= {dest_low_base[b] + 18'(dest_low_offset[b]) + 18'(dest_low_carry[b]), dest_low_sum[b]};
            dest_sum_room[b] <= dest_low_room[b];
        end
    end

    assign dest_slot = dest_slot_draw[4:0];

    // Read the counts of a closed draw, the current one first

    // A context keeps its draw until the draw is drained, which needs the
    // counts, so the answer goes to the context that asked
    always_ff @(posedge clk) begin
        if (reset) begin
            seq_count_req <= 1'b0;
            seq_count_draw <= 5'd0;
            count_target <= 1'b0;
        end else if (seq_count_req) begin
            if (seq_count_ack) begin
                seq_count_req <= 1'b0;
            end
        end else if (closed[current] && !counts_known[current]) begin
            seq_count_req <= 1'b1;
            seq_count_draw <= context_draw[current][4:0];
            count_target <= current;
        end else if (closed[!current] && !counts_known[!current]) begin
            seq_count_req <= 1'b1;
            seq_count_draw <= context_draw[!current][4:0];
            count_target <= !current;
        end
    end

    assign seq_count_slot = seq_count_draw;

endmodule
