module csi_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk) begin
        stage1_q <= ~async_rst_n;
        stage2_q <= stage1_q;
    end

    assign rst = stage2_q;

endmodule
