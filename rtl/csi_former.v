module csi_former (
    input  wire         clk,
    input  wire         rst,
    input  wire         run,
    input  wire         stall,
    input  wire         scan_en,

    input  wire         cmd_valid,
    input  wire [1:0]   cmd_proc,
    input  wire [3:0]   cmd_sb,
    input  wire         cmd_first,
    input  wire         cmd_last,
    output reg          cmd_take,

    output wire         fest_req,
    output wire [7:0]   fest_addr,
    input  wire         fest_gnt,
    input  wire [127:0] est_rdata_lo,
    input  wire [127:0] est_rdata_hi,

    output wire         fcov_req,
    output wire [7:0]   fcov_addr,
    input  wire         fcov_gnt,
    input  wire [127:0] cov_rdata,

    output reg          gram_w_req,
    output reg  [6:0]   gram_w_addr,
    output wire [63:0]  gram_w_data,

    output reg  [1:0]   formed_count,
    output reg  [7:0]   half_meta0,
    output reg  [7:0]   half_meta1,
    input  wire [1:0]   consumed_count
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] NOISE = 3'd1;
    localparam [2:0] SCALE = 3'd2;
    localparam [2:0] ENTRIES = 3'd3;
    localparam [2:0] DRAIN = 3'd4;

    // the clock gates already hold the unit in a stall
    wire unused_stall = stall;

    reg [2:0] phase;
    reg [1:0] proc;
    reg [3:0] subband;
    reg [1:0] noise_issue;
    reg [5:0] issue_entry;
    reg [1:0] issue_antenna;
    reg [5:0] write_entry;

    wire [1:0] pending = formed_count - consumed_count;
    wire       accept = (phase == IDLE) & cmd_valid & ~cmd_take & (pending < 2'd2);

    wire mantissa_valid;
    wire [1:0] mantissa_antenna;
    wire total_valid;
    wire [1:0] total_antenna;
    wire write_load = total_valid & (total_antenna == 2'd3);

    // command and read sequencing
    wire clk_control;
    csi_clock_gate u_gate_control (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_control));

    always @(posedge clk_control) begin
        if (rst) begin
            phase <= IDLE;
            cmd_take <= 1'b0;
            noise_issue <= 2'd0;
            issue_entry <= 6'd0;
            issue_antenna <= 2'd0;
            write_entry <= 6'd0;
            formed_count <= 2'd0;
            gram_w_req <= 1'b0;
        end else begin
            cmd_take <= accept;
            case (phase)
                IDLE: begin
                    if (accept) begin
                        phase <= NOISE;
                    end
                    noise_issue <= 2'd0;
                    issue_entry <= 6'd0;
                    issue_antenna <= 2'd0;
                    write_entry <= 6'd0;
                end
                NOISE: begin
                    if (fcov_gnt) begin
                        noise_issue <= noise_issue + 2'd1;
                        if (noise_issue == 2'd3) begin
                            phase <= SCALE;
                        end
                    end
                end
                SCALE: begin
                    if (mantissa_valid & (mantissa_antenna == 2'd3)) begin
                        phase <= ENTRIES;
                    end
                end
                ENTRIES: begin
                    if (fest_gnt) begin
                        issue_antenna <= issue_antenna + 2'd1;
                        if (issue_antenna == 2'd3) begin
                            issue_entry <= issue_entry + 6'd1;
                            if (issue_entry == 6'd35) begin
                                phase <= DRAIN;
                            end
                        end
                    end
                end
                default: begin
                    if (gram_w_req & (gram_w_addr[5:0] == 6'd35)) begin
                        phase <= IDLE;
                    end
                end
            endcase

            // the write goes to the macro at the edge that ends this cycle
            gram_w_req <= write_load;
            if (write_load) begin
                write_entry <= write_entry + 6'd1;
            end
            if (gram_w_req & (gram_w_addr[5:0] == 6'd35)) begin
                formed_count <= formed_count + 2'd1;
            end
        end
    end

    wire clk_command;
    csi_clock_gate u_gate_command (.clk(clk), .enable(run & (accept | write_load | rst)), .test_enable(scan_en), .gated_clk(clk_command));

    always @(posedge clk_command) begin
        if (accept) begin
            proc <= cmd_proc;
            subband <= cmd_sb;
        end
        if (write_load) begin
            gram_w_addr <= {formed_count[0], write_entry};
        end
    end

    wire clk_meta;
    csi_clock_gate u_gate_meta (.clk(clk), .enable(run & (accept | rst)), .test_enable(scan_en), .gated_clk(clk_meta));

    always @(posedge clk_meta) begin
        if (rst) begin
            half_meta0 <= 8'd0;
            half_meta1 <= 8'd0;
        end else if (formed_count[0]) begin
            half_meta1 <= {cmd_last, cmd_first, cmd_sb, cmd_proc};
        end else begin
            half_meta0 <= {cmd_last, cmd_first, cmd_sb, cmd_proc};
        end
    end

    assign fcov_req = phase == NOISE;
    assign fcov_addr = {proc, subband, 2'd0};
    assign fest_req = phase == ENTRIES;
    assign fest_addr = {proc, subband, issue_antenna};

    wire [5:0] issue_position;
    csi_entry_rom u_entry (.entry(issue_entry), .position(issue_position));

    // pipeline tags
    reg       noise_read_valid;
    reg [1:0] noise_read_antenna;
    reg       noise_valid;
    reg [1:0] noise_antenna;
    reg       lead_valid;
    reg [1:0] lead_antenna;
    reg       scale_valid;
    reg [1:0] scale_antenna;
    reg       read_valid;
    reg [1:0] read_antenna;
    reg [5:0] read_position;
    reg       select_valid;
    reg [1:0] select_antenna;
    reg       half_valid;
    reg [1:0] half_antenna;
    reg       full_valid;
    reg [1:0] full_antenna;
    reg       cross_valid;
    reg [1:0] cross_antenna;
    reg       scaled_half_valid;
    reg [1:0] scaled_half_antenna;
    reg       scaled_valid;
    reg [1:0] scaled_antenna;
    reg       term_valid;
    reg [1:0] term_antenna;
    reg       sum_valid;
    reg [1:0] sum_antenna;

    assign mantissa_valid = scale_valid;
    assign mantissa_antenna = scale_antenna;
    assign total_valid = sum_valid;
    assign total_antenna = sum_antenna;

    wire clk_tags;
    csi_clock_gate u_gate_tags (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_tags));

    always @(posedge clk_tags) begin
        if (rst) begin
            noise_read_valid <= 1'b0;
            noise_valid <= 1'b0;
            lead_valid <= 1'b0;
            scale_valid <= 1'b0;
            read_valid <= 1'b0;
            select_valid <= 1'b0;
            half_valid <= 1'b0;
            full_valid <= 1'b0;
            cross_valid <= 1'b0;
            scaled_half_valid <= 1'b0;
            scaled_valid <= 1'b0;
            term_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            noise_read_valid <= fcov_gnt;
            noise_valid <= noise_read_valid;
            lead_valid <= noise_valid;
            scale_valid <= lead_valid;
            read_valid <= fest_gnt;
            select_valid <= read_valid;
            half_valid <= select_valid;
            full_valid <= half_valid;
            cross_valid <= full_valid;
            scaled_half_valid <= cross_valid;
            scaled_valid <= scaled_half_valid;
            term_valid <= scaled_valid;
            sum_valid <= term_valid;
        end
        noise_read_antenna <= noise_issue;
        noise_antenna <= noise_read_antenna;
        lead_antenna <= noise_antenna;
        scale_antenna <= lead_antenna;
        read_antenna <= issue_antenna;
        read_position <= issue_position;
        select_antenna <= read_antenna;
        half_antenna <= select_antenna;
        full_antenna <= half_antenna;
        cross_antenna <= full_antenna;
        scaled_half_antenna <= cross_antenna;
        scaled_antenna <= scaled_half_antenna;
        term_antenna <= scaled_antenna;
        sum_antenna <= term_antenna;
    end

    // noise power, zero counts as one
    wire [31:0] noise_slice = cov_rdata[32*noise_read_antenna +: 32];
    reg  [31:0] noise_power;

    wire clk_noise;
    csi_clock_gate u_gate_noise (.clk(clk), .enable(run & (noise_read_valid | rst)), .test_enable(scan_en), .gated_clk(clk_noise));

    always @(posedge clk_noise) begin
        noise_power <= {noise_slice[31:1], noise_slice[0] | (noise_slice == 32'd0)};
    end

    // leading one
    wire [4:0] noise_exponent;
    csi_leading_one #(.WIDTH(32), .POSITION_BITS(5)) u_lead (.value(noise_power), .position(noise_exponent));

    reg [31:0] lead_power;
    reg [4:0]  lead_exponent;

    wire clk_lead;
    csi_clock_gate u_gate_lead (.clk(clk), .enable(run & (noise_valid | rst)), .test_enable(scan_en), .gated_clk(clk_lead));

    always @(posedge clk_lead) begin
        lead_power <= noise_power;
        lead_exponent <= noise_exponent;
    end

    // mantissa below the leading one
    wire [38:0] lead_padded = {lead_power, 7'd0};
    reg  [6:0]  scale_mantissa;
    reg  [4:0]  scale_exponent;

    wire clk_scale;
    csi_clock_gate u_gate_scale (.clk(clk), .enable(run & (lead_valid | rst)), .test_enable(scan_en), .gated_clk(clk_scale));

    always @(posedge clk_scale) begin
        scale_mantissa <= lead_padded[{1'b0, lead_exponent} +: 7];
        scale_exponent <= lead_exponent;
    end

    // reciprocal and shift per antenna
    wire [11:0] reciprocal;
    csi_recip_rom u_recip (.mantissa(scale_mantissa), .reciprocal(reciprocal));

    wire [47:0] antenna_recip;
    wire [23:0] antenna_shift;

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_antenna
            reg [11:0] recip;
            reg [5:0]  shift;

            wire clk_antenna;
            csi_clock_gate u_gate_antenna (.clk(clk), .enable(run & ((scale_valid & (scale_antenna == a)) | rst)), .test_enable(scan_en), .gated_clk(clk_antenna));

            always @(posedge clk_antenna) begin
                recip <= reciprocal;
                shift <= {1'b0, scale_exponent} + 6'd4;
            end

            assign antenna_recip[12*a +: 12] = recip;
            assign antenna_shift[6*a +: 6] = shift;
        end
    endgenerate

    // ports i and k of one antenna
    wire [255:0] est_word = {est_rdata_hi, est_rdata_lo};
    wire [31:0]  row_word = est_word[32*read_position[5:3] +: 32];
    wire [31:0]  column_word = est_word[32*read_position[2:0] +: 32];

    reg signed [15:0] row_re;
    reg signed [15:0] row_im;
    reg signed [15:0] column_re;
    reg signed [15:0] column_im;

    wire clk_select;
    csi_clock_gate u_gate_select (.clk(clk), .enable(run & (read_valid | rst)), .test_enable(scan_en), .gated_clk(clk_select));

    always @(posedge clk_select) begin
        row_re <= row_word[15:0];
        row_im <= row_word[31:16];
        column_re <= column_word[15:0];
        column_im <= column_word[31:16];
    end

    // half products, column part split at bit 8
    wire signed [23:0] row_re_wide = {{8{row_re[15]}}, row_re};
    wire signed [23:0] row_im_wide = {{8{row_im[15]}}, row_im};
    wire signed [23:0] column_re_low = {16'd0, column_re[7:0]};
    wire signed [23:0] column_re_high = {{16{column_re[15]}}, column_re[15:8]};
    wire signed [23:0] column_im_low = {16'd0, column_im[7:0]};
    wire signed [23:0] column_im_high = {{16{column_im[15]}}, column_im[15:8]};

    reg signed [23:0] half_rr_low;
    reg signed [23:0] half_rr_high;
    reg signed [23:0] half_ii_low;
    reg signed [23:0] half_ii_high;
    reg signed [23:0] half_ri_low;
    reg signed [23:0] half_ri_high;
    reg signed [23:0] half_ir_low;
    reg signed [23:0] half_ir_high;

    wire half_enable = run & (select_valid | rst);

    wire clk_half_rr;
    csi_clock_gate u_gate_half_rr (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_rr));

    always @(posedge clk_half_rr) begin
        half_rr_low <= row_re_wide * column_re_low;
        half_rr_high <= row_re_wide * column_re_high;
    end

    wire clk_half_ii;
    csi_clock_gate u_gate_half_ii (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ii));

    always @(posedge clk_half_ii) begin
        half_ii_low <= row_im_wide * column_im_low;
        half_ii_high <= row_im_wide * column_im_high;
    end

    wire clk_half_ri;
    csi_clock_gate u_gate_half_ri (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ri));

    always @(posedge clk_half_ri) begin
        half_ri_low <= row_re_wide * column_im_low;
        half_ri_high <= row_re_wide * column_im_high;
    end

    wire clk_half_ir;
    csi_clock_gate u_gate_half_ir (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ir));

    always @(posedge clk_half_ir) begin
        half_ir_low <= row_im_wide * column_re_low;
        half_ir_high <= row_im_wide * column_re_high;
    end

    // full products
    reg [31:0] full_rr;
    reg [31:0] full_ii;
    reg [31:0] full_ri;
    reg [31:0] full_ir;

    wire full_enable = run & (half_valid | rst);

    wire clk_full_real;
    csi_clock_gate u_gate_full_real (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_real));

    always @(posedge clk_full_real) begin
        full_rr <= {half_rr_high, 8'd0} + {{8{half_rr_low[23]}}, half_rr_low};
        full_ii <= {half_ii_high, 8'd0} + {{8{half_ii_low[23]}}, half_ii_low};
    end

    wire clk_full_imag;
    csi_clock_gate u_gate_full_imag (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_imag));

    always @(posedge clk_full_imag) begin
        full_ri <= {half_ri_high, 8'd0} + {{8{half_ri_low[23]}}, half_ri_low};
        full_ir <= {half_ir_high, 8'd0} + {{8{half_ir_low[23]}}, half_ir_low};
    end

    // q = conj(h_i) h_k, with the reciprocal and shift of its antenna
    reg [32:0] cross_re;
    reg [32:0] cross_im;
    reg [11:0] cross_recip;
    reg [5:0]  cross_shift;

    wire cross_enable = run & (full_valid | rst);

    wire clk_cross_re;
    csi_clock_gate u_gate_cross_re (.clk(clk), .enable(cross_enable), .test_enable(scan_en), .gated_clk(clk_cross_re));

    always @(posedge clk_cross_re) begin
        cross_re <= {full_rr[31], full_rr} + {full_ii[31], full_ii};
        cross_recip <= antenna_recip[12*full_antenna +: 12];
    end

    wire clk_cross_im;
    csi_clock_gate u_gate_cross_im (.clk(clk), .enable(cross_enable), .test_enable(scan_en), .gated_clk(clk_cross_im));

    always @(posedge clk_cross_im) begin
        cross_im <= {full_ri[31], full_ri} - {full_ir[31], full_ir};
        cross_shift <= antenna_shift[6*full_antenna +: 6];
    end

    // weight half products, q split at bit 17
    // |q| <= 2^31, so the upper half and its product fit in 27 bits
    wire [28:0] recip_unsigned = {17'd0, cross_recip};
    wire signed [26:0] recip_signed = {15'd0, cross_recip};
    wire signed [26:0] cross_re_high = {{11{cross_re[32]}}, cross_re[32:17]};
    wire signed [26:0] cross_im_high = {{11{cross_im[32]}}, cross_im[32:17]};

    reg        [28:0] scaled_re_low;
    reg signed [26:0] scaled_re_high;
    reg        [28:0] scaled_im_low;
    reg signed [26:0] scaled_im_high;
    reg        [5:0]  scaled_half_shift;

    wire scaled_half_enable = run & (cross_valid | rst);

    wire clk_scaled_half_re;
    csi_clock_gate u_gate_scaled_half_re (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_half_re));

    always @(posedge clk_scaled_half_re) begin
        scaled_re_low <= {12'd0, cross_re[16:0]} * recip_unsigned;
        scaled_re_high <= cross_re_high * recip_signed;
        scaled_half_shift <= cross_shift;
    end

    wire clk_scaled_half_im;
    csi_clock_gate u_gate_scaled_half_im (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_half_im));

    always @(posedge clk_scaled_half_im) begin
        scaled_im_low <= {12'd0, cross_im[16:0]} * recip_unsigned;
        scaled_im_high <= cross_im_high * recip_signed;
    end

    // weighted q
    reg [43:0] scaled_re;
    reg [43:0] scaled_im;
    reg [5:0]  scaled_shift;

    wire scaled_enable = run & (scaled_half_valid | rst);

    wire clk_scaled_re;
    csi_clock_gate u_gate_scaled_re (.clk(clk), .enable(scaled_enable), .test_enable(scan_en), .gated_clk(clk_scaled_re));

    always @(posedge clk_scaled_re) begin
        scaled_re <= {scaled_re_high, 17'd0} + {15'd0, scaled_re_low};
        scaled_shift <= scaled_half_shift;
    end

    wire clk_scaled_im;
    csi_clock_gate u_gate_scaled_im (.clk(clk), .enable(scaled_enable), .test_enable(scan_en), .gated_clk(clk_scaled_im));

    always @(posedge clk_scaled_im) begin
        scaled_im <= {scaled_im_high, 17'd0} + {15'd0, scaled_im_low};
    end

    // antenna term, shifted by e + 4
    wire signed [43:0] shifted_re = $signed(scaled_re) >>> scaled_shift;
    wire signed [43:0] shifted_im = $signed(scaled_im) >>> scaled_shift;
    wire [7:0] unused_shifted_sign = {shifted_re[43:40], shifted_im[43:40]};

    reg [39:0] term_re;
    reg [39:0] term_im;

    wire term_enable = run & (scaled_valid | rst);

    wire clk_term_re;
    csi_clock_gate u_gate_term_re (.clk(clk), .enable(term_enable), .test_enable(scan_en), .gated_clk(clk_term_re));

    always @(posedge clk_term_re) begin
        term_re <= shifted_re[39:0];
    end

    wire clk_term_im;
    csi_clock_gate u_gate_term_im (.clk(clk), .enable(term_enable), .test_enable(scan_en), .gated_clk(clk_term_im));

    always @(posedge clk_term_im) begin
        term_im <= shifted_im[39:0];
    end

    // sum over the four antennas
    wire [41:0] term_re_wide = {{2{term_re[39]}}, term_re};
    wire [41:0] term_im_wide = {{2{term_im[39]}}, term_im};

    reg [41:0] sum_re;
    reg [41:0] sum_im;

    wire sum_enable = run & (term_valid | rst);

    wire clk_sum_re;
    csi_clock_gate u_gate_sum_re (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_re));

    always @(posedge clk_sum_re) begin
        if (term_antenna == 2'd0) begin
            sum_re <= term_re_wide;
        end else begin
            sum_re <= sum_re + term_re_wide;
        end
    end

    wire clk_sum_im;
    csi_clock_gate u_gate_sum_im (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_im));

    always @(posedge clk_sum_im) begin
        if (term_antenna == 2'd0) begin
            sum_im <= term_im_wide;
        end else begin
            sum_im <= sum_im + term_im_wide;
        end
    end

    // clamp24 and the Gram word
    wire re_high = sum_re[41] ? ~(&sum_re[40:23]) : (|sum_re[40:23]);
    wire im_high = sum_im[41] ? ~(&sum_im[40:23]) : (|sum_im[40:23]);
    wire [23:0] clamp_re = re_high ? {sum_re[41], {23{~sum_re[41]}}} : sum_re[23:0];
    wire [23:0] clamp_im = im_high ? {sum_im[41], {23{~sum_im[41]}}} : sum_im[23:0];

    reg [47:0] write_data;

    wire clk_write;
    csi_clock_gate u_gate_write (.clk(clk), .enable(run & (write_load | rst)), .test_enable(scan_en), .gated_clk(clk_write));

    always @(posedge clk_write) begin
        write_data <= {clamp_im, clamp_re};
    end

    assign gram_w_data = {16'd0, write_data};

endmodule
