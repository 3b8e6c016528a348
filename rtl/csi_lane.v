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

    wire [24:0] entry_total_next;

    csi_add_select #(.WIDTH(25), .CHUNK(13)) u_add_entry (.a({input_data[23], input_data[23:0]}), .b({input_data[47], input_data[47:24]}), .carry_in(1'b0), .sum(entry_total_next));

    wire clk_entry;
    csi_clock_gate u_gate_entry (.clk(clk), .enable(run & (input_valid | rst)), .test_enable(scan_en), .gated_clk(clk_entry));

    always @(posedge clk_entry) begin
        entry_im <= input_data[47:24];
        entry_total <= entry_total_next;
    end

    // rows of the three products, each reduced to a carry-save pair
    wire [35:0] product1_sum_next;
    wire [35:0] product1_carry_next;
    wire [35:0] product2_sum_next;
    wire [35:0] product2_carry_next;
    wire [35:0] product3_sum_next;
    wire [35:0] product3_carry_next;

    csi_multiply #(.VALUE_WIDTH(25), .WEIGHT_WIDTH(12), .WIDTH(36)) u_multiply1 (.value(entry_total), .weight(weight_re), .sum(product1_sum_next), .carry(product1_carry_next));
    csi_multiply #(.VALUE_WIDTH(24), .WEIGHT_WIDTH(13), .WIDTH(36)) u_multiply2 (.value(entry_re), .weight(weight_difference), .sum(product2_sum_next), .carry(product2_carry_next));
    csi_multiply #(.VALUE_WIDTH(24), .WEIGHT_WIDTH(13), .WIDTH(36)) u_multiply3 (.value(entry_im), .weight(weight_total), .sum(product3_sum_next), .carry(product3_carry_next));

    reg [35:0] product1_sum;
    reg [35:0] product1_carry;
    reg [35:0] product2_sum;
    reg [35:0] product2_carry;
    reg [35:0] product3_sum;
    reg [35:0] product3_carry;

    wire product_enable = run & (weight_valid | rst);

    wire clk_product1_sum;
    csi_clock_gate u_gate_product1_sum (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product1_sum));

    always @(posedge clk_product1_sum) begin
        product1_sum <= product1_sum_next;
    end

    wire clk_product1_carry;
    csi_clock_gate u_gate_product1_carry (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product1_carry));

    always @(posedge clk_product1_carry) begin
        product1_carry <= product1_carry_next;
    end

    wire clk_product2_sum;
    csi_clock_gate u_gate_product2_sum (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product2_sum));

    always @(posedge clk_product2_sum) begin
        product2_sum <= product2_sum_next;
    end

    wire clk_product2_carry;
    csi_clock_gate u_gate_product2_carry (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product2_carry));

    always @(posedge clk_product2_carry) begin
        product2_carry <= product2_carry_next;
    end

    wire clk_product3_sum;
    csi_clock_gate u_gate_product3_sum (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product3_sum));

    always @(posedge clk_product3_sum) begin
        product3_sum <= product3_sum_next;
    end

    wire clk_product3_carry;
    csi_clock_gate u_gate_product3_carry (.clk(clk), .enable(product_enable), .test_enable(scan_en), .gated_clk(clk_product3_carry));

    always @(posedge clk_product3_carry) begin
        product3_carry <= product3_carry_next;
    end

    // k1 - k3 and k1 + k2 in carry-save form, -x = ~sum + ~carry + 2
    wire [36*5-1:0] partial_re_rows = {36'd2, ~product3_carry, ~product3_sum, product1_carry, product1_sum};
    wire [36*4-1:0] partial_im_rows = {product2_carry, product2_sum, product1_carry, product1_sum};
    wire [35:0] partial_re_sum_next;
    wire [35:0] partial_re_carry_next;
    wire [35:0] partial_im_sum_next;
    wire [35:0] partial_im_carry_next;

    csi_compress #(.WIDTH(36), .ROWS(5)) u_partial_re (.rows(partial_re_rows), .sum(partial_re_sum_next), .carry(partial_re_carry_next));
    csi_compress #(.WIDTH(36), .ROWS(4)) u_partial_im (.rows(partial_im_rows), .sum(partial_im_sum_next), .carry(partial_im_carry_next));

    reg [35:0] partial_re_sum;
    reg [35:0] partial_re_carry;
    reg [35:0] partial_im_sum;
    reg [35:0] partial_im_carry;

    wire partial_enable = run & (product_valid | rst);

    wire clk_partial_re_sum;
    csi_clock_gate u_gate_partial_re_sum (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_re_sum));

    always @(posedge clk_partial_re_sum) begin
        partial_re_sum <= partial_re_sum_next;
    end

    wire clk_partial_re_carry;
    csi_clock_gate u_gate_partial_re_carry (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_re_carry));

    always @(posedge clk_partial_re_carry) begin
        partial_re_carry <= partial_re_carry_next;
    end

    wire clk_partial_im_sum;
    csi_clock_gate u_gate_partial_im_sum (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_im_sum));

    always @(posedge clk_partial_im_sum) begin
        partial_im_sum <= partial_im_sum_next;
    end

    wire clk_partial_im_carry;
    csi_clock_gate u_gate_partial_im_carry (.clk(clk), .enable(partial_enable), .test_enable(scan_en), .gated_clk(clk_partial_im_carry));

    always @(posedge clk_partial_im_carry) begin
        partial_im_carry <= partial_im_carry_next;
    end

    // complex product dropping 11 bits
    wire [35:0] full_re;
    wire [35:0] full_im;

    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_full_re (.a(partial_re_sum), .b(partial_re_carry), .carry_in(1'b0), .sum(full_re));
    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_full_im (.a(partial_im_sum), .b(partial_im_carry), .carry_in(1'b0), .sum(full_im));

    reg [24:0] complex_re;
    reg [24:0] complex_im;
    reg        complex_re_exact;
    reg        complex_im_exact;

    wire clk_complex;
    csi_clock_gate u_gate_complex (.clk(clk), .enable(run & (partial_valid | rst)), .test_enable(scan_en), .gated_clk(clk_complex));

    always @(posedge clk_complex) begin
        complex_re <= full_re[35:11];
        complex_im <= full_im[35:11];
        complex_re_exact <= full_re[10:0] == 11'd0;
        complex_im_exact <= full_im[10:0] == 11'd0;
    end

    // beam m accumulators
    wire [35:0] term_re = {{11{complex_re[24]}}, complex_re};
    wire [35:0] term_im = {{11{complex_im[24]}}, complex_im};
    wire [35:0] term_s = (complex_kind == 2'd0) ? term_re : {term_re[34:0], 1'b0};

    reg [35:0] sum_s;
    reg [35:0] sum_c_re;
    reg [35:0] sum_c_im;

    wire [35:0] sum_s_next;
    wire [35:0] sum_c_re_next;
    wire [35:0] sum_c_im_next;

    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_s (.a(complex_first ? 36'd0 : sum_s), .b(term_s), .carry_in(1'b0), .sum(sum_s_next));
    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_c_re (.a(sum_c_re), .b(term_re), .carry_in(1'b0), .sum(sum_c_re_next));
    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_c_im (.a(sum_c_im), .b(term_im), .carry_in(1'b0), .sum(sum_c_im_next));

    wire sum_s_enable = complex_valid & (complex_kind != 2'd2);
    wire sum_c_enable = complex_valid & ((complex_kind == 2'd2) | complex_first);

    wire clk_sum_s;
    csi_clock_gate u_gate_sum_s (.clk(clk), .enable(run & (sum_s_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_s));

    always @(posedge clk_sum_s) begin
        sum_s <= sum_s_next;
    end

    wire clk_sum_c_re;
    csi_clock_gate u_gate_sum_c_re (.clk(clk), .enable(run & (sum_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_c_re));

    always @(posedge clk_sum_c_re) begin
        if (complex_first) begin
            sum_c_re <= 36'd0;
        end else begin
            sum_c_re <= sum_c_re_next;
        end
    end

    wire clk_sum_c_im;
    csi_clock_gate u_gate_sum_c_im (.clk(clk), .enable(run & (sum_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_sum_c_im));

    always @(posedge clk_sum_c_im) begin
        if (complex_first) begin
            sum_c_im <= 36'd0;
        end else begin
            sum_c_im <= sum_c_im_next;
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

    wire [35:0] second_sum_s_next;
    wire [35:0] second_sum_c_re_next;
    wire [35:0] second_sum_c_im_next;

    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_second_s (.a(rotate_first ? 36'd0 : second_sum_s), .b(second_s), .carry_in(1'b0), .sum(second_sum_s_next));
    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_second_c_re (.a(second_sum_c_re), .b(second_re), .carry_in(1'b0), .sum(second_sum_c_re_next));
    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_second_c_im (.a(second_sum_c_im), .b(second_im), .carry_in(1'b0), .sum(second_sum_c_im_next));

    wire second_s_enable = rotate_valid & rotate_rank2 & (rotate_kind != 2'd2);
    wire second_c_enable = rotate_valid & rotate_rank2 & ((rotate_kind == 2'd2) | rotate_first);

    wire clk_second_s;
    csi_clock_gate u_gate_second_s (.clk(clk), .enable(run & (second_s_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_s));

    always @(posedge clk_second_s) begin
        second_sum_s <= second_sum_s_next;
    end

    wire clk_second_c_re;
    csi_clock_gate u_gate_second_c_re (.clk(clk), .enable(run & (second_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_c_re));

    always @(posedge clk_second_c_re) begin
        if (rotate_first) begin
            second_sum_c_re <= 36'd0;
        end else begin
            second_sum_c_re <= second_sum_c_re_next;
        end
    end

    wire clk_second_c_im;
    csi_clock_gate u_gate_second_c_im (.clk(clk), .enable(run & (second_c_enable | rst)), .test_enable(scan_en), .gated_clk(clk_second_c_im));

    always @(posedge clk_second_c_im) begin
        if (rotate_first) begin
            second_sum_c_im <= 36'd0;
        end else begin
            second_sum_c_im <= second_sum_c_im_next;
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
    wire [35:0] power_sum;

    csi_add_select #(.WIDTH(36), .CHUNK(12)) u_add_power (.a(form_s), .b(form_twice), .carry_in(form_negate), .sum(power_sum));

    reg [35:0] power;

    wire clk_power;
    csi_clock_gate u_gate_power (.clk(clk), .enable(run & (form_active | rst)), .test_enable(scan_en), .gated_clk(clk_power));

    always @(posedge clk_power) begin
        power <= power_sum;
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

    // local copy of CQI_OFFSET, which only changes while no process is enabled
    reg [9:0]  offset;
    reg [15:0] offset_rank1;
    reg [15:0] offset_rank2;

    wire clk_offset;
    csi_clock_gate u_gate_offset (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_offset));

    always @(posedge clk_offset) begin
        offset <= cqi_offset;
        offset_rank1 <= 16'd0 - {6'd0, offset};
        offset_rank2 <= 16'd0 - {5'd0, offset, 1'b0} - 16'd32;
    end

    // metrics
    reg  [9:0]  first_layer;
    wire [15:0] rank1_metric = {6'd0, log_value} + offset_rank1;
    wire [15:0] rank2_metric = {6'd0, first_layer} + {6'd0, log_value} + offset_rank2;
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
