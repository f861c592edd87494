rtl/qm_pkg.sv
-y rtl/common
-y rtl/macros
-y rtl/slice
-y rtl/egress
-y rtl/top
+libext+.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tests/xcheck/qm_xcheck_tb.sv
