# -----------------------------------------------------------------------------
# timing_unit_eco2.toml
# Sign-off settings of the top level after ECO 2
# -----------------------------------------------------------------------------

include  = "signoff/timing_unit.limits.toml"
name     = "timing_unit_eco2"
design   = "build/timing_unit_eco1/source/design.json"
patience = 3

# ECO 2 changes no function, so the RTL and its synthesis are release 1.1's.
[files]
synth = "build/eco2/timing_unit/synth/netlist.v"
def   = "build/eco2/timing_unit/final/final.def"
gds   = "build/eco2/timing_unit/final/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Release 1.1's routed top is the start. The ECO adds spare groups and P0's
# delay cells on free sites and moves nothing that was placed.
[frozen]
start  = "build/timing_unit_eco1/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*_dff_*"]
reason = "ECO 2 adds spare cells and changes no function; the spare flip-flops (spare_*_dff_*) count as clock-tree cells, though their clock pins are tied low and join no clock net"

# 192 groups of nine cells on the grid's points, those on a macro moved
# beside it, and a delay cell at each of the two P0 inputs that missed hold
# against the partition's new input budget
[[goal]]
figure = "cells_added"
max    = 1730

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The LEF copy adds antenna gate area to the SRAM's inputs, which the kit's
# LEF leaves out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/timing_unit/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ECO 2's partition, whose own run is compare_partition_eco2
[[macro]]
name   = "compare_partition"
lef    = "build/eco2/compare_partition/abstract/compare_partition.lef"
gds    = "build/eco2/compare_partition/final/final.gds"
lib    = { ss_100C_1v60 = "build/eco2/compare_partition/abstract/compare_partition_ss_100C_1v60.lib", tt_025C_1v80 = "build/eco2/compare_partition/abstract/compare_partition_tt_025C_1v80.lib", ff_n40C_1v95 = "build/eco2/compare_partition/abstract/compare_partition_ff_n40C_1v95.lib" }
report = "build/signoff/compare_partition_eco2/report.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/timing_unit.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/timing_unit.sdc"]

# -----------------------------------------------------------------------------
# SRAM pins
# -----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns slew limit on address and mask pins that no cell of the kit meets; the constraints hold them to the design's own limit"

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["crank_in", "cam_in"]
reason = "engine sensor pins, asynchronous to the core clock"

# The kind field of each partition's own request slot is tied to 0 inside the
# partition, because refill is the only kind a partition sends. The
# partition's timing view gives these outputs no clock, so they show as
# unclocked sources into the pending bits.
[[crossing]]
scheme = "static"
from   = ["u_partition_*.request_out[0]", "u_partition_*.request_out[1]"]
reason = "constant 0 from the partition: the request kind field, whose only value is refill"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assert, released by the two-stage reset synchronizer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout after a first global placement"

# -----------------------------------------------------------------------------
# Corner bench
# -----------------------------------------------------------------------------

# The main bench holds its twelve runs. The stall run waits out the 2^24 - 1
# cycle timeout in full, because a bench may not load the counter. Each
# collision run names the rows of the collision table that it must hit, and
# the three restart runs check the restart of a stopped queue.
[[extra_bench]]
top      = "timing_unit_corner_tb"
files    = ["build/timing_unit_eco1/source/tests/collision_cover.sv",
            "build/timing_unit_eco1/source/tests/timing_unit_corner_tb.sv"]
plusargs = ["+test=shared_bank", "+test=host_write", "+test=queue_write", "+test=run_clear",
            "+test=return_bus", "+test=event_bus", "+test=restart", "+test=restart_wrap",
            "+test=run_set", "+test=stall"]
