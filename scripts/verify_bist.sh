#!/usr/bin/env bash
# Memory BIST on the netlists of both levels
#
# Usage: SIM=<simulation command> scripts/verify_bist.sh SLICE_NETLIST TOP_NETLIST

set -u

# BIST_FAIL bits of the cache tag (20) and of queue bank B of slice 1 (5), whose
# models take a stuck bit with +tag_fault and +queue_fault
fault_mask=00100020

fail() {
  echo "bist: $*"
  echo "FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
out=${VERIFY_OUT:-$project/build/verif/bist}
threads=${THREADS:-4}
[ $# -eq 2 ] || fail "usage: verify_bist.sh SLICE_NETLIST TOP_NETLIST"
slice_netlist=$(realpath "$1" 2>/dev/null) || fail "no netlist $1"
top_netlist=$(realpath "$2" 2>/dev/null) || fail "no netlist $2"

[ -n "${SIM:-}" ] || fail "SIM names no simulation command"
command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
grep -q '^module search_slice\b' "$slice_netlist" || fail "$slice_netlist holds no module search_slice"
grep -q '^module mazurka\b' "$top_netlist" || fail "$top_netlist holds no module mazurka"
grep -q '^module search_slice\b' "$top_netlist" && fail "$top_netlist holds its own search_slice, expected a black box"
mkdir -p "$out" || fail "cannot make $out"
cd "$project" || fail "no project folder"

echo "bist: slice netlist $slice_netlist"
echo "bist: top netlist $top_netlist"
"$project/scripts/verify_cells.sh" "$out/cells.v" || fail "no cell models"

# List the RTL without the modules that the netlists define, then the models and the bench
write_list() {
  local list=$1
  shift
  local netlists=("$@")
  local modules
  modules=$(grep -h -o -E '^module [A-Za-z_][A-Za-z0-9_]*' "${netlists[@]}" | awk '{print $2}' | sort -u)
  {
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | while read -r file; do
      defined=$(grep -h -o -E '^module [A-Za-z_][A-Za-z0-9_]*' "$file" | awk '{print $2}')
      echo "$modules" | grep -qx -F "$defined" || echo "$file"
    done
    printf '%s\n' "${netlists[@]}"
    ls tb/models/*.sv
    echo "$out/cells.v"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
  } > "$list"
}

write_list "$out/search_slice.f" "$slice_netlist" || fail "cannot write the slice's file list"
write_list "$out/mazurka.f" "$top_netlist" "$slice_netlist" || fail "cannot write the top's file list"
grep -q 'rtl/slice/search_slice.sv' "$out/search_slice.f" && fail "the slice's RTL is still in its file list"
grep -q 'rtl/top/mazurka.sv' "$out/mazurka.f" && fail "the top's RTL is still in its file list"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"

# Run BIST with and without the faults, the slice's netlist first in the top's
# RTL and then the top's netlist around it, and read BIST_FAIL from the log
failed=0
for level in search_slice mazurka; do
  for fault in none stuck; do
    plusargs="+test=bist"
    expected=00000000
    reads=2
    if [ $fault = stuck ]; then
      plusargs="+test=bist +tag_fault +queue_fault"
      expected=$fault_mask
      reads=1
    fi
    log="$out/${level}_$fault.log"
    echo "bist: $level netlist, $plusargs, from X"
    start=$SECONDS
    $SIM "$out/$level.f" mazurka_tb $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    grep -E 'BIST_FAIL reads|BENCH' "$log" | sed 's/^/  /'

    values=$(sed -n -E 's/.*BIST_FAIL reads ([0-9a-fA-F]+),.*/\1/p' "$log")
    count=$(echo "$values" | grep -c .)
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      echo "bist: $level $fault failed (exit $status, verdict '$last'), see $log"
      failed=1
    elif [ "$count" -ne $reads ]; then
      echo "bist: $level $fault gave $count BIST_FAIL reads, expected $reads, see $log"
      failed=1
    elif echo "$values" | grep -v -i -x "$expected" > /dev/null; then
      echo "bist: $level $fault: BIST_FAIL $(echo $values) where $expected was expected"
      failed=1
    else
      echo "bist: $level $fault: BIST_FAIL $(echo $values), as expected ($((SECONDS - start)) s)"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
