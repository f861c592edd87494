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

[[macro]]
name = "qm_slice"
lef = "build/qm_slice/views/qm_slice.lef"
gds = "build/qm_slice/final.gds"
lib = { slow = "build/qm_slice/views/qm_slice.SS.lib", typical = "build/qm_slice/views/qm_slice.TT.lib", fast = "build/qm_slice/views/qm_slice.FF.lib" }

[[macro]]
name = "qm_egress"
lef = "build/qm_egress/views/qm_egress.lef"
gds = "build/qm_egress/final.gds"
lib = { slow = "build/qm_egress/views/qm_egress.SS.lib", typical = "build/qm_egress/views/qm_egress.TT.lib", fast = "build/qm_egress/views/qm_egress.FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
