# Equivalence of each level's last netlist with its RTL; the Makefile includes this file
EQUIVALENCE_DIR     ?= $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_S  ?= 1200

# free: registers related by the check's own search (mode replace); paired: register by register,
# by the names that synthesis keeps (run E3)
EQUIVALENCE_REGISTERS ?= free

# Clocks, held inputs and reset by level
bqu_partition_CLOCKS := clk_core
bqu_partition_HELD   := scan_en: 0, test_mode: 0
bqu_partition_RESET  :=

bqu_top_CLOCKS := clk_core clk_ring tck scan_clk
bqu_top_HELD   := scan_en: 0
bqu_top_RESET  :=

# Both levels prove with every x free: the dispatch's reads stay inside its tables (run E2)
bqu_partition_GOLDEN_X := free
bqu_top_GOLDEN_X       := free

SCAN_OUTPUTS := scan_out

# The netlist of the last stage comes with the layout's own stamps, so an up-to-date layout is
# not run again. EQUIVALENCE_AS_PLACED=1 takes the netlist as it lies and runs no stage.
EQUIVALENCE_STAGE ?= 6_final
equivalence_netlist = $(if $(EQUIVALENCE_AS_PLACED),,$(BUILD)/$(1)/$(EQUIVALENCE_STAGE).odb)

# $(1) level, $(2) work folder name, $(3) further settings
define run_equivalence
	@LEVEL=$(1) NETLIST=$(BUILD)/$(1)/$(EQUIVALENCE_STAGE).v WORK_DIR=$(EQUIVALENCE_DIR)/$(2) \
	LIBS="$(SLOW_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)" \
	RTL_FILES="$(abspath $(RTL_FILES))" BLACKBOXES="$($(1)_BLACKBOXES)" \
	SCAN_OUTPUTS="$(SCAN_OUTPUTS)" CLOCKS="$($(1)_CLOCKS)" CONSTANTS="$($(1)_HELD)" \
	RESET="$($(1)_RESET)" GOLDEN_X=$($(1)_GOLDEN_X) STAGES=$(BUILD)/$(1)/1_synth.stages SYNTH_STAMP=$(BUILD)/$(1)/stamps/synth \
	THREADS=$(EQUIVALENCE_THREADS) WALL_S=$(EQUIVALENCE_WALL_S) REGISTERS=$(EQUIVALENCE_REGISTERS) $(3) \
	tools/equivalence.sh
endef

.PHONY: equivalence-partition equivalence-top equivalence-selftest equivalence-selftest-top \
  equivalence-selftest-top-dispatch

equivalence-partition: $(call equivalence_netlist,bqu_partition)
	$(call run_equivalence,bqu_partition,bqu_partition)

equivalence-top: $(call equivalence_netlist,bqu_top)
	$(call run_equivalence,bqu_top,bqu_top)

# The netlist that passed, with an inverter before the D pin of one scan flop, must fail
SCAN_FLOPS := SDFHx[0-9]_ASAP7_75t_[RLS]+

equivalence-selftest: equivalence-partition
	$(call run_equivalence,bqu_partition,selftest,EXPECT=1 MUTATION='$(SCAN_FLOPS)')

# At the top, the first scan flop
equivalence-selftest-top: equivalence-top
	$(call run_equivalence,bqu_top,selftest_top,EXPECT=1 MUTATION='$(SCAN_FLOPS)')

# A bit of the dispatch group counter. Its own target, since it ends with exit 2 after most of
# its budget, which EQUIVALENCE_PROBE_WALL_S shortens.
DISPATCH_COUNTER := u_dispatch\.p_group\[0\]
EQUIVALENCE_PROBE_WALL_S ?= 1200

equivalence-selftest-top-dispatch: equivalence-top
	$(call run_equivalence,bqu_top,selftest_top_dispatch,EXPECT=1 MUTATION='$(SCAN_FLOPS)' \
	  MUTATION_INSTANCE='$(DISPATCH_COUNTER)' WALL_S=$(EQUIVALENCE_PROBE_WALL_S))
