// Drain

module sob_drain (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,
    input  logic         core_reset,
    input  logic         scan_en,

    // Lines from the drain sequencer
    // line_info holds {kept[4:0], address[39:2], dwords[4:0], last, first,
    // buffer[1:0], valid}, valid in bit 0
    input  logic [511:0] line_data,
    input  logic [52:0]  line_info,
    output logic         drain_room,

    // Fabric port
    output logic         fab_valid,
    output logic [33:0]  fab_addr,
    output logic [511:0] fab_data,
    output logic [15:0]  fab_dw_en,
    input  logic         fab_credit,

    // Status
    input  logic         status_clear,
    output logic         half_status,
    output logic [5:0]   credit_count
);

    // Line buffer slots
    // A line whose issue drain_room allowed after clk_half edge h reaches the
    // gather register by edge h + 3, so two lines may be on their way when a
    // third is allowed. At full rate the gather register and the buffer hold
    // two lines, which makes five slots.
    localparam int LINE_SLOTS = 5;
    localparam int ENTRY_WIDTH = 558;

    logic                   gather_valid;
    logic [511:0]           gather_data;
    logic [1:0]             gather_buffer;
    logic                   gather_last;
    logic [37:0]            gather_address;
    logic [4:0]             gather_kept;
    logic [511:0]           rotated;
    logic [ENTRY_WIDTH-1:0] push_entry;
    logic                   head_valid;
    logic [ENTRY_WIDTH-1:0] head;
    logic [2:0]             buffer_count;
    logic                   head_taken;
    logic                   credit_ok;
    logic                   discard;
    logic                   carry_held;
    logic                   write_valid;
    logic [2:0]             lines_next;
    logic                   room_previous;
    logic                   core_reset_seen;
    logic                   core_reset_rise;
    logic [2:0]             old_lines;
    logic [2:0]             old_lines_next;
    logic                   busy;
    logic                   clear_seen;
    logic                   half_loss;

    // Gather the line and its descriptor at every edge
    always_ff @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= line_info[0];
        end
    end

    always_ff @(posedge clk) begin
        gather_data <= line_data;
        gather_buffer <= line_info[2:1];
        gather_last <= line_info[4];
        gather_address <= line_info[47:10];
        gather_kept <= line_info[52:48];
    end

    // Check the descriptor
    // The drain writes the first kept dwords of a line. It reads the source
    // dword count only here and does not need the first-line flag. A last
    // line without dwords only flushes the carry.
    always_ff @(posedge clk) begin
        if (!reset && line_info[0]) begin
            assert (line_info[9:5] <= 5'd16 && (line_info[9:5] != 5'd0 || line_info[4]));
            assert (line_info[52:48] <= line_info[9:5]);
        end
    end

    // Rotate by the destination dword offset
    sob_drain_rotator u_rotator (
        .line_in(gather_data),
        .offset(gather_address[3:0]),
        .line_out(rotated)
    );

    // Queue the rotated line
    assign push_entry = {gather_kept, gather_address, gather_last, gather_buffer, rotated};

    sob_drain_line_buffer #(
        .WIDTH(ENTRY_WIDTH),
        .DEPTH(LINE_SLOTS)
    ) u_line_buffer (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .push(gather_valid),
        .push_entry(push_entry),
        .pop(head_taken),
        .head_valid(head_valid),
        .head(head),
        .count(buffer_count)
    );

    // Merge with the carry and write
    sob_drain_merge u_merge (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_data(head[511:0]),
        .head_buffer(head[513:512]),
        .head_last(head[514]),
        .head_address(head[552:515]),
        .head_kept(head[557:553]),
        .head_taken(head_taken),
        .credit_ok(credit_ok),
        .discard(discard),
        .carry_held(carry_held),
        .write_valid(write_valid),
        .write_address(fab_addr),
        .write_data(fab_data),
        .write_enable(fab_dw_en)
    );

    assign fab_valid = write_valid & ~quiesce;

    // Count fabric credits
    // Architectural: only a full reset clears the count, so it follows the
    // credits that return while the domain is in reset. The write on the port
    // holds one credit until the edge that ends it.
    always_ff @(posedge clk) begin
        if (full_reset) begin
            credit_count <= '0;
        end else if (fab_credit && !fab_valid && credit_count != 6'd63) begin
            credit_count <= credit_count + 6'd1;
        end else if (fab_valid && !fab_credit) begin
            credit_count <= credit_count - 6'd1;
        end
    end

    assign credit_ok = credit_count > {5'd0, fab_valid};

    // Count the lines held after this edge
    assign lines_next = 3'(line_info[0]) + 3'(gather_valid) + buffer_count - 3'(head_taken);

    // Allow a line while the slots hold it and the two on their way
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_room <= 1'b0;
            room_previous <= 1'b0;
        end else begin
            drain_room <= 4'(lines_next) + 4'(drain_room) + 4'(room_previous) < 4'(LINE_SLOTS);
            room_previous <= drain_room;
        end
    end

    // Discard the carries once the lines from before a core reset are out
    // Lines that reached the drain before the reset still complete their
    // streams, and carries of streams that the reset cut off are dropped.
    assign core_reset_rise = core_reset & ~core_reset_seen;
    assign old_lines_next = core_reset_rise ? lines_next : old_lines - 3'(head_taken && old_lines != 3'd0);
    assign discard = (core_reset_rise || old_lines != 3'd0) && old_lines_next == 3'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_reset_seen <= 1'b0;
            old_lines <= '0;
        end else begin
            core_reset_seen <= core_reset;
            old_lines <= old_lines_next;
        end
    end

    // Flag data that a half reset drops
    assign busy = line_info[0] | gather_valid | head_valid | write_valid | carry_held;

    // Architectural: only a full reset clears these, so that a clear and a
    // loss in one clk_qtr cycle act alike in and out of a half reset. A clear
    // is taken once, at the first edge that sees it, so that an error later
    // in the same clk_qtr cycle stays set.
    always_ff @(posedge clk) begin
        if (full_reset) begin
            clear_seen <= 1'b0;
        end else begin
            clear_seen <= status_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (full_reset) begin
            half_loss <= 1'b0;
        end else if (quiesce && busy) begin
            half_loss <= 1'b1;
        end else if (status_clear && !clear_seen) begin
            half_loss <= 1'b0;
        end
    end

    assign half_status = half_loss;

endmodule
