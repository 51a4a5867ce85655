// Clock hub

module sob_clock_hub (
    input  logic clk_core,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic div_align,
    input  logic rst_half_n,
    input  logic rst_qtr_n,
    output logic align_allowed,
    output logic core_clk,
    output logic half_clk,
    output logic qtr_clk
);

    logic half_held;
    logic qtr_held;
    logic half_enable;
    logic qtr_enable;
    logic half_gated;
    logic qtr_gated;

    // See the divided domains' resets on the clk_core pin
    // These copies run while the divided clocks are still unknown at
    // power-up, which their own synchronizers cannot do.
    sob_reset_sync u_sync_half (
        .clk(clk_core),
        .reset_n(rst_half_n),
        .quiesce(),
        .reset(half_held)
    );

    sob_reset_sync u_sync_qtr (
        .clk(clk_core),
        .reset_n(rst_qtr_n),
        .quiesce(),
        .reset(qtr_held)
    );

    assign align_allowed = half_held & qtr_held;

    // Count the clk_core pin's edges
    sob_clock_divider u_divider (
        .clk(clk_core),
        .div_align(div_align),
        .align_allowed(align_allowed),
        .half_enable(half_enable),
        .qtr_enable(qtr_enable)
    );

    // Gate the clk_core pin into the divided clocks
    // Each gated clock rises with clk_core, so every register of the three
    // domains samples at the same instant, in silicon and in simulation.
    sob_clock_gate u_gate_half (
        .clk(clk_core),
        .enable(half_enable),
        .test_enable(1'b0),
        .gclk(half_gated)
    );

    sob_clock_gate u_gate_qtr (
        .clk(clk_core),
        .enable(qtr_enable),
        .test_enable(1'b0),
        .gclk(qtr_gated)
    );

    // Select scan_clk in test mode
    sob_clock_mux u_mux_core (
        .clk_func(clk_core),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(core_clk)
    );

    sob_clock_mux u_mux_half (
        .clk_func(half_gated),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(half_clk)
    );

    sob_clock_mux u_mux_qtr (
        .clk_func(qtr_gated),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(qtr_clk)
    );

endmodule
