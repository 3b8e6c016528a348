module csi_regfile_128x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        stall,

    input  wire        w_req,
    input  wire [6:0]  w_addr,
    input  wire [63:0] w_data,

    input  wire        r_req,
    input  wire [6:0]  r_addr,

    output wire [63:0] rdata
);

    wire allowed = ~stall & ~rst;

    fakeregfile_128x64 u_macro (
        .raddr_in(r_addr),
        .rclk(clk),
        .rdata_out(rdata),
        .ren_in(r_req & allowed),
        .waddr_in(w_addr),
        .wclk(clk),
        .wdata_in(w_data),
        .wen_in(w_req & allowed),
        .wmask_in({64{1'b1}})
    );

endmodule
