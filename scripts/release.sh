#!/usr/bin/env bash
# Release run
#
# Usage: scripts/release.sh [THREADS] [DRC_SEED]   (from a clean checkout, with an empty build folder)
#
# Start it early in a session. On 15 cores make signoff takes about two and a
# half hours, the top's release bars one and a half, the slice's about one
# and the DRC draw alone about one, so the run ends about six hours after its
# start.

set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
drc_seed=${2:-4}
slice_config=signoff/search_slice_1.2.toml
top_config=signoff/mazurka_1.2.toml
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
if [ -d build/search_slice ] || [ -d build/mazurka ] || [ -d build/eco ] || [ -d build/r12 ]; then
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
# mutants compile their benches side by side at about 4.5 GB each, and a top
# run beside another sign-off run was once stopped by the kernel for memory.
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

# Build and sign off both levels, and run the project's checks. The slice's
# sign-off runs beside the top's layout, and the top's sign-off alone.
wait_for_memory 40
step make-signoff make signoff THREADS="$threads"

# The top's release bars, alone but for the hand-off views
wait_for_memory 40
(
  failed=""
  step release-top signoff run "$top_config" --release -j 11 --out "$out/$top_name"
  echo "$failed" > "$out/release-top.failed"
) &
(
  failed=""
  step handoff make handoff THREADS=2
  step handoff-check make handoff-check THREADS=2
  echo "$failed" > "$out/handoff.failed"
) &
wait

# The slice's release bars, then one more draw of the top's DRC windows, each
# alone on the machine so that it ends
wait_for_memory 40
step release-slice signoff run "$slice_config" --release -j "$(nproc)" --out "$out/$slice_name"
wait_for_memory 40
step drc-top signoff run "$top_config" --only drc --seed "$drc_seed" -j "$(nproc)" --out "$out/drc_top_seed$drc_seed"

failed="$failed $(cat "$out"/*.failed 2> /dev/null | tr '\n' ' ')"
failed=$(echo $failed)
if [ -n "$failed" ]; then
  echo "release: failed: $failed"
  exit 1
fi
echo "release: every step passed"
