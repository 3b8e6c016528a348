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
    input  wire [127:0] est_rdata_lo,
    input  wire [127:0] est_rdata_hi,

    output reg  [3:0]   rs_complete
);

    localparam CHECK   = 3'd0;
    localparam SERVE   = 3'd1;
    localparam START   = 3'd2;
    localparam LOAD    = 3'd3;
    localparam READ    = 3'd4;
    localparam COMBINE = 3'd5;
    localparam WRITE   = 3'd6;
    localparam DONE    = 3'd7;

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

    function [39:0] pick;
        input [639:0] values;
        input [3:0]   index;
        reg   [319:0] eighths;
        reg   [159:0] quarters;
        reg   [79:0]  halves;
        begin
            eighths = index[3] ? values[639:320] : values[319:0];
            quarters = index[2] ? eighths[319:160] : eighths[159:0];
            halves = index[1] ? quarters[159:80] : quarters[79:0];
            pick = index[0] ? halves[79:40] : halves[39:0];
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
        input [127:0] first;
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

    // control
    wire control_clk;

    csi_clock_gate u_gate_control (
        .clk(clk),
        .enable(run),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    reg [2:0]  state;
    reg [3:0]  pending;
    reg [3:0]  dirty;
    reg [15:0] pair_valid;
    reg [3:0]  half;
    reg [3:0]  complete_pending;
    reg [3:0]  current_sb;
    reg [3:0]  write_pending;
    reg [1:0]  write_proc;
    reg [1:0]  write_antenna;
    reg [1:0]  load_pair;
    reg        at_marker;
    reg        pilot_valid;
    reg [1:0]  pilot_proc;
    reg [1:0]  pilot_pair;

    wire       rs_any = |head_rs_mask;
    wire       sums_open = (|dirty) | (|complete_pending);
    wire       subband_change = (|dirty) & (head_sb != current_sb);
    wire       fast_done = head_valid & ~rs_any & ~(head_marker & sums_open);
    wire [3:0] serve_one = lowest(pending);
    wire [1:0] serve_proc = index_of(serve_one);
    wire       serve_last = (pending & ~serve_one) == 4'd0;
    wire [3:0] write_one = lowest(write_pending);
    wire       write_half = half[write_proc];

    assign chest_head_done = (state == DONE)
                           | ((state == CHECK) & fast_done)
                           | ((state == SERVE) & serve_last & ~head_marker);

    always @(posedge control_clk) begin
        if (rst) begin
            state <= CHECK;
            pending <= 4'd0;
            dirty <= 4'd0;
            pair_valid <= 16'd0;
            half <= 4'd0;
            complete_pending <= 4'd0;
            current_sb <= 4'd0;
            write_pending <= 4'd0;
            write_proc <= 2'd0;
            write_antenna <= 2'd0;
            load_pair <= 2'd0;
            at_marker <= 1'b0;
            pilot_valid <= 1'b0;
            pilot_proc <= 2'd0;
            pilot_pair <= 2'd0;
            rs_complete <= 4'd0;
        end else begin
            pilot_valid <= 1'b0;
            rs_complete <= 4'd0;

            if (pilot_valid) begin
                pair_valid[{pilot_proc, pilot_pair}] <= 1'b1;
            end

            case (state)
                CHECK: begin
                    if (head_valid & rs_any & subband_change) begin
                        write_pending <= dirty;
                        at_marker <= 1'b0;
                        state <= START;
                    end else if (head_valid & rs_any) begin
                        pending <= head_rs_mask;
                        state <= SERVE;
                    end else if (head_valid & head_marker & sums_open) begin
                        write_pending <= dirty;
                        at_marker <= 1'b1;
                        state <= START;
                    end
                end

                SERVE: begin
                    pilot_valid <= 1'b1;
                    pilot_proc <= serve_proc;
                    pilot_pair <= head_pair[2*serve_proc +: 2];
                    dirty <= dirty | serve_one;
                    current_sb <= head_sb;
                    pending <= pending & ~serve_one;
                    half[serve_proc] <= head_half[serve_proc];
                    if (head_half[serve_proc]) begin
                        complete_pending <= complete_pending | serve_one;
                    end
                    if (serve_last & head_marker) begin
                        write_pending <= dirty | serve_one;
                        at_marker <= 1'b1;
                        state <= START;
                    end else if (serve_last & head_pop) begin
                        state <= CHECK;
                    end else if (serve_last) begin
                        state <= DONE;
                    end
                end

                START: begin
                    if (write_pending != 4'd0) begin
                        write_proc <= index_of(write_one);
                        write_antenna <= 2'd0;
                        state <= LOAD;
                    end else if (at_marker) begin
                        rs_complete <= complete_pending;
                        complete_pending <= 4'd0;
                        state <= DONE;
                    end else begin
                        state <= CHECK;
                    end
                end

                LOAD: begin
                    load_pair <= load_pair + 2'd1;
                    if ((load_pair == 2'd3) & write_half) begin
                        state <= READ;
                    end else if (load_pair == 2'd3) begin
                        state <= WRITE;
                    end
                end

                READ: begin
                    if (est_gnt) begin
                        state <= COMBINE;
                    end
                end

                COMBINE: begin
                    state <= WRITE;
                end

                WRITE: begin
                    if (est_gnt & (write_antenna == 2'd3)) begin
                        write_pending[write_proc] <= 1'b0;
                        dirty[write_proc] <= 1'b0;
                        pair_valid[4*write_proc +: 4] <= 4'd0;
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

    // descrambled pilots
    wire serving = state == SERVE;
    wire [135:0] pilot;

    genvar a;
    genvar q;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_pilot
            wire pilot_clk;
            reg [33:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (serving | rst)),
                .test_enable(scan_en),
                .gated_clk(pilot_clk)
            );

            always @(posedge pilot_clk) begin
                value <= descramble(head_data[32*a +: 32], head_c0[serve_proc], head_c1[serve_proc]);
            end

            assign pilot[34*a +: 34] = value;
        end
    endgenerate

    // pilot sums, slot 4p + q holds four antennas of 40 bits
    wire [2559:0] sums;
    wire [2559:0] by_antenna;
    wire [159:0]  antenna_picks;
    wire [3:0]    pilot_slot = {pilot_proc, pilot_pair};
    wire [3:0]    load_slot = {write_proc, load_pair};
    wire [3:0]    pick_slot = (state == LOAD) ? load_slot : pilot_slot;
    wire          pilot_open = pair_valid[pilot_slot];

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_gather
            for (a = 0; a < 4; a = a + 1) begin : g_antenna
                assign by_antenna[640*a + 40*i +: 40] = sums[160*i + 40*a +: 40];
            end
        end

        for (a = 0; a < 4; a = a + 1) begin : g_accumulate
            wire [39:0] picked = pick(by_antenna[640*a +: 640], pick_slot);
            wire [39:0] old = pilot_open ? picked : 40'd0;
            wire [16:0] add_re = pilot[34*a +: 17];
            wire [16:0] add_im = pilot[34*a + 17 +: 17];
            wire [19:0] new_re = old[19:0] + {{3{add_re[16]}}, add_re};
            wire [19:0] new_im = old[39:20] + {{3{add_im[16]}}, add_im};

            assign antenna_picks[40*a +: 40] = picked;

            for (i = 0; i < 16; i = i + 1) begin : g_slot
                wire       sum_clk;
                reg [39:0] value;

                csi_clock_gate u_gate (
                    .clk(clk),
                    .enable(run & ((pilot_valid & (pilot_slot == i)) | rst)),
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

    // write-out word, S0 packing one pair per cycle, or the port estimates
    wire [79:0]  antenna_half = write_antenna[1] ? antenna_picks[159:80] : antenna_picks[79:0];
    wire [39:0]  antenna_pick = write_antenna[0] ? antenna_half[79:40] : antenna_half[39:0];
    wire [39:0]  load_sums = pair_valid[load_slot] ? antenna_pick : 40'd0;
    wire [255:0] word;
    wire [255:0] combined = {combine(est_rdata_hi, word[255:128]), combine(est_rdata_lo, word[127:0])};
    wire         combining = state == COMBINE;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_word_pair
            localparam BASE = 128*(q / 2) + 40*(q % 2);
            wire       word_clk;
            reg [39:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (((state == LOAD) & (load_pair == q)) | combining | rst)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                if (combining) begin
                    value <= combined[BASE +: 40];
                end else begin
                    value <= load_sums;
                end
            end

            assign word[BASE +: 40] = value;
        end

        for (q = 0; q < 2; q = q + 1) begin : g_word_rest
            wire       word_clk;
            reg [47:0] value;

            csi_clock_gate u_gate (
                .clk(clk),
                .enable(run & (((state == LOAD) & (load_pair == 2'd0)) | combining | rst)),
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

    assign est_req = (state == READ) | (state == WRITE);
    assign est_we = state == WRITE;
    assign est_addr = {write_proc, current_sb, write_antenna};
    assign est_wdata_lo = word[127:0];
    assign est_wdata_hi = word[255:128];

endmodule
