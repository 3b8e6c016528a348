module csi_leading_one #(
    parameter WIDTH = 36,
    parameter POSITION_BITS = 6
) (
    input  wire [WIDTH-1:0]         value,
    output wire [POSITION_BITS-1:0] position
);

    // one-hot of the highest set bit
    wire [WIDTH-1:0] leading;
    genvar j;
    genvar b;
    generate
        for (j = 0; j < WIDTH - 1; j = j + 1) begin : g_leading
            assign leading[j] = value[j] & ~(|value[WIDTH-1:j+1]);
        end
        assign leading[WIDTH-1] = value[WIDTH-1];

        // binary encode
        for (b = 0; b < POSITION_BITS; b = b + 1) begin : g_encode
            wire [WIDTH-1:0] members;
            for (j = 0; j < WIDTH; j = j + 1) begin : g_member
                assign members[j] = (((j >> b) % 2) == 1) ? leading[j] : 1'b0;
            end
            assign position[b] = |members;
        end
    endgenerate

endmodule
