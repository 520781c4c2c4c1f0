# -----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of the timing unit by level and stage
# -----------------------------------------------------------------------------

THREADS      ?= 8
SIGNOFF_MODE ?= func
VIEWER       ?= openroad
EXTRACTOR    ?= openroad

BUILD   := build
LEVELS  := compare_partition timing_unit
STAGES  := synth floorplan pdn place cts route eco final
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

SRAM     := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS    := $(BUILD)/timing_unit/views
SRAM_LEF := $(VIEWS)/$(SRAM).lef
SRAM_LIB := $(VIEWS)/$(SRAM).lib

# Stage of the partition whose LEF and Liberty the top reads
PARTITION_STAGE ?= final
PARTITION_VIEWS := $(BUILD)/compare_partition/abstract
PARTITION_LEF   := $(PARTITION_VIEWS)/compare_partition.lef
PARTITION_LIBS  := $(foreach corner,$(CORNERS),$(PARTITION_VIEWS)/compare_partition_$(corner).lib)

RTL    := $(sort $(wildcard rtl/*.sv))

# Build folder and RTL of a level for the measurements, equivalence and scan
# simulation. An ECO's run sets timing_unit_DIR and timing_unit_RTL to its own.
level_dir  = $(or $($(1)_DIR),$(BUILD)/$(1))
level_rtl  = $(or $($(1)_RTL),$(RTL))
XCHECK_DIR ?= $(BUILD)/xcheck
COMMON := flow/common/setup.tcl flow/common/outline.tcl flow/common/extract.tcl

include tools/tools.mk

export THREADS SIGNOFF_MODE EXTRACTOR
export VIEWS_DIR := $(abspath $(VIEWS))

.PHONY: all views abstract handoff gds clean FORCE $(STAGES) equiv check-floorplan
.DELETE_ON_ERROR:

all: place

# -----------------------------------------------------------------------------
# Run-time views of the SRAM
# -----------------------------------------------------------------------------

# The router sees no antenna area on the macro's pins, so each input gets a
# gate area in the copy.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# No cell meets the 0.04 ns slew limit on address and mask pins, and it stops
# timing repair. The SDC holds those pins to its own limit instead.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

views: $(SRAM_LEF) $(SRAM_LIB)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content, not on new file dates. Each shell hashes into a file
# of its own, because makes that run side by side check the same stamps.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(SIGNOFF_MODE)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Stage rules
# -----------------------------------------------------------------------------

level_scripts = $(COMMON) flow/$(1)/setup.tcl flow/$(1)/settings.tcl constraints/$(1).sdc tools/tools.mk

# $(1) level
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha: tools/synth.tcl constraints/$(1).sdc $(RTL) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synth_recipe,$(1),$(BUILD)/$(1)/synth)

synth-$(1): $(BUILD)/$(1)/synth/netlist.v
.PHONY: synth-$(1)
endef

# $(1) level, $(2) layout stage, $(3) files that it reads beside its scripts
define layout_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(call level_scripts,$(1)) flow/$(1)/$(2).tcl $(3) FORCE
	$$(hash_inputs)

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	BUILD_DIR=$(BUILD)/$(1) $$(call pnr_recipe,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2)/$(2).log)

$(BUILD)/$(1)/$(2)/$(2).png: $(BUILD)/$(1)/$(2)/$(2).odb flow/common/picture.tcl
	BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) LEFS="$($(1)_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/$(2)/picture.log 2>&1

$(2)-$(1): $(BUILD)/$(1)/$(2)/$(2).odb $(BUILD)/$(1)/$(2)/$(2).png
.PHONY: $(2)-$(1)
endef

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

KLAYOUT   ?= klayout
PLATFORM  := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS  := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(SRAM_KIT)/gds/$(SRAM).gds
BASE_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

# The final DEF streamed with the layouts of its cells and macros.
# $(1) level
define gds_rules
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.odb flow/common/stream_gds.py $($(1)_gds)
	GDS_DEF=$(BUILD)/$(1)/final/final.def GDS_OUT=$$@.part GDS_TECH=$(PLATFORM)/sky130hd.lyt \
	  GDS_LEFS="$(BASE_LEFS) $($(1)_lefs)" GDS_FILES="$(CELL_GDS) $($(1)_gds)" \
	  $(KLAYOUT) -b -r flow/common/stream_gds.py > $(BUILD)/$(1)/final/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/final/gds.log; false)
	mv $$@.part $$@

gds-$(1): $(BUILD)/$(1)/final/final.gds
final-$(1): $(BUILD)/$(1)/final/final.gds
.PHONY: gds-$(1)
endef

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# The partition's height follows the top's core, which the top's cell area sets.
compare_partition_lefs  := $(abspath $(SRAM_LEF))
compare_partition_plan  := $(BUILD)/timing_unit/synth/netlist.v
compare_partition_views :=
compare_partition_gds   :=

# Every stage of the top reads the partition's LEF and Liberty.
timing_unit_lefs  := $(abspath $(SRAM_LEF) $(PARTITION_LEF))
timing_unit_plan  :=
timing_unit_views := $(PARTITION_LEF) $(PARTITION_LIBS)
timing_unit_gds   := $(SRAM_GDS) $(BUILD)/compare_partition/final/final.gds

define level_rules
$(call synth_rules,$(1))
$(call layout_rules,$(1),floorplan,$(BUILD)/$(1)/synth/netlist.v $($(1)_plan) $($(1)_views))
$(call layout_rules,$(1),pdn,$(BUILD)/$(1)/floorplan/floorplan.odb $($(1)_views))
$(call layout_rules,$(1),place,$(BUILD)/$(1)/pdn/pdn.odb $($(1)_views))
$(call layout_rules,$(1),cts,$(BUILD)/$(1)/place/place.odb $($(1)_views))
$(call layout_rules,$(1),route,$(BUILD)/$(1)/cts/cts.odb flow/common/ports.tcl $(ROUTED_REPAIR) $($(1)_views))
$(call layout_rules,$(1),eco,$(BUILD)/$(1)/route/route.odb flow/common/eco.tcl $($(1)_views))
$(call layout_rules,$(1),final,$(BUILD)/$(1)/eco/eco.odb $($(1)_views))
$(call gds_rules,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's clock trunk
$(BUILD)/timing_unit/cts/inputs.sha: flow/common/clock.tcl

$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# -----------------------------------------------------------------------------
# Partition views for the top
# -----------------------------------------------------------------------------

$(PARTITION_VIEWS)/inputs.sha: $(call level_scripts,compare_partition) flow/compare_partition/abstract.tcl \
                               $(BUILD)/compare_partition/$(PARTITION_STAGE)/$(PARTITION_STAGE).odb FORCE
	$(hash_inputs)

$(PARTITION_LEF): $(PARTITION_VIEWS)/inputs.sha
	BUILD_DIR=$(BUILD)/compare_partition VIEW=lef ABSTRACT_STAGE=$(PARTITION_STAGE) \
	  $(call pnr_recipe,flow/compare_partition/abstract.tcl,$(@D)/lef.log)

# Each corner's Liberty comes from a session of its own, and from constraints
# without driving cells, so that the top's arcs carry neither.
$(PARTITION_VIEWS)/compare_partition_%.lib: $(PARTITION_VIEWS)/inputs.sha
	grep -v set_driving_cell constraints/compare_partition.sdc > $(@D)/views_$*.sdc
	BUILD_DIR=$(BUILD)/compare_partition VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=$(PARTITION_STAGE) \
	  $(call pnr_recipe,flow/compare_partition/abstract.tcl,$(@D)/lib_$*.log)

abstract: $(PARTITION_LEF) $(PARTITION_LIBS)

# -----------------------------------------------------------------------------
# Top-level views for chip integration
# -----------------------------------------------------------------------------

TOP_VIEWS := $(BUILD)/timing_unit/abstract
TOP_LEF   := $(TOP_VIEWS)/timing_unit.lef
TOP_LIBS  := $(foreach corner,$(CORNERS),$(TOP_VIEWS)/timing_unit_$(corner).lib)

$(TOP_VIEWS)/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/abstract.tcl \
                         $(BUILD)/timing_unit/final/final.odb $(timing_unit_views) FORCE
	$(hash_inputs)

$(TOP_LEF): $(TOP_VIEWS)/inputs.sha
	BUILD_DIR=$(BUILD)/timing_unit VIEW=lef ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lef.log)

$(TOP_VIEWS)/timing_unit_%.lib: $(TOP_VIEWS)/inputs.sha
	grep -v set_driving_cell constraints/timing_unit.sdc > $(@D)/views_$*.sdc
	BUILD_DIR=$(BUILD)/timing_unit VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lib_$*.log)

top-views: $(TOP_LEF) $(TOP_LIBS)
.PHONY: top-views

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# GDS, LEF, Liberty and SPEF for each corner, netlist and the constraints of
# each mode for both levels, from their final stages under plain names.
HANDOFF := $(BUILD)/handoff

compare_partition_handoff_lef  := $(PARTITION_LEF)
compare_partition_handoff_libs := $(PARTITION_VIEWS)
timing_unit_handoff_lef        := $(TOP_LEF)
timing_unit_handoff_libs       := $(TOP_VIEWS)

# $(1) level
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.odb
$(HANDOFF)/$(1)/$(1).lef: $($(1)_handoff_lef)
$(HANDOFF)/$(1)/$(1)_%.lib: $($(1)_handoff_libs)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/final_$$*.spef $$@

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef:
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v:
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/final$$(suffix $$@) $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final/final.odb flow/common/mode_sdc.tcl constraints/$(1).sdc
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SIGNOFF_MODE=$$* SDC_OUT=$$(abspath $$@) \
	  $$(call pnr_recipe,flow/common/mode_sdc.tcl,$$(@D)/$(1)_$$*_sdc.log)

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc) \
              $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)
.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Release 1.1 takes ECO 1's top, in build/handoff_eco1, with these partition
# views. Release 1.2 has both levels of ECO 2 in build/handoff_eco2.
handoff: $(addprefix handoff-,$(LEVELS)) handoff-eco1 handoff-eco2 handoff-eco3
gds: $(addprefix gds-,$(LEVELS))

# -----------------------------------------------------------------------------
# Equivalence checking
# -----------------------------------------------------------------------------

# The netlist of the last layout stage is proved equal to the RTL. The top
# compares the partitions and the SRAMs at their pins.
EQUIV_STAGE ?= $(lastword $(STAGES))

compare_partition_boxes :=
timing_unit_boxes       := compare_partition

# $(1) level
define equiv_rules
$(call level_dir,$(1))/equiv/inputs/netlist.v: $(call level_dir,$(1))/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb scripts/write_netlist.tcl tools/tools.mk
	$$(call netlist_recipe,$(call level_dir,$(1))/equiv,$(call level_dir,$(1))/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb)

$(call level_dir,$(1))/equiv/inputs/reference.v: $(call level_rtl,$(1)) $(SRAM_LIB) tools/tools.mk
	$$(call reference_recipe,$(call level_dir,$(1))/equiv,$(1),$($(1)_boxes),$(call level_rtl,$(1)))

$(call level_dir,$(1))/equiv/verdict.txt: $(call level_dir,$(1))/equiv/inputs/netlist.v $(call level_dir,$(1))/equiv/inputs/reference.v tools/equiv.yaml
	$$(call equiv_recipe,$(call level_dir,$(1))/equiv,$(1))

equiv-$(1): $(call level_dir,$(1))/equiv/verdict.txt
.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
equiv: $(addprefix equiv-,$(LEVELS))

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# The last layout stage and the flow settings against the floorplan targets.
# Utilization is a target of the finished layout, so it is judged there.
FLOORPLAN_CHECKER ?= openroad
FLOORPLAN_STAGE   ?= $(lastword $(STAGES))

define floorplan_check_rules
check-floorplan-$(1): $(call level_dir,$(1))/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).odb
	LEVEL=$(1) DEF=$(call level_dir,$(1))/$(FLOORPLAN_STAGE)/$(FLOORPLAN_STAGE).def LEFS="$($(1)_lefs)" \
	  $(FLOORPLAN_CHECKER) -no_splash -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level))))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Sign-off groups that need only the sources
CI_CHECKS   ?= lock,design,bench,coverage,mutants
SIGNOFF_OUT := $(BUILD)/signoff
LAST_STAGE  := $(lastword $(STAGES))

define ci_rules
ci-function-$(1):
	signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $$(or $$(ci_$(1)_threads),$(THREADS)) --out $(SIGNOFF_OUT)/ci_$(1)

ci-early-$(1): $(BUILD)/$(1)/place/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place/place.def -j $(THREADS) --out $(SIGNOFF_OUT)/early_$(1)

ci-slack-$(1): $(BUILD)/$(1)/$(LAST_STAGE)/$(LAST_STAGE).odb
	scripts/check_stage_slack.sh $(1) $(BUILD)/$(1)/$(LAST_STAGE)/$(LAST_STAGE).rpt

.PHONY: ci-function-$(1) ci-early-$(1) ci-slack-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

ci-function: $(addprefix ci-function-,$(LEVELS)) ci-function-eco1 ci-function-eco2 ci-function-eco3
ci-early:    $(addprefix ci-early-,$(LEVELS))
ci-slack:    $(addprefix ci-slack-,$(LEVELS))

# ECO 1: its sources' checks and the mutants of its restart logic, then the
# ECO script on the routed top, its slack and its equivalence with the
# patched RTL
CI_ECO1_CHECKS ?= lock,design,bench

ci-function-eco1: eco1-source
	signoff run signoff/timing_unit_eco1.toml --only $(CI_ECO1_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_eco1
	$(MAKE) eco1-mutants THREADS=$(CI_SIDE_THREADS)

ci-eco1: eco1
	scripts/check_stage_slack.sh timing_unit_eco1 $(ECO1)/final/final.rpt
	$(MAKE) equiv-timing_unit $(ECO1_LEVEL)

# ECO 2: the sources' checks of both configurations, then both levels of the
# ECO through routing and fill, their slack, the early checks on the ECO
# databases and the equivalence of both netlists with their RTL
CI_ECO2_CHECKS ?= lock,design,bench

ci-function-eco2: eco1-source eco2-source
	signoff run signoff/compare_partition_eco2.toml --only $(CI_ECO2_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_eco2_partition
	signoff run signoff/timing_unit_eco2.toml --only $(CI_ECO2_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_eco2_top

ci-eco2: eco2
	scripts/check_stage_slack.sh compare_partition_eco2 $(ECO2_PARTITION)/final/final.rpt
	scripts/check_stage_slack.sh timing_unit_eco2 $(ECO2_TOP)/final/final.rpt
	signoff run signoff/compare_partition_eco2.toml --early $(ECO2_PARTITION)/eco/eco.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early_eco2_partition
	signoff run signoff/timing_unit_eco2.toml --early $(ECO2_TOP)/eco/eco.def -j $(THREADS) --out $(SIGNOFF_OUT)/early_eco2_top
	$(MAKE) equiv $(ECO2_LEVEL)

# ECO 3: its sources' checks and the mutants of the flag's logic, then the
# ECO script on release 1.2's routed top through fill, its slack, the early
# checks on its database, its equivalence with the patched RTL, the wiring
# comparison with release 1.2 and the flag's runs on the routed netlist
CI_ECO3_CHECKS ?= lock,design,bench

ci-function-eco3: eco1-source eco3-source
	signoff run signoff/timing_unit_eco3.toml --only $(CI_ECO3_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_eco3
	$(MAKE) eco3-mutants THREADS=$(CI_SIDE_THREADS)

ci-eco3: eco3
	scripts/check_stage_slack.sh timing_unit_eco3 $(ECO3_TOP)/final/final.rpt
	signoff run signoff/timing_unit_eco3.toml --early $(ECO3_TOP)/eco/eco.def -j $(THREADS) --out $(SIGNOFF_OUT)/early_eco3
	$(MAKE) equiv-timing_unit wiring-diff-eco3 $(ECO3_LEVEL)
	$(MAKE) eco3-gatesim ECO3_NETLIST=$(ECO3_TOP)/final/final.v

# Release 2.0: its sources' checks at both levels and the mutants of its gate
# and lane enables, then both levels through routing and fill, their slack,
# the early checks on their placed databases and the equivalence of both
# final netlists with release 2.0's RTL
CI_V2_CHECKS ?= lock,design,bench

ci-function-v2: v2-source
	signoff run signoff/compare_partition_v2.toml --only $(CI_V2_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_v2_partition
	signoff run signoff/timing_unit_v2.toml --only $(CI_V2_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_v2_top
	$(MAKE) v2-mutants THREADS=$(CI_SIDE_THREADS)

ci-v2: v2
	scripts/check_stage_slack.sh compare_partition_v2 $(V2)/compare_partition/final/final.rpt
	scripts/check_stage_slack.sh timing_unit_v2 $(V2)/timing_unit/final/final.rpt
	signoff run signoff/compare_partition_v2.toml --early $(V2)/compare_partition/place/place.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early_v2_partition
	signoff run signoff/timing_unit_v2.toml --early $(V2)/timing_unit/place/place.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early_v2_top
	$(V2_MAKE) equiv

# Release 3.0: the same as release 2.0's, on build/v3, and the floorplan and
# scan chain check of its routed layout. Release 2.0's layout has left CI for
# its own sign-off target, signoff-v2, to make room.
CI_V3_CHECKS ?= lock,design,bench

ci-function-v3: v3-source
	signoff run signoff/compare_partition_v3.toml --only $(CI_V3_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_v3_partition
	signoff run signoff/timing_unit_v3.toml --only $(CI_V3_CHECKS) -j $(CI_SIDE_THREADS) --out $(SIGNOFF_OUT)/ci_v3_top
	$(MAKE) v3-mutants THREADS=$(CI_SIDE_THREADS)

ci-v3: v3
	scripts/check_stage_slack.sh compare_partition_v3 $(V3)/compare_partition/final/final.rpt
	scripts/check_stage_slack.sh timing_unit_v3 $(V3)/timing_unit/final/final.rpt
	signoff run signoff/compare_partition_v3.toml --early $(V3)/compare_partition/place/place.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early_v3_partition
	signoff run signoff/timing_unit_v3.toml --early $(V3)/timing_unit/place/place.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/early_v3_top
	$(V3_MAKE) check-floorplan
	$(V3_MAKE) equiv

# The flow runs at full size through its last stage at every level, beside
# the checks that need only the sources. The top's function checks take
# longest, so they keep most threads; the flow keeps THREADS.
CI_TOP_THREADS  ?= 6
CI_SIDE_THREADS ?= 2

# Once the releases' layouts are routed, their checks and the three ECOs run
# side by side. ECO 2's partition starts beside ECO 1's top, and ECO 3 follows
# ECO 2's top.
CI_ECO_THREADS ?= 4

ci-release-checks:
	$(MAKE) ci-slack check-floorplan ci-early equiv measure

ci-layout:
	$(MAKE) $(LAST_STAGE) abstract
	$(MAKE) -j 4 ci-release-checks ci-eco1 ci-eco2 ci-eco3 THREADS=$(CI_ECO_THREADS)

# Release 3.0 is a new implementation and needs no earlier layout, so it
# runs beside the releases from the start.
ci:
	$(MAKE) -j 8 ci-layout ci-v3 ci-function-timing_unit ci-function-compare_partition ci-function-eco1 \
	  ci-function-eco2 ci-function-eco3 ci-function-v2 ci-function-v3 \
	  ci_timing_unit_threads=$(CI_TOP_THREADS) ci_compare_partition_threads=$(CI_SIDE_THREADS) V3_THREADS=8

.PHONY: ci ci-function ci-early ci-slack ci-layout ci-release-checks ci-eco1 ci-function-eco1 ci-eco2 ci-function-eco2 \
        ci-eco3 ci-function-eco3 ci-v2 ci-function-v2 ci-v3 ci-function-v3

# -----------------------------------------------------------------------------
# Picture for the README
# -----------------------------------------------------------------------------

# doc/images/LEVEL.png are generated here and committed.
DOC_PICTURE_STAGE ?= $(LAST_STAGE)

define doc_picture_recipe
	BUILD_DIR=$(BUILD)/$(1) STAGE=$(DOC_PICTURE_STAGE) PIXELS=1000 PICTURE=$(abspath doc/images/$(1).png) \
	  LEFS="$($(1)_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD)/$(1)/doc_picture.log 2>&1

endef

doc-picture: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(DOC_PICTURE_STAGE)/$(DOC_PICTURE_STAGE).odb)
	$(foreach level,$(LEVELS),$(call doc_picture_recipe,$(level)))

.PHONY: doc-picture

# -----------------------------------------------------------------------------
# Clock reports
# -----------------------------------------------------------------------------

# On the clock tree stage: the flat clock estimate across both levels, and
# each level's latency, slack and station paths in both modes
CLOCK_MODES := func shift

clock-estimate: $(BUILD)/timing_unit/cts/cts.odb $(PARTITION_LIBS)
	BUILD_DIR=$(BUILD)/timing_unit $(call pnr_recipe,scripts/clock_estimate.tcl,$(BUILD)/timing_unit/cts/clock_estimate.log)
	@cat $(BUILD)/timing_unit/cts/clock_estimate.rpt

# $(1) level, $(2) mode
define clock_timing_recipe
	LEVEL=$(1) SIGNOFF_MODE=$(2) BUILD_DIR=$(BUILD)/$(1) \
	  $(call pnr_recipe,scripts/clock_timing.tcl,$(BUILD)/$(1)/cts/clock_timing_$(2).log)
	@cat $(BUILD)/$(1)/cts/clock_timing_$(2).rpt

endef

# $(1) level
define clock_timing_rules
clock-timing-$(1): $(BUILD)/$(1)/cts/cts.odb
	$$(foreach mode,$(CLOCK_MODES),$$(call clock_timing_recipe,$(1),$$(mode)))
.PHONY: clock-timing-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call clock_timing_rules,$(level))))
clock-report: clock-estimate $(addprefix clock-timing-,$(LEVELS))

.PHONY: clock-estimate clock-report

# -----------------------------------------------------------------------------
# Measurements
# -----------------------------------------------------------------------------

# The targets that the sign-off command does not measure, on the databases of
# one stage. Each level's netlist is written from that stage's database unless
# LEVEL_NETLIST names one. The routed stages extract a SPEF for each corner,
# which LEVEL_SPEF names with % for the corner. Before routing, flat timing
# uses the placement estimate.
MEASURE_STAGE   ?= $(lastword $(STAGES))
MEASURE_CORNERS := ss_100C_1v60 ff_n40C_1v95
MEASURE_MODES   := func shift
MEASURE_DIR     := $(BUILD)/measure/$(MEASURE_STAGE)

routed_spef = $(if $(filter route final,$(MEASURE_STAGE)),$(call level_dir,$(1))/$(MEASURE_STAGE)/$(MEASURE_STAGE)_%.spef)

compare_partition_NETLIST ?=
timing_unit_NETLIST       ?=
compare_partition_SPEF    ?= $(call routed_spef,compare_partition)
timing_unit_SPEF          ?= $(call routed_spef,timing_unit)

SRAM_MODEL := $(SRAM_KIT)/verilog/$(SRAM).v

measure_db         = $(call level_dir,$(1))/$(MEASURE_STAGE)/$(MEASURE_STAGE).odb
measure_netlist    = $(or $($(1)_NETLIST),$(MEASURE_DIR)/$(1)/netlist.v)
measure_estimate   = $(MEASURE_DIR)/$(1)/estimated_$(2).spef
measure_spef       = $(if $($(1)_SPEF),$(subst %,$(2),$($(1)_SPEF)),$(call measure_estimate,$(1),$(2)))
measure_parasitics = $(if $($(1)_SPEF),extracted,placement estimate (no SPEF yet))

# Prints summaries and fails on a FAIL line or on a summary that is missing,
# which marks a run that stopped before its end.
# $(1) summary files
define judge_summaries
	@status=0; for summary in $(1); do \
	  if [ -s $$summary ]; then cat $$summary; if grep -q '^FAIL' $$summary; then status=1; fi; \
	  else echo "FAIL  $$summary was not written, see the log beside it"; status=1; fi; \
	done; exit $$status
endef

# The measured netlists keep the antenna diodes, whose pins load the nets in
# flat timing, the Liberty check and input hold as in the view and sign-off.
# $(1) level
define measure_level_rules
$(MEASURE_DIR)/$(1)/netlist.v: $(call measure_db,$(1)) scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ NETLIST_KEEP_ANTENNAS=1 $$(call pnr_recipe,scripts/write_netlist.tcl,$$(@D)/netlist.log)

$(foreach corner,$(MEASURE_CORNERS),$(call measure_estimate,$(1),$(corner))) &: \
    $(call measure_db,$(1)) scripts/write_parasitics.tcl $(call level_scripts,$(1))
	@mkdir -p $(MEASURE_DIR)/$(1)
	LEVEL=$(1) STAGE=$(MEASURE_STAGE) SPEF_PREFIX=$(MEASURE_DIR)/$(1)/estimated BUILD_DIR=$(call level_dir,$(1)) \
	  $$(call pnr_recipe,scripts/write_parasitics.tcl,$(MEASURE_DIR)/$(1)/parasitics.log)

$(MEASURE_DIR)/hold/$(1).txt: $(call measure_db,$(1)) $(call level_dir,$(1))/synth/netlist.v scripts/hold_share.tcl signoff/pending
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=$(1) DB=$$< SYNTH_NETLIST=$(call level_dir,$(1))/synth/netlist.v SUMMARY=$$@ \
	  $$(call measure_command,scripts/hold_share.tcl,$$(@:.txt=.log)) || true

# Utilization by the floorplan check, which reads the stage's DEF
$(MEASURE_DIR)/utilization/$(1).txt: $(call measure_db,$(1)) scripts/check_floorplan.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=$(1) DEF=$(call level_dir,$(1))/$(MEASURE_STAGE)/$(MEASURE_STAGE).def LEFS="$$($(1)_lefs)" \
	  $(FLOORPLAN_CHECKER) -no_splash -exit scripts/check_floorplan.tcl > $$(@:.txt=.log) 2>&1 || true
	@grep '^\(PASS\|FAIL\) *utilization ' $$(@:.txt=.log) | sed 's/^\([A-Z]*\) *utilization */\1  utilization      $(1): /' > $$@.new || true
	@if [ -s $$@.new ]; then mv $$@.new $$@; else rm -f $$@.new; fi
endef

$(foreach level,$(LEVELS),$(eval $(call measure_level_rules,$(level))))

MEASURE_NETLISTS := $(foreach level,$(LEVELS),$(call measure_netlist,$(level)))
MEASURE_SPEFS    := $(foreach level,$(LEVELS),$(foreach corner,$(MEASURE_CORNERS),$(call measure_spef,$(level),$(corner))))

# Flat timing: one session for each corner and mode, for slack or for the
# clock arrival at every register and SRAM clock pin.
# $(1) timing or clock, $(2) corner, $(3) mode
define flat_rules
$(MEASURE_DIR)/flat/$(1)_$(2)_$(3).txt: $(MEASURE_NETLISTS) $(MEASURE_SPEFS) $(SRAM_LIB) \
    constraints/timing_unit.sdc scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@MEASURE=$(1) CORNER=$(2) MODE=$(3) SUMMARY=$$@ REPORT_DIR=$$(@D) SDC=constraints/timing_unit.sdc SRAM_LIB=$(SRAM_LIB) \
	  TOP_NETLIST=$(call measure_netlist,timing_unit) PARTITION_NETLIST=$(call measure_netlist,compare_partition) \
	  TOP_SPEF=$(call measure_spef,timing_unit,$(2)) PARTITION_SPEF=$(call measure_spef,compare_partition,$(2)) \
	  PARASITICS="top $(call measure_parasitics,timing_unit); partition $(call measure_parasitics,compare_partition)" \
	  $$(call measure_command,scripts/flat_timing.tcl,$$(@:.txt=.log)) || true
endef

$(foreach kind,timing clock,$(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES), \
  $(eval $(call flat_rules,$(kind),$(corner),$(mode))))))

flat_summaries = $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/flat/$(1)_$(corner)_$(mode).txt))

# The top's Liberty view as a chip times it, in a wrapper netlist, against
# flat timing of the same layout, port by port. The views, netlist and SPEF
# are those of the measured top, so an ECO's run compares its own. Every
# corner of the hand-off views is compared once the layout is routed, since
# the typical corner has no placement estimate.
LIBERTY_VIEWS      ?= $(call level_dir,timing_unit)/abstract
LIBERTY_CORNERS    := $(if $(filter route final,$(MEASURE_STAGE)),$(CORNERS),$(MEASURE_CORNERS))
LIBERTY_SDC        ?= constraints/timing_unit.sdc
LIBERTY_DIR        ?= $(MEASURE_DIR)/liberty
LIBERTY_NETLIST    ?= $(call measure_netlist,timing_unit)
LIBERTY_SPEF       ?= $(call measure_spef,timing_unit,%)
LIBERTY_PARASITICS ?= $(call measure_parasitics,timing_unit)
TECH_LEF           := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef

# $(1) corner, $(2) mode
define liberty_rules
$(LIBERTY_DIR)/$(1)_$(2).txt: $(LIBERTY_VIEWS)/timing_unit_$(1).lib $(LIBERTY_VIEWS)/timing_unit.lef \
    $(LIBERTY_NETLIST) $(subst %,$(1),$(LIBERTY_SPEF)) $(call measure_netlist,compare_partition) \
    $(call measure_spef,compare_partition,$(1)) $(SRAM_LIB) $(LIBERTY_SDC) scripts/compare_liberty.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@CORNER=$(1) MODE=$(2) SUMMARY=$$@ SDC=$(LIBERTY_SDC) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) \
	  VIEW_LIB=$(LIBERTY_VIEWS)/timing_unit_$(1).lib VIEW_LEF=$(LIBERTY_VIEWS)/timing_unit.lef \
	  TOP_NETLIST=$(LIBERTY_NETLIST) PARTITION_NETLIST=$(call measure_netlist,compare_partition) \
	  TOP_SPEF=$(subst %,$(1),$(LIBERTY_SPEF)) PARTITION_SPEF=$(call measure_spef,compare_partition,$(1)) \
	  PARASITICS="top $(LIBERTY_PARASITICS); partition $(call measure_parasitics,compare_partition)" \
	  $$(call measure_command,scripts/compare_liberty.tcl,$$(@:.txt=.log)) || true
endef

$(foreach corner,$(LIBERTY_CORNERS),$(foreach mode,$(MEASURE_MODES),$(eval $(call liberty_rules,$(corner),$(mode)))))

# Bus plan and budgets against the partition's pins, stations and SDC. The
# releases give every input a minimum delay of 0 ns, and ECO 2 gives the
# registered bus inputs the one in the budget table's minimum column.
PARTITION_SDC     ?= constraints/compare_partition.sdc
BUDGET_MIN_COLUMN  ?=
BUDGET_FUNC_COLUMN ?=

$(MEASURE_DIR)/budgets/compare_partition.txt: $(call measure_db,compare_partition) doc/budgets.rst \
    $(PARTITION_SDC) scripts/check_budgets.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@DB=$< DOC=doc/budgets.rst SDC=$(PARTITION_SDC) MIN_COLUMN="$(BUDGET_MIN_COLUMN)" FUNC_COLUMN="$(BUDGET_FUNC_COLUMN)" SUMMARY=$@ \
	  $(call measure_command,scripts/check_budgets.tcl,$(@:.txt=.log)) || true

# Hold at every partition input: flat, at each of the four copies, and for
# the partition alone against its budgets
# $(1) flat or alone, $(2) corner, $(3) mode
define input_hold_rules
$(MEASURE_DIR)/inputs/$(1)_$(2)_$(3).txt: $(MEASURE_NETLISTS) $(MEASURE_SPEFS) $(SRAM_LIB) constraints/timing_unit.sdc \
    $(PARTITION_SDC) scripts/input_hold.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@SCOPE=$(subst alone,partition,$(1)) CORNER=$(2) MODE=$(3) SUMMARY=$$@ TABLE=$$(@:.txt=.csv) SRAM_LIB=$(SRAM_LIB) \
	  SDC=$(if $(filter flat,$(1)),constraints/timing_unit.sdc,$(PARTITION_SDC)) \
	  TOP_NETLIST=$(call measure_netlist,timing_unit) PARTITION_NETLIST=$(call measure_netlist,compare_partition) \
	  TOP_SPEF=$(call measure_spef,timing_unit,$(2)) PARTITION_SPEF=$(call measure_spef,compare_partition,$(2)) \
	  $$(call measure_command,scripts/input_hold.tcl,$$(@:.txt=.log)) || true
endef

$(foreach scope,flat alone,$(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES), \
  $(eval $(call input_hold_rules,$(scope),$(corner),$(mode))))))

# Distance from every register to its nearest spare group, and the spare list
# $(1) level
define spare_rules
$(MEASURE_DIR)/spares/$(1).txt: $(call measure_db,$(1)) scripts/spare_report.tcl signoff/pending
	@mkdir -p $$(@D)
	@rm -f $$@
	@LEVEL=$(1) DB=$$< PENDING=signoff/pending SUMMARY=$$@ LIST=$$(@:.txt=.csv) \
	  $$(call measure_command,scripts/spare_report.tcl,$$(@:.txt=.log)) || true
endef

$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# Gate-level simulation of both levels' netlists
$(MEASURE_DIR)/gate/probes.svh: $(MEASURE_NETLISTS) scripts/gate_probes.tcl
	@mkdir -p $(@D)
	tclsh scripts/gate_probes.tcl $(call measure_netlist,timing_unit) $(call measure_netlist,compare_partition) $@

$(MEASURE_DIR)/gate/summary.txt: $(MEASURE_DIR)/gate/probes.svh $(MEASURE_NETLISTS) $(SRAM_MODEL) \
    tests/gate_latency_tb.sv tests/host_commands.svh
	$(call sim_recipe,$(@D),gate_latency_tb,$(SRAM_MODEL) $(MEASURE_NETLISTS) tests/gate_latency_tb.sv,$(@D) tests)

# Four-state simulation of the RTL
$(XCHECK_DIR)/summary.txt: $(call level_rtl,timing_unit) $(SRAM_MODEL) tests/xcheck_tb.sv tests/host_commands.svh
	$(call sim_recipe,$(@D),xcheck_tb,$(SRAM_MODEL) $(filter %_pkg.sv,$(call level_rtl,timing_unit)) \
	  $(filter-out %_pkg.sv,$(call level_rtl,timing_unit)) tests/xcheck_tb.sv,tests)

FLAT_SUMMARIES    := $(call flat_summaries,timing)
CLOCK_SUMMARIES   := $(call flat_summaries,clock)
HOLD_SUMMARIES    := $(foreach level,$(LEVELS),$(MEASURE_DIR)/hold/$(level).txt)
USAGE_SUMMARIES   := $(foreach level,$(LEVELS),$(MEASURE_DIR)/utilization/$(level).txt)
BUDGET_SUMMARIES  := $(MEASURE_DIR)/budgets/compare_partition.txt
GATE_SUMMARIES    := $(MEASURE_DIR)/gate/summary.txt
X_SUMMARIES       := $(XCHECK_DIR)/summary.txt
LIBERTY_SUMMARIES := $(foreach corner,$(LIBERTY_CORNERS),$(foreach mode,$(MEASURE_MODES),$(LIBERTY_DIR)/$(corner)_$(mode).txt))
INPUT_SUMMARIES   := $(foreach scope,flat alone,$(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),\
                       $(MEASURE_DIR)/inputs/$(scope)_$(corner)_$(mode).txt)))
SPARE_SUMMARIES   := $(foreach level,$(LEVELS),$(MEASURE_DIR)/spares/$(level).txt)

flat-timing: $(FLAT_SUMMARIES)
	$(call judge_summaries,$^)

clock-skew: $(CLOCK_SUMMARIES)
	$(call judge_summaries,$^)

hold-share: $(HOLD_SUMMARIES)
	$(call judge_summaries,$^)

utilization: $(USAGE_SUMMARIES)
	$(call judge_summaries,$^)

check-budgets: $(BUDGET_SUMMARIES)
	$(call judge_summaries,$^)

gate-latency: $(GATE_SUMMARIES)
	$(call judge_summaries,$^)

xcheck: $(X_SUMMARIES)
	$(call judge_summaries,$^)

liberty-check: $(LIBERTY_SUMMARIES)
	$(call judge_summaries,$^)

input-hold: $(INPUT_SUMMARIES)
	$(call judge_summaries,$^)

spare-report: $(SPARE_SUMMARIES)
	$(call judge_summaries,$^)

measure: $(FLAT_SUMMARIES) $(CLOCK_SUMMARIES) $(HOLD_SUMMARIES) $(USAGE_SUMMARIES) $(BUDGET_SUMMARIES) \
         $(GATE_SUMMARIES) $(X_SUMMARIES) $(LIBERTY_SUMMARIES) $(INPUT_SUMMARIES)
	$(call judge_summaries,$^)

clean-measure:
	rm -rf $(BUILD)/measure $(BUILD)/xcheck

.PHONY: flat-timing clock-skew hold-share utilization check-budgets gate-latency xcheck liberty-check measure \
        input-hold spare-report clean-measure

# -----------------------------------------------------------------------------
# Bus plan figures
# -----------------------------------------------------------------------------

# The pin figures of the budget document are generated here and committed.
bus-plan: $(BUILD)/compare_partition/floorplan/floorplan.odb
	python3 scripts/update_bus_plan.py $(BUILD)/compare_partition/floorplan/floorplan.def doc/budgets.rst

.PHONY: bus-plan

# -----------------------------------------------------------------------------
# Partition supply feeds
# -----------------------------------------------------------------------------

# The partition's sign-off feeds its grid where the top's met5 straps cross
# its met4 straps. signoff/compare_partition.feeds.toml is generated here from
# the routed levels and committed.
feeds: $(BUILD)/timing_unit/$(LAST_STAGE)/$(LAST_STAGE).odb
	python3 scripts/partition_feeds.py $(BUILD)/timing_unit/$(LAST_STAGE)/$(LAST_STAGE).def \
	  $(BUILD)/compare_partition/$(LAST_STAGE)/$(LAST_STAGE).def u_partition_0 signoff/compare_partition.feeds.toml

.PHONY: feeds

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every level of every release from a clean build to GDS, then the sign-off
# command on each configuration and the project's own measurements. The two
# partitions run first, side by side, because each top's levels check reads
# its partition's run, and then the four tops beside the measurements of
# releases 1.2 and 1.3, ECO 3's mutants and the checks of the earlier
# releases. Every step runs, and the target fails at the end if any of them
# failed.
#
# A clean run compares every configuration's figures with runs/signoff.csv.
# Recording is a target of its own, run after a change that moves the
# figures, and its runs go one after another, because two runs that record
# at once could each rewrite runs/signoff.csv over the other.
SIGNOFF_PARTITION_THREADS ?= 7
SIGNOFF_TOP_THREADS       ?= 3
SIGNOFF_LOG               := $(BUILD)/signoff_logs
SIGNOFF_RECORDED          ?= compare_partition_v3 timing_unit_v3

signoff-run-%:
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOG)/$*.log 2>&1; status=$$?; tail -3 $(SIGNOFF_LOG)/$*.log; exit $$status

signoff-record:
	@mkdir -p $(SIGNOFF_LOG)
	for name in $(SIGNOFF_RECORDED); do \
	  signoff run signoff/$$name.toml -j $(THREADS) --record > $(SIGNOFF_LOG)/record_$$name.log 2>&1; \
	  status=$$?; tail -3 $(SIGNOFF_LOG)/record_$$name.log; [ $$status -eq 0 ] || exit $$status; \
	done

.PHONY: signoff-record

signoff-partitions: signoff-run-compare_partition signoff-run-compare_partition_eco2
signoff-tops:       signoff-run-timing_unit signoff-run-timing_unit_eco1 signoff-run-timing_unit_eco2 \
                    signoff-run-timing_unit_eco3

# The measurements of releases 1.0 and 1.1 and the restart mutants, as in
# their own sign-off
signoff-earlier:
	status=0; \
	$(MAKE) -k measure scan-sim equiv check-floorplan THREADS=1 || status=1; \
	$(MAKE) measure-eco1 THREADS=1 || status=1; \
	$(MAKE) eco1-mutants THREADS=1 || status=1; \
	exit $$status

# Releases 1.0 to 1.3 have a target of their own, and make signoff covers
# release 3.0. The four tops sign off two at a time beside the measurements:
# with all four at once, the sign-off processes and their routing check took
# the 47 GB machine's memory, and the check's router was killed (run 37).
SIGNOFF_TOP_JOBS ?= 2

signoff-releases:
	$(MAKE) clean
	$(MAKE) $(LAST_STAGE) abstract handoff feeds eco1 eco2 eco3
	status=0; \
	$(MAKE) -k -j 2 signoff-partitions SIGNOFF_THREADS=$(SIGNOFF_PARTITION_THREADS) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_TOP_JOBS) signoff-tops SIGNOFF_THREADS=$(SIGNOFF_TOP_THREADS) THREADS=1 & tops=$$!; \
	$(MAKE) -k -j 4 measure-eco2 measure-eco3 eco3-mutants signoff-earlier THREADS=1 MEASURE_JOBS=2 || status=1; \
	wait $$tops || status=1; \
	exit $$status

# Release 2.0 from a clean build. Release 1.3's layouts are built beside it,
# because the floorplan check compares release 2.0 with them. The partition
# signs off first, since the top's levels check reads its run, and the top
# then runs beside release 2.0's measurements, mutants and new runs.
V2_SIGNOFF_PARTITION_THREADS ?= 8
V2_SIGNOFF_TOP_THREADS       ?= 10

signoff-v2:
	$(MAKE) clean
	$(MAKE) -j 2 v2 eco3-views V2_THREADS=6 THREADS=6
	$(MAKE) handoff-v2 V2_THREADS=4
	status=0; \
	$(MAKE) signoff-run-compare_partition_v2 SIGNOFF_THREADS=$(V2_SIGNOFF_PARTITION_THREADS) || status=1; \
	$(MAKE) -k -j 4 signoff-run-timing_unit_v2 measure-v2 v2-mutants v2-base-change \
	  SIGNOFF_THREADS=$(V2_SIGNOFF_TOP_THREADS) THREADS=2 V2_THREADS=2 MEASURE_JOBS=2 || status=1; \
	exit $$status

# Release 3.0 from a clean build. Release 2.0's layouts are built beside it,
# because the release comparison reads them. The partition signs off first,
# since the top's levels check reads its run, and the top then runs beside
# release 3.0's measurements, mutants and new runs.
V3_SIGNOFF_PARTITION_THREADS ?= 8
V3_SIGNOFF_TOP_THREADS       ?= 10

# A release's first run records its figures (V3_SIGNOFF_FLAGS=--record), and
# every later one compares with them. The top's flags may differ from the
# partition's, so that a top without a record yet records its figures while
# the partition compares with its own (V3_SIGNOFF_TOP_FLAGS=--record).
V3_SIGNOFF_FLAGS     ?=
V3_SIGNOFF_TOP_FLAGS ?= $(V3_SIGNOFF_FLAGS)

signoff:
	$(MAKE) clean
	$(MAKE) -j 2 v3 v2 V3_THREADS=8 V2_THREADS=6
	$(MAKE) handoff-v3 V3_THREADS=4
	status=0; \
	$(MAKE) signoff-run-compare_partition_v3 SIGNOFF_THREADS=$(V3_SIGNOFF_PARTITION_THREADS) \
	  SIGNOFF_FLAGS=$(V3_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k -j 4 signoff-run-timing_unit_v3 measure-v3 v3-mutants v3-base-change \
	  SIGNOFF_THREADS=$(V3_SIGNOFF_TOP_THREADS) SIGNOFF_FLAGS=$(V3_SIGNOFF_TOP_FLAGS) THREADS=2 V3_THREADS=2 \
	  MEASURE_JOBS=2 || status=1; \
	exit $$status

.PHONY: signoff signoff-v2 signoff-releases signoff-partitions signoff-tops signoff-earlier

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) timing_unit_eco1 eco2 eco3 v2 v3 handoff handoff_eco1 handoff_eco2 handoff_eco3 \
	  handoff_v2 handoff_v3 measure measure_eco1 measure_eco2 measure_eco3 xcheck)

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Flops are swapped in the floorplan stage and stitched in the place stage.
$(foreach level,$(LEVELS),$(foreach stage,floorplan place,\
  $(eval $(BUILD)/$(level)/$(stage)/inputs.sha: flow/common/scan.tcl)))

$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/place/scan_chains.csv: $(BUILD)/$(level)/place/place.odb ;))

# Shift through every chain of the last layout stage's netlist, with the
# scan outputs kept. The top runs with the partition's netlist.
SCAN_SIM_STAGE ?= $(lastword $(STAGES))
SCAN_SIM_FILES := scripts/scan_sim.sh tests/cases/scan_shift_tb.sv

define scan_sim_netlist_rules
$(call level_dir,$(1))/scan_sim/netlist.v: $(call level_dir,$(1))/$(SCAN_SIM_STAGE)/$(SCAN_SIM_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ $$(call pnr_recipe,scripts/write_netlist.tcl,$$(@D)/netlist.log)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_sim_netlist_rules,$(level))))

# ECO 1 and ECO 2 keep the chains, so their level folders take the release's
# chains. ECO 3 adds its flag to one chain and names its own record in
# timing_unit_CHAINS.
$(call level_dir,compare_partition)/scan_sim/verdict.txt: $(call level_dir,compare_partition)/scan_sim/netlist.v \
                                           $(BUILD)/compare_partition/place/scan_chains.csv $(SCAN_SIM_FILES)
	scripts/scan_sim.sh $(@D) $(wordlist 1,2,$^)

$(call level_dir,timing_unit)/scan_sim/verdict.txt: $(call level_dir,timing_unit)/scan_sim/netlist.v \
                                           $(or $(timing_unit_CHAINS),$(BUILD)/timing_unit/place/scan_chains.csv) \
                                           $(call level_dir,compare_partition)/scan_sim/netlist.v \
                                           $(BUILD)/compare_partition/place/scan_chains.csv $(SCAN_SIM_FILES)
	scripts/scan_sim.sh $(@D) $(wordlist 1,4,$^)

$(foreach level,$(LEVELS),$(eval scan-sim-$(level): $(call level_dir,$(level))/scan_sim/verdict.txt))
scan-sim: $(addprefix scan-sim-,$(LEVELS))
.PHONY: scan-sim $(addprefix scan-sim-,$(LEVELS))

# Timing of the place and clock tree stages in the modes of sign-off, where
# scan_en is held by case analysis
SCAN_REPORT_STAGES := place cts
SCAN_REPORT_MODES  := func shift

# $(1) level, $(2) stage, $(3) mode
define scan_report_rules
$(BUILD)/$(1)/$(2)/scan_$(3).rpt: $(BUILD)/$(1)/$(2)/$(2).odb scripts/report_scan.tcl flow/common/scan.tcl \
                                  $(call level_scripts,$(1)) $($(1)_views)
	BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) STAGE=$(2) SIGNOFF_MODE=$(3) \
	  $$(call pnr_recipe,scripts/report_scan.tcl,$(BUILD)/$(1)/$(2)/scan_$(3).log)
	@head -5 $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,$(SCAN_REPORT_STAGES),$(foreach mode,$(SCAN_REPORT_MODES),\
  $(eval $(call scan_report_rules,$(level),$(stage),$(mode))))))

$(foreach level,$(LEVELS),$(eval scan-report-$(level): \
  $(foreach stage,$(SCAN_REPORT_STAGES),$(foreach mode,$(SCAN_REPORT_MODES),$(BUILD)/$(level)/$(stage)/scan_$(mode).rpt))))
scan-report: $(addprefix scan-report-,$(LEVELS))
.PHONY: scan-report $(addprefix scan-report-,$(LEVELS))

# -----------------------------------------------------------------------------
# ECO 1
# -----------------------------------------------------------------------------

# Release 1.0's sources are copied with the patches of eco/eco1 applied, and
# the patched RTL is synthesized on its own as the reference of equivalence.
ECO1         := $(BUILD)/timing_unit_eco1
ECO1_SOURCE  := $(ECO1)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := $(RTL) $(wildcard tb/* tests/*.sv tests/*.svh tests/cases/*) design.json

$(ECO1_SOURCE)/inputs.sha: $(ECO1_COPIED) $(ECO1_PATCHES) FORCE
	$(hash_inputs)

$(ECO1_SOURCE)/design.json: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/tests $(ECO1_SOURCE)/constraints
	cp -r rtl tb tests constraints $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done
	sed 's,"\(rtl\|tb\|tests\)/,"$(ECO1_SOURCE)/\1/,' design.json > $@

eco1-source: $(ECO1_SOURCE)/design.json
.PHONY: eco1-source

ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))

$(ECO1)/synth/netlist.v: $(ECO1_SOURCE)/design.json tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(@D)
	cd $(ECO1_SOURCE) && $(call synth_recipe,timing_unit,$(abspath $(@D)))

eco1-synth: $(ECO1)/synth/netlist.v
.PHONY: eco1-synth

# The ECO script works on release 1.0's routed top and writes its own eco
# stage, which the top's final script then fills, checks and extracts.
timing_unit_eco1_lefs := $(timing_unit_lefs)
timing_unit_eco1_gds  := $(timing_unit_gds)

$(ECO1)/eco/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/eco1.tcl flow/common/eco.tcl \
                        $(BUILD)/timing_unit/final/final.odb $(timing_unit_views) FORCE
	$(hash_inputs)

$(ECO1)/eco/eco.odb: $(ECO1)/eco/inputs.sha
	BUILD_DIR=$(ECO1) $(call pnr_recipe,flow/timing_unit/eco1.tcl,$(ECO1)/eco/eco.log)

$(ECO1)/final/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/final.tcl $(ECO1)/eco/eco.odb \
                          $(timing_unit_views) FORCE
	$(hash_inputs)

$(ECO1)/final/final.odb: $(ECO1)/final/inputs.sha
	BUILD_DIR=$(ECO1) $(call pnr_recipe,flow/timing_unit/final.tcl,$(ECO1)/final/final.log)

$(ECO1)/final/final.png: $(ECO1)/final/final.odb flow/common/picture.tcl
	BUILD_DIR=$(ECO1) STAGE=final LEFS="$(timing_unit_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(ECO1)/final/picture.log 2>&1

$(eval $(call gds_rules,timing_unit_eco1))

eco1: $(ECO1)/final/final.gds $(ECO1)/synth/netlist.v
.PHONY: eco1

# Views of the ECO's top, as for release 1.0
ECO1_VIEWS := $(ECO1)/abstract
ECO1_LEF   := $(ECO1_VIEWS)/timing_unit.lef
ECO1_LIBS  := $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/timing_unit_$(corner).lib)

$(ECO1_VIEWS)/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/abstract.tcl \
                          $(ECO1)/final/final.odb $(timing_unit_views) FORCE
	$(hash_inputs)

$(ECO1_LEF): $(ECO1_VIEWS)/inputs.sha
	BUILD_DIR=$(ECO1) VIEW=lef ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lef.log)

$(ECO1_VIEWS)/timing_unit_%.lib: $(ECO1_VIEWS)/inputs.sha
	grep -v set_driving_cell constraints/timing_unit.sdc > $(@D)/views_$*.sdc
	BUILD_DIR=$(ECO1) VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lib_$*.log)

eco1-views: $(ECO1_LEF) $(ECO1_LIBS)
.PHONY: eco1-views

# Hand-off of the ECO's top under the top's own names. The partition's views
# are release 1.0's.
ECO1_HANDOFF := $(BUILD)/handoff_eco1/timing_unit

$(ECO1_HANDOFF)/timing_unit.gds: $(ECO1)/final/final.gds
$(ECO1_HANDOFF)/timing_unit.lef: $(ECO1_LEF)
$(ECO1_HANDOFF)/timing_unit.gds $(ECO1_HANDOFF)/timing_unit.lef:
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/timing_unit.v: $(ECO1)/final/final.odb
	@mkdir -p $(@D)
	cp $(ECO1)/final/final.v $@

$(ECO1_HANDOFF)/timing_unit_%.lib: $(ECO1_VIEWS)/timing_unit_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/timing_unit_%.spef: $(ECO1)/final/final.odb
	@mkdir -p $(@D)
	cp $(ECO1)/final/final_$*.spef $@

$(ECO1_HANDOFF)/timing_unit_%.sdc: $(ECO1)/final/final.odb flow/common/mode_sdc.tcl constraints/timing_unit.sdc
	@mkdir -p $(@D)
	LEVEL=timing_unit BUILD_DIR=$(ECO1) SIGNOFF_MODE=$* SDC_OUT=$(abspath $@) \
	  $(call pnr_recipe,flow/common/mode_sdc.tcl,$(ECO1)/final/mode_$*_sdc.log)

handoff-eco1: $(addprefix $(ECO1_HANDOFF)/timing_unit,.gds .lef .v _func.sdc _shift.sdc) \
              $(foreach corner,$(CORNERS),$(ECO1_HANDOFF)/timing_unit_$(corner).lib $(ECO1_HANDOFF)/timing_unit_$(corner).spef)
.PHONY: handoff-eco1

# ECO 1's gates, marked beside the queue table's registers in the east logic
# strip
ECO1_PICTURE_AREA ?= 1700 520 2260 1080

doc-picture-eco1: $(ECO1)/final/final.odb
	BUILD_DIR=$(ECO1) STAGE=final PIXELS=450 PICTURE=$(abspath doc/images/timing_unit_eco1.png) \
	  AREA="$(ECO1_PICTURE_AREA)" HIGHLIGHT="eco1_*" LEFS="$(timing_unit_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -no_splash -exit flow/common/picture.tcl > $(ECO1)/doc_picture.log 2>&1

.PHONY: doc-picture-eco1

# The project's own measurements, equivalence and scan simulation on the
# ECO's top, with release 1.0's partition
ECO1_LEVEL = timing_unit_DIR=$(ECO1) timing_unit_RTL="$(ECO1_RTL)" \
             MEASURE_DIR=$(BUILD)/measure_eco1/$(MEASURE_STAGE) XCHECK_DIR=$(ECO1)/xcheck

measure-eco1: eco1
	$(MAKE) -k measure scan-sim-timing_unit equiv-timing_unit check-floorplan-timing_unit $(ECO1_LEVEL)

.PHONY: measure-eco1

# Each mutant of the restart logic in eco/eco1/mutants must fail one of the
# corner testbench's restart runs. ECO1_MUTANTS names other patches to try.
ECO1_MUTANTS ?=

eco1-mutants: $(ECO1_SOURCE)/design.json
	eco/eco1/mutants/run.sh $(ECO1_MUTANTS)
.PHONY: eco1-mutants

# -----------------------------------------------------------------------------
# ECO 2
# -----------------------------------------------------------------------------

# Spare groups at both levels of release 1.1, with room in the partition from
# the hold buffers of its registered bus inputs, whose minimum delay the
# patches of eco/eco2 raise. Both ECO levels sit side by side in build/eco2,
# so that the top's scripts find the ECO's partition views where they look
# for a partition's views. The constraints and scripts are copied with the
# patches applied, and the partition's final stage runs from that copy.
ECO2           := $(BUILD)/eco2
ECO2_SOURCE    := $(ECO2)/source
ECO2_PATCHES   := $(sort $(wildcard eco/eco2/*.patch))
ECO2_PARTITION := $(ECO2)/compare_partition
ECO2_TOP       := $(ECO2)/timing_unit
ECO2_SDC       := $(ECO2_SOURCE)/constraints/compare_partition.sdc
ECO2_SCRIPTS   := flow/common/eco.tcl flow/common/spares.tcl

$(ECO2_SOURCE)/inputs.sha: $(wildcard constraints/* flow/*/*) $(ECO2_PATCHES) FORCE
	$(hash_inputs)

$(ECO2_SDC): $(ECO2_SOURCE)/inputs.sha
	rm -rf $(ECO2_SOURCE)/constraints $(ECO2_SOURCE)/flow
	cp -r constraints flow $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCE) < $$patch || exit 1; done

eco2-source: $(ECO2_SDC)
.PHONY: eco2-source

# The ECO changes no function, so each level's synthesized netlist is that of
# the release it starts from.
$(ECO2_PARTITION)/synth/netlist.v: $(BUILD)/compare_partition/synth/netlist.v
$(ECO2_TOP)/synth/netlist.v: $(ECO1)/synth/netlist.v
$(ECO2_PARTITION)/synth/netlist.v $(ECO2_TOP)/synth/netlist.v:
	@mkdir -p $(@D)
	cp $< $@

# Partition: release 1.0's routed database, hold buffers out and spares in
$(ECO2_PARTITION)/eco/inputs.sha: $(call level_scripts,compare_partition) flow/compare_partition/eco2.tcl $(ECO2_SCRIPTS) \
                                  $(BUILD)/compare_partition/final/final.odb $(ECO2_SDC) FORCE
	$(hash_inputs)

$(ECO2_PARTITION)/eco/eco.odb: $(ECO2_PARTITION)/eco/inputs.sha
	BUILD_DIR=$(ECO2_PARTITION) ECO_SDC=$(abspath $(ECO2_SDC)) \
	  $(call pnr_recipe,flow/compare_partition/eco2.tcl,$(ECO2_PARTITION)/eco/eco.log)

$(ECO2_PARTITION)/final/inputs.sha: $(call level_scripts,compare_partition) flow/compare_partition/final.tcl $(ECO2_SDC) \
                                    $(ECO2_PARTITION)/eco/eco.odb FORCE
	$(hash_inputs)

$(ECO2_PARTITION)/final/final.odb: $(ECO2_PARTITION)/final/inputs.sha
	BUILD_DIR=$(ECO2_PARTITION) \
	  $(call pnr_recipe,$(ECO2_SOURCE)/flow/compare_partition/final.tcl,$(ECO2_PARTITION)/final/final.log)

eco2/compare_partition_lefs := $(compare_partition_lefs)
eco2/compare_partition_gds  := $(compare_partition_gds)
$(eval $(call gds_rules,eco2/compare_partition))

# The partition's views, from its ECO 2 database and constraints
ECO2_PARTITION_VIEWS := $(ECO2_PARTITION)/abstract
ECO2_PARTITION_LEF   := $(ECO2_PARTITION_VIEWS)/compare_partition.lef
ECO2_PARTITION_LIBS  := $(foreach corner,$(CORNERS),$(ECO2_PARTITION_VIEWS)/compare_partition_$(corner).lib)

$(ECO2_PARTITION_VIEWS)/inputs.sha: $(call level_scripts,compare_partition) flow/compare_partition/abstract.tcl \
                                    $(ECO2_PARTITION)/final/final.odb $(ECO2_SDC) FORCE
	$(hash_inputs)

$(ECO2_PARTITION_LEF): $(ECO2_PARTITION_VIEWS)/inputs.sha
	BUILD_DIR=$(ECO2_PARTITION) VIEW=lef ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/compare_partition/abstract.tcl,$(@D)/lef.log)

$(ECO2_PARTITION_VIEWS)/compare_partition_%.lib: $(ECO2_PARTITION_VIEWS)/inputs.sha
	grep -v set_driving_cell $(ECO2_SDC) > $(@D)/views_$*.sdc
	BUILD_DIR=$(ECO2_PARTITION) VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/compare_partition/abstract.tcl,$(@D)/lib_$*.log)

eco2-partition: $(ECO2_PARTITION)/final/final.gds $(ECO2_PARTITION_LEF) $(ECO2_PARTITION_LIBS) \
                $(ECO2_PARTITION)/synth/netlist.v
.PHONY: eco2-partition

# Top: release 1.1's routed database, P0's delay cells and spares in, timed
# with the ECO's partition views
ECO2_TOP_VIEWS := $(ECO2_PARTITION_LEF) $(ECO2_PARTITION_LIBS)

$(ECO2_TOP)/eco/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/eco2.tcl $(ECO2_SCRIPTS) \
                            $(ECO1)/final/final.odb $(ECO2_TOP_VIEWS) FORCE
	$(hash_inputs)

$(ECO2_TOP)/eco/eco.odb: $(ECO2_TOP)/eco/inputs.sha
	BUILD_DIR=$(ECO2_TOP) $(call pnr_recipe,flow/timing_unit/eco2.tcl,$(ECO2_TOP)/eco/eco.log)

$(ECO2_TOP)/final/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/final.tcl $(ECO2_TOP)/eco/eco.odb \
                              $(ECO2_TOP_VIEWS) FORCE
	$(hash_inputs)

$(ECO2_TOP)/final/final.odb: $(ECO2_TOP)/final/inputs.sha
	BUILD_DIR=$(ECO2_TOP) $(call pnr_recipe,flow/timing_unit/final.tcl,$(ECO2_TOP)/final/final.log)

eco2/timing_unit_lefs := $(abspath $(SRAM_LEF) $(ECO2_PARTITION_LEF))
eco2/timing_unit_gds  := $(SRAM_GDS) $(ECO2_PARTITION)/final/final.gds
$(eval $(call gds_rules,eco2/timing_unit))

# Views of the ECO's top, as for the releases
ECO2_TOP_ABSTRACT := $(ECO2_TOP)/abstract
ECO2_TOP_LEF      := $(ECO2_TOP_ABSTRACT)/timing_unit.lef
ECO2_TOP_LIBS     := $(foreach corner,$(CORNERS),$(ECO2_TOP_ABSTRACT)/timing_unit_$(corner).lib)

$(ECO2_TOP_ABSTRACT)/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/abstract.tcl \
                                 $(ECO2_TOP)/final/final.odb $(ECO2_TOP_VIEWS) FORCE
	$(hash_inputs)

$(ECO2_TOP_LEF): $(ECO2_TOP_ABSTRACT)/inputs.sha
	BUILD_DIR=$(ECO2_TOP) VIEW=lef ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lef.log)

$(ECO2_TOP_ABSTRACT)/timing_unit_%.lib: $(ECO2_TOP_ABSTRACT)/inputs.sha
	grep -v set_driving_cell constraints/timing_unit.sdc > $(@D)/views_$*.sdc
	BUILD_DIR=$(ECO2_TOP) VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lib_$*.log)

eco2: eco2-partition $(ECO2_TOP)/final/final.gds $(ECO2_TOP)/synth/netlist.v
.PHONY: eco2

# -----------------------------------------------------------------------------
# ECO 2 hand-off
# -----------------------------------------------------------------------------

# Release 1.2's views at both levels under plain names, with the list of
# spare cells of each level
ECO2_HANDOFF := $(BUILD)/handoff_eco2

eco2_compare_partition_dir  := $(ECO2_PARTITION)
eco2_compare_partition_lef  := $(ECO2_PARTITION_LEF)
eco2_compare_partition_libs := $(ECO2_PARTITION_VIEWS)
eco2_compare_partition_flow := $(ECO2_SOURCE)/flow
eco2_timing_unit_dir        := $(ECO2_TOP)
eco2_timing_unit_lef        := $(ECO2_TOP_LEF)
eco2_timing_unit_libs       := $(ECO2_TOP_ABSTRACT)
eco2_timing_unit_flow       := flow

# $(1) level
define eco2_handoff_rules
$(ECO2_HANDOFF)/$(1)/$(1).gds: $(eco2_$(1)_dir)/final/final.gds
$(ECO2_HANDOFF)/$(1)/$(1).lef: $(eco2_$(1)_lef)
$(ECO2_HANDOFF)/$(1)/$(1).gds $(ECO2_HANDOFF)/$(1)/$(1).lef:
	@mkdir -p $$(@D)
	cp $$< $$@

$(ECO2_HANDOFF)/$(1)/$(1).v: $(eco2_$(1)_dir)/final/final.odb
	@mkdir -p $$(@D)
	cp $(eco2_$(1)_dir)/final/final.v $$@

$(ECO2_HANDOFF)/$(1)/$(1)_%.lib: $(eco2_$(1)_libs)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(ECO2_HANDOFF)/$(1)/$(1)_%.spef: $(eco2_$(1)_dir)/final/final.odb
	@mkdir -p $$(@D)
	cp $(eco2_$(1)_dir)/final/final_$$*.spef $$@

# The partition's constraints are the patched copy's, which the copy of its
# scripts reads.
$(ECO2_HANDOFF)/$(1)/$(1)_%.sdc: $(eco2_$(1)_dir)/final/final.odb flow/common/mode_sdc.tcl $(ECO2_SDC)
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(eco2_$(1)_dir) SIGNOFF_MODE=$$* SDC_OUT=$$(abspath $$@) \
	  $$(call pnr_recipe,$(eco2_$(1)_flow)/common/mode_sdc.tcl,$(eco2_$(1)_dir)/final/mode_$$*_sdc.log)

$(ECO2_HANDOFF)/$(1)/$(1)_spares.csv: $(eco2_$(1)_dir)/final/final.odb scripts/spare_report.tcl signoff/pending
	@mkdir -p $$(@D)
	LEVEL=$(1) DB=$(eco2_$(1)_dir)/final/final.odb PENDING=signoff/pending LIST=$$(abspath $$@) \
	  SUMMARY=$(eco2_$(1)_dir)/final/spares.txt \
	  $$(call measure_command,scripts/spare_report.tcl,$(eco2_$(1)_dir)/final/spares.log)

handoff-eco2-$(1): $(addprefix $(ECO2_HANDOFF)/$(1)/$(1),.gds .lef .v _func.sdc _shift.sdc _spares.csv) \
                   $(foreach corner,$(CORNERS),$(ECO2_HANDOFF)/$(1)/$(1)_$(corner).lib $(ECO2_HANDOFF)/$(1)/$(1)_$(corner).spef)
.PHONY: handoff-eco2-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call eco2_handoff_rules,$(level))))
handoff-eco2: $(addprefix handoff-eco2-,$(LEVELS))
.PHONY: handoff-eco2

# Both levels of release 1.2 with their spare groups marked
doc-picture-eco2: $(ECO2_TOP)/final/final.odb $(ECO2_PARTITION)/final/final.odb
	BUILD_DIR=$(ECO2_TOP) STAGE=final PIXELS=1000 PICTURE=$(abspath doc/images/timing_unit_eco2.png) \
	  AREA="0 0 4032.36 1599.36" HIGHLIGHT="spare_*" LEFS="$(eco2/timing_unit_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -no_splash -exit flow/common/picture.tcl > $(ECO2_TOP)/doc_picture.log 2>&1
	BUILD_DIR=$(ECO2_PARTITION) STAGE=final PIXELS=450 PICTURE=$(abspath doc/images/compare_partition_eco2.png) \
	  AREA="0 0 276.46 1496.00" HIGHLIGHT="spare_*" LEFS="$(compare_partition_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -no_splash -exit flow/common/picture.tcl > $(ECO2_PARTITION)/doc_picture.log 2>&1

.PHONY: doc-picture-eco2

# -----------------------------------------------------------------------------
# ECO 2 measurements
# -----------------------------------------------------------------------------

# The project's own measurements, equivalence and scan simulation on both ECO
# levels, the spare distance report at each level, and the hold at every
# partition input. The partition's budgets are read from the patched copy.
ECO2_LEVEL = compare_partition_DIR=$(ECO2_PARTITION) timing_unit_DIR=$(ECO2_TOP) timing_unit_RTL="$(ECO1_RTL)" \
             MEASURE_DIR=$(BUILD)/measure_eco2/$(MEASURE_STAGE) XCHECK_DIR=$(ECO2_TOP)/xcheck \
             PARTITION_SDC=$(ECO2_SDC) BUDGET_MIN_COLUMN="-min (ns)"

MEASURE_JOBS ?= 1

measure-eco2: eco2
	$(MAKE) -k -j $(MEASURE_JOBS) measure spare-report scan-sim equiv check-floorplan $(ECO2_LEVEL)

.PHONY: measure-eco2

# -----------------------------------------------------------------------------
# ECO 3
# -----------------------------------------------------------------------------

# The frozen sources are copied with the patches of eco/eco1 and then those
# of eco/eco3 applied, and the patched RTL is synthesized on its own.
ECO3         := $(BUILD)/eco3
ECO3_SOURCE  := $(ECO3)/source
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))

$(ECO3_SOURCE)/inputs.sha: $(ECO1_COPIED) $(wildcard constraints/*) $(ECO1_PATCHES) $(ECO3_PATCHES) FORCE
	$(hash_inputs)

$(ECO3_SOURCE)/design.json: $(ECO3_SOURCE)/inputs.sha
	rm -rf $(ECO3_SOURCE)/rtl $(ECO3_SOURCE)/tb $(ECO3_SOURCE)/tests $(ECO3_SOURCE)/constraints
	cp -r rtl tb tests constraints $(ECO3_SOURCE)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SOURCE) < $$patch || exit 1; done
	sed 's,"\(rtl\|tb\|tests\)/,"$(ECO3_SOURCE)/\1/,' design.json > $@

eco3-source: $(ECO3_SOURCE)/design.json
.PHONY: eco3-source

ECO3_RTL = $(sort $(wildcard $(ECO3_SOURCE)/rtl/*.sv))

$(ECO3)/timing_unit/synth/netlist.v: $(ECO3_SOURCE)/design.json tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(@D)
	cd $(ECO3_SOURCE) && $(call synth_recipe,timing_unit,$(abspath $(@D)))

eco3-synth: $(ECO3)/timing_unit/synth/netlist.v
.PHONY: eco3-synth

# The ECO script works on release 1.2's routed top and writes its own eco
# stage, which the top's final script then checks and extracts. Release 1.2's
# partition serves release 1.3, and a link beside the ECO's top lets the top's
# scripts find its views.
ECO3_TOP := $(ECO3)/timing_unit

$(ECO3)/compare_partition:
	@mkdir -p $(@D)
	ln -sfn ../eco2/compare_partition $@

$(ECO3_TOP)/eco/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/eco3.tcl flow/common/eco.tcl \
                            flow/common/clock.tcl $(ECO2_TOP)/final/final.odb $(ECO2_TOP_VIEWS) \
                            $(BUILD)/timing_unit/place/scan_chains.csv FORCE
	$(hash_inputs)

$(ECO3_TOP)/eco/eco.odb: $(ECO3_TOP)/eco/inputs.sha | $(ECO3)/compare_partition
	BUILD_DIR=$(ECO3_TOP) $(call pnr_recipe,flow/timing_unit/eco3.tcl,$(ECO3_TOP)/eco/eco.log)

$(ECO3_TOP)/final/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/final.tcl $(ECO3_TOP)/eco/eco.odb \
                              $(ECO2_TOP_VIEWS) FORCE
	$(hash_inputs)

$(ECO3_TOP)/final/final.odb: $(ECO3_TOP)/final/inputs.sha
	BUILD_DIR=$(ECO3_TOP) $(call pnr_recipe,flow/timing_unit/final.tcl,$(ECO3_TOP)/final/final.log)

eco3/timing_unit_lefs := $(eco2/timing_unit_lefs)
eco3/timing_unit_gds  := $(eco2/timing_unit_gds)
$(eval $(call gds_rules,eco3/timing_unit))

eco3: eco2 $(ECO3_TOP)/final/final.gds $(ECO3_TOP)/synth/netlist.v
.PHONY: eco3

# The ECO script writes the chain record with the flag in its chain.
$(ECO3_TOP)/eco/scan_chains.csv: $(ECO3_TOP)/eco/eco.odb ;

# Views of the ECO's top, as for the releases
ECO3_TOP_ABSTRACT := $(ECO3_TOP)/abstract
ECO3_TOP_LEF      := $(ECO3_TOP_ABSTRACT)/timing_unit.lef
ECO3_TOP_LIBS     := $(foreach corner,$(CORNERS),$(ECO3_TOP_ABSTRACT)/timing_unit_$(corner).lib)

$(ECO3_TOP_ABSTRACT)/inputs.sha: $(call level_scripts,timing_unit) flow/timing_unit/abstract.tcl \
                                 $(ECO3_TOP)/final/final.odb $(ECO2_TOP_VIEWS) FORCE
	$(hash_inputs)

$(ECO3_TOP_LEF): $(ECO3_TOP_ABSTRACT)/inputs.sha
	BUILD_DIR=$(ECO3_TOP) VIEW=lef ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lef.log)

$(ECO3_TOP_ABSTRACT)/timing_unit_%.lib: $(ECO3_TOP_ABSTRACT)/inputs.sha
	grep -v set_driving_cell constraints/timing_unit.sdc > $(@D)/views_$*.sdc
	BUILD_DIR=$(ECO3_TOP) VIEW=$* VIEW_SDC=$(abspath $(@D)/views_$*.sdc) ABSTRACT_STAGE=final \
	  $(call pnr_recipe,flow/timing_unit/abstract.tcl,$(@D)/lib_$*.log)

eco3-views: $(ECO3_TOP_LEF) $(ECO3_TOP_LIBS)
.PHONY: eco3-views

# Routed wiring of release 1.2 against ECO 3's, which may differ only on the
# nets that the ECO script lists as touched. The DEFs and the list are
# written with the databases. The summary is kept on a failure, and the
# phony target fails on it.
$(ECO3_TOP)/final/wiring_diff.txt: $(ECO2_TOP)/final/final.odb $(ECO3_TOP)/final/final.odb scripts/wiring_diff.py
	@rm -f $@
	scripts/wiring_diff.py $(ECO2_TOP)/final/final.def $(ECO3_TOP)/final/final.def \
	  $(ECO3_TOP)/eco/touched_nets.txt --summary $@ || true

wiring-diff-eco3: $(ECO3_TOP)/final/wiring_diff.txt
	$(call judge_summaries,$<)
.PHONY: wiring-diff-eco3

# -----------------------------------------------------------------------------
# ECO 3 hand-off
# -----------------------------------------------------------------------------

# Release 1.3's top views under plain names, with its spare list, in which the
# spares that the fix uses are marked. The partition's views are release
# 1.2's, in build/handoff_eco2/compare_partition.
ECO3_HANDOFF := $(BUILD)/handoff_eco3/timing_unit

$(ECO3_HANDOFF)/timing_unit.gds: $(ECO3_TOP)/final/final.gds
$(ECO3_HANDOFF)/timing_unit.lef: $(ECO3_TOP_LEF)
$(ECO3_HANDOFF)/timing_unit.gds $(ECO3_HANDOFF)/timing_unit.lef:
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_HANDOFF)/timing_unit.v: $(ECO3_TOP)/final/final.odb
	@mkdir -p $(@D)
	cp $(ECO3_TOP)/final/final.v $@

$(ECO3_HANDOFF)/timing_unit_%.lib: $(ECO3_TOP_ABSTRACT)/timing_unit_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_HANDOFF)/timing_unit_%.spef: $(ECO3_TOP)/final/final.odb
	@mkdir -p $(@D)
	cp $(ECO3_TOP)/final/final_$*.spef $@

$(ECO3_HANDOFF)/timing_unit_%.sdc: $(ECO3_TOP)/final/final.odb flow/common/mode_sdc.tcl constraints/timing_unit.sdc
	@mkdir -p $(@D)
	LEVEL=timing_unit BUILD_DIR=$(ECO3_TOP) SIGNOFF_MODE=$* SDC_OUT=$(abspath $@) \
	  $(call pnr_recipe,flow/common/mode_sdc.tcl,$(ECO3_TOP)/final/mode_$*_sdc.log)

$(ECO3_HANDOFF)/timing_unit_spares.csv: $(ECO3_TOP)/final/final.odb scripts/spare_report.tcl signoff/pending
	@mkdir -p $(@D)
	LEVEL=timing_unit DB=$(ECO3_TOP)/final/final.odb PENDING=signoff/pending LIST=$(abspath $@) \
	  SUMMARY=$(ECO3_TOP)/final/spares.txt \
	  $(call measure_command,scripts/spare_report.tcl,$(ECO3_TOP)/final/spares.log)

handoff-eco3: $(addprefix $(ECO3_HANDOFF)/timing_unit,.gds .lef .v _func.sdc _shift.sdc _spares.csv) \
              $(foreach corner,$(CORNERS),$(ECO3_HANDOFF)/timing_unit_$(corner).lib $(ECO3_HANDOFF)/timing_unit_$(corner).spef)
.PHONY: handoff-eco3

# The nine spares of the fix, marked on the top beside the host interface
ECO3_PICTURE_AREA ?= 1880 900 2300 1110

doc-picture-eco3: $(ECO3_TOP)/final/final.odb
	BUILD_DIR=$(ECO3_TOP) STAGE=final PIXELS=500 PICTURE=$(abspath doc/images/timing_unit_eco3.png) \
	  AREA="$(ECO3_PICTURE_AREA)" HIGHLIGHT="$$(tail -n +2 $(ECO3_TOP)/eco/spares_used.csv | cut -d, -f1 | tr '\n' ' ')" \
	  LEFS="$(eco3/timing_unit_lefs)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -no_splash -exit flow/common/picture.tcl > $(ECO3_TOP)/doc_picture.log 2>&1

.PHONY: doc-picture-eco3

# -----------------------------------------------------------------------------
# ECO 3 measurements
# -----------------------------------------------------------------------------

# The project's own measurements on release 1.3's top with release 1.2's
# partition: flat timing, clock, hold share, utilization, budgets, gate-level
# latency, four-state reset, Liberty check and partition input hold, with the
# spare report, scan shift on the ECO's chains, equivalence with the patched
# RTL, the floorplan check, the wiring comparison and the sync_lost runs on the
# routed netlist.
ECO3_LEVEL = compare_partition_DIR=$(ECO2_PARTITION) timing_unit_DIR=$(ECO3_TOP) timing_unit_RTL="$(ECO3_RTL)" \
             MEASURE_DIR=$(BUILD)/measure_eco3/$(MEASURE_STAGE) XCHECK_DIR=$(ECO3_TOP)/xcheck \
             PARTITION_SDC=$(ECO2_SDC) BUDGET_MIN_COLUMN="-min (ns)" timing_unit_CHAINS=$(ECO3_TOP)/eco/scan_chains.csv

measure-eco3: eco3 eco3-views
	status=0; \
	$(MAKE) -k -j $(MEASURE_JOBS) measure spare-report scan-sim-timing_unit equiv-timing_unit check-floorplan-timing_unit \
	  wiring-diff-eco3 $(ECO3_LEVEL) || status=1; \
	$(MAKE) eco3-gatesim ECO3_NETLIST=$(ECO3_TOP)/final/final.v || status=1; \
	exit $$status

.PHONY: measure-eco3

# Each mutant of the synchronization loss logic in eco/eco3/mutants must fail
# one of the corner testbench's sync_lost runs. ECO3_MUTANTS names other
# patches to try.
ECO3_MUTANTS ?=

eco3-mutants: $(ECO3_SOURCE)/design.json
	eco/eco3/mutants/run.sh $(ECO3_MUTANTS)
.PHONY: eco3-mutants

# The sync_lost and sync_lost_edges corner runs on a gate netlist of the top,
# the synthesized one unless ECO3_NETLIST names another (the routed top's
# final.v), with release 1.2's routed partition in each partition's place
# unless ECO3_PARTITION_NETLIST names another. The collision checker is left out,
# because its names are the RTL's, and the stall run stays on the RTL.
ECO3_NETLIST           ?= $(ECO3)/timing_unit/synth/netlist.v
ECO3_PARTITION_NETLIST ?= $(ECO2_PARTITION)/final/final.v
ECO3_GATESIM           := $(ECO3)/gatesim/$(subst /,_,$(patsubst $(BUILD)/%,%,$(patsubst %/,%,$(dir $(ECO3_NETLIST)))))

eco3-gatesim: $(ECO3_SOURCE)/design.json $(ECO3_NETLIST) $(ECO3_PARTITION_NETLIST) scripts/eco3_gatesim.sh
	scripts/eco3_gatesim.sh $(ECO3_GATESIM) $(ECO3_SOURCE) $(ECO3_NETLIST) $(ECO3_PARTITION_NETLIST)
.PHONY: eco3-gatesim

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

include model/model.mk

# -----------------------------------------------------------------------------
# Release 2.0
# -----------------------------------------------------------------------------

# Release 2.0 is a new implementation of both levels from release 1.3's
# function. The project is copied to build/v2/source with the patches of
# eco/eco1, eco/eco3 and then v2 applied, and the copy's own make builds and
# measures both levels in build/v2. Releases 1.0 to 1.3 keep their sources.
V2            := $(BUILD)/v2
V2_SOURCE     := $(V2)/source
V2_PATCHES    := $(sort $(wildcard v2/*.patch))
V2_TREES      := rtl tb tests constraints flow scripts tools signoff doc designs model
V2_COPIED     := Makefile design.json $(shell find $(V2_TREES) -type f 2>/dev/null)
V2_SIGNOFF    := $(V2)/signoff
V2_THREADS    ?= $(THREADS)

$(V2_SOURCE)/inputs.sha: $(V2_COPIED) $(ECO1_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES) FORCE
	$(hash_inputs)

# The sign-off configurations read the copy's sources from the project's
# root, so its design descriptions name them by their path from there.
$(V2_SOURCE)/Makefile: $(V2_SOURCE)/inputs.sha
	rm -rf $(addprefix $(V2_SOURCE)/,$(V2_TREES) Makefile design.json)
	cp -r $(V2_TREES) Makefile design.json $(V2_SOURCE)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES); do \
	  patch -s -p1 -d $(V2_SOURCE) < $$patch || exit 1; done
	sed 's,"\(rtl\|tb\|tests\)/,"$(V2_SOURCE)/\1/,' design.json > $(V2)/timing_unit.json
	sed 's,"\(rtl\|tb\|tests\)/,"$(V2_SOURCE)/\1/,' designs/compare_partition.json > $(V2)/compare_partition.json
	touch $@

v2-source: $(V2_SOURCE)/Makefile
.PHONY: v2-source

V2_MAKE = $(MAKE) -C $(V2_SOURCE) BUILD=$(abspath $(V2)) THREADS=$(V2_THREADS) CTS_OPTIONS='$(V2_CTS_OPTIONS)'

# Both levels to GDS, with the partition's views for the top and the top's
# views for the hand-off. The two levels' synthesis runs side by side.
v2: v2-source
	$(V2_MAKE) -j 2 synth
	$(V2_MAKE) final abstract top-views

# Stages of one level, for work on the flow (make v2-place-compare_partition)
v2-%: v2-source
	$(V2_MAKE) $*

.PHONY: v2

# -----------------------------------------------------------------------------
# Release 2.0 checks
# -----------------------------------------------------------------------------

# Outline, pins, pin order, macros, supply wiring and abstracts of both levels
# against release 1.3's (release 1.2's partition and release 1.3's top).
V2_RELEASE_CHECKS := $(V2)/release/compare_partition.txt $(V2)/release/timing_unit.txt

$(V2)/release/compare_partition.txt: scripts/compare_release.py FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_release.py --summary $@ \
	  --def $(V2)/compare_partition/final/final.def --reference-def $(ECO2_PARTITION)/final/final.def \
	  --lef $(V2)/compare_partition/abstract/compare_partition.lef --reference-lef $(ECO2_PARTITION_LEF)

$(V2)/release/timing_unit.txt: scripts/compare_release.py FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_release.py --summary $@ \
	  --def $(V2)/timing_unit/final/final.def --reference-def $(ECO3_TOP)/final/final.def \
	  --lef $(V2)/timing_unit/abstract/timing_unit.lef --reference-lef $(ECO3_TOP_LEF)

v2-check-release: $(V2_RELEASE_CHECKS)
.PHONY: v2-check-release

# The project's own measurements of release 2.0, run by the copy's make on
# build/v2: flat timing, clock, hold share, utilization, budgets, gate-level
# latency, four-state reset, Liberty check, partition input hold, spare
# report, scan shift through every chain, equivalence of both final netlists
# with release 2.0's RTL and the floorplan check, then the comparison with
# release 1.3.
measure-v2:
	status=0; \
	$(V2_MAKE) -k -j $(MEASURE_JOBS) measure spare-report scan-sim equiv check-floorplan \
	  BUDGET_MIN_COLUMN="2.0 -min (ns)" || status=1; \
	$(MAKE) -k v2-check-release || status=1; \
	exit $$status

.PHONY: measure-v2

# Views of both levels with their spare lists
V2_HANDOFF := $(abspath $(BUILD)/handoff_v2)

handoff-v2:
	$(V2_MAKE) handoff-compare_partition handoff-timing_unit spare-report HANDOFF=$(V2_HANDOFF)
	for level in $(LEVELS); do \
	  cp $(V2)/measure/final/spares/$$level.csv $(V2_HANDOFF)/$$level/$${level}_spares.csv || exit 1; \
	done

.PHONY: handoff-v2

# Each mutant of release 2.0's gate and lane enables in v2/mutants must fail
# one of the runs that the mutant script names for it, unless
# v2/mutants/equivalent.txt lists it. V2_MUTANTS names other patches to try.
# MUTANT_JOBS copies run at once, each simulation on one thread, so the
# script's make runs with THREADS=1.
V2_MUTANTS  ?=
MUTANT_JOBS ?= $(THREADS)

v2-mutants: v2-source
	$(MAKE) --no-print-directory v2-mutants-run THREADS=1 MUTANT_JOBS=$(MUTANT_JOBS)

v2-mutants-run:
	v2/mutants/run.sh $(V2_MUTANTS)
.PHONY: v2-mutants v2-mutants-run

# The offset write, resynchronization and carry runs on release 2.0's RTL and
# on its routed netlists of both levels. CARRY_LAST_BYTE=2 leaves out the
# carries into byte 3, which take 2^24 cycles.
V2_BASE_CHANGE := $(V2)/base_change

v2-base-change: v2-source
	status=0; \
	scripts/base_change_sim.sh $(V2_BASE_CHANGE)/rtl $(V2_SOURCE) || status=1; \
	scripts/base_change_sim.sh $(V2_BASE_CHANGE)/routed $(V2_SOURCE) \
	  $(V2)/timing_unit/final/final.v $(V2)/compare_partition/final/final.v || status=1; \
	exit $$status
.PHONY: v2-base-change

# Both levels of release 2.0 for the README, generated here and committed
doc-picture-v2:
	BUILD_DIR=$(V2)/timing_unit STAGE=final PIXELS=1000 PICTURE=$(abspath doc/images/timing_unit_v2.png) \
	  LEFS="$(abspath $(V2)/timing_unit/views/$(SRAM).lef $(V2)/compare_partition/abstract/compare_partition.lef)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(V2)/doc_picture.log 2>&1
	BUILD_DIR=$(V2)/compare_partition STAGE=final PIXELS=450 PICTURE=$(abspath doc/images/compare_partition_v2.png) \
	  LEFS="$(abspath $(V2)/timing_unit/views/$(SRAM).lef)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/common/picture.tcl >> $(V2)/doc_picture.log 2>&1

.PHONY: doc-picture-v2

# -----------------------------------------------------------------------------
# Release 3.0
# -----------------------------------------------------------------------------

# Release 3.0 is the 120 MHz grade of release 2.0's function. The project is
# copied to build/v3/source with the patches of eco/eco1, eco/eco3, v2 and
# then v3 applied, and the copy's own make builds and measures both levels in
# build/v3. Releases 1.0 to 2.0 keep their sources.
V3            := $(BUILD)/v3
V3_SOURCE     := $(V3)/source
V3_PATCHES    := $(sort $(wildcard v3/*.patch))
V3_THREADS    ?= $(THREADS)

$(V3_SOURCE)/inputs.sha: $(V2_COPIED) $(ECO1_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES) $(V3_PATCHES) FORCE
	$(hash_inputs)

$(V3_SOURCE)/Makefile: $(V3_SOURCE)/inputs.sha
	rm -rf $(addprefix $(V3_SOURCE)/,$(V2_TREES) Makefile design.json)
	cp -r $(V2_TREES) Makefile design.json $(V3_SOURCE)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES) $(V2_PATCHES) $(V3_PATCHES); do \
	  patch -s -p1 -d $(V3_SOURCE) < $$patch || exit 1; done
	sed 's,"\(rtl\|tb\|tests\)/,"$(V3_SOURCE)/\1/,' $(V3_SOURCE)/design.json > $(V3)/timing_unit.json
	sed 's,"\(rtl\|tb\|tests\)/,"$(V3_SOURCE)/\1/,' $(V3_SOURCE)/designs/compare_partition.json > $(V3)/compare_partition.json
	touch $@

v3-source: $(V3_SOURCE)/Makefile
.PHONY: v3-source

V3_MAKE = $(MAKE) -C $(V3_SOURCE) BUILD=$(abspath $(V3)) THREADS=$(V3_THREADS) CTS_OPTIONS='$(V3_CTS_OPTIONS)'

# Both levels to GDS, with the partition's views for the top and the top's
# views for the hand-off. The two levels' synthesis runs side by side.
v3: v3-source
	$(V3_MAKE) -j 2 synth
	$(V3_MAKE) final abstract top-views

# Stages of one level, for work on the flow (make v3-place-compare_partition)
v3-%: v3-source
	$(V3_MAKE) $*

.PHONY: v3

# -----------------------------------------------------------------------------
# Release 3.0 path table
# -----------------------------------------------------------------------------

# Every failing setup endpoint of both levels, timed flat under release 3.0's
# constraints and grouped by cause. v3-paths-baseline times release 2.0's
# routed layout in V2_BASELINE (build/v2 once measure-v2 has run), and
# v3-paths the stage of build/v3 that STAGE names.
PATHS_CORNER := ss_100C_1v60
PATHS_MODE   := func
PATHS_SDC    := $(V3_SOURCE)/constraints/timing_unit.sdc
V2_BASELINE  ?= $(V2)
STAGE        ?= final

# $(1) build folder, $(2) level, $(3) stage
paths_netlist = $(if $(filter synth,$(3)),$(1)/$(2)/synth/netlist.v,$(1)/measure/$(3)/$(2)/netlist.v)
paths_spef    = $(if $(filter synth,$(3)),none,$(if $(filter place,$(3)),$(1)/measure/place/$(2)/estimated_$(PATHS_CORNER).spef,$(1)/$(2)/$(3)/$(3)_$(PATHS_CORNER).spef))

# Until the clock tree is built the clock stays ideal, and synthesis
# netlists have no parasitics. The reset net of a synthesis netlist has no
# buffers yet, so its recovery checks fail by tens of nanoseconds there and
# form a group of their own.
# $(1) report folder, $(2) build folder, $(3) stage
define paths_recipe
	@mkdir -p $(1)
	@CORNER=$(PATHS_CORNER) MODE=$(PATHS_MODE) SDC=$(PATHS_SDC) REPORT_DIR=$(1) SRAM_LIB=$(2)/timing_unit/views/$(SRAM).lib \
	  TOP_NETLIST=$(call paths_netlist,$(2),timing_unit,$(3)) PARTITION_NETLIST=$(call paths_netlist,$(2),compare_partition,$(3)) \
	  TOP_SPEF=$(call paths_spef,$(2),timing_unit,$(3)) PARTITION_SPEF=$(call paths_spef,$(2),compare_partition,$(3)) \
	  CLOCK_TREE=$(if $(filter synth place,$(3)),0,1) \
	  $(call measure_command,scripts/endpoint_report.tcl,$(1)/endpoints.log) || { tail -20 $(1)/endpoints.log; false; }
	@cat $(1)/endpoints_$(PATHS_CORNER)_$(PATHS_MODE).txt
	scripts/path_groups.py $(1)/endpoints_$(PATHS_CORNER)_$(PATHS_MODE).tsv \
	  --outputs $(1)/endpoints_$(PATHS_CORNER)_$(PATHS_MODE)_outputs.tsv > $(1)/groups.md
	@cat $(1)/groups.md
	$(if $(NEAR_SLACK),scripts/path_groups.py $(1)/endpoints_$(PATHS_CORNER)_$(PATHS_MODE)_near.tsv > $(1)/groups_near.md)
	$(if $(NEAR_SLACK),@cat $(1)/groups_near.md)
endef

v3-paths-baseline: v3-source
	$(call paths_recipe,$(V3)/paths/baseline,$(V2_BASELINE),final)

# The copy's make brings the stage and its measured netlists up to date.
paths_files = $(foreach level,$(LEVELS),$(call paths_netlist,$(abspath $(V3)),$(level),$(STAGE)) \
                $(if $(filter place,$(STAGE)),$(call paths_spef,$(abspath $(V3)),$(level),$(STAGE))))

# NEAR_SLACK=X also groups the endpoints that pass by less than X ns, and
# V3_PATCHES=v3/clock.patch builds release 2.0's RTL and flow at the new
# period alone, as the first build of release 3.0 did (runs 28 and 34).
v3-paths: v3-source
	$(V3_MAKE) $(if $(filter synth,$(STAGE)),synth,MEASURE_STAGE=$(STAGE) $(paths_files))
	$(call paths_recipe,$(V3)/paths/$(STAGE),$(V3),$(STAGE))

.PHONY: v3-paths v3-paths-baseline

# -----------------------------------------------------------------------------
# Release 3.0 checks
# -----------------------------------------------------------------------------

# Both levels against release 2.0's. The outline was derived again, so its
# size, the places and the supply wiring are reported, and the pins, their
# order along each edge and the macros are checked.
V3_RELEASE_CHECKS := $(V3)/release/compare_partition.txt $(V3)/release/timing_unit.txt

$(V3)/release/%.txt: scripts/compare_release.py FORCE
	@mkdir -p $(@D)
	python3 scripts/compare_release.py --new-outline --summary $@ \
	  --def $(V3)/$*/final/final.def --reference-def $(V2)/$*/final/final.def \
	  --lef $(V3)/$*/abstract/$*.lef --reference-lef $(V2)/$*/abstract/$*.lef

v3-check-release: $(V3_RELEASE_CHECKS)
.PHONY: v3-check-release

# The project's own measurements of release 3.0, run by the copy's make on
# build/v3, then the comparison with release 2.0
measure-v3:
	status=0; \
	$(V3_MAKE) -k -j $(MEASURE_JOBS) measure spare-report scan-sim equiv check-floorplan \
	  BUDGET_MIN_COLUMN="3.0 -min (ns)" BUDGET_FUNC_COLUMN="3.0 func -max (ns)" || status=1; \
	$(MAKE) -k v3-check-release || status=1; \
	exit $$status

.PHONY: measure-v3

# Views of both levels with their spare lists
V3_HANDOFF := $(abspath $(BUILD)/handoff_v3)

handoff-v3:
	$(V3_MAKE) handoff-compare_partition handoff-timing_unit spare-report HANDOFF=$(V3_HANDOFF)
	for level in $(LEVELS); do \
	  cp $(V3)/measure/final/spares/$$level.csv $(V3_HANDOFF)/$$level/$${level}_spares.csv || exit 1; \
	done

.PHONY: handoff-v3


# The offset write, resynchronization and carry runs on release 3.0's RTL and
# on its routed netlists of both levels
V3_BASE_CHANGE := $(V3)/base_change

v3-base-change: v3-source
	status=0; \
	scripts/base_change_sim.sh $(V3_BASE_CHANGE)/rtl $(V3_SOURCE) || status=1; \
	scripts/base_change_sim.sh $(V3_BASE_CHANGE)/routed $(V3_SOURCE) \
	  $(V3)/timing_unit/final/final.v $(V3)/compare_partition/final/final.v || status=1; \
	exit $$status
.PHONY: v3-base-change

# Both levels of release 3.0 for the README, generated here and committed
doc-picture-v3:
	BUILD_DIR=$(V3)/timing_unit STAGE=final PIXELS=1000 PICTURE=$(abspath doc/images/timing_unit_v3.png) \
	  LEFS="$(abspath $(V3)/timing_unit/views/$(SRAM).lef $(V3)/compare_partition/abstract/compare_partition.lef)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(V3)/doc_picture.log 2>&1
	BUILD_DIR=$(V3)/compare_partition STAGE=final PIXELS=450 PICTURE=$(abspath doc/images/compare_partition_v3.png) \
	  LEFS="$(abspath $(V3)/timing_unit/views/$(SRAM).lef)" \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit flow/common/picture.tcl >> $(V3)/doc_picture.log 2>&1

.PHONY: doc-picture-v3

# Release 2.0's gate and lane enable mutants on release 3.0's sources, and
# the mutants of every enable that release 3.0 changes, in v3/mutants
V3_MUTANTS ?=

v3-mutants: v3-source
	$(MAKE) --no-print-directory v3-mutants-run THREADS=1 MUTANT_JOBS=$(MUTANT_JOBS)

v3-mutants-run:
	v3/mutants/run.sh $(V3_MUTANTS)
.PHONY: v3-mutants v3-mutants-run

# Power with the crank turning
# -----------------------------------------------------------------------------

# The engine testbench turns a 60-2 wheel at 6,000 rpm and fires pulses in
# every partition, at the release's own clock. It runs on the release's RTL,
# on a wrong wheel that must fail, and on the routed netlists of both levels,
# whose activity over 12 teeth gives each level's power at the typical corner
# as sign-off computes it. Sign-off's workload run on the same netlists,
# through the same steps, checks the method against sign-off's figures.
# ENGINE_RELEASE is the release's build folder: build/v2 for release 2.0,
# build/v3 for release 3.0.
ENGINE_RELEASE ?= $(V2)
ENGINE_POWER   := $(BUILD)/engine_power/$(notdir $(abspath $(ENGINE_RELEASE)))
ENGINE_INPUTS  := tests/engine_power_tb.sv scripts/engine_power.sh tools/tools.mk \
                  $(ENGINE_RELEASE)/timing_unit.json $(ENGINE_RELEASE)/source/design.json
ENGINE_ROUTED  := $(ENGINE_RELEASE)/timing_unit/final/final.v $(ENGINE_RELEASE)/compare_partition/final/final.v

# Each SRAM counts at its view's power and this estimate, scaled with the clock
SRAM_MW_100MHZ := 6.0

$(ENGINE_POWER)/rtl/verdict.txt: $(ENGINE_INPUTS)
	scripts/engine_power.sh $(@D) $(ENGINE_RELEASE) rtl

# A wheel without its gap never synchronizes, and the bench must say so.
$(ENGINE_POWER)/wrong_wheel/verdict.txt: $(ENGINE_INPUTS)
	if scripts/engine_power.sh $(@D) $(ENGINE_RELEASE) rtl +missing_teeth=0; then \
	  echo "wrong_wheel: the bench passed a 60-0 wheel"; exit 1; fi
	grep -m 1 'not synchronized' $(@D)/run.log | sed 's/^/wrong_wheel: FAIL as planned, /' | tee $@
	test -s $@

$(ENGINE_POWER)/routed/activity.saif: $(ENGINE_INPUTS) $(ENGINE_ROUTED)
	scripts/engine_power.sh $(@D) $(ENGINE_RELEASE) routed

$(ENGINE_POWER)/workload/activity.saif: $(ENGINE_INPUTS) $(ENGINE_ROUTED) $(ENGINE_RELEASE)/source/tb/timing_unit_tb.sv
	scripts/engine_power.sh $(@D) $(ENGINE_RELEASE) workload

# Each partition copy from its own activity, then the top with the four
# $(1) run, $(2) testbench instance of the design
define engine_power_rules
$(ENGINE_POWER)/$(1)/power.txt: $(ENGINE_POWER)/$(1)/activity.saif scripts/engine_power.tcl
	@rm -f $$@ $$(@D)/partition_*.txt
	@for copy in 0 1 2 3; do \
	  LEVEL=compare_partition NETLIST=$(ENGINE_RELEASE)/compare_partition/final/final.v \
	  SPEF=$(ENGINE_RELEASE)/compare_partition/final/final_tt_025C_1v80.spef \
	  SDC=$(ENGINE_RELEASE)/source/constraints/compare_partition.sdc LIBS="$(ENGINE_CELL_LIB)" \
	  ACTIVITY=$$< SCOPE=$(2)/u_partition_$$$$copy SUMMARY=$$(@D)/partition_$$$$copy.txt \
	  REPORT=$$(@D)/partition_$$$$copy.rpt \
	  $$(call measure_command,scripts/engine_power.tcl,$$(@D)/partition_$$$$copy.log) || true; \
	done
	@LEVEL=timing_unit NETLIST=$(ENGINE_RELEASE)/timing_unit/final/final.v \
	  SPEF=$(ENGINE_RELEASE)/timing_unit/final/final_tt_025C_1v80.spef \
	  SDC=$(ENGINE_RELEASE)/source/constraints/timing_unit.sdc \
	  LIBS="$(ENGINE_CELL_LIB) $(ENGINE_SRAM_LIB) $(ENGINE_RELEASE)/compare_partition/abstract/compare_partition_tt_025C_1v80.lib" \
	  ACTIVITY=$$< SCOPE=$(2) PARTITION_SUMMARIES="$$(addprefix $$(@D)/partition_,0.txt 1.txt 2.txt 3.txt)" \
	  SRAM_MW_100MHZ=$(SRAM_MW_100MHZ) SUMMARY=$$@.new REPORT=$$(@D)/top.rpt \
	  $$(call measure_command,scripts/engine_power.tcl,$$(@D)/top.log) || true
	$$(call judge_summaries,$$(addprefix $$(@D)/partition_,0.txt 1.txt 2.txt 3.txt) $$@.new)
	mv $$@.new $$@
endef

ENGINE_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ENGINE_SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib

$(eval $(call engine_power_rules,routed,engine_power_tb/dut))
$(eval $(call engine_power_rules,workload,timing_unit_tb/dut))

engine-power: $(ENGINE_POWER)/rtl/verdict.txt $(ENGINE_POWER)/wrong_wheel/verdict.txt \
              $(ENGINE_POWER)/routed/power.txt $(ENGINE_POWER)/workload/power.txt
	@cat $(ENGINE_POWER)/rtl/verdict.txt $(ENGINE_POWER)/wrong_wheel/verdict.txt $(ENGINE_POWER)/routed/verdict.txt \
	  $(ENGINE_POWER)/workload/verdict.txt
	@cat $(ENGINE_POWER)/routed/power.txt $(ENGINE_POWER)/workload/power.txt

.PHONY: engine-power

# -----------------------------------------------------------------------------
# Release 3.0 RTL equivalence
# -----------------------------------------------------------------------------

# Release 3.0's RTL against release 2.0's at both levels, register by
# register, with every clock gate taken as the load enable of its registers
# and scan_en held at 0. Modules named in V3_EQUIV_SEQUENTIAL, whose
# registers were added or moved, are proved from reset on their own and
# compared at their pins in the levels. V3_EQUIV_MUTANT names a patch that
# is applied to a copy of release 3.0's RTL first, which the check must
# then refuse.
V3_EQUIV_SEQUENTIAL ?=
V3_EQUIV_MUTANT     ?=
V3_EQUIV            := $(V3)/rtl_equiv

v3-rtl-equiv: v2-source v3-source
ifeq ($(V3_EQUIV_MUTANT),)
	scripts/release_equiv.sh $(V3_EQUIV) $(V2_SOURCE) $(V3_SOURCE) $(V3_EQUIV_SEQUENTIAL)
else
	rm -rf $(V3_EQUIV)_mutant/source
	mkdir -p $(V3_EQUIV)_mutant/source
	cp -r $(V3_SOURCE)/rtl $(V3_SOURCE)/design.json $(V3_EQUIV)_mutant/source/
	patch -s -p1 -d $(V3_EQUIV)_mutant/source < $(V3_EQUIV_MUTANT)
	scripts/release_equiv.sh $(V3_EQUIV)_mutant $(V2_SOURCE) $(V3_EQUIV)_mutant/source $(V3_EQUIV_SEQUENTIAL)
endif

.PHONY: v3-rtl-equiv

# Release 3.0's pin figures in the bus plan, written by the bus plan script
# from release 3.0's partition floorplan into a copy of the budget document,
# and kept as v3/bus_plan.patch, which this target generates
V3_BUS_PLAN := $(V3)/bus_plan

v3-bus-plan: v3-source
	$(V3_MAKE) $(abspath $(V3))/compare_partition/floorplan/floorplan.odb
	rm -rf $(V3_BUS_PLAN)
	mkdir -p $(V3_BUS_PLAN)/a/doc $(V3_BUS_PLAN)/b/doc
	cp doc/budgets.rst $(V3_BUS_PLAN)/a/doc/budgets.rst
	cp doc/budgets.rst $(V3_BUS_PLAN)/b/doc/budgets.rst
	python3 scripts/update_bus_plan.py $(V3)/compare_partition/floorplan/floorplan.def $(V3_BUS_PLAN)/b/doc/budgets.rst
	{ printf '%s\n' "# Generated by make v3-bus-plan (scripts/update_bus_plan.py) from release" \
	    "# 3.0's partition floorplan: its outline and pin figures in the bus plan"; \
	  cd $(V3_BUS_PLAN) && diff -u --label a/doc/budgets.rst --label b/doc/budgets.rst a/doc/budgets.rst b/doc/budgets.rst; \
	  test $$? -le 1; } > v3/bus_plan.patch

.PHONY: v3-bus-plan
