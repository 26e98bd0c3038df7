#!/usr/bin/env bash
# Memory BIST on the netlists of both levels
#
# Usage: SIM=<simulation command> scripts/verify_bist.sh SLICE_NETLIST TOP_NETLIST
# THREADS simulations run side by side, each on one thread.

set -u

# One stuck-at fault in each memory: BIST_FAIL bit, macro instance in the top,
# row, bit and stuck value
faults=(
  " 0 u_slice0.u_queue_a.u_macro          0   0 1"
  " 1 u_slice0.u_queue_b.u_macro        255 127 0"
  " 2 u_slice0.u_filter0.u_macro         17  64 1"
  " 3 u_slice0.u_filter1.u_macro        128  31 0"
  " 4 u_slice1.u_queue_a.u_macro         77 100 0"
  " 5 u_slice1.u_queue_b.u_macro        201   6 0"
  " 6 u_slice1.u_filter0.u_macro          3 126 1"
  " 7 u_slice1.u_filter1.u_macro        254   1 0"
  " 8 u_slice2.u_queue_a.u_macro         64  63 1"
  " 9 u_slice2.u_queue_b.u_macro        129  96 0"
  "10 u_slice2.u_filter0.u_macro         42  12 0"
  "11 u_slice2.u_filter1.u_macro        190  77 1"
  "12 u_slice3.u_queue_a.u_macro         99  45 0"
  "13 u_slice3.u_queue_b.u_macro        160  88 1"
  "14 u_slice3.u_filter0.u_macro        233 110 0"
  "15 u_slice3.u_filter1.u_macro          8  19 1"
  "16 u_cache.g_data[0].u_data.u_macro    1 127 0"
  "17 u_cache.g_data[1].u_data.u_macro  111  50 1"
  "18 u_cache.g_data[2].u_data.u_macro  222   9 0"
  "19 u_cache.g_data[3].u_data.u_macro  255  71 1"
  "20 u_cache.u_tag.u_macro             127  63 0"
  "21 u_id_table.u_sram.u_macro          63 255 1"
)

# BIST_FAIL of +tag_fault (bit 20) with +queue_fault (bit 5)
legacy_mask=00100020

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
[[ "$threads" =~ ^[1-9][0-9]*$ ]] || fail "THREADS is '$threads', not a count"

[ -n "${SIM:-}" ] || fail "SIM names no simulation command"
command -v "${SIM%% *}" > /dev/null || fail "simulation command ${SIM%% *} not found"
grep -q '^module search_slice\b' "$slice_netlist" || fail "$slice_netlist holds no module search_slice"
grep -q '^module mazurka\b' "$top_netlist" || fail "$top_netlist holds no module mazurka"
grep -q '^module search_slice\b' "$top_netlist" && fail "$top_netlist holds its own search_slice, expected a black box"
mkdir -p "$out" || fail "cannot make $out"
cd "$project" || fail "no project folder"

design=${VERIFY_DESIGN:-design.json}
[ -f "$design" ] || fail "no design description $design"
echo "bist: design file $design, for the RTL around the netlists and the bench"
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
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | while read -r file; do
      defined=$(grep -h -o -E '^module [A-Za-z_][A-Za-z0-9_]*' "$file" | awk '{print $2}')
      echo "$modules" | grep -qx -F "$defined" || echo "$file"
    done
    printf '%s\n' "${netlists[@]}"
    ls tb/models/*.sv
    echo "$out/cells.v"
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design"
  } > "$list"
}

write_list "$out/search_slice.f" "$slice_netlist" || fail "cannot write the slice's file list"
write_list "$out/mazurka.f" "$top_netlist" "$slice_netlist" || fail "cannot write the top's file list"
grep -q 'rtl/slice/search_slice.sv' "$out/search_slice.f" && fail "the slice's RTL is still in its file list"
grep -q 'rtl/top/mazurka.sv' "$out/mazurka.f" && fail "the top's RTL is still in its file list"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "no clock period in $design"

# Check that the bench takes the expected BIST_FAIL of a named fault
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "no bench files in $design"
grep -q 'bist_expect=' $bench_files \
  || fail "the bench ($bench_files) takes no +bist_expect, so a named fault cannot be checked"

# Check that the fault table names every memory once
[ "$(printf '%s\n' "${faults[@]}" | awk '{print $1}' | sort -n | tr '\n' ' ')" = "$(seq -s ' ' 0 21) " ] \
  || fail "the fault table does not list memories 0 to 21 once each"

# One record a run: name, label, row, bit, stuck value, expected BIST_FAIL,
# number of BIST_FAIL reads, number of faulty models and the plusargs
runs=("none|none|-|-|-|00000000|2|0|"
      "legacy|+tag_fault +queue_fault|17/200|3/5|1/1|$legacy_mask|1|2|+tag_fault +queue_fault")
for fault in "${faults[@]}"; do
  read -r memory instance row bit value <<< "$fault"
  expected=$(printf '%08x' $((1 << memory)))
  plusargs="+fault_sram=$instance +fault_addr=$row +fault_bit=$bit +fault_value=$value +bist_expect=$expected"
  runs+=("$(printf 'memory_%02d' "$memory")|$instance|$row|$bit|$value|$expected|1|1|$plusargs")
done

# Run one case in the background and keep the simulator's exit code. The
# plusargs are split without globbing, because instance names hold brackets.
run_case() {
  local level=$1 name=$2 plusargs
  local log="$out/$level/$name.log"
  local start=$SECONDS
  read -r -a plusargs <<< "$3"
  THREADS=1 $SIM "$out/$level.f" mazurka_tb +test=bist "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
  echo $? > "$log.exit"
  echo "bist: $level $name done in $((SECONDS - start)) s"
}

# Run every case of both levels, the slice's netlist in the top's RTL and the
# top's netlist around it, at most THREADS at a time
echo "bist: $((2 * ${#runs[@]})) runs from X, $threads at a time"
wall_start=$SECONDS
running=0
for level in search_slice mazurka; do
  rm -rf "${out:?}/$level"
  mkdir -p "$out/$level" || fail "cannot make $out/$level"
  for record in "${runs[@]}"; do
    IFS='|' read -r name label row bit value expected reads injected plusargs <<< "$record"
    if [ $running -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
    run_case $level "$name" "$plusargs" &
    running=$((running + 1))
  done
done
wait
wall_time=$((SECONDS - wall_start))

# Read the bench's BIST_FAIL notes from a log
bist_reads() {
  sed -n -E 's/^\[[^]]*\] bist: BIST_FAIL reads ([0-9a-fA-F]+),.*/\1/p' "$1" 2>/dev/null
}

# Judge one run from its log: the faults that the models report, the number
# of BIST_FAIL reads and their value, errors, the exit code and the verdict
judge() {
  local log=$1 expected=$2 reads=$3 injected=$4 report=$5
  local status values count last taken error
  status=$(cat "$log.exit" 2>/dev/null) || { echo "no exit code"; return 1; }
  values=$(bist_reads "$log")
  count=$(echo "$values" | grep -c .)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  taken=$(grep -c -E '^sram: .* stuck at [01]$' "$log")
  error=$(grep -m 1 '^ERROR' "$log")
  if [ "$taken" -ne "$injected" ]; then
    echo "$taken memory models took a fault, expected $injected"
  elif [ -n "$report" ] && ! awk -v tail="$report" \
      '/^sram: / && substr($0, length($0) - length(tail) + 1) == tail { found = 1 } END { exit !found }' "$log"; then
    echo "no model reports '...$report'"
  elif [ "$count" -ne "$reads" ]; then
    echo "$count BIST_FAIL reads, expected $reads"
  elif echo "$values" | grep -v -i -x "$expected" > /dev/null; then
    echo "BIST_FAIL $(echo $values) where $expected was expected"
  elif [ -n "$error" ]; then
    echo "$error"
  elif [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "exit $status, verdict '$last'"
  else
    return 0
  fi
  return 1
}

# Print a table for each level
failed=0
for level in search_slice mazurka; do
  echo
  echo "bist: $level netlist"
  printf '  %-34s %6s %5s %5s  %-8s  %-17s  %s\n' "SRAM instance" "Row" "Bit" "Stuck" "Expected" "Read" "Result"
  for record in "${runs[@]}"; do
    IFS='|' read -r name label row bit value expected reads injected plusargs <<< "$record"
    log="$out/$level/$name.log"
    report=""
    [[ $name == memory_* ]] && report=".$label row $row bit $bit stuck at $value"
    read_mask=$(bist_reads "$log" | tr '\n' ' ')
    if reason=$(judge "$log" "$expected" "$reads" "$injected" "$report"); then
      result=pass
    else
      result=FAIL
      failed=1
    fi
    printf '  %-34s %6s %5s %5s  %-8s  %-17s  %s\n' "$label" "$row" "$bit" "$value" "$expected" "${read_mask:--}" "$result"
    [ $result = pass ] || echo "    $reason, see $log"
  done
done

echo
echo "bist: $((2 * ${#runs[@]})) runs in $wall_time s, $threads side by side"
if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
