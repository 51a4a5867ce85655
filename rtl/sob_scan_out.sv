// Scan outputs

module sob_scan_out (
    input  logic       scan_mode,
    input  logic [7:0] chain_tail,
    output logic [7:0] scan_out
);

    // Hold each chain output low outside test mode
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
        AND2x2_ASAP7_75t_R u_cell (
            .A(chain_tail[chain]),
            .B(scan_mode),
            .Y(scan_out[chain])
        );
    end

endmodule
