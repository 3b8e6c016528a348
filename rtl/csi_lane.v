module csi_lane #(
    parameter LANE_INDEX = 0,
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,
    input  wire        stall,
    input  wire        scan_en,

    input  wire        bc_valid,
    input  wire [47:0] bc_data,
    input  wire [5:0]  bc_index,
    input  wire [3:0]  bc_pass,
    input  wire        bc_last_pass,
    input  wire [7:0]  bc_meta,
    input  wire [9:0]  cqi_offset,

    output reg         res_valid,
    output reg  [5:0]  res_hyp,
    output reg  [63:0] res_metric,
    output reg         res_last_pass,
    output reg  [7:0]  res_meta
);

    // the clock gates already hold the lane in a stall
    wire unused_stall = stall;

    // hypothesis plan per pass: {rank2, hypothesis, 3 * beam, beam}
    wire [16*17-1:0] plan_table;
    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : g_plan
            localparam integer HYPOTHESIS = (j * LANES + LANE_INDEX) % 64;
            localparam integer RANK2 = (HYPOTHESIS >= 32) ? 1 : 0;
            localparam integer BEAM = (RANK2 == 1) ? (2 * (HYPOTHESIS - 32)) % 32 : HYPOTHESIS % 32;
            localparam integer BEAM3 = (3 * BEAM) % 32;
            localparam integer ENTRY = RANK2 * 65536 + HYPOTHESIS * 1024 + BEAM3 * 32 + BEAM;
            assign plan_table[17*j +: 17] = ENTRY[16:0];
        end
    endgenerate

    // input register
    reg        input_valid;
    reg [5:0]  input_index;
    reg [3:0]  input_pass;
    reg        input_last_pass;
    reg [7:0]  input_meta;
    reg [47:0] input_data;

    wire clk_input;
    csi_clock_gate u_gate_input (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_input));

    always @(posedge clk_input) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= bc_valid;
        end
        input_index <= bc_index;
        input_pass <= bc_pass;
        input_last_pass <= bc_last_pass;
        input_meta <= bc_meta;
    end

    wire clk_input_data;
    csi_clock_gate u_gate_input_data (.clk(clk), .enable(run & (bc_valid | rst)), .test_enable(scan_en), .gated_clk(clk_input_data));

    always @(posedge clk_input_data) begin
        input_data <= bc_data;
    end

    // weight lookup
    wire [16:0] plan = plan_table[17*input_pass +: 17];
    wire [4:0]  beam = plan[4:0];
    wire [4:0]  beam3 = plan[9:5];
    wire [6:0]  entry_code;

    csi_entry_class_rom u_entry_class (.entry(input_index), .code(entry_code));

    wire [1:0] entry_kind = entry_code[6:5];
    wire       entry_negative = entry_code[4];
    wire [1:0] entry_distance = entry_code[3:2];
    wire [1:0] entry_quarter = entry_code[1:0];

    reg [4:0] angle;
    always @(*) begin
        case (entry_distance)
            2'd0: angle = 5'd0;
            2'd1: angle = beam;
            2'd2: angle = {beam[3:0], 1'b0};
            default: angle = beam3;
        endcase
    end

    wire [11:0] weight_re_next;
    wire [12:0] weight_difference_next;
    wire [12:0] weight_total_next;
    csi_weight_rom u_weight (.angle(angle), .conjugate(entry_negative), .cosine(weight_re_next), .difference(weight_difference_next), .total(weight_total_next));

    // pipeline tags, every stage
    reg       weight_valid;
    reg [1:0] weight_kind;
    reg [1:0] weight_quarter;
    reg       weight_first;
    reg       weight_last;
    reg       weight_rank2;
    reg       product_valid;
    reg [1:0] product_kind;
    reg [1:0] product_quarter;
    reg       product_first;
    reg       product_last;
    reg       product_rank2;
    reg       partial_valid;
    reg [1:0] partial_kind;
    reg [1:0] partial_quarter;
    reg       partial_first;
    reg       partial_last;
    reg       partial_rank2;
    reg       complex_valid;
    reg [1:0] complex_kind;
    reg [1:0] complex_quarter;
    reg       complex_first;
    reg       complex_last;
    reg       complex_rank2;
    reg       rotate_valid;
    reg [1:0] rotate_kind;
    reg       rotate_first;
    reg       rotate_last;
    reg       rotate_rank2;

    wire clk_tags;
    csi_clock_gate u_gate_tags (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_tags));

    always @(posedge clk_tags) begin
        if (rst) begin
            weight_valid <= 1'b0;
            product_valid <= 1'b0;
            partial_valid <= 1'b0;
            complex_valid <= 1'b0;
            rotate_valid <= 1'b0;
        end else begin
            weight_valid <= input_valid;
            product_valid <= weight_valid;
            partial_valid <= product_valid;
            complex_valid <= partial_valid;
            rotate_valid <= complex_valid;
        end
        weight_kind <= entry_kind;
        weight_quarter <= entry_quarter;
        weight_first <= input_index == 6'd0;
        weight_last <= input_index == 6'd35;
        weight_rank2 <= plan[16];
        product_kind <= weight_kind;
        product_quarter <= weight_quarter;
        product_first <= weight_first;
        product_last <= weight_last;
        product_rank2 <= weight_rank2;
        partial_kind <= product_kind;
        partial_quarter <= product_quarter;
        partial_first <= product_first;
        partial_last <= product_last;
        partial_rank2 <= product_rank2;
        complex_kind <= partial_kind;
        complex_quarter <= partial_quarter;
        complex_first <= partial_first;
        complex_last <= partial_last;
        complex_rank2 <= partial_rank2;
        rotate_kind <= complex_kind;
        rotate_first <= complex_first;
        rotate_last <= complex_last;
        rotate_rank2 <= complex_rank2;
    end

    // pass info, taken with the last entry
    reg [5:0] info_hypothesis;
    reg       info_rank2;
    reg       info_last_pass;
    reg [7:0] info_meta;

    wire clk_info;
    csi_clock_gate u_gate_info (.clk(clk), .enable(run & ((input_valid & (input_index == 6'd35)) | rst)), .test_enable(scan_en), .gated_clk(clk_info));

    always @(posedge clk_info) begin
        info_hypothesis <= plan[15:10];
        info_rank2 <= plan[16];
        info_last_pass <= input_last_pass;
        info_meta <= input_meta;
    end

    // weight and matrix entry
    // G u takes three products: k1 = u_re (G_re + G_im), k2 = G_re (u_im - u_re),
    // k3 = G_im (u_re + u_im), then re = k1 - k3 and im = k1 + k2
    reg [11:0] weight_re;
    reg [12:0] weight_difference;
    reg [12:0] weight_total;
    reg [23:0] entry_re;
    reg [23:0] entry_im;
    reg [24:0] entry_total;

    wire clk_weight;
    csi_clock_gate u_gate_weight (.clk(clk), .enable(run & (input_valid | rst)), .test_enable(scan_en), .gated_clk(clk_weight));

    always @(posedge clk_weight) begin
        weight_re <= weight_re_next;
        weight_difference <= weight_difference_next;
        weight_total <= weight_total_next;
        entry_re <= input_data[23:0];
    end

    wire clk_entry;
    csi_clock_gate u_gate_entry (.clk(clk), .enable(run & (input_valid | rst)), .test_enable(scan_en), .gated_clk(clk_entry));

    always @(posedge clk_entry) begin
        entry_im <= input_data[47:24];
        entry_total <= {input_data[23], input_data[23:0]} + {input_data[47], input_data[47:24]};
    end

    // half products, entry parts split at bit 12
    wire signed [24:0] weight_re_wide = {{13{weight_re[11]}}, weight_re};
    wire signed [24:0] weight_difference_wide = {{12{weight_difference[12]}}, weight_difference};
    wire signed [24:0] weight_total_wide = {{12{weight_total[12]}}, weight_total};
    wire signed [24:0] total_low = {13'd0, entry_total[11:0]};
    wire signed [24:0] total_high = {{12{entry_total[24]}}, entry_total[24:12]};
    wire signed [24:0] re_low = {13'd0, entry_re[11:0]};
    wire signed [24:0] re_high = {{13{entry_re[23]}}, entry_re[23:12]};
    wire signed [24:0] im_low = {13'd0, entry_im[11:0]};
    wire signed [24:0] im_high = {{13{entry_im[23]}}, entry_im[23:12]};

    reg [24:0] product1_low;
    reg [24:0] product1_high;
    reg [24:0] product2_low;
    reg [24:0] product2_high;
    reg [24:0] product3_low;
    reg [24:0] product3_high;

    wire product_enable = run & (weight_valid | rst);

    wire clk_product1;
    csi_clock_gate u_gate_product1 (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product1));

    always @(posedge clk_product1) begin
        product1_low <= total_low * weight_re_wide;
        product1_high <= total_high * weight_re_wide;
    end

    wire clk_product2;
    csi_clock_gate u_gate_product2 (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product2));

    always @(posedge clk_product2) begin
        product2_low <= re_low * weight_difference_wide;
        product2_high <= re_high * weight_difference_wide;
    end

    wire clk_product3;
    csi_clock_gate u_gate_product3 (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product3));

    always @(posedge clk_product3) begin
        product3_low <= im_low * weight_total_wide;
        product3_high <= im_high * weight_total_wide;
    end

    // real and imaginary halves
    reg [25:0] partial_re_low;
    reg [25:0] partial_re_high;
    reg [25:0] partial_im_low;
    reg [25:0] partial_im_high;

    wire partial_enable = run & (product_valid | rst);

    wire clk_partial_re;
    csi_clock_gate u_gate_partial_re (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_re));

    always @(posedge clk_partial_re) begin
        partial_re_low <= {product1_low[24], product1_low} - {product3_low[24], product3_low};
        partial_re_high <= {product1_high[24], product1_high} - {product3_high[24], product3_high};
    end

    wire clk_partial_im;
    csi_clock_gate u_gate_partial_im (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_im));

    always @(posedge clk_partial_im) begin
        partial_im_low <= {product1_low[24], product1_low} + {product2_low[24], product2_low};
        partial_im_high <= {product1_high[24], product1_high} + {product2_high[24], product2_high};
    end

    // complex product dropping 11 bits, high * 2^12 + low shifts to high * 2 + (low >> 11)
    wire [24:0] complex_re_next = {partial_re_high[23:0], 1'b0} + {{10{partial_re_low[25]}}, partial_re_low[25:11]};
    wire [24:0] complex_im_next = {partial_im_high[23:0], 1'b0} + {{10{partial_im_low[25]}}, partial_im_low[25:11]};
    wire [3:0]  unused_partial_sign = {partial_re_high[25:24], partial_im_high[25:24]};

    reg [24:0] complex_re;
    reg [24:0] complex_im;
    reg        complex_re_exact;
    reg        complex_im_exact;

    wire clk_complex;
    csi_clock_gate u_gate_complex (.clk(clk), .enable(run & (partial_valid | rst)), .test_enable(scan_en), .gated_clk(clk_complex));

    always @(posedge clk_complex) begin
        complex_re <= complex_re_next;
        complex_im <= complex_im_next;
        complex_re_exact <= partial_re_low[10:0] == 11'd0;
        complex_im_exact <= partial_im_low[10:0] == 11'd0;
    end

    // beam m accumulators
    wire [35:0] term_re = {{11{complex_re[24]}}, complex_re};
    wire [35:0] term_im = {{11{complex_im[24]}}, complex_im};
    wire [35:0] term_s = (complex_kind == 2'd0) ? term_re : {term_re[34:0], 1'b0};

    reg [35:0] sum_s;
    reg [35:0] sum_c_re;
    reg [35:0] sum_c_im;

    wire sum_s_enable = complex_valid & (complex_kind != 2'd2);
    wire sum_c_enable = complex_valid & ((complex_kind == 2'd2) | complex_first);

    wire clk_sum_s;
    csi_clock_gate u_gate_sum_s (.clk(clk), .enable(run & (sum_s_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_s));

    always @(posedge clk_sum_s) begin
        if (complex_first) begin
            sum_s <= term_s;
        end else begin
            sum_s <= sum_s + term_s;
        end
    end

    wire clk_sum_c_re;
    csi_clock_gate u_gate_sum_c_re (.clk(clk), .enable(run & (sum_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_c_re));

    always @(posedge clk_sum_c_re) begin
        if (complex_first) begin
            sum_c_re <= 36'd0;
        end else begin
            sum_c_re <= sum_c_re + term_re;
        end
    end

    wire clk_sum_c_im;
    csi_clock_gate u_gate_sum_c_im (.clk(clk), .enable(run & (sum_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_c_im));

    always @(posedge clk_sum_c_im) begin
        if (complex_first) begin
            sum_c_im <= 36'd0;
        end else begin
            sum_c_im <= sum_c_im + term_im;
        end
    end

    // beam m' = m + 8 turns the weight by j^d, so its product is the same one
    // turned by a quarter, and floor(-x / 2^11) = ~(x >> 11) + (x mod 2^11 == 0)
    wire [24:0] turn_re_source = complex_quarter[0] ? complex_im : complex_re;
    wire        turn_re_exact = complex_quarter[0] ? complex_im_exact : complex_re_exact;
    wire        turn_re_negate = complex_quarter[0] ^ complex_quarter[1];
    wire [24:0] turn_im_source = complex_quarter[0] ? complex_re : complex_im;
    wire        turn_im_exact = complex_quarter[0] ? complex_re_exact : complex_im_exact;
    wire        turn_im_negate = complex_quarter[1];

    reg [24:0] rotate_re;
    reg [24:0] rotate_im;

    wire clk_rotate;
    csi_clock_gate u_gate_rotate (.clk(clk), .enable(run & ((complex_valid & complex_rank2) | rst)), .test_enable(scan_en), .gated_clk(clk_rotate));

    always @(posedge clk_rotate) begin
        if (turn_re_negate) begin
            rotate_re <= ~turn_re_source + {24'd0, turn_re_exact};
        end else begin
            rotate_re <= turn_re_source;
        end
        if (turn_im_negate) begin
            rotate_im <= ~turn_im_source + {24'd0, turn_im_exact};
        end else begin
            rotate_im <= turn_im_source;
        end
    end

    // beam m' accumulators, rank 2 only
    wire [35:0] second_re = {{11{rotate_re[24]}}, rotate_re};
    wire [35:0] second_im = {{11{rotate_im[24]}}, rotate_im};
    wire [35:0] second_s = (rotate_kind == 2'd0) ? second_re : {second_re[34:0], 1'b0};

    reg [35:0] second_sum_s;
    reg [35:0] second_sum_c_re;
    reg [35:0] second_sum_c_im;

    wire second_s_enable = rotate_valid & rotate_rank2 & (rotate_kind != 2'd2);
    wire second_c_enable = rotate_valid & rotate_rank2 & ((rotate_kind == 2'd2) | rotate_first);

    wire clk_second_s;
    csi_clock_gate u_gate_second_s (.clk(clk), .enable(run & (second_s_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_s));

    always @(posedge clk_second_s) begin
        if (rotate_first) begin
            second_sum_s <= second_s;
        end else begin
            second_sum_s <= second_sum_s + second_s;
        end
    end

    wire clk_second_c_re;
    csi_clock_gate u_gate_second_c_re (.clk(clk), .enable(run & (second_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_c_re));

    always @(posedge clk_second_c_re) begin
        if (rotate_first) begin
            second_sum_c_re <= 36'd0;
        end else begin
            second_sum_c_re <= second_sum_c_re + second_re;
        end
    end

    wire clk_second_c_im;
    csi_clock_gate u_gate_second_c_im (.clk(clk), .enable(run & (second_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_c_im));

    always @(posedge clk_second_c_im) begin
        if (rotate_first) begin
            second_sum_c_im <= 36'd0;
        end else begin
            second_sum_c_im <= second_sum_c_im + second_im;
        end
    end

    // metric formation, one power per cycle
    // The sums are read straight from the accumulators. The next pass reaches
    // them no earlier than 5 cycles after its last entry, so they stay put for
    // the 4 slots. Rank 1 takes co-phase n = slot from beam m. Rank 2 takes
    // beam m for n = 0, beam m' for n = 0, then both again for n = 1.
    reg       form_active;
    reg [1:0] form_slot;
    reg       power_valid;
    reg [1:0] power_slot;
    reg       lead_valid;
    reg [1:0] lead_slot;
    reg       log_valid;
    reg [1:0] log_slot;

    wire form_start = rotate_valid & rotate_last;

    wire clk_form;
    csi_clock_gate u_gate_form (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_form));

    always @(posedge clk_form) begin
        if (rst) begin
            form_active <= 1'b0;
            form_slot <= 2'd0;
            power_valid <= 1'b0;
            lead_valid <= 1'b0;
            log_valid <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            if (form_start) begin
                form_active <= 1'b1;
                form_slot <= 2'd0;
            end else if (form_active) begin
                form_active <= form_slot != 2'd3;
                form_slot <= form_slot + 2'd1;
            end
            power_valid <= form_active;
            lead_valid <= power_valid;
            log_valid <= lead_valid;
            res_valid <= log_valid & (log_slot == 2'd3);
        end
        power_slot <= form_slot;
        lead_slot <= power_slot;
        log_slot <= lead_slot;
    end

    // S + 2 Re(j^n C) for beam m, S' - 2 Re(j^n C') for beam m'
    wire       form_second = info_rank2 & form_slot[0];
    wire [1:0] form_cophase = info_rank2 ? {1'b0, form_slot[1]} : form_slot;

    reg [35:0] form_s;
    reg [34:0] form_c;
    always @(*) begin
        if (form_second) begin
            form_s = second_sum_s;
            form_c = form_cophase[0] ? second_sum_c_im[34:0] : second_sum_c_re[34:0];
        end else begin
            form_s = sum_s;
            form_c = form_cophase[0] ? sum_c_im[34:0] : sum_c_re[34:0];
        end
    end

    wire        form_negate = form_cophase[0] ^ form_cophase[1] ^ form_second;
    wire [35:0] form_twice = {form_c, 1'b0} ^ {36{form_negate}};
    wire [36:0] power_sum = {form_s, 1'b1} + {form_twice, form_negate};
    wire        unused_carry_in = power_sum[0];

    reg [35:0] power;

    wire clk_power;
    csi_clock_gate u_gate_power (.clk(clk), .enable(run & (form_active | rst)), .test_enable(scan_en), .gated_clk(clk_power));

    always @(posedge clk_power) begin
        power <= power_sum[36:1];
    end

    // leading one
    wire [5:0] power_position;
    csi_leading_one #(.WIDTH(36), .POSITION_BITS(6)) u_lead (.value(power), .position(power_position));

    reg [34:0] lead_power;
    reg [5:0]  lead_position;
    reg        lead_positive;

    wire clk_lead;
    csi_clock_gate u_gate_lead (.clk(clk), .enable(run & (power_valid | rst)), .test_enable(scan_en), .gated_clk(clk_lead));

    always @(posedge clk_lead) begin
        lead_power <= power[34:0];
        lead_position <= power_position;
        lead_positive <= ~power[35] & (power != 36'd0);
    end

    // L(x) = 16 b + the four bits below the leading one
    wire [38:0] lead_padded = {lead_power, 4'd0};
    wire [3:0]  lead_fraction = lead_padded[lead_position +: 4];

    reg [9:0] log_value;

    wire clk_log;
    csi_clock_gate u_gate_log (.clk(clk), .enable(run & (lead_valid | rst)), .test_enable(scan_en), .gated_clk(clk_log));

    always @(posedge clk_log) begin
        if (lead_positive) begin
            log_value <= {lead_position, lead_fraction};
        end else begin
            log_value <= 10'd0;
        end
    end

    // metrics
    reg  [9:0]  first_layer;
    wire [15:0] rank1_metric = {6'd0, log_value} - {6'd0, cqi_offset};
    wire [15:0] rank2_metric = {6'd0, first_layer} + {6'd0, log_value} - {5'd0, cqi_offset, 1'b0} - 16'd32;
    wire [15:0] metric = info_rank2 ? rank2_metric : rank1_metric;

    reg [47:0] staging;

    wire clk_staging;
    csi_clock_gate u_gate_staging (.clk(clk), .enable(run & ((log_valid & (log_slot != 2'd3)) | rst)), .test_enable(scan_en), .gated_clk(clk_staging));

    always @(posedge clk_staging) begin
        if (~info_rank2) begin
            case (log_slot)
                2'd0: staging[15:0] <= metric;
                2'd1: staging[31:16] <= metric;
                default: staging[47:32] <= metric;
            endcase
        end else if (~log_slot[0]) begin
            first_layer <= log_value;
        end else begin
            staging[15:0] <= metric;
        end
    end

    wire result_enable = run & ((log_valid & (log_slot == 2'd3)) | rst);

    wire clk_result;
    csi_clock_gate u_gate_result (.clk(clk), .enable(result_enable), .test_enable(scan_en), .gated_clk(clk_result));

    always @(posedge clk_result) begin
        if (info_rank2) begin
            res_metric <= {32'd0, metric, staging[15:0]};
        end else begin
            res_metric <= {metric, staging};
        end
    end

    wire clk_result_info;
    csi_clock_gate u_gate_result_info (.clk(clk), .enable(result_enable), .test_enable(scan_en), .gated_clk(clk_result_info));

    always @(posedge clk_result_info) begin
        res_hyp <= info_hypothesis;
        res_last_pass <= info_last_pass;
        res_meta <= info_meta;
    end

endmodule
