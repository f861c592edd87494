include = "signoff/qm_egress.limits.toml"
design = "designs/qm_egress.json"

[files]
synth = "build/qm_egress/synth/qm_egress.v"
def = "build/qm_egress/final.def"
gds = "build/qm_egress/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_egress/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_egress/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
