module csi_add_select #(
    parameter WIDTH = 36,
    parameter CHUNK = 12
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam integer CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    // carry into each chunk
    wire [CHUNKS:0] carry;

    assign carry[0] = carry_in;

    genvar k;
    generate
        for (k = 0; k < CHUNKS; k = k + 1) begin : g_chunk
            localparam integer LOW = k * CHUNK;
            localparam integer SIZE = (k == CHUNKS - 1) ? WIDTH - LOW : CHUNK;

            if (k == 0) begin : g_first
                wire [SIZE:0] total = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + {{SIZE{1'b0}}, carry_in};
                assign sum[LOW +: SIZE] = total[SIZE-1:0];
                assign carry[k+1] = total[SIZE];
            end else begin : g_select
                // both carries in parallel, picked by the chunk below
                wire [SIZE:0] total_zero = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
                wire [SIZE:0] total_one = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + {{SIZE{1'b0}}, 1'b1};
                assign sum[LOW +: SIZE] = carry[k] ? total_one[SIZE-1:0] : total_zero[SIZE-1:0];
                assign carry[k+1] = carry[k] ? total_one[SIZE] : total_zero[SIZE];
            end
        end
    endgenerate

    wire unused_carry = carry[CHUNKS];

endmodule
