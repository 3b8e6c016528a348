module csi_sram_256x64 (
    input  wire        clk,
    input  wire        rst,
    input  wire        stall,

    input  wire        a_req,
    input  wire        a_we,
    input  wire [7:0]  a_addr,
    input  wire [63:0] a_wdata,
    output wire        a_gnt,

    input  wire        c_req,
    input  wire [7:0]  c_addr,
    output wire        c_gnt,

    input  wire        d_req,
    input  wire [7:0]  d_addr,
    output wire        d_gnt,

    output wire [63:0] rdata
);

    wire allowed = ~stall & ~rst;

    assign a_gnt = a_req & allowed;
    assign c_gnt = c_req & ~a_req & allowed;
    assign d_gnt = d_req & ~a_req & ~c_req & allowed;

    wire       chip_enable = a_gnt | c_gnt | d_gnt;
    wire       write_enable = a_gnt & a_we;
    wire [7:0] address = a_req ? a_addr : (c_req ? c_addr : d_addr);

    fakeram_256x64 u_macro (
        .rd_out(rdata),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(a_wdata),
        .clk(clk),
        .ce_in(chip_enable)
    );

endmodule
