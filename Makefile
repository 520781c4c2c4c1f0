# -----------------------------------------------------------------------------
# Makefile
# Synthesis and layout of the timing unit by level and stage
# -----------------------------------------------------------------------------

THREADS      ?= 8
SIGNOFF_MODE ?= func
VIEWER       ?= openroad

BUILD   := build
LEVELS  := compare_partition timing_unit
STAGES  := synth floorplan pdn place cts route final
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
COMMON := flow/common/setup.tcl flow/common/outline.tcl

include tools/tools.mk

export THREADS SIGNOFF_MODE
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
# reruns on new content, not on new file dates.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(SIGNOFF_MODE)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Stage rules
# -----------------------------------------------------------------------------

level_scripts = $(COMMON) flow/$(1)/setup.tcl flow/$(1)/settings.tcl constraints/$(1).sdc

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
$(call layout_rules,$(1),route,$(BUILD)/$(1)/cts/cts.odb $(ROUTED_REPAIR) $($(1)_views))
$(call layout_rules,$(1),final,$(BUILD)/$(1)/route/route.odb $($(1)_views))
$(call gds_rules,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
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

# GDS, LEF, Liberty and SPEF for each corner, netlist and constraints of both
# levels, copied from their final stages under plain names.
HANDOFF := $(BUILD)/handoff

compare_partition_handoff_lef  := $(PARTITION_LEF)
compare_partition_handoff_libs := $(PARTITION_VIEWS)
timing_unit_handoff_lef        := $(TOP_LEF)
timing_unit_handoff_libs       := $(TOP_VIEWS)

# $(1) level
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.odb
$(HANDOFF)/$(1)/$(1).sdc: $(BUILD)/$(1)/final/final.odb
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
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).sdc:
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/final$$(suffix $$@) $$@

handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .sdc) \
              $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef)
.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
handoff: $(addprefix handoff-,$(LEVELS))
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
$(BUILD)/$(1)/equiv/inputs/netlist.v: $(BUILD)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb scripts/write_netlist.tcl tools/tools.mk
	$$(call netlist_recipe,$(BUILD)/$(1)/equiv,$(BUILD)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb)

$(BUILD)/$(1)/equiv/inputs/reference.v: $(RTL) $(SRAM_LIB) tools/tools.mk
	$$(call reference_recipe,$(BUILD)/$(1)/equiv,$(1),$($(1)_boxes))

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/equiv/inputs/netlist.v $(BUILD)/$(1)/equiv/inputs/reference.v tools/equiv.yaml
	$$(call equiv_recipe,$(BUILD)/$(1)/equiv,$(1))

equiv-$(1): $(BUILD)/$(1)/equiv/verdict.txt
.PHONY: equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
equiv: $(addprefix equiv-,$(LEVELS))

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# Placed layout and flow settings against the floorplan targets
FLOORPLAN_CHECKER ?= openroad

define floorplan_check_rules
check-floorplan-$(1): $(BUILD)/$(1)/place/place.odb
	LEVEL=$(1) DEF=$(BUILD)/$(1)/place/place.def LEFS="$($(1)_lefs)" \
	  $(FLOORPLAN_CHECKER) -no_splash -exit scripts/check_floorplan.tcl
.PHONY: check-floorplan-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level))))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
