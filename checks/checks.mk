# Own checks of the placed design and the flow's settings, included by the Makefile

OPENROAD ?= openroad
TARGETS_DIR = $(BUILD)/targets
TARGETS_RUN = $(OPENROAD) -no_init -exit checks/placed_targets.tcl

.PHONY: targets-partition targets-top targets-selftest

targets-partition: $(BUILD)/bqu_partition/4_place.odb
	@mkdir -p $(TARGETS_DIR)
	LEVEL=bqu_partition MODE=floorplan DEF=$(BUILD)/bqu_partition/2_floorplan.def $(TARGETS_RUN) \
	  > $(TARGETS_DIR)/bqu_partition_floorplan.log 2>&1 || { grep -e '^FAIL' -e '^targets' -e rror $(TARGETS_DIR)/bqu_partition_floorplan.log; exit 1; }
	LEVEL=bqu_partition MODE=placed DEF=$(BUILD)/bqu_partition/4_place.def REPORT=$(TARGETS_DIR)/bqu_partition.txt \
	  $(TARGETS_RUN) > $(TARGETS_DIR)/bqu_partition_placed.log 2>&1 || { grep -e '^FAIL' -e '^targets' -e rror $(TARGETS_DIR)/bqu_partition_placed.log; exit 1; }
	@grep -h -e '^pass' -e '^FAIL' -e '^targets' $(TARGETS_DIR)/bqu_partition_floorplan.log $(TARGETS_DIR)/bqu_partition_placed.log

targets-top: $(BUILD)/bqu_top/4_place.odb targets-partition
	@mkdir -p $(TARGETS_DIR)
	LEVEL=bqu_top MODE=floorplan DEF=$(BUILD)/bqu_top/2_floorplan.def BLOCK_LEF=$(PARTITION_VIEWS)/bqu_partition.lef \
	  $(TARGETS_RUN) > $(TARGETS_DIR)/bqu_top_floorplan.log 2>&1 || { grep -e '^FAIL' -e '^targets' -e rror $(TARGETS_DIR)/bqu_top_floorplan.log; exit 1; }
	LEVEL=bqu_top MODE=placed DEF=$(BUILD)/bqu_top/4_place.def BLOCK_LEF=$(PARTITION_VIEWS)/bqu_partition.lef \
	  PARTITION_TARGETS=$(TARGETS_DIR)/bqu_partition.txt \
	  $(TARGETS_RUN) > $(TARGETS_DIR)/bqu_top_placed.log 2>&1 || { grep -e '^FAIL' -e '^targets' -e rror $(TARGETS_DIR)/bqu_top_placed.log; exit 1; }
	@grep -h -e '^pass' -e '^FAIL' -e '^targets' $(TARGETS_DIR)/bqu_top_floorplan.log $(TARGETS_DIR)/bqu_top_placed.log

# The check must fail on a placed top with a partition turned the wrong way and a result pin
# moved to the west edge, and on a partition with one SRAM turned away from its partner
targets-selftest: targets-top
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
