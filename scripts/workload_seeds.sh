#!/usr/bin/env bash
# Workload figures over many seeds
#
# Usage: scripts/workload_seeds.sh BENCH SEEDS [JOBS]
#
# BENCH is a bench binary that sign-off's bench check has built (under
# build/signoff/NAME/bench/obj/bench). Sign-off runs the workload at one seed,
# so this runs it at seeds 1 to SEEDS, JOBS at a time, and gives the spread.
set -euo pipefail
bench=$(realpath "$1")
seeds=$2
jobs=${3:-4}
[ -x "$bench" ] || { echo "seeds: no bench binary at $1"; exit 1; }
cd "$(dirname "$0")/.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# Run each seed in the background, JOBS at a time
for seed in $(seq 1 "$seeds"); do
  "$bench" +verilator+seed+"$seed" +test=workload +period_ns=1.25 > "$out/$seed.log" 2>&1 &
  if [ $((seed % jobs)) -eq 0 ]; then wait; fi
done
wait

# Each seed's figures, then the mean and spread
for seed in $(seq 1 "$seeds"); do
  log="$out/$seed.log"
  distances=$(awk '$1 == "FIGURE" && $2 == "distances_per_cycle" { print $3 }' "$log")
  unpadded=$(awk '$1 == "FIGURE" && $2 == "unpadded_distances_per_cycle" { print $3 }' "$log")
  merge=$(awk '$1 == "FIGURE" && $2 == "merge_cycles" { print $3 }' "$log")
  if [ -z "$distances" ] || [ -z "$unpadded" ] || [ -z "$merge" ] || grep -q "BENCH FAIL" "$log"; then
    echo "seeds: seed $seed gave no figures or failed:"
    tail -n 5 "$log"
    exit 1
  fi
  echo "seeds: seed $seed distances $distances unpadded $unpadded merge $merge"
done | tee "$out/figures"
awk '{ n++; d += $5; dd += $5 * $5; u += $7; if ($9 > m) m = $9; if (n == 1 || $5 < lo) lo = $5; if ($5 > hi) hi = $5 }
  END { mean = d / n; printf "seeds: %d seeds, distances a cycle %.4f on average (standard deviation %.4f, %.3f to %.3f), %.4f without padding, longest merge %d\n",
        n, mean, sqrt(dd / n - mean * mean), lo, hi, u / n, m }' "$out/figures"
