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
TYPICAL_LIBS := $(call corner_libs,TT)
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin. The smallest drive strengths are barred for pin access.
# DFFASRHQNx1 stays free for the TAP, whose registers reset asynchronously.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG* DHL* DLL*

RTL_FILES := $(sort $(wildcard rtl/*.sv))
# A level's synthesis reruns only when the modules under it change
bqu_partition_RTL := $(addprefix rtl/,$(addsuffix .sv,bqu_clock_gate bqu_compactor bqu_distance_lane \
  bqu_mbist_engine bqu_partition bqu_point_store bqu_query_queue bqu_range_walker bqu_result_queue \
  bqu_rotator bqu_sram_256x64))
bqu_top_RTL := $(RTL_FILES)

# Levels
bqu_partition_MACROS := fakeram_256x64
bqu_partition_PARAMETERS :=
bqu_partition_BLACKBOXES :=

bqu_top_MACROS := fakeregfile_128x64
bqu_top_PARAMETERS :=
bqu_top_BLACKBOXES := bqu_partition
bqu_top_BLOCKS := bqu_partition

# Timing modes, as the sign-off configurations list them
bqu_partition_MODES := func shift capture mbist
bqu_top_MODES := func shift capture mbist tap

# Each level's views as a block: abstract LEF, a timing model for each corner and the
# constraints of each mode. The top reads the partition's from PARTITION_VIEWS.
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := $(BUILD)/bqu_partition/views
PARTITION_ABSTRACT_SOURCE ?= 6_final
bqu_partition_ABSTRACT_SOURCE = $(PARTITION_ABSTRACT_SOURCE)
bqu_top_ABSTRACT_SOURCE := 6_final
# The chip's bumps land on the top's M9 straps
bqu_top_SUPPLY_PIN_LAYERS := M9
level_libs = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
level_mode_sdcs = $(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/views/$(1)_$(mode).sdc)

# Flow constraints by level, until then a scratch file in the level's build folder
flow_sdc = $(firstword $(wildcard constraints/$(1)/flow.sdc) $(BUILD)/$(1)/scratch.sdc)
# The flow SDC sources its neighbours, so all of them count as inputs. The top's views SDC
# feeds its hand-off views alone and is left out, so that the top's layout stays current
# without it. The partition's has counted since its first layout and stays in. A level's
# routed.sdc feeds the ECO stage alone.
sdc_inputs = $(call flow_sdc,$(1)) $(filter-out $(call flow_sdc,$(1)) constraints/bqu_top/views.sdc \
  constraints/$(1)/routed.sdc,$(wildcard constraints/$(1)/*.sdc))

LEVELS := bqu_partition bqu_top
STAGES := synth floorplan pdn place

.PHONY: all help $(foreach level,partition top,$(foreach stage,$(STAGES) views picture handoff,$(stage)-$(level))) FORCE
.SECONDARY:

all: place-partition place-top

help:
	@echo "make synth-partition | floorplan-partition | pdn-partition | place-partition | views-partition | picture-partition"
	@echo "make synth-top | floorplan-top | pdn-top | place-top | views-top | picture-top"
	@echo "make handoff   (views of both levels for chip integration, in $(BUILD)/handoff)"
	@echo "make synth-partition-lanes4   (cell count of the partition at LANES=4)"

synth-partition: $(BUILD)/bqu_partition/1_synth.v
floorplan-partition: $(BUILD)/bqu_partition/2_floorplan.odb
pdn-partition: $(BUILD)/bqu_partition/3_pdn.odb
place-partition: $(BUILD)/bqu_partition/4_place.odb
views-partition: $(PARTITION_VIEWS)/bqu_partition.lef
views-top: $(BUILD)/bqu_top/views/bqu_top.lef
picture-partition: $(BUILD)/bqu_partition/4_place.png
picture-final-partition: $(BUILD)/bqu_partition/6_final.png

synth-top: $(BUILD)/bqu_top/1_synth.v
floorplan-top: $(BUILD)/bqu_top/2_floorplan.odb
pdn-top: $(BUILD)/bqu_top/3_pdn.odb
place-top: $(BUILD)/bqu_top/4_place.odb
picture-top: $(BUILD)/bqu_top/4_place.png
picture-final-top: $(BUILD)/bqu_top/6_final.png

synth-partition-lanes4: $(BUILD)/bqu_partition_lanes4/1_synth.v

# A stage runs again only when the content of its inputs changes: each stamp holds their
# hashes and the settings, and is rewritten only when these differ.
# STAMP_WORDS is private and set on every stamp. A target-specific value is otherwise inherited
# by prerequisites, so a stamp without words of its own, reached from a later stage, took other
# words than the same stamp made on its own, and its stage ran again.
# A stamp's new text goes to a file of the shell's own, since CI runs makes side by side that
# read the same stamps
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_WORDS)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:

# Environment of every layout stage
layout_env = LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) FLOW_DIR=$(abspath flow) FLOW_HOOKS=$(abspath tools/hooks) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath $(call flow_sdc,$(1))) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)" \
	MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	BLOCK_VIEWS="$(abspath $(PARTITION_VIEWS))" VIEWS_DIR=$(abspath $(BUILD)/$(1)/views) \
	ABSTRACT_SOURCE=$($(1)_ABSTRACT_SOURCE) SUPPLY_PIN_LAYERS="$($(1)_SUPPLY_PIN_LAYERS)" \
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
include checks/gatesim.mk
include checks/figures.mk

# Scan chain description of both levels, walked in their final databases: the partition's six
# chains, then the top's 32 at its ports with the partition chains laid in
SCAN_DESCRIPTION := $(BUILD)/scan_description
SCAN_DESCRIPTION_FILES := $(addprefix $(SCAN_DESCRIPTION)/,bqu_partition.tsv bqu_partition_summary.tsv \
  bqu_partition_unscanned.tsv bqu_top.tsv bqu_top_summary.tsv bqu_top_unscanned.tsv test_modes.tsv)
# GATESIM_AS_BUILT=1 reads the final databases as they lie, as the gate-level checks do
scan_description_db = $(if $(GATESIM_AS_BUILT),,$(BUILD)/$(1)/6_final.odb)
define run_scan_description
	@mkdir -p $(SCAN_DESCRIPTION)
	@echo "scan description: $(1)"
	$(call run_query,$(1),$(abspath flow/scan_description.tcl)) \
	  > $(SCAN_DESCRIPTION)/$(1).log 2>&1 || { grep '^scan description' $(SCAN_DESCRIPTION)/$(1).log; tail -5 $(SCAN_DESCRIPTION)/$(1).log; exit 1; }
	@grep '^scan description' $(SCAN_DESCRIPTION)/$(1).log
endef

.PHONY: chain-descriptions
chain-descriptions: $(SCAN_DESCRIPTION_FILES)
$(SCAN_DESCRIPTION)/%.tsv: export DESCRIPTION_DIR = $(abspath $(SCAN_DESCRIPTION))

$(SCAN_DESCRIPTION)/bqu_partition.tsv: $(call scan_description_db,bqu_partition) flow/scan_description.tcl \
    flow/settings/bqu_partition.tcl
	$(call run_scan_description,bqu_partition)

$(SCAN_DESCRIPTION)/bqu_top.tsv: $(call scan_description_db,bqu_top) $(SCAN_DESCRIPTION)/bqu_partition.tsv \
    flow/scan_description.tcl flow/settings/bqu_top.tcl rtl/bqu_tap.sv constraints/bqu_top/shift.sdc
	$(call run_scan_description,bqu_top)

$(SCAN_DESCRIPTION)/bqu_partition_summary.tsv $(SCAN_DESCRIPTION)/bqu_partition_unscanned.tsv: $(SCAN_DESCRIPTION)/bqu_partition.tsv ;
$(SCAN_DESCRIPTION)/bqu_top_summary.tsv $(SCAN_DESCRIPTION)/bqu_top_unscanned.tsv $(SCAN_DESCRIPTION)/test_modes.tsv: \
  $(SCAN_DESCRIPTION)/bqu_top.tsv ;

# Power sources of the top's drop analysis, made from the power-grid stage's bump sites; the
# sign-off configuration includes the committed file, and CI compares it with a fresh one
.PHONY: bump-sources bump-sources-check
BUMP_SOURCES = $(PYTHON_EXE) flow/bump_sources.py $(BUILD)/bqu_top/reports/bumps.txt $(BUILD)/bqu_top/3_pdn.def \
  flow/settings/bqu_top.tcl
bump-sources: $(BUILD)/bqu_top/3_pdn.odb flow/bump_sources.py
	$(BUMP_SOURCES) > signoff/bqu_top_bumps.toml
bump-sources-check: $(BUILD)/bqu_top/3_pdn.odb flow/bump_sources.py
	$(BUMP_SOURCES) > $(BUILD)/bqu_top/bumps.toml
	cmp $(BUILD)/bqu_top/bumps.toml signoff/bqu_top_bumps.toml || { echo "signoff/bqu_top_bumps.toml is out of date: make bump-sources"; exit 1; }

# Every level from the committed sources to GDS, the sign-off command at each level, one run
# at a time, and the project's own checks of the final layouts,
# each one even when an earlier one fails
.PHONY: signoff release
SIGNOFF_FLAGS ?=
signoff: handoff
	rm -f $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_FLAGS) signoff/bqu_partition.toml || echo bqu_partition >> $(BUILD)/signoff.failed
	signoff run $(SIGNOFF_FLAGS) signoff/bqu_top.toml || echo bqu_top >> $(BUILD)/signoff.failed
	$(MAKE) -k routed-partition routed-top gatesim figures-partition figures-top flat-timing \
	  || echo own checks >> $(BUILD)/signoff.failed
	@! test -e $(BUILD)/signoff.failed || { echo "failed: $$(cat $(BUILD)/signoff.failed)"; exit 1; }

# A release is the same with the release bars, which hold the figures against runs/signoff.csv
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Every CI step, with a pass/fail count at the end
.PHONY: ci
ci:
	checks/run_ci.sh

# Stages of one level
define level_rules
$(BUILD)/$(1)/stamps/synth: private STAMP_WORDS = $$($(1)_PARAMETERS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE)
$(BUILD)/$(1)/stamps/synth: $$($(1)_RTL) $$(call sdc_inputs,$(1)) tools/synth.tcl FORCE
	$$(update_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call run_synth,$(1),$(BUILD)/$(1),$$($(1)_PARAMETERS))

$(BUILD)/$(1)/stamps/floorplan: private STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v flow/floorplan_$(2).tcl flow/scan_swap.tcl \
    flow/load.tcl flow/settings/$(1).tcl $$(call sdc_inputs,$(1)) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_layout,$(1),floorplan,floorplan_$(2).tcl)

$(BUILD)/$(1)/stamps/pdn: private STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/2_floorplan.odb flow/pdn_$(2).tcl flow/load.tcl flow/settings/$(1).tcl \
    tools/hooks/pdngen_options.tcl FORCE
	$$(update_stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_layout,$(1),pdn,pdn_$(2).tcl)

$(BUILD)/$(1)/stamps/place: private STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/load.tcl \
    flow/report.tcl flow/settings/$(1).tcl $$(call sdc_inputs,$(1)) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_layout,$(1),place,place.tcl)

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/4_place.odb flow/picture.py
	$$(call run_picture,$(1),4_place)

$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/6_final.odb flow/picture.py
	$$(call run_picture,$(1),6_final)
endef

# Stages after placement: $(1) level, $(2) stage, $(3) input database, $(4) output database
define routed_stage_rules
$(BUILD)/$(1)/stamps/$(2): private STAMP_WORDS = $$(DONT_USE)
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(3) flow/$(2).tcl flow/load.tcl flow/report.tcl $(wildcard tools/hooks/*.tcl) \
    flow/settings/$(1).tcl $$(call sdc_inputs,$(1)) $(if $(filter eco,$(2)),$(wildcard constraints/$(1)/routed.sdc)) \
    $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/stamps/$(2)
	$$(call run_layout,$(1),$(2),$(2).tcl)
endef

ROUTED_STAGES := cts:4_place.odb:5_cts.odb grt:5_cts.odb:6_1_grt.odb route:6_1_grt.odb:6_2_route.odb \
  eco:6_2_route.odb:6_3_eco.odb final:6_3_eco.odb:6_final.odb
stage_field = $(word $(2),$(subst :, ,$(1)))
$(foreach level,$(LEVELS),$(foreach stage,$(ROUTED_STAGES),$(eval $(call routed_stage_rules,$(level),$(call stage_field,$(stage),1),$(call stage_field,$(stage),2),$(call stage_field,$(stage),3)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef: \
  $(BUILD)/$(level)/6_final.odb ;))

.PHONY: picture-final-partition picture-final-top cts-partition grt-partition route-partition eco-partition final-partition gds-partition
.PHONY: cts-top grt-top route-top eco-top final-top gds-top
cts-partition: $(BUILD)/bqu_partition/5_cts.odb
grt-partition: $(BUILD)/bqu_partition/6_1_grt.odb
route-partition: $(BUILD)/bqu_partition/6_2_route.odb
eco-partition: $(BUILD)/bqu_partition/6_3_eco.odb
final-partition: $(BUILD)/bqu_partition/6_final.odb
gds-partition: $(BUILD)/bqu_partition/6_final.gds
cts-top: $(BUILD)/bqu_top/5_cts.odb
grt-top: $(BUILD)/bqu_top/6_1_grt.odb
route-top: $(BUILD)/bqu_top/6_2_route.odb
eco-top: $(BUILD)/bqu_top/6_3_eco.odb
final-top: $(BUILD)/bqu_top/6_final.odb
gds-top: $(BUILD)/bqu_top/6_final.gds

# GDS: the DEF streamed with the cells' layouts by KLayout. The SRAM macros have no layout.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
bqu_top_GDS := $(BUILD)/bqu_partition/6_final.gds

.SECONDEXPANSION:
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $$(%_GDS)
	@mkdir -p $(BUILD)/$*/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/gds/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef \
	  $(LEF_DIR)/fakeregfile_128x64.lef $(if $($*_BLOCKS),$(PARTITION_VIEWS)/bqu_partition.lef) \
	  --reference-dir $(BUILD)/$* > $(BUILD)/$*/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd design_name=$* \
	  -rd in_def=$(BUILD)/$*/6_final.def -rd in_files="$(CELL_GDS) $($*_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/$*/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/gds.log; exit 1; }

PARTITION_LIBS := $(call level_libs,bqu_partition)
bqu_top_VIEWS = $(PARTITION_VIEWS)/bqu_partition.lef $(PARTITION_LIBS)

$(eval $(call level_rules,bqu_partition,partition))
$(eval $(call level_rules,bqu_top,top))

# A level as a block: the abstract and the timing models come from one rule, each mode's
# constraints from one of their own. The views of the blocks inside a level count as inputs.
define views_rules
$(BUILD)/$(1)/stamps/views: private STAMP_WORDS = $$($(1)_ABSTRACT_SOURCE) $$($(1)_SUPPLY_PIN_LAYERS)
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/$$($(1)_ABSTRACT_SOURCE).odb flow/views.tcl flow/settings/$(1).tcl \
    $$(sort $$(call sdc_inputs,$(1)) constraints/$(1)/views.sdc) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views
	$$(call run_layout,$(1),views_slow,views.tcl)
	$$(call run_layout,$(1),views_typical,views.tcl)
	$$(call run_layout,$(1),views_fast,views.tcl)

$$(call level_libs,$(1)): $(BUILD)/$(1)/views/$(1).lef ;

$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/stamps/views
	$$(call run_layout,$(1),sdc_$$*,views.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

# Hand-off of each level for chip integration, gathered from the final layout and the views:
# GDS, abstract, Liberty of each corner, netlist, parasitics and the SDC of every mode
HANDOFF_DIR := $(BUILD)/handoff
signoff_modes = $(sort $(patsubst constraints/$(1)/%.sdc,%,$(filter constraints/$(1)/%.sdc, \
  $(subst ", ,$(shell grep '^sdc = ' signoff/$(1).toml)))))
handoff_inputs = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/views/$(1).lef $(call level_libs,$(1)) \
  $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef $(call level_mode_sdcs,$(1))

# A mode that sign-off reads and the hand-off leaves out, or the reverse, stops the hand-off
define handoff_rules
handoff-$(2): handoff-modes-$(2) $$(call handoff_inputs,$(1))
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $$(call level_libs,$(1)) $$(call level_mode_sdcs,$(1)) $(HANDOFF_DIR)/$(1)/
	cp $(BUILD)/$(1)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	@ls -l $(HANDOFF_DIR)/$(1)

.PHONY: handoff-modes-$(2)
handoff-modes-$(2):
	@$$(if $$(filter-out $$($(1)_MODES),$$(call signoff_modes,$(1)))$$(filter-out $$(call signoff_modes,$(1)),$$($(1)_MODES)), \
	  echo "$(1): signoff/$(1).toml lists the modes $$(call signoff_modes,$(1)) and the hand-off $$($(1)_MODES)"; exit 1, \
	  echo "$(1): modes $$($(1)_MODES)")
endef
$(eval $(call handoff_rules,bqu_partition,partition))
$(eval $(call handoff_rules,bqu_top,top))

.PHONY: handoff
handoff: handoff-partition handoff-top

# Cell count of the partition at four lanes
$(BUILD)/bqu_partition_lanes4/1_synth.v: $(BUILD)/bqu_partition/stamps/synth
	@mkdir -p $(@D)
	$(call run_synth,bqu_partition,$(BUILD)/bqu_partition_lanes4,LANES=4)

# A script of one's own against a level's databases, to judge a run:
# make query-top QUERY=file.tcl (the script sets input_db and sources flow/load.tcl)
.PHONY: query-partition query-top
query-partition query-top: query-%:
	$(call run_query,bqu_$*,$(abspath $(QUERY)))
