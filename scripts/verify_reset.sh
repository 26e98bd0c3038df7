#!/usr/bin/env bash
# Four-state reset simulation of the top
#
# Usage: SIM=<simulation command> scripts/verify_reset.sh rtl [DESIGN_JSON]
#        SIM=<simulation command> scripts/verify_reset.sh netlist SLICE_NETLIST TOP_NETLIST
# DESIGN_JSON is the design description whose RTL is simulated (by default
# VERIFY_DESIGN, else design.json of the project); a relative name is taken
# from the folder the script is called from. File names inside it are
# absolute or relative to the project. Its folder is the RTL root: every RTL
# file that it names must lie in that folder, so that a patched copy of the
# sources cannot fall back on the project's own RTL. The bench and the memory
# models are the project's tb/.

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

# Say first what is simulated: the design file and RTL root, or the netlists
case "$view" in
  rtl)
    [ $# -le 2 ] || fail "usage: verify_reset.sh rtl [DESIGN_JSON]"
    design=$(realpath -e "${2:-${VERIFY_DESIGN:-$project/design.json}}" 2>/dev/null) \
      || fail "no design description ${2:-${VERIFY_DESIGN:-$project/design.json}}"
    rtl_root=$(dirname "$design")
    echo "reset: design file $design, RTL root $rtl_root"
    ;;
  netlist)
    echo "reset: netlists only, no design file or RTL root"
    ;;
esac

[ -n "${SIM:-}" ] || fail "SIM names no simulation command"
command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
cd "$project" || fail "no project folder"

case "$view" in
  rtl)
    out=${VERIFY_OUT:-$project/build/verif/reset}/rtl
    mkdir -p "$out" || fail "cannot make $out"

    # The RTL of the design description, each file inside the RTL root
    python3 - "$design" "$project" > "$out/design_files.txt" <<'PYTHON' || fail "cannot read the RTL of $design"
import json, os, sys
path, project = sys.argv[1], sys.argv[2]
design = json.load(open(path))
root = os.path.dirname(path)
if not design["files"]:
    sys.exit(f"{path} names no RTL file")
for name in design["files"]:
    file = os.path.realpath(os.path.join(project, name))
    if os.path.commonpath([file, root]) != root:
        sys.exit(f"{path} names {file}, outside the RTL root {root}")
    print(file)
PYTHON
    echo "reset: $(wc -l < "$out/design_files.txt") RTL files of the design file, bench and models from $project/tb"

    # List the RTL, the memory models and the clock gate cell that the RTL instantiates
    {
      cat "$out/design_files.txt"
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
    fail "usage: verify_reset.sh rtl [DESIGN_JSON] | netlist SLICE_NETLIST TOP_NETLIST"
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
