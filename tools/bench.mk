# Top-level testbench runs in Verilator and in Poppy; the Makefile includes this file, and
# `make -f tools/bench.mk bench-verilator` works on its own
BUILD ?= build
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 0.6667
PYTHON ?= python3

# Kit cell models are read where they lie, never copied
KIT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(KIT_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v

BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_SOURCES := $(BENCH_RTL) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv tb/bqu_tb.sv
BENCH_DEPENDS := $(BENCH_SOURCES) tb/bqu_tb_runs.svh

# The runs are the ones the design description lists, one per line
bench_runs = $(shell $(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/bqu_top.json"))["bench"]["plusargs"]))' | tr ' ' '@')

VERILATOR ?= verilator
VERILATOR_BENCH := $(BENCH_DIR)/verilator/obj_dir/Vbqu_tb

$(VERILATOR_BENCH): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --top-module bqu_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY +incdir+tb \
	  --Mdir $(BENCH_DIR)/verilator/obj_dir $(BENCH_SOURCES) $(KIT_CELL_MODELS) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

# Every run must end in BENCH PASS; the time of each run is printed beside its verdict
.PHONY: bench-verilator
bench-verilator: $(VERILATOR_BENCH)
	@mkdir -p $(BENCH_DIR)/verilator
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(bench_runs); do \
	  arguments=$$(echo $$run | tr '@' ' '); \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr -d '+' | tr '=@' '__').log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BENCH) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$'; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-40s %-4s %6.1f s  %s\n' "$$arguments" $$verdict $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

POPPY ?= poppy
POPPY_FILES := $(BENCH_DIR)/poppy/files.f

$(POPPY_FILES): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) $(KIT_CELL_MODELS) > $@

# Four-state runs; resets_together starts the design from a random two-state image
.PHONY: bench-poppy
bench-poppy: $(POPPY_FILES)
	@failed=0; \
	for run in $(bench_runs); do \
	  arguments=$$(echo $$run | tr '@' ' '); \
	  log=$(BENCH_DIR)/poppy/$$(echo $$run | tr -d '+' | tr '=@' '__').log; \
	  start_state=; \
	  case $$run in *resets_together*) start_state="--two-state=random:7 --two-state-module bqu_top";; esac; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(POPPY_FILES) --top bqu_tb --timescale 1ns/1ps --seed 1 --threads $(BENCH_THREADS) \
	    $$start_state $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS$$'; then verdict=PASS; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-40s %-4s %6.1f s  %s\n' "$$arguments" $$verdict $$seconds \
	    "$$(grep -m1 -e 'BENCH FAIL' -e '^ERROR' $$log)"; \
	done; \
	exit $$failed
