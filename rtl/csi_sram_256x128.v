module csi_sram_256x128 (
    input  wire         clk,
    input  wire         rst,
    input  wire         stall,

    input  wire         a_req,
    input  wire         a_we,
    input  wire [7:0]   a_addr,
    input  wire [127:0] a_wdata,
    output wire         a_gnt,

    input  wire         b_req,
    input  wire         b_we,
    input  wire [7:0]   b_addr,
    input  wire [127:0] b_wdata,
    output wire         b_gnt,

    input  wire         c_req,
    input  wire [7:0]   c_addr,
    output wire         c_gnt,

    output wire [127:0] rdata
);

    wire allowed = ~stall & ~rst;

    assign a_gnt = a_req & allowed;
    assign b_gnt = b_req & ~a_req & allowed;
    assign c_gnt = c_req & ~a_req & ~b_req & allowed;

    wire         chip_enable = a_gnt | b_gnt | c_gnt;
    wire         write_enable = (a_gnt & a_we) | (b_gnt & b_we);
    wire [7:0]   address = a_req ? a_addr : (b_req ? b_addr : c_addr);
    wire [127:0] write_data = a_req ? a_wdata : b_wdata;

    fakeram_256x128 u_macro (
        .rd_out(rdata),
        .addr_in(address),
        .we_in(write_enable),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(chip_enable)
    );

endmodule
