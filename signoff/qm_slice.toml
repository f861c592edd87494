include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice.json"

[files]
synth = "build/qm_slice/synth/qm_slice.v"
def = "build/qm_slice/final.def"
gds = "build/qm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice/shift.sdc"]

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
