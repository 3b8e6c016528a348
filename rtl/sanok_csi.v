module sanok_csi #(
    parameter LANES = 4,
    parameter [5:0] RING_NODE_ID = 6'd1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire [127:0] elem_tdata,
    input  wire         elem_tvalid,
    input  wire         elem_tlast,
    input  wire [14:0]  elem_tuser,
    output wire         elem_tready,

    input  wire [255:0] llr_in_data,
    input  wire         llr_in_valid,
    output wire [255:0] llr_out_data,
    output wire         llr_out_valid,

    output wire [63:0]  rpt_tdata,
    output wire         rpt_tvalid,
    output wire         rpt_tlast,
    input  wire         rpt_tready,

    input  wire [15:0]  ring_in_data,
    input  wire         ring_in_valid,
    output wire [15:0]  ring_out_data,
    output wire         ring_out_valid,

    input  wire         scan_en,
    // the chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // resets
    wire rst;
    wire ring_rst;
    wire ring_rst_clk;

    csi_reset_sync u_rst_sync (
        .clk(clk),
        .async_rst_n(rst_n),
        .rst(rst)
    );

    csi_reset_sync u_ring_rst_sync (
        .clk(ring_clk),
        .async_rst_n(ring_rst_n),
        .rst(ring_rst)
    );

    csi_reset_sync u_ring_rst_to_clk (
        .clk(clk),
        .async_rst_n(ring_rst_n),
        .rst(ring_rst_clk)
    );

    // LLR pass-through
    csi_llr_pipe u_llr (
        .clk(clk),
        .llr_in_data(llr_in_data),
        .llr_in_valid(llr_in_valid),
        .llr_out_data(llr_out_data),
        .llr_out_valid(llr_out_valid)
    );

    // stall sources and their regional copies
    wire       slot_full_next;
    wire [1:0] slot_len_next;
    wire [1:0] fill_level;

    wire stall_front;
    wire run_front;
    wire stall_former;
    wire run_former;
    wire stall_bcast;
    wire run_bcast;
    wire stall_select;
    wire run_select;
    wire stall_extract;
    wire stall_arbiter;

    // the extractor and arbiter copies need no gate enable
    /* verilator lint_off UNUSEDSIGNAL */
    wire run_extract;
    wire run_arbiter;
    /* verilator lint_on UNUSEDSIGNAL */

    csi_stall_decode u_stall_front (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_front),
        .run(run_front)
    );

    csi_stall_decode u_stall_former (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_former),
        .run(run_former)
    );

    csi_stall_decode u_stall_bcast (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_bcast),
        .run(run_bcast)
    );

    csi_stall_decode u_stall_select (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_select),
        .run(run_select)
    );

    csi_stall_decode u_stall_extract (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_extract),
        .run(run_extract)
    );

    csi_stall_decode u_stall_arbiter (
        .clk(clk),
        .rst(rst),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .fill_level(fill_level),
        .stall(stall_arbiter),
        .run(run_arbiter)
    );

    // ring and register bank
    wire        ring_req;
    wire        ring_we;
    wire [15:0] ring_addr;
    wire [15:0] ring_wdata;
    wire        regs_ack;
    wire [15:0] regs_rdata;
    wire [1:0]  regs_err;
    wire        reset_flag;
    wire        flag_ack;

    csi_ring_node #(
        .RING_NODE_ID(RING_NODE_ID)
    ) u_ring (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .req(ring_req),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wdata),
        .ack_async(regs_ack),
        .rdata(regs_rdata),
        .err(regs_err),
        .reset_flag_async(reset_flag),
        .flag_ack(flag_ack)
    );

    wire [6:0]  n_rb;
    wire [3:0]  sb_size;
    wire [4:0]  num_sb;
    wire [9:0]  cqi_offset;
    wire [3:0]  proc_enable;
    wire [11:0] rs_config;
    wire [35:0] rs_id;
    wire [11:0] rs_period;
    wire [27:0] rs_offset;
    wire [15:0] im_config;
    wire [11:0] im_period;
    wire [27:0] im_offset;
    wire [31:0] delay;
    wire        aperiodic_valid;
    wire [1:0]  aperiodic_proc;

    wire [11:0] proc_state;
    wire [3:0]  aperiodic_pending;
    wire [3:0]  rs_done;
    wire [3:0]  im_done;
    wire [3:0]  proc_held;
    wire [15:0] subframe_count;
    wire [63:0] overruns;

    wire         ring_cov_req;
    wire [7:0]   ring_cov_addr;
    wire         ring_cov_gnt;
    wire [127:0] cov_rdata;
    wire         ring_rpt_req;
    wire [7:0]   ring_rpt_addr;
    wire         ring_rpt_gnt;
    wire [63:0]  rpt_rdata;

    csi_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk(clk),
        .rst(rst),
        .req_async(ring_req),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wdata),
        .ack(regs_ack),
        .rdata(regs_rdata),
        .err(regs_err),
        .reset_flag(reset_flag),
        .flag_ack_async(flag_ack),
        .n_rb(n_rb),
        .sb_size(sb_size),
        .num_sb(num_sb),
        .cqi_offset(cqi_offset),
        .proc_enable(proc_enable),
        .rs_config(rs_config),
        .rs_id(rs_id),
        .rs_period(rs_period),
        .rs_offset(rs_offset),
        .im_config(im_config),
        .im_period(im_period),
        .im_offset(im_offset),
        .delay(delay),
        .aperiodic_valid(aperiodic_valid),
        .aperiodic_proc(aperiodic_proc),
        .proc_state(proc_state),
        .aperiodic_pending(aperiodic_pending),
        .rs_done(rs_done),
        .im_done(im_done),
        .proc_held(proc_held),
        .stall(stall_arbiter),
        .subframe_count(subframe_count),
        .overruns(overruns),
        .ring_cov_req(ring_cov_req),
        .ring_cov_addr(ring_cov_addr),
        .ring_cov_gnt(ring_cov_gnt),
        .cov_rdata(cov_rdata),
        .ring_rpt_req(ring_rpt_req),
        .ring_rpt_addr(ring_rpt_addr),
        .ring_rpt_gnt(ring_rpt_gnt),
        .rpt_rdata(rpt_rdata)
    );

    // element input and FIFO
    wire [3:0]   proc_release;
    wire [3:0]   rs_take;
    wire [3:0]   im_take;
    wire [3:0]   rs_drop;
    wire [3:0]   im_drop;
    wire         head_valid;
    wire [127:0] head_data;
    wire [3:0]   head_rs_mask;
    wire [3:0]   head_im_mask;
    wire [7:0]   head_pair;
    wire [3:0]   head_half;
    wire [3:0]   head_c0;
    wire [3:0]   head_c1;
    wire [3:0]   head_sb;
    wire         head_marker;
    wire         chest_head_done;
    wire         cov_head_done;
    wire         head_pop;

    csi_extract u_extract (
        .clk(clk),
        .rst(rst),
        .stall(stall_extract),
        .elem_tdata(elem_tdata),
        .elem_tvalid(elem_tvalid),
        .elem_tlast(elem_tlast),
        .elem_tuser(elem_tuser),
        .elem_tready(elem_tready),
        .n_rb(n_rb),
        .sb_size(sb_size),
        .proc_enable(proc_enable),
        .rs_config(rs_config),
        .rs_id(rs_id),
        .rs_period(rs_period),
        .rs_offset(rs_offset),
        .im_config(im_config),
        .im_period(im_period),
        .im_offset(im_offset),
        .proc_release(proc_release),
        .rs_done(rs_done),
        .im_done(im_done),
        .rs_take(rs_take),
        .im_take(im_take),
        .rs_drop(rs_drop),
        .im_drop(im_drop),
        .proc_held(proc_held),
        .subframe_count(subframe_count),
        .overruns(overruns),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_rs_mask(head_rs_mask),
        .head_im_mask(head_im_mask),
        .head_pair(head_pair),
        .head_half(head_half),
        .head_c0(head_c0),
        .head_c1(head_c1),
        .head_sb(head_sb),
        .head_marker(head_marker),
        .chest_head_done(chest_head_done),
        .cov_head_done(cov_head_done),
        .head_pop(head_pop)
    );

    // estimator and covariance accumulator
    wire         est_req;
    wire         est_we;
    wire [7:0]   est_addr;
    wire [127:0] est_wdata_lo;
    wire [127:0] est_wdata_hi;
    wire         est_gnt;
    wire [127:0] est_rdata_lo;
    wire [127:0] est_rdata_hi;
    wire [3:0]   rs_complete;

    csi_chest u_chest (
        .clk(clk),
        .rst(rst),
        .run(run_front),
        .stall(stall_front),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_rs_mask(head_rs_mask),
        .head_im_mask(head_im_mask),
        .head_pair(head_pair),
        .head_half(head_half),
        .head_c0(head_c0),
        .head_c1(head_c1),
        .head_sb(head_sb),
        .head_marker(head_marker),
        .head_pop(head_pop),
        .chest_head_done(chest_head_done),
        .est_req(est_req),
        .est_we(est_we),
        .est_addr(est_addr),
        .est_wdata_lo(est_wdata_lo),
        .est_wdata_hi(est_wdata_hi),
        .est_gnt(est_gnt),
        .est_rdata_lo(est_rdata_lo),
        .est_rdata_hi(est_rdata_hi),
        .rs_complete(rs_complete)
    );

    wire         cov_req;
    wire         cov_we;
    wire [7:0]   cov_addr;
    wire [127:0] cov_wdata;
    wire         cov_gnt;
    wire [3:0]   im_complete;

    csi_cov u_cov_acc (
        .clk(clk),
        .rst(rst),
        .run(run_front),
        .stall(stall_front),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_rs_mask(head_rs_mask),
        .head_pair(head_pair),
        .head_c0(head_c0),
        .head_c1(head_c1),
        .head_im_mask(head_im_mask),
        .head_half(head_half),
        .head_sb(head_sb),
        .head_marker(head_marker),
        .head_pop(head_pop),
        .cov_head_done(cov_head_done),
        .cov_req(cov_req),
        .cov_we(cov_we),
        .cov_addr(cov_addr),
        .cov_wdata(cov_wdata),
        .cov_gnt(cov_gnt),
        .cov_rdata(cov_rdata),
        .im_complete(im_complete)
    );

    // former
    wire        cmd_valid;
    wire [1:0]  cmd_proc;
    wire [3:0]  cmd_sb;
    wire        cmd_first;
    wire        cmd_last;
    wire        cmd_take;
    wire        fest_req;
    wire [7:0]  fest_addr;
    wire        fest_gnt;
    wire        fcov_req;
    wire [7:0]  fcov_addr;
    wire        fcov_gnt;
    wire        gram_w_req;
    wire [6:0]  gram_w_addr;
    wire [63:0] gram_w_data;
    wire [1:0]  formed_count;
    wire [7:0]  half_meta0;
    wire [7:0]  half_meta1;
    wire [1:0]  consumed_count;

    csi_former u_former (
        .clk(clk),
        .rst(rst),
        .run(run_former),
        .stall(stall_former),
        .scan_en(scan_en),
        .cmd_valid(cmd_valid),
        .cmd_proc(cmd_proc),
        .cmd_sb(cmd_sb),
        .cmd_first(cmd_first),
        .cmd_last(cmd_last),
        .cmd_take(cmd_take),
        .fest_req(fest_req),
        .fest_addr(fest_addr),
        .fest_gnt(fest_gnt),
        .est_rdata_lo(est_rdata_lo),
        .est_rdata_hi(est_rdata_hi),
        .fcov_req(fcov_req),
        .fcov_addr(fcov_addr),
        .fcov_gnt(fcov_gnt),
        .cov_rdata(cov_rdata),
        .gram_w_req(gram_w_req),
        .gram_w_addr(gram_w_addr),
        .gram_w_data(gram_w_data),
        .formed_count(formed_count),
        .half_meta0(half_meta0),
        .half_meta1(half_meta1),
        .consumed_count(consumed_count)
    );

    // broadcast and lanes
    wire        gram_r_req;
    wire [6:0]  gram_r_addr;
    wire [63:0] gram_rdata;
    wire [1:0]  bc_valid;
    wire [95:0] bc_data;
    wire [11:0] bc_index;
    wire [7:0]  bc_pass;
    wire [1:0]  bc_last_pass;
    wire [15:0] bc_meta;

    csi_bcast #(
        .LANES(LANES)
    ) u_bcast (
        .clk(clk),
        .rst(rst),
        .run(run_bcast),
        .stall(stall_bcast),
        .scan_en(scan_en),
        .formed_count(formed_count),
        .half_meta0(half_meta0),
        .half_meta1(half_meta1),
        .consumed_count(consumed_count),
        .gram_r_req(gram_r_req),
        .gram_r_addr(gram_r_addr),
        .gram_rdata(gram_rdata),
        .bc_valid(bc_valid),
        .bc_data(bc_data),
        .bc_index(bc_index),
        .bc_pass(bc_pass),
        .bc_last_pass(bc_last_pass),
        .bc_meta(bc_meta)
    );

    // The selector follows lane 0's valid, last pass and meta, which every lane
    // shares, so those outputs of the other lanes are left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0]    res_valid;
    wire [LANES-1:0]    res_last_pass;
    wire [8*LANES-1:0]  res_meta;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [6*LANES-1:0]  res_hyp;
    wire [64*LANES-1:0] res_metric;
    wire [LANES-1:0]    stall_lane;
    wire [LANES-1:0]    run_lane;

    genvar g;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : u_stall_lane
            csi_stall_decode u_stall_lane (
                .clk(clk),
                .rst(rst),
                .slot_full_next(slot_full_next),
                .slot_len_next(slot_len_next),
                .fill_level(fill_level),
                .stall(stall_lane[g]),
                .run(run_lane[g])
            );
        end
    endgenerate

    // row 0 feeds the even lanes, row 1 the odd lanes
    generate
        for (g = 0; g < LANES; g = g + 1) begin : u_lane
            csi_lane #(
                .LANE_INDEX(g),
                .LANES(LANES)
            ) u_lane (
                .clk(clk),
                .rst(rst),
                .run(run_lane[g]),
                .stall(stall_lane[g]),
                .scan_en(scan_en),
                .bc_valid(bc_valid[g % 2]),
                .bc_data(bc_data[48 * (g % 2) +: 48]),
                .bc_index(bc_index[6 * (g % 2) +: 6]),
                .bc_pass(bc_pass[4 * (g % 2) +: 4]),
                .bc_last_pass(bc_last_pass[g % 2]),
                .bc_meta(bc_meta[8 * (g % 2) +: 8]),
                .cqi_offset(cqi_offset),
                .res_valid(res_valid[g]),
                .res_hyp(res_hyp[6 * g +: 6]),
                .res_metric(res_metric[64 * g +: 64]),
                .res_last_pass(res_last_pass[g]),
                .res_meta(res_meta[8 * g +: 8])
            );
        end
    endgenerate

    // selector
    wire        sel_req;
    wire        sel_we;
    wire [7:0]  sel_addr;
    wire [63:0] sel_wdata;
    wire        sel_gnt;
    wire        result_valid;
    wire [1:0]  result_proc;
    wire [5:0]  result_hyp;
    wire [1:0]  result_cophase;
    wire        result_rank2;
    wire [3:0]  result_cqi;
    wire [15:0] result_metric;
    wire        result_take;

    csi_select #(
        .LANES(LANES)
    ) u_select (
        .clk(clk),
        .rst(rst),
        .run(run_select),
        .stall(stall_select),
        .scan_en(scan_en),
        .res_valid(res_valid[0]),
        .res_hyp(res_hyp),
        .res_metric(res_metric),
        .res_last_pass(res_last_pass[0]),
        .res_meta(res_meta[7:0]),
        .num_sb(num_sb),
        .sel_req(sel_req),
        .sel_we(sel_we),
        .sel_addr(sel_addr),
        .sel_wdata(sel_wdata),
        .sel_gnt(sel_gnt),
        .rpt_rdata(rpt_rdata),
        .result_valid(result_valid),
        .result_proc(result_proc),
        .result_hyp(result_hyp),
        .result_cophase(result_cophase),
        .result_rank2(result_rank2),
        .result_cqi(result_cqi),
        .result_metric(result_metric),
        .result_take(result_take)
    );

    // arbiter and report output
    wire        arb_req;
    wire [7:0]  arb_addr;
    wire        arb_gnt;
    wire        slot_valid;
    wire [1:0]  slot_len;
    wire [63:0] slot_word0;
    wire [63:0] slot_word1;
    wire        slot_take;

    csi_arbiter u_arbiter (
        .clk(clk),
        .rst(rst),
        .stall(stall_arbiter),
        .rs_take(rs_take),
        .im_take(im_take),
        .subframe_count(subframe_count),
        .rs_complete(rs_complete),
        .im_complete(im_complete),
        .rs_drop(rs_drop),
        .im_drop(im_drop),
        .proc_enable(proc_enable),
        .delay(delay),
        .num_sb(num_sb),
        .aperiodic_valid(aperiodic_valid),
        .aperiodic_proc(aperiodic_proc),
        .cmd_valid(cmd_valid),
        .cmd_proc(cmd_proc),
        .cmd_sb(cmd_sb),
        .cmd_first(cmd_first),
        .cmd_last(cmd_last),
        .cmd_take(cmd_take),
        .result_valid(result_valid),
        .result_proc(result_proc),
        .result_hyp(result_hyp),
        .result_cophase(result_cophase),
        .result_rank2(result_rank2),
        .result_cqi(result_cqi),
        .result_metric(result_metric),
        .result_take(result_take),
        .arb_req(arb_req),
        .arb_addr(arb_addr),
        .arb_gnt(arb_gnt),
        .rpt_rdata(rpt_rdata),
        .slot_valid(slot_valid),
        .slot_len(slot_len),
        .slot_word0(slot_word0),
        .slot_word1(slot_word1),
        .slot_take(slot_take),
        .slot_full_next(slot_full_next),
        .slot_len_next(slot_len_next),
        .proc_release(proc_release),
        .proc_state(proc_state),
        .aperiodic_pending(aperiodic_pending),
        .rs_done(rs_done),
        .im_done(im_done)
    );

    csi_report u_report (
        .clk(clk),
        .rst(rst),
        .ring_rst(ring_rst_clk),
        .slot_valid(slot_valid),
        .slot_len(slot_len),
        .slot_word0(slot_word0),
        .slot_word1(slot_word1),
        .slot_take(slot_take),
        .rpt_tdata(rpt_tdata),
        .rpt_tvalid(rpt_tvalid),
        .rpt_tlast(rpt_tlast),
        .rpt_tready(rpt_tready),
        .fill_level(fill_level)
    );

    // memories
    // The estimator and the former drive both estimate memories at one address,
    // so the two grants are equal. Port c of the estimate memories is unused.
    wire est_lo_a_gnt;
    wire est_hi_a_gnt;
    wire est_lo_b_gnt;
    wire est_hi_b_gnt;

    assign est_gnt = est_lo_a_gnt & est_hi_a_gnt;
    assign fest_gnt = est_lo_b_gnt & est_hi_b_gnt;

    /* verilator lint_off PINCONNECTEMPTY */
    csi_sram_256x128 u_est_lo (
        .clk(clk),
        .rst(rst),
        .stall(stall_front),
        .a_req(est_req),
        .a_we(est_we),
        .a_addr(est_addr),
        .a_wdata(est_wdata_lo),
        .a_gnt(est_lo_a_gnt),
        .b_req(fest_req),
        .b_we(1'b0),
        .b_addr(fest_addr),
        .b_wdata(128'd0),
        .b_gnt(est_lo_b_gnt),
        .c_req(1'b0),
        .c_addr(8'd0),
        .c_gnt(),
        .rdata(est_rdata_lo)
    );

    csi_sram_256x128 u_est_hi (
        .clk(clk),
        .rst(rst),
        .stall(stall_front),
        .a_req(est_req),
        .a_we(est_we),
        .a_addr(est_addr),
        .a_wdata(est_wdata_hi),
        .a_gnt(est_hi_a_gnt),
        .b_req(fest_req),
        .b_we(1'b0),
        .b_addr(fest_addr),
        .b_wdata(128'd0),
        .b_gnt(est_hi_b_gnt),
        .c_req(1'b0),
        .c_addr(8'd0),
        .c_gnt(),
        .rdata(est_rdata_hi)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    csi_sram_256x128 u_cov (
        .clk(clk),
        .rst(rst),
        .stall(stall_front),
        .a_req(cov_req),
        .a_we(cov_we),
        .a_addr(cov_addr),
        .a_wdata(cov_wdata),
        .a_gnt(cov_gnt),
        .b_req(fcov_req),
        .b_we(1'b0),
        .b_addr(fcov_addr),
        .b_wdata(128'd0),
        .b_gnt(fcov_gnt),
        .c_req(ring_cov_req),
        .c_addr(ring_cov_addr),
        .c_gnt(ring_cov_gnt),
        .rdata(cov_rdata)
    );

    csi_sram_256x64 u_rpt (
        .clk(clk),
        .rst(rst),
        .stall(stall_select),
        .a_req(sel_req),
        .a_we(sel_we),
        .a_addr(sel_addr),
        .a_wdata(sel_wdata),
        .a_gnt(sel_gnt),
        .c_req(arb_req),
        .c_addr(arb_addr),
        .c_gnt(arb_gnt),
        .d_req(ring_rpt_req),
        .d_addr(ring_rpt_addr),
        .d_gnt(ring_rpt_gnt),
        .rdata(rpt_rdata)
    );

    // the Gram memory takes the broadcast copy of the stall
    csi_regfile_128x64 u_gram (
        .clk(clk),
        .rst(rst),
        .stall(stall_bcast),
        .w_req(gram_w_req),
        .w_addr(gram_w_addr),
        .w_data(gram_w_data),
        .r_req(gram_r_req),
        .r_addr(gram_r_addr),
        .rdata(gram_rdata)
    );

endmodule
