module csi_select_best (
    input  wire        clk,
    input  wire        rst,
    input  wire        run,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        valid,
    input  wire [5:0]  hyp,
    input  wire [63:0] values,

    output reg  [5:0]  best_hyp,
    output reg  [1:0]  best_cophase,
    output reg  [15:0] best_metric
);

    // candidates arrive in rising 4h + n, so only a strictly larger metric
    // replaces the one held, which sends ties to the lowest index
    wire signed [15:0] value0 = values[15:0];
    wire signed [15:0] value1 = values[31:16];
    wire signed [15:0] value2 = values[47:32];
    wire signed [15:0] value3 = values[63:48];

    // pairs
    reg        pair_valid;
    reg [5:0]  pair_hyp;
    reg [15:0] pair_low;
    reg        pair_low_cophase;
    reg [15:0] pair_high;
    reg        pair_high_cophase;
    reg        pair_high_usable;

    wire clk_pair;
    csi_clock_gate u_gate_pair (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_pair));

    always @(posedge clk_pair) begin
        if (rst) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= valid;
        end
        pair_hyp <= hyp;
        if (value1 > value0) begin
            pair_low <= value1;
            pair_low_cophase <= 1'b1;
        end else begin
            pair_low <= value0;
            pair_low_cophase <= 1'b0;
        end
        if (value3 > value2) begin
            pair_high <= value3;
            pair_high_cophase <= 1'b1;
        end else begin
            pair_high <= value2;
            pair_high_cophase <= 1'b0;
        end
        pair_high_usable <= ~hyp[5];
    end

    // lane best, then the running best
    reg        lane_valid;
    reg [5:0]  lane_hyp;
    reg [15:0] lane_metric;
    reg [1:0]  lane_cophase;
    reg        empty;

    wire high_wins = pair_high_usable & ($signed(pair_high) > $signed(pair_low));
    wire lane_wins = lane_valid & (empty | ($signed(lane_metric) > $signed(best_metric)));

    wire clk_best;
    csi_clock_gate u_gate_best (.clk(clk), .enable(run), .test_enable(scan_en), .gated_clk(clk_best));

    always @(posedge clk_best) begin
        if (rst) begin
            lane_valid <= 1'b0;
            empty <= 1'b1;
        end else begin
            lane_valid <= pair_valid;
            if (clear) begin
                empty <= 1'b1;
            end else if (lane_wins) begin
                empty <= 1'b0;
            end
        end
        lane_hyp <= pair_hyp;
        if (high_wins) begin
            lane_metric <= pair_high;
            lane_cophase <= {1'b1, pair_high_cophase};
        end else begin
            lane_metric <= pair_low;
            lane_cophase <= {1'b0, pair_low_cophase};
        end
        if (lane_wins & ~clear) begin
            best_hyp <= lane_hyp;
            best_cophase <= lane_cophase;
            best_metric <= lane_metric;
        end
    end

endmodule
