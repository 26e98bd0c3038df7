#!/usr/bin/env bash
# Release run
#
# Usage: scripts/release.sh [THREADS] [DRC_SEED]   (from a clean checkout, with an empty build folder)

set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
drc_seed=${2:-3}
out=build/release
mkdir -p "$out"
failed=""

# Run one step, log it and go on past a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "release: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "release: $name passed ($((SECONDS - start)) s)"
  else
    echo "release: $name FAILED ($((SECONDS - start)) s), see $out/$name.log"
    failed="$failed $name"
  fi
  tail -n 1 "$out/$name.log" | sed "s/^/release: $name | /"
}

echo "release: commit $(git rev-parse HEAD)"
if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout has changes; a release needs a clean one"
  exit 1
fi
if [ -d build/search_slice ] || [ -d build/mazurka ] || [ -d build/eco ]; then
  echo "release: build/ holds earlier layouts; a release starts from an empty one"
  exit 1
fi

# Rebuild release 1.0, apply the ECO, sign off the slice and the ECO's top,
# and run the project's checks
(
  failed=""
  step make-signoff make signoff THREADS="$threads"
  echo "$failed" > "$out/make.failed"
) &
make_run=$!

# The slice's release bars, once make signoff has signed the slice off
(
  failed=""
  while [ ! -f build/signoff/search_slice/report.json ] && kill -0 $make_run 2> /dev/null; do
    sleep 30
  done
  step release-slice signoff run signoff/search_slice.toml --release -j 4 --out "$out/search_slice"
  echo "$failed" > "$out/release-slice.failed"
) &
wait $make_run

# The top's release bars, and the hand-off views beside them
(
  failed=""
  step release-top signoff run signoff/mazurka_counter_clear.toml --release -j 8 --out "$out/mazurka_counter_clear"
  echo "$failed" > "$out/release-top.failed"
) &
(
  failed=""
  step handoff make handoff THREADS=4
  step handoff-check make handoff-check THREADS=4
  echo "$failed" > "$out/handoff.failed"
) &
wait

# One more draw of the top's DRC windows, alone on the machine so that it ends
step drc-top signoff run signoff/mazurka_counter_clear.toml --only drc --seed "$drc_seed" -j "$(nproc)" --out "$out/drc_top_seed$drc_seed"

failed="$failed $(cat "$out"/*.failed 2> /dev/null | tr '\n' ' ')"
failed=$(echo $failed)
if [ -n "$failed" ]; then
  echo "release: failed: $failed"
  exit 1
fi
echo "release: every step passed"
