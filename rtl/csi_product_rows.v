module csi_product_rows #(
    parameter VALUE_WIDTH = 24,
    parameter WEIGHT_WIDTH = 12,
    parameter WIDTH = 36,
    parameter SIGNED_WEIGHT = 1
) (
    input  wire [VALUE_WIDTH-1:0]        value,
    input  wire [WEIGHT_WIDTH-1:0]       weight,
    output wire [WIDTH*WEIGHT_WIDTH-1:0] rows
);

    // value is signed, rows are taken modulo 2^WIDTH
    wire [WIDTH-1:0] value_wide = {{(WIDTH-VALUE_WIDTH){value[VALUE_WIDTH-1]}}, value};

    // a signed weight's top bit counts negative: its row is inverted and
    // the +1 that completes the negation rides in the free bit 0 of row 1
    wire correction = (SIGNED_WEIGHT != 0) ? weight[WEIGHT_WIDTH-1] : 1'b0;

    genvar i;
    generate
        for (i = 0; i < WEIGHT_WIDTH; i = i + 1) begin : g_row
            wire [WIDTH-1:0] shifted = value_wide << i;
            wire [WIDTH-1:0] term = ((SIGNED_WEIGHT != 0) && (i == WEIGHT_WIDTH - 1)) ? ~shifted : shifted;
            if (i == 1) begin : g_correct
                assign rows[i*WIDTH +: WIDTH] = ({WIDTH{weight[i]}} & term) | {{(WIDTH-1){1'b0}}, correction};
            end else begin : g_plain
                assign rows[i*WIDTH +: WIDTH] = {WIDTH{weight[i]}} & term;
            end
        end
    endgenerate

endmodule
