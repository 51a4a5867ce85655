// Drain line buffer

module sob_drain_line_buffer #(
    parameter int WIDTH = 558,
    parameter int DEPTH = 5
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_entry,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head,
    output logic [2:0]       count
);

    logic [WIDTH-1:0] visible [DEPTH];
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;

    // Store the pushed line
    // Each entry has a clock gate of its own in place of a hold mux on
    // every bit.
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        sob_clock_gate u_gate (
            .clk(clk),
            .enable(push & write_slot[k]),
            .test_enable(scan_en),
            .gclk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= push_entry;
        end

        // Mask all but the head for the read
        assign visible[k] = entry & {WIDTH{read_slot[k]}};
    end

    // Step the one-hot slots round the ring and move the count
    always_ff @(posedge clk) begin
        if (reset) begin
            write_slot <= DEPTH'(1);
            read_slot <= DEPTH'(1);
            count <= '0;
        end else begin
            if (push) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    // Read the head
    always_comb begin
        head = '0;
        for (int k = 0; k < DEPTH; k++) begin
            head = head | visible[k];
        end
    end

    assign head_valid = count != 3'd0;

    // Check the room that drain_room keeps
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && !pop && count == 3'(DEPTH)));
            assert (!(pop && count == 3'd0));
        end
    end

endmodule
