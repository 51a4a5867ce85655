// Clock hub

module sob_clock_hub (
    input  logic clk_core,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic div_align,
    input  logic align_allowed,
    output logic core_clk,
    output logic half_clk,
    output logic qtr_clk
);

    logic half_q;
    logic qtr_q;

    // Divide the clk_core pin
    sob_clock_divider u_divider (
        .clk(clk_core),
        .div_align(div_align),
        .align_allowed(align_allowed),
        .half_q(half_q),
        .qtr_q(qtr_q)
    );

    // Select scan_clk in test mode
    sob_clock_mux u_mux_core (
        .clk_func(clk_core),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(core_clk)
    );

    sob_clock_mux u_mux_half (
        .clk_func(half_q),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(half_clk)
    );

    sob_clock_mux u_mux_qtr (
        .clk_func(qtr_q),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(qtr_clk)
    );

endmodule
