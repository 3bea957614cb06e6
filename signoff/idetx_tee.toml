include = "signoff/idetx_tee.limits.toml"
design = "eco/tee/design.json"

[files]
synth = "build/eco/tee/synth/idetx_synth.v"
def = "build/eco/tee/flow/results/6_final.def"
gds = "build/eco/tee/flow/results/6_final.gds"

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
reason = "scan chains are stitched after the first global placement, and the ECO enters each new register into a chain"

# The ECO leaves the grid as it is, so the feed points are those of the 1.0 layout
# Supply feed points on the M7 straps, 40 um apart for each rail and
# 20 um between the rails. Written by scripts/power_sources.py from
# build/flow/results/6_final.def; run make power-sources after the grid changes.
[power]
sources.VDD = [["M7", 39.998, 20.000], ["M7", 79.996, 20.000], ["M7", 119.994, 20.000], ["M7", 159.992, 20.000], ["M7", 199.990, 20.000], ["M7", 39.998, 60.000], ["M7", 79.996, 60.000], ["M7", 119.994, 60.000], ["M7", 159.992, 60.000], ["M7", 199.990, 60.000], ["M7", 39.998, 100.000], ["M7", 79.996, 100.000], ["M7", 119.994, 100.000], ["M7", 159.992, 100.000], ["M7", 199.990, 100.000], ["M7", 39.998, 140.000], ["M7", 79.996, 140.000], ["M7", 39.998, 180.000], ["M7", 79.996, 180.000]]
sources.VSS = [["M7", 19.999, 40.000], ["M7", 59.997, 40.000], ["M7", 99.995, 40.000], ["M7", 139.993, 40.000], ["M7", 179.991, 40.000], ["M7", 19.999, 80.000], ["M7", 59.997, 80.000], ["M7", 99.995, 80.000], ["M7", 139.993, 80.000], ["M7", 179.991, 80.000], ["M7", 19.999, 120.000], ["M7", 59.997, 120.000], ["M7", 99.995, 120.000], ["M7", 19.999, 160.000], ["M7", 59.997, 160.000], ["M7", 99.995, 160.000], ["M7", 19.999, 200.000], ["M7", 59.997, 200.000], ["M7", 99.995, 200.000]]
# End of the supply feed points

# The routed 1.0 layout is the start of the change
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Cells that the patch removes and the registers that it adds. Written by eco/frozen_except.py
# from the patch record; run make eco-except after the patch changes.
reason = "the removed cells drove only the cones that the patch replaces, and the new registers join the clock tree on the leaf nets of their scan neighbours"
except = [
    "remap10497",
    "remap10498",
    "remap10596",
    "remap10597",
    "u_framer._26375_",
    "u_framer._26377_",
    "u_framer._26380_",
    "u_framer._26381_",
    "u_framer._26382_",
    "u_framer._26399_",
    "u_framer._26400_",
    "u_framer._26527_",
    "u_framer._26528_",
    "u_framer._26529_",
    "u_framer._26530_",
    "u_framer._26537_",
    "u_framer._26541_",
    "u_framer._26542_",
    "u_framer._26885_",
    "u_framer._27393_",
    "u_framer._29181_",
    "u_framer._29182_",
    "u_framer._29186_",
    "u_framer._29187_",
    "u_framer._29602_",
    "u_framer._29603_",
    "u_framer._29605_",
    "u_framer._29606_",
    "u_framer._29613_",
    "u_framer._29614_",
    "u_framer._29615_",
    "u_framer._29986_",
    "u_framer._29987_",
    "u_framer._29994_",
    "u_framer._29995_",
    "u_framer._31646_",
    "u_framer._32793_",
    "u_framer._32794_",
    "u_framer._33192_",
    "u_ring._3361_",
    "u_ring._3362_",
    "u_ring._3366_",
    "u_ring._3413_",
    "u_ring._3557_",
    "u_ring._3558_",
    "u_ring._3559_",
    "u_ring._3560_",
    "u_ring._3565_",
    "u_ring._3566_",
    "u_ring._3567_",
    "u_ring._3569_",
    "u_ring._3570_",
    "u_ring._3933_",
    "u_ring._3934_",
    "u_ring._4165_",
    "u_ring._4367_",
    "u_ring._4368_",
    "u_ring._4369_",
    "u_arbiter.g_stream[0].active_tee_q$_SDFF_PP0_",
    "u_arbiter.g_stream[0].pending_tee_q$_DFF_P_",
    "u_arbiter.g_stream[1].active_tee_q$_SDFF_PP0_",
    "u_arbiter.g_stream[1].pending_tee_q$_DFF_P_",
    "u_arbiter.g_stream[2].active_tee_q$_SDFF_PP0_",
    "u_arbiter.g_stream[2].pending_tee_q$_DFF_P_",
    "u_arbiter.g_stream[3].active_tee_q$_SDFF_PP0_",
    "u_arbiter.g_stream[3].pending_tee_q$_DFF_P_",
    "u_arbiter.pick_tee$_DFF_P_",
    "u_framer.queued[0][252]$_DFFE_PP_",
    "u_framer.queued[1][252]$_DFFE_PP_",
    "u_ring.queue_field[0][17]$_DFFE_PP_",
    "u_ring.queue_field[1][17]$_DFFE_PP_",
    "u_ring.queue_field[2][17]$_DFFE_PP_",
    "u_ring.queue_field[3][17]$_DFFE_PP_",
    "u_ring.queue_field[4][17]$_DFFE_PP_",
    "u_ring.queue_field[5][17]$_DFFE_PP_",
    "u_ring.queue_field[6][17]$_DFFE_PP_",
    "u_ring.queue_field[7][17]$_DFFE_PP_",
    "u_ring.stream_config[0][17]$_SDFFE_PP0P_",
    "u_ring.stream_config[1][17]$_SDFFE_PP0P_",
    "u_ring.stream_config[2][17]$_SDFFE_PP0P_",
    "u_ring.stream_config[3][17]$_SDFFE_PP0P_",
]
# End of the cells that the patch changes

# Bounds on what the ECO may touch, from the size of the patch. The patch adds 23
# registers and rewires 9, and the cones of these come to about 190 cells where
# they are taken back to the nearest layout net of equal function; 250 leaves room
# for buffers that a repair of the new nets may need.
[[goal]]
figure = "cells_added"
max = 250

# Only the old cones of the rewired registers go, about 60 cells
[[goal]]
figure = "cells_removed"
max = 60

# The change is made beside the frozen design: no start cell is resized or moved
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# About 300 nets change pins; the router takes up the nets around them again too,
# about two more for each
[[goal]]
figure = "nets_rerouted"
max = 1000
