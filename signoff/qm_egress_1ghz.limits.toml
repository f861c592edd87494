# Egress engine partition, 1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the egress estimate of 22,000

[limits]
ir_drop_pct = 0.5              # share of the 2% per rail; the top takes 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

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

# The 900 MHz outline, kept so that the speed grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 16780
