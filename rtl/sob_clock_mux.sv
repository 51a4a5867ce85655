// Scan clock mux

module sob_clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic scan_mode,
    output logic clk_out
);

    logic func_select;

    // Invert the select for the functional leg
    INVx1_ASAP7_75t_R u_select_inv (
        .A(scan_mode),
        .Y(func_select)
    );

    // Select the clock
    // scan_mode must change only while both clocks are low, so that neither
    // leg passes a short pulse.
    AO22x2_ASAP7_75t_R u_cell (
        .A1(clk_func),
        .A2(func_select),
        .B1(clk_scan),
        .B2(scan_mode),
        .Y(clk_out)
    );

endmodule
