include = "signoff/sanok_csi.limits.toml"
design = "design.json"

[files]
synth = "build/sanok_csi/results/asap7/sanok_csi/base/1_2_yosys.v"
odb = "build/sanok_csi/results/asap7/sanok_csi/base/6_final.odb"
gds = "build/sanok_csi/results/asap7/sanok_csi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sanok_csi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sanok_csi_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after synthesis and stitches the chains once the clock tree is built"

[[retimed]]
registers = ["u_extract.g_gold[0].seed[0]", "u_extract.g_gold[1].seed[0]", "u_extract.g_gold[2].seed[0]", "u_extract.g_gold[3].seed[0]", "u_ring.main_op[1]"]
reason = "synthesis replaced each by the constant 1: the seed's lowest bit is the identity's fixed 1, and both operation codes that the ring node loads have their upper bit set"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ring_clk and back"

[[allow]]
what = "unread_input"
names = ["elem_tuser[8]", "elem_tuser[9]", "elem_tuser[10]", "elem_tuser[11]", "elem_tuser[12]", "elem_tuser[13]", "elem_tuser[14]"]
reason = "the upper frame-number bits: every period and offset repeats within eight frames, so only the frame number modulo 8 is read"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift both resets stay asynchronous to the tester clock on the two clock pins, and each still enters through its own two-flop reset synchronizer; rst_n into u_rst_sync, ring_rst_n into u_ring_rst_sync and u_ring_rst_to_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.reset_flag", "u_ring.flag_ack", "u_ring.req"]
reason = "the ring handshake: request and reset flag into clk, acknowledge and flag acknowledge into ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.we", "u_ring.wdata", "u_ring.main_addr"]
reason = "held by the ring node while its request is up, and taken by the register bank only when it starts an access on the synchronized request. The bank ends every access once the request falls, a ring reset included, so each access runs on the values of its own request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "held by the register bank while its acknowledge is up, and sampled by the ring node only after the synchronized acknowledge. A window read cut by a ring reset raises no acknowledge, and any other access cut by it raises its acknowledge before the ring node can start a new request, because the reset lasts at least eight clk cycles. The ring node waits that acknowledge out and never takes it for the new access"
