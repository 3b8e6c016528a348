module csi_extract (
    input  wire         clk,
    input  wire         rst,
    input  wire         stall,

    input  wire [127:0] elem_tdata,
    input  wire         elem_tvalid,
    input  wire         elem_tlast,
    // frame number bits above the lowest three set no occasion phase
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [14:0]  elem_tuser,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          elem_tready,

    input  wire [6:0]   n_rb,
    input  wire [3:0]   sb_size,
    input  wire [3:0]   proc_enable,
    input  wire [11:0]  rs_config,
    input  wire [35:0]  rs_id,
    input  wire [11:0]  rs_period,
    input  wire [27:0]  rs_offset,
    input  wire [15:0]  im_config,
    input  wire [11:0]  im_period,
    input  wire [27:0]  im_offset,

    input  wire [3:0]   proc_release,
    input  wire [3:0]   rs_done,
    input  wire [3:0]   im_done,
    output reg  [3:0]   rs_take,
    output reg  [3:0]   im_take,
    output reg  [3:0]   rs_drop,
    output reg  [3:0]   im_drop,
    output wire [3:0]   proc_held,
    output reg  [15:0]  subframe_count,
    output wire [63:0]  overruns,

    output wire         head_valid,
    output wire [127:0] head_data,
    output wire [3:0]   head_rs_mask,
    output wire [3:0]   head_im_mask,
    output wire [7:0]   head_pair,
    output wire [3:0]   head_half,
    output wire [3:0]   head_c0,
    output wire [3:0]   head_c1,
    output wire [3:0]   head_sb,
    output wire         head_marker,
    input  wire         chest_head_done,
    input  wire         cov_head_done,
    output wire         head_pop
);

    localparam ENTRY_BITS = 161;
    localparam DEPTH = 8;

    // pattern table, {k', l0}
    function [7:0] pattern;
        input [3:0] config_index;
        begin
            case (config_index)
                4'd0: pattern = {4'd9, 4'd5};
                4'd1: pattern = {4'd11, 4'd9};
                4'd2: pattern = {4'd9, 4'd9};
                4'd3: pattern = {4'd7, 4'd9};
                4'd4: pattern = {4'd9, 4'd12};
                4'd5: pattern = {4'd8, 4'd5};
                4'd6: pattern = {4'd10, 4'd9};
                4'd7: pattern = {4'd8, 4'd9};
                4'd8: pattern = {4'd6, 4'd9};
                4'd9: pattern = {4'd8, 4'd12};
                default: pattern = 8'd0;
            endcase
        end
    endfunction

    function [30:0] x1_step2;
        input [30:0] state;
        begin
            x1_step2 = {state[4] ^ state[1], state[3] ^ state[0], state[30:2]};
        end
    endfunction

    function [30:0] x2_step2;
        input [30:0] state;
        begin
            x2_step2 = {state[4] ^ state[3] ^ state[2] ^ state[1], state[3] ^ state[2] ^ state[1] ^ state[0], state[30:2]};
        end
    endfunction

    // input register
    reg [127:0] in_data;
    reg         in_last;
    reg [7:0]   in_user;
    reg         in_valid;
    reg         in_ready;
    reg         waiting;

    // A symbol that ends while the scrambling state is still being prepared leaves the beat behind
    // it in this register, and that beat is held until the state is loaded.
    always @(posedge clk) begin
        if (!waiting) begin
            in_data <= elem_tdata;
            in_last <= elem_tlast;
            in_user <= elem_tuser[7:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else if (!waiting) begin
            in_valid <= elem_tvalid;
            in_ready <= elem_tready;
        end
    end

    reg synced;

    wire beat = in_valid & in_ready & ~waiting;
    wire start = beat & in_user[0];
    wire counted = beat & (synced | in_user[0]);

    // positions
    reg [3:0] kr_count;
    reg [6:0] rb_count;
    reg [3:0] sb_block;
    reg [3:0] sb_count;
    reg [3:0] symbol;
    reg [3:0] subframe;

    wire [3:0] kr_now = start ? 4'd0 : kr_count;
    wire [6:0] rb_now = start ? 7'd0 : rb_count;
    wire [3:0] sb_block_now = start ? 4'd0 : sb_block;
    wire [3:0] sb_now = start ? 4'd0 : sb_count;
    wire [3:0] symbol_now = start ? 4'd0 : symbol;
    wire [3:0] subframe_now = start ? in_user[4:1] : subframe;

    wire block_end = kr_now == 4'd11;
    wire subband_end = sb_block_now == sb_size - 4'd1;
    wire in_band = counted & (rb_now < n_rb) & (symbol_now != 4'd14);

    always @(posedge clk) begin
        if (rst) begin
            synced <= 1'b0;
            kr_count <= 4'd0;
            rb_count <= 7'd0;
            sb_block <= 4'd0;
            sb_count <= 4'd0;
            symbol <= 4'd0;
            subframe <= 4'd0;
        end else if (counted) begin
            synced <= 1'b1;
            subframe <= subframe_now;
            if (in_last) begin
                kr_count <= 4'd0;
                rb_count <= 7'd0;
                sb_block <= 4'd0;
                sb_count <= 4'd0;
                if (symbol_now != 4'd14) begin
                    symbol <= symbol_now + 4'd1;
                end else begin
                    symbol <= symbol_now;
                end
            end else begin
                symbol <= symbol_now;
                if (block_end) begin
                    kr_count <= 4'd0;
                    if (rb_now != 7'd127) begin
                        rb_count <= rb_now + 7'd1;
                    end else begin
                        rb_count <= rb_now;
                    end
                    if (subband_end) begin
                        sb_block <= 4'd0;
                        if (sb_now != 4'd15) begin
                            sb_count <= sb_now + 4'd1;
                        end else begin
                            sb_count <= sb_now;
                        end
                    end else begin
                        sb_block <= sb_block_now + 4'd1;
                        sb_count <= sb_now;
                    end
                end else begin
                    kr_count <= kr_now + 4'd1;
                    rb_count <= rb_now;
                    sb_block <= sb_block_now;
                    sb_count <= sb_now;
                end
            end
        end
    end

    // occasion phase per period code
    wire [2:0] sfn = in_user[7:5];
    wire [3:0] start_subframe = in_user[4:1];
    wire [6:0] phase_5 = (start_subframe >= 4'd5) ? {3'd0, start_subframe - 4'd5} : {3'd0, start_subframe};
    wire [6:0] phase_10 = {3'd0, start_subframe};
    wire [6:0] phase_20 = {3'd0, sfn[0], 3'd0} + {5'd0, sfn[0], 1'd0} + {3'd0, start_subframe};
    wire [6:0] phase_40 = {2'd0, sfn[1:0], 3'd0} + {4'd0, sfn[1:0], 1'd0} + {3'd0, start_subframe};
    wire [6:0] phase_80 = {1'd0, sfn[2:0], 3'd0} + {3'd0, sfn[2:0], 1'd0} + {3'd0, start_subframe};

    function falls;
        input [2:0] period_code;
        input [6:0] offset;
        input [6:0] p5;
        input [6:0] p10;
        input [6:0] p20;
        input [6:0] p40;
        input [6:0] p80;
        begin
            case (period_code)
                3'd0: falls = p5 == offset;
                3'd1: falls = p10 == offset;
                3'd2: falls = p20 == offset;
                3'd3: falls = p40 == offset;
                3'd4: falls = p80 == offset;
                default: falls = 1'b0;
            endcase
        end
    endfunction

    // taking occasions
    reg [3:0] rs_held;
    reg [3:0] im_held;
    reg [3:0] rs_active;
    reg [3:0] im_active;
    reg [3:0] rs_tail;
    reg [3:0] im_tail;
    reg [63:0] overrun_count;

    // occasions that can no longer complete, and unpaired ones of a disabled process
    wire [3:0] rs_second_end;
    wire [3:0] im_second_end;
    wire [3:0] rs_tail_now;
    wire [3:0] im_tail_now;
    wire [3:0] rs_lost = rs_active & ~rs_tail_now & (rs_second_end | {4{start}});
    wire [3:0] im_lost = im_active & ~im_tail_now & (im_second_end | {4{start}});
    wire [3:0] rs_unpaired = rs_held & ~proc_enable & rs_done & ~im_held;
    wire [3:0] im_unpaired = im_held & ~proc_enable & im_done & ~rs_held;
    wire [3:0] rs_dropped = rs_lost | rs_unpaired;
    wire [3:0] im_dropped = im_lost | im_unpaired;

    wire [3:0] rs_busy = rs_held & ~proc_release & ~rs_dropped;
    wire [3:0] im_busy = im_held & ~proc_release & ~im_dropped;
    wire [3:0] rs_falls;
    wire [3:0] im_falls;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_occasion
            assign rs_falls[p] = proc_enable[p] & falls(rs_period[3*p +: 3], rs_offset[7*p +: 7], phase_5, phase_10, phase_20, phase_40, phase_80);
            assign im_falls[p] = proc_enable[p] & falls(im_period[3*p +: 3], im_offset[7*p +: 7], phase_5, phase_10, phase_20, phase_40, phase_80);

            wire rs_skip = start & rs_falls[p] & rs_busy[p];
            wire im_skip = start & im_falls[p] & im_busy[p];
            wire [16:0] overrun_sum = {1'b0, overrun_count[16*p +: 16]} + {16'd0, rs_skip} + {16'd0, im_skip};

            always @(posedge clk) begin
                if (rst) begin
                    overrun_count[16*p +: 16] <= 16'd0;
                end else if (overrun_sum[16]) begin
                    overrun_count[16*p +: 16] <= 16'hffff;
                end else begin
                    overrun_count[16*p +: 16] <= overrun_sum[15:0];
                end
            end
        end
    endgenerate

    assign overruns = overrun_count;

    wire [3:0] rs_take_now = {4{start}} & rs_falls & ~rs_busy;
    wire [3:0] im_take_now = {4{start}} & im_falls & ~im_busy;

    always @(posedge clk) begin
        if (rst) begin
            rs_held <= 4'd0;
            im_held <= 4'd0;
            rs_active <= 4'd0;
            im_active <= 4'd0;
            rs_take <= 4'd0;
            im_take <= 4'd0;
            rs_drop <= 4'd0;
            im_drop <= 4'd0;
            subframe_count <= 16'd0;
        end else begin
            rs_held <= rs_busy | rs_take_now;
            im_held <= im_busy | im_take_now;
            rs_take <= rs_take_now;
            im_take <= im_take_now;
            rs_drop <= rs_dropped;
            im_drop <= im_dropped;
            if (start) begin
                rs_active <= rs_take_now;
                im_active <= im_take_now;
                subframe_count <= subframe_count + 16'd1;
            end else begin
                rs_active <= rs_active & ~rs_second_end;
                im_active <= im_active & ~im_second_end;
            end
        end
    end

    assign proc_held = rs_held | im_held;

    // pattern positions, loaded every cycle from the configuration
    reg [63:0] rs_position;
    reg [15:0] rs_first;
    reg [15:0] rs_second;
    reg [31:0] im_position;
    reg [15:0] im_first;
    reg [15:0] im_second;
    reg [3:0]  im_known;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_table
            wire [7:0] rs_entry = pattern({1'b0, rs_config[3*p +: 3]});
            wire [7:0] im_entry = pattern(im_config[4*p +: 4]);

            always @(posedge clk) begin
                rs_position[16*p +: 16] <= {rs_entry[7:4] - 4'd7, rs_entry[7:4] - 4'd1, rs_entry[7:4] - 4'd6, rs_entry[7:4]};
                rs_first[4*p +: 4] <= rs_entry[3:0];
                rs_second[4*p +: 4] <= rs_entry[3:0] + 4'd1;
                im_position[8*p +: 8] <= {im_entry[7:4] - 4'd6, im_entry[7:4]};
                im_first[4*p +: 4] <= im_entry[3:0];
                im_second[4*p +: 4] <= im_entry[3:0] + 4'd1;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            im_known <= 4'd0;
        end else begin
            im_known[0] <= im_config[3:0] <= 4'd9;
            im_known[1] <= im_config[7:4] <= 4'd9;
            im_known[2] <= im_config[11:8] <= 4'd9;
            im_known[3] <= im_config[15:12] <= 4'd9;
        end
    end

    // scrambling state preparation
    // The state for the symbol after next is prepared in at most 58 cycles from the load. A symbol
    // that ends sooner waits for it with the input held, so symbols of 12 * N_RB beats never wait.
    reg        prepare_go;
    reg [3:0]  prepare_stage;
    reg [6:0]  prepare_steps;
    reg [7:0]  prepare_factor;
    reg [30:0] x1_prepared;
    reg [30:0] x1_running;

    wire [4:0] next_symbol = {1'b0, symbol} + 5'd1;
    wire       second_slot = next_symbol >= 5'd7;
    wire [4:0] slot_symbol = second_slot ? next_symbol - 5'd7 : next_symbol;
    wire [7:0] slot_index = {3'd0, subframe, second_slot};
    wire [7:0] factor_next = {slot_index[4:0], 3'd0} - slot_index + 8'd7 + {3'd0, slot_symbol} + 8'd1;
    wire [6:0] rb_margin = (n_rb > 7'd110) ? 7'd0 : 7'd110 - n_rb;

    wire [30:0] x1_start;

    csi_gold_start u_start (
        .x1_state(x1_start)
    );
    wire        stepping = prepare_steps[6:1] != 6'd0;
    wire        preparing = prepare_go | (|prepare_stage) | stepping;
    wire        symbol_end = counted & in_last;
    wire        block_step = counted & block_end;
    wire        load = (symbol_end | waiting) & ~preparing;
    wire        waiting_next = (symbol_end | waiting) & preparing;

    always @(posedge clk) begin
        if (rst) begin
            waiting <= 1'b0;
        end else begin
            waiting <= waiting_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            prepare_go <= 1'b0;
            prepare_stage <= 4'd0;
            prepare_steps <= 7'd0;
        end else begin
            prepare_go <= load | (counted & in_user[0]);
            prepare_stage <= {prepare_stage[2:0], prepare_go};
            if (prepare_go) begin
                prepare_steps <= 7'd0;
            end else if (prepare_stage[3]) begin
                prepare_steps <= rb_margin;
            end else if (stepping) begin
                prepare_steps <= prepare_steps - 7'd2;
            end
        end
    end

    // taken at the go, because a one-beat symbol can step the symbol count in the next cycle
    always @(posedge clk) begin
        if (prepare_go) begin
            prepare_factor <= factor_next;
        end
    end

    always @(posedge clk) begin
        if (prepare_stage[3]) begin
            x1_prepared <= x1_start;
        end else if (stepping) begin
            x1_prepared <= x1_step2(x1_prepared);
        end
    end

    always @(posedge clk) begin
        if (load) begin
            x1_running <= x1_prepared;
        end else if (block_step) begin
            x1_running <= x1_step2(x1_running);
        end
    end

    wire [3:0] c0_now;
    wire [3:0] c1_now;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_gold
            reg [12:0] product_low;
            reg [12:0] product_high;
            reg [30:0] seed;
            reg [30:0] x2_prepared;
            reg [30:0] x2_running;
            wire [30:0] x2_jumped;
            wire [9:0] identity = {rs_id[9*p +: 9], 1'b1};
            wire [17:0] product = {5'd0, product_low} + {product_high, 5'd0};

            always @(posedge clk) begin
                if (prepare_stage[1]) begin
                    product_low <= {5'd0, prepare_factor} * {8'd0, identity[4:0]};
                    product_high <= {5'd0, prepare_factor} * {8'd0, identity[9:5]};
                end
            end

            always @(posedge clk) begin
                if (prepare_stage[2]) begin
                    seed <= {3'd0, product, identity};
                end
            end

            csi_gold_jump u_jump (
                .seed(seed),
                .x2_state(x2_jumped)
            );

            always @(posedge clk) begin
                if (prepare_stage[3]) begin
                    x2_prepared <= x2_jumped;
                end else if (stepping) begin
                    x2_prepared <= x2_step2(x2_prepared);
                end
            end

            always @(posedge clk) begin
                if (load) begin
                    x2_running <= x2_prepared;
                end else if (block_step) begin
                    x2_running <= x2_step2(x2_running);
                end
            end

            assign c0_now[p] = x1_running[0] ^ x2_running[0];
            assign c1_now[p] = x1_running[1] ^ x2_running[1];
        end
    endgenerate

    // selection
    wire [3:0] rs_select;
    wire [3:0] im_select;
    wire [7:0] pair_now;
    wire [3:0] half_now;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_select
            wire [3:0] rs_hit;
            wire rs_first_symbol = symbol_now == rs_first[4*p +: 4];
            wire rs_second_symbol = symbol_now == rs_second[4*p +: 4];
            wire im_first_symbol = symbol_now == im_first[4*p +: 4];
            wire im_second_symbol = symbol_now == im_second[4*p +: 4];
            wire im_hit = (kr_now == im_position[8*p +: 4]) | (kr_now == im_position[8*p + 4 +: 4]);

            assign rs_hit[0] = kr_now == rs_position[16*p +: 4];
            assign rs_hit[1] = kr_now == rs_position[16*p + 4 +: 4];
            assign rs_hit[2] = kr_now == rs_position[16*p + 8 +: 4];
            assign rs_hit[3] = kr_now == rs_position[16*p + 12 +: 4];

            assign rs_select[p] = in_band & rs_active[p] & (rs_first_symbol | rs_second_symbol) & (|rs_hit);
            assign im_select[p] = in_band & im_active[p] & im_known[p] & (im_first_symbol | im_second_symbol) & im_hit;
            assign rs_second_end[p] = symbol_end & rs_second_symbol;
            assign im_second_end[p] = symbol_end & im_second_symbol;
            assign rs_tail_now[p] = rs_tail[p] | (rs_select[p] & rs_second_symbol);
            assign im_tail_now[p] = im_tail[p] | (im_select[p] & im_second_symbol);

            always @(posedge clk) begin
                if (rst | start) begin
                    rs_tail[p] <= 1'b0;
                    im_tail[p] <= 1'b0;
                end else begin
                    if (rs_select[p] & rs_second_symbol) begin
                        rs_tail[p] <= 1'b1;
                    end
                    if (im_select[p] & im_second_symbol) begin
                        im_tail[p] <= 1'b1;
                    end
                end
            end

            assign pair_now[2*p +: 2] = {rs_hit[3] | rs_hit[2], rs_hit[3] | rs_hit[1]};
            assign half_now[p] = rs_select[p] ? rs_second_symbol : im_second_symbol;
        end
    endgenerate

    reg symbol_selected;

    // a selected last beat carries the marker in its own entry, so a beat never needs two entries
    // A subframe start ends a cut symbol as its elem_tlast would. The start beat is never
    // selected, so its entry is a bare marker that completes an occasion cut in its second symbol.
    wire selected = |{rs_select, im_select};
    wire marker_now = (symbol_end | start) & (symbol_selected | selected);

    always @(posedge clk) begin
        if (rst) begin
            symbol_selected <= 1'b0;
        end else if (counted & (in_last | in_user[0])) begin
            symbol_selected <= 1'b0;
        end else if (selected) begin
            symbol_selected <= 1'b1;
        end
    end

    // selection register
    reg                  write_valid;
    reg [ENTRY_BITS-1:0] write_entry;

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= selected | marker_now;
        end
    end

    always @(posedge clk) begin
        write_entry <= {marker_now, sb_now, c1_now, c0_now, half_now, pair_now, im_select, rs_select, in_data};
    end

    // selected-element fifo: eight entries in all, the head in its own register
    // A pop only moves the read pointer and reloads the head, so the late pop never
    // reaches the stored entries. An entry reaches the head a cycle after its write.
    reg [3:0]            fill;
    reg [3:0]            write_pointer;
    reg [3:0]            read_pointer;
    reg                  head_full;
    reg [ENTRY_BITS-1:0] entry;

    wire stored_any = write_pointer != read_pointer;
    wire head_load = stored_any & (~head_full | head_pop);

    assign head_valid = head_full;
    assign head_pop = head_full & chest_head_done & cov_head_done & ~stall;

    wire [3:0] fill_next = fill + {3'd0, write_valid} - {3'd0, head_pop};

    always @(posedge clk) begin
        if (rst) begin
            fill <= 4'd0;
            elem_tready <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            head_full <= 1'b0;
        end else begin
            fill <= fill_next;
            elem_tready <= (fill_next <= 4'd4) & ~waiting_next;
            if (write_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (head_load) begin
                read_pointer <= read_pointer + 4'd1;
                head_full <= 1'b1;
            end else if (head_pop) begin
                head_full <= 1'b0;
            end
        end
    end

    wire [ENTRY_BITS*DEPTH-1:0] stored;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg [ENTRY_BITS-1:0] value;

            always @(posedge clk) begin
                if (write_valid & (write_pointer[2:0] == i)) begin
                    value <= write_entry;
                end
            end

            assign stored[ENTRY_BITS*i +: ENTRY_BITS] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (head_load) begin
            entry <= stored[ENTRY_BITS*read_pointer[2:0] +: ENTRY_BITS];
        end
    end

    assign head_data = entry[127:0];
    assign head_rs_mask = entry[131:128];
    assign head_im_mask = entry[135:132];
    assign head_pair = entry[143:136];
    assign head_half = entry[147:144];
    assign head_c0 = entry[151:148];
    assign head_c1 = entry[155:152];
    assign head_sb = entry[159:156];
    assign head_marker = entry[160];

endmodule
