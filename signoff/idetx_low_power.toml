include = "signoff/idetx_low_power.limits.toml"
design = "low_power/design.json"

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
reason = "release 2.1 is a new layout from its own synthesis, and its scan chains are stitched after the first global placement"

# Layout of release 2.1
[files]
synth = "build/low_power/synth/idetx_synth.v"
def = "build/low_power/flow/results/6_final.def"
gds = "build/low_power/flow/results/6_final.gds"

# Supply feed points: those of 1.0, where the top joins every release. Release 2.1
# has the grid of 2.0, and each point lies on one of its M7 straps
# (scripts/power_sources.py on the final DEF of 2.1).
[power]
sources.VDD = [["M7", 39.998, 20.000], ["M7", 79.996, 20.000], ["M7", 119.994, 20.000], ["M7", 159.992, 20.000], ["M7", 199.990, 20.000], ["M7", 39.998, 60.000], ["M7", 79.996, 60.000], ["M7", 119.994, 60.000], ["M7", 159.992, 60.000], ["M7", 199.990, 60.000], ["M7", 39.998, 100.000], ["M7", 79.996, 100.000], ["M7", 119.994, 100.000], ["M7", 159.992, 100.000], ["M7", 199.990, 100.000], ["M7", 39.998, 140.000], ["M7", 79.996, 140.000], ["M7", 39.998, 180.000], ["M7", 79.996, 180.000]]
sources.VSS = [["M7", 19.999, 40.000], ["M7", 59.997, 40.000], ["M7", 99.995, 40.000], ["M7", 139.993, 40.000], ["M7", 179.991, 40.000], ["M7", 19.999, 80.000], ["M7", 59.997, 80.000], ["M7", 99.995, 80.000], ["M7", 139.993, 80.000], ["M7", 179.991, 80.000], ["M7", 19.999, 120.000], ["M7", 59.997, 120.000], ["M7", 99.995, 120.000], ["M7", 19.999, 160.000], ["M7", 59.997, 160.000], ["M7", 99.995, 160.000], ["M7", 19.999, 200.000], ["M7", 59.997, 200.000], ["M7", 99.995, 200.000]]
