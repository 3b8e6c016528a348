module csi_arbiter (
    input  wire        clk,
    input  wire        rst,
    input  wire        stall,

    input  wire [3:0]  rs_take,
    input  wire [3:0]  im_take,
    input  wire [15:0] subframe_count,
    input  wire [3:0]  rs_complete,
    input  wire [3:0]  im_complete,
    input  wire [3:0]  rs_drop,
    input  wire [3:0]  im_drop,

    // occasions already taken are searched whatever the enable
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  proc_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] delay,
    input  wire [4:0]  num_sb,
    input  wire        aperiodic_valid,
    input  wire [1:0]  aperiodic_proc,

    output reg         cmd_valid,
    output reg  [1:0]  cmd_proc,
    output reg  [3:0]  cmd_sb,
    output reg         cmd_first,
    output reg         cmd_last,
    input  wire        cmd_take,

    input  wire        result_valid,
    input  wire [1:0]  result_proc,
    input  wire [5:0]  result_hyp,
    input  wire [1:0]  result_cophase,
    input  wire        result_rank2,
    input  wire [3:0]  result_cqi,
    input  wire [15:0] result_metric,
    output wire        result_take,

    output wire        arb_req,
    output wire [7:0]  arb_addr,
    input  wire        arb_gnt,
    // only the subband CQI field is read back
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] rpt_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         slot_valid,
    output reg  [1:0]  slot_len,
    output reg  [63:0] slot_word0,
    output reg  [63:0] slot_word1,
    input  wire        slot_take,
    output wire        slot_full_next,
    output wire [1:0]  slot_len_next,

    output reg  [3:0]  proc_release,
    output wire [11:0] proc_state,
    output wire [3:0]  aperiodic_pending,
    output wire [3:0]  rs_done,
    output wire [3:0]  im_done
);

    localparam COLLECTING = 3'd0;
    localparam READY      = 3'd1;
    localparam SEARCHING  = 3'd2;
    localparam SUSPENDED  = 3'd3;
    localparam WAITING    = 3'd4;
    localparam REPORTING  = 3'd5;

    localparam REPORT_IDLE    = 2'd0;
    localparam REPORT_READ    = 2'd1;
    localparam REPORT_PLACE   = 2'd2;
    localparam REPORT_RELEASE = 2'd3;

    reg [2:0]  state [0:3];
    reg [3:0]  rs_done_q;
    reg [3:0]  im_done_q;
    reg [3:0]  flag;
    reg [15:0] ready_count [0:3];
    reg [15:0] deadline [0:3];
    reg [3:0]  next_sb [0:3];
    reg [4:0]  search_sb_count [0:3];

    reg [15:0] earlier;
    reg [3:0]  candidate;

    reg [1:0]  report_state;
    reg [1:0]  report_proc;
    reg [63:0] report_word0;
    reg [31:0] report_word1;
    reg        report_aperiodic;
    reg [4:0]  read_index;
    reg [4:0]  read_count;
    reg        read_back;

    // state decode
    reg [3:0] live;
    reg [3:0] searching;
    reg [3:0] is_first;
    reg [3:0] is_last;
    reg [4:0] sb_total;

    always @(*) begin : state_decode
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            live[i] = (state[i] == READY) | (state[i] == SUSPENDED);
            searching[i] = (state[i] == SEARCHING);
            is_first[i] = (next_sb[i] == 4'd0);
            sb_total = is_first[i] ? num_sb : search_sb_count[i];
            is_last[i] = ({1'b0, next_sb[i]} == sb_total - 5'd1);
        end
    end

    // choice by aperiodic flag, deadline and index
    reg [3:0] eligible;
    reg [3:0] winner;
    reg       any_winner;
    reg       ahead;

    always @(*) begin : choice_order
        integer i;
        integer j;

        eligible = candidate & live;
        for (i = 0; i < 4; i = i + 1) begin
            winner[i] = eligible[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j != i) begin
                    if (flag[i] != flag[j]) begin
                        ahead = flag[i];
                    end else if (j > i) begin
                        ahead = ~earlier[4 * j + i];
                    end else begin
                        ahead = earlier[4 * i + j];
                    end
                    winner[i] = winner[i] & (~eligible[j] | ahead);
                end
            end
        end
        any_winner = |winner;
    end

    // a deadline order with no single first falls back to the lowest index
    wire [3:0] lowest_eligible = eligible & ~(eligible - 4'd1);
    wire [3:0] best = any_winner ? winner : lowest_eligible;

    wire       search_active = |searching;
    wire       current_flagged = |(searching & flag);
    wire       preempt = search_active & ~current_flagged & |(eligible & flag);

    // the choice is registered and issued in the next cycle
    reg        choice_valid;
    reg [3:0]  choice;
    reg        choice_preempt;

    wire       choose = ~cmd_valid & ~choice_valid & (search_active | (|eligible));
    wire [3:0] chosen = (search_active & ~preempt) ? searching : best;

    always @(posedge clk) begin
        if (rst) begin
            choice_valid <= 1'b0;
        end else begin
            choice_valid <= choose;
        end
    end

    always @(posedge clk) begin
        if (choose) begin
            choice <= chosen;
            choice_preempt <= preempt;
        end
    end

    wire issue = choice_valid;

    reg [1:0] chosen_proc;

    always @(*) begin : choice_encode
        integer i;

        chosen_proc = 2'd0;
        for (i = 1; i < 4; i = i + 1) begin
            if (choice[i]) begin
                chosen_proc = i[1:0];
            end
        end
    end

    wire command_taken = cmd_valid & cmd_take & ~stall;

    // deadlines compared a cycle ahead, with the candidates that go with them
    reg [15:0] difference;
    reg [15:0] earlier_next;

    always @(*) begin : deadline_order
        integer i;
        integer j;

        earlier_next = 16'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (j = i + 1; j < 4; j = j + 1) begin
                difference = deadline[i] - deadline[j];
                earlier_next[4 * i + j] = difference[15];
                earlier_next[4 * j + i] = ~difference[15] & (difference != 16'd0);
            end
        end
    end

    always @(posedge clk) begin
        earlier <= earlier_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            candidate <= 4'd0;
        end else begin
            candidate <= live;
        end
    end

    // result and report words
    wire result_free = ~slot_valid & (report_state == REPORT_IDLE);
    assign result_take = result_valid & ~stall & result_free & ~rst;

    wire [63:0] periodic_word = {11'd0, search_sb_count[result_proc], result_metric, ready_count[result_proc],
                                 result_cqi, result_cophase, result_hyp, result_rank2, 1'b0, result_proc};

    wire [3:0] subband_cqi = rpt_rdata[11:8];
    wire [3:0] wideband_cqi = report_word0[15:12];
    wire [4:0] cqi_step = {1'b0, subband_cqi} - {1'b0, wideband_cqi};
    wire       subband_searched = (read_count < report_word0[52:48]);

    reg [1:0] differential;

    always @(*) begin
        if (~subband_searched | (cqi_step == 5'd0)) begin
            differential = 2'd0;
        end else if (cqi_step[4]) begin
            differential = 2'd3;
        end else if (cqi_step == 5'd1) begin
            differential = 2'd1;
        end else begin
            differential = 2'd2;
        end
    end

    assign arb_req = (report_state == REPORT_READ) & ~read_index[4];
    assign arb_addr = {report_proc, 2'b11, read_index[3:0]};

    // process states
    reg [3:0] release_now;

    always @(*) begin
        release_now = 4'd0;
        if (report_state == REPORT_RELEASE) begin
            release_now[report_proc] = 1'b1;
        end
    end

    always @(posedge clk) begin : process_states
        integer i;

        if (rst) begin
            for (i = 0; i < 4; i = i + 1) begin
                state[i] <= COLLECTING;
                next_sb[i] <= 4'd0;
            end
            rs_done_q <= 4'd0;
            im_done_q <= 4'd0;
            flag <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (~stall & rs_complete[i]) begin
                    rs_done_q[i] <= 1'b1;
                end
                if (~stall & im_complete[i]) begin
                    im_done_q[i] <= 1'b1;
                end
                if (rs_drop[i]) begin
                    rs_done_q[i] <= 1'b0;
                end
                if (im_drop[i]) begin
                    im_done_q[i] <= 1'b0;
                end
                if ((state[i] == COLLECTING) & rs_done_q[i] & im_done_q[i]) begin
                    state[i] <= READY;
                end
                if (release_now[i]) begin
                    state[i] <= COLLECTING;
                    rs_done_q[i] <= 1'b0;
                    im_done_q[i] <= 1'b0;
                end
            end

            if (issue) begin
                state[chosen_proc] <= SEARCHING;
                for (i = 0; i < 4; i = i + 1) begin
                    if (choice_preempt & searching[i]) begin
                        state[i] <= SUSPENDED;
                    end
                end
            end

            if (command_taken) begin
                next_sb[cmd_proc] <= cmd_last ? 4'd0 : cmd_sb + 4'd1;
                if (cmd_last) begin
                    state[cmd_proc] <= WAITING;
                end
            end

            if (result_take) begin
                state[result_proc] <= REPORTING;
                flag[result_proc] <= 1'b0;
            end

            // a request after the result was taken waits for the next search
            if (aperiodic_valid) begin
                flag[aperiodic_proc] <= 1'b1;
            end
        end
    end

    // occasion subframe and deadline
    always @(posedge clk) begin : occasion_times
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            if (rs_take[i] | im_take[i]) begin
                ready_count[i] <= subframe_count;
            end
            if ((state[i] == COLLECTING) & rs_done_q[i] & im_done_q[i]) begin
                deadline[i] <= ready_count[i] + {8'd0, delay[8 * i +: 8]};
            end
        end
        if (issue & is_first[chosen_proc]) begin
            search_sb_count[chosen_proc] <= num_sb;
        end
    end

    // command to the former
    always @(posedge clk) begin
        if (rst) begin
            cmd_valid <= 1'b0;
        end else if (issue) begin
            cmd_valid <= 1'b1;
        end else if (command_taken) begin
            cmd_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            cmd_proc <= chosen_proc;
            cmd_sb <= next_sb[chosen_proc];
            cmd_first <= is_first[chosen_proc];
            cmd_last <= is_last[chosen_proc];
        end
    end

    // report sequence
    always @(posedge clk) begin
        if (rst) begin
            report_state <= REPORT_IDLE;
            report_aperiodic <= 1'b0;
            read_index <= 5'd0;
            read_count <= 5'd0;
            read_back <= 1'b0;
            proc_release <= 4'd0;
        end else begin
            proc_release <= release_now;
            read_back <= arb_gnt;
            case (report_state)
                REPORT_IDLE: begin
                    if (result_take) begin
                        report_aperiodic <= flag[result_proc];
                        report_state <= flag[result_proc] ? REPORT_READ : REPORT_RELEASE;
                        read_index <= 5'd0;
                        read_count <= 5'd0;
                    end
                end
                REPORT_READ: begin
                    if (arb_gnt) begin
                        read_index <= read_index + 5'd1;
                    end
                    if (read_back) begin
                        read_count <= read_count + 5'd1;
                    end
                    if (read_back & (read_count == 5'd15)) begin
                        report_state <= REPORT_PLACE;
                    end
                end
                REPORT_PLACE: begin
                    if (~slot_valid) begin
                        report_aperiodic <= 1'b0;
                        report_state <= REPORT_RELEASE;
                    end
                end
                default: begin
                    report_state <= REPORT_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (result_take) begin
            report_proc <= result_proc;
            report_word0 <= periodic_word;
        end
        if (read_back) begin
            report_word1 <= {differential, report_word1[31:2]};
        end
    end

    // report slot
    wire place_aperiodic = (report_state == REPORT_PLACE) & ~slot_valid;

    reg        slot_valid_next;
    reg [1:0]  slot_len_load;

    always @(*) begin
        slot_valid_next = slot_valid & ~slot_take;
        slot_len_load = slot_len;
        if (result_take) begin
            slot_valid_next = 1'b1;
            slot_len_load = 2'd1;
        end
        if (place_aperiodic) begin
            slot_valid_next = 1'b1;
            slot_len_load = 2'd2;
        end
        if (rst) begin
            slot_valid_next = 1'b0;
            slot_len_load = 2'd1;
        end
    end

    always @(posedge clk) begin
        slot_valid <= slot_valid_next;
        slot_len <= slot_len_load;
    end

    always @(posedge clk) begin
        if (result_take) begin
            slot_word0 <= periodic_word;
        end
        if (place_aperiodic) begin
            slot_word0 <= report_word0 | 64'd4;
            slot_word1 <= {32'd0, report_word1};
        end
    end

    assign slot_full_next = slot_valid_next;
    assign slot_len_next = slot_len_load;

    // status
    reg [3:0] reporting_aperiodic;

    always @(*) begin
        reporting_aperiodic = 4'd0;
        if (report_aperiodic) begin
            reporting_aperiodic[report_proc] = 1'b1;
        end
    end

    assign proc_state = {state[3], state[2], state[1], state[0]};
    assign aperiodic_pending = flag | reporting_aperiodic;
    assign rs_done = rs_done_q;
    assign im_done = im_done_q;

endmodule
