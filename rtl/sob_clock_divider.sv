// Clock divider

module sob_clock_divider (
    input  logic clk,
    input  logic div_align,
    input  logic align_allowed,
    output logic half_q,
    output logic qtr_q
);

    // Step (1,1), (0,1), (1,0), (0,0), or load (0,0) on an allowed align
    // No reset: the pair runs from power-up, and only div_align sets its phase.
    always_ff @(posedge clk) begin
        if (div_align && align_allowed) begin
            half_q <= 1'b0;
            qtr_q <= 1'b0;
        end else begin
            half_q <= ~half_q;
            qtr_q <= qtr_q ^ ~half_q;
        end
    end

endmodule
