// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
    output logic [27:0] rd_out,
    input  logic [5:0]  addr_in,
    input  logic        we_in,
    input  logic [27:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [27:0] memory [64];

    // Write the word, or read it out after the edge
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
