// Line merge and fabric output register

module sob_drain_merge (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Head of the line buffer, already rotated
    input  logic         head_valid,
    input  logic [511:0] head_data,
    input  logic [1:0]   head_buffer,
    input  logic         head_last,
    input  logic [37:0]  head_address,
    input  logic [4:0]   head_kept,
    output logic         head_taken,

    // Credits and carries
    input  logic         credit_ok,
    input  logic         discard,
    output logic         carry_held,

    // Fabric output register
    output logic         write_valid,
    output logic [33:0]  write_address,
    output logic [511:0] write_data,
    output logic [15:0]  write_enable
);

    logic [3:0]   offset;
    logic [33:0]  line_address;
    logic [15:0]  written;
    logic [14:0]  low;
    logic [15:0]  main_enable;
    logic [14:0]  rest_enable;
    logic [479:0] carry_word [4];
    logic [14:0]  carry_enable [4];
    logic [1:0]   carry_select;
    logic [479:0] selected_data;
    logic [14:0]  selected_enable;
    logic [15:0]  line_enable;
    logic [511:0] merged_data;
    logic         main_any;
    logic         line_any;
    logic         rest_any;
    logic         flush_pending;
    logic [1:0]   flush_buffer;
    logic         send_line;
    logic         send_flush;

    // Split the destination dword address
    assign offset = head_address[3:0];
    assign line_address = head_address[37:4];

    // Mark the written dwords of the rotated line
    // Position p holds source dword (p - offset) mod 16. Positions below the
    // offset belong to the next destination line and become the carry.
    for (genvar p = 0; p < 16; p++) begin : g_written
        logic [3:0] source_index;

        assign source_index = 4'(p) - offset;
        assign written[p] = {1'b0, source_index} < head_kept;
    end

    for (genvar p = 0; p < 15; p++) begin : g_low
        assign low[p] = 4'(p) < offset;
    end

    assign main_enable = written & {1'b1, ~low};
    assign rest_enable = written[14:0] & low;

    // Tell from the counts alone whether each part holds a dword
    // Source dword 0 always lands in the line, and the carry takes dwords
    // 16 - offset and up.
    assign main_any = head_kept != 5'd0;
    assign rest_any = 6'(head_kept) + 6'(offset) > 6'd16;

    // Select the carry of the buffer in hand
    assign carry_select = flush_pending ? flush_buffer : head_buffer;
    assign selected_data = carry_word[carry_select];
    assign selected_enable = carry_enable[carry_select];

    // Merge the carry into the line
    // A stream's first line finds its buffer's carry empty, since every
    // stream ends with a line marked last and a reset clears the carries.
    assign line_enable = main_enable | {1'b0, selected_enable};
    assign line_any = main_any | (|selected_enable);

    for (genvar p = 0; p < 15; p++) begin : g_merge
        assign merged_data[32*p +: 32] = (flush_pending || low[p]) ? selected_data[32*p +: 32] : head_data[32*p +: 32];
    end
    assign merged_data[511:480] = head_data[511:480];

    // Take the head when its write, if any, has a credit
    // A line wholly past the limit and without carry writes nothing and
    // needs no credit.
    assign head_taken = head_valid & ~flush_pending & (credit_ok | ~line_any);
    assign send_line = head_taken & line_any;
    assign send_flush = flush_pending & credit_ok;

    // Flush the carry after a stream's last line
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_pending <= 1'b0;
        end else if (head_taken) begin
            flush_pending <= head_last & rest_any;
        end else if (send_flush) begin
            flush_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (head_taken) begin
            flush_buffer <= head_buffer;
        end
    end

    // Keep one carry per buffer
    // On a discard the carries of streams that a core reset cut off are
    // cleared, but a flush that is already due still goes out.
    for (genvar b = 0; b < 4; b++) begin : g_carry
        always_ff @(posedge clk) begin
            if (reset) begin
                carry_enable[b] <= '0;
            end else if (head_taken && head_buffer == 2'(b)) begin
                carry_enable[b] <= (discard && !head_last) ? 15'd0 : rest_enable;
            end else if (flush_pending && flush_buffer == 2'(b)) begin
                if (send_flush) begin
                    carry_enable[b] <= '0;
                end
            end else if (discard) begin
                carry_enable[b] <= '0;
            end
        end

        // Gate the clock of the carry data
        logic         carry_clk;
        logic [479:0] carry_data;

        sob_clock_gate u_gate (
            .clk(clk),
            .enable(head_taken && head_buffer == 2'(b)),
            .test_enable(scan_en),
            .gclk(carry_clk)
        );

        always_ff @(posedge carry_clk) begin
            carry_data <= head_data[479:0];
        end

        assign carry_word[b] = carry_data;
    end

    assign carry_held = |{carry_enable[0], carry_enable[1], carry_enable[2], carry_enable[3]};

    // Load the fabric output register
    // The flush line follows the stream's last line, at the next address.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_address <= '0;
            write_enable <= '0;
        end else begin
            write_valid <= send_line | send_flush;
            if (send_flush) begin
                write_address <= write_address + 34'd1;
                write_enable <= {1'b0, selected_enable};
            end else if (send_line) begin
                write_address <= line_address;
                write_enable <= line_enable;
            end else begin
                write_enable <= '0;
            end
        end
    end

    // Data behind write_valid
    always_ff @(posedge clk) begin
        write_data <= merged_data;
    end

endmodule
