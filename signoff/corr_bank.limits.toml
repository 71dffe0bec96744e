kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func_on"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

# bank share of the 1.6% left at workload power
[limits]
ir_drop_pct = 0.6

# outline frozen with the RTL: 1,205.76 x 530 um, 58% placement utilization of the synthesized bank
[[goal]]
figure = "die_area_um2"
max = 639060
