// Per-draw dword count table

module sob_count_table (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Count writes at draw close
    input  logic [1:0]   close_valid,
    input  logic [9:0]   close_slot,
    input  logic [223:0] close_counts,
    output logic [1:0]   close_done,

    // Token engine reads
    input  logic         count_req,
    input  logic [4:0]   count_slot,
    output logic         count_ack,
    output logic [111:0] count_data,

    // Drain sequencer reads
    input  logic         seq_count_req,
    input  logic [4:0]   seq_count_slot,
    output logic         seq_count_ack,
    output logic [111:0] seq_count_data
);

    // Buffer b of slot s sits at address {s, b[0]} of the low macro for
    // buffers 0 and 1 and of the high macro for buffers 2 and 3
    typedef enum logic [2:0] {
        IDLE,
        WRITE_0,
        WRITE_1,
        TOKEN_READ,
        SEQUENCER_READ
    } operation_t;

    operation_t  start;
    operation_t  second;
    logic        engine;
    logic [4:0]  slot;
    logic        macro_ce;
    logic        macro_we;
    logic [5:0]  macro_addr;
    logic [27:0] wdata_lo;
    logic [27:0] wdata_hi;
    logic [27:0] rdata_lo;
    logic [27:0] rdata_hi;
    logic        capture_low;
    logic        capture_high;
    logic        capture_token;
    logic        engine_1_next;
    logic        token_ready;
    logic        token_next;

    // Pick the next operation: closes first, then reads
    // Closes of the two engines alternate, so that the close of a held
    // token's draw waits for at most one write of the other engine. A token
    // read that waited through a write goes next, because back-to-back
    // closes of small draws would otherwise starve it and delay the token.
    assign token_ready = count_req && !count_ack && !(capture_high && capture_token);

    always_comb begin
        if (token_next && token_ready) begin
            start = TOKEN_READ;
        end else if (close_valid[0] && !(close_valid[1] && engine_1_next)) begin
            start = WRITE_0;
        end else if (close_valid[1]) begin
            start = WRITE_1;
        end else if (token_ready) begin
            start = TOKEN_READ;
        end else if (seq_count_req && !seq_count_ack && !(capture_high && !capture_token)) begin
            start = SEQUENCER_READ;
        end else begin
            start = IDLE;
        end
        if (second != IDLE) begin
            start = IDLE;
        end
    end

    // Each operation takes two macro cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            second <= IDLE;
        end else if (second != IDLE) begin
            second <= IDLE;
        end else begin
            second <= start;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_1_next <= 1'b0;
        end else if (start == WRITE_0) begin
            engine_1_next <= 1'b1;
        end else if (start == WRITE_1) begin
            engine_1_next <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            token_next <= 1'b0;
        end else if (start == TOKEN_READ) begin
            token_next <= 1'b0;
        end else if (((start == WRITE_0) || (start == WRITE_1)) && token_ready) begin
            token_next <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (second == IDLE) begin
            engine <= (start == WRITE_1);
            case (start)
                WRITE_0: slot <= close_slot[4:0];
                WRITE_1: slot <= close_slot[9:5];
                TOKEN_READ: slot <= count_slot;
                default: slot <= seq_count_slot;
            endcase
        end
    end

    // Drive both macros
    always_comb begin
        macro_ce = (start != IDLE) || (second != IDLE);
        if (second != IDLE) begin
            macro_we = (second == WRITE_0) || (second == WRITE_1);
            macro_addr = {slot, 1'b1};
            wdata_lo = close_counts[112*engine + 28 +: 28];
            wdata_hi = close_counts[112*engine + 84 +: 28];
        end else begin
            macro_we = (start == WRITE_0) || (start == WRITE_1);
            case (start)
                WRITE_0: macro_addr = {close_slot[4:0], 1'b0};
                WRITE_1: macro_addr = {close_slot[9:5], 1'b0};
                TOKEN_READ: macro_addr = {count_slot, 1'b0};
                default: macro_addr = {seq_count_slot, 1'b0};
            endcase
            wdata_lo = (start == WRITE_1) ? close_counts[112 +: 28] : close_counts[0 +: 28];
            wdata_hi = (start == WRITE_1) ? close_counts[168 +: 28] : close_counts[56 +: 28];
        end
    end

    // Clock each macro only in the cycles that it is enabled, through a
    // gate of its own beside it
    logic lo_clk;
    logic hi_clk;

    sob_clock_gate u_lo_gate (
        .clk(clk),
        .enable(macro_ce),
        .test_enable(scan_en),
        .gclk(lo_clk)
    );

    sob_clock_gate u_hi_gate (
        .clk(clk),
        .enable(macro_ce),
        .test_enable(scan_en),
        .gclk(hi_clk)
    );

    sob_sram_64x28 u_sram_lo (
        .clk   (lo_clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (wdata_lo),
        .rdata (rdata_lo)
    );

    sob_sram_64x28 u_sram_hi (
        .clk   (hi_clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (wdata_hi),
        .rdata (rdata_hi)
    );

    // Report a close once its second half is written
    assign close_done[0] = (second == WRITE_0);
    assign close_done[1] = (second == WRITE_1);

    // Send the sequencer a close of the slot that it watches. Outside its
    // own reads the answer register follows the close of the watched slot,
    // which only the acknowledge has to wait for.
    logic [1:0]   forward;
    logic [111:0] closing_counts;
    logic         sequencer_busy;

    assign closing_counts = (close_valid[1] && (close_slot[9:5] == seq_count_slot)) ? close_counts[223:112] : close_counts[111:0];
    assign sequencer_busy = (second == SEQUENCER_READ) || (capture_high && !capture_token);

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            forward[e] = !seq_count_req && !seq_count_ack && close_valid[e] && (close_slot[5*e +: 5] == seq_count_slot);
        end
    end

    // Capture the read data one and two edges after each read
    always_ff @(posedge clk) begin
        if (reset) begin
            capture_high <= 1'b0;
        end else begin
            capture_high <= (second == TOKEN_READ) || (second == SEQUENCER_READ);
        end
    end

    always_ff @(posedge clk) begin
        if (second != IDLE) begin
            capture_token <= (second == TOKEN_READ);
        end
    end

    assign capture_low = (second == TOKEN_READ) || (second == SEQUENCER_READ);

    always_ff @(posedge clk) begin
        if (capture_low && (second == TOKEN_READ)) begin
            count_data[27:0] <= rdata_lo;
            count_data[83:56] <= rdata_hi;
        end
        if (capture_high && capture_token) begin
            count_data[55:28] <= rdata_lo;
            count_data[111:84] <= rdata_hi;
        end
        if (capture_low && (second == SEQUENCER_READ)) begin
            seq_count_data[27:0] <= rdata_lo;
            seq_count_data[83:56] <= rdata_hi;
        end else if (!sequencer_busy) begin
            seq_count_data[27:0] <= closing_counts[27:0];
            seq_count_data[83:56] <= closing_counts[83:56];
        end
        if (capture_high && !capture_token) begin
            seq_count_data[55:28] <= rdata_lo;
            seq_count_data[111:84] <= rdata_hi;
        end else if (!sequencer_busy) begin
            seq_count_data[55:28] <= closing_counts[55:28];
            seq_count_data[111:84] <= closing_counts[111:84];
        end
    end

    // Hold the token engine's acknowledge until its request falls
    always_ff @(posedge clk) begin
        if (reset) begin
            count_ack <= 1'b0;
            seq_count_ack <= 1'b0;
        end else begin
            if (capture_high && capture_token) begin
                count_ack <= 1'b1;
            end else if (!count_req) begin
                count_ack <= 1'b0;
            end
            seq_count_ack <= (capture_high && !capture_token) || (forward != 2'b00);
        end
    end

endmodule
