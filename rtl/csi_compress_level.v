module csi_compress_level #(
    parameter WIDTH = 36,
    parameter ROWS = 12,
    parameter COUNT = 12
) (
    input  wire [WIDTH*ROWS-1:0] rows,
    output wire [WIDTH*ROWS-1:0] next
);

    localparam integer GROUPS = (COUNT > 2) ? COUNT / 3 : 0;
    localparam integer NEXT = COUNT - GROUPS;

    genvar group;
    genvar r;
    generate
        // 3:2 counters
        for (group = 0; group < GROUPS; group = group + 1) begin : g_counter
            wire [WIDTH-1:0] a = rows[(3 * group) * WIDTH +: WIDTH];
            wire [WIDTH-1:0] b = rows[(3 * group + 1) * WIDTH +: WIDTH];
            wire [WIDTH-1:0] c = rows[(3 * group + 2) * WIDTH +: WIDTH];
            assign next[(2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
            assign next[(2 * group + 1) * WIDTH +: WIDTH] =
                {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
        end

        // rows left over move down unchanged
        for (r = 3 * GROUPS; r < COUNT; r = r + 1) begin : g_pass
            assign next[(r - GROUPS) * WIDTH +: WIDTH] = rows[r * WIDTH +: WIDTH];
        end

        for (r = NEXT; r < ROWS; r = r + 1) begin : g_empty
            assign next[r * WIDTH +: WIDTH] = {WIDTH{1'b0}};
        end
    endgenerate

    wire unused_rows = (COUNT < ROWS) ? ^rows : 1'b0;

endmodule
