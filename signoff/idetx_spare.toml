include = "signoff/idetx_spare.limits.toml"
design = "eco/tee/design.json"

[files]
synth = "build/eco/tee/synth/idetx_synth.v"
def = "build/eco/spare/flow/results/6_final.def"
gds = "build/eco/spare/flow/results/6_final.gds"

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
reason = "scan chains are stitched after the first global placement, and the 1.1 change enters each new register into a chain; the 1.2 spares are in no chain"

# Releases 1.1 and 1.2 leave the grid as it is, so the feed points are those of the 1.0 layout
# Supply feed points on the M7 straps, 40 um apart for each rail and
# 20 um between the rails. Written by scripts/power_sources.py from
# build/flow/results/6_final.def; run make power-sources after the grid changes.
[power]
sources.VDD = [["M7", 39.998, 20.000], ["M7", 79.996, 20.000], ["M7", 119.994, 20.000], ["M7", 159.992, 20.000], ["M7", 199.990, 20.000], ["M7", 39.998, 60.000], ["M7", 79.996, 60.000], ["M7", 119.994, 60.000], ["M7", 159.992, 60.000], ["M7", 199.990, 60.000], ["M7", 39.998, 100.000], ["M7", 79.996, 100.000], ["M7", 119.994, 100.000], ["M7", 159.992, 100.000], ["M7", 199.990, 100.000], ["M7", 39.998, 140.000], ["M7", 79.996, 140.000], ["M7", 39.998, 180.000], ["M7", 79.996, 180.000]]
sources.VSS = [["M7", 19.999, 40.000], ["M7", 59.997, 40.000], ["M7", 99.995, 40.000], ["M7", 139.993, 40.000], ["M7", 179.991, 40.000], ["M7", 19.999, 80.000], ["M7", 59.997, 80.000], ["M7", 99.995, 80.000], ["M7", 139.993, 80.000], ["M7", 179.991, 80.000], ["M7", 19.999, 120.000], ["M7", 59.997, 120.000], ["M7", 99.995, 120.000], ["M7", 19.999, 160.000], ["M7", 59.997, 160.000], ["M7", 99.995, 160.000], ["M7", 19.999, 200.000], ["M7", 59.997, 200.000], ["M7", 99.995, 200.000]]
# End of the supply feed points

# The routed 1.1 layout is the start of release 1.2
[frozen]
start = "build/eco/tee/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
# Spares, tie cells and the cells that the recovery sizes or adds. Written by
# eco/spare/frozen_except.py from the stage record; run make spare-except after the stage changes.
reason = "spares and their tie cells are new and drive nothing; the recovery sizes only cells of the 1.1 change and moves the 1.1 taps of slow 1.0 nets behind new buffers"
except = [
    "spare_r00c00_*",
    "spare_r00c05_*",
    "spare_r00c06_*",
    "spare_r00c07_*",
    "spare_r01c00_*",
    "spare_r01c05_*",
    "spare_r01c06_*",
    "spare_r01c07_*",
    "spare_r02c00_*",
    "spare_r02c05_*",
    "spare_r02c06_*",
    "spare_r02c07_*",
    "spare_r03c00_*",
    "spare_r03c01_*",
    "spare_r03c02_*",
    "spare_r03c03_*",
    "spare_r03c04_*",
    "spare_r03c05_*",
    "spare_r03c06_*",
    "spare_r03c07_*",
    "spare_r04c00_*",
    "spare_r04c01_*",
    "spare_r04c02_*",
    "spare_r04c03_*",
    "spare_r05c00_*",
    "spare_r05c01_*",
    "spare_r05c02_*",
    "spare_r05c03_*",
    "spare_r06c00_*",
    "spare_r06c01_*",
    "spare_r06c02_*",
    "spare_r06c03_*",
    "spare_r07c00_*",
    "spare_r07c03_*",
    "recover_tap15741",
    "recover_tap15742",
    "recover_tap15743",
    "recover_tap15744",
    "recover_tap15745",
    "recover_tap15746",
    "recover_tap15747",
    "recover_tap15748",
    "recover_tap15749",
    "recover_tap15750",
    "recover_tap15751",
    "recover_tap15752",
    "recover_tap15753",
    "recover_tap15754",
    "recover_tap15755",
    "recover_tap15756",
    "recover_tap15757",
    "recover_tap15758",
    "recover_tap15759",
    "recover_tap15760",
    "recover_tap15761",
    "recover_tap15762",
    "recover_tap15763",
    "eco_tee_cell_102",
    "eco_tee_cell_106",
    "eco_tee_cell_110",
    "eco_tee_cell_112",
    "eco_tee_cell_114",
    "eco_tee_cell_116",
    "eco_tee_cell_118",
    "eco_tee_cell_122",
    "eco_tee_cell_124",
    "eco_tee_cell_126",
    "eco_tee_cell_128",
    "eco_tee_cell_130",
    "eco_tee_cell_132",
    "eco_tee_cell_136",
    "eco_tee_cell_138",
    "eco_tee_cell_152",
    "eco_tee_cell_422",
    "eco_tee_cell_54",
    "eco_tee_cell_58",
    "eco_tee_cell_62",
    "eco_tee_cell_64",
    "eco_tee_cell_66",
    "eco_tee_cell_76",
    "eco_tee_cell_78",
    "eco_tee_cell_80",
    "eco_tee_cell_82",
    "eco_tee_cell_86",
    "eco_tee_cell_88",
    "eco_tee_cell_90",
    "eco_tee_cell_92",
    "load_slew15740",
]
# End of the cells that release 1.2 changes

# Bounds on what the stage may touch, from the spare plan: 34 islands of 16 spares
# and a tie cell make 578 cells, and the recovery may add a buffer for each of about
# 50 taps that the 1.1 patch made on 1.0 nets.
[[goal]]
figure = "cells_added"
max = 630

# Spares are added beside the 1.1 layout, which loses no cell
[[goal]]
figure = "cells_removed"
max = 0

# Only the 224 logic cells of the 1.1 change may be sized, and only they may move
[[goal]]
figure = "cells_resized"
max = 224

[[goal]]
figure = "cells_moved"
max = 224

# The 34 tie nets, the nets of the sized cells and the moved taps come to about
# 150 nets; the router takes up about two neighbours of each again
[[goal]]
figure = "nets_rerouted"
max = 500

# Every path that the 1.1 change made or slowed is brought back to the 1.0 layout's
# worst setup slack at func SS, and hold at FF keeps the 1.1 figure
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0607

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0135
