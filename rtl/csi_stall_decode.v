module csi_stall_decode (
    input  wire       clk,
    input  wire       rst,
    input  wire       slot_full_next,
    input  wire [1:0] slot_len_next,
    input  wire [1:0] fill_next,
    output wire       stall,
    output wire       run
);

    // regional copies of the stall sources
    (* keep *) reg       slot_full_q;
    (* keep *) reg [1:0] slot_len_q;
    (* keep *) reg [1:0] fill_q;
    (* keep *) reg       rst_q;

    always @(posedge clk) begin
        slot_full_q <= slot_full_next;
        slot_len_q  <= slot_len_next;
        fill_q      <= fill_next;
        rst_q       <= rst;
    end

    assign stall = slot_full_q & (({1'b0, fill_q} + {1'b0, slot_len_q}) > 3'd2);
    assign run   = ~stall | rst_q;

endmodule
