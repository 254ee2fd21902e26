#!/bin/bash
# ----------------------------------------------------------------------------
# unit.sh  One unit testbench in the simulator
# ----------------------------------------------------------------------------

set -u

if [ $# -lt 3 ]; then
  echo "usage: unit.sh LOG TESTBENCH [+PLUSARG | -GNAME=VALUE]... FILE..." >&2
  exit 2
fi
log=$(realpath -m "$1")
testbench=$(realpath "$2")
shift 2
top=$(basename "$testbench" .sv)

options=()
files=()
for argument in "$@"; do
  case "$argument" in
    +*|-G*) options+=("$argument") ;;
    *)      files+=("$(realpath "$argument")") ;;
  esac
done

# Some benches read their vectors from the working folder
mkdir -p "$(dirname "$log")"
cd "$(dirname "$log")" || exit 2
poppy sim --top "$top" --threads 2 --build-threads 2 "${options[@]}" "${files[@]}" "$testbench" \
  > "$log" 2>&1
status=$?

# The edge bench reports a failure without $error, so the verdict lines are
# read as well as the exit status.
grep -E "^(ERROR|FAIL|FATAL)|^PASS|[0-9]+ passed, [0-9]+ failed" "$log" | head -6
if [ $status -eq 0 ] \
   && grep -qE "^PASS|[1-9][0-9]* passed, 0 failed" "$log" \
   && ! grep -qE "^(ERROR|FAIL|FATAL)| [1-9][0-9]* failed" "$log"; then
  exit 0
fi
echo "unit bench $top failed (exit status $status), see $log"
exit 1
