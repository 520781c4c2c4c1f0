# compare_partition, 120 MHz grade: limits from the specification

kind = "block"
kit = "sky130hd"
# Ceiling on synthesized cells: twice the level's estimate of about 19,000,
# because synthesis settings alone move the count by about half
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# The largest partition whose four copies keep the die under 7 mm2 at 60%
# and 54%, about 16% above release 2.0's 413,580 um2
[[goal]]
figure = "die_area_um2"
max = 480000
