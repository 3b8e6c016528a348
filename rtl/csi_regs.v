module csi_regs #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         req_async,
    input  wire         we,
    input  wire [15:0]  addr,
    // no register holds bits 14 to 10, so those bits of a write are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          ack,
    output reg  [15:0]  rdata,
    output reg  [1:0]   err,

    output reg          reset_flag,
    input  wire         flag_ack_async,

    output reg  [6:0]   n_rb,
    output reg  [3:0]   sb_size,
    output reg  [4:0]   num_sb,
    output reg  [9:0]   cqi_offset,
    output reg  [3:0]   proc_enable,
    output reg  [11:0]  rs_config,
    output reg  [35:0]  rs_id,
    output reg  [11:0]  rs_period,
    output reg  [27:0]  rs_offset,
    output reg  [15:0]  im_config,
    output reg  [11:0]  im_period,
    output reg  [27:0]  im_offset,
    output reg  [31:0]  delay,
    output reg          aperiodic_valid,
    output reg  [1:0]   aperiodic_proc,

    input  wire [11:0]  proc_state,
    input  wire [3:0]   aperiodic_pending,
    input  wire [3:0]   rs_done,
    input  wire [3:0]   im_done,
    input  wire         stall,
    input  wire [15:0]  subframe_count,
    input  wire [63:0]  overruns,

    output wire         ring_cov_req,
    output wire [7:0]   ring_cov_addr,
    input  wire         ring_cov_gnt,
    input  wire [127:0] cov_rdata,

    output wire         ring_rpt_req,
    output wire [7:0]   ring_rpt_addr,
    input  wire         ring_rpt_gnt,
    input  wire [63:0]  rpt_rdata
);

    localparam IDLE   = 3'd0;
    localparam DECODE = 3'd1;
    localparam APPLY  = 3'd2;
    localparam WINDOW = 3'd3;
    localparam FETCH  = 3'd4;
    localparam DONE   = 3'd5;
    localparam SELECT = 3'd6;

    localparam [15:0] BLOCK_ID = 16'hC500 | LANES;

    integer p;

    // handshake from the ring
    wire request;
    wire flag_ack;

    csi_sync2 u_req_sync (
        .clk(clk),
        .rst(rst),
        .async_in(req_async),
        .sync_out(request)
    );

    csi_sync2 u_flag_ack_sync (
        .clk(clk),
        .rst(rst),
        .async_in(flag_ack_async),
        .sync_out(flag_ack)
    );

    reg [2:0]  access_state;
    reg        access_write;
    reg [15:0] access_addr;
    reg [9:0]  access_data;
    reg        access_flag_bit;
    reg [15:0] read_value;
    reg        refused;
    reg        window_rpt;

    // the ring holds addr, wdata and we while its request is up
    wire start = (access_state == IDLE) & request & ~ack & ~reset_flag;

    always @(posedge clk) begin
        if (start) begin
            access_write <= we;
            access_addr <= addr;
            access_data <= wdata[9:0];
            access_flag_bit <= wdata[15];
        end
    end

    // address decode
    wire       global_space = (access_addr[15:3] == 13'd0);
    wire [2:0] global_index = access_addr[2:0];
    wire       proc_space = (access_addr[15:7] == 9'd0) & (access_addr[6:4] != 3'd0) & (access_addr[6:4] <= 3'd4);
    wire [1:0] proc_index = access_addr[5:4] - 2'd1;
    wire [3:0] proc_offset = access_addr[3:0];
    wire       cov_space = (access_addr[15:11] == 5'b00010);
    wire       rpt_space = (access_addr[15:10] == 6'b001000);

    // fields of the addressed process, taken a cycle ahead of the decode
    reg        enabled;
    reg [2:0]  rs_period_now;
    reg [6:0]  rs_offset_now;
    reg [2:0]  im_period_now;
    reg [6:0]  im_offset_now;
    reg [15:0] proc_value;
    reg [15:0] proc_value_next;

    always @(*) begin
        case (proc_offset)
            4'h0: proc_value_next = {15'd0, proc_enable[proc_index]};
            4'h1: proc_value_next = {13'd0, rs_config[3 * proc_index +: 3]};
            4'h2: proc_value_next = {7'd0, rs_id[9 * proc_index +: 9]};
            4'h3: proc_value_next = {13'd0, rs_period[3 * proc_index +: 3]};
            4'h4: proc_value_next = {9'd0, rs_offset[7 * proc_index +: 7]};
            4'h5: proc_value_next = {12'd0, im_config[4 * proc_index +: 4]};
            4'h6: proc_value_next = {13'd0, im_period[3 * proc_index +: 3]};
            4'h7: proc_value_next = {9'd0, im_offset[7 * proc_index +: 7]};
            4'h8: proc_value_next = {8'd0, delay[8 * proc_index +: 8]};
            4'h9: proc_value_next = {13'd0, proc_state[3 * proc_index +: 3]};
            4'hA: proc_value_next = overruns[16 * proc_index +: 16];
            default: proc_value_next = 16'd0;
        endcase
    end

    always @(posedge clk) begin
        if (access_state == SELECT) begin
            enabled <= proc_enable[proc_index];
            rs_period_now <= rs_period[3 * proc_index +: 3];
            rs_offset_now <= rs_offset[7 * proc_index +: 7];
            im_period_now <= im_period[3 * proc_index +: 3];
            im_offset_now <= im_offset[7 * proc_index +: 7];
            proc_value <= proc_value_next;
        end
    end

    function [6:0] period_length;
        input [2:0] code;
        begin
            case (code)
                3'd0: period_length = 7'd5;
                3'd1: period_length = 7'd10;
                3'd2: period_length = 7'd20;
                3'd3: period_length = 7'd40;
                default: period_length = 7'd80;
            endcase
        end
    endfunction

    wire [7:0] field_sb_span = {access_data[3:0], 4'd0};
    wire [7:0] sb_span = {sb_size, 4'd0};
    wire       any_enabled = |proc_enable;

    reg [3:0] started;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            started[p] = (proc_state[3 * p +: 3] >= 3'd2) & (proc_state[3 * p +: 3] <= 3'd5);
        end
    end

    reg [15:0] read_next;
    reg        refuse_next;

    always @(*) begin
        read_next = 16'd0;
        refuse_next = 1'b0;
        if (global_space) begin
            case (global_index)
                3'd0: begin
                    read_next = BLOCK_ID;
                    refuse_next = access_write;
                end
                3'd1: begin
                    read_next = {9'd0, n_rb};
                    refuse_next = access_write & (any_enabled | (access_data[6:0] < 7'd6) | (access_data[6:0] > 7'd110)
                                                  | ({1'b0, access_data[6:0]} > sb_span));
                end
                3'd2: begin
                    read_next = {12'd0, sb_size};
                    refuse_next = access_write & (any_enabled | (access_data[3:0] < 4'd1) | (access_data[3:0] > 4'd8)
                                                  | ({1'b0, n_rb} > field_sb_span));
                end
                3'd3: begin
                    read_next = {11'd0, num_sb};
                    refuse_next = access_write;
                end
                3'd4: begin
                    read_next = {6'd0, cqi_offset};
                    refuse_next = access_write & any_enabled;
                end
                3'd5: begin
                    read_next = {12'd0, aperiodic_pending};
                end
                3'd6: begin
                    read_next = {3'd0, stall, started, im_done, rs_done};
                    refuse_next = access_write;
                end
                default: begin
                    read_next = subframe_count;
                    refuse_next = access_write;
                end
            endcase
        end else if (proc_space) begin
            read_next = proc_value;
            case (proc_offset)
                4'h0: begin
                    refuse_next = 1'b0;
                end
                4'h1: begin
                    refuse_next = access_write & (enabled | (access_data[2:0] > 3'd4));
                end
                4'h2: begin
                    refuse_next = access_write & (enabled | (access_data[8:0] > 9'd503));
                end
                4'h3: begin
                    refuse_next = access_write & (enabled | (access_data[2:0] > 3'd4)
                                                  | (rs_offset_now >= period_length(access_data[2:0])));
                end
                4'h4: begin
                    refuse_next = access_write & (enabled | (access_data[6:0] >= period_length(rs_period_now)));
                end
                4'h5: begin
                    refuse_next = access_write & (enabled | (access_data[3:0] > 4'd9));
                end
                4'h6: begin
                    refuse_next = access_write & (enabled | (access_data[2:0] > 3'd4)
                                                  | (im_offset_now >= period_length(access_data[2:0])));
                end
                4'h7: begin
                    refuse_next = access_write & (enabled | (access_data[6:0] >= period_length(im_period_now)));
                end
                4'h8: begin
                    refuse_next = access_write & enabled;
                end
                4'h9, 4'hA: begin
                    refuse_next = access_write;
                end
                default: begin
                    refuse_next = 1'b1;
                end
            endcase
        end else begin
            refuse_next = ~(cov_space | rpt_space) | access_write;
        end
    end

    wire window_next = (cov_space | rpt_space) & ~access_write;

    // access sequence
    always @(posedge clk) begin
        if (rst) begin
            access_state <= IDLE;
            ack <= 1'b0;
        end else begin
            case (access_state)
                IDLE: begin
                    if (start) begin
                        access_state <= SELECT;
                    end
                end
                SELECT: begin
                    access_state <= DECODE;
                end
                DECODE: begin
                    access_state <= window_next ? WINDOW : APPLY;
                end
                APPLY: begin
                    ack <= 1'b1;
                    access_state <= DONE;
                end
                // A ring reset drops the request while the read waits, and the
                // ring node may raise it again for a new access, so give up here.
                WINDOW: begin
                    if (~request) begin
                        access_state <= IDLE;
                    end else if (window_rpt ? ring_rpt_gnt : ring_cov_gnt) begin
                        access_state <= FETCH;
                    end
                end
                FETCH: begin
                    ack <= 1'b1;
                    access_state <= DONE;
                end
                default: begin
                    if (~request) begin
                        ack <= 1'b0;
                        access_state <= IDLE;
                    end
                end
            endcase
        end
    end

    wire [15:0] cov_slice = cov_rdata[16 * access_addr[2:0] +: 16];
    wire [15:0] rpt_slice = rpt_rdata[16 * access_addr[1:0] +: 16];

    always @(posedge clk) begin
        if (access_state == DECODE) begin
            read_value <= read_next;
            refused <= refuse_next;
            window_rpt <= rpt_space;
        end
        if (access_state == APPLY) begin
            rdata <= access_write ? 16'd0 : read_value;
            err <= refused ? 2'd3 : 2'd0;
        end
        if (access_state == FETCH) begin
            rdata <= window_rpt ? rpt_slice : cov_slice;
            err <= 2'd0;
        end
    end

    assign ring_cov_req = (access_state == WINDOW) & ~window_rpt;
    assign ring_cov_addr = access_addr[10:3];
    assign ring_rpt_req = (access_state == WINDOW) & window_rpt;
    assign ring_rpt_addr = access_addr[9:2];

    // sticky reset flag, cleared once the ring node has answered it
    always @(posedge clk) begin
        if (rst) begin
            reset_flag <= 1'b1;
        end else if (flag_ack & ~request) begin
            reset_flag <= 1'b0;
        end
    end

    // register writes
    wire apply_write = (access_state == APPLY) & access_write & ~refused;
    wire write_global = apply_write & global_space;
    wire write_proc = apply_write & proc_space;
    reg  divide_start;
    integer write_index;

    always @(posedge clk) begin
        if (rst) begin
            n_rb <= 7'd100;
            sb_size <= 4'd8;
            cqi_offset <= 10'd176;
            proc_enable <= 4'd0;
            rs_config <= 12'd0;
            rs_id <= 36'd0;
            rs_period <= {4{3'd1}};
            rs_offset <= 28'd0;
            im_config <= 16'd0;
            im_period <= {4{3'd1}};
            im_offset <= 28'd0;
            delay <= {4{8'd4}};
            aperiodic_valid <= 1'b0;
            aperiodic_proc <= 2'd0;
            divide_start <= 1'b0;
        end else begin
            aperiodic_valid <= 1'b0;
            divide_start <= 1'b0;
            if (write_global) begin
                case (global_index)
                    3'd1: begin
                        n_rb <= access_data[6:0];
                        divide_start <= 1'b1;
                    end
                    3'd2: begin
                        sb_size <= access_data[3:0];
                        divide_start <= 1'b1;
                    end
                    3'd4: begin
                        cqi_offset <= access_data[9:0];
                    end
                    3'd5: begin
                        aperiodic_valid <= access_flag_bit;
                        aperiodic_proc <= access_data[1:0];
                    end
                    default: begin
                    end
                endcase
            end
            // one constant slice per process, since Yosys's reading of a
            // variable part-select on the left-hand side lost these writes
            for (write_index = 0; write_index < 4; write_index = write_index + 1) begin
                if (write_proc && {30'd0, proc_index} == write_index) begin
                    case (proc_offset)
                        4'h0: proc_enable[write_index] <= access_data[0];
                        4'h1: rs_config[3 * write_index +: 3] <= access_data[2:0];
                        4'h2: rs_id[9 * write_index +: 9] <= access_data[8:0];
                        4'h3: rs_period[3 * write_index +: 3] <= access_data[2:0];
                        4'h4: rs_offset[7 * write_index +: 7] <= access_data[6:0];
                        4'h5: im_config[4 * write_index +: 4] <= access_data[3:0];
                        4'h6: im_period[3 * write_index +: 3] <= access_data[2:0];
                        4'h7: im_offset[7 * write_index +: 7] <= access_data[6:0];
                        4'h8: delay[8 * write_index +: 8] <= access_data[7:0];
                        default: begin
                        end
                    endcase
                end
            end
        end
    end

    // subbands by repeated subtraction, a few cycles after N_RB or SB_SIZE changes
    reg [7:0] divide_rest;
    reg [4:0] divide_count;
    reg       dividing;

    always @(posedge clk) begin
        if (rst) begin
            num_sb <= 5'd13;
            dividing <= 1'b0;
            divide_rest <= 8'd0;
            divide_count <= 5'd0;
        end else if (divide_start) begin
            dividing <= 1'b1;
            divide_rest <= {1'b0, n_rb};
            divide_count <= 5'd0;
        end else if (dividing) begin
            if (divide_rest[7] | (divide_rest == 8'd0)) begin
                num_sb <= divide_count;
                dividing <= 1'b0;
            end else begin
                divide_rest <= divide_rest - {4'd0, sb_size};
                divide_count <= divide_count + 5'd1;
            end
        end
    end

endmodule
