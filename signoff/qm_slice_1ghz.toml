# Revision B0's slice at the 1 GHz speed grade, a new implementation on the 900 MHz outline.
# The design description (written by scripts/design_json.py) reads B0's patched RTL and bench in
# build/eco-bench/b0, which make eco-bench-copies builds; the layout is that of build/qm_slice_1ghz.
include = "signoff/qm_slice_1ghz.limits.toml"
design = "designs/qm_slice_1ghz.json"

[files]
synth = "build/qm_slice_1ghz/synth/qm_slice_1ghz.v"
def = "build/qm_slice_1ghz/final.def"
gds = "build/qm_slice_1ghz/final.gds"

# Partition port budgets: both ends of every partition port are registers, so the outside of a
# port is the far register's clock-to-output or setup and the top's wire, 40% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/qm_slice_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_slice_1ghz/shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the slice's own two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no slice register is wider than 16 bits, and the interface ignores the upper half of a write but for bit 31, which clears LOSSLESS_DROP"

# The speed grade keeps the 900 MHz footprint, so that it takes the same place in the chip.
[frozen]
start = "build/qm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz slice is a new implementation of revision B0 on the 900 MHz slice's outline, pins and supply pins, so that the top and the chip see the same abstract"
