# Revision B0 of the slice. The design description reads the patched RTL and bench in
# build/eco-bench/b0, which make eco-bench-copies (eco/bench.mk) builds; the layout files come
# from the ECO build in build/qm_slice_b0.
include = "signoff/qm_slice.limits.toml"
design = "designs/qm_slice_b0.json"

[files]
synth = "build/qm_slice_b0/synth/qm_slice.v"
def = "build/qm_slice_b0/final.def"
gds = "build/qm_slice_b0/final.gds"

# Partition port budgets: both ends of every partition port are registers, so the outside of a
# port is the far register's clock-to-output or setup and the top's wire, 40% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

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

# Revision B0 is ECO 1 and then ECO 2 on the routed A0 slice as signed off.
[frozen]
start = "build/qm_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_counter_loop_flop_*", "spare_register_read_flop_*", "u_arrival.u_registers.lossless_drop*", "u_arrival.u_registers.request_data[31]*"]
reason = "ECO 2's eight new registers are A0's spare scan flops, left in place and in their chains and renamed to the registers that they become, so the sign-off sees the spare names removed and the register names added. The flag and its port-priority stay on their free-running leaves by the counter loop; request_data[31] moves to the leaf of the write data capture gate, whose other registers it joins."

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
