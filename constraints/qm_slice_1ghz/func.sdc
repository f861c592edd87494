# qm_slice at the 1 GHz speed grade, functional mode (ps, fF)

# Core clock
# Every bound below that follows the core period is derived from it.
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is not bypassed in functional operation.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]

# Drive and load
# Timing views are written without the driver, which would count into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Partition ports
# Every port is a flop at both ends. Seen from the slice, the outside of a port is the far
# flop's clock-to-output or setup (about 100 ps at SS) plus the top's route, which is about
# 300 ps on the longest crossbar run. Inputs and outputs therefore get 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]
set inputs [get_ports {slice_id ing_* pool_free* rel_valid rel_queue* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {buf_* xoff* pool_charge pool_release enq_* avail_* rsp_* rel_credit cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Core reset
# rst_n is asserted asynchronously and released through the slice's own synchronizer, so its
# paths are bounded to one period rather than timed to clk, and have no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
