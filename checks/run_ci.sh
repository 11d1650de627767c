#!/bin/bash
# Runs every CI step, keeps each log under build/ci, and ends with a pass/fail count.
# A step that fails counts as listed only when checks/listed_misses.py finds each of its FAIL
# lines under STEP.ITEM in signoff/pending with a figure that the new one is no worse than.
# A row keyed by the step alone covers only a step that prints no FAIL line.
# Steps that do not wait on each other run side by side: the flows at their pinned THREADS,
# and beside them the function groups and the checks of a level whose layout is done.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict
steps=()
lanes=()
start_all=$SECONDS

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local judged="build/ci/${name}.judged"
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@" >"${log}" 2>&1; then
    echo passed >"build/ci/${name}.verdict"
    echo "--- ${name} passed ($((SECONDS - start)) s)"
  elif python3 checks/listed_misses.py "${name}" "${log}" >"${judged}" 2>&1; then
    echo listed >"build/ci/${name}.verdict"
    echo "--- ${name} failed as listed in signoff/pending ($((SECONDS - start)) s):"
    cat "${judged}"
  else
    echo failed >"build/ci/${name}.verdict"
    echo "--- ${name} FAILED ($((SECONDS - start)) s):"
    cat "${judged}"
    echo "last lines of ${log}:"
    tail -n 30 "${log}"
  fi
}

# A lane is a list of steps run in order in the background, separated by ';;'. Its output is
# printed when the lanes are joined.
lane() {
  local name="$1"
  shift
  local -a words=()
  (
    for word in "$@" ';;'; do
      if [ "${word}" = ';;' ]; then
        [ "${#words[@]}" -gt 0 ] && step "${words[@]}"
        words=()
      else
        words+=("${word}")
      fi
    done
  ) >"build/ci/lane_${name}.out" 2>&1 &
  lanes+=("$!:${name}")
  # Steps of the lane, for the tally
  local word
  local first=1
  for word in "$@"; do
    if [ "${first}" -eq 1 ]; then
      steps+=("${word}")
      first=0
    elif [ "${word}" = ';;' ]; then
      first=1
    fi
  done
}

join_lanes() {
  local entry
  for entry in "${lanes[@]}"; do
    wait "${entry%%:*}"
    cat "build/ci/lane_${entry#*:}.out"
  done
  lanes=()
}

run() {
  steps+=("$1")
  step "$@"
}

# Own checks
run model_selftest python3 -m unittest discover -s model -p 'test_*.py'
run table_interleave python3 checks/table_interleave.py

# Sign-off function groups of both levels beside the partition's flow
lane function_partition function_bqu_partition signoff run signoff/bqu_partition.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/function_bqu_partition -j 3
lane function_top function_bqu_top signoff run signoff/bqu_top.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/function_bqu_top -j 3
run flow_partition make gds-partition views-partition

# The top's flow, and beside it the partition's checks: early constraints, floorplan and scan
# targets, routed design, equivalence
lane partition_checks early_partition make early-partition THREADS=4 \
  ';;' targets_partition make targets-partition THREADS=4 ';;' routed_partition make routed-partition THREADS=4 \
  ';;' routed_selftest make routed-selftest THREADS=4 ';;' equivalence_partition make equivalence-partition \
  ';;' equivalence_selftest make equivalence-selftest
run flow_top make gds-top
join_lanes

# The top's checks in three lanes: placed targets, bumps and equivalence; routed design; gate-level
# scan, MBIST and X runs and flat timing across the hierarchy
lane top_placed bump_sources make bump-sources-check ';;' early_top make early-top \
  ';;' targets_top make targets-top ';;' targets_selftest make targets-selftest \
  ';;' equivalence_top make equivalence-top ';;' equivalence_selftest_top make equivalence-selftest-top \
  ';;' equivalence_selftest_top_dispatch make equivalence-selftest-top-dispatch EQUIVALENCE_PROBE_WALL_S=300 \
  EQUIVALENCE_REGISTERS=paired
# Registers paired by name in the last one: the same listed miss ends in about a minute there, not
# 270 s (run E3)
lane top_routed routed_top make routed-top
lane top_gates gatesim make gatesim ';;' gatesim_selftest make gatesim-selftest \
  ';;' flat_timing make flat-timing ';;' flat_timing_selftest make flat-timing-selftest
join_lanes

passed=0
failed=0
listed=0
failures=()
for name in "${steps[@]}"; do
  verdict=$(cat "build/ci/${name}.verdict" 2>/dev/null || echo missing)
  case "${verdict}" in
    passed) passed=$((passed + 1)) ;;
    listed) listed=$((listed + 1)) ;;
    *) failed=$((failed + 1)); failures+=("${name}") ;;
  esac
done
echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
[ "${listed}" -gt 0 ] && echo "${listed} steps failed as listed in signoff/pending"
echo "${passed} passed, ${failed} failed, $((SECONDS - start_all)) s"
[ "${failed}" -eq 0 ]
