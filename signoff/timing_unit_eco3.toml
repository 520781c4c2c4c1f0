# -----------------------------------------------------------------------------
# timing_unit_eco3.toml
# Sign-off settings of the top level after ECO 3
# -----------------------------------------------------------------------------

include  = "signoff/timing_unit.limits.toml"
name     = "timing_unit_eco3"
design   = "build/eco3/source/design.json"
patience = 3

# The patched RTL synthesized anew is the reference of equivalence.
[files]
synth = "build/eco3/timing_unit/synth/netlist.v"
def   = "build/eco3/timing_unit/final/final.def"
gds   = "build/eco3/timing_unit/final/final.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# Release 1.2's routed top is the start. The fix is made in metal on its spare
# cells: no cell is added, removed, moved or resized, and fill stays. The
# router needs met1 to met4 for the fix's nets, and every other net's wiring
# is held, so via4 and met5 stay as they are.
[frozen]
start  = "build/eco2/timing_unit/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["via4", "met5"]
except = ["spare_r7_c12_dff_0"]
reason = "ECO 3 joins the spare flip-flop spare_r7_c12_dff_0 to an ungated leaf of the clock tree as the sync_lost register, so the tree gains that one sink"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The 13 spares' pins and the nets that they join, measured on the ECO's
# database
[[goal]]
figure = "nets_rerouted"
max    = 28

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
# cycle timeout in full, because a bench may not load the counter, and checks
# the stall's loss in STATUS bit 3. Each collision run names the rows of the
# collision table that it must hit, the three restart runs check the restart
# of a stopped queue, and the two sync_lost runs check the flag of ECO 3.
[[extra_bench]]
top      = "timing_unit_corner_tb"
files    = ["build/eco3/source/tests/collision_cover.sv",
            "build/eco3/source/tests/timing_unit_corner_tb.sv"]
plusargs = ["+test=shared_bank", "+test=host_write", "+test=queue_write", "+test=run_clear",
            "+test=return_bus", "+test=event_bus", "+test=restart", "+test=restart_wrap",
            "+test=run_set", "+test=sync_lost", "+test=sync_lost_edges", "+test=stall"]
