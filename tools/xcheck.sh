#!/bin/bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state reset check in the simulator
# ----------------------------------------------------------------------------

set -u

options=()
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: xcheck.sh [--netlist] LOG TESTBENCH FILE..." >&2
  exit 2
fi
log=$1
testbench=$2
shift 2
top=$(basename "$testbench" .sv)
mkdir -p "$(dirname "$log")"

# Registers start at X, as the simulator does by default, so no -initreg.
poppy sim --top "$top" --threads 4 --build-threads 4 "${options[@]}" "$@" "$testbench" \
  > "$log" 2>&1
status=$?

# A run passes on its exit status and its own verdict together.
grep -iE "error|XCHECK (PASS|FAIL)" "$log" | head -12
if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log" && ! grep -q "XCHECK FAIL" "$log"; then
  exit 0
fi
echo "xcheck failed (exit status $status), see $log"
exit 1
