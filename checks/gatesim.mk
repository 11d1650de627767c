# Gate-level checks of the layout's netlists: scan shift, MBIST through the TAP, X after reset
ifndef gatesim_run
include tools/gatesim.mk
endif

BUILD ?= build
PYTHON ?= python3
NETLIST_STAGE ?= 6_final
GATESIM_DIR ?= $(BUILD)/gls

# The top's netlist holds bqu_partition as a black box; the partition's netlist fills all four
TOP_NETLIST ?= $(BUILD)/bqu_top/$(NETLIST_STAGE).v
PARTITION_NETLIST ?= $(BUILD)/bqu_partition/$(NETLIST_STAGE).v
TOP_CHAINS ?= $(BUILD)/bqu_top/scan_chains.tsv
PARTITION_CHAINS ?= $(BUILD)/bqu_partition/scan_chains.tsv

# Kit models are read where they lie; only RVT ones exist, so LVT and SLVT get renamed copies
KIT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_MODELS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v
GATESIM_FLAVOR_MODELS := $(GATESIM_DIR)/models/cells_L.v $(GATESIM_DIR)/models/cells_SL.v
GATESIM_MODELS := $(GATESIM_KIT_MODELS) $(KIT_CELL_DIR)/empty.v $(GATESIM_FLAVOR_MODELS) \
  sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv

$(GATESIM_FLAVOR_MODELS) &: checks/gatesim/cell_models.sh $(GATESIM_KIT_MODELS)
	checks/gatesim/cell_models.sh $(GATESIM_DIR)/models $(GATESIM_KIT_MODELS)

GATESIM_RUNS := $(GATESIM_DIR)/$(NETLIST_STAGE)
GATESIM_CHECK := checks/gatesim/run.sh

# Each check copies the netlists and chain lists into its own folder first, so that a layout
# stage that writes them again meanwhile can't mix two runs into one check: $(1) folder
define gatesim_snapshot
	@mkdir -p $(1)
	@cp $(TOP_NETLIST) $(1)/bqu_top.v
	@cp $(PARTITION_NETLIST) $(1)/bqu_partition.v
	@cp $(TOP_CHAINS) $(1)/bqu_top_chains.tsv
	@cp $(PARTITION_CHAINS) $(1)/bqu_partition_chains.tsv
	@cd $(1) && sha256sum bqu_top.v bqu_partition.v bqu_top_chains.tsv bqu_partition_chains.tsv \
	  | awk '{ printf "input %s %s\n", $$2, substr($$1, 1, 12) }'
endef

# File list of one run: $(1) list, $(2) testbench, $(3) top netlist, $(4) partition netlist
define gatesim_files
	@printf '%s\n' +incdir+checks/gatesim checks/gatesim/$(2).sv $(3) $(4) $(GATESIM_MODELS) > $(1)
endef

# Expected chain lengths and inversions: $(1) folder of the copies, $(2) top netlist,
# $(3) partition netlist, $(4) output
gatesim_chains = $(PYTHON) checks/gatesim/chains.py --partition-chains $(1)/bqu_partition_chains.tsv \
  --top-chains $(1)/bqu_top_chains.tsv --partition-netlist $(3) --top-netlist $(2) --out $(4)

# The routed netlists come with the layout's own rules, so a stage that is out of date runs
# first. GATESIM_AS_BUILT=1 takes the netlists as they lie and runs no layout stage.
GATESIM_INPUTS := $(if $(GATESIM_AS_BUILT),,$(TOP_NETLIST) $(PARTITION_NETLIST)) $(GATESIM_FLAVOR_MODELS) \
  $(TOP_CHAINS) $(PARTITION_CHAINS)

.PHONY: gatesim gatesim-scan gatesim-mbist gatesim-x gatesim-selftest

gatesim: gatesim-scan gatesim-mbist gatesim-x

# Every chain is walked in the netlists against the chain lists, then flushed, shifted and
# compared bit by bit in simulation
GATESIM_SCAN := $(GATESIM_RUNS)/scan

gatesim-scan: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_SCAN))
	$(call gatesim_files,$(GATESIM_SCAN)/scan.f,scan_tb,$(GATESIM_SCAN)/bqu_top.v,$(GATESIM_SCAN)/bqu_partition.v)
	@walked=0; \
	$(call gatesim_chains,$(GATESIM_SCAN),$(GATESIM_SCAN)/bqu_top.v,$(GATESIM_SCAN)/bqu_partition.v,$(GATESIM_SCAN)/chains.hex) \
	  || walked=1; \
	$(GATESIM_CHECK) $(GATESIM_SCAN)/scan.log SCAN \
	  $(call gatesim_run,$(GATESIM_SCAN)/scan.f,scan_tb,+chains=$(GATESIM_SCAN)/chains.hex) \
	  && [ $$walked -eq 0 ]

# A run with every macro good, then faults planted in a whole partition, one partition macro
# and one table macro, each to be read back exactly where planted
GATESIM_MBIST := $(GATESIM_RUNS)/mbist
GATESIM_MBIST_FAULTS := none u_part2 u_part1.u_store.g_bank[2].g_half[1] g_table[5]

gatesim-mbist: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_MBIST))
	$(call gatesim_files,$(GATESIM_MBIST)/mbist.f,mbist_tb,$(GATESIM_MBIST)/bqu_top.v,$(GATESIM_MBIST)/bqu_partition.v)
	@set -f; failed=0; for fault in $(GATESIM_MBIST_FAULTS); do \
	  log=$(GATESIM_MBIST)/$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  planted=; [ $$fault = none ] || planted="+bqu_fault=$$fault"; \
	  $(GATESIM_CHECK) $$log MBIST \
	    $(call gatesim_run,$(GATESIM_MBIST)/mbist.f,mbist_tb,"+expect_fault=$$fault" $$planted) || failed=1; \
	done; exit $$failed

GATESIM_X := $(GATESIM_RUNS)/x

gatesim-x: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_X))
	$(call gatesim_files,$(GATESIM_X)/x.f,x_tb,$(GATESIM_X)/bqu_top.v,$(GATESIM_X)/bqu_partition.v)
	@$(GATESIM_CHECK) $(GATESIM_X)/x.log X $(call gatesim_run,$(GATESIM_X)/x.f,x_tb,)

# Each check on a doctored copy must fail, and fail where the copy was changed: a flop cut
# out of partition chain 3 (chains 3, 9, 15 and 21 at the top) and out of top chain 27; a
# planted fault expected at the wrong macro or not at all; the registers behind ring_out_valid
# and pts_tready without their resets
GATESIM_SELFTEST := $(GATESIM_RUNS)/selftest
GATESIM_SKIPPED_CHAINS := 3 9 15 21 27

gatesim-selftest: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_SELFTEST))
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_partition.v $(GATESIM_SELFTEST)/partition_scan.v \
	  --skip-flop 3 1000
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_top.v $(GATESIM_SELFTEST)/top_scan.v \
	  --skip-flop 27 500
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_top.v $(GATESIM_SELFTEST)/top_x.v \
	  --hold-x ring_out_valid --hold-x pts_tready
	$(call gatesim_files,$(GATESIM_SELFTEST)/scan.f,scan_tb,$(GATESIM_SELFTEST)/top_scan.v,$(GATESIM_SELFTEST)/partition_scan.v)
	$(call gatesim_files,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v)
	$(call gatesim_files,$(GATESIM_SELFTEST)/x.f,x_tb,$(GATESIM_SELFTEST)/top_x.v,$(GATESIM_SELFTEST)/bqu_partition.v)
	! $(call gatesim_chains,$(GATESIM_SELFTEST),$(GATESIM_SELFTEST)/top_scan.v,$(GATESIM_SELFTEST)/partition_scan.v,$(GATESIM_SELFTEST)/doctored.hex) \
	  > $(GATESIM_SELFTEST)/chains.log
	@grep -q '^bqu_partition: chain 3: .*FAIL$$' $(GATESIM_SELFTEST)/chains.log \
	  && grep -q '^bqu_top: chain 27: .*FAIL$$' $(GATESIM_SELFTEST)/chains.log \
	  || { cat $(GATESIM_SELFTEST)/chains.log; echo "chain walk self-test: the cut chains were not caught"; exit 1; }
	$(call gatesim_chains,$(GATESIM_SELFTEST),$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v,$(GATESIM_SELFTEST)/chains.hex)
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/scan.log SCAN \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/scan.f,scan_tb,+chains=$(GATESIM_SELFTEST)/chains.hex)
	@failing=$$(grep -E '^chain +[0-9]+ .*: FAIL' $(GATESIM_SELFTEST)/scan.log | awk '{print $$2}' | tr '\n' ' '); \
	if [ "$$failing" != "$(GATESIM_SKIPPED_CHAINS) " ]; then \
	  echo "scan self-test: chains failing are '$$failing', expected '$(GATESIM_SKIPPED_CHAINS) '"; exit 1; fi
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/mbist_wrong_macro.log MBIST \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,'+bqu_fault=g_table[5]' '+expect_fault=g_table[4]')
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/mbist_unexpected.log MBIST \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,+bqu_fault=u_part3 +expect_fault=none)
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/x.log X $(call gatesim_run,$(GATESIM_SELFTEST)/x.f,x_tb,)
	@grep -q '^x: ring_out_valid FAIL' $(GATESIM_SELFTEST)/x.log || { echo "X self-test: ring_out_valid not caught"; exit 1; }
	@grep -q '^x: pts_tready FAIL' $(GATESIM_SELFTEST)/x.log || { echo "X self-test: pts_tready not caught"; exit 1; }
	@echo "gate-level checks fail on every doctored input, as they must"
