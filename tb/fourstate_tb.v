`timescale 1ns/1ps

module fourstate_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [127:0] elem_tdata = 128'd0;
    reg          elem_tvalid = 1'b0;
    reg          elem_tlast = 1'b0;
    reg  [14:0]  elem_tuser = 15'd0;
    reg  [255:0] llr_in_data = 256'd0;
    reg          llr_in_valid = 1'b0;
    reg          rpt_tready = 1'b0;
    reg  [15:0]  ring_in_data = 16'd0;
    reg          ring_in_valid = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;

    wire         elem_tready;
    wire [255:0] llr_out_data;
    wire         llr_out_valid;
    wire [63:0]  rpt_tdata;
    wire         rpt_tvalid;
    wire         rpt_tlast;
    wire [15:0]  ring_out_data;
    wire         ring_out_valid;
    wire [7:0]   scan_out;

    sanok_csi dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .elem_tdata(elem_tdata),
        .elem_tvalid(elem_tvalid),
        .elem_tlast(elem_tlast),
        .elem_tuser(elem_tuser),
        .elem_tready(elem_tready),
        .llr_in_data(llr_in_data),
        .llr_in_valid(llr_in_valid),
        .llr_out_data(llr_out_data),
        .llr_out_valid(llr_out_valid),
        .rpt_tdata(rpt_tdata),
        .rpt_tvalid(rpt_tvalid),
        .rpt_tlast(rpt_tlast),
        .rpt_tready(rpt_tready),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #0.45211 clk = ~clk;
    always #4.069 ring_clk = ~ring_clk;

    // control outputs, checked after both resets have ended
    wire [5:0] controls = {elem_tready, llr_out_valid, rpt_tvalid, rpt_tlast, ring_out_valid, |scan_out};
    integer unknown_cycles = 0;
    reg checking = 1'b0;

    always @(posedge clk) begin
        if (checking && ^controls === 1'bx) begin
            unknown_cycles = unknown_cycles + 1;
            if (unknown_cycles <= 5)
                $display("unknown control output at %0t ps: elem_tready %b llr_out_valid %b rpt_tvalid %b rpt_tlast %b ring_out_valid %b scan_out %b",
                    $time, elem_tready, llr_out_valid, rpt_tvalid, rpt_tlast, ring_out_valid, scan_out);
        end
    end

    // one read of the ID register, to see the ring answer with known words
    task ring_word(input [15:0] word);
        begin
            @(posedge ring_clk);
            ring_in_data <= word;
            ring_in_valid <= 1'b1;
        end
    endtask

    integer cycle;
    reg answered;

    initial begin
        // both resets together at power-up, four cycles of each clock at least
        repeat (6) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);
        checking = 1'b1;

        ring_word({6'd1, 2'd0, 6'd0, 2'd0});
        ring_word(16'h0000);
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;

        answered = 1'b0;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(posedge ring_clk);
            if (ring_out_valid === 1'b1 && ring_out_data[9:8] == 2'd2 && !answered) begin
                answered = 1'b1;
                $display("ring response header %h", ring_out_data);
            end
        end

        rpt_tready = 1'b1;
        repeat (200) @(posedge clk);

        if (unknown_cycles != 0 || !answered) begin
            $display("FOURSTATE FAIL: %0d cycles with an unknown control output, ring answered %b", unknown_cycles, answered);
        end else begin
            $display("FOURSTATE PASS");
        end
        $finish;
    end

endmodule
