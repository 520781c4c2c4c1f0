# -----------------------------------------------------------------------------
# compare_partition_v3.toml
# Sign-off settings of the compare partition, release 3.0
# -----------------------------------------------------------------------------

include = ["signoff/compare_partition_120mhz.limits.toml", "signoff/compare_partition.feeds.toml"]
name    = "compare_partition_v3"
design  = "build/v3/compare_partition.json"
patience = 3

[files]
synth = "build/v3/compare_partition/synth/netlist.v"
def   = "build/v3/compare_partition/final/final.def"
gds   = "build/v3/compare_partition/final/final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Release 2.0's partition took 11.80 mW on the same workload run and settings
# at 100 MHz.
[[goal]]
figure = "power_mw"
max    = 15.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The SRAM is not in the partition. The top's RTL around the partition, which
# the testbench runs, holds it, so it needs its model here.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# Release 3.0's constraints, with the bus inputs' and feedthroughs' minimum
# delays
[[mode]]
name = "func"
sdc  = ["build/v3/source/constraints/compare_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/v3/source/constraints/compare_partition.sdc"]

# -----------------------------------------------------------------------------
# Port budgets (Partition Budgets and Bus Plan, 2.3 and 2.7)
# -----------------------------------------------------------------------------

# Each entry holds the tightest slot of its bus: the least -max and the
# greatest -min. Func is counted in ns at 8.333 ns, and shift keeps release
# 2.0's shares of its 40 ns period with release 3.0's minimum delays.
[[timing.port]]
name = ["base_in*"]
modes = ["func"]
input_ns = [0.25, 3.3332]

[[timing.port]]
name = ["base_in*"]
modes = ["shift"]
input_pct = [0.625, 40.0]

[[timing.port]]
name = ["partition_index*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["base_out*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["return_in*"]
modes = ["func"]
input_ns = [0.75, 1.2499]

[[timing.port]]
name = ["return_in*"]
modes = ["shift"]
input_pct = [1.875, 15.0]

[[timing.port]]
name = ["request_in*", "event_in*"]
modes = ["func"]
input_ns = [0.95, 1.6666]

[[timing.port]]
name = ["request_in*", "event_in*"]
modes = ["shift"]
input_pct = [2.375, 20.0]

[[timing.port]]
name = ["return_out*"]
output_pct = [0.0, 37.0]

[[timing.port]]
name = ["request_out*", "event_out*"]
output_pct = [0.0, 32.0]

[[timing.port]]
name = ["channel_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["channel_out*"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["request_out[0]", "request_out[1]"]
reason = "the kind field of the partition's own request slot; refill is the only kind a partition sends, so the field is always 0"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout after a first global placement"
