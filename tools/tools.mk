# -----------------------------------------------------------------------------
# tools.mk
# Tool commands and options behind the flow's make rules
# -----------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Versions go into every stage's input hash, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null; $(PNR) --version 2>/dev/null)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The script reads rtl/ and constraints/ from the folder that it runs in, so
# that a patched copy of the sources can be synthesized from its own folder.
# $(1) level, $(2) output folder
define synth_recipe
	$(SYNTH) $(abspath tools/synth.tcl) $(1) $(2) $(abspath $(SRAM_LIB) $(SRAM_LEF)) > $(2)/synth.log 2>&1 \
	  || (tail -30 $(2)/synth.log; false)
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(1) stage script, $(2) log file
define pnr_recipe
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || (tail -30 $(2); false)
endef

# Options of the router's own tree builder, passed to the clock tree scripts.
# Without a skew bound it spends skew on timing. The sink slew bound at the
# slow corner keeps register clock pins under sign-off's 150 ps at the typical
# corner, which eight of the top's missed by 1 ps without it. Clusters of at
# most 50 um keep the routed leaves short where a cell's descriptor flops lie
# far apart: without them the routed slew reached 304 ps at the slow corner.
export CTS_OPTIONS := -max_skew 0.15 -max_sink_slew 0.20 -sink_clustering_max_diameter 50

# Script that the route stage sources after detailed routing, for timing
# repair on extracted wires by the router's own command.
export ROUTED_REPAIR := $(abspath tools/routed_repair.tcl)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Command that scripts/scan_sim.sh runs on its file list. Netlists run without
# specify blocks, from X.
export SCAN_SIM_COMMAND := $(SIM) sim --top scan_shift_tb --seed 1 -nospecify --threads $(THREADS)

# Command that the mutant scripts of eco/eco1 and eco/eco3 run on a file list
# and a run's plusargs: the corner testbench on a copy of the RTL with one
# mutant.
export MUTANT_SIM_COMMAND := $(SIM) sim --top timing_unit_corner_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# Command that v2/mutants/run.sh and v3/mutants/run.sh run on the top-level
# testbench's file list and a run's plusargs, on a copy of a release's RTL
# with one mutant. The corner testbench's runs there take MUTANT_SIM_COMMAND,
# and the base change testbench's take BASE_CHANGE_SIM_COMMAND.
export MAIN_MUTANT_SIM_COMMAND := $(SIM) sim --top timing_unit_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# Command that v3/mutants/run.sh runs on the bank collision testbench's file
# list and a run's plusargs, on a copy of release 3.0's RTL with one mutant.
export BANK_COLLISION_SIM_COMMAND := $(SIM) sim --top bank_collision_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# The same for the drop clear testbench
export DROP_CLEAR_SIM_COMMAND := $(SIM) sim --top drop_clear_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# The same for the time wrap testbench
export TIME_WRAP_SIM_COMMAND := $(SIM) sim --top time_wrap_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# The same for the event kind testbench
export EVENT_KIND_SIM_COMMAND := $(SIM) sim --top event_kind_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# Command that scripts/eco3_gatesim.sh runs on a file list and a run's
# plusargs: the corner testbench on a gate netlist of the top, without
# specify blocks, from X.
export ECO3_GATESIM_COMMAND := $(SIM) sim --top timing_unit_corner_tb --seed 1 --timescale 1ns/1ps -nospecify \
                               --threads $(THREADS)

# Command that scripts/register_activity.py runs on a file list and a run's
# plusargs: the top testbench on the RTL, dumping the design to the file that
# ACTIVITY_VCD names when the command runs.
export ACTIVITY_SIM_COMMAND := $(SIM) sim --top timing_unit_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS) \
                               -vcd "$$ACTIVITY_VCD"

# Command that scripts/base_change_sim.sh and the mutant scripts of v2 and v3
# run on a file list and a run's plusargs: the base change testbench on the
# RTL or on gate netlists of both levels, without specify blocks.
export BASE_CHANGE_SIM_COMMAND := $(SIM) sim --top base_change_tb --seed 1 --timescale 1ns/1ps -nospecify \
                                  --threads $(THREADS)

# Commands that scripts/engine_power.sh runs on a file list and a run's
# plusargs: the engine testbench on the RTL or on gate netlists of both
# levels, and the top-level testbench on the gate netlists, without specify
# blocks. The design under test runs in two states from zeros, as in
# sign-off's activity run. In four states the kit's SRAM model sets its read
# data unknown after every clock edge, the unknown values never count as a
# toggle, and the top's return path lost 6 mW on sign-off's workload.
# SIM_ACTIVITY_OPTIONS, added to a run, writes the switching activity of every
# net as SAIF to the file that ACTIVITY_SAIF names, counted from
# ACTIVITY_FROM_PS picoseconds to the end of the run.
export ENGINE_SIM_COMMAND   := $(SIM) sim --top engine_power_tb --seed 1 --timescale 1ns/1ps -nospecify \
                               --two-state=0 --two-state-scope engine_power_tb.dut --threads $(THREADS)
export WORKLOAD_SIM_COMMAND := $(SIM) sim --top timing_unit_tb --seed 1 --timescale 1ns/1ps -nospecify \
                               --two-state=0 --two-state-scope timing_unit_tb.dut --threads $(THREADS)
export SIM_ACTIVITY_OPTIONS := --activity "$$ACTIVITY_SAIF" --activity-from "$$ACTIVITY_FROM_PS"

# -----------------------------------------------------------------------------
# Equivalence checking
# -----------------------------------------------------------------------------

EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_WALL_S   ?= 600

# The chain order in the netlist has no counterpart in the RTL, so both
# sides lose the scan outputs.
EQUIV_REMOVED_PORTS ?= scan_out

# Scan data pins are tied low in the compared netlist. With scan_en held at 0
# they select nothing, but the control rule counts each chain link as a new
# reader of the register before it, and refuses one whose only reader in the
# RTL is a port (the base bus station bits that only pass through).
EQUIV_TIED_PINS ?= SCD

# $(1) pin, $(2) netlist
tie_low = sed -i "s/\.$(1)([^)]*)/.$(1)(1'b0)/" $(2)

# $(1) check folder, $(2) level, $(3) black-box modules, $(4) RTL files
define reference_recipe
	@mkdir -p $(1)/inputs
	$(SYNTH) ref --top $(2) $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --lib $(EQUIV_CELL_LIB) --lib $(SRAM_LIB) --threads $(THREADS) \
	  --findings $(1)/reference.findings -o $(1)/inputs/reference.v \
	  $(filter %_pkg.sv,$(4)) $(filter-out %_pkg.sv,$(4)) > $(1)/reference.log 2>&1 \
	  || (tail -30 $(1)/reference.log; false)
endef

# $(1) check folder, $(2) database
define netlist_recipe
	@mkdir -p $(1)/inputs
	NETLIST_DB=$(2) NETLIST_OUT=$(1)/inputs/netlist.v NETLIST_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	  $(call pnr_recipe,scripts/write_netlist.tcl,$(1)/netlist.log)
	$(foreach pin,$(EQUIV_TIED_PINS),$(call tie_low,$(pin),$(1)/inputs/netlist.v);)
endef

# The checker refuses paths through a link, so it runs in the real folder.
# Exit 0 alone passes: 1 is a difference, 2 no answer, above that a refusal.
# $(1) check folder, $(2) level
define equiv_recipe
	@rm -f $(1)/verdict.txt
	sed -e 's|@TOP@|$(2)|' -e 's|@CELL_LIB@|$(realpath $(EQUIV_CELL_LIB))|' \
	    -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(1)/job.yaml
	cd -P $(1) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log | sed 's/.*Verdict: /$(2): /'; \
	  [ $$status -eq 0 ] || { tail -20 run.log; echo "$(2): exit $$status"; exit 1; }; \
	  grep -h 'Verdict:' run.log | sed 's/.*Verdict: //' > verdict.txt; }
endef

# -----------------------------------------------------------------------------
# Measurement scripts
# -----------------------------------------------------------------------------

# The measurement scripts run in the router's timer, which times a hierarchy
# flat from each level's netlist and parasitics. Each script writes its own
# summary, so the tool's output goes to the log alone.
# $(1) script, $(2) log file
measure_command = $(PNR) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_SEED    ?= 1
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The kit's cell models in their functional form, without timing. A register
# output gets one unit of delay, so that data never races a clock that passes
# more buffers than the clock of its launching register.
SIM_CELL_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
                    -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v

# The testbench writes its results to summary.txt in the folder, and the run
# itself never stops make: a missing summary fails the measurement instead.
# $(1) folder, $(2) testbench module, $(3) sources, $(4) include folders
define sim_recipe
	@mkdir -p $(1)
	@rm -f $(1)/summary.txt
	@printf '%s\n' $(SIM_CELL_OPTIONS) $(addprefix -I,$(4)) $(3) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) --timescale 1ns/1ps \
	  --threads $(THREADS) --build-threads $(THREADS) +summary=$(1)/summary.txt > $(1)/sim.log 2>&1 || true
endef

# Release 2.0's trees are built for power: clusters of up to 40 sinks
# within 150 um, driven to a slow-corner aim of 0.18 ns at the register pins,
# took the partition's tree from 959 to 360 buffers on release 1.3's RTL.
# With release 2.0's gates, a skew bound of 0.15 ns left the ungated port
# registers 0.36 ns ahead of the gated ones (sign-off allows 0.3), and
# 0.10 ns closed it with 467 buffers.
V2_CTS_OPTIONS ?= -max_skew 0.10 -max_sink_slew 0.23 -sink_clustering_size 40 -sink_clustering_max_diameter 150

# Release 3.0 starts from release 2.0's tree options.
V3_CTS_OPTIONS ?= $(V2_CTS_OPTIONS)
