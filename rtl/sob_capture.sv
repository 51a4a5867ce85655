// Capture unit

module sob_capture #(
    parameter int N_BANKS = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,
    input  logic [1:0]   core_phase,

    // Engine 0 port
    input  logic         cap0_valid,
    output logic         cap0_ready,
    input  logic [127:0] cap0_data,
    input  logic [1:0]   cap0_buffer,
    input  logic [4:0]   cap0_draw,
    input  logic [2:0]   cap0_dwords,
    input  logic         cap0_last,

    // Engine 1 port
    input  logic         cap1_valid,
    output logic         cap1_ready,
    input  logic [127:0] cap1_data,
    input  logic [1:0]   cap1_buffer,
    input  logic [4:0]   cap1_draw,
    input  logic [2:0]   cap1_dwords,
    input  logic         cap1_last,

    // Settings, pointers and status
    input  logic         enable,
    input  logic [6:0]   fwd_ptr,
    input  logic [6:0]   token_draw,
    input  logic [6:0]   drain_ptr,
    // Bits 4 and 6 belong to this unit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   status_clear,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   core_status,

    // Draw table
    output logic [31:0]  slot_closed,
    output logic [95:0]  draw_state,
    output logic [31:0]  draw_engine,
    output logic [31:0]  draw_epoch,

    // Row allocation
    input  logic [1:0]   alloc_row_valid,
    input  logic [15:0]  alloc_row,
    input  logic [1:0]   rows_plenty,
    input  logic [7:0]   chain_reserve_ok,
    output logic [1:0]   alloc_take,
    output logic [5:0]   alloc_chain,
    output logic [15:0]  alloc_prev_row,

    // Write lanes
    output logic [5:0]   lane_valid,
    output logic [6*N_BANKS-1:0] lane_bank,
    output logic [47:0]  lane_row,
    output logic [383:0] lane_data,
    input  logic [5:0]   lane_taken,
    input  logic [2*N_BANKS-1:0] bank_count,
    input  logic [N_BANKS-1:0]   read_enable,

    // Words written per chain
    output logic [103:0] chain_written,

    // Count writes at draw close
    output logic [1:0]   close_valid,
    output logic [9:0]   close_slot,
    output logic [223:0] close_counts,
    input  logic [1:0]   close_done,

    // Counts of the token's draw at its close
    output logic         record_valid,
    output logic [6:0]   record_draw,
    output logic [111:0] record_counts
);

    localparam logic [2:0] FREE = 3'd0;
    localparam logic [2:0] OPEN = 3'd1;
    localparam logic [2:0] CLOSING = 3'd2;
    localparam logic [2:0] CLOSED = 3'd3;
    localparam logic [2:0] LOST_OPEN = 3'd5;
    localparam logic [2:0] LOST_CLOSED = 3'd7;

    logic [2:0]  state [32];
    logic [31:0] counts_written;
    logic [6:0]  oldest;
    logic [6:0]  close_ptr;
    logic [6:0]  event_draw [2];
    logic        draw_start [2];
    logic        draw_finish [2];
    logic        draw_lost [2];
    logic        holds_draw [2];
    logic        saturated [2];
    logic [31:0] flush_busy [2];
    logic [5:0]  granted;
    logic [13:0] close_draw;

    // Reset the draw tables a cycle after a full reset reaches the unit; the
    // port's own registers take full_reset at once, so that the first beat
    // after the reset is kept
    logic full_reset_late;

    always_ff @(posedge clk) begin
        full_reset_late <= full_reset;
    end

    // Take the pointer that is behind as the oldest draw in use
    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            oldest <= 7'd0;
        end else begin
            oldest <= ((fwd_ptr - drain_ptr) >= 7'd64) ? fwd_ptr : drain_ptr;
        end
    end

    // Engine pipelines
    sob_capture_engine #(
        .N_BANKS (N_BANKS),
        .ENGINE  (0)
    ) u_engine0 (
        .clk              (clk),
        .reset            (reset),
        .quiesce          (quiesce),
        .full_reset       (full_reset),
        .full_reset_late  (full_reset_late),
        .enable           (enable),
        .cap_valid        (cap0_valid),
        .cap_ready        (cap0_ready),
        .cap_data         (cap0_data),
        .cap_buffer       (cap0_buffer),
        .cap_draw         (cap0_draw),
        .cap_dwords       (cap0_dwords),
        .cap_last         (cap0_last),
        .oldest           (oldest),
        .close_ptr        (close_ptr[5:0]),
        .event_draw       (event_draw[0]),
        .draw_start       (draw_start[0]),
        .draw_finish      (draw_finish[0]),
        .draw_lost        (draw_lost[0]),
        .holds_draw       (holds_draw[0]),
        .saturated        (saturated[0]),
        .flush_busy       (flush_busy[0]),
        .row_valid        (alloc_row_valid[0]),
        .row              (alloc_row[7:0]),
        .rows_plenty      (rows_plenty[0]),
        .reserve_ok       (chain_reserve_ok[3:0]),
        .row_take         (alloc_take[0]),
        .row_chain        (alloc_chain[2:0]),
        .row_prev         (alloc_prev_row[7:0]),
        .lane_valid       (lane_valid[2:0]),
        .lane_bank        (lane_bank[3*N_BANKS-1:0]),
        .lane_row         (lane_row[23:0]),
        .lane_data        (lane_data[191:0]),
        .lane_taken       (granted[2:0]),
        .chain_written    (chain_written[51:0]),
        .close_valid      (close_valid[0]),
        .close_slot       (close_slot[4:0]),
        .close_draw       (close_draw[6:0]),
        .close_counts     (close_counts[111:0]),
        .close_done       (close_done[0])
    );

    // Engine 1 takes an unreserved row only while engine 0 cannot empty the pool
    sob_capture_engine #(
        .N_BANKS (N_BANKS),
        .ENGINE  (1)
    ) u_engine1 (
        .clk              (clk),
        .reset            (reset),
        .quiesce          (quiesce),
        .full_reset       (full_reset),
        .full_reset_late  (full_reset_late),
        .enable           (enable),
        .cap_valid        (cap1_valid),
        .cap_ready        (cap1_ready),
        .cap_data         (cap1_data),
        .cap_buffer       (cap1_buffer),
        .cap_draw         (cap1_draw),
        .cap_dwords       (cap1_dwords),
        .cap_last         (cap1_last),
        .oldest           (oldest),
        .close_ptr        (close_ptr[5:0]),
        .event_draw       (event_draw[1]),
        .draw_start       (draw_start[1]),
        .draw_finish      (draw_finish[1]),
        .draw_lost        (draw_lost[1]),
        .holds_draw       (holds_draw[1]),
        .saturated        (saturated[1]),
        .flush_busy       (flush_busy[1]),
        .row_valid        (alloc_row_valid[1]),
        .row              (alloc_row[15:8]),
        .rows_plenty      (rows_plenty[1]),
        .reserve_ok       (chain_reserve_ok[7:4]),
        .row_take         (alloc_take[1]),
        .row_chain        (alloc_chain[5:3]),
        .row_prev         (alloc_prev_row[15:8]),
        .lane_valid       (lane_valid[5:3]),
        .lane_bank        (lane_bank[6*N_BANKS-1:3*N_BANKS]),
        .lane_row         (lane_row[47:24]),
        .lane_data        (lane_data[383:192]),
        .lane_taken       (granted[5:3]),
        .chain_written    (chain_written[103:52]),
        .close_valid      (close_valid[1]),
        .close_slot       (close_slot[9:5]),
        .close_draw       (close_draw[13:7]),
        .close_counts     (close_counts[223:112]),
        .close_done       (close_done[1])
    );

    // Grant the lanes here as the bank slices do, from the same registers, so
    // that the lane queues pop without waiting for the slices' answer
    always_comb begin
        logic [1:0] capacity [N_BANKS];
        logic [1:0] room [6];
        logic [2:0] ahead;
        logic       same;
        for (int k = 0; k < N_BANKS; k++) begin
            capacity[k] = 2'd2 - bank_count[2*k +: 2] + {1'b0, !read_enable[k]};
        end
        for (int i = 0; i < 6; i++) begin
            room[i] = 2'd0;
            for (int k = 0; k < N_BANKS; k++) begin
                room[i] = room[i] | ({2{lane_bank[N_BANKS*i + k]}} & capacity[k]);
            end
            ahead = 3'b000;
            for (int j = 0; j < i; j++) begin
                same = lane_valid[j] && ((lane_bank[N_BANKS*i +: N_BANKS] & lane_bank[N_BANKS*j +: N_BANKS]) != '0);
                if (same) begin
                    ahead = {ahead[1:0], 1'b1};
                end
            end
            granted[i] = lane_valid[i]
                      && ((({room[i] == 2'd3, room[i][1], room[i] != 2'd0} & ~ahead) & {ahead[1:0], 1'b1}) != 3'd0);
        end
    end

    // Draw table
    logic [31:0] lose;
    logic        any_lost;

    // Find what a lone core reset drops: open draws, and closing or closed
    // ones in the 32 draws from drain_ptr
    always_comb begin
        for (int s = 0; s < 32; s++) begin
            logic in_window;
            in_window = draw_epoch[s] == (drain_ptr[5] ^ (5'(s) < drain_ptr[4:0]));
            lose[s] = (state[s] == OPEN)
                   || (((state[s] == CLOSING) || (state[s] == CLOSED)) && in_window);
        end
        any_lost = reset && !full_reset && ((lose != 32'd0) || holds_draw[0] || holds_draw[1]);
    end

    // Apply each engine's draw events one cycle after the beat was taken; an
    // event survives a lone core reset, which marks the draw lost next cycle
    logic       start_event [2];
    logic       finish_event [2];
    logic       event_lost [2];
    logic [6:0] event_number [2];

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            for (int e = 0; e < 2; e++) begin
                start_event[e] <= 1'b0;
                finish_event[e] <= 1'b0;
            end
        end else begin
            for (int e = 0; e < 2; e++) begin
                start_event[e] <= draw_start[e];
                finish_event[e] <= draw_finish[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            event_lost[e] <= draw_lost[e];
            event_number[e] <= event_draw[e];
        end
    end

    // A lost draw stays LOST_OPEN until its counts are written; the engine,
    // epoch and written flag of a slot are data behind its state
    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            for (int s = 0; s < 32; s++) begin
                state[s] <= FREE;
            end
        end else begin
            for (int s = 0; s < 32; s++) begin
                if (reset && lose[s]) begin
                    state[s] <= ((state[s] == CLOSED) || ((state[s] == CLOSING) && counts_written[s])) ? LOST_CLOSED : LOST_OPEN;
                end else if (!reset && (state[s] == CLOSING) && counts_written[s] && !flush_busy[0][s] && !flush_busy[1][s]) begin
                    state[s] <= CLOSED;
                end
            end
            for (int e = 0; e < 2; e++) begin
                if (close_done[e]) begin
                    counts_written[close_slot[5*e +: 5]] <= 1'b1;
                    if (state[close_slot[5*e +: 5]] == LOST_OPEN) begin
                        state[close_slot[5*e +: 5]] <= LOST_CLOSED;
                    end
                end
            end
            for (int e = 0; e < 2; e++) begin
                if (start_event[e]) begin
                    state[event_number[e][4:0]] <= event_lost[e] ? LOST_OPEN : (finish_event[e] ? CLOSING : OPEN);
                    counts_written[event_number[e][4:0]] <= 1'b0;
                    draw_engine[event_number[e][4:0]] <= 1'(e);
                    draw_epoch[event_number[e][4:0]] <= event_number[e][5];
                end else if (finish_event[e] && !event_lost[e]) begin
                    state[event_number[e][4:0]] <= CLOSING;
                end
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            draw_state[3*s +: 3] = state[s];
        end
    end

    // Advance past closed draws to find the oldest unclosed one
    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            close_ptr <= 7'd0;
        end else if (state[close_ptr[4:0]][0] && state[close_ptr[4:0]][1] && (draw_epoch[close_ptr[4:0]] == close_ptr[5])) begin
            close_ptr <= close_ptr + 7'd1;
        end
    end

    // Show the token engine the slots of its window from fwd_ptr
    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            slot_closed <= 32'd0;
        end else begin
            for (int s = 0; s < 32; s++) begin
                logic in_window;
                in_window = draw_epoch[s] == (fwd_ptr[5] ^ (5'(s) < fwd_ptr[4:0]));
                slot_closed[s] <= in_window && state[s][0] && state[s][1];
            end
        end
    end

    // Record the token draw's counts
    // A close is recorded as its count write completes. The draw after
    // token_draw is taken too unless the record already holds token_draw,
    // because token_draw moves on a clk_qtr edge and a close of the new draw
    // in that core cycle still compares with the old value. Only a full
    // reset clears the record, as it does the close records, so a held
    // token keeps its counts through a lone core reset.
    logic [6:0] token_next;
    logic       record_keep;
    logic [1:0] record_take;

    assign token_next = token_draw + 7'd1;
    assign record_keep = record_valid && (record_draw == token_draw);

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            logic [6:0] draw;
            draw = close_draw[7*e +: 7];
            record_take[e] = close_done[e] && ((draw == token_draw) || ((draw == token_next) && !record_keep));
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            record_valid <= 1'b0;
        end else if (record_take != 2'b00) begin
            record_valid <= 1'b1;
        end else if ((record_draw != token_draw) && (record_draw != token_next)) begin
            record_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (record_take[0]) begin
            record_draw <= close_draw[6:0];
            record_counts <= close_counts[111:0];
        end else if (record_take[1]) begin
            record_draw <= close_draw[13:7];
            record_counts <= close_counts[223:112];
        end
    end

    // Sticky status, cleared in the core cycle after the clk_qtr edge
    logic count_saturated;
    logic core_loss;

    always_ff @(posedge clk) begin
        if (full_reset_late) begin
            count_saturated <= 1'b0;
            core_loss <= 1'b0;
        end else begin
            if (saturated[0] || saturated[1]) begin
                count_saturated <= 1'b1;
            end else if ((core_phase == 2'd0) && status_clear[4]) begin
                count_saturated <= 1'b0;
            end
            if (any_lost) begin
                core_loss <= 1'b1;
            end else if ((core_phase == 2'd0) && status_clear[6]) begin
                core_loss <= 1'b0;
            end
        end
    end

    assign core_status = {core_loss, count_saturated};

    // Check the draw table, and the grants against the bank slices'
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (granted == lane_taken);
            for (int e = 0; e < 2; e++) begin
                if (start_event[e]) begin
                    assert ((state[event_number[e][4:0]] == FREE) || (state[event_number[e][4:0]][1:0] == 2'b11));
                end
            end
        end
    end

endmodule
