#!/bin/bash
# Runs every CI step in order, keeps each log under build/ci, and ends with a pass/fail count.
# A step that cannot run counts as failed. A failing step whose name is an own key in
# signoff/pending is a listed miss: it is printed with its reason and does not fail the run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
listed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${name} passed ($((SECONDS - start)) s)"
  elif grep -q "^${name}[[:space:]]" signoff/pending; then
    listed=$((listed + 1))
    echo "--- ${name} failed as listed in signoff/pending ($((SECONDS - start)) s): $(grep "^${name}[[:space:]]" signoff/pending | sed 's/^[^ ]* *//')"
    tail -n 10 "${log}"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name} FAILED ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 30 "${log}"
  fi
}

# Own checks
step model_selftest python3 -m unittest discover -s model -p 'test_*.py'
step table_interleave python3 checks/table_interleave.py

# Sign-off function groups at both levels
for level in bqu_partition bqu_top; do
  step "function_${level}" signoff run "signoff/${level}.toml" --only lock,design,bench,coverage,mutants --out "build/ci/function_${level}"
done

# Flow at full size to GDS, then the early constraint check on what it placed
step flow_partition make gds-partition views-partition
step flow_top make gds-top
step bump_sources make bump-sources-check
for level in partition top; do
  step "early_${level}" make "early-${level}"
done

# Placed design against the floorplan and scan targets
for level in partition top; do
  step "targets_${level}" make "targets-${level}"
done
step targets_selftest make targets-selftest

# Routed design: constraints, macros, supplies, routing, router DRC and slack
for level in partition top; do
  step "routed_${level}" make "routed-${level}"
done
step routed_selftest make routed-selftest

# Gate-level scan, MBIST and X checks, and flat timing across the hierarchy
step gatesim make gatesim
step gatesim_selftest make gatesim-selftest
step flat_timing make flat-timing
step flat_timing_selftest make flat-timing-selftest

# Equivalence of the last netlist with the RTL
for level in partition top; do
  step "equivalence_${level}" make "equivalence-${level}"
done
step equivalence_selftest make equivalence-selftest
step equivalence_selftest_top make equivalence-selftest-top
# Registers paired by name: the same listed miss ends in about a minute there, not 270 s (run E3)
step equivalence_selftest_top_dispatch make equivalence-selftest-top-dispatch EQUIVALENCE_PROBE_WALL_S=300 \
  EQUIVALENCE_REGISTERS=paired

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
[ "${listed}" -gt 0 ] && echo "${listed} steps failed as listed in signoff/pending"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
