include = "signoff/idetx_tee.limits.toml"
design = "eco/tee/design.json"

[files]
synth = "build/eco/tee/synth/idetx_synth.v"
def = "build/eco/tee/layout/idetx_tee.def"
gds = "build/eco/tee/layout/idetx_tee.gds"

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
