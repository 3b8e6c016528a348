module csi_ring_node #(
    parameter [5:0] RING_NODE_ID = 6'd1
) (
    input  wire        ring_clk,
    input  wire        ring_rst,

    input  wire [15:0] ring_in_data,
    input  wire        ring_in_valid,
    output reg  [15:0] ring_out_data,
    output reg         ring_out_valid,

    output reg         req,
    output reg         we,
    output reg  [15:0] addr,
    output reg  [15:0] wdata,
    input  wire        ack_async,
    input  wire [15:0] rdata,
    input  wire [1:0]  err,

    input  wire        reset_flag_async,
    output reg         flag_ack
);

    localparam OP_READ     = 2'd0;
    localparam OP_WRITE    = 2'd1;
    localparam OP_RESPONSE = 2'd2;
    localparam OP_ERROR    = 2'd3;

    localparam ERROR_BUSY    = 2'd1;
    localparam ERROR_RESET   = 2'd2;
    localparam ERROR_REFUSED = 2'd3;

    localparam ACCESS_IDLE    = 2'd0;
    localparam ACCESS_START   = 2'd1;
    localparam ACCESS_REQUEST = 2'd2;
    localparam ACCESS_RELEASE = 2'd3;

    // handshake from the clk domain
    wire ack;
    wire reset_flag;

    csi_sync2 u_ack_sync (
        .clk(ring_clk),
        .rst(ring_rst),
        .async_in(ack_async),
        .sync_out(ack)
    );

    csi_sync2 u_flag_sync (
        .clk(ring_clk),
        .rst(ring_rst),
        .async_in(reset_flag_async),
        .sync_out(reset_flag)
    );

    // Nothing is taken until the ring has been idle once. The last cycle of the
    // reset counts, so that a frame can start in the first cycle after it.
    reg armed;
    reg previous_valid;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            armed <= ~ring_in_valid;
            previous_valid <= 1'b0;
        end else begin
            armed <= armed | ~ring_in_valid;
            previous_valid <= ring_in_valid & armed;
        end
    end

    wire in_valid = ring_in_valid & armed;
    wire in_first = in_valid & ~previous_valid;
    wire header_mine = (ring_in_data[15:10] == RING_NODE_ID);

    // frames for this node
    reg        local_frame;
    reg [1:0]  request_op;
    reg [5:0]  request_source;
    reg [2:0]  request_words;
    reg [15:0] request_addr;
    reg [15:0] request_data;

    wire in_local = in_valid & (in_first ? header_mine : local_frame);
    wire forward_word = in_valid & ~in_local;
    wire frame_end = ~in_valid & previous_valid & local_frame;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            local_frame <= 1'b0;
            request_words <= 3'd0;
        end else if (in_first) begin
            local_frame <= header_mine;
            request_words <= 3'd1;
        end else if (frame_end) begin
            local_frame <= 1'b0;
        end else if (in_local & (request_words != 3'd4)) begin
            request_words <= request_words + 3'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (in_first) begin
            request_op <= ring_in_data[9:8];
            request_source <= ring_in_data[7:2];
            request_addr <= 16'd0;
            request_data <= 16'd0;
        end else if (in_local & (request_words == 3'd1)) begin
            request_addr <= ring_in_data;
        end else if (in_local & (request_words == 3'd2)) begin
            request_data <= ring_in_data;
        end
    end

    wire is_request = (request_op == OP_READ) | (request_op == OP_WRITE);
    wire malformed = (request_op == OP_READ) ? (request_words != 3'd2) : (request_words != 3'd3);
    wire new_request = frame_end & is_request;

    // responses waiting for the ring
    reg [1:0]  access_state;
    reg        main_pending;
    reg [5:0]  main_dest;
    reg [1:0]  main_op;
    reg [1:0]  main_error;
    reg [15:0] main_addr;
    reg [15:0] main_data;
    reg        busy_pending;
    reg [5:0]  busy_dest;
    reg [15:0] busy_addr;

    reg [2:0]  send_step;
    reg        send_main;

    wire outstanding = (access_state != ACCESS_IDLE) | main_pending;
    wire reset_seen = reset_flag | flag_ack;
    wire send_done = (send_step == 3'd3);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            access_state <= ACCESS_IDLE;
            req <= 1'b0;
            main_pending <= 1'b0;
            busy_pending <= 1'b0;
            flag_ack <= 1'b0;
        end else begin
            if (send_done & send_main) begin
                main_pending <= 1'b0;
            end
            if (send_done & ~send_main) begin
                busy_pending <= 1'b0;
            end

            if (new_request & outstanding & ~busy_pending) begin
                busy_pending <= 1'b1;
            end

            if (new_request & ~outstanding) begin
                if (reset_seen | malformed) begin
                    main_pending <= 1'b1;
                end else begin
                    access_state <= ACCESS_START;
                end
            end

            case (access_state)
                ACCESS_START: begin
                    if (reset_flag) begin
                        main_pending <= 1'b1;
                        access_state <= ACCESS_IDLE;
                    end else if (~ack) begin
                        req <= 1'b1;
                        access_state <= ACCESS_REQUEST;
                    end
                end
                ACCESS_REQUEST: begin
                    if (reset_flag | ack) begin
                        req <= 1'b0;
                        main_pending <= 1'b1;
                        access_state <= ACCESS_RELEASE;
                    end
                end
                ACCESS_RELEASE: begin
                    if (~ack) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                end
            endcase

            // reset flag answered once no access is left open
            if (~reset_flag) begin
                flag_ack <= 1'b0;
            end else if ((access_state == ACCESS_IDLE) & ~req) begin
                flag_ack <= 1'b1;
            end
        end
    end

    // forwarding buffer of four words, each marked when it starts a frame
    reg [15:0] buffer_data [0:3];
    reg [3:0]  buffer_first;
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  buffer_count;

    wire buffer_empty = (buffer_count == 3'd0);
    wire start_send = (send_step == 3'd0) & (main_pending | busy_pending) & buffer_empty & ~ring_in_valid;
    wire sending = start_send | (send_step != 3'd0);
    wire head_first = buffer_first[read_pointer];

    // a new frame must follow an idle cycle on the output
    wire need_gap = ring_out_valid;
    wire pop = ~sending & ~buffer_empty & ~(head_first & need_gap);
    wire direct = ~sending & buffer_empty & forward_word & ~(in_first & need_gap);
    wire push = forward_word & ~direct & (~buffer_count[2] | pop);

    wire       use_main = start_send ? main_pending : send_main;
    wire [1:0] response_index = start_send ? 2'd0 : send_step[1:0] - 2'd1;

    // response contents
    // A response whose header has not left when the reset flag arrives becomes a reset error.
    wire unsent_main = main_pending & ~(sending & use_main);
    wire access_open = (access_state == ACCESS_START) | (access_state == ACCESS_REQUEST);

    always @(posedge ring_clk) begin
        if (new_request & ~outstanding) begin
            main_dest <= request_source;
            main_addr <= request_addr;
            main_data <= 16'd0;
            main_op <= OP_ERROR;
            main_error <= reset_seen ? ERROR_RESET : ERROR_REFUSED;
            we <= (request_op == OP_WRITE);
            addr <= request_addr;
            wdata <= request_data;
        end else if (reset_flag & (unsent_main | access_open)) begin
            main_data <= 16'd0;
            main_op <= OP_ERROR;
            main_error <= ERROR_RESET;
        end else if ((access_state == ACCESS_REQUEST) & ack) begin
            main_data <= (err != 2'd0) ? 16'd0 : (we ? wdata : rdata);
            main_op <= (err != 2'd0) ? OP_ERROR : OP_RESPONSE;
            main_error <= err;
        end
        if (new_request & outstanding & ~busy_pending) begin
            busy_dest <= request_source;
            busy_addr <= request_addr;
        end
    end

    reg [15:0] response_word;

    always @(*) begin
        case (response_index)
            2'd0: begin
                if (use_main) begin
                    response_word = {main_dest, main_op, RING_NODE_ID, main_error};
                end else begin
                    response_word = {busy_dest, OP_ERROR, RING_NODE_ID, ERROR_BUSY};
                end
            end
            2'd1: begin
                response_word = use_main ? main_addr : busy_addr;
            end
            default: begin
                response_word = use_main ? main_data : 16'd0;
            end
        endcase
    end

    // the step counts the next response word to load, from 1
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            send_step <= 3'd0;
            send_main <= 1'b0;
        end else if (start_send) begin
            send_main <= main_pending;
            send_step <= need_gap ? 3'd1 : 3'd2;
        end else if (send_done) begin
            send_step <= 3'd0;
        end else if (send_step != 3'd0) begin
            send_step <= send_step + 3'd1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else if (start_send) begin
            ring_out_valid <= ~need_gap;
            ring_out_data <= need_gap ? 16'd0 : response_word;
        end else if (send_step != 3'd0) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= response_word;
        end else if (pop) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= buffer_data[read_pointer];
        end else if (direct) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= ring_in_data;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
        end
    end

    always @(posedge ring_clk) begin
        if (push) begin
            buffer_data[write_pointer] <= ring_in_data;
            buffer_first[write_pointer] <= in_first;
        end
    end

endmodule
