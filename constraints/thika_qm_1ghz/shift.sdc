# thika_qm at the 1 GHz speed grade, scan shift mode (ps, fF)

# Core clock
# Scan shift runs at 100 MHz. The crossing bounds below are the functional period.
set functional_period 1000
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test pins
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds both resets high through the shift. A reset there would clear the
# synchronizers' flops, which are in no chain, and with test_mode high it reaches the reset
# logic of every flop directly.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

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

# Every port at 100 MHz
# Chains 0 to 59 thread clk flops and chain 60 the reg_clk flops of the register port, so the
# pins of each chain are timed on the clock that shifts it.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set inputs [get_ports [concat {test_mode ing_* deq_req_valid deq_req_queue*} $core_scan_in]]
set outputs [get_ports [concat {buf_* deq_req_ready deq_rsp_* deq_nonempty* xoff*} $core_scan_out]]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register port and its scan chain
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[60]}]
set outputs [get_ports {reg_ack reg_rdata* scan_out[60]}]
set_input_delay {*}$register -max 4000 $inputs
set_input_delay {*}$register -min 0 $inputs
set_output_delay {*}$register -max 4000 $outputs
set_output_delay {*}$register -min 0 $outputs

# Test mode
# test_mode stays high through the whole test and selects the reset bypass in front of the
# flops of both clocks, so it is timed against each. Its clk budget is set above, and this
# one covers the reg_clk flops of the register port.
set_input_delay {*}$register -max 4000 -add_delay [get_ports test_mode]
set_input_delay {*}$register -min 0 -add_delay [get_ports test_mode]

# Register handshake crossing
# The request and its address and data cross into clk, and the acknowledge and read data
# back into reg_clk, each behind a two-flop synchronizer on the handshake bit. Bound every
# crossing path to one core period so that the held bus has settled before the synchronized
# bit can select it, and drop the hold checks, which have no meaning between asynchronous clocks.
# The bounds start at the registers, since test_mode is timed against both clocks and its
# paths are no crossing.
set_max_delay $functional_period -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay $functional_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
