module csi_cov (
    input  wire         clk,
    input  wire         rst,
    input  wire         run,
    // the wrapper drops the memory access in a stalled cycle, and run holds every register here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         stall,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         scan_en,

    input  wire         head_valid,
    input  wire [127:0] head_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   head_rs_mask,
    input  wire [7:0]   head_pair,
    input  wire [3:0]   head_c0,
    input  wire [3:0]   head_c1,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [3:0]   head_im_mask,
    input  wire [3:0]   head_half,
    input  wire [3:0]   head_sb,
    input  wire         head_marker,
    input  wire         head_pop,
    output wire         cov_head_done,

    output wire         cov_req,
    output wire         cov_we,
    output wire [7:0]   cov_addr,
    output wire [127:0] cov_wdata,
    input  wire         cov_gnt,
    input  wire [127:0] cov_rdata,

    output reg  [3:0]   im_complete
);

    localparam CHECK   = 4'd0;
    localparam PRODUCT = 4'd1;
    localparam SERVE   = 4'd2;
    localparam START   = 4'd3;
    localparam LOAD    = 4'd4;
    localparam READ    = 4'd5;
    localparam CAPTURE = 4'd6;
    localparam COMBINE = 4'd7;
    localparam WRITE   = 4'd8;
    localparam DONE    = 4'd9;

    function [3:0] lowest;
        input [3:0] mask;
        begin
            lowest = mask & ~(mask - 4'd1);
        end
    endfunction

    function [1:0] index_of;
        input [3:0] one_hot;
        begin
            case (one_hot)
                4'b0001: index_of = 2'd0;
                4'b0010: index_of = 2'd1;
                4'b0100: index_of = 2'd2;
                default: index_of = 2'd3;
            endcase
        end
    endfunction

    // control
    wire control_clk;
    wire pipe_clk;

    csi_clock_gate u_gate_control (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    csi_clock_gate u_gate_pipe (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(pipe_clk)
    );

    reg [3:0] state;
    reg [3:0] round;
    reg [3:0] serve_hot;
    reg [3:0] serve_rest;
    reg       serve_final;
    reg       request;
    reg       write_request;
    reg [3:0] dirty;
    reg [3:0] sum_valid;
    reg [3:0] half;
    reg [3:0] complete_pending;
    reg [3:0] current_sb;
    reg [3:0] write_pending;
    reg [1:0] write_proc;
    reg [1:0] write_word;
    reg       at_marker;

    wire       im_any = |head_im_mask;
    wire       sums_open = (|dirty) | (|complete_pending);
    wire       subband_change = (|dirty) & (head_sb != current_sb);
    wire       fast_done = head_valid & ~im_any & ~(head_marker & sums_open);
    wire [3:0] first_one = lowest(head_im_mask);
    wire [3:0] first_rest = head_im_mask & ~first_one;
    wire [3:0] next_one = lowest(serve_rest);
    wire [3:0] next_rest = serve_rest & ~next_one;
    wire [1:0] serve_proc = index_of(serve_hot);
    wire [3:0] write_one = lowest(write_pending);
    wire       write_half = half[write_proc];
    wire       issue = (state == PRODUCT) & ~round[3];
    wire       products_done = (state == PRODUCT) & (round == 4'd10);
    wire       serving = state == SERVE;

    assign cov_head_done = (state == DONE)
                         | ((state == CHECK) & fast_done)
                         | (serving & serve_final & ~head_marker);

    always @(posedge control_clk) begin
        if (rst) begin
            state <= CHECK;
            round <= 4'd0;
            serve_hot <= 4'd0;
            serve_rest <= 4'd0;
            serve_final <= 1'b0;
            request <= 1'b0;
            write_request <= 1'b0;
            dirty <= 4'd0;
            sum_valid <= 4'd0;
            half <= 4'd0;
            complete_pending <= 4'd0;
            current_sb <= 4'd0;
            write_pending <= 4'd0;
            write_proc <= 2'd0;
            write_word <= 2'd0;
            at_marker <= 1'b0;
            im_complete <= 4'd0;
        end else begin
            im_complete <= 4'd0;

            case (state)
                CHECK: begin
                    if (head_valid & im_any & subband_change) begin
                        write_pending <= dirty;
                        at_marker <= 1'b0;
                        state <= START;
                    end else if (head_valid & im_any) begin
                        round <= 4'd0;
                        state <= PRODUCT;
                    end else if (head_valid & head_marker & sums_open) begin
                        write_pending <= dirty;
                        at_marker <= 1'b1;
                        state <= START;
                    end
                end

                // eight rounds, and three more cycles for the last one to reach the terms
                PRODUCT: begin
                    round <= round + 4'd1;
                    if (products_done) begin
                        serve_hot <= first_one;
                        serve_rest <= first_rest;
                        serve_final <= first_rest == 4'd0;
                        state <= SERVE;
                    end
                end

                SERVE: begin
                    dirty <= dirty | serve_hot;
                    sum_valid <= sum_valid | serve_hot;
                    current_sb <= head_sb;
                    half[serve_proc] <= head_half[serve_proc];
                    if (head_half[serve_proc]) begin
                        complete_pending <= complete_pending | serve_hot;
                    end
                    serve_hot <= next_one;
                    serve_rest <= next_rest;
                    serve_final <= next_rest == 4'd0;
                    if (serve_final & head_marker) begin
                        write_pending <= dirty | serve_hot;
                        at_marker <= 1'b1;
                        state <= START;
                    end else if (serve_final & head_pop) begin
                        state <= CHECK;
                    end else if (serve_final) begin
                        state <= DONE;
                    end
                end

                START: begin
                    if (write_pending != 4'd0) begin
                        write_proc <= index_of(write_one);
                        write_word <= 2'd0;
                        state <= LOAD;
                    end else if (at_marker) begin
                        im_complete <= complete_pending;
                        complete_pending <= 4'd0;
                        state <= DONE;
                    end else begin
                        state <= CHECK;
                    end
                end

                LOAD: begin
                    request <= 1'b1;
                    write_request <= ~write_half;
                    state <= write_half ? READ : WRITE;
                end

                READ: begin
                    if (cov_gnt) begin
                        request <= 1'b0;
                        state <= CAPTURE;
                    end
                end

                CAPTURE: begin
                    state <= COMBINE;
                end

                COMBINE: begin
                    request <= 1'b1;
                    write_request <= 1'b1;
                    state <= WRITE;
                end

                WRITE: begin
                    if (cov_gnt) begin
                        request <= 1'b0;
                        write_request <= 1'b0;
                    end
                    if (cov_gnt & (write_word == 2'd3)) begin
                        write_pending[write_proc] <= 1'b0;
                        dirty[write_proc] <= 1'b0;
                        sum_valid[write_proc] <= 1'b0;
                        state <= START;
                    end else if (cov_gnt) begin
                        write_word <= write_word + 2'd1;
                        state <= LOAD;
                    end
                end

                default: begin
                    if (head_pop) begin
                        state <= CHECK;
                    end
                end
            endcase
        end
    end

    // product pipeline flags
    reg        operand_valid;
    reg        operand_subtract;
    reg        partial_valid;
    reg        partial_subtract;
    reg        product_valid;
    reg        product_subtract;

    always @(posedge pipe_clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            operand_subtract <= 1'b0;
            partial_valid <= 1'b0;
            partial_subtract <= 1'b0;
            product_valid <= 1'b0;
            product_subtract <= 1'b0;
        end else begin
            operand_valid <= issue;
            operand_subtract <= round[2:1] != 2'd0;
            partial_valid <= operand_valid;
            partial_subtract <= operand_subtract;
            product_valid <= partial_valid;
            product_subtract <= partial_subtract;
        end
    end

    // operand fields, 2a for the real and 2a + 1 for the imaginary sample of antenna a
    function integer first_antenna;
        input integer round_index;
        begin
            case (round_index)
                0: first_antenna = 0;
                1: first_antenna = 2;
                2: first_antenna = 0;
                3: first_antenna = 0;
                4: first_antenna = 0;
                5: first_antenna = 1;
                6: first_antenna = 1;
                default: first_antenna = 2;
            endcase
        end
    endfunction

    function integer second_antenna;
        input integer round_index;
        begin
            case (round_index)
                2: second_antenna = 1;
                3: second_antenna = 2;
                4: second_antenna = 3;
                5: second_antenna = 2;
                default: second_antenna = 3;
            endcase
        end
    endfunction

    // squares of two antennas in rounds 0 and 1, one antenna pair in each later round
    function integer x_field;
        input integer multiplier;
        input integer round_index;
        begin
            if (round_index < 2) begin
                x_field = 2 * first_antenna(round_index) + multiplier;
            end else begin
                x_field = 2 * first_antenna(round_index) + ((multiplier == 1 || multiplier == 2) ? 1 : 0);
            end
        end
    endfunction

    function integer y_field;
        input integer multiplier;
        input integer round_index;
        begin
            if (round_index < 2) begin
                y_field = 2 * first_antenna(round_index) + multiplier;
            end else begin
                y_field = 2 * second_antenna(round_index) + ((multiplier == 1 || multiplier == 3) ? 1 : 0);
            end
        end
    endfunction

    function [15:0] by_round;
        input [127:0] choices;
        input [2:0]   round_index;
        reg   [63:0]  halves;
        reg   [31:0]  quarters;
        begin
            halves = round_index[2] ? choices[127:64] : choices[63:0];
            quarters = round_index[1] ? halves[63:32] : halves[31:0];
            by_round = round_index[0] ? quarters[31:16] : quarters[15:0];
        end
    endfunction

    // registered operands, then 16x16 products in two stages: four byte products, then their sum
    wire [127:0] full_products;
    wire [127:0] products;

    genvar m;
    genvar r;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_multiplier
            wire [127:0] x_choices;
            wire [127:0] y_choices;

            for (r = 0; r < 8; r = r + 1) begin : g_round
                localparam integer X = x_field(m, r);
                localparam integer Y = y_field(m, r);
                assign x_choices[16*r +: 16] = head_data[16*X +: 16];
                assign y_choices[16*r +: 16] = head_data[16*Y +: 16];
            end

            wire        operand_clk;
            wire        high_clk;
            wire        low_clk;
            reg  [15:0] x;
            reg  [15:0] y;
            reg  [15:0] high_high;
            reg  [16:0] high_low;
            reg  [16:0] low_high;
            reg  [15:0] low_low;

            csi_clock_gate u_gate_operand (
                .clk(clk),
                .enable(run & (issue | rst)),
                .test_enable(scan_en),
                .gated_clk(operand_clk)
            );

            csi_clock_gate u_gate_high (
                .clk(clk),
                .enable(run & (operand_valid | rst)),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            csi_clock_gate u_gate_low (
                .clk(clk),
                .enable(run & (operand_valid | rst)),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            always @(posedge operand_clk) begin
                x <= by_round(x_choices, round[2:0]);
                y <= by_round(y_choices, round[2:0]);
            end

            always @(posedge high_clk) begin
                high_high <= $signed(x[15:8]) * $signed(y[15:8]);
                high_low <= $signed({x[15], x[15:8]}) * $signed({1'b0, y[7:0]});
            end

            always @(posedge low_clk) begin
                low_high <= $signed({1'b0, x[7:0]}) * $signed({y[15], y[15:8]});
                low_low <= x[7:0] * y[7:0];
            end

            assign full_products[32*m +: 32] = {high_high, 16'd0}
                                             + {{7{high_low[16]}}, high_low, 8'd0}
                                             + {{7{low_high[16]}}, low_high, 8'd0}
                                             + {16'd0, low_low};
        end

        for (m = 0; m < 2; m = m + 1) begin : g_product
            wire        product_clk;
            reg  [63:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (partial_valid | rst)),
                .test_enable(scan_en),
                .gated_clk(product_clk)
            );

            always @(posedge product_clk) begin
                value <= full_products[64*m +: 64];
            end

            assign products[64*m +: 64] = value;
        end
    endgenerate

    // terms (p0 + p1) >> 6 and (p2 - p3) >> 6, two slots of a word per round
    // The terms shift in, so round r ends in slot r. The square rounds 0 and 1 add p3.
    wire [431:0] terms;

    // the rescale drops the six low bits of each sum
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] first_sum = {products[31], products[31:0]} + {products[63], products[63:32]};
    wire [32:0] second_sum = {products[95], products[95:64]}
                           + ({products[127], products[127:96]} ^ {33{product_subtract}})
                           + {32'd0, product_subtract};
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_term
            wire        term_clk;
            reg  [53:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (product_valid | rst)),
                .test_enable(scan_en),
                .gated_clk(term_clk)
            );

            if (r == 7) begin : g_entry
                always @(posedge term_clk) begin
                    value <= {second_sum[32:6], first_sum[32:6]};
                end
            end else begin : g_shift
                always @(posedge term_clk) begin
                    value <= terms[54*(r+1) +: 54];
                end
            end

            assign terms[54*r +: 54] = value;
        end
    endgenerate

    // sums per process, 16 words of 32 bits
    wire [2047:0] sums;
    wire [511:0]  serve_new;
    wire [31:0]   read_hot;
    wire [31:0]   write_hot;
    wire [3:0]    serve_next = products_done ? first_one : (serving ? next_one : serve_hot);

    genvar k;
    genvar p;
    generate
        // process select copies, one per pair of sum words
        for (k = 0; k < 8; k = k + 1) begin : g_select
            wire      select_clk;
            reg [3:0] read_value;
            reg [3:0] write_value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run),
                .test_enable(scan_en),
                .gated_clk(select_clk)
            );

            always @(posedge select_clk) begin
                if (rst) begin
                    read_value <= 4'd0;
                    write_value <= 4'd0;
                end else begin
                    read_value <= serve_next & sum_valid;
                    write_value <= serve_next;
                end
            end

            assign read_hot[4*k +: 4] = read_value;
            assign write_hot[4*k +: 4] = write_value;
        end

        for (k = 0; k < 16; k = k + 1) begin : g_add
            wire [3:0]  hot = read_hot[4*(k / 2) +: 4];
            wire [31:0] old = (sums[32*k +: 32] & {32{hot[0]}})
                            | (sums[512 + 32*k +: 32] & {32{hot[1]}})
                            | (sums[1024 + 32*k +: 32] & {32{hot[2]}})
                            | (sums[1536 + 32*k +: 32] & {32{hot[3]}});
            wire [26:0] term = terms[27*k +: 27];
            assign serve_new[32*k +: 32] = old + {{5{term[26]}}, term};
        end

        for (p = 0; p < 4; p = p + 1) begin : g_proc
            for (k = 0; k < 8; k = k + 1) begin : g_part
                wire        sum_clk;
                reg  [63:0] value;

                csi_clock_gate u_gate (
                    .clk(clk),
                    .enable(run & (write_hot[4*k + p] | rst)),
                    .test_enable(scan_en),
                    .gated_clk(sum_clk)
                );

                always @(posedge sum_clk) begin
                    value <= serve_new[64*k +: 64];
                end

                assign sums[512*p + 64*k +: 64] = value;
            end
        end
    endgenerate

    // half-1 words read back, registered before the add
    wire [127:0] read_word;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_read
            wire        read_clk;
            reg  [63:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & ((state == CAPTURE) | rst)),
                .test_enable(scan_en),
                .gated_clk(read_clk)
            );

            always @(posedge read_clk) begin
                value <= cov_rdata[64*k +: 64];
            end

            assign read_word[64*k +: 64] = value;
        end
    endgenerate

    // write-out word, read back and added in symbol half 1
    wire [127:0] word;
    wire [511:0] write_sums = write_proc[1] ? (write_proc[0] ? sums[2047:1536] : sums[1535:1024])
                                            : (write_proc[0] ? sums[1023:512] : sums[511:0]);
    wire [255:0] write_half_sums = write_word[1] ? write_sums[511:256] : write_sums[255:0];
    wire [127:0] write_quarter = write_word[0] ? write_half_sums[255:128] : write_half_sums[127:0];
    wire [127:0] chosen = sum_valid[write_proc] ? write_quarter : 128'd0;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_word
            wire        word_clk;
            reg  [63:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & ((state == LOAD) | (state == COMBINE) | rst)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                if (state == LOAD) begin
                    value <= chosen[64*k +: 64];
                end else begin
                    value[31:0] <= value[31:0] + read_word[64*k +: 32];
                    value[63:32] <= value[63:32] + read_word[64*k + 32 +: 32];
                end
            end

            assign word[64*k +: 64] = value;
        end
    endgenerate

    assign cov_req = request;
    assign cov_we = write_request;
    assign cov_addr = {write_proc, current_sb, write_word};
    assign cov_wdata = word;

endmodule
