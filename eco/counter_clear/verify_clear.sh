#!/usr/bin/env bash
# Counter clear on full counters and at the exact cycle
#
# Usage: eco/counter_clear/verify_clear.sh RTL DESIGN_JSON
#        eco/counter_clear/verify_clear.sh NETLIST TOP_NETLIST [DESIGN_JSON]
# RTL runs the files of DESIGN_JSON. NETLIST runs the top's netlist with the
# RTL of DESIGN_JSON (design.json by default) for the modules that the netlist
# lacks. SIM gives the simulation command (tools/simulate.sh by default), and
# VERIFY_OUT the output folder.

set -u

fail() {
  echo "clear: $*"
  echo "FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/../.." && pwd)
here=$project/eco/counter_clear
[ $# -ge 2 ] || fail "usage: verify_clear.sh RTL DESIGN_JSON | NETLIST TOP_NETLIST [DESIGN_JSON]"
mode=$1
sim=${SIM:-$project/tools/simulate.sh}
out=${VERIFY_OUT:-$project/build/verif/clear}
command -v "${sim%% *}" > /dev/null || fail "simulation command ${sim%% *} not found"
cd "$project" || fail "no project folder"

case $mode in
  RTL)
    design=$2
    netlist=""
    ;;
  NETLIST)
    netlist=$(realpath "$2" 2>/dev/null) || fail "no netlist $2"
    design=${3:-design.json}
    grep -q '^module mazurka\b' "$netlist" || fail "$netlist holds no module mazurka"
    ;;
  *)
    fail "mode is '$mode', not RTL or NETLIST"
    ;;
esac
[ -f "$design" ] || fail "no design description $design"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Write the bench's hierarchical access for the design
if [ -n "$netlist" ]; then
  python3 "$here/tests/clear_access.py" --netlist "$netlist" --out "$out/clear_access.svh" || fail "no access to $netlist"
else
  python3 "$here/tests/clear_access.py" --out "$out/clear_access.svh" || fail "no access to the RTL"
fi
"$project/scripts/verify_cells.sh" "$out/cells.v" || fail "no cell models"

# List the RTL without the modules that the netlist defines, then the models and the bench
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/rtl.txt" \
  || fail "no files in $design"
while read -r file; do
  [ -f "$file" ] || fail "no RTL file $file"
done < "$out/rtl.txt"
defined=""
[ -n "$netlist" ] && defined=$(grep -o -E '^module [A-Za-z_][A-Za-z0-9_]*' "$netlist" | awk '{print $2}')
{
  echo "+incdir+$out"
  while read -r file; do
    module=$(grep -o -E '^module [A-Za-z_][A-Za-z0-9_]*' "$file" | awk '{print $2}')
    echo "$defined" | grep -qx -F "$module" || echo "$file"
  done < "$out/rtl.txt"
  [ -n "$netlist" ] && echo "$netlist"
  ls tb/models/*.sv
  echo "$out/cells.v"
  echo "$here/tests/mz_clear_tb.sv"
} > "$out/files.f"
[ -n "$netlist" ] && grep -q 'rtl/top/mazurka.sv' "$out/files.f" && fail "the top's RTL is still in the file list"

echo "clear: $mode ${netlist:-$design}"
start=$SECONDS
$sim "$out/files.f" mz_clear_tb > "$out/clear.log" 2>&1
status=$?
grep -E '^clear: ' "$out/clear.log"
echo "clear: simulation exit $status in $((SECONDS - start)) s, log $out/clear.log"

# Pass only on the bench's own verdict, a clean exit and no failure line
last=$(grep -E '^clear: TEST (PASS|FAIL)' "$out/clear.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "clear: TEST PASS" ] || grep -q '^clear: FAIL' "$out/clear.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
