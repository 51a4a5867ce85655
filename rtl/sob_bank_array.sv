// Bank array

module sob_bank_array #(
    parameter int N_BANKS = 16
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,

    // Write lanes
    input  logic [5:0]             lane_valid,
    input  logic [6*N_BANKS-1:0]   lane_bank,
    input  logic [47:0]            lane_row,
    input  logic [383:0]           lane_data,
    output logic [5:0]             lane_taken,
    output logic [2*N_BANKS-1:0]   bank_count,

    // Reads
    input  logic [N_BANKS-1:0]     read_enable,
    input  logic [8*N_BANKS-1:0]   read_row,
    input  logic [4:0]             read_first,
    output logic [255:0]           read_data
);

    logic [5:0]  bank_taken [N_BANKS];
    logic [63:0] read_word [N_BANKS];
    logic        macro_ce [N_BANKS];
    logic        macro_we [N_BANKS];
    logic [7:0]  macro_addr [N_BANKS];
    logic [63:0] macro_wdata [N_BANKS];
    logic [63:0] macro_rdata [N_BANKS];
    logic [4:0]  first_macro;
    logic [N_BANKS-1:0] select [4];

    // Bank slices; a lane's bank comes one-hot
    for (genvar k = 0; k < N_BANKS; k++) begin : g_bank
        logic [5:0] lane_hit;

        always_comb begin
            for (int i = 0; i < 6; i++) begin
                lane_hit[i] = lane_valid[i] && lane_bank[N_BANKS*i + k];
            end
        end

        sob_bank_slice u_slice (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .lane_hit    (lane_hit),
            .lane_row    (lane_row),
            .lane_data   (lane_data),
            .lane_taken  (bank_taken[k]),
            .queue_count (bank_count[2*k +: 2]),
            .read_enable (read_enable[k]),
            .read_row    (read_row[8*k +: 8]),
            .read_word   (read_word[k]),
            .macro_ce    (macro_ce[k]),
            .macro_we    (macro_we[k]),
            .macro_addr  (macro_addr[k]),
            .macro_wdata (macro_wdata[k]),
            .macro_rdata (macro_rdata[k])
        );

        // Clock the macro only in the cycles that it is enabled
        logic macro_clk;

        sob_clock_gate u_macro_gate (
            .clk(clk),
            .enable(macro_ce[k]),
            .test_enable(scan_en),
            .gclk(macro_clk)
        );

        sob_sram_256x64 u_sram (
            .clk   (macro_clk),
            .ce    (macro_ce[k]),
            .we    (macro_we[k]),
            .addr  (macro_addr[k]),
            .wdata (macro_wdata[k]),
            .rdata (macro_rdata[k])
        );
    end

    // Collect lane grants
    always_comb begin
        lane_taken = 6'd0;
        for (int k = 0; k < N_BANKS; k++) begin
            lane_taken = lane_taken | bank_taken[k];
        end
    end

    // Follow the read to the read registers
    always_ff @(posedge clk) begin
        first_macro <= read_first;
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < N_BANKS; k++) begin
                select[j][k] <= ((32'(first_macro) + j) % N_BANKS) == k;
            end
        end
    end

    // Read crossbar
    always_comb begin
        read_data = 256'd0;
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < N_BANKS; k++) begin
                read_data[64*j +: 64] = read_data[64*j +: 64] | ({64{select[j][k]}} & read_word[k]);
            end
        end
    end

endmodule
