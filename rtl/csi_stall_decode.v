module csi_stall_decode (
    input  wire       clk,
    input  wire       rst,
    input  wire       slot_full_next,
    input  wire [1:0] slot_len_next,
    input  wire [1:0] fill_level,
    output wire       stall,
    output wire       run
);

    // regional copies of the stall sources
    // The fill level is copied from the output stage's own register, one cycle
    // late, so that rpt_tready never has to cross the die inside its budget.
    // A stale level only delays or extends the stall by one cycle in every
    // region alike, and the selector waits for the slot in that cycle anyway.
    (* keep *) reg       slot_full_q;
    (* keep *) reg [1:0] slot_len_q;
    (* keep *) reg [1:0] fill_q;
    (* keep *) reg       rst_q;

    always @(posedge clk) begin
        slot_full_q <= slot_full_next;
        slot_len_q  <= slot_len_next;
        fill_q      <= fill_level;
        rst_q       <= rst;
    end

    assign stall = slot_full_q & (({1'b0, fill_q} + {1'b0, slot_len_q}) > 3'd2);
    assign run   = ~stall | rst_q;

endmodule
