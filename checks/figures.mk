# Figure checks of a level's saved layout, included by the Makefile
# They read the stage's DEF as it lies and never rebuild a stage, so a missing DEF fails.

OPENROAD ?= openroad
STAGE ?= 6_final
FIGURES_DIR = $(BUILD)/figures/$(STAGE)
FIGURES_RUN = $(OPENROAD) -no_init -exit -threads 2
FIGURE_CHECKS := floorplan slvt hold chains clocks power

figure_def = $(BUILD)/$(1)/$(2).def
figure_block_lef = $(if $(filter bqu_top,$(1)),$(abspath $(PARTITION_VIEWS))/bqu_partition.lef)
figure_timing_libs = $(SLOW_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(if $(filter bqu_top,$(1)),$(abspath $(PARTITION_VIEWS))/bqu_partition_slow.lib)

# One run as a shell command: $(1) level, $(2) script, $(3) DEF, $(4) run name, $(5) more environment.
# It prints the run's items and verdict and fails unless the verdict is PASS.
figure_log = $(FIGURES_DIR)/$(1)_$(2).log
define figure_run
{ $(call layout_env,$(1)) DEF=$(3) BLOCK_LEF=$(call figure_block_lef,$(1)) \
  FIGURES=$(FIGURES_DIR)/$(1)_$(4).txt PARTITION_FIGURES=$(FIGURES_DIR)/bqu_partition_$(4).txt $(5) \
  $(FIGURES_RUN) checks/figures/$(2).tcl > $(call figure_log,$(1),$(4)) 2>&1; \
  status=$$?; grep -h -e '^pass' -e '^FAIL' -e '^$(2) ' -e 'rror' $(call figure_log,$(1),$(4)); \
  grep -q '^$(2) $(1) PASS' $(call figure_log,$(1),$(4)) && [ $$status -eq 0 ]; }
endef

# Clocks by mode; the timer reads the slow corner and the mode's own constraints
bqu_partition_func_CLOCKS := clk_core
bqu_partition_shift_CLOCKS := scan_clk
bqu_top_func_CLOCKS := clk_core clk_ring tck
bqu_top_shift_CLOCKS := scan_clk tck
# Setup skew between a launching and a capturing register, from the boundary hop's budget
# (design specification, Clocks and resets)
SKEW_TARGET_PS ?= 205
clock_env = MODE=$(2) MODE_SDC=$(abspath constraints/$(1)/$(2).sdc) CLOCKS="$($(1)_$(2)_CLOCKS)" \
  TIMING_LIBS="$(call figure_timing_libs,$(1))" SKEW_TARGET_PS=$(SKEW_TARGET_PS) \
  $(if $(wildcard $(BUILD)/$(1)/$(STAGE).spef),SPEF=$(abspath $(BUILD)/$(1)/$(STAGE).spef))

# The top's skew on the flat design, as the flat timing check builds it, at the slow corner:
# $(1) mode, $(2) run name, $(3) constraints of the flat session. The top alone sees only the
# partitions' clock pins, not their registers.
flat_clocks_log = $(call figure_log,bqu_top,$(2))
define flat_clock_run
{ mkdir -p $(FIGURES_DIR)/$(2); \
  $(call run_flat_references,constraints/bqu_top/$(1).sdc,$(FIGURES_DIR)/$(2)) \
  || { echo "FAIL references   no reference registers in mode $(1) ($(FIGURES_DIR)/$(2)/references.log)"; false; } && \
  { $(flat_env) LEVEL=bqu_top FLAT=1 MODE=$(1) CLOCKS="$(bqu_top_$(1)_CLOCKS)" SKEW_TARGET_PS=$(SKEW_TARGET_PS) \
    FIGURES=$(FIGURES_DIR)/bqu_top_$(2).txt CORNER=slow LIBS="$(SLOW_LIBS)" \
    SDC=$(3) REFERENCES=$(FIGURES_DIR)/$(2)/references.txt \
    $(LAYOUT_TOOL) -threads 4 -no_splash -exit checks/figures/clocks.tcl > $(flat_clocks_log) 2>&1; \
  status=$$?; grep -h -e '^pass' -e '^FAIL' -e '^clocks ' -e 'rror' $(flat_clocks_log); \
  grep -q '^clocks bqu_top PASS' $(flat_clocks_log) && [ $$status -eq 0 ]; }; }
endef

# Utilization is the scan-inserted netlist's, so it is judged on the floorplan; the stage's own
# cell density is printed beside it
define figure_level_rules
.PHONY: $(foreach check,$(FIGURE_CHECKS),figures-$(check)-$(2)) figures-$(2)
figures-floorplan-$(2):
	@mkdir -p $$(FIGURES_DIR); failed=0; \
	$$(call figure_run,$(1),floorplan,$$(call figure_def,$(1),2_floorplan),floorplan_scan_inserted,SCAN_INSERTED=1) || failed=1; \
	$$(call figure_run,$(1),floorplan,$$(call figure_def,$(1),$$(STAGE)),floorplan) || failed=1; \
	exit $$$$failed

figures-slvt-$(2):
	@mkdir -p $$(FIGURES_DIR); $$(call figure_run,$(1),slvt,$$(call figure_def,$(1),$$(STAGE)),slvt)

figures-hold-$(2):
	@mkdir -p $$(FIGURES_DIR); $$(call figure_run,$(1),hold,$$(call figure_def,$(1),$$(STAGE)),hold)

figures-chains-$(2):
	@mkdir -p $$(FIGURES_DIR); $$(call figure_run,$(1),chains,$$(call figure_def,$(1),$$(STAGE)),chains)

figures-clocks-$(2):
	@mkdir -p $$(FIGURES_DIR); failed=0; \
	$$(call figure_run,$(1),clocks,$$(call figure_def,$(1),$$(STAGE)),clocks_func,$$(call clock_env,$(1),func)) || failed=1; \
	$$(call figure_run,$(1),clocks,$$(call figure_def,$(1),$$(STAGE)),clocks_shift,$$(call clock_env,$(1),shift)) || failed=1; \
	$$(if $$(filter bqu_top,$(1)),$$(foreach mode,func shift,$$(call flat_clock_run,$$(mode),clocks_flat_$$(mode),constraints/bqu_top/$$(mode).sdc) || failed=1;)) \
	exit $$$$failed

# Every check of the level, each to its verdict, then a count
figures-$(2):
	@failed=""; for check in $(FIGURE_CHECKS); do \
	  echo "--- $$$$check $(1) $$(STAGE)"; \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) figures-$$$$check-$(2) STAGE=$$(STAGE) || failed="$$$$failed $$$$check"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "figures $(1) $$(STAGE) FAIL:$$$$failed"; exit 1; fi; \
	echo "figures $(1) $$(STAGE) PASS"
endef

$(eval $(call figure_level_rules,bqu_partition,partition))
$(eval $(call figure_level_rules,bqu_top,top))

# Power: activity from the RTL testbench, in the workload run's query window and over the first
# MBIST run, set on the level's placed netlist at the typical corner. Partition 0 stands for
# every partition.
POWER_DIR = $(BUILD)/figures/power_bench
POWER_BENCH = $(POWER_DIR)/obj_dir/Vbqu_power_bench
FIGURES_TYPICAL_LIBS := $(call corner_libs,TT)
bqu_partition_POWER_SCOPE := bqu_power_bench.bench.dut.u_part0
bqu_top_POWER_SCOPE := bqu_power_bench.bench.dut
bqu_top_POWER_COPIES := --copy bqu_power_bench.g_merge_copy.word=u_merge.storage:5 \
  $(foreach part,0 1 2 3,--block u_part$(part))

$(POWER_BENCH): $(BENCH_DEPENDS) checks/figures/power_bench.sv
	@mkdir -p $(POWER_DIR)
	$(VERILATOR) --binary --timing -j 2 --top-module bqu_power_bench --timescale 1ns/1ps \
	  --trace-saif --trace-underscore --trace-max-array 64 --trace-max-width 2048 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY +incdir+tb \
	  --Mdir $(POWER_DIR)/obj_dir $(BENCH_SOURCES) $(KIT_CELL_MODELS) \
	  checks/figures/power_bench.sv > $(POWER_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(POWER_DIR)/build.log; exit 1; }

# The query window is known only once the workload run has ended, so the run goes twice
$(POWER_DIR)/query.saif: $(POWER_BENCH)
	$(POWER_BENCH) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(POWER_DIR)/workload.log 2>&1 || true
	grep -q '^BENCH PASS' $(POWER_DIR)/workload.log
	from=$$(awk '/^FIGURE query_start_ns/ { print $$3 }' $(POWER_DIR)/workload.log); \
	to=$$(awk '/^FIGURE query_end_ns/ { print $$3 }' $(POWER_DIR)/workload.log); \
	[ -n "$$from" ] && [ -n "$$to" ] && \
	$(POWER_BENCH) +test=workload +period_ns=$(BENCH_PERIOD_NS) +activity_file=$@.new \
	  +activity_from_ns=$$from +activity_to_ns=$$to > $(POWER_DIR)/query.log 2>&1; \
	grep -q '^ACTIVITY to_ns' $(POWER_DIR)/query.log && mv $@.new $@

$(POWER_DIR)/mbist.saif: $(POWER_BENCH)
	$(POWER_BENCH) +test=mbist_pass +period_ns=$(BENCH_PERIOD_NS) +activity_file=$@.new +activity_mbist \
	  > $(POWER_DIR)/mbist.log 2>&1 || true
	grep -q '^ACTIVITY to_ns' $(POWER_DIR)/mbist.log && mv $@.new $@

$(POWER_DIR)/%_query.activity $(POWER_DIR)/%_mbist.activity: $(POWER_DIR)/query.saif $(POWER_DIR)/mbist.saif checks/figures/activity.py
	for window in query mbist; do \
	  $(PYTHON) checks/figures/activity.py --saif $(POWER_DIR)/$$window.saif --scope $($*_POWER_SCOPE) \
	    --window-log $(POWER_DIR)/$$window.log --registers $(BUILD)/$*/1_synth.registers.tsv --period-ps 666.7 \
	    $($*_POWER_COPIES) --out $(POWER_DIR)/$*_$$window.activity || exit 1; \
	done

power_env = MODE_SDC=$(abspath constraints/$(1)/func.sdc) TIMING_LIBS="$(FIGURES_TYPICAL_LIBS) \
  $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) \
  $(if $(filter bqu_top,$(1)),$(abspath $(PARTITION_VIEWS))/bqu_partition_slow.lib)" \
  QUERY_ACTIVITY=$(POWER_DIR)/$(1)_query.activity MBIST_ACTIVITY=$(POWER_DIR)/$(1)_mbist.activity \
  $(if $(wildcard $(BUILD)/$(1)/$(STAGE).spef),SPEF=$(abspath $(BUILD)/$(1)/$(STAGE).spef))

.PHONY: figures-power-partition figures-power-top
figures-power-partition figures-power-top: figures-power-%:
	@mkdir -p $(FIGURES_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_DIR)/bqu_$*_query.activity \
	    > $(FIGURES_DIR)/bqu_$*_power_activity.log 2>&1; then \
	  grep -h '^activity:' $(FIGURES_DIR)/bqu_$*_power_activity.log || echo "activity: up to date"; \
	else \
	  tail -5 $(FIGURES_DIR)/bqu_$*_power_activity.log; echo "FAIL activity: the testbench's activity could not be made"; \
	fi
	@$(call figure_run,bqu_$*,power,$(call figure_def,bqu_$*,$(STAGE)),power,$(call power_env,bqu_$*))

# Each check on a doctored input must fail on the item that the doctoring breaks: the north
# partitions 10 um further north, the partition's die 20% wider, every RVT cell swapped for its
# SLVT twin, 10,000 extra buffers named hold*, one scan input cut from its chain, a skew target
# below zero, 250 ps more on the root buffer of u_part1's clock tree in the flat design, and the
# two activity windows swapped
FIGURES_SELFTEST_DIR = $(FIGURES_DIR)/selftest
figure_expect_fail = ! $(call figure_run,$(1),$(2),$(3),selftest_$(4),$(5)) && grep -q '^FAIL $(6)' $(call figure_log,$(1),selftest_$(4))

.PHONY: figures-selftest
figures-selftest:
	@mkdir -p $(FIGURES_SELFTEST_DIR)
	awk '$$1 == "-" && $$2 ~ /^u_part[01]$$/ && $$3 == "bqu_partition" { $$8 = $$8 + 10000 } { print }' \
	  $(call figure_def,bqu_top,$(STAGE)) > $(FIGURES_SELFTEST_DIR)/channel.def
	@$(call figure_expect_fail,bqu_top,floorplan,$(FIGURES_SELFTEST_DIR)/channel.def,floorplan,,plain_channel)
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.2) } { print }' $(call figure_def,bqu_partition,2_floorplan) \
	  > $(FIGURES_SELFTEST_DIR)/wide.def
	@$(call figure_expect_fail,bqu_partition,floorplan,$(FIGURES_SELFTEST_DIR)/wide.def,utilization,SCAN_INSERTED=1,utilization)
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' \
	  $(call figure_def,bqu_partition,$(STAGE)) > $(FIGURES_SELFTEST_DIR)/slvt.def
	@$(call figure_expect_fail,bqu_partition,slvt,$(FIGURES_SELFTEST_DIR)/slvt.def,slvt,,slvt_cells)
	awk '/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS", $$2 + 10000, ";"; \
	    for (i = 0; i < 10000; i++) print "    - hold_extra_" i " BUFx4_ASAP7_75t_R ;"; next } { print }' \
	  $(call figure_def,bqu_partition,$(STAGE)) > $(FIGURES_SELFTEST_DIR)/hold.def
	@$(call figure_expect_fail,bqu_partition,hold,$(FIGURES_SELFTEST_DIR)/hold.def,hold,,hold_buffers)
	sed -e '0,/( [^ ]* SI )/s/( [^ ]* SI )//' \
	  $(call figure_def,bqu_partition,$(STAGE)) > $(FIGURES_SELFTEST_DIR)/chain.def
	@$(call figure_expect_fail,bqu_partition,chains,$(FIGURES_SELFTEST_DIR)/chain.def,chains,,chain)
	@$(call figure_expect_fail,bqu_partition,clocks,$(call figure_def,bqu_partition,$(STAGE)),clocks,\
	  $(call clock_env,bqu_partition,func) SKEW_TARGET_PS=-1,clk_core_skew)
	mkdir -p $(FIGURES_SELFTEST_DIR)/late_partition
	cp constraints/bqu_top/*.sdc $(FIGURES_SELFTEST_DIR)/late_partition/
	echo 'set_assigned_delay -cell -from [get_pins u_part1/clkbuf_0_clk_core/A] -to [get_pins u_part1/clkbuf_0_clk_core/Y] 250' \
	  >> $(FIGURES_SELFTEST_DIR)/late_partition/func.sdc
	@! $(call flat_clock_run,func,selftest_clocks_flat,$(FIGURES_SELFTEST_DIR)/late_partition/func.sdc) \
	  && grep -q '^FAIL clk_core_skew' $(call figure_log,bqu_top,selftest_clocks_flat)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(POWER_DIR)/bqu_partition_query.activity
	@$(call figure_expect_fail,bqu_partition,power,$(call figure_def,bqu_partition,$(STAGE)),power,\
	  $(call power_env,bqu_partition) QUERY_ACTIVITY=$(POWER_DIR)/bqu_partition_mbist.activity \
	  MBIST_ACTIVITY=$(POWER_DIR)/bqu_partition_query.activity,mbist_below_query)
	@echo "figures-selftest: every figure check fails on its doctored input, as it must"
