#!/usr/bin/env bash
# Four-state reset simulation of the top
#
# Usage: SIM=<simulation command> scripts/verify_reset.sh rtl [RTL_ROOT]
#        SIM=<simulation command> scripts/verify_reset.sh netlist SLICE_NETLIST TOP_NETLIST
# RTL_ROOT holds design.json and the RTL that it names (default: the project).

set -u

fail() {
  echo "reset: $*"
  echo "FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
view=${1:-}

[ -n "${SIM:-}" ] || fail "SIM names no simulation command"
command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
cd "$project" || fail "no project folder"

case "$view" in
  rtl)
    rtl_root=$(cd "${2:-$project}" 2>/dev/null && pwd) || fail "no folder ${2:-}"
    [ -f "$rtl_root/design.json" ] || fail "no design.json in $rtl_root"
    out=${VERIFY_OUT:-$project/build/verif/reset}/rtl
    mkdir -p "$out" || fail "cannot make $out"
    echo "reset: RTL of $rtl_root/design.json"

    # List the RTL, the memory models and the clock gate cell that the RTL instantiates
    {
      python3 -c 'import json, sys; [print(sys.argv[1] + "/" + name) for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$rtl_root" || exit 1
      ls tb/models/*.sv
      echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
      echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
      echo tb/mz_reset_tb.sv
    } > "$out/files.f" || fail "cannot write the file list"
    ;;
  netlist)
    [ $# -eq 3 ] || fail "usage: verify_reset.sh netlist SLICE_NETLIST TOP_NETLIST"
    slice_netlist=$(realpath "$2" 2>/dev/null) || fail "no netlist $2"
    top_netlist=$(realpath "$3" 2>/dev/null) || fail "no netlist $3"
    grep -q '^module search_slice\b' "$slice_netlist" || fail "$slice_netlist holds no module search_slice"
    grep -q '^module mazurka\b' "$top_netlist" || fail "$top_netlist holds no module mazurka"
    out=${VERIFY_OUT:-$project/build/verif/reset}/netlist
    mkdir -p "$out" || fail "cannot make $out"
    echo "reset: netlists $top_netlist and $slice_netlist"
    scripts/verify_cells.sh "$out/cells.v" || fail "no cell models"
    {
      echo "$top_netlist"
      echo "$slice_netlist"
      ls tb/models/*.sv
      echo "$out/cells.v"
      echo tb/mz_reset_tb.sv
    } > "$out/files.f" || fail "cannot write the file list"
    ;;
  *)
    fail "usage: verify_reset.sh rtl [RTL_ROOT] | netlist SLICE_NETLIST TOP_NETLIST"
    ;;
esac
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$out/files.f"

# Run from X with both resets low at time zero, then check the bench's verdict
echo "reset: simulating mz_reset_tb in four states, log $out/run.log"
$SIM "$out/files.f" mz_reset_tb > "$out/run.log" 2>&1
status=$?
grep -E '^\[|^RESET|^ERROR' "$out/run.log" | head -40 | sed 's/^/  /'

last=$(grep -E '^RESET (PASS|FAIL)' "$out/run.log" | tail -1)
[ $status -eq 0 ] || fail "simulator exit code $status"
[ "$last" = "RESET PASS" ] || fail "the bench ended with '$last'"
grep -q -E 'RESET FAIL|^ERROR' "$out/run.log" && fail "the log holds an error"
checked=$(grep -c 'control outputs checked in [0-9]* clk cycles, 0 with an unknown' "$out/run.log")
[ "$checked" -eq 3 ] || fail "$checked of 3 reset phases reported their checks"

echo "reset: every control output known after each of the three resets ($view)"
echo "PASS"
