# timing_unit, 120 MHz grade: limits from the specification

kind = "block"
kit = "sky130hd"
# Ceiling on synthesized cells: twice the level's estimate of about 19,000,
# because synthesis settings alone move the count by about half
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW at 100 MHz, scaled with the clock
[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 7.2 }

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

# The bus bridge and the pin mux set these delays in ns, whatever the clock
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["channel_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["host_*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_refill_rate"
min = 1.0

# Under 7 mm2; the outline follows the grade's cell area at 54%
[[goal]]
figure = "die_area_um2"
max = 6990000
