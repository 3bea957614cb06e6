include = "signoff/idetx_refused.limits.toml"
design = "eco/refused/design.json"

[files]
synth = "build/eco/refused/synth/idetx_synth.v"
def = "build/eco/refused/flow/results/6_final.def"
gds = "build/eco/refused/flow/results/6_final.gds"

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
reason = "scan chains are stitched after the first global placement, the 1.1 change enters each new register into a chain, and the 1.3 change enters its spare flop into the ring_clk chain; the unused spares are in no chain"

# Releases 1.1, 1.2 and 1.3 leave the grid as it is, so the feed points are those of the 1.0 layout
# Supply feed points on the M7 straps, 40 um apart for each rail and
# 20 um between the rails. Written by scripts/power_sources.py from
# build/flow/results/6_final.def; run make power-sources after the grid changes.
[power]
sources.VDD = [["M7", 39.998, 20.000], ["M7", 79.996, 20.000], ["M7", 119.994, 20.000], ["M7", 159.992, 20.000], ["M7", 199.990, 20.000], ["M7", 39.998, 60.000], ["M7", 79.996, 60.000], ["M7", 119.994, 60.000], ["M7", 159.992, 60.000], ["M7", 199.990, 60.000], ["M7", 39.998, 100.000], ["M7", 79.996, 100.000], ["M7", 119.994, 100.000], ["M7", 159.992, 100.000], ["M7", 199.990, 100.000], ["M7", 39.998, 140.000], ["M7", 79.996, 140.000], ["M7", 39.998, 180.000], ["M7", 79.996, 180.000]]
sources.VSS = [["M7", 19.999, 40.000], ["M7", 59.997, 40.000], ["M7", 99.995, 40.000], ["M7", 139.993, 40.000], ["M7", 179.991, 40.000], ["M7", 19.999, 80.000], ["M7", 59.997, 80.000], ["M7", 99.995, 80.000], ["M7", 139.993, 80.000], ["M7", 179.991, 80.000], ["M7", 19.999, 120.000], ["M7", 59.997, 120.000], ["M7", 99.995, 120.000], ["M7", 19.999, 160.000], ["M7", 59.997, 160.000], ["M7", 99.995, 160.000], ["M7", 19.999, 200.000], ["M7", 59.997, 200.000], ["M7", 99.995, 200.000]]
# End of the supply feed points

# The routed 1.2 layout is the start of release 1.3, and only its metal may change
[frozen]
start = "build/eco/spare/flow/results/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
# Used spares and the cells whose pins move. Written by eco/refused/frozen_except.py
# from the patch record; run make refused-except after the patch changes.
reason = "the used spares are connected into the change and the spare flop joins a ring_clk leaf; the rewired registers take their D from the change, and the scan neighbour takes its scan input from the spare flop"
except = [
    # nor gate driving eco_refused_status_read_set for u_ring.ring_out_data[4]$_DFF_P_/D
    "spare_r00c05_nor_1",
    # and gate driving eco_refused_refused for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_and_0",
    # ao gate driving eco_refused_data_4_next for u_ring.ring_out_data[4]$_DFF_P_/D
    "spare_r00c06_ao_0",
    # register u_ring.write_refused$_SDFFE_PP0P_, ahead of u_ring.queue_field[0][4]$_DFFE_PP_ in its chain for u_ring.ring_out_data[4]$_DFF_P_/D u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_flop_0",
    # inv gate driving eco_refused_data_4_n for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_inv_0",
    # inv gate driving eco_refused_data_0_n for u_ring.ring_out_data[0]$_DFF_P_/D
    "spare_r00c06_inv_1",
    # nand gate driving eco_refused_status_write_n for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_nand_0",
    # nand gate driving eco_refused_status_read_n for u_ring.ring_out_data[4]$_DFF_P_/D
    "spare_r00c06_nand_1",
    # nor gate driving eco_refused_clear for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_nor_0",
    # nor gate driving eco_refused_hold for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c06_nor_1",
    # and gate driving eco_refused_status_3 for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c07_and_0",
    # nand gate driving eco_refused_data_0_next for u_ring.ring_out_data[0]$_DFF_P_/D
    "spare_r00c07_nand_0",
    # nor gate driving eco_refused_write_refused_next for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c07_nor_0",
    # nor gate driving eco_refused_next_n for u_ring.write_refused$_SDFFE_PP0P_/D
    "spare_r00c07_nor_1",
    # SI moves to the output of spare_r00c06_flop_0
    "u_ring.queue_field[0][4]$_DFFE_PP_",
    # D moves to eco_refused_data_0_next
    "u_ring.ring_out_data[0]$_DFF_P_",
    # D moves to eco_refused_data_4_next
    "u_ring.ring_out_data[4]$_DFF_P_",
]
# End of the cells that release 1.3 reconnects

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch moves pins on 30 nets (14 of them new). In release 1.2 the router took up
# about two neighbours of each changed net again, so the plan is 30 x 3 nets.
[[goal]]
figure = "nets_rerouted"
max = 90

# The core keeps the 1.0 layout's worst setup slack at func SS, and hold at FF keeps
# the 1.0 figure
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0607

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0135

# The proof gives no verdict on the clear taken from data bit 3, so the gate-level bench must reject it
[[fault]]
name = "clear_from_data_bit_3"
build = "python3 tests/cases/gatesim_refused_bad/wrong_clear.py build/eco/refused/flow/results/6_final.def"
fails = "gatesim"
release = true
