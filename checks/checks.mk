# Own checks of the placed design and the flow's settings, included by the Makefile

OPENROAD ?= openroad
TARGETS_DIR = $(BUILD)/targets
TARGETS_RUN = $(OPENROAD) -no_init -exit checks/placed_targets.tcl

.PHONY: targets-partition targets-top targets-selftest

# $(1) level, $(2) settings of both runs, $(3) settings of the placed run. The placed run is made
# even when the floorplan's fails, and a run that ends without its verdict line adds a FAIL line.
define run_targets
	status=0; \
	LEVEL=$(1) MODE=floorplan DEF=$(BUILD)/$(1)/2_floorplan.def $(2) \
	  $(TARGETS_RUN) > $(TARGETS_DIR)/$(1)_floorplan.log 2>&1 || status=1; \
	LEVEL=$(1) MODE=placed DEF=$(BUILD)/$(1)/4_place.def $(2) $(3) \
	  $(TARGETS_RUN) > $(TARGETS_DIR)/$(1)_placed.log 2>&1 || status=1; \
	for mode in floorplan placed; do \
	  grep -h -e '^pass' -e '^FAIL' -e '^targets' $(TARGETS_DIR)/$(1)_$$mode.log; \
	  grep -q '^targets \(PASS\|FAIL\)' $(TARGETS_DIR)/$(1)_$$mode.log || \
	    { status=1; echo "FAIL targets_$$mode no verdict"; grep rror $(TARGETS_DIR)/$(1)_$$mode.log; }; \
	done; exit $$status
endef

targets-partition: $(BUILD)/bqu_partition/4_place.odb
	@mkdir -p $(TARGETS_DIR)
	@$(call run_targets,bqu_partition,,REPORT=$(TARGETS_DIR)/bqu_partition.txt)

# The partition's run writes its shortest chain, which the top's chains are held to. Its lines
# stay in a log of their own, so that none of them is taken for an item of the top.
targets-top: $(BUILD)/bqu_top/4_place.odb
	@mkdir -p $(TARGETS_DIR)
	@$(MAKE) --no-print-directory targets-partition > $(TARGETS_DIR)/bqu_partition.out 2>&1 || \
	  { echo "the partition's targets fail, see $(TARGETS_DIR)/bqu_partition.out"; exit 1; }
	@$(call run_targets,bqu_top,BLOCK_LEF=$(PARTITION_VIEWS)/bqu_partition.lef,PARTITION_TARGETS=$(TARGETS_DIR)/bqu_partition.txt)

# The check must fail on a placed top with a partition turned the wrong way and a result pin
# moved to the west edge, and on a partition with one SRAM turned away from its partner.
# It needs the placed databases and the partition's figures, not a passing targets-top.
targets-selftest: $(BUILD)/bqu_top/4_place.odb targets-partition
	@mkdir -p $(TARGETS_DIR)
	sed -e 's/^\(    - u_part1 bqu_partition + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' \
	  -e '/^    - res_tdata\[0\] /,/PLACED/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 42 \1 )/' \
	  $(BUILD)/bqu_top/4_place.def > $(TARGETS_DIR)/bad_top.def
	! LEVEL=bqu_top MODE=placed DEF=$(TARGETS_DIR)/bad_top.def BLOCK_LEF=$(PARTITION_VIEWS)/bqu_partition.lef \
	  PARTITION_TARGETS=$(TARGETS_DIR)/bqu_partition.txt $(TARGETS_RUN) > $(TARGETS_DIR)/bad_top.log 2>&1
	grep -q '^FAIL partition_orient' $(TARGETS_DIR)/bad_top.log
	grep -q '^FAIL pin_edges' $(TARGETS_DIR)/bad_top.log
	sed -e '0,/\( fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' \
	  $(BUILD)/bqu_partition/4_place.def > $(TARGETS_DIR)/bad_partition.def
	! LEVEL=bqu_partition MODE=placed DEF=$(TARGETS_DIR)/bad_partition.def $(TARGETS_RUN) > $(TARGETS_DIR)/bad_partition.log 2>&1
	grep -q '^FAIL macro_pairs' $(TARGETS_DIR)/bad_partition.log
	@echo "targets check fails on both bad inputs, as it must"

# Constraint and tap check of sign-off on what the flow placed
.PHONY: early-partition early-top
early-partition: $(BUILD)/bqu_partition/4_place.odb
	signoff run signoff/bqu_partition.toml --early $(BUILD)/bqu_partition/4_place.def --out $(BUILD)/ci/early_bqu_partition
# The partition's timing views are written for the slow corner only so far, and the top's
# configuration asks for one a corner, so the top's early run reads its synthesized netlist
# with the partitions as RTL-port boxes (no views), which leaves their arcs and the taps unjudged
early-top: $(BUILD)/bqu_top/4_place.odb
	signoff run signoff/bqu_top.toml --early $(BUILD)/bqu_top/1_synth.v -D partition_views=$(BUILD)/bqu_top/no_views \
	  --out $(BUILD)/ci/early_bqu_top

# Routed design: constraints of every mode, macros, supplies, unrouted nets, router DRC and
# slack. Each mode is read in a session of its own; the first also judges the layout.
ROUTED_CHECK := $(abspath checks/routed_checks.tcl)
bqu_top_ROUTED_VIEWS := BLOCK_LEF=$(abspath $(PARTITION_VIEWS))/bqu_partition.lef \
  BLOCK_LIB=$(abspath $(PARTITION_VIEWS))/bqu_partition_slow.lib

# $(1) level, $(2) DEF, $(3) modes, $(4) log; names that match nothing are read from the log,
# because the constraints' own budget procedures capture output. A session that ends without
# its verdict line adds a FAIL line of its own.
define run_routed
	status=0; first=0; : > $(4); \
	for mode in $(3); do \
	  LEVEL=$(1) REPORTS=$(abspath $(BUILD)/$(1)/reports) DEF=$(2) \
	  SDC_MODE=$$mode SDC_ONLY=$$first $($(1)_ROUTED_VIEWS) \
	  $(OPENROAD) -no_init -exit $(ROUTED_CHECK) > $(4).$$mode 2>&1 || status=1; first=1; \
	  cat $(4).$$mode >> $(4); \
	  grep -q '^routed \(PASS\|FAIL\)' $(4).$$mode || { status=1; echo "FAIL routed_$$mode no verdict" >> $(4); }; \
	done; \
	grep -h -e '^pass' -e '^FAIL' $(4); \
	unmatched=$$(grep -c -e 'STA-036[0-9].* not found' -e 'no valid objects' $(4)); \
	if [ "$$unmatched" -gt 0 ]; then status=1; echo "FAIL sdc_names                  $$unmatched (at most 0) constraint names match nothing" | tee -a $(4); \
	  grep -e 'STA-036[0-9].* not found' $(4) | head -5; else echo "pass sdc_names                  0 (at most 0) constraint names match nothing" | tee -a $(4); fi; \
	echo "routed $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status
endef

.PHONY: routed-partition routed-top routed-selftest
routed-partition: $(BUILD)/bqu_partition/6_final.def
	@mkdir -p $(TARGETS_DIR)
	@$(call run_routed,bqu_partition,$(abspath $<),$(bqu_partition_MODES),$(TARGETS_DIR)/bqu_partition_routed.log)

routed-top: $(BUILD)/bqu_top/6_final.def
	@mkdir -p $(TARGETS_DIR)
	@$(call run_routed,bqu_top,$(abspath $<),$(bqu_top_MODES),$(TARGETS_DIR)/bqu_top_routed.log)

# The check must fail on a partition with one net's wiring taken out, a macro unplaced, a
# constraint naming a pin that does not exist and a mode with a clock and no port delays
SELFTEST_DIR = $(TARGETS_DIR)/routed_selftest
routed-selftest: $(BUILD)/bqu_partition/6_final.def
	@mkdir -p $(SELFTEST_DIR)/constraints/bqu_partition
	cp constraints/bqu_partition/*.sdc $(SELFTEST_DIR)/constraints/bqu_partition/
	echo 'set_false_path -to [get_pins no_such_instance/D]' >> $(SELFTEST_DIR)/constraints/bqu_partition/func.sdc
	echo 'source [file dirname [info script]]/core_clock.sdc' > $(SELFTEST_DIR)/constraints/bqu_partition/bare.sdc
	$(PYTHON_EXE) checks/doctor_def.py $< $(SELFTEST_DIR)/bad.def
	-@cd $(SELFTEST_DIR) && $(call run_routed,bqu_partition,bad.def,func bare,selftest.log)
	@for item in macros routing unconstrained_bare sdc_names; do \
	  grep -q "^FAIL $$item" $(SELFTEST_DIR)/selftest.log || \
	  { echo "routed-selftest FAIL: $$item not caught"; exit 1; }; done
	@echo "routed-selftest PASS (the doctored partition fails on each fault)"

# Flat timing across the hierarchy: the top and its four partitions with their own parasitics,
# one corner a session, in the layout tool
FLAT_DIR = $(BUILD)/flat
flat_env = TOP_NETLIST=$(BUILD)/bqu_top/6_final.v PARTITION_NETLIST=$(BUILD)/bqu_partition/6_final.v \
  TOP_SPEF=$(BUILD)/bqu_top/6_final.spef PARTITION_SPEF=$(BUILD)/bqu_partition/6_final.spef \
  MACRO_LIBS="$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib"

# The top's own reference registers for the port budgets, from the top with the partitions'
# timing views at every corner: $(1) SDC, $(2) output folder
define run_flat_references
	$(flat_env) CORNERS="slow typical fast" LIBS_slow="$(SLOW_LIBS)" LIBS_typical="$(TYPICAL_LIBS)" \
	  LIBS_fast="$(FAST_LIBS)" $(foreach corner,slow typical fast,PARTITION_LIB_$(corner)=$(PARTITION_VIEWS)/bqu_partition_$(corner).lib) \
	  SDC=$(1) REFERENCES=$(2)/references.txt \
	  $(LAYOUT_TOOL) -threads 4 -no_splash -exit checks/flat_references.tcl > $(2)/references.log 2>&1; \
	status=$$?; grep -h -e '^pass' -e '^FAIL' -e '^references' -e rror $(2)/references.log; \
	grep -q '^references PASS' $(2)/references.log && [ $$status -eq 0 ]
endef

# $(1) SDC, $(2) output folder, $(3) reference file; prints both corners' lines and fails if
# either fails
define run_flat
	status=0; for corner in slow fast; do \
	  $(flat_env) CORNER=$$corner LIBS="$$([ $$corner = slow ] && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')" \
	  SDC=$(1) REPORT=$(2)/flat_$$corner.txt REFERENCES=$(3) \
	  $(LAYOUT_TOOL) -threads 4 -no_splash -exit checks/flat_timing.tcl > $(2)/flat_$$corner.log 2>&1 || status=1; \
	  grep -h -e '^pass' -e '^FAIL' -e '^flat' -e rror $(2)/flat_$$corner.log; \
	  grep -q "^flat $$corner " $(2)/flat_$$corner.log || { echo "FAIL flat_$$corner   no verdict"; status=1; }; \
	done; echo "flat $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status
endef

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(BUILD)/bqu_top/6_final.odb $(BUILD)/bqu_partition/6_final.odb $(PARTITION_LIBS)
	@mkdir -p $(FLAT_DIR)
	@$(call run_flat_references,constraints/bqu_top/func.sdc,$(FLAT_DIR))
	@$(call run_flat,constraints/bqu_top/func.sdc,$(FLAT_DIR),$(FLAT_DIR)/references.txt)

# The check must fail at both corners when the constraints take 420 ps more of setup and of
# hold uncertainty, on a reference list whose clk_core register lies inside a partition, and
# with no reference list at all
FLAT_SELFTEST_DIR = $(FLAT_DIR)/selftest
flat-timing-selftest: $(BUILD)/bqu_top/6_final.odb $(BUILD)/bqu_partition/6_final.odb $(PARTITION_LIBS)
	@mkdir -p $(FLAT_SELFTEST_DIR)/uncertainty $(FLAT_SELFTEST_DIR)/partition_reference $(FLAT_SELFTEST_DIR)/no_references
	@$(call run_flat_references,constraints/bqu_top/func.sdc,$(FLAT_SELFTEST_DIR))
	cp constraints/bqu_top/*.sdc $(FLAT_SELFTEST_DIR)/uncertainty/
	echo 'set_clock_uncertainty -setup 420 [get_clocks clk_core]' >> $(FLAT_SELFTEST_DIR)/uncertainty/func.sdc
	echo 'set_clock_uncertainty -hold 420 [get_clocks clk_core]' >> $(FLAT_SELFTEST_DIR)/uncertainty/func.sdc
	-@$(call run_flat,$(FLAT_SELFTEST_DIR)/uncertainty/func.sdc,$(FLAT_SELFTEST_DIR)/uncertainty,$(FLAT_SELFTEST_DIR)/references.txt)
	grep -q '^FAIL setup_slow' $(FLAT_SELFTEST_DIR)/uncertainty/flat_slow.log
	grep -q '^FAIL hold_fast' $(FLAT_SELFTEST_DIR)/uncertainty/flat_fast.log
	register=$$(awk '$$2 ~ /_DFF_P_$$/ { sub(/^\\/, "", $$2); print "u_part1/" $$2 "/CLK"; exit }' $(BUILD)/bqu_partition/6_final.v); \
	awk -v register="$$register" '$$1 == "clk_core" { $$2 = register } { print }' $(FLAT_SELFTEST_DIR)/references.txt \
	  > $(FLAT_SELFTEST_DIR)/partition_reference/references.txt
	-@$(call run_flat,constraints/bqu_top/func.sdc,$(FLAT_SELFTEST_DIR)/partition_reference,$(FLAT_SELFTEST_DIR)/partition_reference/references.txt)
	grep -q '^FAIL reference_clk_core' $(FLAT_SELFTEST_DIR)/partition_reference/flat_slow.log
	-@$(call run_flat,constraints/bqu_top/func.sdc,$(FLAT_SELFTEST_DIR)/no_references,$(FLAT_SELFTEST_DIR)/no_references/references.txt)
	grep -q '^FAIL references' $(FLAT_SELFTEST_DIR)/no_references/flat_slow.log
	@echo "flat-timing-selftest PASS (tightened constraints, a partition register as reference and no reference list each fail)"
