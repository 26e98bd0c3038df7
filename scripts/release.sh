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
step make-signoff make signoff THREADS="$threads"

# Release bars at each level, the slice first, beside another draw of the DRC
# windows at each level and the hand-off views. Each side writes its own
# list of failures, since a subshell cannot add to this one.
(
  failed=""
  step release-slice signoff run signoff/search_slice.toml --release -j 8 --out "$out/search_slice"
  step release-top signoff run signoff/mazurka.toml --release -j 8 --out "$out/mazurka"
  echo "$failed" > "$out/release.failed"
) &
(
  failed=""
  step drc-slice signoff run signoff/search_slice.toml --only drc --seed 2 -j 4 --out "$out/drc_slice"
  step drc-top signoff run signoff/mazurka.toml --only drc --seed 2 -j 4 --out "$out/drc_top"
  step handoff make handoff THREADS=4
  step handoff-check make handoff-check THREADS=4
  echo "$failed" > "$out/other.failed"
) &
wait
failed="$failed $(cat "$out/release.failed" "$out/other.failed" 2>/dev/null | tr '\n' ' ')"
failed=$(echo $failed)

if [ -n "$failed" ]; then
  echo "release: failed: $failed"
  exit 1
fi
echo "release: every step passed"
