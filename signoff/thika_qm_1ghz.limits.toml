# Thika-QM top level at the 1 GHz speed grade: its own logic, with the slices and the egress engine as hardened blocks
kind = "block"
kit = "asap7"
cells = 24000                  # ceiling: twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.5              # share of the 2% per rail; each partition takes 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode: the same external delays as at 900 MHz, since the buffer,
# the MACs and the scheduler's wires keep their own timing
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["buf_*"]
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["xoff*"]
modes = ["func"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports (test pins, resets) in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and XOFF latency, from the workload of the top-level testbench
[[goal]]
figure = "bench_slice_mcells_per_s"
min = 722

[[goal]]
figure = "bench_max_xoff_latency_cycles"
max = 6

# The 900 MHz outline of the L, kept so that the speed grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 156100
