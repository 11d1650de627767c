#!/bin/bash
# One gate-level check, judged by the testbench's last "NAME PASS" or "NAME FAIL" line.
# Under --expect-fail only the testbench's own FAIL counts, never a crash or a missing verdict.
set -u
expect=PASS
if [ "$1" = "--expect-fail" ]; then
  expect=FAIL
  shift
fi
log="$1"
name="$2"
shift 2

mkdir -p "$(dirname "${log}")"
start=$(date +%s.%N)
"$@" > "${log}" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - ${start}" | bc)

verdict=$(grep -E "^${name} (PASS|FAIL)$" "${log}" | tail -1 | cut -d' ' -f2)
prefix=$(echo "${name}" | tr 'A-Z' 'a-z')
grep -E "^(${prefix}:|chain )" "${log}"
if [ -z "${verdict}" ]; then
  echo "no verdict from the testbench (exit ${status}), last lines of ${log}:"
  tail -n 15 "${log}"
  verdict=NONE
elif [ "${verdict}" = PASS ] && [ "${status}" -ne 0 ]; then
  echo "the simulator exited with ${status} after a pass"
  verdict=NONE
fi

if [ "${verdict}" = "${expect}" ]; then
  [ "${expect}" = FAIL ] && note=" as it must" || note=""
  printf '%s %s%s, %.0f s, %s\n' "${name}" "${verdict}" "${note}" "${seconds}" "${log}"
  exit 0
fi
printf '%s %s, expected %s, %.0f s, %s\n' "${name}" "${verdict}" "${expect}" "${seconds}" "${log}"
exit 1
