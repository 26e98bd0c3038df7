#!/usr/bin/env bash
# Release run
#
# Usage: scripts/release.sh [THREADS]   (from a clean checkout, with an empty build folder)

set -u
cd "$(dirname "$0")/.."
threads=${1:-8}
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
if [ -d build/search_slice ] || [ -d build/mazurka ]; then
  echo "release: build/ holds earlier layouts; a release starts from an empty one"
  exit 1
fi

# Rebuild both levels, sign them off and run the project's checks
(
  failed=""
  step make-signoff make signoff THREADS="$threads"
  echo "$failed" > "$out/make.failed"
) &
make_run=$!

# Once the slice's whole run has written its report, both levels are built:
# apply the release bars at each level beside the rest of make signoff, draw
# the DRC windows again and write the hand-off views
while [ ! -f build/signoff/search_slice/report.json ] && kill -0 $make_run 2> /dev/null; do
  sleep 30
done
(
  failed=""
  step release-slice signoff run signoff/search_slice.toml --release -j 6 --out "$out/search_slice"
  step release-top signoff run signoff/mazurka.toml --release -j 6 --out "$out/mazurka"
  echo "$failed" > "$out/release.failed"
) &
(
  failed=""
  step drc-slice signoff run signoff/search_slice.toml --only drc --seed 2 -j 3 --out "$out/drc_slice"
  step drc-top signoff run signoff/mazurka.toml --only drc --seed 2 -j 3 --out "$out/drc_top"
  echo "$failed" > "$out/drc.failed"
) &

# Hand-off views, their manifest and the stand-alone SDCs, which read the
# layouts that make signoff has built by now
(
  failed=""
  step handoff make handoff THREADS=4
  step handoff-check make handoff-check THREADS=4
  echo "$failed" > "$out/handoff.failed"
) &
wait
failed="$failed $(cat "$out"/*.failed 2> /dev/null | tr '\n' ' ')"
failed=$(echo $failed)

if [ -n "$failed" ]; then
  echo "release: failed: $failed"
  exit 1
fi
echo "release: every step passed"
