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
# Scan chain description and MBIST status map, which the testbenches read
SCAN_DESCRIPTION ?= $(BUILD)/scan_description
SCAN_DESCRIPTION_FILES ?= $(addprefix $(SCAN_DESCRIPTION)/,bqu_partition.tsv bqu_partition_summary.tsv \
  bqu_top.tsv bqu_top_summary.tsv test_modes.tsv)
MBIST_MAP := doc/mbist_status_map.tsv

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

# Each check copies the netlists, the chain description and the status map into its own folder
# first, so that a layout stage that writes them again meanwhile can't mix two runs into one
# check: $(1) folder
define gatesim_snapshot
	@mkdir -p $(1)/description
	@cp $(TOP_NETLIST) $(1)/bqu_top.v
	@cp $(PARTITION_NETLIST) $(1)/bqu_partition.v
	@cp $(SCAN_DESCRIPTION_FILES) $(1)/description/
	@cp $(MBIST_MAP) $(1)/mbist_status_map.tsv
	@cd $(1) && sha256sum bqu_top.v bqu_partition.v description/*.tsv mbist_status_map.tsv \
	  | awk '{ printf "input %s %s\n", $$2, substr($$1, 1, 12) }'
endef

# File list of one run: $(1) list, $(2) testbench, $(3) top netlist, $(4) partition netlist
define gatesim_files
	@printf '%s\n' +incdir+checks/gatesim checks/gatesim/$(2).sv $(3) $(4) $(GATESIM_MODELS) > $(1)
endef

# Chain description against the netlists, and the lengths, inversions and test-mode settings
# for the testbench: $(1) description folder, $(2) top netlist, $(3) partition netlist, $(4) output
gatesim_chains = $(PYTHON) checks/gatesim/chains.py --description $(1) \
  --partition-netlist $(3) --top-netlist $(2) --out $(4)

# The routed netlists come with the layout's own rules, so a stage that is out of date runs
# first. GATESIM_AS_BUILT=1 takes the netlists as they lie and runs no layout stage.
GATESIM_INPUTS := $(if $(GATESIM_AS_BUILT),,$(TOP_NETLIST) $(PARTITION_NETLIST)) $(GATESIM_FLAVOR_MODELS) \
  $(SCAN_DESCRIPTION_FILES) $(MBIST_MAP)

.PHONY: gatesim gatesim-scan gatesim-mbist gatesim-x gatesim-selftest

gatesim: gatesim-scan gatesim-mbist gatesim-x

# Every chain is walked in the netlists against the chain lists, then flushed, shifted and
# compared bit by bit in simulation
GATESIM_SCAN := $(GATESIM_RUNS)/scan

gatesim-scan: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_SCAN))
	$(call gatesim_files,$(GATESIM_SCAN)/scan.f,scan_tb,$(GATESIM_SCAN)/bqu_top.v,$(GATESIM_SCAN)/bqu_partition.v)
	@walked=0; \
	$(call gatesim_chains,$(GATESIM_SCAN)/description,$(GATESIM_SCAN)/bqu_top.v,$(GATESIM_SCAN)/bqu_partition.v,$(GATESIM_SCAN)/chains.hex) \
	  || walked=1; \
	$(GATESIM_CHECK) $(GATESIM_SCAN)/scan.log SCAN \
	  $(call gatesim_run,$(GATESIM_SCAN)/scan.f,scan_tb,+chains=$(GATESIM_SCAN)/chains.hex) \
	  && [ $$walked -eq 0 ]

# A run with every macro good, then faults planted in a whole partition, one partition macro
# and one table macro, each to be read back exactly where the status map puts it. Seven more
# runs fault the macros whose status bit has bit k set (k = 0 to 6), so that every entry of the
# map is proved by its own pattern of failing runs. Last, a reset of each domain in mid-run.
GATESIM_MBIST := $(GATESIM_RUNS)/mbist
GATESIM_MBIST_FAULTS := none u_part2 u_part1.u_store.g_bank[2].g_half[1] g_table[5]
GATESIM_MBIST_SIGNATURES := 0 1 2 3 4 5 6
# A core reset restarts the run, which then needs about twice the usual wait
GATESIM_MBIST_RESETS := core:240 ring:160 tap:160

# Map and probes of one run folder: $(1) folder
define gatesim_mbist_prepare
	$(PYTHON) checks/gatesim/mbist_map.py --map $(1)/mbist_status_map.tsv \
	  --partition-netlist $(1)/bqu_partition.v --top-netlist $(1)/bqu_top.v
	$(PYTHON) checks/gatesim/probes.py $(1)/bqu_top.v $(1)/mbist_probes.svh
	$(call gatesim_files,$(1)/mbist.f,mbist_tb,$(1)/bqu_top.v,$(1)/bqu_partition.v)
	@echo +incdir+$(1) >> $(1)/mbist.f
endef

# Instances whose status bit has bit $$k set, joined by colons: $(1) map
gatesim_signature = $$(awk -F'\t' -v k=$$k 'NR > 1 && int($$1 / 2 ^ k) % 2 == 1 { printf "%s%s", sep, $$2; sep = ":" }' $(1))

gatesim-mbist: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_MBIST))
	$(call gatesim_mbist_prepare,$(GATESIM_MBIST))
	@set -f; failed=0; map=$(GATESIM_MBIST)/mbist_status_map.tsv; \
	for fault in $(GATESIM_MBIST_FAULTS); do \
	  log=$(GATESIM_MBIST)/$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  planted=; [ $$fault = none ] || planted="+bqu_fault=$$fault"; \
	  $(GATESIM_CHECK) $$log MBIST \
	    $(call gatesim_run,$(GATESIM_MBIST)/mbist.f,mbist_tb,+mbist_map=$$map "+expect_fault=$$fault" $$planted) \
	    || failed=1; \
	done; \
	for k in $(GATESIM_MBIST_SIGNATURES); do \
	  faults=$(call gatesim_signature,$$map); \
	  $(GATESIM_CHECK) $(GATESIM_MBIST)/signature_$$k.log MBIST \
	    $(call gatesim_run,$(GATESIM_MBIST)/mbist.f,mbist_tb,+mbist_map=$$map "+expect_fault=$$faults" "+bqu_fault=$$faults") \
	    || failed=1; \
	done; \
	for reset in $(GATESIM_MBIST_RESETS); do \
	  domain=$${reset%%:*}; wait=$${reset#*:}; \
	  $(GATESIM_CHECK) $(GATESIM_MBIST)/reset_$$domain.log MBIST \
	    $(call gatesim_run,$(GATESIM_MBIST)/mbist.f,mbist_tb,+mbist_map=$$map +expect_fault=none \
	      +reset_during_run=$$domain +run_tck=$$wait) || failed=1; \
	done; exit $$failed

GATESIM_X := $(GATESIM_RUNS)/x

gatesim-x: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_X))
	$(call gatesim_files,$(GATESIM_X)/x.f,x_tb,$(GATESIM_X)/bqu_top.v,$(GATESIM_X)/bqu_partition.v)
	@$(GATESIM_CHECK) $(GATESIM_X)/x.log X $(call gatesim_run,$(GATESIM_X)/x.f,x_tb,)

# Each check on a doctored copy must fail, and fail where the copy was changed: a flop cut
# out of partition chain 3 (chains 3, 9, 15 and 21 at the top) and out of top chain 27; a
# description with two flops swapped in partition chain 3 and in top chain 27, one with a wrong
# length of chain 27 in the summary, and one with a wrong SCAN code; a planted fault expected
# at the wrong macro or not at all; a status map with two bits swapped, and one that names a
# macro the netlists lack; the registers behind ring_out_valid and pts_tready without their resets
GATESIM_SELFTEST := $(GATESIM_RUNS)/selftest
GATESIM_SKIPPED_CHAINS := 3 9 15 21 27
DOCTOR_DESCRIPTION := $(PYTHON) checks/gatesim/doctor_description.py

gatesim-selftest: $(GATESIM_INPUTS)
	$(call gatesim_snapshot,$(GATESIM_SELFTEST))
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_partition.v $(GATESIM_SELFTEST)/partition_scan.v \
	  --skip-flop 3 1000
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_top.v $(GATESIM_SELFTEST)/top_scan.v \
	  --skip-flop 27 500
	$(PYTHON) checks/gatesim/doctor.py $(GATESIM_SELFTEST)/bqu_top.v $(GATESIM_SELFTEST)/top_x.v \
	  --hold-x ring_out_valid --hold-x pts_tready
	$(call gatesim_files,$(GATESIM_SELFTEST)/scan.f,scan_tb,$(GATESIM_SELFTEST)/top_scan.v,$(GATESIM_SELFTEST)/partition_scan.v)
	$(call gatesim_files,$(GATESIM_SELFTEST)/scan_good.f,scan_tb,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v)
	$(call gatesim_mbist_prepare,$(GATESIM_SELFTEST))
	$(call gatesim_files,$(GATESIM_SELFTEST)/x.f,x_tb,$(GATESIM_SELFTEST)/top_x.v,$(GATESIM_SELFTEST)/bqu_partition.v)

	@# Cut chains in the netlists
	! $(call gatesim_chains,$(GATESIM_SELFTEST)/description,$(GATESIM_SELFTEST)/top_scan.v,$(GATESIM_SELFTEST)/partition_scan.v,$(GATESIM_SELFTEST)/doctored.hex) \
	  > $(GATESIM_SELFTEST)/chains.log
	@grep -q '^bqu_partition: chain 3[: ].*FAIL$$' $(GATESIM_SELFTEST)/chains.log \
	  && grep -q '^bqu_top: chain 27[: ].*FAIL$$' $(GATESIM_SELFTEST)/chains.log \
	  || { cat $(GATESIM_SELFTEST)/chains.log; echo "chain walk self-test: the cut chains were not caught"; exit 1; }
	$(call gatesim_chains,$(GATESIM_SELFTEST)/description,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v,$(GATESIM_SELFTEST)/chains.hex)
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/scan.log SCAN \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/scan.f,scan_tb,+chains=$(GATESIM_SELFTEST)/chains.hex)
	@failing=$$(grep -E '^chain +[0-9]+ .*: FAIL' $(GATESIM_SELFTEST)/scan.log | awk '{print $$2}' | tr '\n' ' '); \
	if [ "$$failing" != "$(GATESIM_SKIPPED_CHAINS) " ]; then \
	  echo "scan self-test: chains failing are '$$failing', expected '$(GATESIM_SKIPPED_CHAINS) '"; exit 1; fi

	@# Swapped flops in the description
	$(DOCTOR_DESCRIPTION) $(GATESIM_SELFTEST)/description $(GATESIM_SELFTEST)/swapped \
	  --swap-flops bqu_partition 3 700 --swap-flops bqu_top 27 900
	! $(call gatesim_chains,$(GATESIM_SELFTEST)/swapped,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v,$(GATESIM_SELFTEST)/swapped.hex) \
	  > $(GATESIM_SELFTEST)/swapped.log
	@failing=$$(grep -E '^bqu_(partition|top): chain [0-9]+ .*FAIL$$' $(GATESIM_SELFTEST)/swapped.log \
	  | awk '{print $$1 $$3}' | tr '\n' ' '); \
	if [ "$$failing" != "bqu_partition:3 bqu_top:3 bqu_top:9 bqu_top:15 bqu_top:21 bqu_top:27 " ]; then \
	  cat $(GATESIM_SELFTEST)/swapped.log; echo "description self-test: swapped flops caught in '$$failing'"; exit 1; fi

	@# Wrong length in the summary, which the testbench reads
	$(DOCTOR_DESCRIPTION) $(GATESIM_SELFTEST)/description $(GATESIM_SELFTEST)/long \
	  --set bqu_top_summary 27 flops 2130
	! $(call gatesim_chains,$(GATESIM_SELFTEST)/long,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v,$(GATESIM_SELFTEST)/long.hex) \
	  > $(GATESIM_SELFTEST)/long.log
	@grep -q '^bqu_top: summary of chain 27: flops 2130 .*FAIL$$' $(GATESIM_SELFTEST)/long.log \
	  || { cat $(GATESIM_SELFTEST)/long.log; echo "description self-test: the wrong length was not caught"; exit 1; }
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/scan_long.log SCAN \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/scan_good.f,scan_tb,+chains=$(GATESIM_SELFTEST)/long.hex)
	@failing=$$(grep -E '^chain +[0-9]+ .*: FAIL' $(GATESIM_SELFTEST)/scan_long.log | awk '{print $$2}' | tr '\n' ' '); \
	if [ "$$failing" != "27 " ]; then echo "scan self-test: chains failing are '$$failing', expected '27 '"; exit 1; fi

	@# Wrong SCAN code in the test-mode settings
	$(DOCTOR_DESCRIPTION) $(GATESIM_SELFTEST)/description $(GATESIM_SELFTEST)/code \
	  --set test_modes instruction shift 0011
	$(call gatesim_chains,$(GATESIM_SELFTEST)/code,$(GATESIM_SELFTEST)/bqu_top.v,$(GATESIM_SELFTEST)/bqu_partition.v,$(GATESIM_SELFTEST)/code.hex) \
	  > $(GATESIM_SELFTEST)/code.log
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/scan_code.log SCAN \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/scan_good.f,scan_tb,+chains=$(GATESIM_SELFTEST)/code.hex)
	@grep -q '^scan: 0 of 32 chains failed' $(GATESIM_SELFTEST)/scan_code.log \
	  && { echo "scan self-test: the wrong SCAN code passed"; exit 1; } || true

	@# Planted faults read at the wrong macro or not expected
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/mbist_wrong_macro.log MBIST \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,+mbist_map=$(GATESIM_SELFTEST)/mbist_status_map.tsv \
	    '+bqu_fault=g_table[5]' '+expect_fault=g_table[4]')
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/mbist_unexpected.log MBIST \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,+mbist_map=$(GATESIM_SELFTEST)/mbist_status_map.tsv \
	    +bqu_fault=u_part3 +expect_fault=none)

	@# Status map with bits 20 and 21 swapped: the signature run of bit 0 plants the fault on the
	@# wrong one of the two macros
	$(DOCTOR_DESCRIPTION) $(GATESIM_SELFTEST)/mbist_status_map.tsv $(GATESIM_SELFTEST)/swapped_map.tsv --swap-bits 20 21
	@set -f; k=0; faults=$(call gatesim_signature,$(GATESIM_SELFTEST)/swapped_map.tsv); \
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/mbist_swapped_map.log MBIST \
	  $(call gatesim_run,$(GATESIM_SELFTEST)/mbist.f,mbist_tb,+mbist_map=$(GATESIM_SELFTEST)/swapped_map.tsv \
	    "+expect_fault=$$faults" "+bqu_fault=$$faults")
	@grep -q 'status done 1 pass 555555555555655555, expected done 1 pass 555555555555555555' \
	  $(GATESIM_SELFTEST)/mbist_swapped_map.log || { echo "MBIST self-test: the swapped bits were not the ones caught"; exit 1; }

	@# Status map naming a macro that the netlists lack
	sed 's/g_table\[7\]/g_table[8]/' $(GATESIM_SELFTEST)/mbist_status_map.tsv > $(GATESIM_SELFTEST)/bad_map.tsv
	! $(PYTHON) checks/gatesim/mbist_map.py --map $(GATESIM_SELFTEST)/bad_map.tsv \
	  --partition-netlist $(GATESIM_SELFTEST)/bqu_partition.v --top-netlist $(GATESIM_SELFTEST)/bqu_top.v \
	  > $(GATESIM_SELFTEST)/bad_map.log
	@grep -q 'g_table\[8\].u_ram.u_macro is not a macro' $(GATESIM_SELFTEST)/bad_map.log \
	  && grep -q 'g_table\[7\].u_ram.u_macro has no status bit' $(GATESIM_SELFTEST)/bad_map.log \
	  || { cat $(GATESIM_SELFTEST)/bad_map.log; echo "MBIST map self-test: the bad entry was not caught"; exit 1; }

	@# Registers without their resets
	$(GATESIM_CHECK) --expect-fail $(GATESIM_SELFTEST)/x.log X $(call gatesim_run,$(GATESIM_SELFTEST)/x.f,x_tb,)
	@grep -q '^x: ring_out_valid FAIL' $(GATESIM_SELFTEST)/x.log || { echo "X self-test: ring_out_valid not caught"; exit 1; }
	@grep -q '^x: pts_tready FAIL' $(GATESIM_SELFTEST)/x.log || { echo "X self-test: pts_tready not caught"; exit 1; }
	@echo "gate-level checks fail on every doctored input, as they must"
