// Register port

module sob_reg_port #(
    parameter int N_BANKS = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         quiesce,
    input  logic         full_reset,

    // Request and acknowledge
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Settings
    output logic         enable,
    output logic [1:0]   die,
    output logic [159:0] base,
    output logic [127:0] limit,

    // Status sources and clears
    input  logic [2:0]   token_status,
    input  logic [1:0]   core_status,
    input  logic         align_phase,
    input  logic         half_status,
    output logic [7:0]   status_clear,

    // Read-only sources
    input  logic [5:0]   credit_count,
    input  logic [5:0]   token_ptr
);

    localparam logic [7:0] ADDR_CTRL   = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_CREDIT = 8'h02;
    localparam logic [7:0] ADDR_INFO   = 8'h03;

    logic         ack_q;
    logic [31:0]  rdata_q;
    logic         take;
    logic         commit;
    logic         settings_write;
    logic         ctrl_write;
    logic         status_write;
    logic         refused;
    logic [25:0]  base_low [4];
    logic [7:0]   base_high [4];
    logic [29:0]  limit_word [4];
    logic [3:0]   status_local;
    logic [7:0]   status_word;
    logic [31:0]  read_word;

    // Take a request, complete it one cycle later
    assign take = reg_req && !ack_q && !quiesce;
    assign reg_ack = ack_q && !quiesce;

    always_ff @(posedge clk) begin
        if (reset) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= take;
        end
    end

    // Commit a write at the edge that completes it, so that a request dropped
    // by a reset has no effect. The requester still holds the address and data.
    assign commit = reg_req && reg_ack && reg_we;
    assign ctrl_write = commit && (reg_addr == ADDR_CTRL);
    assign status_write = commit && (reg_addr == ADDR_STATUS);
    assign settings_write = commit && (reg_addr[7:4] == 4'h1) && (reg_addr[3:2] != 2'b11);
    assign refused = (ctrl_write && enable && (reg_wdata[2:1] != die))
                     || (settings_write && enable);

    // CTRL
    always_ff @(posedge clk) begin
        if (full_reset) begin
            enable <= 1'b0;
            die <= 2'd0;
        end else if (ctrl_write && !refused) begin
            enable <= reg_wdata[0];
            die <= reg_wdata[2:1];
        end
    end

    // Bases and limits
    always_ff @(posedge clk) begin
        if (full_reset) begin
            for (int b = 0; b < 4; b++) begin
                base_low[b] <= '0;
                base_high[b] <= '0;
                limit_word[b] <= '0;
            end
        end else if (settings_write && !enable) begin
            case (reg_addr[3:2])
                2'b00: base_low[reg_addr[1:0]] <= reg_wdata[31:6];
                2'b01: base_high[reg_addr[1:0]] <= reg_wdata[7:0];
                default: limit_word[reg_addr[1:0]] <= reg_wdata[31:2];
            endcase
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            base[40*b +: 40] = {base_high[b], base_low[b], 6'd0};
            limit[32*b +: 32] = {limit_word[b], 2'd0};
        end
    end

    // Keep the token engine's and the port's own sticky bits; a new error wins
    // over a clear in the same cycle
    always_ff @(posedge clk) begin
        if (full_reset) begin
            status_local <= '0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                if (token_status[i]) begin
                    status_local[i] <= 1'b1;
                end else if (status_write && reg_wdata[i]) begin
                    status_local[i] <= 1'b0;
                end
            end
            if (refused) begin
                status_local[3] <= 1'b1;
            end else if (status_write && reg_wdata[3]) begin
                status_local[3] <= 1'b0;
            end
        end
    end

    // Hand the clears of the other domains' bits on for one cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            status_clear <= '0;
        end else begin
            status_clear <= status_write ? reg_wdata[7:0] : 8'd0;
        end
    end

    assign status_word = {half_status, core_status[1], align_phase, core_status[0], status_local};

    // Read at the edge that takes the request
    always_comb begin
        read_word = '0;
        case (reg_addr)
            ADDR_CTRL: read_word = {29'd0, die, enable};
            ADDR_STATUS: read_word = {24'd0, status_word};
            ADDR_CREDIT: read_word = {26'd0, credit_count};
            ADDR_INFO: read_word = {18'd0, token_ptr, 3'd0, 5'(N_BANKS)};
            8'h10, 8'h11, 8'h12, 8'h13: read_word = {base_low[reg_addr[1:0]], 6'd0};
            8'h14, 8'h15, 8'h16, 8'h17: read_word = {24'd0, base_high[reg_addr[1:0]]};
            8'h18, 8'h19, 8'h1a, 8'h1b: read_word = {limit_word[reg_addr[1:0]], 2'd0};
            default: read_word = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rdata_q <= '0;
        end else if (take && !reg_we) begin
            rdata_q <= read_word;
        end else begin
            rdata_q <= '0;
        end
    end

    assign reg_rdata = quiesce ? 32'd0 : rdata_q;

endmodule
