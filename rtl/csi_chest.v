module csi_chest (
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
    input  wire [3:0]   head_rs_mask,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   head_im_mask,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   head_pair,
    input  wire [3:0]   head_half,
    input  wire [3:0]   head_c0,
    input  wire [3:0]   head_c1,
    input  wire [3:0]   head_sb,
    input  wire         head_marker,
    input  wire         head_pop,
    output wire         chest_head_done,

    output wire         est_req,
    output wire         est_we,
    output wire [7:0]   est_addr,
    output wire [127:0] est_wdata_lo,
    output wire [127:0] est_wdata_hi,
    input  wire         est_gnt,
    // only the half-0 sums are read back
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] est_rdata_lo,
    input  wire [127:0] est_rdata_hi,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [3:0]   rs_complete
);

    localparam CHECK   = 4'd0;
    localparam SERVE   = 4'd1;
    localparam START   = 4'd2;
    localparam LOAD    = 4'd3;
    localparam READ    = 4'd4;
    localparam CAPTURE = 4'd5;
    localparam COMBINE = 4'd6;
    localparam WRITE   = 4'd7;
    localparam DONE    = 4'd8;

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

    // y = x * (a - jb), a = 1 - 2 c0, b = 1 - 2 c1
    function [33:0] descramble;
        input [31:0] sample;
        input        c0;
        input        c1;
        reg   [16:0] x_re;
        reg   [16:0] x_im;
        reg   [16:0] y_re;
        reg   [16:0] y_im;
        begin
            x_re = {sample[15], sample[15:0]};
            x_im = {sample[31], sample[31:16]};
            // each negation folded into one adder as invert plus carry
            y_re = (x_re ^ {17{c0}}) + (x_im ^ {17{c1}}) + {15'd0, c0 & c1, c0 ^ c1};
            y_im = (x_im ^ {17{c0}}) + (x_re ^ {17{~c1}}) + {15'd0, c0 & ~c1, c0 ^ ~c1};
            descramble = {y_im, y_re};
        end
    endfunction

    // sat16((s0 + s1 + 8) >> 4), s1 negated for the odd port
    function [15:0] estimate;
        input [19:0] first;
        input [19:0] second;
        input        odd;
        reg   [21:0] sum;
        reg   [21:0] scaled;
        begin
            if (odd) begin
                sum = {{2{first[19]}}, first} - {{2{second[19]}}, second} + 22'd8;
            end else begin
                sum = {{2{first[19]}}, first} + {{2{second[19]}}, second} + 22'd8;
            end
            scaled = $signed(sum) >>> 4;
            if (scaled[21:15] == 7'h00 || scaled[21:15] == 7'h7f) begin
                estimate = scaled[15:0];
            end else if (scaled[21]) begin
                estimate = 16'h8000;
            end else begin
                estimate = 16'h7fff;
            end
        end
    endfunction

    function [127:0] combine;
        input [79:0]  first;
        input [127:0] second;
        integer q;
        integer v;
        begin
            combine = 128'd0;
            for (q = 0; q < 2; q = q + 1) begin
                for (v = 0; v < 2; v = v + 1) begin
                    combine[64*q + 32*v +: 16] = estimate(first[40*q +: 20], second[40*q +: 20], v == 1);
                    combine[64*q + 32*v + 16 +: 16] = estimate(first[40*q + 20 +: 20], second[40*q + 20 +: 20], v == 1);
                end
            end
        end
    endfunction

    function [39:0] merge;
        input [639:0] values;
        reg   [319:0] pairs;
        reg   [159:0] fours;
        reg   [79:0]  eights;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                pairs[40*k +: 40] = values[80*k +: 40] | values[80*k + 40 +: 40];
            end
            for (k = 0; k < 4; k = k + 1) begin
                fours[40*k +: 40] = pairs[80*k +: 40] | pairs[80*k + 40 +: 40];
            end
            for (k = 0; k < 2; k = k + 1) begin
                eights[40*k +: 40] = fours[80*k +: 40] | fours[80*k + 40 +: 40];
            end
            merge = eights[39:0] | eights[79:40];
        end
    endfunction

    function [15:0] slot_hot;
        input [3:0] slot;
        begin
            slot_hot = 16'd1 << slot;
        end
    endfunction

    // control
    wire control_clk;
    wire slot_control_clk;

    csi_clock_gate u_gate_control (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    csi_clock_gate u_gate_slot_control (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(slot_control_clk)
    );

    reg [3:0]  state;
    reg [3:0]  serve_hot;
    reg [3:0]  serve_rest;
    reg        serve_final;
    reg [1:0]  serve_pair;
    reg        serve_c0;
    reg        serve_c1;
    reg        request;
    reg        write_request;
    reg [3:0]  dirty;
    reg [3:0]  half;
    reg [3:0]  complete_pending;
    reg [3:0]  current_sb;
    reg [3:0]  write_pending;
    reg [1:0]  write_proc;
    reg [1:0]  write_antenna;
    reg [2:0]  load_step;
    reg        at_marker;

    wire       rs_any = |head_rs_mask;
    wire       sums_open = (|dirty) | (|complete_pending);
    wire       subband_change = (|dirty) & (head_sb != current_sb);
    wire       fast_done = head_valid & ~rs_any & ~(head_marker & sums_open);
    wire [3:0] first_one = lowest(head_rs_mask);
    wire [3:0] first_rest = head_rs_mask & ~first_one;
    wire [3:0] next_one = lowest(serve_rest);
    wire [3:0] next_rest = serve_rest & ~next_one;
    wire [1:0] serve_proc = index_of(serve_hot);
    wire [1:0] first_pair = head_pair[2*index_of(first_one) +: 2];
    wire [1:0] next_pair = head_pair[2*index_of(next_one) +: 2];
    wire [3:0] write_one = lowest(write_pending);
    wire       write_half = half[write_proc];
    wire       serving = state == SERVE;
    wire       loading = state == LOAD;
    wire       capturing = state == CAPTURE;
    wire       combining = state == COMBINE;

    assign chest_head_done = (state == DONE)
                           | ((state == CHECK) & fast_done)
                           | (serving & serve_final & ~head_marker);

    always @(posedge control_clk) begin
        if (rst) begin
            state <= CHECK;
            serve_hot <= 4'd0;
            serve_rest <= 4'd0;
            serve_final <= 1'b0;
            serve_pair <= 2'd0;
            serve_c0 <= 1'b0;
            serve_c1 <= 1'b0;
            request <= 1'b0;
            write_request <= 1'b0;
            dirty <= 4'd0;
            half <= 4'd0;
            complete_pending <= 4'd0;
            current_sb <= 4'd0;
            write_pending <= 4'd0;
            write_proc <= 2'd0;
            write_antenna <= 2'd0;
            load_step <= 3'd0;
            at_marker <= 1'b0;
            rs_complete <= 4'd0;
        end else begin
            rs_complete <= 4'd0;

            case (state)
                CHECK: begin
                    if (head_valid & rs_any & subband_change) begin
                        write_pending <= dirty;
                        at_marker <= 1'b0;
                        state <= START;
                    end else if (head_valid & rs_any) begin
                        serve_hot <= first_one;
                        serve_rest <= first_rest;
                        serve_final <= first_rest == 4'd0;
                        serve_pair <= first_pair;
                        serve_c0 <= |(head_c0 & first_one);
                        serve_c1 <= |(head_c1 & first_one);
                        state <= SERVE;
                    end else if (head_valid & head_marker & sums_open) begin
                        write_pending <= dirty;
                        at_marker <= 1'b1;
                        state <= START;
                    end
                end

                SERVE: begin
                    dirty <= dirty | serve_hot;
                    current_sb <= head_sb;
                    half[serve_proc] <= head_half[serve_proc];
                    if (head_half[serve_proc]) begin
                        complete_pending <= complete_pending | serve_hot;
                    end
                    serve_hot <= next_one;
                    serve_rest <= next_rest;
                    serve_final <= next_rest == 4'd0;
                    serve_pair <= next_pair;
                    serve_c0 <= |(head_c0 & next_one);
                    serve_c1 <= |(head_c1 & next_one);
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
                        write_antenna <= 2'd0;
                        load_step <= 3'd0;
                        state <= LOAD;
                    end else if (at_marker) begin
                        rs_complete <= complete_pending;
                        complete_pending <= 4'd0;
                        state <= DONE;
                    end else begin
                        state <= CHECK;
                    end
                end

                // four picks, and two cycles for the last one to reach the word
                LOAD: begin
                    load_step <= load_step + 3'd1;
                    if (load_step == 3'd5) begin
                        load_step <= 3'd0;
                        request <= 1'b1;
                        write_request <= ~write_half;
                        state <= write_half ? READ : WRITE;
                    end
                end

                READ: begin
                    if (est_gnt) begin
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
                    if (est_gnt) begin
                        request <= 1'b0;
                        write_request <= 1'b0;
                    end
                    if (est_gnt & (write_antenna == 2'd3)) begin
                        write_pending[write_proc] <= 1'b0;
                        dirty[write_proc] <= 1'b0;
                        state <= START;
                    end else if (est_gnt) begin
                        write_antenna <= write_antenna + 2'd1;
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

    // slot pipeline: select, pick, add
    // A slot is picked one cycle after it is selected and written one cycle after that. Two
    // serves of one slot are always two cycles apart, so the pick always sees the last write.
    wire [63:0] select_hot;
    reg        pick_valid;
    reg        accumulate_pick;
    reg [15:0] add_hot;
    reg [15:0] pair_valid;

    wire [15:0] serve_select = slot_hot({serve_proc, serve_pair});
    wire [15:0] load_select = slot_hot({write_proc, load_step[1:0]});
    wire        load_picking = loading & ~load_step[2];
    wire [15:0] select_next = serving ? serve_select : (load_picking ? load_select : 16'd0);

    always @(posedge slot_control_clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            accumulate_pick <= 1'b0;
            add_hot <= 16'd0;
            pair_valid <= 16'd0;
        end else begin
            pick_valid <= serving | load_picking;
            accumulate_pick <= serving;
            add_hot <= accumulate_pick ? select_hot[15:0] : 16'd0;
            pair_valid <= pair_valid | add_hot;
            if ((state == WRITE) & est_gnt & (write_antenna == 2'd3)) begin
                pair_valid[4*write_proc +: 4] <= 4'd0;
            end
        end
    end

    genvar a;
    genvar q;
    genvar i;

    // descrambled pilots, held one more cycle for the add
    wire [135:0] pilot_late;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_pilot
            wire pilot_clk;
            wire late_clk;
            reg [33:0] value;
            reg [33:0] late;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (serving | rst)),
                .test_enable(scan_en),
                .gated_clk(pilot_clk)
            );

            csi_clock_gate u_gate_late (
                .clk(clk),
                .enable(run & (accumulate_pick | rst)),
                .test_enable(scan_en),
                .gated_clk(late_clk)
            );

            always @(posedge pilot_clk) begin
                value <= descramble(head_data[32*a +: 32], serve_c0, serve_c1);
            end

            always @(posedge late_clk) begin
                late <= value;
            end

            assign pilot_late[34*a +: 34] = late;
        end
    endgenerate

    // one select copy per antenna
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_select
            wire       select_clk;
            reg [15:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run),
                .test_enable(scan_en),
                .gated_clk(select_clk)
            );

            always @(posedge select_clk) begin
                if (rst) begin
                    value <= 16'd0;
                end else begin
                    value <= select_next;
                end
            end

            assign select_hot[16*a +: 16] = value;
        end
    endgenerate

    // pilot sums, slot 4p + q holds four antennas of 40 bits
    wire [2559:0] sums;
    wire [159:0]  picks;

    generate
        for (a = 0; a < 4; a = a + 1) begin : g_accumulate
            wire [15:0]  open_hot = select_hot[16*a +: 16] & pair_valid;
            wire [639:0] masked;
            wire         pick_clk;
            reg  [39:0]  picked;

            for (i = 0; i < 16; i = i + 1) begin : g_mask
                assign masked[40*i +: 40] = sums[160*i + 40*a +: 40] & {40{open_hot[i]}};
            end

            csi_clock_gate u_gate_pick (
                .clk(clk),
                .enable(run & (pick_valid | rst)),
                .test_enable(scan_en),
                .gated_clk(pick_clk)
            );

            always @(posedge pick_clk) begin
                picked <= merge(masked);
            end

            assign picks[40*a +: 40] = picked;

            wire [16:0] add_re = pilot_late[34*a +: 17];
            wire [16:0] add_im = pilot_late[34*a + 17 +: 17];
            wire [19:0] new_re = picked[19:0] + {{3{add_re[16]}}, add_re};
            wire [19:0] new_im = picked[39:20] + {{3{add_im[16]}}, add_im};

            for (i = 0; i < 16; i = i + 1) begin : g_slot
                wire       sum_clk;
                reg [39:0] value;

                csi_clock_gate u_gate (
                    .clk(clk),
                    .enable(run & (add_hot[i] | rst)),
                    .test_enable(scan_en),
                    .gated_clk(sum_clk)
                );

                always @(posedge sum_clk) begin
                    value <= {new_im, new_re};
                end

                assign sums[160*i + 40*a +: 40] = value;
            end
        end
    endgenerate

    // half-0 words read back, registered before the combine
    wire [159:0] read_sums;
    wire [159:0] read_fields = {est_rdata_hi[79:0], est_rdata_lo[79:0]};

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_read
            wire       read_clk;
            reg [39:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (capturing | rst)),
                .test_enable(scan_en),
                .gated_clk(read_clk)
            );

            always @(posedge read_clk) begin
                value <= read_fields[40*q +: 40];
            end

            assign read_sums[40*q +: 40] = value;
        end
    endgenerate

    // write-out word, S0 packing one pair per cycle, or the port estimates
    wire [79:0]  antenna_half = write_antenna[1] ? picks[159:80] : picks[79:0];
    wire [39:0]  antenna_pick = write_antenna[0] ? antenna_half[79:40] : antenna_half[39:0];
    wire [255:0] word;
    wire [255:0] combined = {combine(read_sums[159:80], word[255:128]), combine(read_sums[79:0], word[127:0])};

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_word_pair
            localparam BASE = 128*(q / 2) + 40*(q % 2);
            wire       word_clk;
            reg [39:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & ((loading & (load_step == q + 2)) | combining | rst)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                if (combining) begin
                    value <= combined[BASE +: 40];
                end else begin
                    value <= antenna_pick;
                end
            end

            assign word[BASE +: 40] = value;
        end

        for (q = 0; q < 2; q = q + 1) begin : g_word_rest
            wire       word_clk;
            reg [47:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & ((loading & (load_step == 3'd0)) | combining | rst)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                if (combining) begin
                    value <= combined[128*q + 80 +: 48];
                end else begin
                    value <= 48'd0;
                end
            end

            assign word[128*q + 80 +: 48] = value;
        end
    endgenerate

    assign est_req = request;
    assign est_we = write_request;
    assign est_addr = {write_proc, current_sb, write_antenna};
    assign est_wdata_lo = word[127:0];
    assign est_wdata_hi = word[255:128];

endmodule
