module fakeregfile_128x64 (
    raddr_in,
    rclk,
    rdata_out,
    ren_in,
    waddr_in,
    wclk,
    wdata_in,
    wen_in,
    wmask_in
);

    input      [6:0]  raddr_in;
    input             rclk;
    output reg [63:0] rdata_out;
    input             ren_in;
    input      [6:0]  waddr_in;
    input             wclk;
    input      [63:0] wdata_in;
    input             wen_in;
    input      [63:0] wmask_in;

    reg [63:0] memory [0:127];

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read returns the old word, output holds when idle
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
