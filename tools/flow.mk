# Tool invocations of the flow; the Makefile includes this file
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr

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

# One layout stage: $(1) level, $(2) stage, $(3) script in flow/
define run_layout
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2)"
	@$(call layout_env,$(1)) STAGE=$(2) \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(2).log \
	  -metrics $(BUILD)/$(1)/logs/$(2).json flow/$(3) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# A script of one's own against a level's databases, printed: $(1) level, $(2) script
define run_query
	@$(call layout_env,$(1)) STAGE=query \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(2)
endef
