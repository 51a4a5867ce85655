// Stream-out ordering buffer

module sob #(
    parameter int N_BANKS = 12
) (
    // Clock, alignment and resets
    input  logic         clk_core,
    input  logic         div_align,
    input  logic         rst_core_n,
    input  logic         rst_half_n,
    input  logic         rst_qtr_n,

    // Capture port of geometry engine 0
    input  logic         cap0_valid,
    output logic         cap0_ready,
    input  logic [127:0] cap0_data,
    input  logic [1:0]   cap0_buffer,
    input  logic [4:0]   cap0_draw,
    input  logic [2:0]   cap0_dwords,
    input  logic         cap0_last,

    // Capture port of geometry engine 1
    input  logic         cap1_valid,
    output logic         cap1_ready,
    input  logic [127:0] cap1_data,
    input  logic [1:0]   cap1_buffer,
    input  logic [4:0]   cap1_draw,
    input  logic [2:0]   cap1_dwords,
    input  logic         cap1_last,

    // Fabric port
    output logic         fab_valid,
    output logic [33:0]  fab_addr,
    output logic [511:0] fab_data,
    output logic [15:0]  fab_dw_en,
    input  logic         fab_credit,

    // Message channel
    input  logic         msg_tok_in_valid,
    output logic         msg_tok_in_ready,
    input  logic [4:0]   msg_tok_in_draw,
    input  logic [127:0] msg_tok_in_offset,
    output logic         msg_tok_out_valid,
    input  logic         msg_tok_out_ready,
    output logic [4:0]   msg_tok_out_draw,
    output logic [127:0] msg_tok_out_offset,
    input  logic         msg_ann_in_valid,
    output logic         msg_ann_in_ready,
    input  logic [1:0]   msg_ann_in_die,
    input  logic [4:0]   msg_ann_in_draw,
    input  logic [127:0] msg_ann_in_size,
    output logic         msg_ann_out_valid,
    input  logic         msg_ann_out_ready,
    output logic [1:0]   msg_ann_out_die,
    output logic [4:0]   msg_ann_out_draw,
    output logic [127:0] msg_ann_out_size,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Scan
    // scan_in reaches the flops when the chains are stitched.
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Clocks and resets
    logic                 core_clk;
    logic                 half_clk;
    logic                 qtr_clk;
    logic                 core_quiesce;
    logic                 core_reset;
    logic                 half_quiesce;
    logic                 half_reset;
    logic                 qtr_quiesce;
    logic                 qtr_reset;
    logic                 align_allowed;
    logic                 full_reset;
    logic [1:0]           core_phase;

    // Settings and status
    logic                 enable;
    logic [1:0]           die;
    logic [159:0]         base;
    logic [127:0]         limit;
    logic [7:0]           status_clear;
    logic [1:0]           core_status;
    logic                 align_phase;
    logic                 half_status;
    logic [2:0]           token_status;
    logic [5:0]           credit_count;
    logic [5:0]           token_ptr;

    // Draw state
    logic [31:0]          slot_closed;
    logic [95:0]          draw_state;
    logic [31:0]          draw_engine;
    logic [31:0]          draw_epoch;
    logic [6:0]           fwd_ptr;
    logic [6:0]           drain_ptr;
    logic [103:0]         chain_written;

    // Row allocation and freeing
    logic [1:0]           alloc_row_valid;
    logic [15:0]          alloc_row;
    logic [1:0]           rows_plenty;
    logic [7:0]           chain_reserve_ok;
    logic [1:0]           alloc_take;
    logic [5:0]           alloc_chain;
    logic [15:0]          alloc_prev_row;
    logic [7:0]           link_row;
    logic [7:0]           link_next;
    logic                 link_valid;
    logic                 free_valid;
    logic [7:0]           free_row;
    logic [2:0]           free_chain;

    // Bank writes and reads
    logic [5:0]           lane_valid;
    logic [6*N_BANKS-1:0] lane_bank;
    logic [47:0]          lane_row;
    logic [383:0]         lane_data;
    logic [5:0]           lane_taken;
    logic [2*N_BANKS-1:0] bank_count;
    logic [N_BANKS-1:0]   read_enable;
    logic [8*N_BANKS-1:0] read_row;
    logic [4:0]           read_first;
    logic [255:0]         read_data;

    // Count table
    logic [1:0]           close_valid;
    logic [9:0]           close_slot;
    logic [223:0]         close_counts;
    logic [1:0]           close_done;
    logic                 count_req;
    logic [4:0]           count_slot;
    logic                 count_ack;
    logic [111:0]         count_data;
    logic                 seq_count_req;
    logic [4:0]           seq_count_slot;
    logic                 seq_count_ack;
    logic [111:0]         seq_count_data;
    logic [6:0]           token_draw;
    logic                 record_valid;
    logic [6:0]           record_draw;
    logic [111:0]         record_counts;

    // Destinations and lines
    logic [4:0]           dest_slot;
    logic [3:0]           dest_ok;
    logic [3:0]           dest_partial;
    logic [127:0]         dest_offset;
    logic [511:0]         line_data;
    logic [52:0]          line_info;
    logic                 drain_room;

    // Divide the clocks and select scan_clk in test mode
    sob_clock_hub u_clock_hub (
        .clk_core(clk_core),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .div_align(div_align),
        .rst_half_n(rst_half_n),
        .rst_qtr_n(rst_qtr_n),
        .align_allowed(align_allowed),
        .core_clk(core_clk),
        .half_clk(half_clk),
        .qtr_clk(qtr_clk)
    );

    // Synchronize each reset in its domain
    sob_reset_sync u_rst_core (
        .clk(core_clk),
        .reset_n(rst_core_n),
        .quiesce(core_quiesce),
        .reset(core_reset)
    );

    sob_reset_sync u_rst_half (
        .clk(half_clk),
        .reset_n(rst_half_n),
        .quiesce(half_quiesce),
        .reset(half_reset)
    );

    sob_reset_sync u_rst_qtr (
        .clk(qtr_clk),
        .reset_n(rst_qtr_n),
        .quiesce(qtr_quiesce),
        .reset(qtr_reset)
    );

    // Combine the domain resets
    // The three clocks are synchronous, so each domain samples the other two
    // synchronizer outputs directly. One full reset serves all three domains,
    // since each domain's own reset ANDed with the other two is the same AND.
    assign full_reset = core_reset & half_reset & qtr_reset;

    // Follow the divider phase on the core tree
    sob_phase u_phase (
        .clk(core_clk),
        .reset(core_reset),
        .div_align(div_align),
        .align_allowed(align_allowed),
        .status_clear(status_clear[5]),
        .core_phase(core_phase),
        .align_phase(align_phase)
    );

    // Core domain
    sob_capture #(
        .N_BANKS(N_BANKS)
    ) u_capture (
        .clk(core_clk),
        .reset(core_reset),
        .quiesce(core_quiesce),
        .full_reset(full_reset),
        .core_phase(core_phase),
        .cap0_valid(cap0_valid),
        .cap0_ready(cap0_ready),
        .cap0_data(cap0_data),
        .cap0_buffer(cap0_buffer),
        .cap0_draw(cap0_draw),
        .cap0_dwords(cap0_dwords),
        .cap0_last(cap0_last),
        .cap1_valid(cap1_valid),
        .cap1_ready(cap1_ready),
        .cap1_data(cap1_data),
        .cap1_buffer(cap1_buffer),
        .cap1_draw(cap1_draw),
        .cap1_dwords(cap1_dwords),
        .cap1_last(cap1_last),
        .enable(enable),
        .fwd_ptr(fwd_ptr),
        .token_draw(token_draw),
        .drain_ptr(drain_ptr),
        .status_clear(status_clear),
        .core_status(core_status),
        .slot_closed(slot_closed),
        .draw_state(draw_state),
        .draw_engine(draw_engine),
        .draw_epoch(draw_epoch),
        .alloc_row_valid(alloc_row_valid),
        .alloc_row(alloc_row),
        .rows_plenty(rows_plenty),
        .chain_reserve_ok(chain_reserve_ok),
        .alloc_take(alloc_take),
        .alloc_chain(alloc_chain),
        .alloc_prev_row(alloc_prev_row),
        .lane_valid(lane_valid),
        .lane_bank(lane_bank),
        .lane_row(lane_row),
        .lane_data(lane_data),
        .lane_taken(lane_taken),
        .bank_count(bank_count),
        .read_enable(read_enable),
        .chain_written(chain_written),
        .close_valid(close_valid),
        .close_slot(close_slot),
        .close_counts(close_counts),
        .close_done(close_done),
        .record_valid(record_valid),
        .record_draw(record_draw),
        .record_counts(record_counts)
    );

    sob_storage_alloc u_storage_alloc (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .alloc_row_valid(alloc_row_valid),
        .alloc_row(alloc_row),
        .rows_plenty(rows_plenty),
        .chain_reserve_ok(chain_reserve_ok),
        .alloc_take(alloc_take),
        .alloc_chain(alloc_chain),
        .alloc_prev_row(alloc_prev_row),
        .link_row(link_row),
        .link_next(link_next),
        .link_valid(link_valid),
        .free_valid(free_valid),
        .free_row(free_row),
        .free_chain(free_chain)
    );

    sob_bank_array #(
        .N_BANKS(N_BANKS)
    ) u_bank_array (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .lane_valid(lane_valid),
        .lane_bank(lane_bank),
        .lane_row(lane_row),
        .lane_data(lane_data),
        .lane_taken(lane_taken),
        .bank_count(bank_count),
        .read_enable(read_enable),
        .read_row(read_row),
        .read_first(read_first),
        .read_data(read_data)
    );

    sob_count_table u_count_table (
        .clk(core_clk),
        .reset(core_reset),
        .scan_en(scan_en),
        .close_valid(close_valid),
        .close_slot(close_slot),
        .close_counts(close_counts),
        .close_done(close_done),
        .count_req(count_req),
        .count_slot(count_slot),
        .count_ack(count_ack),
        .count_data(count_data),
        .seq_count_req(seq_count_req),
        .seq_count_slot(seq_count_slot),
        .seq_count_ack(seq_count_ack),
        .seq_count_data(seq_count_data)
    );

    sob_drain_sequencer #(
        .N_BANKS(N_BANKS)
    ) u_drain_sequencer (
        .clk(core_clk),
        .reset(core_reset),
        .full_reset(full_reset),
        .core_phase(core_phase),
        .draw_state(draw_state),
        .draw_engine(draw_engine),
        .draw_epoch(draw_epoch),
        .chain_written(chain_written),
        .drain_ptr(drain_ptr),
        .dest_slot(dest_slot),
        .dest_ok(dest_ok),
        .dest_partial(dest_partial),
        .dest_offset(dest_offset),
        .base(base),
        .limit(limit),
        .seq_count_req(seq_count_req),
        .seq_count_slot(seq_count_slot),
        .seq_count_ack(seq_count_ack),
        .seq_count_data(seq_count_data),
        .link_row(link_row),
        .link_next(link_next),
        .link_valid(link_valid),
        .free_valid(free_valid),
        .free_row(free_row),
        .free_chain(free_chain),
        .read_enable(read_enable),
        .read_row(read_row),
        .read_first(read_first),
        .read_data(read_data),
        .line_data(line_data),
        .line_info(line_info),
        .drain_room(drain_room),
        .half_reset(half_reset),
        .half_quiesce(half_quiesce)
    );

    // Half domain
    sob_drain u_drain (
        .clk(half_clk),
        .reset(half_reset),
        .quiesce(half_quiesce),
        .full_reset(full_reset),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .line_data(line_data),
        .line_info(line_info),
        .drain_room(drain_room),
        .fab_valid(fab_valid),
        .fab_addr(fab_addr),
        .fab_data(fab_data),
        .fab_dw_en(fab_dw_en),
        .fab_credit(fab_credit),
        .status_clear(status_clear[7]),
        .half_status(half_status),
        .credit_count(credit_count)
    );

    // Qtr domain
    sob_token_engine u_token_engine (
        .clk(qtr_clk),
        .reset(qtr_reset),
        .quiesce(qtr_quiesce),
        .full_reset(full_reset),
        .scan_en(scan_en),
        .msg_tok_in_valid(msg_tok_in_valid),
        .msg_tok_in_ready(msg_tok_in_ready),
        .msg_tok_in_draw(msg_tok_in_draw),
        .msg_tok_in_offset(msg_tok_in_offset),
        .msg_tok_out_valid(msg_tok_out_valid),
        .msg_tok_out_ready(msg_tok_out_ready),
        .msg_tok_out_draw(msg_tok_out_draw),
        .msg_tok_out_offset(msg_tok_out_offset),
        .msg_ann_in_valid(msg_ann_in_valid),
        .msg_ann_in_ready(msg_ann_in_ready),
        .msg_ann_in_die(msg_ann_in_die),
        .msg_ann_in_draw(msg_ann_in_draw),
        .msg_ann_in_size(msg_ann_in_size),
        .msg_ann_out_valid(msg_ann_out_valid),
        .msg_ann_out_ready(msg_ann_out_ready),
        .msg_ann_out_die(msg_ann_out_die),
        .msg_ann_out_draw(msg_ann_out_draw),
        .msg_ann_out_size(msg_ann_out_size),
        .enable(enable),
        .die(die),
        .limit(limit),
        .slot_closed(slot_closed),
        .drain_ptr(drain_ptr),
        .fwd_ptr(fwd_ptr),
        .token_draw(token_draw),
        .record_valid(record_valid),
        .record_draw(record_draw),
        .record_counts(record_counts),
        .count_req(count_req),
        .count_slot(count_slot),
        .count_ack(count_ack),
        .count_data(count_data),
        .dest_slot(dest_slot),
        .dest_ok(dest_ok),
        .dest_partial(dest_partial),
        .dest_offset(dest_offset),
        .token_ptr(token_ptr),
        .token_status(token_status)
    );

    sob_reg_port #(
        .N_BANKS(N_BANKS)
    ) u_reg_port (
        .clk(qtr_clk),
        .reset(qtr_reset),
        .quiesce(qtr_quiesce),
        .full_reset(full_reset),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .enable(enable),
        .die(die),
        .base(base),
        .limit(limit),
        .token_status(token_status),
        .core_status(core_status),
        .align_phase(align_phase),
        .half_status(half_status),
        .status_clear(status_clear),
        .credit_count(credit_count),
        .token_ptr(token_ptr)
    );

    // Gate the scan outputs with scan_mode
    // The chain tails are tied low here and take the last flop of each
    // chain when the chains are stitched after placement.
    sob_scan_out u_scan_out (
        .scan_mode(scan_mode),
        .chain_tail(8'd0),
        .scan_out(scan_out)
    );

endmodule
