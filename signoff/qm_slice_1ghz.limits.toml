# Ingress slice partition (four instances of one master), 1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the slice estimate of 20,000

[limits]
ir_drop_pct = 0.5              # share of the 2% per rail; the top takes 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeram_256x64 = 2.0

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
max = 18880
