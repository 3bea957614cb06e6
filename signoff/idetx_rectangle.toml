include = "signoff/idetx_rectangle.limits.toml"
design = "rectangle/design.json"

[platform]
lef = [
    "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[mode]]
name = "func"
sdc = ["constraints/idetx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idetx_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_0", "u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "the core reset pin enters its three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_0", "u_ring_reset.stage_1", "u_ring_reset.stage_2"]
modes = ["func"]
reason = "the ring reset pin enters its three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_2"]
reason = "the ring node watches the synchronized core reset through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake between the ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_op", "u_ring.held_stream", "u_ring.held_sub", "u_ring.held_data"]
reason = "command held stable from before the request rises until the acknowledge is seen; the core takes it when its synchronized request first reads high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.response_counter", "u_ring.response_status"]
reason = "snapshot held stable from before the acknowledge rises; the ring node takes it when its synchronized acknowledge first reads high"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "release 3.0 is a new layout from its own synthesis, and its scan chains are stitched after the first global placement"

# Layout of release 3.0
[files]
synth = "build/rectangle/synth/idetx_synth.v"
def = "build/rectangle/flow/results/6_final.def"
gds = "build/rectangle/flow/results/6_final.gds"

# Supply feed points on the M7 straps, 40 um apart for each rail, VDD from
# (10, 30) um and VSS from (30, 10) um. Written by scripts/power_sources.py from
# build/rectangle/flow/results/6_final.def; run make rectangle-power-sources after the grid changes.
[power]
sources.VDD = [["M7", 10.000, 30.000], ["M7", 50.000, 30.000], ["M7", 90.000, 30.000], ["M7", 130.000, 30.000], ["M7", 170.000, 30.000], ["M7", 10.000, 70.000], ["M7", 50.000, 70.000], ["M7", 90.000, 70.000], ["M7", 130.000, 70.000], ["M7", 170.000, 70.000], ["M7", 10.000, 110.000], ["M7", 50.000, 110.000], ["M7", 90.000, 110.000], ["M7", 130.000, 110.000], ["M7", 170.000, 110.000], ["M7", 10.000, 150.000], ["M7", 50.000, 150.000], ["M7", 90.000, 150.000], ["M7", 130.000, 150.000], ["M7", 170.000, 150.000]]
sources.VSS = [["M7", 30.000, 10.000], ["M7", 70.000, 10.000], ["M7", 110.000, 10.000], ["M7", 150.000, 10.000], ["M7", 30.000, 50.000], ["M7", 70.000, 50.000], ["M7", 110.000, 50.000], ["M7", 150.000, 50.000], ["M7", 30.000, 90.000], ["M7", 70.000, 90.000], ["M7", 110.000, 90.000], ["M7", 150.000, 90.000], ["M7", 30.000, 130.000], ["M7", 70.000, 130.000], ["M7", 110.000, 130.000], ["M7", 150.000, 130.000], ["M7", 30.000, 170.000], ["M7", 70.000, 170.000], ["M7", 110.000, 170.000], ["M7", 150.000, 170.000]]
# End of the supply feed points
