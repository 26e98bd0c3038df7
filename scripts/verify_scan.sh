#!/usr/bin/env bash
# Scan shift through every chain of both levels
#
# Usage: SIM=<simulation command> scripts/verify_scan.sh SLICE_NETLIST TOP_NETLIST
# Chain lengths come from the scan stitch logs (SLICE_SCAN_LOG, TOP_SCAN_LOG,
# by default under $BUILD).

set -u

# Scan pipe registers on each slice chain at the top's pins, two in and two out
pipe_stages=4

fail() {
  echo "scan: $*"
  echo "FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
out=${VERIFY_OUT:-$project/build/verif/scan}
threads=${THREADS:-4}
[ $# -eq 2 ] || fail "usage: verify_scan.sh SLICE_NETLIST TOP_NETLIST"
slice_netlist=$(realpath "$1" 2>/dev/null) || fail "no netlist $1"
top_netlist=$(realpath "$2" 2>/dev/null) || fail "no netlist $2"
cd "$project" || fail "no project folder"
slice_log=${SLICE_SCAN_LOG:-$build/search_slice/logs/scan_stitch.log}
top_log=${TOP_SCAN_LOG:-$build/mazurka/logs/scan_stitch.log}

[ -n "${SIM:-}" ] || fail "SIM names no simulation command"
command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
grep -q '^module search_slice\b' "$slice_netlist" || fail "$slice_netlist holds no module search_slice"
grep -q '^module mazurka\b' "$top_netlist" || fail "$top_netlist holds no module mazurka"
mkdir -p "$out" || fail "cannot make $out"

# Read the chain lengths from lines such as
# flow: chain 3 on clk from scan_in[3] through 2158 flops to scan_out[3]
read_chains() {
  local log=$1
  [ -f "$log" ] || return 1
  grep '^flow: chain ' "$log" | while read -r line; do
    if [[ "$line" =~ ^flow:\ chain\ ([0-9]+)\ on\ [a-z_]+\ from\ scan_in\[([0-9]+)\]\ through\ ([0-9]+)\ flops\ to\ scan_out\[([0-9]+)\]$ ]] \
       && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[4]}" ]; then
      echo "${BASH_REMATCH[1]} ${BASH_REMATCH[3]}"
    else
      echo "unreadable"
    fi
  done
}

slice_chains=$(read_chains "$slice_log") || fail "no scan stitch log $slice_log"
top_chains=$(read_chains "$top_log") || fail "no scan stitch log $top_log"
echo "$slice_chains $top_chains" | grep -q unreadable && fail "unreadable chain line in $slice_log or $top_log"
[ "$(echo "$slice_chains" | awk '{print $1}' | sort -n | tr '\n' ' ')" = "0 1 2 3 " ] \
  || fail "$slice_log does not list chains 0 to 3 once each"
[ "$(echo "$top_chains" | awk '{print $1}' | sort -n | tr '\n' ' ')" = "16 17 18 19 " ] \
  || fail "$top_log does not list chains 16 to 19 once each"

# Pass each chain's length at its own pins
slice_args=()
top_args=()
while read -r chain length; do
  slice_args+=("+chain$chain=$length")
  for slice in 0 1 2 3; do
    top_args+=("+chain$((4 * slice + chain))=$((length + pipe_stages))")
  done
done <<< "$slice_chains"
while read -r chain length; do
  top_args+=("+chain$chain=$length")
done <<< "$top_chains"
echo "scan: slice chains ${slice_args[*]}"
echo "scan: top chains ${top_args[*]}"

# List the netlists, the models and the benches
"$project/scripts/verify_cells.sh" "$out/cells.v" || fail "no cell models"
{
  echo "$slice_netlist"
  echo tb/models/fakeram_256x128.sv
  echo "$out/cells.v"
  echo tb/mz_scan_chain.sv
  echo tb/mz_scan_slice_tb.sv
} > "$out/search_slice.f"
{
  echo "$top_netlist"
  echo "$slice_netlist"
  ls tb/models/*.sv
  echo "$out/cells.v"
  echo tb/mz_scan_chain.sv
  echo tb/mz_scan_top_tb.sv
} > "$out/mazurka.f"

# Shift a pseudo-random pattern through every chain from X and compare it after the chain's length
failed=0
for level in search_slice mazurka; do
  if [ $level = search_slice ]; then
    bench=mz_scan_slice_tb
    args=("${slice_args[@]}")
  else
    bench=mz_scan_top_tb
    args=("${top_args[@]}")
  fi
  log="$out/$level.log"
  echo "scan: $level netlist, ${#args[@]} chains"
  $SIM "$out/$level.f" $bench "${args[@]}" > "$log" 2>&1
  status=$?
  grep -E '^\[|^SCAN' "$log" | sed 's/^/  /'
  passed=$(grep -c 'bits out \(as shifted in\|inverted\)$' "$log")
  last=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ] || [ "$passed" -ne ${#args[@]} ]; then
    echo "scan: $level failed (exit $status, $passed of ${#args[@]} chains shifted), see $log"
    failed=1
  else
    echo "scan: $level: all ${#args[@]} chains shift"
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
