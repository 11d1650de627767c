# Crestview-BQU implementation flow, by level and stage

THREADS ?= 8
BUILD   ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Kit views: RVT, LVT and SLVT at the slow and fast corners
VT_NAMES := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin. The smallest drive strengths are barred for pin access.
# DFFASRHQNx1 stays free for the TAP, whose registers reset asynchronously.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG* DHL* DLL*

RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Levels
bqu_partition_MACROS := fakeram_256x64
bqu_partition_PARAMETERS :=
bqu_partition_BLACKBOXES :=

bqu_top_MACROS := fakeregfile_128x64
bqu_top_PARAMETERS :=
bqu_top_BLACKBOXES := bqu_partition
bqu_top_BLOCKS := bqu_partition

# The partition's own views, for the top: abstract LEF and slow-corner timing model
PARTITION_VIEWS := $(BUILD)/bqu_partition/views
PARTITION_ABSTRACT_SOURCE ?= 4_place

# Flow constraints by level, until then a scratch file in the level's build folder
flow_sdc = $(firstword $(wildcard constraints/$(1)/flow.sdc) $(BUILD)/$(1)/scratch.sdc)
# The flow SDC sources its neighbours, so all of them count as inputs
sdc_inputs = $(call flow_sdc,$(1)) $(filter-out $(call flow_sdc,$(1)),$(wildcard constraints/$(1)/*.sdc))

LEVELS := bqu_partition bqu_top
STAGES := synth floorplan pdn place

.PHONY: all help $(foreach level,partition top,$(foreach stage,$(STAGES) views picture,$(stage)-$(level))) FORCE
.SECONDARY:

all: place-partition place-top

help:
	@echo "make synth-partition | floorplan-partition | pdn-partition | place-partition | views-partition | picture-partition"
	@echo "make synth-top | floorplan-top | pdn-top | place-top | picture-top"
	@echo "make synth-partition-lanes4   (cell count of the partition at LANES=4)"

synth-partition: $(BUILD)/bqu_partition/1_synth.v
floorplan-partition: $(BUILD)/bqu_partition/2_floorplan.odb
pdn-partition: $(BUILD)/bqu_partition/3_pdn.odb
place-partition: $(BUILD)/bqu_partition/4_place.odb
views-partition: $(PARTITION_VIEWS)/bqu_partition.lef
picture-partition: $(BUILD)/bqu_partition/4_place.png

synth-top: $(BUILD)/bqu_top/1_synth.v
floorplan-top: $(BUILD)/bqu_top/2_floorplan.odb
pdn-top: $(BUILD)/bqu_top/3_pdn.odb
place-top: $(BUILD)/bqu_top/4_place.odb
picture-top: $(BUILD)/bqu_top/4_place.png

synth-partition-lanes4: $(BUILD)/bqu_partition_lanes4/1_synth.v

# A stage runs again only when the content of its inputs changes: each stamp holds their
# hashes and the settings, and is rewritten only when these differ.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_WORDS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Environment of every layout stage
layout_env = LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) FLOW_DIR=$(abspath flow) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath $(call flow_sdc,$(1))) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)" \
	MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	BLOCK_VIEWS="$(abspath $(PARTITION_VIEWS))" PARTITION_ABSTRACT_SOURCE=$(PARTITION_ABSTRACT_SOURCE) \
	DONT_USE="$(DONT_USE)" THREADS=$(THREADS)

# Picture of a saved stage, drawn by KLayout from the DEF
PYTHON_EXE ?= python3
define run_picture
	@echo "picture: $(1) $(2)"
	@$(call layout_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	PICTURE_BLOCK_LEFS="$(foreach block,$($(1)_BLOCKS),$(PARTITION_VIEWS)/$(block).lef)" \
	$(PYTHON_EXE) flow/picture.py
endef

include tools/flow.mk
include tools/bench.mk
include tools/equivalence.mk
include checks/checks.mk

# Every CI step, with a pass/fail count at the end
.PHONY: ci
ci:
	checks/run_ci.sh

# Stages of one level
define level_rules
$(BUILD)/$(1)/stamps/synth: STAMP_WORDS = $$($(1)_PARAMETERS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE)
$(BUILD)/$(1)/stamps/synth: $(RTL_FILES) $$(call sdc_inputs,$(1)) tools/synth.tcl FORCE
	$$(update_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call run_synth,$(1),$(BUILD)/$(1),$$($(1)_PARAMETERS))

$(BUILD)/$(1)/stamps/floorplan: STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v flow/floorplan_$(2).tcl flow/scan_swap.tcl \
    flow/load.tcl flow/settings/$(1).tcl $$(call sdc_inputs,$(1)) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_layout,$(1),floorplan,floorplan_$(2).tcl)

$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/2_floorplan.odb flow/pdn_$(2).tcl flow/load.tcl flow/settings/$(1).tcl FORCE
	$$(update_stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_layout,$(1),pdn,pdn_$(2).tcl)

$(BUILD)/$(1)/stamps/place: STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/load.tcl \
    flow/report.tcl flow/settings/$(1).tcl $$(call sdc_inputs,$(1)) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_layout,$(1),place,place.tcl)

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.odb flow/picture.py
	$$(call run_picture,$(1),4_place)
endef

bqu_top_VIEWS = $(PARTITION_VIEWS)/bqu_partition.lef $(PARTITION_VIEWS)/bqu_partition_slow.lib
$(PARTITION_VIEWS)/bqu_partition_slow.lib: $(PARTITION_VIEWS)/bqu_partition.lef ;

$(eval $(call level_rules,bqu_partition,partition))
$(eval $(call level_rules,bqu_top,top))

# The partition as a block of the top
$(BUILD)/bqu_partition/stamps/views: $(BUILD)/bqu_partition/$(PARTITION_ABSTRACT_SOURCE).odb flow/views.tcl flow/load.tcl \
    $(call sdc_inputs,bqu_partition) FORCE
	$(update_stamp)

$(PARTITION_VIEWS)/bqu_partition.lef: $(BUILD)/bqu_partition/stamps/views
	$(call run_layout,bqu_partition,views,views.tcl)

# Cell count of the partition at four lanes
$(BUILD)/bqu_partition_lanes4/1_synth.v: $(BUILD)/bqu_partition/stamps/synth
	@mkdir -p $(@D)
	$(call run_synth,bqu_partition,$(BUILD)/bqu_partition_lanes4,LANES=4)

# A script of one's own against a level's databases, to judge a run:
# make query-top QUERY=file.tcl (the script sets input_db and sources flow/load.tcl)
.PHONY: query-partition query-top
query-partition query-top: query-%:
	$(call run_query,bqu_$*,$(abspath $(QUERY)))
