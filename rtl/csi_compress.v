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

    function integer groups_at;
        input integer levels;
        begin
            groups_at = (count_after(levels) > 2) ? count_after(levels) / 3 : 0;
        end
    endfunction

    // six levels take up to 19 rows down to two
    reg [WIDTH*ROWS-1:0] current;
    reg [WIDTH*ROWS-1:0] next;
    reg [WIDTH-1:0]      a;
    reg [WIDTH-1:0]      b;
    reg [WIDTH-1:0]      c;
    reg [WIDTH-1:0]      majority;
    integer level;
    integer group;
    integer r;

    always @(*) begin
        current = rows;
        a = {WIDTH{1'b0}};
        b = {WIDTH{1'b0}};
        c = {WIDTH{1'b0}};
        majority = {WIDTH{1'b0}};
        for (level = 0; level < 6; level = level + 1) begin
            next = {(WIDTH*ROWS){1'b0}};
            for (group = 0; group < ROWS / 3; group = group + 1) begin
                if (group < groups_at(level)) begin
                    a = current[(3 * group) * WIDTH +: WIDTH];
                    b = current[(3 * group + 1) * WIDTH +: WIDTH];
                    c = current[(3 * group + 2) * WIDTH +: WIDTH];
                    majority = (a & b) | (a & c) | (b & c);
                    next[(2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                    next[(2 * group + 1) * WIDTH +: WIDTH] = majority << 1;
                end
            end

            // rows left over move down unchanged
            for (r = 0; r < ROWS; r = r + 1) begin
                if ((r >= 3 * groups_at(level)) && (r < count_after(level))) begin
                    next[((r >= groups_at(level)) ? r - groups_at(level) : 0) * WIDTH +: WIDTH] = current[r * WIDTH +: WIDTH];
                end
            end
            current = next;
        end
    end

    assign sum = current[WIDTH-1:0];
    assign carry = current[2*WIDTH-1:WIDTH];

endmodule
