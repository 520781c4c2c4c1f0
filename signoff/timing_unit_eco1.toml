# -----------------------------------------------------------------------------
# timing_unit_eco1.toml
# Sign-off settings of the top level after ECO 1
# -----------------------------------------------------------------------------

include  = "signoff/timing_unit.limits.toml"
name     = "timing_unit_eco1"
design   = "build/timing_unit_eco1/source/design.json"
patience = 3

[files]
synth = "build/timing_unit_eco1/synth/netlist.v"
def   = "build/timing_unit_eco1/final/final.def"
gds   = "build/timing_unit_eco1/final/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Release 1.0's routed top is the start. The ECO adds gates beside the queue
# table's registers and moves nothing that was placed.
[frozen]
start  = "build/timing_unit/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 changes the queue table's next-state logic alone"

# Ten gates for each of the 56 queue entries, and up to 100 buffers from
# timing repair, since the index multiplexer lengthens the refill advance path
[[goal]]
figure = "cells_added"
max    = 660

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

[[macro]]
name = "compare_partition"
lef  = "build/compare_partition/abstract/compare_partition.lef"
gds  = "build/compare_partition/final/final.gds"
lib  = { ss_100C_1v60 = "build/compare_partition/abstract/compare_partition_ss_100C_1v60.lib", tt_025C_1v80 = "build/compare_partition/abstract/compare_partition_tt_025C_1v80.lib", ff_n40C_1v95 = "build/compare_partition/abstract/compare_partition_ff_n40C_1v95.lib" }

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
