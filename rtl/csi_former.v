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
    reg       low_valid;
    reg [1:0] low_antenna;
    reg       resolved_valid;
    reg [1:0] resolved_antenna;

    assign mantissa_valid = scale_valid;
    assign mantissa_antenna = scale_antenna;
    assign total_valid = resolved_valid;
    assign total_antenna = resolved_antenna;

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
            low_valid <= 1'b0;
            resolved_valid <= 1'b0;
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
            low_valid <= sum_valid;
            resolved_valid <= low_valid;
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
        low_antenna <= sum_antenna;
        resolved_antenna <= low_antenna;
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

    // four products of one antenna, each reduced to a carry-save pair
    wire [32:0] half_rr_sum_next;
    wire [32:0] half_rr_carry_next;
    wire [32:0] half_ii_sum_next;
    wire [32:0] half_ii_carry_next;
    wire [32:0] half_ri_sum_next;
    wire [32:0] half_ri_carry_next;
    wire [32:0] half_ir_sum_next;
    wire [32:0] half_ir_carry_next;

    csi_multiply #(.VALUE_WIDTH(16), .WEIGHT_WIDTH(16), .WIDTH(33)) u_multiply_rr (.value(row_re), .weight(column_re), .sum(half_rr_sum_next), .carry(half_rr_carry_next));
    csi_multiply #(.VALUE_WIDTH(16), .WEIGHT_WIDTH(16), .WIDTH(33)) u_multiply_ii (.value(row_im), .weight(column_im), .sum(half_ii_sum_next), .carry(half_ii_carry_next));
    csi_multiply #(.VALUE_WIDTH(16), .WEIGHT_WIDTH(16), .WIDTH(33)) u_multiply_ri (.value(row_re), .weight(column_im), .sum(half_ri_sum_next), .carry(half_ri_carry_next));
    csi_multiply #(.VALUE_WIDTH(16), .WEIGHT_WIDTH(16), .WIDTH(33)) u_multiply_ir (.value(row_im), .weight(column_re), .sum(half_ir_sum_next), .carry(half_ir_carry_next));

    reg [32:0] half_rr_sum;
    reg [32:0] half_rr_carry;
    reg [32:0] half_ii_sum;
    reg [32:0] half_ii_carry;
    reg [32:0] half_ri_sum;
    reg [32:0] half_ri_carry;
    reg [32:0] half_ir_sum;
    reg [32:0] half_ir_carry;

    wire half_enable = run & (select_valid | rst);

    wire clk_half_rr_sum;
    csi_clock_gate u_gate_half_rr_sum (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_rr_sum));

    always @(posedge clk_half_rr_sum) begin
        half_rr_sum <= half_rr_sum_next;
    end

    wire clk_half_rr_carry;
    csi_clock_gate u_gate_half_rr_carry (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_rr_carry));

    always @(posedge clk_half_rr_carry) begin
        half_rr_carry <= half_rr_carry_next;
    end

    wire clk_half_ii_sum;
    csi_clock_gate u_gate_half_ii_sum (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ii_sum));

    always @(posedge clk_half_ii_sum) begin
        half_ii_sum <= half_ii_sum_next;
    end

    wire clk_half_ii_carry;
    csi_clock_gate u_gate_half_ii_carry (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ii_carry));

    always @(posedge clk_half_ii_carry) begin
        half_ii_carry <= half_ii_carry_next;
    end

    wire clk_half_ri_sum;
    csi_clock_gate u_gate_half_ri_sum (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ri_sum));

    always @(posedge clk_half_ri_sum) begin
        half_ri_sum <= half_ri_sum_next;
    end

    wire clk_half_ri_carry;
    csi_clock_gate u_gate_half_ri_carry (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ri_carry));

    always @(posedge clk_half_ri_carry) begin
        half_ri_carry <= half_ri_carry_next;
    end

    wire clk_half_ir_sum;
    csi_clock_gate u_gate_half_ir_sum (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ir_sum));

    always @(posedge clk_half_ir_sum) begin
        half_ir_sum <= half_ir_sum_next;
    end

    wire clk_half_ir_carry;
    csi_clock_gate u_gate_half_ir_carry (.clk(clk), .enable(half_enable), .test_enable(scan_en), .gated_clk(clk_half_ir_carry));

    always @(posedge clk_half_ir_carry) begin
        half_ir_carry <= half_ir_carry_next;
    end

    // q in carry-save form, -x = ~sum + ~carry + 2
    wire [33*4-1:0] full_re_rows = {half_ii_carry, half_ii_sum, half_rr_carry, half_rr_sum};
    wire [33*5-1:0] full_im_rows = {33'd2, ~half_ir_carry, ~half_ir_sum, half_ri_carry, half_ri_sum};
    wire [32:0] full_re_sum_next;
    wire [32:0] full_re_carry_next;
    wire [32:0] full_im_sum_next;
    wire [32:0] full_im_carry_next;

    csi_compress #(.WIDTH(33), .ROWS(4)) u_compress_full_re (.rows(full_re_rows), .sum(full_re_sum_next), .carry(full_re_carry_next));
    csi_compress #(.WIDTH(33), .ROWS(5)) u_compress_full_im (.rows(full_im_rows), .sum(full_im_sum_next), .carry(full_im_carry_next));

    reg [32:0] full_re_sum;
    reg [32:0] full_re_carry;
    reg [32:0] full_im_sum;
    reg [32:0] full_im_carry;

    wire full_enable = run & (half_valid | rst);

    wire clk_full_re_sum;
    csi_clock_gate u_gate_full_re_sum (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_re_sum));

    always @(posedge clk_full_re_sum) begin
        full_re_sum <= full_re_sum_next;
    end

    wire clk_full_re_carry;
    csi_clock_gate u_gate_full_re_carry (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_re_carry));

    always @(posedge clk_full_re_carry) begin
        full_re_carry <= full_re_carry_next;
    end

    wire clk_full_im_sum;
    csi_clock_gate u_gate_full_im_sum (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_im_sum));

    always @(posedge clk_full_im_sum) begin
        full_im_sum <= full_im_sum_next;
    end

    wire clk_full_im_carry;
    csi_clock_gate u_gate_full_im_carry (.clk(clk), .enable(full_enable), .test_enable(scan_en), .gated_clk(clk_full_im_carry));

    always @(posedge clk_full_im_carry) begin
        full_im_carry <= full_im_carry_next;
    end

    // q = conj(h_i) h_k, with the reciprocal and shift of its antenna
    wire [32:0] cross_re_next;
    wire [32:0] cross_im_next;

    csi_add_select #(.WIDTH(33), .CHUNK(11)) u_add_cross_re (.a(full_re_sum), .b(full_re_carry), .carry_in(1'b0), .sum(cross_re_next));
    csi_add_select #(.WIDTH(33), .CHUNK(11)) u_add_cross_im (.a(full_im_sum), .b(full_im_carry), .carry_in(1'b0), .sum(cross_im_next));

    reg [32:0] cross_re;
    reg [32:0] cross_im;
    reg [11:0] cross_recip;
    reg [5:0]  cross_shift;

    wire cross_enable = run & (full_valid | rst);

    wire clk_cross_re;
    csi_clock_gate u_gate_cross_re (.clk(clk), .enable(cross_enable), .test_enable(scan_en), .gated_clk(clk_cross_re));

    always @(posedge clk_cross_re) begin
        cross_re <= cross_re_next;
        cross_recip <= antenna_recip[12*full_antenna +: 12];
    end

    wire clk_cross_im;
    csi_clock_gate u_gate_cross_im (.clk(clk), .enable(cross_enable), .test_enable(scan_en), .gated_clk(clk_cross_im));

    always @(posedge clk_cross_im) begin
        cross_im <= cross_im_next;
        cross_shift <= antenna_shift[6*full_antenna +: 6];
    end

    // weighted q, |q| <= 2^31 so q r fits in 44 bits
    wire [43:0] scaled_re_sum_next;
    wire [43:0] scaled_re_carry_next;
    wire [43:0] scaled_im_sum_next;
    wire [43:0] scaled_im_carry_next;

    csi_multiply #(.VALUE_WIDTH(33), .WEIGHT_WIDTH(12), .WIDTH(44), .SIGNED_WEIGHT(0)) u_multiply_scaled_re (.value(cross_re), .weight(cross_recip), .sum(scaled_re_sum_next), .carry(scaled_re_carry_next));
    csi_multiply #(.VALUE_WIDTH(33), .WEIGHT_WIDTH(12), .WIDTH(44), .SIGNED_WEIGHT(0)) u_multiply_scaled_im (.value(cross_im), .weight(cross_recip), .sum(scaled_im_sum_next), .carry(scaled_im_carry_next));

    reg [43:0] scaled_re_sum;
    reg [43:0] scaled_re_carry;
    reg [43:0] scaled_im_sum;
    reg [43:0] scaled_im_carry;
    reg [5:0]  scaled_half_shift;

    wire scaled_half_enable = run & (cross_valid | rst);

    wire clk_scaled_re_sum;
    csi_clock_gate u_gate_scaled_re_sum (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_re_sum));

    always @(posedge clk_scaled_re_sum) begin
        scaled_re_sum <= scaled_re_sum_next;
        scaled_half_shift <= cross_shift;
    end

    wire clk_scaled_re_carry;
    csi_clock_gate u_gate_scaled_re_carry (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_re_carry));

    always @(posedge clk_scaled_re_carry) begin
        scaled_re_carry <= scaled_re_carry_next;
    end

    wire clk_scaled_im_sum;
    csi_clock_gate u_gate_scaled_im_sum (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_im_sum));

    always @(posedge clk_scaled_im_sum) begin
        scaled_im_sum <= scaled_im_sum_next;
    end

    wire clk_scaled_im_carry;
    csi_clock_gate u_gate_scaled_im_carry (.clk(clk), .enable(scaled_half_enable), .test_enable(scan_en), .gated_clk(clk_scaled_im_carry));

    always @(posedge clk_scaled_im_carry) begin
        scaled_im_carry <= scaled_im_carry_next;
    end

    wire [43:0] scaled_re_next;
    wire [43:0] scaled_im_next;

    csi_add_select #(.WIDTH(44), .CHUNK(11)) u_add_scaled_re (.a(scaled_re_sum), .b(scaled_re_carry), .carry_in(1'b0), .sum(scaled_re_next));
    csi_add_select #(.WIDTH(44), .CHUNK(11)) u_add_scaled_im (.a(scaled_im_sum), .b(scaled_im_carry), .carry_in(1'b0), .sum(scaled_im_next));

    reg [43:0] scaled_re;
    reg [43:0] scaled_im;
    reg [5:0]  scaled_shift;

    wire scaled_enable = run & (scaled_half_valid | rst);

    wire clk_scaled_re;
    csi_clock_gate u_gate_scaled_re (.clk(clk), .enable(scaled_enable), .test_enable(scan_en), .gated_clk(clk_scaled_re));

    always @(posedge clk_scaled_re) begin
        scaled_re <= scaled_re_next;
        scaled_shift <= scaled_half_shift;
    end

    wire clk_scaled_im;
    csi_clock_gate u_gate_scaled_im (.clk(clk), .enable(scaled_enable), .test_enable(scan_en), .gated_clk(clk_scaled_im));

    always @(posedge clk_scaled_im) begin
        scaled_im <= scaled_im_next;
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

    wire sum_first = term_antenna == 2'd0;

    reg  [41:0] sum_re_sum;
    reg  [41:0] sum_re_carry;
    wire [41:0] sum_re_sum_next;
    wire [41:0] sum_re_carry_next;

    csi_compress #(.WIDTH(42), .ROWS(3)) u_compress_sum_re (.rows({term_re_wide, sum_re_carry, sum_re_sum}), .sum(sum_re_sum_next), .carry(sum_re_carry_next));

    reg  [41:0] sum_im_sum;
    reg  [41:0] sum_im_carry;
    wire [41:0] sum_im_sum_next;
    wire [41:0] sum_im_carry_next;

    csi_compress #(.WIDTH(42), .ROWS(3)) u_compress_sum_im (.rows({term_im_wide, sum_im_carry, sum_im_sum}), .sum(sum_im_sum_next), .carry(sum_im_carry_next));

    wire sum_enable = run & (term_valid | rst);

    wire clk_sum_re_sum;
    csi_clock_gate u_gate_sum_re_sum (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_re_sum));

    always @(posedge clk_sum_re_sum) begin
        sum_re_sum <= sum_first ? term_re_wide : sum_re_sum_next;
    end

    wire clk_sum_re_carry;
    csi_clock_gate u_gate_sum_re_carry (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_re_carry));

    always @(posedge clk_sum_re_carry) begin
        sum_re_carry <= sum_first ? 42'd0 : sum_re_carry_next;
    end

    wire clk_sum_im_sum;
    csi_clock_gate u_gate_sum_im_sum (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_im_sum));

    always @(posedge clk_sum_im_sum) begin
        sum_im_sum <= sum_first ? term_im_wide : sum_im_sum_next;
    end

    wire clk_sum_im_carry;
    csi_clock_gate u_gate_sum_im_carry (.clk(clk), .enable(sum_enable), .test_enable(scan_en), .gated_clk(clk_sum_im_carry));

    always @(posedge clk_sum_im_carry) begin
        sum_im_carry <= sum_first ? 42'd0 : sum_im_carry_next;
    end

    // resolve the sums, low half first
    reg [21:0] low_re;
    reg [20:0] low_re_high_sum;
    reg [20:0] low_re_high_carry;
    reg [21:0] low_im;
    reg [20:0] low_im_high_sum;
    reg [20:0] low_im_high_carry;

    wire low_enable = run & (sum_valid | rst);

    wire clk_low_re;
    csi_clock_gate u_gate_low_re (.clk(clk), .enable(low_enable), .test_enable(scan_en), .gated_clk(clk_low_re));

    always @(posedge clk_low_re) begin
        low_re <= {1'b0, sum_re_sum[20:0]} + {1'b0, sum_re_carry[20:0]};
        low_re_high_sum <= sum_re_sum[41:21];
        low_re_high_carry <= sum_re_carry[41:21];
    end

    wire clk_low_im;
    csi_clock_gate u_gate_low_im (.clk(clk), .enable(low_enable), .test_enable(scan_en), .gated_clk(clk_low_im));

    always @(posedge clk_low_im) begin
        low_im <= {1'b0, sum_im_sum[20:0]} + {1'b0, sum_im_carry[20:0]};
        low_im_high_sum <= sum_im_sum[41:21];
        low_im_high_carry <= sum_im_carry[41:21];
    end

    reg [41:0] sum_re;
    reg [41:0] sum_im;

    wire total_enable = run & (low_valid | rst);

    wire clk_total_re;
    csi_clock_gate u_gate_total_re (.clk(clk), .enable(total_enable), .test_enable(scan_en), .gated_clk(clk_total_re));

    always @(posedge clk_total_re) begin
        sum_re <= {low_re_high_sum + low_re_high_carry + {20'd0, low_re[21]}, low_re[20:0]};
    end

    wire clk_total_im;
    csi_clock_gate u_gate_total_im (.clk(clk), .enable(total_enable), .test_enable(scan_en), .gated_clk(clk_total_im));

    always @(posedge clk_total_im) begin
        sum_im <= {low_im_high_sum + low_im_high_carry + {20'd0, low_im[21]}, low_im[20:0]};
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
