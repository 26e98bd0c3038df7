#!/usr/bin/env bash
# Release run
#
# Usage: scripts/release.sh [THREADS] [DRC_SEED]   (from a clean checkout, with an empty build folder)
#
# Start it early in a session. make signoff rebuilds release 1.4 and judges
# each level of release 1.5 once, as a release run; for release 1.4 it took
# about two and a half hours on 15 cores (run release-1.4). A second draw of
# the top's DRC windows follows only when DRC_SEED is given, and takes about
# as long as the top's sign-off.
# Each level's figures must already stand in runs/signoff.csv, since a
# release run compares them and cannot write them.

set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
cores=$(nproc)
drc_seed=${2:-}
slice_config=signoff/search_slice_1.5.toml
top_config=signoff/mazurka_1.5.toml
slice_name=$(basename "$slice_config" .toml)
top_name=$(basename "$top_config" .toml)
out=build/release
failed=""

# Run one step, log it and go on past a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "release: $name started $(date -u +%H:%M)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "release: $name passed ($((SECONDS - start)) s)"
  else
    echo "release: $name FAILED ($((SECONDS - start)) s), see $out/$name.log"
    failed="$failed $name"
  fi
  tail -n 1 "$out/$name.log" | sed "s/^/release: $name | /"
}

# Check the checkout, the build folder and the locked specification
echo "release: commit $(git rev-parse HEAD)"
if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout has changes; a release needs a clean one"
  exit 1
fi
if [ -n "$(ls -A build/ 2> /dev/null)" ]; then
  echo "release: build/ holds earlier layouts; a release starts from an empty one"
  exit 1
fi
lock=$(signoff lock 2>&1 | tail -n 1)
if [ "$lock" != "LOCK PASS" ]; then
  echo "release: signoff lock says '$lock'; a release needs the locked specification beside the checkout, compared and equal"
  exit 1
fi
mkdir -p "$out"
echo "release: $lock"

# Wait until the machine has memory for a sign-off run. The top's faults and
# mutants compile their benches side by side, and a top run at -j 10 was
# stopped by the kernel for memory while its faults compiled beside another
# bench build, so the top's run takes eight jobs.
wait_for_memory() {
  local need_gb=$1
  local available
  while :; do
    available=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
    [ "$available" -ge "$need_gb" ] && break
    echo "release: waiting for ${need_gb} GB of free memory, ${available} GB now"
    sleep 60
  done
  echo "release: ${available} GB of memory free"
}

# Build and sign off both levels as release runs, with the lock judged, and
# run the project's checks. The slice's release run goes beside the top's
# layout, and the top's beside the hand-off views and their check only, which
# end before its faults compile their benches.
wait_for_memory 40
step make-signoff make signoff THREADS="$threads" SIGNOFF_RELEASE=1 SIGNOFF_HANDOFF=1 \
  SLICE_SIGNOFF_JOBS=$((cores - threads)) TOP_SIGNOFF_JOBS=8
step layouts make release-1.5-files
for run in "$slice_name" "$top_name"; do
  echo "release: $run | $(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("verdict", r["verdict"], "release", r["release"])' \
    "build/signoff/$run/report.json" 2>&1 | tail -n 1)"
done

# One more draw of the top's DRC windows, alone on the machine
if [ -n "$drc_seed" ]; then
  wait_for_memory 40
  step drc-top signoff run "$top_config" --only drc --seed "$drc_seed" -j "$cores" --out "$out/drc_top_seed$drc_seed"
else
  echo "release: no second draw of the top's DRC windows, since no seed was given"
fi

failed="$failed $(cat "$out"/*.failed 2> /dev/null | tr '\n' ' ')"
failed=$(echo $failed)
if [ -n "$failed" ]; then
  echo "release: failed: $failed"
  exit 1
fi
echo "release: every step passed"
