// Storage row allocator

module sob_storage_alloc (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Rows offered to the engines
    output logic [1:0]   alloc_row_valid,
    output logic [15:0]  alloc_row,
    output logic [1:0]   rows_plenty,
    output logic [7:0]   chain_reserve_ok,
    input  logic [1:0]   alloc_take,
    input  logic [5:0]   alloc_chain,
    input  logic [15:0]  alloc_prev_row,

    // Row links
    input  logic [7:0]   link_row,
    output logic [7:0]   link_next,
    output logic         link_valid,

    // Row freeing
    input  logic         free_valid,
    input  logic [7:0]   free_row,
    input  logic [2:0]   free_chain
);

    localparam int ROWS = 256;
    localparam int CHAINS = 8;
    localparam int RESERVE = 8;

    // Rows that are free and not yet found for an engine
    logic [ROWS-1:0] free_map;

    // Search every second cycle, engine 0 from the bottom and engine 1 from
    // the top, for an engine with room among its two found rows; a found row
    // leaves the map in the cycle between searches
    logic       search_turn;
    logic [1:0] found_valid;
    logic [7:0] found_row [2];
    logic [1:0] spare_valid;
    logic [7:0] spare_row [2];
    logic [1:0] found_new;
    logic [7:0] new_row [2];

    always_ff @(posedge clk) begin
        if (reset) begin
            search_turn <= 1'b0;
        end else begin
            search_turn <= !search_turn;
        end
    end

    // Find the lowest and the highest row of the map, by groups of sixteen
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [3:0]  group_high [16];
    logic [3:0]  low_group;
    logic [3:0]  high_group;
    logic [7:0]  lowest;
    logic [7:0]  highest;
    logic        any_free;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_any[g] = (free_map[16*g +: 16] != 16'd0);
            group_low[g] = 4'd0;
            group_high[g] = 4'd0;
            for (int i = 15; i >= 0; i--) begin
                if (free_map[16*g + i]) begin
                    group_low[g] = 4'(i);
                end
            end
            for (int i = 0; i < 16; i++) begin
                if (free_map[16*g + i]) begin
                    group_high[g] = 4'(i);
                end
            end
        end
        low_group = 4'd0;
        high_group = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if (group_any[g]) begin
                low_group = 4'(g);
            end
        end
        for (int g = 0; g < 16; g++) begin
            if (group_any[g]) begin
                high_group = 4'(g);
            end
        end
        any_free = (group_any != 16'd0);
        lowest = {low_group, group_low[low_group]};
        highest = {high_group, group_high[high_group]};
    end

    // Offer each engine its found row when its offer is empty or taken
    logic [1:0] refill;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            refill[e] = found_valid[e] && (!alloc_row_valid[e] || alloc_take[e]);
        end
    end

    // The found row goes to the offer first, the spare behind it
    logic [1:0] search;

    assign search[0] = search_turn && !spare_valid[0] && any_free;
    assign search[1] = search_turn && !spare_valid[1] && any_free && !(search[0] && (lowest == highest));

    always_ff @(posedge clk) begin
        if (reset) begin
            found_valid <= 2'b00;
            spare_valid <= 2'b00;
            found_new <= 2'b00;
        end else begin
            found_new <= search;
            for (int e = 0; e < 2; e++) begin
                if (refill[e] || !found_valid[e]) begin
                    found_valid[e] <= spare_valid[e] || search[e];
                    spare_valid[e] <= spare_valid[e] && search[e];
                end else begin
                    spare_valid[e] <= spare_valid[e] || search[e];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            logic [7:0] result;
            result = (e == 0) ? lowest : highest;
            if (refill[e] || !found_valid[e]) begin
                found_row[e] <= spare_valid[e] ? spare_row[e] : result;
                if (spare_valid[e]) begin
                    spare_row[e] <= result;
                end
            end else if (search[e]) begin
                spare_row[e] <= result;
            end
            if (search[e]) begin
                new_row[e] <= result;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_row_valid <= 2'b00;
        end else begin
            for (int e = 0; e < 2; e++) begin
                if (refill[e]) begin
                    alloc_row_valid[e] <= 1'b1;
                end else if (alloc_take[e]) begin
                    alloc_row_valid[e] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 2; e++) begin
            if (refill[e]) begin
                alloc_row[8*e +: 8] <= found_row[e];
            end
        end
    end

    // Keep the free map, with rows 0 to 7 held by the chains from reset
    logic map_clk;

    sob_clock_gate u_map_gate (
        .clk(clk),
        .enable(reset || free_valid || (found_new != 2'b00)),
        .test_enable(scan_en),
        .gclk(map_clk)
    );

    always_ff @(posedge map_clk) begin
        if (reset) begin
            free_map <= {{(ROWS - CHAINS){1'b1}}, {CHAINS{1'b0}}};
        end else begin
            for (int r = 0; r < ROWS; r++) begin
                if (free_valid && (free_row == 8'(r))) begin
                    free_map[r] <= 1'b1;
                end else if ((found_new[0] && (new_row[0] == 8'(r))) || (found_new[1] && (new_row[1] == 8'(r)))) begin
                    free_map[r] <= 1'b0;
                end
            end
        end
    end

    // Count free rows and the rows each chain holds, a cycle after each take
    // and free
    logic [1:0]  taken;
    logic [5:0]  taken_chain;
    logic        freed;
    logic [2:0]  freed_chain;
    logic [8:0]  free_count;
    logic [8:0]  held [CHAINS];

    always_ff @(posedge clk) begin
        if (reset) begin
            taken <= 2'b00;
            freed <= 1'b0;
        end else begin
            taken <= alloc_take;
            freed <= free_valid;
        end
    end

    always_ff @(posedge clk) begin
        taken_chain <= alloc_chain;
        freed_chain <= free_chain;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_count <= 9'(ROWS - CHAINS);
            for (int c = 0; c < CHAINS; c++) begin
                held[c] <= 9'd1;
            end
        end else begin
            free_count <= free_count + 9'(freed) - 9'(taken[0]) - 9'(taken[1]);
            for (int c = 0; c < CHAINS; c++) begin
                held[c] <= held[c]
                         + 9'(taken[0] && (taken_chain[2:0] == 3'(c)))
                         + 9'(taken[1] && (taken_chain[5:3] == 3'(c)))
                         - 9'(freed && (freed_chain == 3'(c)));
            end
        end
    end

    // Apply the reserve rule to counts that may miss the takes of the cycle
    // before, so each engine's bound is two rows higher
    assign rows_plenty[0] = free_count > 9'(RESERVE + 2);
    assign rows_plenty[1] = free_count > 9'(RESERVE + 3);

    always_comb begin
        for (int c = 0; c < CHAINS; c++) begin
            chain_reserve_ok[c] = held[c] < 9'd2;
        end
    end

    // Link each new row behind the chain's previous row, one cycle after the
    // take; a reader asks for the link only once words beyond the row are
    // written, which is later
    logic [15:0]     linked_prev;
    logic [15:0]     linked_row;
    logic [7:0]      link [ROWS];
    logic [ROWS-1:0] link_ok;

    always_ff @(posedge clk) begin
        linked_prev <= alloc_prev_row;
        linked_row <= alloc_row;
    end

    // Clock each group of 32 rows only in reset and while a take names one
    // of its rows
    localparam int GROUP_ROWS = 32;

    for (genvar g = 0; g < ROWS / GROUP_ROWS; g++) begin : g_link
        logic                  link_clk;
        logic [7:0]            group_link [GROUP_ROWS];
        logic [GROUP_ROWS-1:0] group_ok;

        sob_clock_gate u_link_gate (
            .clk(clk),
            .enable(reset
                    || (taken[0] && ((linked_prev[7:5] == 3'(g)) || (linked_row[7:5] == 3'(g))))
                    || (taken[1] && ((linked_prev[15:13] == 3'(g)) || (linked_row[15:13] == 3'(g))))),
            .test_enable(scan_en),
            .gclk(link_clk)
        );

        always_ff @(posedge link_clk) begin
            if (reset) begin
                group_ok <= '0;
            end else begin
                for (int i = 0; i < GROUP_ROWS; i++) begin
                    if ((taken[0] && (linked_prev[7:0] == 8'(GROUP_ROWS * g + i)))
                        || (taken[1] && (linked_prev[15:8] == 8'(GROUP_ROWS * g + i)))) begin
                        group_ok[i] <= 1'b1;
                    end else if ((taken[0] && (linked_row[7:0] == 8'(GROUP_ROWS * g + i)))
                                 || (taken[1] && (linked_row[15:8] == 8'(GROUP_ROWS * g + i)))) begin
                        group_ok[i] <= 1'b0;
                    end
                end
            end
        end

        always_ff @(posedge link_clk) begin
            for (int e = 0; e < 2; e++) begin
                if (taken[e] && (linked_prev[8*e+5 +: 3] == 3'(g))) begin
                    group_link[linked_prev[8*e +: 5]] <= linked_row[8*e +: 8];
                end
            end
        end

        for (genvar i = 0; i < GROUP_ROWS; i++) begin : g_row
            assign link[GROUP_ROWS*g + i] = group_link[i];
        end
        assign link_ok[GROUP_ROWS*g +: GROUP_ROWS] = group_ok;
    end

    assign link_next = link[link_row];
    assign link_valid = link_ok[link_row];

    // Check the bookkeeping
    always_ff @(posedge clk) begin
        if (!reset) begin
            for (int e = 0; e < 2; e++) begin
                if (alloc_take[e]) begin
                    assert (alloc_row_valid[e]);
                end
            end
            if (free_valid) begin
                assert (!free_map[free_row]);
            end
            if (freed) begin
                assert (held[freed_chain] > 9'd1);
            end
        end
    end

endmodule
