# -----------------------------------------------------------------------------
# timing_unit_v3.toml
# Sign-off settings of the top level, release 3.0
# -----------------------------------------------------------------------------

include  = "signoff/timing_unit_120mhz.limits.toml"
name     = "timing_unit_v3"
design   = "build/v3/timing_unit.json"
patience = 3

[files]
synth = "build/v3/timing_unit/synth/netlist.v"
def   = "build/v3/timing_unit/final/final.def"
gds   = "build/v3/timing_unit/final/final.gds"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Release 2.0 took 120.65 mW on the same workload run and settings at 100 MHz,
# with each partition at its own run's figure and each SRAM at its grade's
# figure over its view's.
[[goal]]
figure = "power_mw"
max    = 165.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The LEF copy adds antenna gate area to the SRAM's inputs, which the kit's
# LEF leaves out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/v3/timing_unit/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Release 3.0's partition, whose own run is compare_partition_v3
[[macro]]
name   = "compare_partition"
lef    = "build/v3/compare_partition/abstract/compare_partition.lef"
gds    = "build/v3/compare_partition/final/final.gds"
lib    = { ss_100C_1v60 = "build/v3/compare_partition/abstract/compare_partition_ss_100C_1v60.lib", tt_025C_1v80 = "build/v3/compare_partition/abstract/compare_partition_tt_025C_1v80.lib", ff_n40C_1v95 = "build/v3/compare_partition/abstract/compare_partition_ff_n40C_1v95.lib" }
report = "build/signoff/compare_partition_v3/report.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/v3/source/constraints/timing_unit.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/v3/source/constraints/timing_unit.sdc"]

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

# Shift times scan_en as an input, so the internal resets that it holds
# inactive are no longer constant there, and the same synchronizer shows.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "asynchronous assert, released by the two-stage reset synchronizer; in shift scan_en holds the internal resets inactive behind it"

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
# of a stopped queue, and the two sync_lost runs check the flag of ECO 3, an ordinary register in release 2.0.
[[extra_bench]]
top      = "timing_unit_corner_tb"
files    = ["build/v3/source/tests/collision_cover.sv",
            "build/v3/source/tests/timing_unit_corner_tb.sv"]
plusargs = ["+test=shared_bank", "+test=host_write", "+test=queue_write", "+test=run_clear",
            "+test=return_bus", "+test=event_bus", "+test=restart", "+test=restart_wrap",
            "+test=run_set", "+test=sync_lost", "+test=sync_lost_edges", "+test=stall"]
