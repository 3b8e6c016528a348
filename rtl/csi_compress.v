module csi_compress #(
    parameter WIDTH = 36,
    parameter ROWS = 12
) (
    input  wire [WIDTH*ROWS-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // rows left after some levels of 3:2 counters
    function integer count_after;
        input integer levels;
        integer n;
        integer l;
        begin
            n = ROWS;
            for (l = 0; l < levels; l = l + 1) begin
                if (n > 2) begin
                    n = n - n / 3;
                end
            end
            count_after = n;
        end
    endfunction

    // six levels take up to 19 rows down to two
    wire [WIDTH*ROWS-1:0] level1;
    wire [WIDTH*ROWS-1:0] level2;
    wire [WIDTH*ROWS-1:0] level3;
    wire [WIDTH*ROWS-1:0] level4;
    wire [WIDTH*ROWS-1:0] level5;
    wire [WIDTH*ROWS-1:0] level6;

    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(0))) u_level1 (.rows(rows), .next(level1));
    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(1))) u_level2 (.rows(level1), .next(level2));
    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(2))) u_level3 (.rows(level2), .next(level3));
    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(3))) u_level4 (.rows(level3), .next(level4));
    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(4))) u_level5 (.rows(level4), .next(level5));
    csi_compress_level #(.WIDTH(WIDTH), .ROWS(ROWS), .COUNT(count_after(5))) u_level6 (.rows(level5), .next(level6));

    assign sum = level6[WIDTH-1:0];
    assign carry = level6[2*WIDTH-1:WIDTH];

    wire unused_level = ^level6[WIDTH*ROWS-1:2*WIDTH];

endmodule
