include = "signoff/thika_qm.limits.toml"
design = "design.json"

[files]
synth = "build/thika_qm/synth/thika_qm.v"
def = "build/thika_qm/final.def"
gds = "build/thika_qm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thika_qm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thika_qm/shift.sdc"]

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
