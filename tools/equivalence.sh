#!/bin/bash
# Equivalence of one level's placed netlist with its RTL; tools/equivalence.mk sets the variables.
# With EXPECT=1 the run passes only if eqcheck finds a difference (the check of a bad netlist).
set -euo pipefail

: "${LEVEL:?}" "${NETLIST:?}" "${WORK_DIR:?}" "${LIBS:?}" "${RTL_FILES:?}" "${CLOCKS:?}"
EXPECT=${EXPECT:-0}
TOOLS_DIR=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through a symbolic link, and inputs in its own folder
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work"
mkdir -p "$work/inputs"
[ -f "$NETLIST" ] || { echo "$LEVEL: no netlist $NETLIST" >&2; exit 1; }

# RTL newer than the last synthesis; files that the level's synthesis did not read are skipped
if [ -n "${SYNTH_STAMP:-}" ] && [ -f "$SYNTH_STAMP" ]; then
  for file in $RTL_FILES; do
    grep -q "/$(basename "$file")\$" "$SYNTH_STAMP" || continue
    grep -q "$(sha256sum "$file" | cut -d' ' -f1)" "$SYNTH_STAMP" \
      || echo "$LEVEL: note: $file has changed since the last synthesis of this level"
  done
fi

# Reference
options=()
for library in $LIBS; do options+=(--lib "$library"); done
for module in ${BLACKBOXES:-}; do options+=(--blackbox "$module"); done
removed=()
for port in ${SCAN_OUTPUTS:-}; do removed+=(--remove-port "$port"); done
gatesyn ref --top "$LEVEL" "${options[@]}" "${removed[@]}" \
  --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Findings that leave an x in the reference: a read past an end, an unset or undriven value,
# full_case or parallel_case. Under golden_x: free the netlist has to match every value of
# such an x, under dont_care the value that synthesis chose passes.
golden_x=${GOLDEN_X:-free}
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/inputs/reference.findings" \
  > "$work/x_findings.txt" || true
if [ -s "$work/x_findings.txt" ]; then
  count=$(wc -l < "$work/x_findings.txt")
  echo "$LEVEL: golden_x: $golden_x, with $count findings of x in the reference:"
  sed "s/^/$LEVEL:   /" "$work/x_findings.txt"
elif [ "$golden_x" != free ]; then
  echo "$LEVEL: golden_x: $golden_x, but the reference holds no x" >&2
  exit 1
fi

# Under registers: paired each register of the reference pairs by name with its flip-flop
registers=${REGISTERS:-free}
naming=()
case "$registers" in
  free) ;;
  paired)
    python3 "$TOOLS_DIR/equivalence_reference.py" "$work/inputs/reference.v" "$work/inputs/paired.v"
    mv "$work/inputs/paired.v" "$work/inputs/reference.v"
    naming=(--register-names) ;;
  *) echo "$LEVEL: registers: $registers is neither free nor paired" >&2; exit 1 ;;
esac

# Netlist without the scan outputs
mutation=()
if [ -n "${MUTATION:-}" ]; then
  mutation=(--invert-register-input "$MUTATION")
  [ -n "${MUTATION_INSTANCE:-}" ] && mutation+=(--instance "$MUTATION_INSTANCE")
fi
python3 "$TOOLS_DIR/equivalence_netlist.py" "$NETLIST" "$work/inputs/netlist.v" \
  --top "$LEVEL" "${removed[@]}" "${mutation[@]}" "${naming[@]}"
sha256sum "$NETLIST" > "$work/netlist.sha256"

# Synthesis stages as hints
hints=""
if [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then
  cp -r "$STAGES" "$work/inputs/stages"
  hints="hints: ['inputs/stages']"
else
  echo "$LEVEL: note: no synthesis stages in ${STAGES:-(none)}, searching without hints"
fi

# Job
list() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "$out"; }
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: $LEVEL"
  echo "verilog_design2_top: $LEVEL"
  echo "liberty_files: [$(list $LIBS)]"
  if [ "$registers" = paired ]; then echo "registers: paired"; else echo "mode: replace"; fi
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(list $CLOCKS)]"
  [ "$(echo $CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
  [ -n "${CONSTANTS:-}" ] && echo "constants: {$CONSTANTS}"
  [ -n "${RESET:-}" ] && printf 'reset: {%s}\nreset_cycles: %s\n' "$RESET" "${RESET_CYCLES:-2}"
  [ -n "$hints" ] && echo "$hints"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: ${WALL_S:-1200}"
} > "$work/job.yaml"

# Check
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" eqcheck.out | tail -1 | sed 's/.*Verdict: //')
echo "$LEVEL: ${verdict:-no verdict (see $work/eqcheck.out)}"
echo "$LEVEL: eqcheck exit $status after $seconds s, job and logs in $work"

if [ "$EXPECT" = 1 ]; then
  [ "$status" = 1 ] && { echo "$LEVEL: the bad netlist is rejected"; exit 0; }
  echo "$LEVEL: the bad netlist was not rejected" >&2
  exit 1
fi
exit "$status"
