# -----------------------------------------------------------------------------
# compare_partition_eco2.toml
# Sign-off settings of the compare partition after ECO 2
# -----------------------------------------------------------------------------

include = ["signoff/compare_partition.limits.toml", "signoff/compare_partition.feeds.toml"]
name    = "compare_partition_eco2"
design  = "designs/compare_partition.json"
patience = 3

# ECO 2 changes no function, so the RTL and its synthesis are release 1.0's.
[files]
synth = "build/eco2/compare_partition/synth/netlist.v"
def   = "build/eco2/compare_partition/final/final.def"
gds   = "build/eco2/compare_partition/final/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Release 1.0's routed partition is the start. The ECO removes hold buffers
# of the registered bus inputs and adds spare groups on free sites.
[frozen]
start  = "build/compare_partition/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["hold*", "spare_*_dff_*"]
reason = "hold repair's buffers (hold<N>) on the registered bus inputs come out where hold meets the margin without them under ECO 2's minimum input delay; the spare flip-flops (spare_*_dff_*) count as clock-tree cells, though their clock pins are tied low and join no clock net; ECO 2 adds spare cells and changes no function"

# Nine cells in each of the 18 groups of a 2 by 9 grid, and the hold buffers
# that ECO 2's script measured as removable
[[goal]]
figure = "cells_added"
max    = 162

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 181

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

# The constraints are the patched copy, with the registered bus inputs'
# minimum delay.
[[mode]]
name = "func"
sdc  = ["build/eco2/source/constraints/compare_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco2/source/constraints/compare_partition.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, as shares of the period (Partition Budgets and Bus Plan, 2.3)
# -----------------------------------------------------------------------------

# The slots of one bus carry different budgets, and each entry below holds
# the tightest slot of its bus.

# The registered bus inputs have a minimum delay of 0.25 ns (Partition
# Budgets and Bus Plan, 2.5), a share of each mode's period.
[[timing.port]]
name = ["base_in*"]
modes = ["func"]
input_pct = [2.5, 40.0]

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
input_pct = [2.5, 15.0]

[[timing.port]]
name = ["return_in*"]
modes = ["shift"]
input_pct = [0.625, 15.0]

[[timing.port]]
name = ["request_in*", "event_in*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["return_out*"]
output_pct = [0.0, 37.0]

[[timing.port]]
name = ["request_out*", "event_out*"]
output_pct = [0.0, 32.0]

[[timing.port]]
name = ["channel_out*"]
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
