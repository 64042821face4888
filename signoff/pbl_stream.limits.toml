kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# The outline frozen at RTL freeze: 1,619.04 x 1,254.96 um, from 53% starting
# utilization (standard cells with their scan flops, and the four banks, over the core).
[[goal]]
figure = "die_area_um2"
min = 2031000
max = 2032700
