module csi_select #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                run,
    input  wire                stall,
    input  wire                scan_en,

    input  wire                res_valid,
    input  wire [6*LANES-1:0]  res_hyp,
    input  wire [64*LANES-1:0] res_metric,
    input  wire                res_last_pass,
    input  wire [7:0]          res_meta,
    input  wire [4:0]          num_sb,

    output reg                 sel_req,
    output reg                 sel_we,
    output reg  [7:0]          sel_addr,
    output reg  [63:0]         sel_wdata,
    input  wire                sel_gnt,
    input  wire [63:0]         rpt_rdata,

    output reg                 result_valid,
    output reg  [1:0]          result_proc,
    output reg  [5:0]          result_hyp,
    output reg  [1:0]          result_cophase,
    output reg                 result_rank2,
    output reg  [3:0]          result_cqi,
    output reg  [15:0]         result_metric,
    input  wire                result_take
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SUMS = 3'd1;
    localparam [2:0] DRAIN = 3'd2;
    localparam [2:0] GRADE = 3'd3;
    localparam [2:0] WORD = 3'd4;
    localparam [2:0] OFFER = 3'd5;

    localparam integer LAST_LANE = LANES - 1;
    localparam integer LAST_STEP = 2 * LANES + 1;

    // the clock gates already hold the unit in a stall
    wire unused_stall = stall;

    // everything but the event registers waits for an outstanding access
    wire advance = ~sel_req | sel_gnt;
    wire step_run = run & (advance | rst);

    reg       pending;
    reg [2:0] phase;
    reg [4:0] step;
    reg [2:0] pick_lane;
    reg [5:0] pick_hyp;
    reg       add_valid;
    reg [5:0] add_hyp;
    reg [1:0] pass_proc;
    reg [3:0] pass_subband;
    reg       pass_first;
    reg       pass_last;
    reg       pass_final;
    reg [4:0] grade_step;

    wire start = (phase == IDLE) & pending;
    wire first_pass = res_hyp[5:0] == 6'd0;
    wire [5:0] start_hyp = res_hyp[5:0];
    wire [2:0] next_lane = pick_lane + 3'd1;
    wire [5:0] next_hyp = res_hyp[6*next_lane +: 6];
    wire pick_more = pick_lane != LAST_LANE[2:0];

    wire [5:0]  subband_hyp;
    wire [1:0]  subband_cophase;
    wire [15:0] subband_metric;
    wire [5:0]  wide_hyp;
    wire [1:0]  wide_cophase;
    wire [15:0] wide_metric;
    reg  [3:0]  subband_cqi;
    reg  [3:0]  wide_cqi;

    // event registers
    wire clk_event;
    csi_clock_gate u_gate_event (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_event));

    wire offer = (phase == OFFER) & ~result_valid & advance;

    always @(posedge clk_event) begin
        if (rst) begin
            pending <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (res_valid) begin
                pending <= 1'b1;
            end else if (start & advance) begin
                pending <= 1'b0;
            end
            if (offer) begin
                result_valid <= 1'b1;
            end else if (result_take) begin
                result_valid <= 1'b0;
            end
        end
        if (offer) begin
            result_proc <= pass_proc;
            result_hyp <= wide_hyp;
            result_cophase <= wide_cophase;
            result_rank2 <= wide_hyp[5];
            result_cqi <= wide_cqi;
            result_metric <= wide_metric;
        end
    end

    // sequencer and memory port
    wire clk_sequence;
    csi_clock_gate u_gate_sequence (.clk(clk), .enable(step_run), .test_enable(scan_en), .gated_clk(clk_sequence));

    always @(posedge clk_sequence) begin
        if (rst) begin
            phase <= IDLE;
            step <= 5'd0;
            sel_req <= 1'b0;
            sel_we <= 1'b0;
            add_valid <= 1'b0;
            grade_step <= 5'd0;
        end else begin
            case (phase)
                IDLE: begin
                    step <= 5'd0;
                    add_valid <= 1'b0;
                    grade_step <= 5'd0;
                    if (start) begin
                        phase <= SUMS;
                        sel_req <= ~res_meta[6];
                        sel_we <= 1'b0;
                        sel_addr <= {res_meta[1:0], start_hyp};
                    end else begin
                        sel_req <= 1'b0;
                    end
                end
                SUMS: begin
                    step <= step + 5'd1;
                    if (step[0]) begin
                        // odd: the read word is here, the next lane goes out
                        add_valid <= step != LAST_STEP[4:0];
                        sel_req <= pick_more & ~pass_first;
                        sel_we <= 1'b0;
                        sel_addr <= {pass_proc, next_hyp};
                    end else begin
                        // even: write back the lane before
                        add_valid <= 1'b0;
                        sel_req <= add_valid;
                        sel_we <= 1'b1;
                        sel_addr <= {pass_proc, add_hyp};
                    end
                    if (step == LAST_STEP[4:0]) begin
                        if (pass_final) begin
                            phase <= DRAIN;
                        end else begin
                            phase <= IDLE;
                        end
                    end
                end
                DRAIN: begin
                    sel_req <= 1'b0;
                    step <= step + 5'd1;
                    if (step == LAST_STEP[4:0] + 5'd3) begin
                        phase <= GRADE;
                    end
                end
                GRADE: begin
                    grade_step <= grade_step + 5'd1;
                    if (grade_step == 5'd17) begin
                        phase <= WORD;
                        sel_req <= 1'b1;
                        sel_we <= 1'b1;
                        sel_addr <= {pass_proc, 2'b11, pass_subband};
                    end
                end
                WORD: begin
                    sel_req <= 1'b0;
                    if (pass_last) begin
                        phase <= OFFER;
                    end else begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    if (~result_valid) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    wire clk_pass;
    csi_clock_gate u_gate_pass (.clk(clk), .enable(run & ((advance & (start | (phase == SUMS))) | rst)), .test_enable(scan_en), .gated_clk(clk_pass));

    always @(posedge clk_pass) begin
        if (start) begin
            pass_proc <= res_meta[1:0];
            pass_subband <= res_meta[5:2];
            pass_first <= res_meta[6];
            pass_last <= res_meta[7];
            pass_final <= res_last_pass;
            pick_lane <= 3'd0;
            pick_hyp <= start_hyp;
        end else if (step[0]) begin
            add_hyp <= pick_hyp;
            if (pick_more) begin
                pick_lane <= next_lane;
                pick_hyp <= next_hyp;
            end
        end
    end

    // lane metrics
    reg [63:0] pick_metric;
    reg [63:0] add_metric;
    reg [63:0] add_old;

    wire clk_pick;
    csi_clock_gate u_gate_pick (.clk(clk), .enable(run & ((advance & (start | ((phase == SUMS) & step[0]))) | rst)), .test_enable(scan_en), .gated_clk(clk_pick));

    always @(posedge clk_pick) begin
        if (start) begin
            pick_metric <= res_metric[63:0];
        end else begin
            pick_metric <= res_metric[64*next_lane +: 64];
        end
    end

    wire add_load = (phase == SUMS) & step[0];

    wire clk_add_metric;
    csi_clock_gate u_gate_add_metric (.clk(clk), .enable(run & ((advance & add_load) | rst)), .test_enable(scan_en), .gated_clk(clk_add_metric));

    always @(posedge clk_add_metric) begin
        add_metric <= pick_metric;
    end

    wire clk_add_old;
    csi_clock_gate u_gate_add_old (.clk(clk), .enable(run & ((advance & add_load) | rst)), .test_enable(scan_en), .gated_clk(clk_add_old));

    always @(posedge clk_add_old) begin
        if (pass_first) begin
            add_old <= 64'd0;
        end else begin
            add_old <= rpt_rdata;
        end
    end

    // sums, or the subband word
    // The sums saturate, because 16 rank-2 metrics at a CQI_OFFSET above 1008
    // can add up below -32768 and would wrap to a winning positive sum.
    wire [63:0] sums;
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_sum
            wire [15:0] old_part = add_old[16*n +: 16];
            wire [15:0] metric_part = add_metric[16*n +: 16];
            wire [15:0] total = old_part + metric_part;
            wire overflow = (old_part[15] == metric_part[15]) & (total[15] != old_part[15]);
            assign sums[16*n +: 16] = overflow ? {old_part[15], {15{~old_part[15]}}} : total;
        end
    endgenerate

    wire word_load = (phase == GRADE) & (grade_step == 5'd17);
    wire sums_load = (phase == SUMS) & ~step[0] & add_valid;

    wire clk_data;
    csi_clock_gate u_gate_data (.clk(clk), .enable(run & ((advance & (sums_load | word_load)) | rst)), .test_enable(scan_en), .gated_clk(clk_data));

    always @(posedge clk_data) begin
        if (word_load) begin
            sel_wdata <= {32'd0, subband_metric, 4'd0, subband_cqi, subband_cophase, subband_hyp};
        end else begin
            sel_wdata <= sums;
        end
    end

    // subband best over the metrics, wideband best over the sums of the last subband
    wire subband_clear = start & first_pass;
    wire wide_clear = start & first_pass & res_meta[7];
    wire wide_valid = (phase == SUMS) & sel_req & sel_we & pass_last;

    csi_select_best u_subband_best (
        .clk(clk),
        .rst(rst),
        .run(step_run),
        .scan_en(scan_en),
        .clear(subband_clear),
        .valid(add_valid & (phase == SUMS)),
        .hyp(add_hyp),
        .values(add_metric),
        .best_hyp(subband_hyp),
        .best_cophase(subband_cophase),
        .best_metric(subband_metric)
    );

    csi_select_best u_wide_best (
        .clk(clk),
        .rst(rst),
        .run(step_run),
        .scan_en(scan_en),
        .clear(wide_clear),
        .valid(wide_valid),
        .hyp(sel_addr[5:0]),
        .values(sel_wdata),
        .best_hyp(wide_hyp),
        .best_cophase(wide_cophase),
        .best_metric(wide_metric)
    );

    // CQI: count the thresholds T(k) * scale that the metric reaches, k = 1 to 15
    reg signed [7:0] threshold;
    always @(*) begin
        case (grade_step[3:0])
            4'd1: threshold = -8'sd36;
            4'd2: threshold = -8'sd25;
            4'd3: threshold = -8'sd12;
            4'd4: threshold = 8'sd1;
            4'd5: threshold = 8'sd13;
            4'd6: threshold = 8'sd23;
            4'd7: threshold = 8'sd31;
            4'd8: threshold = 8'sd43;
            4'd9: threshold = 8'sd55;
            4'd10: threshold = 8'sd62;
            4'd11: threshold = 8'sd75;
            4'd12: threshold = 8'sd87;
            4'd13: threshold = 8'sd99;
            4'd14: threshold = 8'sd112;
            4'd15: threshold = 8'sd121;
            default: threshold = 8'sd0;
        endcase
    end

    wire [5:0] wide_scale = wide_hyp[5] ? {num_sb, 1'b0} : {1'b0, num_sb};
    wire signed [15:0] threshold_wide = {{8{threshold[7]}}, threshold};
    wire signed [15:0] wide_limit_next = threshold_wide * $signed({10'd0, wide_scale});
    wire signed [15:0] subband_limit_next = subband_hyp[5] ? {threshold_wide[14:0], 1'b0} : threshold_wide;

    reg               grade_valid;
    reg signed [15:0] subband_limit;
    reg signed [15:0] wide_limit;

    wire clk_grade;
    csi_clock_gate u_gate_grade (.clk(clk), .enable(step_run), .test_enable(scan_en), .gated_clk(clk_grade));

    always @(posedge clk_grade) begin
        if (rst) begin
            grade_valid <= 1'b0;
        end else begin
            grade_valid <= (phase == GRADE) & (grade_step != 5'd0) & (grade_step <= 5'd15);
        end
        subband_limit <= subband_limit_next;
        wide_limit <= wide_limit_next;
        if (phase == DRAIN) begin
            subband_cqi <= 4'd0;
            wide_cqi <= 4'd0;
        end else if (grade_valid) begin
            if ($signed(subband_metric) >= subband_limit) begin
                subband_cqi <= subband_cqi + 4'd1;
            end
            if ($signed(wide_metric) >= wide_limit) begin
                wide_cqi <= wide_cqi + 4'd1;
            end
        end
    end

endmodule
