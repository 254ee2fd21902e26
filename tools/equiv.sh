#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh  eqcheck of the placed netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

top=$1
def=$2
hints=$3
out=$4
shift 4
sources=("$@")

tools=$(dirname "$(realpath "$0")")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${EQUIV_THREADS:-4}
macros=$(python3 -c 'import json; print(*json.load(open("design.json"))["macros"])')

for input in "$def" "$hints/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equiv: $input is missing" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link (build/ is one) and inputs in its own
# working folder, so it runs in the real folder with the inputs one below.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")
cp -r "$hints" "$work/in/hints"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for macro in $macros; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
  lefs+=("$platform/lef/$macro.lef")
done

# ----------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ----------------------------------------------------------------------------

library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out --ignore-assertions \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Reads past an array's end are x in the RTL, and the netlist may give any
# value there.
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Placed netlist, without the scan outputs and physical cells
# ----------------------------------------------------------------------------

EQUIV_LEFS="${lefs[*]}" EQUIV_DEF=$def EQUIV_NETLIST=$work/in/placed.v EQUIV_REMOVED_PORTS='scan_out*' \
  laypnr -exit -threads 1 "$tools/equiv_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# ----------------------------------------------------------------------------
# Job and proof
# ----------------------------------------------------------------------------

quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
clocks=$(python3 -c 'import json; print(*[clock["port"] for clock in json.load(open("design.json"))["clocks"]])')
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@THREADS@|$threads|" \
    "$tools/equiv.yaml" > "$work/job.yaml"

# Keys that the hints ask for, such as the reading of inferred clock gates
sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$/\1 \2/p' "$work/in/hints/hints.lec" |
while read -r key value; do
  sed -i "/^$key:/d" "$work/job.yaml"
  echo "$key: $value" >> "$work/job.yaml"
done

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv: eqcheck ended with $status; only 0 is a pass" >&2
fi
exit $status
