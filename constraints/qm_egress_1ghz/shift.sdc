# qm_egress at the 1 GHz speed grade, scan shift mode (ps, fF)

# Core clock
# Scan shift runs at 100 MHz. The reset bound below is the functional period.
set functional_period 1000
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test pins
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
# Timing views are written without the driver, which would count into every arc of the view.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Partition ports
# The same 40% of the period as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 4000
set inputs [get_ports {test_mode deq_req_valid deq_req_queue* enq_* avail_* rsp_* rel_credit cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {deq_req_ready deq_rsp_* deq_nonempty* rel_valid rel_queue* cfg_ack cfg_rdata* scan_out*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Core reset
# rst_n is asserted asynchronously, and in test mode it drives the flops' resets directly. Its
# paths are bounded to one functional period rather than timed to clk, and have no hold check.
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
