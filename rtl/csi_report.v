module csi_report (
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_rst,

    input  wire        slot_valid,
    input  wire [1:0]  slot_len,
    input  wire [63:0] slot_word0,
    input  wire [63:0] slot_word1,
    output wire        slot_take,

    output wire [63:0] rpt_tdata,
    output wire        rpt_tvalid,
    output wire        rpt_tlast,
    input  wire        rpt_tready,

    output wire [1:0]  fill_level
);

    reg [63:0] head_data;
    reg        head_last;
    reg        head_valid;
    reg [63:0] tail_data;
    reg        tail_last;
    reg        tail_valid;
    reg        mark;

    wire [1:0] fill = {1'b0, head_valid} + {1'b0, tail_valid};

    assign slot_take = slot_valid & (({1'b0, fill} + {1'b0, slot_len}) <= 3'd2) & ~rst;

    // the raw ready moves the stage
    wire pop = head_valid & rpt_tready;
    wire second_word = slot_len[1];

    // words left after the pop, then the pushed report behind them
    wire       keep_tail = tail_valid & ~pop;
    wire       tail_to_head = tail_valid & pop;
    wire       left_none = ~keep_tail & ~(head_valid & ~pop) & ~tail_to_head;
    wire       left_one = (head_valid & ~pop & ~tail_valid) | tail_to_head;

    reg [63:0] head_data_next;
    reg        head_last_next;
    reg        head_valid_next;
    reg [63:0] tail_data_next;
    reg        tail_last_next;
    reg        tail_valid_next;
    wire       mark_next = pop ? ~head_last : mark;

    always @(*) begin
        head_data_next = head_data;
        head_last_next = head_last;
        head_valid_next = head_valid & ~pop;
        tail_data_next = tail_data;
        tail_last_next = tail_last;
        tail_valid_next = keep_tail;

        if (tail_to_head) begin
            head_data_next = tail_data;
            head_last_next = tail_last;
            head_valid_next = 1'b1;
        end

        if (slot_take & left_none) begin
            head_data_next = slot_word0;
            head_last_next = ~second_word;
            head_valid_next = 1'b1;
            tail_data_next = slot_word1;
            tail_last_next = 1'b1;
            tail_valid_next = second_word;
        end

        if (slot_take & left_one) begin
            tail_data_next = slot_word0;
            tail_last_next = 1'b1;
            tail_valid_next = 1'b1;
        end
    end

    // During a clk reset only a marked word stays on offer, so a report whose
    // first word has gone is finished. With both resets up the stage empties.
    wire hold_marked = rst & ~ring_rst;
    wire clear_all = rst & ring_rst;

    wire head_valid_final = clear_all ? 1'b0 : (hold_marked ? head_valid_next & mark_next : head_valid_next);
    wire tail_valid_final = ~rst & tail_valid_next;

    always @(posedge clk) begin
        head_data <= head_data_next;
        tail_data <= tail_data_next;
    end

    always @(posedge clk) begin
        head_valid <= head_valid_final;
        tail_valid <= tail_valid_final;
        if (clear_all) begin
            mark <= 1'b0;
            head_last <= 1'b0;
            tail_last <= 1'b0;
        end else begin
            mark <= mark_next & head_valid_final;
            head_last <= head_last_next;
            tail_last <= tail_last_next;
        end
    end

    assign fill_level = fill;

    assign rpt_tdata = head_data;
    assign rpt_tvalid = head_valid;
    assign rpt_tlast = head_last;

endmodule
