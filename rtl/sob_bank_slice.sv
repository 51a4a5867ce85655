// Bank slice

module sob_bank_slice (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Write lanes, highest priority first
    input  logic [5:0]   lane_hit,
    input  logic [47:0]  lane_row,
    input  logic [383:0] lane_data,
    output logic [5:0]   lane_taken,
    output logic [1:0]   queue_count,

    // Read
    input  logic         read_enable,
    input  logic [7:0]   read_row,
    output logic [63:0]  read_word,

    // Macro pins
    output logic         macro_ce,
    output logic         macro_we,
    output logic [7:0]   macro_addr,
    output logic [63:0]  macro_wdata,
    input  logic [63:0]  macro_rdata
);

    localparam int LANES = 6;

    logic [5:0]  hit;
    logic [1:0]  count;
    logic [7:0]  queue_row [2];
    logic [63:0] queue_data [2];
    logic [1:0]  capacity;
    logic        served;
    logic        direct;
    logic [7:0]  direct_row;
    logic [63:0] direct_data;
    logic [1:0]  next_count;
    logic [7:0]  next_row [2];
    logic [63:0] next_data [2];
    logic        read_pending;
    logic        bypass_hit;
    logic [63:0] bypass_data;

    assign hit = lane_hit;

    // Grant the read, then the queue head, then one lane word
    assign served = !read_enable && (count != 2'd0);
    assign direct = !read_enable && (count == 2'd0) && (hit != 6'd0);

    // Rank the lanes that hit this bank as thermometer flags: at least one,
    // two or three higher-priority lanes hit too
    logic [2:0] ahead [LANES];
    logic [2:0] total;

    always_comb begin
        logic [2:0] seen;
        seen = 3'b000;
        for (int i = 0; i < LANES; i++) begin
            ahead[i] = seen;
            if (hit[i]) begin
                seen = {seen[1:0], 1'b1};
            end
        end
        total = seen;
    end

    // Take lanes while the queue has room: the read or the queue head takes
    // the macro, else the first lane writes it directly
    logic [2:0] room;

    assign capacity = 2'd2 - count + {1'b0, !read_enable};
    assign room = {capacity == 2'd3, capacity >= 2'd2, capacity != 2'd0};

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            lane_taken[i] = hit[i] && (((room & ~ahead[i]) & {ahead[i][1:0], 1'b1}) != 3'd0);
        end
    end

    // Select the direct write
    always_comb begin
        direct_row = 8'd0;
        direct_data = 64'd0;
        for (int i = 0; i < LANES; i++) begin
            if (hit[i] && !ahead[i][0]) begin
                direct_row = direct_row | lane_row[8*i +: 8];
                direct_data = direct_data | lane_data[64*i +: 64];
            end
        end
    end

    // Append taken lanes behind the entries that stay; the first appended
    // lane is the first hit, or the second when the first writes directly
    logic [1:0]  staying;
    logic [7:0]  append_row [2];
    logic [63:0] append_data [2];
    logic [1:0]  appended;

    assign staying = count - {1'b0, served};

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            append_row[j] = 8'd0;
            append_data[j] = 64'd0;
            for (int i = 0; i < LANES; i++) begin
                logic at_place;
                if (direct) begin
                    at_place = (j == 0) ? (ahead[i][0] && !ahead[i][1]) : (ahead[i][1] && !ahead[i][2]);
                end else begin
                    at_place = (j == 0) ? !ahead[i][0] : (ahead[i][0] && !ahead[i][1]);
                end
                if (hit[i] && at_place) begin
                    append_row[j] = append_row[j] | lane_row[8*i +: 8];
                    append_data[j] = append_data[j] | lane_data[64*i +: 64];
                end
            end
        end
    end

    // Count what joins the queue, at most its free entries
    always_comb begin
        logic [1:0] waiting;
        waiting = direct ? total[2:1] : total[1:0];
        if (waiting[1] && (staying == 2'd0)) begin
            appended = 2'd2;
        end else if (waiting[0] && (staying != 2'd2)) begin
            appended = 2'd1;
        end else begin
            appended = 2'd0;
        end
        next_count = staying + appended;
        case (staying)
            2'd0: begin
                next_row[0] = append_row[0];
                next_data[0] = append_data[0];
                next_row[1] = append_row[1];
                next_data[1] = append_data[1];
            end
            2'd1: begin
                next_row[0] = served ? queue_row[1] : queue_row[0];
                next_data[0] = served ? queue_data[1] : queue_data[0];
                next_row[1] = append_row[0];
                next_data[1] = append_data[0];
            end
            default: begin
                next_row[0] = queue_row[0];
                next_data[0] = queue_data[0];
                next_row[1] = queue_row[1];
                next_data[1] = queue_data[1];
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
        end else begin
            count <= next_count;
        end
    end

    assign queue_count = count;

    // Queue entries are data behind the count, so their clock runs only
    // while a lane hits or the head is served, and in reset
    logic queue_clk;

    sob_clock_gate u_queue_gate (
        .clk(clk),
        .enable(reset || served || (hit != 6'd0)),
        .test_enable(scan_en),
        .gclk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        queue_row[0] <= next_row[0];
        queue_data[0] <= next_data[0];
        queue_row[1] <= next_row[1];
        queue_data[1] <= next_data[1];
    end

    // Drive the macro
    assign macro_ce = read_enable || served || direct;
    assign macro_we = !read_enable;
    assign macro_addr = read_enable ? read_row : (served ? queue_row[0] : direct_row);
    assign macro_wdata = served ? queue_data[0] : direct_data;

    // Take a queued word that the read hits, the youngest first
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    logic bypass_clk;

    sob_clock_gate u_bypass_gate (
        .clk(clk),
        .enable(read_enable),
        .test_enable(scan_en),
        .gclk(bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
        bypass_hit <= ((count == 2'd2) && (queue_row[1] == read_row))
                   || ((count != 2'd0) && (queue_row[0] == read_row));
        bypass_data <= ((count == 2'd2) && (queue_row[1] == read_row)) ? queue_data[1] : queue_data[0];
    end

    // Register the read data at once
    logic word_clk;

    sob_clock_gate u_word_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
        read_word <= bypass_hit ? bypass_data : macro_rdata;
    end

    // Check the queue bound
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (count != 2'd3);
        end
    end

endmodule
