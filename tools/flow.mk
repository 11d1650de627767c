# Tool invocations of the flow; the Makefile includes this file
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
VIEWER_TOOL ?= openroad

# Synthesis of one level: $(1) level, $(2) output folder, $(3) parameters
define run_synth
	@mkdir -p $(2)/reports $(2)/logs
	@rm -rf $(2)/1_synth.stages
	@echo "synthesis: $(1) $(3) -> $(2)"
	@LEVEL_DIR=$(abspath $(2)) THREADS=$(THREADS) DESIGN=$(1) \
	SDC=$(abspath $(call flow_sdc,$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_LIBS="$(SLOW_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	DONT_USE="$(SYNTH_DONT_USE)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)" \
	RTL_FILES="$(abspath $(RTL_FILES))" PARAMETERS="$(3)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	$(SYNTH_TOOL) --run-record $(2)/logs/synth.record.json tools/synth.tcl > $(2)/logs/synth.log 2>&1 \
	  || { tail -20 $(2)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/logs/synth.log
endef

# Environment of every layout stage
layout_env = LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD)/$(1)) FLOW_DIR=$(abspath flow) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath $(call flow_sdc,$(1))) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)" \
	MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	BLOCK_VIEWS="$(abspath $(PARTITION_VIEWS))" PARTITION_ABSTRACT_SOURCE=$(PARTITION_ABSTRACT_SOURCE) \
	DONT_USE="$(DONT_USE)" THREADS=$(THREADS)

# One layout stage: $(1) level, $(2) stage, $(3) script in flow/
define run_layout
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$(call layout_env,$(1)) STAGE=$(2) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(2).log \
	  -metrics $(BUILD)/$(1)/logs/$(2).json flow/$(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Picture of a saved stage, from its DEF
define run_picture
	@$(call layout_env,$(1)) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	$(VIEWER_TOOL) -no_splash -gui -exit -log $(BUILD)/$(1)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef
