# Revision B0's top at the 1 GHz speed grade: a new implementation of the top's own logic on the
# 900 MHz die, with the speed grade's partitions. The design description is written by
# scripts/design_json.py and reads B0's patched RTL and bench in build/eco-bench/b0.
include = "signoff/thika_qm_1ghz.limits.toml"
design = "designs/thika_qm_1ghz.json"

[files]
synth = "build/thika_qm_1ghz/synth/thika_qm_1ghz.v"
def = "build/thika_qm_1ghz/final.def"
gds = "build/thika_qm_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thika_qm_1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thika_qm_1ghz/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# The partitions are the speed grade's. The levels check reads each partition's whole run from
# its own out folder.
[[macro]]
name = "qm_slice"
lef = "build/qm_slice_1ghz/views/qm_slice_1ghz.lef"
gds = "build/qm_slice_1ghz/final.gds"
lib = { slow = "build/qm_slice_1ghz/views/qm_slice_1ghz.SS.lib", typical = "build/qm_slice_1ghz/views/qm_slice_1ghz.TT.lib", fast = "build/qm_slice_1ghz/views/qm_slice_1ghz.FF.lib" }
report = "build/signoff/qm_slice_1ghz/report.json"

[[macro]]
name = "qm_egress"
lef = "build/qm_egress_1ghz/views/qm_egress_1ghz.lef"
gds = "build/qm_egress_1ghz/final.gds"
lib = { slow = "build/qm_egress_1ghz/views/qm_egress_1ghz.SS.lib", typical = "build/qm_egress_1ghz/views/qm_egress_1ghz.TT.lib", fast = "build/qm_egress_1ghz/views/qm_egress_1ghz.FF.lib" }
report = "build/signoff/qm_egress_1ghz/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_handshake.core_request", "u_reg_bus.core_done"]
reason = "register handshake: the request level enters clk and the done level returns to reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pin_register.write", "u_pin_register.addr", "u_pin_register.wdata"]
to = ["u_reg_bus.cfg_write", "u_reg_bus.cfg_addr", "u_reg_bus.target", "u_reg_bus.cfg_wdata"]
reason = "held in the reg_clk pin registers while the request is raised, and captured in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.read_data"]
to = ["u_pin_register.pin_rdata"]
reason = "held in clk while done is raised, and loaded into the reg_clk pin registers only once the synchronized done is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the top's own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "reg_rst_n is asserted asynchronously and released through the register side's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n", "u_egress.rst_n"]
modes = ["func"]
reason = "every partition takes the raw rst_n into a two-flop synchronizer of its own, which the partition's own sign-off checks"

# Supply bumps: feed points on the M9 mesh under each 12 um pad, as scripts/bumps.py writes them
# from the routed DEF (pads at 32.4 um per rail)
[power]
# Each partition counts with the power of its own whole run on the GDS that the top merges.
# VDD: 124 bumps of 12 um at a pitch of 32.4 um, one a line
sources.VDD = [
  ["M9", 8.680, 1.071], ["M9", 8.680, 4.071], ["M9", 8.680, 7.071], ["M9", 8.680, 10.071], ["M9", 8.680, 13.071],
  ["M9", 8.680, 33.471], ["M9", 8.680, 36.471], ["M9", 8.680, 39.471], ["M9", 8.680, 42.471], ["M9", 8.680, 45.471],
  ["M9", 8.680, 65.871], ["M9", 8.680, 68.871], ["M9", 8.680, 71.871], ["M9", 8.680, 74.871], ["M9", 8.680, 77.871],
  ["M9", 8.680, 98.271], ["M9", 8.680, 101.271], ["M9", 8.680, 104.271], ["M9", 8.680, 107.271], ["M9", 8.680, 110.271],
  ["M9", 8.680, 130.671], ["M9", 8.680, 133.671], ["M9", 8.680, 136.671], ["M9", 8.680, 139.671], ["M9", 8.680, 142.671],
  ["M9", 8.680, 163.071], ["M9", 8.680, 166.071], ["M9", 8.680, 169.071], ["M9", 8.680, 172.071], ["M9", 8.680, 175.071],
  ["M9", 8.680, 195.471], ["M9", 8.680, 198.471], ["M9", 8.680, 201.471], ["M9", 8.680, 204.471], ["M9", 8.680, 207.471],
  ["M9", 8.680, 227.871], ["M9", 8.680, 230.871], ["M9", 8.680, 233.871], ["M9", 8.680, 236.871], ["M9", 8.680, 239.871],
  ["M9", 8.680, 260.271], ["M9", 8.680, 263.271], ["M9", 8.680, 266.271], ["M9", 8.680, 269.271], ["M9", 8.680, 272.271],
  ["M9", 8.680, 292.671], ["M9", 8.680, 295.671], ["M9", 8.680, 298.671], ["M9", 8.680, 301.671], ["M9", 8.680, 304.671],
  ["M9", 8.680, 325.071], ["M9", 8.680, 328.071], ["M9", 8.680, 331.071], ["M9", 8.680, 334.071], ["M9", 8.680, 337.071],
  ["M9", 8.680, 357.471], ["M9", 8.680, 360.471], ["M9", 8.680, 363.471], ["M9", 8.680, 366.471], ["M9", 8.680, 369.471],
  ["M9", 8.680, 389.871], ["M9", 8.680, 392.871], ["M9", 8.680, 395.871], ["M9", 8.680, 398.871], ["M9", 8.680, 401.871],
  ["M9", 8.680, 422.271], ["M9", 8.680, 425.271], ["M9", 8.680, 428.271], ["M9", 8.680, 431.271], ["M9", 8.680, 434.271],
  ["M9", 37.480, 1.071], ["M9", 37.480, 4.071], ["M9", 37.480, 7.071], ["M9", 37.480, 10.071], ["M9", 37.480, 13.071],
  ["M9", 37.480, 33.471], ["M9", 37.480, 36.471], ["M9", 37.480, 39.471], ["M9", 37.480, 42.471], ["M9", 37.480, 45.471],
  ["M9", 37.480, 65.871], ["M9", 37.480, 68.871], ["M9", 37.480, 71.871], ["M9", 37.480, 74.871], ["M9", 37.480, 77.871],
  ["M9", 37.480, 98.271], ["M9", 37.480, 101.271], ["M9", 37.480, 104.271], ["M9", 37.480, 107.271], ["M9", 37.480, 110.271],
  ["M9", 37.480, 130.671], ["M9", 37.480, 133.671], ["M9", 37.480, 136.671], ["M9", 37.480, 139.671], ["M9", 37.480, 142.671],
  ["M9", 37.480, 163.071], ["M9", 37.480, 166.071], ["M9", 37.480, 169.071], ["M9", 37.480, 172.071], ["M9", 37.480, 175.071],
  ["M9", 37.480, 195.471], ["M9", 37.480, 198.471], ["M9", 37.480, 201.471], ["M9", 37.480, 204.471], ["M9", 37.480, 207.471],
  ["M9", 37.480, 227.871], ["M9", 37.480, 230.871], ["M9", 37.480, 233.871], ["M9", 37.480, 236.871], ["M9", 37.480, 239.871],
  ["M9", 37.480, 260.271], ["M9", 37.480, 263.271], ["M9", 37.480, 266.271], ["M9", 37.480, 269.271], ["M9", 37.480, 272.271],
  ["M9", 37.480, 292.671], ["M9", 37.480, 295.671], ["M9", 37.480, 298.671], ["M9", 37.480, 301.671], ["M9", 37.480, 304.671],
  ["M9", 37.480, 325.071], ["M9", 37.480, 328.071], ["M9", 37.480, 331.071], ["M9", 37.480, 334.071], ["M9", 37.480, 337.071],
  ["M9", 37.480, 357.471], ["M9", 37.480, 360.471], ["M9", 37.480, 363.471], ["M9", 37.480, 366.471], ["M9", 37.480, 369.471],
  ["M9", 37.480, 389.871], ["M9", 37.480, 392.871], ["M9", 37.480, 395.871], ["M9", 37.480, 398.871], ["M9", 37.480, 401.871],
  ["M9", 37.480, 422.271], ["M9", 37.480, 425.271], ["M9", 37.480, 428.271], ["M9", 37.480, 431.271], ["M9", 37.480, 434.271],
  ["M9", 66.280, 1.071], ["M9", 66.280, 4.071], ["M9", 66.280, 7.071], ["M9", 66.280, 10.071], ["M9", 66.280, 13.071],
  ["M9", 66.280, 33.471], ["M9", 66.280, 36.471], ["M9", 66.280, 39.471], ["M9", 66.280, 42.471], ["M9", 66.280, 45.471],
  ["M9", 66.280, 65.871], ["M9", 66.280, 68.871], ["M9", 66.280, 71.871], ["M9", 66.280, 74.871], ["M9", 66.280, 77.871],
  ["M9", 66.280, 98.271], ["M9", 66.280, 101.271], ["M9", 66.280, 104.271], ["M9", 66.280, 107.271], ["M9", 66.280, 110.271],
  ["M9", 66.280, 130.671], ["M9", 66.280, 133.671], ["M9", 66.280, 136.671], ["M9", 66.280, 139.671], ["M9", 66.280, 142.671],
  ["M9", 66.280, 163.071], ["M9", 66.280, 166.071], ["M9", 66.280, 169.071], ["M9", 66.280, 172.071], ["M9", 66.280, 175.071],
  ["M9", 66.280, 195.471], ["M9", 66.280, 198.471], ["M9", 66.280, 201.471], ["M9", 66.280, 204.471], ["M9", 66.280, 207.471],
  ["M9", 66.280, 227.871], ["M9", 66.280, 230.871], ["M9", 66.280, 233.871], ["M9", 66.280, 236.871], ["M9", 66.280, 239.871],
  ["M9", 66.280, 260.271], ["M9", 66.280, 263.271], ["M9", 66.280, 266.271], ["M9", 66.280, 269.271], ["M9", 66.280, 272.271],
  ["M9", 66.280, 292.671], ["M9", 66.280, 295.671], ["M9", 66.280, 298.671], ["M9", 66.280, 301.671], ["M9", 66.280, 304.671],
  ["M9", 66.280, 325.071], ["M9", 66.280, 328.071], ["M9", 66.280, 331.071], ["M9", 66.280, 334.071], ["M9", 66.280, 337.071],
  ["M9", 66.280, 357.471], ["M9", 66.280, 360.471], ["M9", 66.280, 363.471], ["M9", 66.280, 366.471], ["M9", 66.280, 369.471],
  ["M9", 66.280, 389.871], ["M9", 66.280, 392.871], ["M9", 66.280, 395.871], ["M9", 66.280, 398.871], ["M9", 66.280, 401.871],
  ["M9", 66.280, 422.271], ["M9", 66.280, 425.271], ["M9", 66.280, 428.271], ["M9", 66.280, 431.271], ["M9", 66.280, 434.271],
  ["M9", 102.280, 1.071], ["M9", 102.280, 4.071], ["M9", 102.280, 7.071], ["M9", 102.280, 10.071], ["M9", 102.280, 13.071],
  ["M9", 102.280, 33.471], ["M9", 102.280, 36.471], ["M9", 102.280, 39.471], ["M9", 102.280, 42.471], ["M9", 102.280, 45.471],
  ["M9", 102.280, 65.871], ["M9", 102.280, 68.871], ["M9", 102.280, 71.871], ["M9", 102.280, 74.871], ["M9", 102.280, 77.871],
  ["M9", 102.280, 98.271], ["M9", 102.280, 101.271], ["M9", 102.280, 104.271], ["M9", 102.280, 107.271], ["M9", 102.280, 110.271],
  ["M9", 102.280, 130.671], ["M9", 102.280, 133.671], ["M9", 102.280, 136.671], ["M9", 102.280, 139.671], ["M9", 102.280, 142.671],
  ["M9", 102.280, 163.071], ["M9", 102.280, 166.071], ["M9", 102.280, 169.071], ["M9", 102.280, 172.071], ["M9", 102.280, 175.071],
  ["M9", 102.280, 195.471], ["M9", 102.280, 198.471], ["M9", 102.280, 201.471], ["M9", 102.280, 204.471], ["M9", 102.280, 207.471],
  ["M9", 102.280, 227.871], ["M9", 102.280, 230.871], ["M9", 102.280, 233.871], ["M9", 102.280, 236.871], ["M9", 102.280, 239.871],
  ["M9", 102.280, 260.271], ["M9", 102.280, 263.271], ["M9", 102.280, 266.271], ["M9", 102.280, 269.271], ["M9", 102.280, 272.271],
  ["M9", 102.280, 292.671], ["M9", 102.280, 295.671], ["M9", 102.280, 298.671], ["M9", 102.280, 301.671], ["M9", 102.280, 304.671],
  ["M9", 102.280, 325.071], ["M9", 102.280, 328.071], ["M9", 102.280, 331.071], ["M9", 102.280, 334.071], ["M9", 102.280, 337.071],
  ["M9", 102.280, 357.471], ["M9", 102.280, 360.471], ["M9", 102.280, 363.471], ["M9", 102.280, 366.471], ["M9", 102.280, 369.471],
  ["M9", 102.280, 389.871], ["M9", 102.280, 392.871], ["M9", 102.280, 395.871], ["M9", 102.280, 398.871], ["M9", 102.280, 401.871],
  ["M9", 102.280, 422.271], ["M9", 102.280, 425.271], ["M9", 102.280, 428.271], ["M9", 102.280, 431.271], ["M9", 102.280, 434.271],
  ["M9", 138.280, 1.071], ["M9", 138.280, 4.071], ["M9", 138.280, 7.071], ["M9", 138.280, 10.071], ["M9", 138.280, 13.071],
  ["M9", 138.280, 33.471], ["M9", 138.280, 36.471], ["M9", 138.280, 39.471], ["M9", 138.280, 42.471], ["M9", 138.280, 45.471],
  ["M9", 138.280, 65.871], ["M9", 138.280, 68.871], ["M9", 138.280, 71.871], ["M9", 138.280, 74.871], ["M9", 138.280, 77.871],
  ["M9", 138.280, 98.271], ["M9", 138.280, 101.271], ["M9", 138.280, 104.271], ["M9", 138.280, 107.271], ["M9", 138.280, 110.271],
  ["M9", 138.280, 130.671], ["M9", 138.280, 133.671], ["M9", 138.280, 136.671], ["M9", 138.280, 139.671], ["M9", 138.280, 142.671],
  ["M9", 138.280, 163.071], ["M9", 138.280, 166.071], ["M9", 138.280, 169.071], ["M9", 138.280, 172.071], ["M9", 138.280, 175.071],
  ["M9", 138.280, 195.471], ["M9", 138.280, 198.471], ["M9", 138.280, 201.471], ["M9", 138.280, 204.471], ["M9", 138.280, 207.471],
  ["M9", 138.280, 227.871], ["M9", 138.280, 230.871], ["M9", 138.280, 233.871], ["M9", 138.280, 236.871], ["M9", 138.280, 239.871],
  ["M9", 138.280, 260.271], ["M9", 138.280, 263.271], ["M9", 138.280, 266.271], ["M9", 138.280, 269.271], ["M9", 138.280, 272.271],
  ["M9", 138.280, 292.671], ["M9", 138.280, 295.671], ["M9", 138.280, 298.671], ["M9", 138.280, 301.671], ["M9", 138.280, 304.671],
  ["M9", 138.280, 325.071], ["M9", 138.280, 328.071], ["M9", 138.280, 331.071], ["M9", 138.280, 334.071], ["M9", 138.280, 337.071],
  ["M9", 138.280, 357.471], ["M9", 138.280, 360.471], ["M9", 138.280, 363.471], ["M9", 138.280, 366.471], ["M9", 138.280, 369.471],
  ["M9", 138.280, 389.871], ["M9", 138.280, 392.871], ["M9", 138.280, 395.871], ["M9", 138.280, 398.871], ["M9", 138.280, 401.871],
  ["M9", 138.280, 422.271], ["M9", 138.280, 425.271], ["M9", 138.280, 428.271], ["M9", 138.280, 431.271], ["M9", 138.280, 434.271],
  ["M9", 167.080, 1.071], ["M9", 167.080, 4.071], ["M9", 167.080, 7.071], ["M9", 167.080, 10.071], ["M9", 167.080, 13.071],
  ["M9", 167.080, 33.471], ["M9", 167.080, 36.471], ["M9", 167.080, 39.471], ["M9", 167.080, 42.471], ["M9", 167.080, 45.471],
  ["M9", 167.080, 65.871], ["M9", 167.080, 68.871], ["M9", 167.080, 71.871], ["M9", 167.080, 74.871], ["M9", 167.080, 77.871],
  ["M9", 167.080, 98.271], ["M9", 167.080, 101.271], ["M9", 167.080, 104.271], ["M9", 167.080, 107.271], ["M9", 167.080, 110.271],
  ["M9", 167.080, 130.671], ["M9", 167.080, 133.671], ["M9", 167.080, 136.671], ["M9", 167.080, 139.671], ["M9", 167.080, 142.671],
  ["M9", 167.080, 163.071], ["M9", 167.080, 166.071], ["M9", 167.080, 169.071], ["M9", 167.080, 172.071], ["M9", 167.080, 175.071],
  ["M9", 167.080, 195.471], ["M9", 167.080, 198.471], ["M9", 167.080, 201.471], ["M9", 167.080, 204.471], ["M9", 167.080, 207.471],
  ["M9", 167.080, 227.871], ["M9", 167.080, 230.871], ["M9", 167.080, 233.871], ["M9", 167.080, 236.871], ["M9", 167.080, 239.871],
  ["M9", 167.080, 260.271], ["M9", 167.080, 263.271], ["M9", 167.080, 266.271], ["M9", 167.080, 269.271], ["M9", 167.080, 272.271],
  ["M9", 167.080, 292.671], ["M9", 167.080, 295.671], ["M9", 167.080, 298.671], ["M9", 167.080, 301.671], ["M9", 167.080, 304.671],
  ["M9", 167.080, 325.071], ["M9", 167.080, 328.071], ["M9", 167.080, 331.071], ["M9", 167.080, 334.071], ["M9", 167.080, 337.071],
  ["M9", 167.080, 357.471], ["M9", 167.080, 360.471], ["M9", 167.080, 363.471], ["M9", 167.080, 366.471], ["M9", 167.080, 369.471],
  ["M9", 167.080, 389.871], ["M9", 167.080, 392.871], ["M9", 167.080, 395.871], ["M9", 167.080, 398.871], ["M9", 167.080, 401.871],
  ["M9", 167.080, 422.271], ["M9", 167.080, 425.271], ["M9", 167.080, 428.271], ["M9", 167.080, 431.271], ["M9", 167.080, 434.271],
  ["M9", 203.080, 1.071], ["M9", 203.080, 4.071], ["M9", 203.080, 7.071], ["M9", 203.080, 10.071], ["M9", 203.080, 13.071],
  ["M9", 203.080, 33.471], ["M9", 203.080, 36.471], ["M9", 203.080, 39.471], ["M9", 203.080, 42.471], ["M9", 203.080, 45.471],
  ["M9", 203.080, 65.871], ["M9", 203.080, 68.871], ["M9", 203.080, 71.871], ["M9", 203.080, 74.871], ["M9", 203.080, 77.871],
  ["M9", 203.080, 98.271], ["M9", 203.080, 101.271], ["M9", 203.080, 104.271], ["M9", 203.080, 107.271], ["M9", 203.080, 110.271],
  ["M9", 203.080, 130.671], ["M9", 203.080, 133.671], ["M9", 203.080, 136.671], ["M9", 203.080, 139.671], ["M9", 203.080, 142.671],
  ["M9", 203.080, 163.071], ["M9", 203.080, 166.071], ["M9", 203.080, 169.071], ["M9", 203.080, 172.071], ["M9", 203.080, 175.071],
  ["M9", 203.080, 195.471], ["M9", 203.080, 198.471], ["M9", 203.080, 201.471], ["M9", 203.080, 204.471], ["M9", 203.080, 207.471],
  ["M9", 203.080, 227.871], ["M9", 203.080, 230.871], ["M9", 203.080, 233.871], ["M9", 203.080, 236.871], ["M9", 203.080, 239.871],
  ["M9", 231.880, 1.071], ["M9", 231.880, 4.071], ["M9", 231.880, 7.071], ["M9", 231.880, 10.071], ["M9", 231.880, 13.071],
  ["M9", 231.880, 33.471], ["M9", 231.880, 36.471], ["M9", 231.880, 39.471], ["M9", 231.880, 42.471], ["M9", 231.880, 45.471],
  ["M9", 231.880, 65.871], ["M9", 231.880, 68.871], ["M9", 231.880, 71.871], ["M9", 231.880, 74.871], ["M9", 231.880, 77.871],
  ["M9", 231.880, 98.271], ["M9", 231.880, 101.271], ["M9", 231.880, 104.271], ["M9", 231.880, 107.271], ["M9", 231.880, 110.271],
  ["M9", 231.880, 130.671], ["M9", 231.880, 133.671], ["M9", 231.880, 136.671], ["M9", 231.880, 139.671], ["M9", 231.880, 142.671],
  ["M9", 231.880, 163.071], ["M9", 231.880, 166.071], ["M9", 231.880, 169.071], ["M9", 231.880, 172.071], ["M9", 231.880, 175.071],
  ["M9", 231.880, 195.471], ["M9", 231.880, 198.471], ["M9", 231.880, 201.471], ["M9", 231.880, 204.471], ["M9", 231.880, 207.471],
  ["M9", 231.880, 227.871], ["M9", 231.880, 230.871], ["M9", 231.880, 233.871], ["M9", 231.880, 236.871], ["M9", 231.880, 239.871],
  ["M9", 267.880, 1.071], ["M9", 267.880, 4.071], ["M9", 267.880, 7.071], ["M9", 267.880, 10.071], ["M9", 267.880, 13.071],
  ["M9", 267.880, 33.471], ["M9", 267.880, 36.471], ["M9", 267.880, 39.471], ["M9", 267.880, 42.471], ["M9", 267.880, 45.471],
  ["M9", 267.880, 65.871], ["M9", 267.880, 68.871], ["M9", 267.880, 71.871], ["M9", 267.880, 74.871], ["M9", 267.880, 77.871],
  ["M9", 267.880, 98.271], ["M9", 267.880, 101.271], ["M9", 267.880, 104.271], ["M9", 267.880, 107.271], ["M9", 267.880, 110.271],
  ["M9", 267.880, 130.671], ["M9", 267.880, 133.671], ["M9", 267.880, 136.671], ["M9", 267.880, 139.671], ["M9", 267.880, 142.671],
  ["M9", 267.880, 163.071], ["M9", 267.880, 166.071], ["M9", 267.880, 169.071], ["M9", 267.880, 172.071], ["M9", 267.880, 175.071],
  ["M9", 267.880, 195.471], ["M9", 267.880, 198.471], ["M9", 267.880, 201.471], ["M9", 267.880, 204.471], ["M9", 267.880, 207.471],
  ["M9", 267.880, 227.871], ["M9", 267.880, 230.871], ["M9", 267.880, 233.871], ["M9", 267.880, 236.871], ["M9", 267.880, 239.871],
  ["M9", 296.680, 1.071], ["M9", 296.680, 4.071], ["M9", 296.680, 7.071], ["M9", 296.680, 10.071], ["M9", 296.680, 13.071],
  ["M9", 296.680, 33.471], ["M9", 296.680, 36.471], ["M9", 296.680, 39.471], ["M9", 296.680, 42.471], ["M9", 296.680, 45.471],
  ["M9", 296.680, 65.871], ["M9", 296.680, 68.871], ["M9", 296.680, 71.871], ["M9", 296.680, 74.871], ["M9", 296.680, 77.871],
  ["M9", 296.680, 98.271], ["M9", 296.680, 101.271], ["M9", 296.680, 104.271], ["M9", 296.680, 107.271], ["M9", 296.680, 110.271],
  ["M9", 296.680, 130.671], ["M9", 296.680, 133.671], ["M9", 296.680, 136.671], ["M9", 296.680, 139.671], ["M9", 296.680, 142.671],
  ["M9", 296.680, 163.071], ["M9", 296.680, 166.071], ["M9", 296.680, 169.071], ["M9", 296.680, 172.071], ["M9", 296.680, 175.071],
  ["M9", 296.680, 195.471], ["M9", 296.680, 198.471], ["M9", 296.680, 201.471], ["M9", 296.680, 204.471], ["M9", 296.680, 207.471],
  ["M9", 296.680, 227.871], ["M9", 296.680, 230.871], ["M9", 296.680, 233.871], ["M9", 296.680, 236.871], ["M9", 296.680, 239.871],
  ["M9", 325.480, 1.071], ["M9", 325.480, 4.071], ["M9", 325.480, 7.071], ["M9", 325.480, 10.071], ["M9", 325.480, 13.071],
  ["M9", 325.480, 33.471], ["M9", 325.480, 36.471], ["M9", 325.480, 39.471], ["M9", 325.480, 42.471], ["M9", 325.480, 45.471],
  ["M9", 325.480, 65.871], ["M9", 325.480, 68.871], ["M9", 325.480, 71.871], ["M9", 325.480, 74.871], ["M9", 325.480, 77.871],
  ["M9", 325.480, 98.271], ["M9", 325.480, 101.271], ["M9", 325.480, 104.271], ["M9", 325.480, 107.271], ["M9", 325.480, 110.271],
  ["M9", 325.480, 130.671], ["M9", 325.480, 133.671], ["M9", 325.480, 136.671], ["M9", 325.480, 139.671], ["M9", 325.480, 142.671],
  ["M9", 325.480, 163.071], ["M9", 325.480, 166.071], ["M9", 325.480, 169.071], ["M9", 325.480, 172.071], ["M9", 325.480, 175.071],
  ["M9", 325.480, 195.471], ["M9", 325.480, 198.471], ["M9", 325.480, 201.471], ["M9", 325.480, 204.471], ["M9", 325.480, 207.471],
  ["M9", 325.480, 227.871], ["M9", 325.480, 230.871], ["M9", 325.480, 233.871], ["M9", 325.480, 236.871], ["M9", 325.480, 239.871],
]
# VSS: 112 bumps of 12 um at a pitch of 32.4 um, one a line
sources.VSS = [
  ["M9", 19.480, 17.271], ["M9", 19.480, 20.271], ["M9", 19.480, 23.271], ["M9", 19.480, 26.271], ["M9", 19.480, 29.271],
  ["M9", 19.480, 49.671], ["M9", 19.480, 52.671], ["M9", 19.480, 55.671], ["M9", 19.480, 58.671], ["M9", 19.480, 61.671],
  ["M9", 19.480, 82.071], ["M9", 19.480, 85.071], ["M9", 19.480, 88.071], ["M9", 19.480, 91.071], ["M9", 19.480, 94.071],
  ["M9", 19.480, 114.471], ["M9", 19.480, 117.471], ["M9", 19.480, 120.471], ["M9", 19.480, 123.471], ["M9", 19.480, 126.471],
  ["M9", 19.480, 146.871], ["M9", 19.480, 149.871], ["M9", 19.480, 152.871], ["M9", 19.480, 155.871], ["M9", 19.480, 158.871],
  ["M9", 19.480, 179.271], ["M9", 19.480, 182.271], ["M9", 19.480, 185.271], ["M9", 19.480, 188.271], ["M9", 19.480, 191.271],
  ["M9", 19.480, 211.671], ["M9", 19.480, 214.671], ["M9", 19.480, 217.671], ["M9", 19.480, 220.671], ["M9", 19.480, 223.671],
  ["M9", 19.480, 244.071], ["M9", 19.480, 247.071], ["M9", 19.480, 250.071], ["M9", 19.480, 253.071], ["M9", 19.480, 256.071],
  ["M9", 19.480, 276.471], ["M9", 19.480, 279.471], ["M9", 19.480, 282.471], ["M9", 19.480, 285.471], ["M9", 19.480, 288.471],
  ["M9", 19.480, 308.871], ["M9", 19.480, 311.871], ["M9", 19.480, 314.871], ["M9", 19.480, 317.871], ["M9", 19.480, 320.871],
  ["M9", 19.480, 341.271], ["M9", 19.480, 344.271], ["M9", 19.480, 347.271], ["M9", 19.480, 350.271], ["M9", 19.480, 353.271],
  ["M9", 19.480, 373.671], ["M9", 19.480, 376.671], ["M9", 19.480, 379.671], ["M9", 19.480, 382.671], ["M9", 19.480, 385.671],
  ["M9", 19.480, 406.071], ["M9", 19.480, 409.071], ["M9", 19.480, 412.071], ["M9", 19.480, 415.071], ["M9", 19.480, 418.071],
  ["M9", 19.480, 438.471], ["M9", 19.480, 441.471], ["M9", 19.480, 444.471], ["M9", 19.480, 447.471], ["M9", 19.480, 450.471],
  ["M9", 55.480, 17.271], ["M9", 55.480, 20.271], ["M9", 55.480, 23.271], ["M9", 55.480, 26.271], ["M9", 55.480, 29.271],
  ["M9", 55.480, 49.671], ["M9", 55.480, 52.671], ["M9", 55.480, 55.671], ["M9", 55.480, 58.671], ["M9", 55.480, 61.671],
  ["M9", 55.480, 82.071], ["M9", 55.480, 85.071], ["M9", 55.480, 88.071], ["M9", 55.480, 91.071], ["M9", 55.480, 94.071],
  ["M9", 55.480, 114.471], ["M9", 55.480, 117.471], ["M9", 55.480, 120.471], ["M9", 55.480, 123.471], ["M9", 55.480, 126.471],
  ["M9", 55.480, 146.871], ["M9", 55.480, 149.871], ["M9", 55.480, 152.871], ["M9", 55.480, 155.871], ["M9", 55.480, 158.871],
  ["M9", 55.480, 179.271], ["M9", 55.480, 182.271], ["M9", 55.480, 185.271], ["M9", 55.480, 188.271], ["M9", 55.480, 191.271],
  ["M9", 55.480, 211.671], ["M9", 55.480, 214.671], ["M9", 55.480, 217.671], ["M9", 55.480, 220.671], ["M9", 55.480, 223.671],
  ["M9", 55.480, 244.071], ["M9", 55.480, 247.071], ["M9", 55.480, 250.071], ["M9", 55.480, 253.071], ["M9", 55.480, 256.071],
  ["M9", 55.480, 276.471], ["M9", 55.480, 279.471], ["M9", 55.480, 282.471], ["M9", 55.480, 285.471], ["M9", 55.480, 288.471],
  ["M9", 55.480, 308.871], ["M9", 55.480, 311.871], ["M9", 55.480, 314.871], ["M9", 55.480, 317.871], ["M9", 55.480, 320.871],
  ["M9", 55.480, 341.271], ["M9", 55.480, 344.271], ["M9", 55.480, 347.271], ["M9", 55.480, 350.271], ["M9", 55.480, 353.271],
  ["M9", 55.480, 373.671], ["M9", 55.480, 376.671], ["M9", 55.480, 379.671], ["M9", 55.480, 382.671], ["M9", 55.480, 385.671],
  ["M9", 55.480, 406.071], ["M9", 55.480, 409.071], ["M9", 55.480, 412.071], ["M9", 55.480, 415.071], ["M9", 55.480, 418.071],
  ["M9", 55.480, 438.471], ["M9", 55.480, 441.471], ["M9", 55.480, 444.471], ["M9", 55.480, 447.471], ["M9", 55.480, 450.471],
  ["M9", 84.280, 17.271], ["M9", 84.280, 20.271], ["M9", 84.280, 23.271], ["M9", 84.280, 26.271], ["M9", 84.280, 29.271],
  ["M9", 84.280, 49.671], ["M9", 84.280, 52.671], ["M9", 84.280, 55.671], ["M9", 84.280, 58.671], ["M9", 84.280, 61.671],
  ["M9", 84.280, 82.071], ["M9", 84.280, 85.071], ["M9", 84.280, 88.071], ["M9", 84.280, 91.071], ["M9", 84.280, 94.071],
  ["M9", 84.280, 114.471], ["M9", 84.280, 117.471], ["M9", 84.280, 120.471], ["M9", 84.280, 123.471], ["M9", 84.280, 126.471],
  ["M9", 84.280, 146.871], ["M9", 84.280, 149.871], ["M9", 84.280, 152.871], ["M9", 84.280, 155.871], ["M9", 84.280, 158.871],
  ["M9", 84.280, 179.271], ["M9", 84.280, 182.271], ["M9", 84.280, 185.271], ["M9", 84.280, 188.271], ["M9", 84.280, 191.271],
  ["M9", 84.280, 211.671], ["M9", 84.280, 214.671], ["M9", 84.280, 217.671], ["M9", 84.280, 220.671], ["M9", 84.280, 223.671],
  ["M9", 84.280, 244.071], ["M9", 84.280, 247.071], ["M9", 84.280, 250.071], ["M9", 84.280, 253.071], ["M9", 84.280, 256.071],
  ["M9", 84.280, 276.471], ["M9", 84.280, 279.471], ["M9", 84.280, 282.471], ["M9", 84.280, 285.471], ["M9", 84.280, 288.471],
  ["M9", 84.280, 308.871], ["M9", 84.280, 311.871], ["M9", 84.280, 314.871], ["M9", 84.280, 317.871], ["M9", 84.280, 320.871],
  ["M9", 84.280, 341.271], ["M9", 84.280, 344.271], ["M9", 84.280, 347.271], ["M9", 84.280, 350.271], ["M9", 84.280, 353.271],
  ["M9", 84.280, 373.671], ["M9", 84.280, 376.671], ["M9", 84.280, 379.671], ["M9", 84.280, 382.671], ["M9", 84.280, 385.671],
  ["M9", 84.280, 406.071], ["M9", 84.280, 409.071], ["M9", 84.280, 412.071], ["M9", 84.280, 415.071], ["M9", 84.280, 418.071],
  ["M9", 84.280, 438.471], ["M9", 84.280, 441.471], ["M9", 84.280, 444.471], ["M9", 84.280, 447.471], ["M9", 84.280, 450.471],
  ["M9", 120.280, 17.271], ["M9", 120.280, 20.271], ["M9", 120.280, 23.271], ["M9", 120.280, 26.271], ["M9", 120.280, 29.271],
  ["M9", 120.280, 49.671], ["M9", 120.280, 52.671], ["M9", 120.280, 55.671], ["M9", 120.280, 58.671], ["M9", 120.280, 61.671],
  ["M9", 120.280, 82.071], ["M9", 120.280, 85.071], ["M9", 120.280, 88.071], ["M9", 120.280, 91.071], ["M9", 120.280, 94.071],
  ["M9", 120.280, 114.471], ["M9", 120.280, 117.471], ["M9", 120.280, 120.471], ["M9", 120.280, 123.471], ["M9", 120.280, 126.471],
  ["M9", 120.280, 146.871], ["M9", 120.280, 149.871], ["M9", 120.280, 152.871], ["M9", 120.280, 155.871], ["M9", 120.280, 158.871],
  ["M9", 120.280, 179.271], ["M9", 120.280, 182.271], ["M9", 120.280, 185.271], ["M9", 120.280, 188.271], ["M9", 120.280, 191.271],
  ["M9", 120.280, 211.671], ["M9", 120.280, 214.671], ["M9", 120.280, 217.671], ["M9", 120.280, 220.671], ["M9", 120.280, 223.671],
  ["M9", 120.280, 244.071], ["M9", 120.280, 247.071], ["M9", 120.280, 250.071], ["M9", 120.280, 253.071], ["M9", 120.280, 256.071],
  ["M9", 120.280, 276.471], ["M9", 120.280, 279.471], ["M9", 120.280, 282.471], ["M9", 120.280, 285.471], ["M9", 120.280, 288.471],
  ["M9", 120.280, 308.871], ["M9", 120.280, 311.871], ["M9", 120.280, 314.871], ["M9", 120.280, 317.871], ["M9", 120.280, 320.871],
  ["M9", 120.280, 341.271], ["M9", 120.280, 344.271], ["M9", 120.280, 347.271], ["M9", 120.280, 350.271], ["M9", 120.280, 353.271],
  ["M9", 120.280, 373.671], ["M9", 120.280, 376.671], ["M9", 120.280, 379.671], ["M9", 120.280, 382.671], ["M9", 120.280, 385.671],
  ["M9", 120.280, 406.071], ["M9", 120.280, 409.071], ["M9", 120.280, 412.071], ["M9", 120.280, 415.071], ["M9", 120.280, 418.071],
  ["M9", 120.280, 438.471], ["M9", 120.280, 441.471], ["M9", 120.280, 444.471], ["M9", 120.280, 447.471], ["M9", 120.280, 450.471],
  ["M9", 149.080, 17.271], ["M9", 149.080, 20.271], ["M9", 149.080, 23.271], ["M9", 149.080, 26.271], ["M9", 149.080, 29.271],
  ["M9", 149.080, 49.671], ["M9", 149.080, 52.671], ["M9", 149.080, 55.671], ["M9", 149.080, 58.671], ["M9", 149.080, 61.671],
  ["M9", 149.080, 82.071], ["M9", 149.080, 85.071], ["M9", 149.080, 88.071], ["M9", 149.080, 91.071], ["M9", 149.080, 94.071],
  ["M9", 149.080, 114.471], ["M9", 149.080, 117.471], ["M9", 149.080, 120.471], ["M9", 149.080, 123.471], ["M9", 149.080, 126.471],
  ["M9", 149.080, 146.871], ["M9", 149.080, 149.871], ["M9", 149.080, 152.871], ["M9", 149.080, 155.871], ["M9", 149.080, 158.871],
  ["M9", 149.080, 179.271], ["M9", 149.080, 182.271], ["M9", 149.080, 185.271], ["M9", 149.080, 188.271], ["M9", 149.080, 191.271],
  ["M9", 149.080, 211.671], ["M9", 149.080, 214.671], ["M9", 149.080, 217.671], ["M9", 149.080, 220.671], ["M9", 149.080, 223.671],
  ["M9", 149.080, 244.071], ["M9", 149.080, 247.071], ["M9", 149.080, 250.071], ["M9", 149.080, 253.071], ["M9", 149.080, 256.071],
  ["M9", 149.080, 276.471], ["M9", 149.080, 279.471], ["M9", 149.080, 282.471], ["M9", 149.080, 285.471], ["M9", 149.080, 288.471],
  ["M9", 149.080, 308.871], ["M9", 149.080, 311.871], ["M9", 149.080, 314.871], ["M9", 149.080, 317.871], ["M9", 149.080, 320.871],
  ["M9", 149.080, 341.271], ["M9", 149.080, 344.271], ["M9", 149.080, 347.271], ["M9", 149.080, 350.271], ["M9", 149.080, 353.271],
  ["M9", 149.080, 373.671], ["M9", 149.080, 376.671], ["M9", 149.080, 379.671], ["M9", 149.080, 382.671], ["M9", 149.080, 385.671],
  ["M9", 149.080, 406.071], ["M9", 149.080, 409.071], ["M9", 149.080, 412.071], ["M9", 149.080, 415.071], ["M9", 149.080, 418.071],
  ["M9", 149.080, 438.471], ["M9", 149.080, 441.471], ["M9", 149.080, 444.471], ["M9", 149.080, 447.471], ["M9", 149.080, 450.471],
  ["M9", 185.080, 17.271], ["M9", 185.080, 20.271], ["M9", 185.080, 23.271], ["M9", 185.080, 26.271], ["M9", 185.080, 29.271],
  ["M9", 185.080, 49.671], ["M9", 185.080, 52.671], ["M9", 185.080, 55.671], ["M9", 185.080, 58.671], ["M9", 185.080, 61.671],
  ["M9", 185.080, 82.071], ["M9", 185.080, 85.071], ["M9", 185.080, 88.071], ["M9", 185.080, 91.071], ["M9", 185.080, 94.071],
  ["M9", 185.080, 114.471], ["M9", 185.080, 117.471], ["M9", 185.080, 120.471], ["M9", 185.080, 123.471], ["M9", 185.080, 126.471],
  ["M9", 185.080, 146.871], ["M9", 185.080, 149.871], ["M9", 185.080, 152.871], ["M9", 185.080, 155.871], ["M9", 185.080, 158.871],
  ["M9", 185.080, 179.271], ["M9", 185.080, 182.271], ["M9", 185.080, 185.271], ["M9", 185.080, 188.271], ["M9", 185.080, 191.271],
  ["M9", 185.080, 211.671], ["M9", 185.080, 214.671], ["M9", 185.080, 217.671], ["M9", 185.080, 220.671], ["M9", 185.080, 223.671],
  ["M9", 185.080, 244.071], ["M9", 185.080, 247.071], ["M9", 185.080, 250.071], ["M9", 185.080, 253.071], ["M9", 185.080, 256.071],
  ["M9", 185.080, 276.471], ["M9", 185.080, 279.471], ["M9", 185.080, 282.471], ["M9", 185.080, 285.471], ["M9", 185.080, 288.471],
  ["M9", 185.080, 308.871], ["M9", 185.080, 311.871], ["M9", 185.080, 314.871], ["M9", 185.080, 317.871], ["M9", 185.080, 320.871],
  ["M9", 185.080, 341.271], ["M9", 185.080, 344.271], ["M9", 185.080, 347.271], ["M9", 185.080, 350.271], ["M9", 185.080, 353.271],
  ["M9", 185.080, 373.671], ["M9", 185.080, 376.671], ["M9", 185.080, 379.671], ["M9", 185.080, 382.671], ["M9", 185.080, 385.671],
  ["M9", 185.080, 406.071], ["M9", 185.080, 409.071], ["M9", 185.080, 412.071], ["M9", 185.080, 415.071], ["M9", 185.080, 418.071],
  ["M9", 185.080, 438.471], ["M9", 185.080, 441.471], ["M9", 185.080, 444.471], ["M9", 185.080, 447.471], ["M9", 185.080, 450.471],
  ["M9", 213.880, 17.271], ["M9", 213.880, 20.271], ["M9", 213.880, 23.271], ["M9", 213.880, 26.271], ["M9", 213.880, 29.271],
  ["M9", 213.880, 49.671], ["M9", 213.880, 52.671], ["M9", 213.880, 55.671], ["M9", 213.880, 58.671], ["M9", 213.880, 61.671],
  ["M9", 213.880, 82.071], ["M9", 213.880, 85.071], ["M9", 213.880, 88.071], ["M9", 213.880, 91.071], ["M9", 213.880, 94.071],
  ["M9", 213.880, 114.471], ["M9", 213.880, 117.471], ["M9", 213.880, 120.471], ["M9", 213.880, 123.471], ["M9", 213.880, 126.471],
  ["M9", 213.880, 146.871], ["M9", 213.880, 149.871], ["M9", 213.880, 152.871], ["M9", 213.880, 155.871], ["M9", 213.880, 158.871],
  ["M9", 213.880, 179.271], ["M9", 213.880, 182.271], ["M9", 213.880, 185.271], ["M9", 213.880, 188.271], ["M9", 213.880, 191.271],
  ["M9", 213.880, 211.671], ["M9", 213.880, 214.671], ["M9", 213.880, 217.671], ["M9", 213.880, 220.671], ["M9", 213.880, 223.671],
  ["M9", 249.880, 17.271], ["M9", 249.880, 20.271], ["M9", 249.880, 23.271], ["M9", 249.880, 26.271], ["M9", 249.880, 29.271],
  ["M9", 249.880, 49.671], ["M9", 249.880, 52.671], ["M9", 249.880, 55.671], ["M9", 249.880, 58.671], ["M9", 249.880, 61.671],
  ["M9", 249.880, 82.071], ["M9", 249.880, 85.071], ["M9", 249.880, 88.071], ["M9", 249.880, 91.071], ["M9", 249.880, 94.071],
  ["M9", 249.880, 114.471], ["M9", 249.880, 117.471], ["M9", 249.880, 120.471], ["M9", 249.880, 123.471], ["M9", 249.880, 126.471],
  ["M9", 249.880, 146.871], ["M9", 249.880, 149.871], ["M9", 249.880, 152.871], ["M9", 249.880, 155.871], ["M9", 249.880, 158.871],
  ["M9", 249.880, 179.271], ["M9", 249.880, 182.271], ["M9", 249.880, 185.271], ["M9", 249.880, 188.271], ["M9", 249.880, 191.271],
  ["M9", 249.880, 211.671], ["M9", 249.880, 214.671], ["M9", 249.880, 217.671], ["M9", 249.880, 220.671], ["M9", 249.880, 223.671],
  ["M9", 278.680, 17.271], ["M9", 278.680, 20.271], ["M9", 278.680, 23.271], ["M9", 278.680, 26.271], ["M9", 278.680, 29.271],
  ["M9", 278.680, 49.671], ["M9", 278.680, 52.671], ["M9", 278.680, 55.671], ["M9", 278.680, 58.671], ["M9", 278.680, 61.671],
  ["M9", 278.680, 82.071], ["M9", 278.680, 85.071], ["M9", 278.680, 88.071], ["M9", 278.680, 91.071], ["M9", 278.680, 94.071],
  ["M9", 278.680, 114.471], ["M9", 278.680, 117.471], ["M9", 278.680, 120.471], ["M9", 278.680, 123.471], ["M9", 278.680, 126.471],
  ["M9", 278.680, 146.871], ["M9", 278.680, 149.871], ["M9", 278.680, 152.871], ["M9", 278.680, 155.871], ["M9", 278.680, 158.871],
  ["M9", 278.680, 179.271], ["M9", 278.680, 182.271], ["M9", 278.680, 185.271], ["M9", 278.680, 188.271], ["M9", 278.680, 191.271],
  ["M9", 278.680, 211.671], ["M9", 278.680, 214.671], ["M9", 278.680, 217.671], ["M9", 278.680, 220.671], ["M9", 278.680, 223.671],
  ["M9", 314.680, 17.271], ["M9", 314.680, 20.271], ["M9", 314.680, 23.271], ["M9", 314.680, 26.271], ["M9", 314.680, 29.271],
  ["M9", 314.680, 49.671], ["M9", 314.680, 52.671], ["M9", 314.680, 55.671], ["M9", 314.680, 58.671], ["M9", 314.680, 61.671],
  ["M9", 314.680, 82.071], ["M9", 314.680, 85.071], ["M9", 314.680, 88.071], ["M9", 314.680, 91.071], ["M9", 314.680, 94.071],
  ["M9", 314.680, 114.471], ["M9", 314.680, 117.471], ["M9", 314.680, 120.471], ["M9", 314.680, 123.471], ["M9", 314.680, 126.471],
  ["M9", 314.680, 146.871], ["M9", 314.680, 149.871], ["M9", 314.680, 152.871], ["M9", 314.680, 155.871], ["M9", 314.680, 158.871],
  ["M9", 314.680, 179.271], ["M9", 314.680, 182.271], ["M9", 314.680, 185.271], ["M9", 314.680, 188.271], ["M9", 314.680, 191.271],
  ["M9", 314.680, 211.671], ["M9", 314.680, 214.671], ["M9", 314.680, 217.671], ["M9", 314.680, 220.671], ["M9", 314.680, 223.671],
]

# The speed grade keeps the 900 MHz top's footprint: its L with the notch and its signal pins.
[frozen]
start = "build/thika_qm/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz top takes the same place in the chip as the 900 MHz one, with the same die, notch, pins and bump grid"
