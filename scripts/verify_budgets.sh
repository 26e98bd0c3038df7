#!/usr/bin/env bash
# Cache hit and merge budgets from the bench
#
# Usage: SIM=<simulation command> scripts/verify_budgets.sh        runs the bench and checks its logs
#        scripts/verify_budgets.sh LOG...                  checks the given bench logs only
# VERIFY_DESIGN names the design description whose RTL and bench runs are
# timed (design.json of the project by default); a relative name is taken
# from the folder the script is called from. File names inside it are
# absolute or relative to the project. Its folder is the RTL root: every RTL
# and bench file that it names must lie in that folder, so that a patched
# copy of the sources cannot fall back on the project's own RTL. The probe
# wrapper, the probes and the memory models are the project's tb/.

set -u

hit_limit=8
merge_limit=40

fail() {
  echo "budgets: $*"
  echo "FAIL"
  exit 1
}

project=$(cd "$(dirname "$0")/.." && pwd)
out=${VERIFY_OUT:-$project/build/verif/budgets}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
threads=${THREADS:-4}

# Run every bench run of the design description inside the probe wrapper
if [ $# -eq 0 ]; then
  design=$(realpath -e "${VERIFY_DESIGN:-$project/design.json}" 2>/dev/null) \
    || fail "no design description ${VERIFY_DESIGN:-$project/design.json}"
  rtl_root=$(dirname "$design")
  echo "budgets: design file $design, RTL root $rtl_root"
  [ -n "${SIM:-}" ] || fail "SIM names no simulation command"
  command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
  mkdir -p "$out" || fail "cannot make $out"
  cd "$project" || fail "no project folder"

  # The RTL and the bench of the design description, each inside the RTL root
  python3 - "$design" "$project" > "$out/design_files.txt" <<'PYTHON' || fail "cannot read the files of $design"
import json, os, sys
path, project = sys.argv[1], sys.argv[2]
design = json.load(open(path))
root = os.path.dirname(path)
names = design["files"] + design["bench"]["files"]
if not design["files"] or not design["bench"]["files"]:
    sys.exit(f"{path} names no RTL or no bench file")
for name in names:
    file = os.path.realpath(os.path.join(project, name))
    if os.path.commonpath([file, root]) != root:
        sys.exit(f"{path} names {file}, outside the RTL root {root}")
    print(file)
PYTHON
  echo "budgets: $(wc -l < "$out/design_files.txt") RTL and bench files of the design file, probes and models from $project/tb"

  {
    cat "$out/design_files.txt"
    ls tb/models/*.sv
    echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo tb/mz_tb_hit_probe.sv
    echo tb/mz_tb_budget.sv
  } > "$out/files.f" || fail "cannot write the file list"
  while read -r file; do
    [ -f "$file" ] || fail "missing $file"
  done < "$out/files.f"

  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
    || fail "no clock period in $design"
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  [ ${#runs[@]} -gt 0 ] || fail "$design lists no bench run"

  logs=()
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log="$out/$name.log"
    echo "budgets: run $run"
    $SIM "$out/files.f" mz_tb_budget $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "run $run exited with $status, see $log"
    grep '^budget:' "$log" | sed 's/^/  /'
    logs+=("$log")
  done
else
  echo "budgets: the given logs only, no design file or RTL root"
  logs=("$@")
fi

# Read the figures of every log
hit_cycles=-1
hit_samples=0
merge_cycles=-1
merge_probe=-1
for log in "${logs[@]}"; do
  [ -f "$log" ] || fail "no log $log"
  grep -q '^BENCH PASS' "$log" || fail "$log has no BENCH PASS"
  grep -q 'BENCH FAIL' "$log" && fail "$log holds BENCH FAIL"
  while read -r tag name value rest; do
    [ "$tag" = FIGURE ] || continue
    case "$name" in
      cache_hit_cycles|cache_hit_samples|merge_cycles|merge_probe_cycles) ;;
      *) continue ;;
    esac
    if [ -n "$rest" ] || ! [[ "$value" =~ ^[0-9]+$ ]]; then
      fail "unreadable line in $log: FIGURE $name $value $rest"
    fi
    case "$name" in
      cache_hit_cycles) [ "$value" -gt $hit_cycles ] && hit_cycles=$value ;;
      cache_hit_samples) hit_samples=$((hit_samples + value)) ;;
      merge_cycles) [ "$value" -gt $merge_cycles ] && merge_cycles=$value ;;
      merge_probe_cycles) [ "$value" -gt $merge_probe ] && merge_probe=$value ;;
    esac
  done < "$log"
done
echo "budgets: ${#logs[@]} logs read"

# Check each figure against its limit
failed=0
if [ $hit_samples -eq 0 ] || [ $hit_cycles -lt 0 ]; then
  echo "budgets: no cache hit without contention was timed"
  failed=1
elif [ $hit_cycles -gt $hit_limit ]; then
  echo "budgets: cache hit without contention took $hit_cycles cycles, above $hit_limit ($hit_samples hits timed)"
  failed=1
else
  echo "budgets: cache hit without contention within $hit_cycles cycles, at most $hit_limit ($hit_samples hits timed)"
fi
for figure in merge_cycles:$merge_cycles merge_probe_cycles:$merge_probe; do
  name=${figure%%:*}
  value=${figure#*:}
  if [ "$value" -lt 0 ]; then
    echo "budgets: no FIGURE $name in the logs"
    failed=1
  elif [ "$value" -gt $merge_limit ]; then
    echo "budgets: $name is $value, above $merge_limit"
    failed=1
  else
    echo "budgets: $name is $value, at most $merge_limit"
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
