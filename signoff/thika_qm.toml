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
  ["M9", 41.080, 1.071], ["M9", 41.080, 4.071], ["M9", 41.080, 7.071], ["M9", 41.080, 10.071], ["M9", 41.080, 13.071],
  ["M9", 41.080, 33.471], ["M9", 41.080, 36.471], ["M9", 41.080, 39.471], ["M9", 41.080, 42.471], ["M9", 41.080, 45.471],
  ["M9", 41.080, 65.871], ["M9", 41.080, 68.871], ["M9", 41.080, 71.871], ["M9", 41.080, 74.871], ["M9", 41.080, 77.871],
  ["M9", 41.080, 98.271], ["M9", 41.080, 101.271], ["M9", 41.080, 104.271], ["M9", 41.080, 107.271], ["M9", 41.080, 110.271],
  ["M9", 41.080, 130.671], ["M9", 41.080, 133.671], ["M9", 41.080, 136.671], ["M9", 41.080, 139.671], ["M9", 41.080, 142.671],
  ["M9", 41.080, 163.071], ["M9", 41.080, 166.071], ["M9", 41.080, 169.071], ["M9", 41.080, 172.071], ["M9", 41.080, 175.071],
  ["M9", 41.080, 195.471], ["M9", 41.080, 198.471], ["M9", 41.080, 201.471], ["M9", 41.080, 204.471], ["M9", 41.080, 207.471],
  ["M9", 41.080, 227.871], ["M9", 41.080, 230.871], ["M9", 41.080, 233.871], ["M9", 41.080, 236.871], ["M9", 41.080, 239.871],
  ["M9", 41.080, 260.271], ["M9", 41.080, 263.271], ["M9", 41.080, 266.271], ["M9", 41.080, 269.271], ["M9", 41.080, 272.271],
  ["M9", 41.080, 292.671], ["M9", 41.080, 295.671], ["M9", 41.080, 298.671], ["M9", 41.080, 301.671], ["M9", 41.080, 304.671],
  ["M9", 41.080, 325.071], ["M9", 41.080, 328.071], ["M9", 41.080, 331.071], ["M9", 41.080, 334.071], ["M9", 41.080, 337.071],
  ["M9", 41.080, 357.471], ["M9", 41.080, 360.471], ["M9", 41.080, 363.471], ["M9", 41.080, 366.471], ["M9", 41.080, 369.471],
  ["M9", 41.080, 389.871], ["M9", 41.080, 392.871], ["M9", 41.080, 395.871], ["M9", 41.080, 398.871], ["M9", 41.080, 401.871],
  ["M9", 41.080, 422.271], ["M9", 41.080, 425.271], ["M9", 41.080, 428.271], ["M9", 41.080, 431.271], ["M9", 41.080, 434.271],
  ["M9", 73.480, 1.071], ["M9", 73.480, 4.071], ["M9", 73.480, 7.071], ["M9", 73.480, 10.071], ["M9", 73.480, 13.071],
  ["M9", 73.480, 33.471], ["M9", 73.480, 36.471], ["M9", 73.480, 39.471], ["M9", 73.480, 42.471], ["M9", 73.480, 45.471],
  ["M9", 73.480, 65.871], ["M9", 73.480, 68.871], ["M9", 73.480, 71.871], ["M9", 73.480, 74.871], ["M9", 73.480, 77.871],
  ["M9", 73.480, 98.271], ["M9", 73.480, 101.271], ["M9", 73.480, 104.271], ["M9", 73.480, 107.271], ["M9", 73.480, 110.271],
  ["M9", 73.480, 130.671], ["M9", 73.480, 133.671], ["M9", 73.480, 136.671], ["M9", 73.480, 139.671], ["M9", 73.480, 142.671],
  ["M9", 73.480, 163.071], ["M9", 73.480, 166.071], ["M9", 73.480, 169.071], ["M9", 73.480, 172.071], ["M9", 73.480, 175.071],
  ["M9", 73.480, 195.471], ["M9", 73.480, 198.471], ["M9", 73.480, 201.471], ["M9", 73.480, 204.471], ["M9", 73.480, 207.471],
  ["M9", 73.480, 227.871], ["M9", 73.480, 230.871], ["M9", 73.480, 233.871], ["M9", 73.480, 236.871], ["M9", 73.480, 239.871],
  ["M9", 73.480, 260.271], ["M9", 73.480, 263.271], ["M9", 73.480, 266.271], ["M9", 73.480, 269.271], ["M9", 73.480, 272.271],
  ["M9", 73.480, 292.671], ["M9", 73.480, 295.671], ["M9", 73.480, 298.671], ["M9", 73.480, 301.671], ["M9", 73.480, 304.671],
  ["M9", 73.480, 325.071], ["M9", 73.480, 328.071], ["M9", 73.480, 331.071], ["M9", 73.480, 334.071], ["M9", 73.480, 337.071],
  ["M9", 73.480, 357.471], ["M9", 73.480, 360.471], ["M9", 73.480, 363.471], ["M9", 73.480, 366.471], ["M9", 73.480, 369.471],
  ["M9", 73.480, 389.871], ["M9", 73.480, 392.871], ["M9", 73.480, 395.871], ["M9", 73.480, 398.871], ["M9", 73.480, 401.871],
  ["M9", 73.480, 422.271], ["M9", 73.480, 425.271], ["M9", 73.480, 428.271], ["M9", 73.480, 431.271], ["M9", 73.480, 434.271],
  ["M9", 105.880, 1.071], ["M9", 105.880, 4.071], ["M9", 105.880, 7.071], ["M9", 105.880, 10.071], ["M9", 105.880, 13.071],
  ["M9", 105.880, 33.471], ["M9", 105.880, 36.471], ["M9", 105.880, 39.471], ["M9", 105.880, 42.471], ["M9", 105.880, 45.471],
  ["M9", 105.880, 65.871], ["M9", 105.880, 68.871], ["M9", 105.880, 71.871], ["M9", 105.880, 74.871], ["M9", 105.880, 77.871],
  ["M9", 105.880, 98.271], ["M9", 105.880, 101.271], ["M9", 105.880, 104.271], ["M9", 105.880, 107.271], ["M9", 105.880, 110.271],
  ["M9", 105.880, 130.671], ["M9", 105.880, 133.671], ["M9", 105.880, 136.671], ["M9", 105.880, 139.671], ["M9", 105.880, 142.671],
  ["M9", 105.880, 163.071], ["M9", 105.880, 166.071], ["M9", 105.880, 169.071], ["M9", 105.880, 172.071], ["M9", 105.880, 175.071],
  ["M9", 105.880, 195.471], ["M9", 105.880, 198.471], ["M9", 105.880, 201.471], ["M9", 105.880, 204.471], ["M9", 105.880, 207.471],
  ["M9", 105.880, 227.871], ["M9", 105.880, 230.871], ["M9", 105.880, 233.871], ["M9", 105.880, 236.871], ["M9", 105.880, 239.871],
  ["M9", 105.880, 260.271], ["M9", 105.880, 263.271], ["M9", 105.880, 266.271], ["M9", 105.880, 269.271], ["M9", 105.880, 272.271],
  ["M9", 105.880, 292.671], ["M9", 105.880, 295.671], ["M9", 105.880, 298.671], ["M9", 105.880, 301.671], ["M9", 105.880, 304.671],
  ["M9", 105.880, 325.071], ["M9", 105.880, 328.071], ["M9", 105.880, 331.071], ["M9", 105.880, 334.071], ["M9", 105.880, 337.071],
  ["M9", 105.880, 357.471], ["M9", 105.880, 360.471], ["M9", 105.880, 363.471], ["M9", 105.880, 366.471], ["M9", 105.880, 369.471],
  ["M9", 105.880, 389.871], ["M9", 105.880, 392.871], ["M9", 105.880, 395.871], ["M9", 105.880, 398.871], ["M9", 105.880, 401.871],
  ["M9", 105.880, 422.271], ["M9", 105.880, 425.271], ["M9", 105.880, 428.271], ["M9", 105.880, 431.271], ["M9", 105.880, 434.271],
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
  ["M9", 170.680, 1.071], ["M9", 170.680, 4.071], ["M9", 170.680, 7.071], ["M9", 170.680, 10.071], ["M9", 170.680, 13.071],
  ["M9", 170.680, 33.471], ["M9", 170.680, 36.471], ["M9", 170.680, 39.471], ["M9", 170.680, 42.471], ["M9", 170.680, 45.471],
  ["M9", 170.680, 65.871], ["M9", 170.680, 68.871], ["M9", 170.680, 71.871], ["M9", 170.680, 74.871], ["M9", 170.680, 77.871],
  ["M9", 170.680, 98.271], ["M9", 170.680, 101.271], ["M9", 170.680, 104.271], ["M9", 170.680, 107.271], ["M9", 170.680, 110.271],
  ["M9", 170.680, 130.671], ["M9", 170.680, 133.671], ["M9", 170.680, 136.671], ["M9", 170.680, 139.671], ["M9", 170.680, 142.671],
  ["M9", 170.680, 163.071], ["M9", 170.680, 166.071], ["M9", 170.680, 169.071], ["M9", 170.680, 172.071], ["M9", 170.680, 175.071],
  ["M9", 170.680, 195.471], ["M9", 170.680, 198.471], ["M9", 170.680, 201.471], ["M9", 170.680, 204.471], ["M9", 170.680, 207.471],
  ["M9", 170.680, 227.871], ["M9", 170.680, 230.871], ["M9", 170.680, 233.871], ["M9", 170.680, 236.871], ["M9", 170.680, 239.871],
  ["M9", 170.680, 260.271], ["M9", 170.680, 263.271], ["M9", 170.680, 266.271], ["M9", 170.680, 269.271], ["M9", 170.680, 272.271],
  ["M9", 170.680, 292.671], ["M9", 170.680, 295.671], ["M9", 170.680, 298.671], ["M9", 170.680, 301.671], ["M9", 170.680, 304.671],
  ["M9", 170.680, 325.071], ["M9", 170.680, 328.071], ["M9", 170.680, 331.071], ["M9", 170.680, 334.071], ["M9", 170.680, 337.071],
  ["M9", 170.680, 357.471], ["M9", 170.680, 360.471], ["M9", 170.680, 363.471], ["M9", 170.680, 366.471], ["M9", 170.680, 369.471],
  ["M9", 170.680, 389.871], ["M9", 170.680, 392.871], ["M9", 170.680, 395.871], ["M9", 170.680, 398.871], ["M9", 170.680, 401.871],
  ["M9", 170.680, 422.271], ["M9", 170.680, 425.271], ["M9", 170.680, 428.271], ["M9", 170.680, 431.271], ["M9", 170.680, 434.271],
  ["M9", 203.080, 1.071], ["M9", 203.080, 4.071], ["M9", 203.080, 7.071], ["M9", 203.080, 10.071], ["M9", 203.080, 13.071],
  ["M9", 203.080, 33.471], ["M9", 203.080, 36.471], ["M9", 203.080, 39.471], ["M9", 203.080, 42.471], ["M9", 203.080, 45.471],
  ["M9", 203.080, 65.871], ["M9", 203.080, 68.871], ["M9", 203.080, 71.871], ["M9", 203.080, 74.871], ["M9", 203.080, 77.871],
  ["M9", 203.080, 98.271], ["M9", 203.080, 101.271], ["M9", 203.080, 104.271], ["M9", 203.080, 107.271], ["M9", 203.080, 110.271],
  ["M9", 203.080, 130.671], ["M9", 203.080, 133.671], ["M9", 203.080, 136.671], ["M9", 203.080, 139.671], ["M9", 203.080, 142.671],
  ["M9", 203.080, 163.071], ["M9", 203.080, 166.071], ["M9", 203.080, 169.071], ["M9", 203.080, 172.071], ["M9", 203.080, 175.071],
  ["M9", 203.080, 195.471], ["M9", 203.080, 198.471], ["M9", 203.080, 201.471], ["M9", 203.080, 204.471], ["M9", 203.080, 207.471],
  ["M9", 203.080, 227.871], ["M9", 203.080, 230.871], ["M9", 203.080, 233.871], ["M9", 203.080, 236.871], ["M9", 203.080, 239.871],
  ["M9", 235.480, 1.071], ["M9", 235.480, 4.071], ["M9", 235.480, 7.071], ["M9", 235.480, 10.071], ["M9", 235.480, 13.071],
  ["M9", 235.480, 33.471], ["M9", 235.480, 36.471], ["M9", 235.480, 39.471], ["M9", 235.480, 42.471], ["M9", 235.480, 45.471],
  ["M9", 235.480, 65.871], ["M9", 235.480, 68.871], ["M9", 235.480, 71.871], ["M9", 235.480, 74.871], ["M9", 235.480, 77.871],
  ["M9", 235.480, 98.271], ["M9", 235.480, 101.271], ["M9", 235.480, 104.271], ["M9", 235.480, 107.271], ["M9", 235.480, 110.271],
  ["M9", 235.480, 130.671], ["M9", 235.480, 133.671], ["M9", 235.480, 136.671], ["M9", 235.480, 139.671], ["M9", 235.480, 142.671],
  ["M9", 235.480, 163.071], ["M9", 235.480, 166.071], ["M9", 235.480, 169.071], ["M9", 235.480, 172.071], ["M9", 235.480, 175.071],
  ["M9", 235.480, 195.471], ["M9", 235.480, 198.471], ["M9", 235.480, 201.471], ["M9", 235.480, 204.471], ["M9", 235.480, 207.471],
  ["M9", 235.480, 227.871], ["M9", 235.480, 230.871], ["M9", 235.480, 233.871], ["M9", 235.480, 236.871], ["M9", 235.480, 239.871],
  ["M9", 267.880, 1.071], ["M9", 267.880, 4.071], ["M9", 267.880, 7.071], ["M9", 267.880, 10.071], ["M9", 267.880, 13.071],
  ["M9", 267.880, 33.471], ["M9", 267.880, 36.471], ["M9", 267.880, 39.471], ["M9", 267.880, 42.471], ["M9", 267.880, 45.471],
  ["M9", 267.880, 65.871], ["M9", 267.880, 68.871], ["M9", 267.880, 71.871], ["M9", 267.880, 74.871], ["M9", 267.880, 77.871],
  ["M9", 267.880, 98.271], ["M9", 267.880, 101.271], ["M9", 267.880, 104.271], ["M9", 267.880, 107.271], ["M9", 267.880, 110.271],
  ["M9", 267.880, 130.671], ["M9", 267.880, 133.671], ["M9", 267.880, 136.671], ["M9", 267.880, 139.671], ["M9", 267.880, 142.671],
  ["M9", 267.880, 163.071], ["M9", 267.880, 166.071], ["M9", 267.880, 169.071], ["M9", 267.880, 172.071], ["M9", 267.880, 175.071],
  ["M9", 267.880, 195.471], ["M9", 267.880, 198.471], ["M9", 267.880, 201.471], ["M9", 267.880, 204.471], ["M9", 267.880, 207.471],
  ["M9", 267.880, 227.871], ["M9", 267.880, 230.871], ["M9", 267.880, 233.871], ["M9", 267.880, 236.871], ["M9", 267.880, 239.871],
  ["M9", 300.280, 1.071], ["M9", 300.280, 4.071], ["M9", 300.280, 7.071], ["M9", 300.280, 10.071], ["M9", 300.280, 13.071],
  ["M9", 300.280, 33.471], ["M9", 300.280, 36.471], ["M9", 300.280, 39.471], ["M9", 300.280, 42.471], ["M9", 300.280, 45.471],
  ["M9", 300.280, 65.871], ["M9", 300.280, 68.871], ["M9", 300.280, 71.871], ["M9", 300.280, 74.871], ["M9", 300.280, 77.871],
  ["M9", 300.280, 98.271], ["M9", 300.280, 101.271], ["M9", 300.280, 104.271], ["M9", 300.280, 107.271], ["M9", 300.280, 110.271],
  ["M9", 300.280, 130.671], ["M9", 300.280, 133.671], ["M9", 300.280, 136.671], ["M9", 300.280, 139.671], ["M9", 300.280, 142.671],
  ["M9", 300.280, 163.071], ["M9", 300.280, 166.071], ["M9", 300.280, 169.071], ["M9", 300.280, 172.071], ["M9", 300.280, 175.071],
  ["M9", 300.280, 195.471], ["M9", 300.280, 198.471], ["M9", 300.280, 201.471], ["M9", 300.280, 204.471], ["M9", 300.280, 207.471],
  ["M9", 300.280, 227.871], ["M9", 300.280, 230.871], ["M9", 300.280, 233.871], ["M9", 300.280, 236.871], ["M9", 300.280, 239.871],
  ["M9", 332.680, 1.071], ["M9", 332.680, 4.071], ["M9", 332.680, 7.071], ["M9", 332.680, 10.071], ["M9", 332.680, 13.071],
  ["M9", 332.680, 33.471], ["M9", 332.680, 36.471], ["M9", 332.680, 39.471], ["M9", 332.680, 42.471], ["M9", 332.680, 45.471],
  ["M9", 332.680, 65.871], ["M9", 332.680, 68.871], ["M9", 332.680, 71.871], ["M9", 332.680, 74.871], ["M9", 332.680, 77.871],
  ["M9", 332.680, 98.271], ["M9", 332.680, 101.271], ["M9", 332.680, 104.271], ["M9", 332.680, 107.271], ["M9", 332.680, 110.271],
  ["M9", 332.680, 130.671], ["M9", 332.680, 133.671], ["M9", 332.680, 136.671], ["M9", 332.680, 139.671], ["M9", 332.680, 142.671],
  ["M9", 332.680, 163.071], ["M9", 332.680, 166.071], ["M9", 332.680, 169.071], ["M9", 332.680, 172.071], ["M9", 332.680, 175.071],
  ["M9", 332.680, 195.471], ["M9", 332.680, 198.471], ["M9", 332.680, 201.471], ["M9", 332.680, 204.471], ["M9", 332.680, 207.471],
  ["M9", 332.680, 227.871], ["M9", 332.680, 230.871], ["M9", 332.680, 233.871], ["M9", 332.680, 236.871], ["M9", 332.680, 239.871],
]
sources.VSS = [
  ["M9", 26.680, 17.271], ["M9", 26.680, 20.271], ["M9", 26.680, 23.271], ["M9", 26.680, 26.271], ["M9", 26.680, 29.271],
  ["M9", 26.680, 49.671], ["M9", 26.680, 52.671], ["M9", 26.680, 55.671], ["M9", 26.680, 58.671], ["M9", 26.680, 61.671],
  ["M9", 26.680, 82.071], ["M9", 26.680, 85.071], ["M9", 26.680, 88.071], ["M9", 26.680, 91.071], ["M9", 26.680, 94.071],
  ["M9", 26.680, 114.471], ["M9", 26.680, 117.471], ["M9", 26.680, 120.471], ["M9", 26.680, 123.471], ["M9", 26.680, 126.471],
  ["M9", 26.680, 146.871], ["M9", 26.680, 149.871], ["M9", 26.680, 152.871], ["M9", 26.680, 155.871], ["M9", 26.680, 158.871],
  ["M9", 26.680, 179.271], ["M9", 26.680, 182.271], ["M9", 26.680, 185.271], ["M9", 26.680, 188.271], ["M9", 26.680, 191.271],
  ["M9", 26.680, 211.671], ["M9", 26.680, 214.671], ["M9", 26.680, 217.671], ["M9", 26.680, 220.671], ["M9", 26.680, 223.671],
  ["M9", 26.680, 244.071], ["M9", 26.680, 247.071], ["M9", 26.680, 250.071], ["M9", 26.680, 253.071], ["M9", 26.680, 256.071],
  ["M9", 26.680, 276.471], ["M9", 26.680, 279.471], ["M9", 26.680, 282.471], ["M9", 26.680, 285.471], ["M9", 26.680, 288.471],
  ["M9", 26.680, 308.871], ["M9", 26.680, 311.871], ["M9", 26.680, 314.871], ["M9", 26.680, 317.871], ["M9", 26.680, 320.871],
  ["M9", 26.680, 341.271], ["M9", 26.680, 344.271], ["M9", 26.680, 347.271], ["M9", 26.680, 350.271], ["M9", 26.680, 353.271],
  ["M9", 26.680, 373.671], ["M9", 26.680, 376.671], ["M9", 26.680, 379.671], ["M9", 26.680, 382.671], ["M9", 26.680, 385.671],
  ["M9", 26.680, 406.071], ["M9", 26.680, 409.071], ["M9", 26.680, 412.071], ["M9", 26.680, 415.071], ["M9", 26.680, 418.071],
  ["M9", 59.080, 17.271], ["M9", 59.080, 20.271], ["M9", 59.080, 23.271], ["M9", 59.080, 26.271], ["M9", 59.080, 29.271],
  ["M9", 59.080, 49.671], ["M9", 59.080, 52.671], ["M9", 59.080, 55.671], ["M9", 59.080, 58.671], ["M9", 59.080, 61.671],
  ["M9", 59.080, 82.071], ["M9", 59.080, 85.071], ["M9", 59.080, 88.071], ["M9", 59.080, 91.071], ["M9", 59.080, 94.071],
  ["M9", 59.080, 114.471], ["M9", 59.080, 117.471], ["M9", 59.080, 120.471], ["M9", 59.080, 123.471], ["M9", 59.080, 126.471],
  ["M9", 59.080, 146.871], ["M9", 59.080, 149.871], ["M9", 59.080, 152.871], ["M9", 59.080, 155.871], ["M9", 59.080, 158.871],
  ["M9", 59.080, 179.271], ["M9", 59.080, 182.271], ["M9", 59.080, 185.271], ["M9", 59.080, 188.271], ["M9", 59.080, 191.271],
  ["M9", 59.080, 211.671], ["M9", 59.080, 214.671], ["M9", 59.080, 217.671], ["M9", 59.080, 220.671], ["M9", 59.080, 223.671],
  ["M9", 59.080, 244.071], ["M9", 59.080, 247.071], ["M9", 59.080, 250.071], ["M9", 59.080, 253.071], ["M9", 59.080, 256.071],
  ["M9", 59.080, 276.471], ["M9", 59.080, 279.471], ["M9", 59.080, 282.471], ["M9", 59.080, 285.471], ["M9", 59.080, 288.471],
  ["M9", 59.080, 308.871], ["M9", 59.080, 311.871], ["M9", 59.080, 314.871], ["M9", 59.080, 317.871], ["M9", 59.080, 320.871],
  ["M9", 59.080, 341.271], ["M9", 59.080, 344.271], ["M9", 59.080, 347.271], ["M9", 59.080, 350.271], ["M9", 59.080, 353.271],
  ["M9", 59.080, 373.671], ["M9", 59.080, 376.671], ["M9", 59.080, 379.671], ["M9", 59.080, 382.671], ["M9", 59.080, 385.671],
  ["M9", 59.080, 406.071], ["M9", 59.080, 409.071], ["M9", 59.080, 412.071], ["M9", 59.080, 415.071], ["M9", 59.080, 418.071],
  ["M9", 80.680, 17.271], ["M9", 80.680, 20.271], ["M9", 80.680, 23.271], ["M9", 80.680, 26.271], ["M9", 80.680, 29.271],
  ["M9", 80.680, 49.671], ["M9", 80.680, 52.671], ["M9", 80.680, 55.671], ["M9", 80.680, 58.671], ["M9", 80.680, 61.671],
  ["M9", 80.680, 82.071], ["M9", 80.680, 85.071], ["M9", 80.680, 88.071], ["M9", 80.680, 91.071], ["M9", 80.680, 94.071],
  ["M9", 80.680, 114.471], ["M9", 80.680, 117.471], ["M9", 80.680, 120.471], ["M9", 80.680, 123.471], ["M9", 80.680, 126.471],
  ["M9", 80.680, 146.871], ["M9", 80.680, 149.871], ["M9", 80.680, 152.871], ["M9", 80.680, 155.871], ["M9", 80.680, 158.871],
  ["M9", 80.680, 179.271], ["M9", 80.680, 182.271], ["M9", 80.680, 185.271], ["M9", 80.680, 188.271], ["M9", 80.680, 191.271],
  ["M9", 80.680, 211.671], ["M9", 80.680, 214.671], ["M9", 80.680, 217.671], ["M9", 80.680, 220.671], ["M9", 80.680, 223.671],
  ["M9", 80.680, 244.071], ["M9", 80.680, 247.071], ["M9", 80.680, 250.071], ["M9", 80.680, 253.071], ["M9", 80.680, 256.071],
  ["M9", 80.680, 276.471], ["M9", 80.680, 279.471], ["M9", 80.680, 282.471], ["M9", 80.680, 285.471], ["M9", 80.680, 288.471],
  ["M9", 80.680, 308.871], ["M9", 80.680, 311.871], ["M9", 80.680, 314.871], ["M9", 80.680, 317.871], ["M9", 80.680, 320.871],
  ["M9", 80.680, 341.271], ["M9", 80.680, 344.271], ["M9", 80.680, 347.271], ["M9", 80.680, 350.271], ["M9", 80.680, 353.271],
  ["M9", 80.680, 373.671], ["M9", 80.680, 376.671], ["M9", 80.680, 379.671], ["M9", 80.680, 382.671], ["M9", 80.680, 385.671],
  ["M9", 80.680, 406.071], ["M9", 80.680, 409.071], ["M9", 80.680, 412.071], ["M9", 80.680, 415.071], ["M9", 80.680, 418.071],
  ["M9", 113.080, 17.271], ["M9", 113.080, 20.271], ["M9", 113.080, 23.271], ["M9", 113.080, 26.271], ["M9", 113.080, 29.271],
  ["M9", 113.080, 49.671], ["M9", 113.080, 52.671], ["M9", 113.080, 55.671], ["M9", 113.080, 58.671], ["M9", 113.080, 61.671],
  ["M9", 113.080, 82.071], ["M9", 113.080, 85.071], ["M9", 113.080, 88.071], ["M9", 113.080, 91.071], ["M9", 113.080, 94.071],
  ["M9", 113.080, 114.471], ["M9", 113.080, 117.471], ["M9", 113.080, 120.471], ["M9", 113.080, 123.471], ["M9", 113.080, 126.471],
  ["M9", 113.080, 146.871], ["M9", 113.080, 149.871], ["M9", 113.080, 152.871], ["M9", 113.080, 155.871], ["M9", 113.080, 158.871],
  ["M9", 113.080, 179.271], ["M9", 113.080, 182.271], ["M9", 113.080, 185.271], ["M9", 113.080, 188.271], ["M9", 113.080, 191.271],
  ["M9", 113.080, 211.671], ["M9", 113.080, 214.671], ["M9", 113.080, 217.671], ["M9", 113.080, 220.671], ["M9", 113.080, 223.671],
  ["M9", 113.080, 244.071], ["M9", 113.080, 247.071], ["M9", 113.080, 250.071], ["M9", 113.080, 253.071], ["M9", 113.080, 256.071],
  ["M9", 113.080, 276.471], ["M9", 113.080, 279.471], ["M9", 113.080, 282.471], ["M9", 113.080, 285.471], ["M9", 113.080, 288.471],
  ["M9", 113.080, 308.871], ["M9", 113.080, 311.871], ["M9", 113.080, 314.871], ["M9", 113.080, 317.871], ["M9", 113.080, 320.871],
  ["M9", 113.080, 341.271], ["M9", 113.080, 344.271], ["M9", 113.080, 347.271], ["M9", 113.080, 350.271], ["M9", 113.080, 353.271],
  ["M9", 113.080, 373.671], ["M9", 113.080, 376.671], ["M9", 113.080, 379.671], ["M9", 113.080, 382.671], ["M9", 113.080, 385.671],
  ["M9", 113.080, 406.071], ["M9", 113.080, 409.071], ["M9", 113.080, 412.071], ["M9", 113.080, 415.071], ["M9", 113.080, 418.071],
  ["M9", 156.280, 17.271], ["M9", 156.280, 20.271], ["M9", 156.280, 23.271], ["M9", 156.280, 26.271], ["M9", 156.280, 29.271],
  ["M9", 156.280, 49.671], ["M9", 156.280, 52.671], ["M9", 156.280, 55.671], ["M9", 156.280, 58.671], ["M9", 156.280, 61.671],
  ["M9", 156.280, 82.071], ["M9", 156.280, 85.071], ["M9", 156.280, 88.071], ["M9", 156.280, 91.071], ["M9", 156.280, 94.071],
  ["M9", 156.280, 114.471], ["M9", 156.280, 117.471], ["M9", 156.280, 120.471], ["M9", 156.280, 123.471], ["M9", 156.280, 126.471],
  ["M9", 156.280, 146.871], ["M9", 156.280, 149.871], ["M9", 156.280, 152.871], ["M9", 156.280, 155.871], ["M9", 156.280, 158.871],
  ["M9", 156.280, 179.271], ["M9", 156.280, 182.271], ["M9", 156.280, 185.271], ["M9", 156.280, 188.271], ["M9", 156.280, 191.271],
  ["M9", 156.280, 211.671], ["M9", 156.280, 214.671], ["M9", 156.280, 217.671], ["M9", 156.280, 220.671], ["M9", 156.280, 223.671],
  ["M9", 156.280, 244.071], ["M9", 156.280, 247.071], ["M9", 156.280, 250.071], ["M9", 156.280, 253.071], ["M9", 156.280, 256.071],
  ["M9", 156.280, 276.471], ["M9", 156.280, 279.471], ["M9", 156.280, 282.471], ["M9", 156.280, 285.471], ["M9", 156.280, 288.471],
  ["M9", 156.280, 308.871], ["M9", 156.280, 311.871], ["M9", 156.280, 314.871], ["M9", 156.280, 317.871], ["M9", 156.280, 320.871],
  ["M9", 156.280, 341.271], ["M9", 156.280, 344.271], ["M9", 156.280, 347.271], ["M9", 156.280, 350.271], ["M9", 156.280, 353.271],
  ["M9", 156.280, 373.671], ["M9", 156.280, 376.671], ["M9", 156.280, 379.671], ["M9", 156.280, 382.671], ["M9", 156.280, 385.671],
  ["M9", 156.280, 406.071], ["M9", 156.280, 409.071], ["M9", 156.280, 412.071], ["M9", 156.280, 415.071], ["M9", 156.280, 418.071],
  ["M9", 188.680, 17.271], ["M9", 188.680, 20.271], ["M9", 188.680, 23.271], ["M9", 188.680, 26.271], ["M9", 188.680, 29.271],
  ["M9", 188.680, 49.671], ["M9", 188.680, 52.671], ["M9", 188.680, 55.671], ["M9", 188.680, 58.671], ["M9", 188.680, 61.671],
  ["M9", 188.680, 82.071], ["M9", 188.680, 85.071], ["M9", 188.680, 88.071], ["M9", 188.680, 91.071], ["M9", 188.680, 94.071],
  ["M9", 188.680, 114.471], ["M9", 188.680, 117.471], ["M9", 188.680, 120.471], ["M9", 188.680, 123.471], ["M9", 188.680, 126.471],
  ["M9", 188.680, 146.871], ["M9", 188.680, 149.871], ["M9", 188.680, 152.871], ["M9", 188.680, 155.871], ["M9", 188.680, 158.871],
  ["M9", 188.680, 179.271], ["M9", 188.680, 182.271], ["M9", 188.680, 185.271], ["M9", 188.680, 188.271], ["M9", 188.680, 191.271],
  ["M9", 188.680, 211.671], ["M9", 188.680, 214.671], ["M9", 188.680, 217.671], ["M9", 188.680, 220.671], ["M9", 188.680, 223.671],
  ["M9", 188.680, 244.071], ["M9", 188.680, 247.071], ["M9", 188.680, 250.071], ["M9", 188.680, 253.071], ["M9", 188.680, 256.071],
  ["M9", 188.680, 276.471], ["M9", 188.680, 279.471], ["M9", 188.680, 282.471], ["M9", 188.680, 285.471], ["M9", 188.680, 288.471],
  ["M9", 188.680, 308.871], ["M9", 188.680, 311.871], ["M9", 188.680, 314.871], ["M9", 188.680, 317.871], ["M9", 188.680, 320.871],
  ["M9", 188.680, 341.271], ["M9", 188.680, 344.271], ["M9", 188.680, 347.271], ["M9", 188.680, 350.271], ["M9", 188.680, 353.271],
  ["M9", 188.680, 373.671], ["M9", 188.680, 376.671], ["M9", 188.680, 379.671], ["M9", 188.680, 382.671], ["M9", 188.680, 385.671],
  ["M9", 188.680, 406.071], ["M9", 188.680, 409.071], ["M9", 188.680, 412.071], ["M9", 188.680, 415.071], ["M9", 188.680, 418.071],
  ["M9", 221.080, 17.271], ["M9", 221.080, 20.271], ["M9", 221.080, 23.271], ["M9", 221.080, 26.271], ["M9", 221.080, 29.271],
  ["M9", 221.080, 49.671], ["M9", 221.080, 52.671], ["M9", 221.080, 55.671], ["M9", 221.080, 58.671], ["M9", 221.080, 61.671],
  ["M9", 221.080, 82.071], ["M9", 221.080, 85.071], ["M9", 221.080, 88.071], ["M9", 221.080, 91.071], ["M9", 221.080, 94.071],
  ["M9", 221.080, 114.471], ["M9", 221.080, 117.471], ["M9", 221.080, 120.471], ["M9", 221.080, 123.471], ["M9", 221.080, 126.471],
  ["M9", 221.080, 146.871], ["M9", 221.080, 149.871], ["M9", 221.080, 152.871], ["M9", 221.080, 155.871], ["M9", 221.080, 158.871],
  ["M9", 221.080, 179.271], ["M9", 221.080, 182.271], ["M9", 221.080, 185.271], ["M9", 221.080, 188.271], ["M9", 221.080, 191.271],
  ["M9", 221.080, 211.671], ["M9", 221.080, 214.671], ["M9", 221.080, 217.671], ["M9", 221.080, 220.671], ["M9", 221.080, 223.671],
  ["M9", 253.480, 17.271], ["M9", 253.480, 20.271], ["M9", 253.480, 23.271], ["M9", 253.480, 26.271], ["M9", 253.480, 29.271],
  ["M9", 253.480, 49.671], ["M9", 253.480, 52.671], ["M9", 253.480, 55.671], ["M9", 253.480, 58.671], ["M9", 253.480, 61.671],
  ["M9", 253.480, 82.071], ["M9", 253.480, 85.071], ["M9", 253.480, 88.071], ["M9", 253.480, 91.071], ["M9", 253.480, 94.071],
  ["M9", 253.480, 114.471], ["M9", 253.480, 117.471], ["M9", 253.480, 120.471], ["M9", 253.480, 123.471], ["M9", 253.480, 126.471],
  ["M9", 253.480, 146.871], ["M9", 253.480, 149.871], ["M9", 253.480, 152.871], ["M9", 253.480, 155.871], ["M9", 253.480, 158.871],
  ["M9", 253.480, 179.271], ["M9", 253.480, 182.271], ["M9", 253.480, 185.271], ["M9", 253.480, 188.271], ["M9", 253.480, 191.271],
  ["M9", 253.480, 211.671], ["M9", 253.480, 214.671], ["M9", 253.480, 217.671], ["M9", 253.480, 220.671], ["M9", 253.480, 223.671],
  ["M9", 285.880, 17.271], ["M9", 285.880, 20.271], ["M9", 285.880, 23.271], ["M9", 285.880, 26.271], ["M9", 285.880, 29.271],
  ["M9", 285.880, 49.671], ["M9", 285.880, 52.671], ["M9", 285.880, 55.671], ["M9", 285.880, 58.671], ["M9", 285.880, 61.671],
  ["M9", 285.880, 82.071], ["M9", 285.880, 85.071], ["M9", 285.880, 88.071], ["M9", 285.880, 91.071], ["M9", 285.880, 94.071],
  ["M9", 285.880, 114.471], ["M9", 285.880, 117.471], ["M9", 285.880, 120.471], ["M9", 285.880, 123.471], ["M9", 285.880, 126.471],
  ["M9", 285.880, 146.871], ["M9", 285.880, 149.871], ["M9", 285.880, 152.871], ["M9", 285.880, 155.871], ["M9", 285.880, 158.871],
  ["M9", 285.880, 179.271], ["M9", 285.880, 182.271], ["M9", 285.880, 185.271], ["M9", 285.880, 188.271], ["M9", 285.880, 191.271],
  ["M9", 285.880, 211.671], ["M9", 285.880, 214.671], ["M9", 285.880, 217.671], ["M9", 285.880, 220.671], ["M9", 285.880, 223.671],
  ["M9", 318.280, 17.271], ["M9", 318.280, 20.271], ["M9", 318.280, 23.271], ["M9", 318.280, 26.271], ["M9", 318.280, 29.271],
  ["M9", 318.280, 49.671], ["M9", 318.280, 52.671], ["M9", 318.280, 55.671], ["M9", 318.280, 58.671], ["M9", 318.280, 61.671],
  ["M9", 318.280, 82.071], ["M9", 318.280, 85.071], ["M9", 318.280, 88.071], ["M9", 318.280, 91.071], ["M9", 318.280, 94.071],
  ["M9", 318.280, 114.471], ["M9", 318.280, 117.471], ["M9", 318.280, 120.471], ["M9", 318.280, 123.471], ["M9", 318.280, 126.471],
  ["M9", 318.280, 146.871], ["M9", 318.280, 149.871], ["M9", 318.280, 152.871], ["M9", 318.280, 155.871], ["M9", 318.280, 158.871],
  ["M9", 318.280, 179.271], ["M9", 318.280, 182.271], ["M9", 318.280, 185.271], ["M9", 318.280, 188.271], ["M9", 318.280, 191.271],
  ["M9", 318.280, 211.671], ["M9", 318.280, 214.671], ["M9", 318.280, 217.671], ["M9", 318.280, 220.671], ["M9", 318.280, 223.671],
]
