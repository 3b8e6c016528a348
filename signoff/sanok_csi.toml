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
reason = "the flow swaps every flip-flop for a scan flip-flop after synthesis and stitches the chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the resets stay asynchronous in shift and keep their synchronizers"
