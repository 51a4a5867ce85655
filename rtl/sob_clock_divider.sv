// Clock divider

module sob_clock_divider (
    input  logic clk,
    input  logic div_align,
    input  logic align_allowed,
    output logic half_enable,
    output logic qtr_enable
);

    logic load;
    logic half_count;
    logic qtr_count;
    logic half_next;
    logic qtr_next;

    // Step (1,1), (0,1), (1,0), (0,0), or load (0,0) on an allowed align
    // No reset: the pair runs from power-up, and only div_align sets its phase.
    assign load = div_align & align_allowed;
    assign half_next = ~load & ~half_count;
    assign qtr_next = ~load & (qtr_count ^ ~half_count);

    always_ff @(posedge clk) begin
        half_count <= half_next;
        qtr_count <= qtr_next;
    end

    // Enable the gates at the edge that enters a state with the bit high
    // The enables come from the next state, so that a load passes no pulse
    // and is known even while the count is not.
    assign half_enable = half_next;
    assign qtr_enable = half_next & qtr_next;

endmodule
