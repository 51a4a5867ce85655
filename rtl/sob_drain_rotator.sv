// Line rotator

module sob_drain_rotator (
    input  logic [511:0] line_in,
    input  logic [3:0]   offset,
    output logic [511:0] line_out
);

    logic [511:0] by_one;
    logic [511:0] by_two;
    logic [511:0] by_four;

    // Rotate up by whole dwords, one stage per offset bit
    // Source dword i lands in position (i + offset) mod 16.
    assign by_one = offset[0] ? {line_in[479:0], line_in[511:480]} : line_in;
    assign by_two = offset[1] ? {by_one[447:0], by_one[511:448]} : by_one;
    assign by_four = offset[2] ? {by_two[383:0], by_two[511:384]} : by_two;
    assign line_out = offset[3] ? {by_four[255:0], by_four[511:256]} : by_four;

endmodule
