# The egress engine at the 1 GHz speed grade, a new implementation on the 900 MHz outline. Its
# RTL is unchanged in revision B0; the design description (written by scripts/design_json.py)
# reads it and B0's bench around it in build/eco-bench/b0.
include = "signoff/qm_egress_1ghz.limits.toml"
design = "designs/qm_egress_1ghz.json"

[files]
synth = "build/qm_egress_1ghz/synth/qm_egress_1ghz.v"
def = "build/qm_egress_1ghz/final.def"
gds = "build/qm_egress_1ghz/final.gds"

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
sdc = ["constraints/qm_egress_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qm_egress_1ghz/shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "every egress register is read only; the engine takes the register bus of all partitions, write data included"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the engine's own two-flop synchronizer"

# The speed grade keeps the 900 MHz footprint, so that it takes the same place in the chip.
[frozen]
start = "build/qm_egress/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz egress engine is a new implementation on the 900 MHz engine's outline, pins and supply pins, so that the top and the chip see the same abstract"
