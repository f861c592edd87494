# thika_qm at the 1 GHz speed grade, functional mode (ps, fF)

# Core clock
# Every bound below that follows the core period is derived from it. The external port
# delays stay those of the 900 MHz grade, since the buffer, the MACs and the scheduler keep
# their own timing.
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test pins
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional operation.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ingress pipeline
set_input_delay {*}$core -max 500 [get_ports ing_*]
set_input_delay {*}$core -min 0 [get_ports ing_*]

# Packet buffer
set_output_delay {*}$core -max 390 [get_ports buf_*]
set_output_delay {*}$core -min 0 [get_ports buf_*]

# Egress scheduler
set_input_delay {*}$core -max 555 [get_ports {deq_req_valid deq_req_queue*}]
set_input_delay {*}$core -min 0 [get_ports {deq_req_valid deq_req_queue*}]
set_output_delay {*}$core -max 555 [get_ports {deq_req_ready deq_rsp_* deq_nonempty*}]
set_output_delay {*}$core -min 0 [get_ports {deq_req_ready deq_rsp_* deq_nonempty*}]

# MACs
set_output_delay {*}$core -max 610 [get_ports xoff*]
set_output_delay {*}$core -min 0 [get_ports xoff*]

# Scan chains
# Chains 0 to 59 thread clk flops and chain 60 the reg_clk flops of the register port, so the
# pins of each chain are timed on the clock that shifts it.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 555 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 555 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 555 [get_ports {scan_in[60]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[60]}]
set_output_delay {*}$register -max 555 [get_ports {scan_out[60]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[60]}]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Register handshake crossing
# The request and its address and data cross into clk, and the acknowledge and read data
# back into reg_clk, each behind a two-flop synchronizer on the handshake bit. Bound every
# crossing path to one core period so that the held bus has settled before the synchronized
# bit can select it, and drop the hold checks, which have no meaning between asynchronous clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through synchronizers in their
# own domains, so their paths are bounded to one core period and have no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Partition resets
# Every partition takes the raw rst_n into a synchronizer of its own, so its reset pin ends a
# path that is bounded like the top's own synchronizer, with no hold check.
set_max_delay $period -ignore_clock_latency -to [get_pins {u_slice*/rst_n u_egress/rst_n}]
set_false_path -hold -to [get_pins {u_slice*/rst_n u_egress/rst_n}]
