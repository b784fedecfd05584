include = "signoff/isq.limits.toml"
design = "design.json"
# the timing audit of each mode and corner took about an hour at 10,000 registers, past the default time-out
patience = 3

[files]
synth = "build/synth/synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/fakeram7_64x21.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives each reset directly; the resets stay static while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own domain; the assertion clears the synchronizer at once and reaches only registers that the reset clears and the outputs that it gates to 0, and the ring node takes the ring reset for its owned registers, source and request from a second synchronizer whose output changes only at edges of ring_clk, with the ready of its input port rising only once both have released (make reset-paths finds no path from either reset port to storage that it leaves uncleared)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.fresh_copy", "u_core_reset.second"]
reason = "toggles of the ring handshake and the core reset seen in the ring domain, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.source"]
to = ["u_ring.core_copy"]
reason = "the ring side loads the source word only while the handshake is idle, and the core captures it on the synchronized request toggle"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout netlist"
