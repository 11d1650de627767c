# Four-state simulator of the gate-level checks; checks/gatesim.mk includes this file
GATESIM_TOOL ?= poppy
GATESIM_SEED ?= 1

# The simulator keeps one thread of its own beside its workers, so one worker holds a run to
# two cores. A second worker made the scan run no faster (154 s against 147 s).
GATESIM_WORKERS ?= 1

# $(1) file list, $(2) testbench top, $(3) plusargs. Specify blocks are off: the netlists run
# at zero delay, from X, with the kit's cell models.
gatesim_run = $(GATESIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --seed $(GATESIM_SEED) --threads $(GATESIM_WORKERS) --build-threads $(GATESIM_WORKERS) $(3)
