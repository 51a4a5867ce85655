// Core copy of the divider phase

module sob_phase (
    input  logic       clk,
    input  logic       reset,
    input  logic       div_align,
    input  logic       align_allowed,
    input  logic       status_clear,
    output logic [1:0] core_phase,
    output logic       align_phase
);

    logic wrong_phase;

    // Follow the hub divider
    // No reset, as in the divider: phase 3 is loaded where the divider loads
    // (0,0), so phase 0 starts at the edge where both divided clocks rise.
    always_ff @(posedge clk) begin
        if (div_align && align_allowed) begin
            core_phase <= 2'd3;
        end else begin
            core_phase <= core_phase + 2'd1;
        end
    end

    // Flag an align pulse that would move running clocks
    // A pulse at an edge that ends phase 2 would load the phase that comes
    // next anyway, so it is in phase and changes nothing.
    assign wrong_phase = div_align & ~align_allowed & (core_phase != 2'd2);

    // Hold the status bit until cleared
    // A clear is taken only in phase 0, the first core cycle of the clk_qtr
    // cycle that holds it, so that an error later in that cycle stays set.
    always_ff @(posedge clk) begin
        if (reset) begin
            align_phase <= 1'b0;
        end else if (wrong_phase) begin
            align_phase <= 1'b1;
        end else if (status_clear && core_phase == 2'd0) begin
            align_phase <= 1'b0;
        end
    end

endmodule
