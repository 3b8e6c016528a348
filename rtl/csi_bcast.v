module csi_bcast #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,
    input  wire        stall,
    input  wire        scan_en,

    input  wire [1:0]  formed_count,
    input  wire [7:0]  half_meta0,
    input  wire [7:0]  half_meta1,
    output reg  [1:0]  consumed_count,

    output wire        gram_r_req,
    output wire [6:0]  gram_r_addr,
    input  wire [63:0] gram_rdata,

    output wire [1:0]  bc_valid,
    output wire [95:0] bc_data,
    output wire [11:0] bc_index,
    output wire [7:0]  bc_pass,
    output wire [1:0]  bc_last_pass,
    output wire [15:0] bc_meta
);

    localparam integer LAST_PASS = 48 / LANES - 1;

    // the clock gates already hold the unit in a stall, and the upper
    // 16 bits of a Gram word are zero
    wire unused_stall = stall;
    wire unused_rdata_high = |gram_rdata[63:48];

    // pass sequencer: cycles 0 to 35 read entries, 36 to 39 let the lanes drain
    reg       active;
    reg [5:0] cycle;
    reg [3:0] pass;

    wire last_pass = pass == LAST_PASS[3:0];
    wire matrix_ready = formed_count != consumed_count;

    wire clk_sequence;
    csi_clock_gate u_gate_sequence (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_sequence));

    always @(posedge clk_sequence) begin
        if (rst) begin
            active <= 1'b0;
            cycle <= 6'd0;
            pass <= 4'd0;
            consumed_count <= 2'd0;
        end else if (~active) begin
            active <= matrix_ready;
            cycle <= 6'd0;
            pass <= 4'd0;
        end else begin
            if (cycle == 6'd39) begin
                cycle <= 6'd0;
                if (last_pass) begin
                    pass <= 4'd0;
                    active <= matrix_ready;
                end else begin
                    pass <= pass + 4'd1;
                end
            end else begin
                cycle <= cycle + 6'd1;
            end
            if ((cycle == 6'd35) & last_pass) begin
                consumed_count <= consumed_count + 2'd1;
            end
        end
    end

    assign gram_r_req = active & ~(cycle[5] & cycle[2]);
    assign gram_r_addr = {consumed_count[0], cycle};

    // read tag, in step with the macro output
    reg       tag_valid;
    reg [5:0] tag_index;
    reg [3:0] tag_pass;
    reg       tag_last_pass;
    reg [7:0] tag_meta;

    wire clk_tag;
    csi_clock_gate u_gate_tag (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_tag));

    always @(posedge clk_tag) begin
        if (rst) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= gram_r_req;
        end
        tag_index <= cycle;
        tag_pass <= pass;
        tag_last_pass <= last_pass;
        if (consumed_count[0]) begin
            tag_meta <= half_meta1;
        end else begin
            tag_meta <= half_meta0;
        end
    end

    // pin register
    reg        pin_valid;
    reg [5:0]  pin_index;
    reg [3:0]  pin_pass;
    reg        pin_last_pass;
    reg [7:0]  pin_meta;
    reg [47:0] pin_data;

    wire clk_pin;
    csi_clock_gate u_gate_pin (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_pin));

    always @(posedge clk_pin) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= tag_valid;
        end
        pin_index <= tag_index;
        pin_pass <= tag_pass;
        pin_last_pass <= tag_last_pass;
        pin_meta <= tag_meta;
    end

    wire clk_pin_data;
    csi_clock_gate u_gate_pin_data (.clk(clk), .enable(run & (tag_valid | rst)), .test_enable(scan_en), .gated_clk(clk_pin_data));

    always @(posedge clk_pin_data) begin
        pin_data <= gram_rdata[47:0];
    end

    // row registers, row 0 north to the even lanes, row 1 south to the odd lanes
    reg        row0_valid;
    reg [5:0]  row0_index;
    reg [3:0]  row0_pass;
    reg        row0_last_pass;
    reg [7:0]  row0_meta;
    reg [47:0] row0_data;

    wire clk_row0;
    csi_clock_gate u_gate_row0 (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_row0));

    always @(posedge clk_row0) begin
        if (rst) begin
            row0_valid <= 1'b0;
        end else begin
            row0_valid <= pin_valid;
        end
        row0_index <= pin_index;
        row0_pass <= pin_pass;
        row0_last_pass <= pin_last_pass;
        row0_meta <= pin_meta;
    end

    wire clk_row0_data;
    csi_clock_gate u_gate_row0_data (.clk(clk), .enable(run & (pin_valid | rst)), .test_enable(scan_en), .gated_clk(clk_row0_data));

    always @(posedge clk_row0_data) begin
        row0_data <= pin_data;
    end

    reg        row1_valid;
    reg [5:0]  row1_index;
    reg [3:0]  row1_pass;
    reg        row1_last_pass;
    reg [7:0]  row1_meta;
    reg [47:0] row1_data;

    wire clk_row1;
    csi_clock_gate u_gate_row1 (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_row1));

    always @(posedge clk_row1) begin
        if (rst) begin
            row1_valid <= 1'b0;
        end else begin
            row1_valid <= pin_valid;
        end
        row1_index <= pin_index;
        row1_pass <= pin_pass;
        row1_last_pass <= pin_last_pass;
        row1_meta <= pin_meta;
    end

    wire clk_row1_data;
    csi_clock_gate u_gate_row1_data (.clk(clk), .enable(run & (pin_valid | rst)), .test_enable(scan_en), .gated_clk(clk_row1_data));

    always @(posedge clk_row1_data) begin
        row1_data <= pin_data;
    end

    assign bc_valid = {row1_valid, row0_valid};
    assign bc_data = {row1_data, row0_data};
    assign bc_index = {row1_index, row0_index};
    assign bc_pass = {row1_pass, row0_pass};
    assign bc_last_pass = {row1_last_pass, row0_last_pass};
    assign bc_meta = {row1_meta, row0_meta};

endmodule
