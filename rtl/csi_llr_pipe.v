module csi_llr_pipe (
    input  wire         clk,
    input  wire [255:0] llr_in_data,
    input  wire         llr_in_valid,
    output wire [255:0] llr_out_data,
    output wire         llr_out_valid
);

    reg [255:0] stage1_data;
    reg         stage1_valid;
    reg [255:0] stage2_data;
    reg         stage2_valid;

    always @(posedge clk) begin
        stage1_data  <= llr_in_data;
        stage1_valid <= llr_in_valid;
        stage2_data  <= stage1_data;
        stage2_valid <= stage1_valid;
    end

    assign llr_out_data  = stage2_data;
    assign llr_out_valid = stage2_valid;

endmodule
