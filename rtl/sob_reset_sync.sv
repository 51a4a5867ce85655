// Reset synchronizer

module sob_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic quiesce,
    output logic reset
);

    logic s1;
    logic s2;
    logic s3;

    // Synchronize assertion and release
    // The stages need no reset, since they follow the pin within three edges.
    always_ff @(posedge clk) begin
        s1 <= ~reset_n;
        s2 <= s1;
        s3 <= s2;
    end

    // Quiesce the ports one edge ahead of reset
    assign quiesce = s2 | s3;
    assign reset = s3;

endmodule
