#!/usr/bin/env bash
# CI steps, run as four groups side by side
set -uo pipefail

build=${CI_BUILD:?set CI_BUILD}
make_command=${MAKE:-make}
rm -rf "$build"
mkdir -p "$build/logs"
failed="$build/failed"
: > "$failed"

# Run one step with its own log, and print the log's end if it fails
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$build/logs/$name.log" 2>&1; then
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "ci: $name FAILED ($((SECONDS - start)) s), end of $build/logs/$name.log:"
    tail -n 20 "$build/logs/$name.log" | sed "s/^/ci: $name | /"
    echo "$name" >> "$failed"
    return 1
  fi
}

# Check one level's bench, then its mutants and coverage
verification() {
  local level=$1
  local out="$build/signoff/$level"
  if step "$level-bench" signoff run "signoff/$level.toml" --only lock,design,bench --out "$out-bench"; then
    step "$level-mutants" signoff run "signoff/$level.toml" --only mutants --out "$out-mutants"
    step "$level-coverage" signoff run "signoff/$level.toml" --only coverage --out "$out-coverage"
  else
    echo "ci: $level-mutants and $level-coverage not run, since the bench failed"
    echo "$level-mutants $level-coverage" >> "$failed"
  fi
}

# Lay out the slice through global placement, then check both levels early
layout() {
  step slice-flow "$make_command" --no-print-directory BUILD="$build" place
  step slice-equiv "$make_command" --no-print-directory BUILD="$build" EQUIV_NETLIST="$build/search_slice/global.v" ci-equiv
  step slice-early signoff run signoff/search_slice.toml --early "$build/search_slice/placed.def" --out "$build/signoff/search_slice-early"
  step slice-check "$make_command" --no-print-directory BUILD="$build" ci-check
  step top-synth "$make_command" --no-print-directory BUILD="$build" "$build/mazurka/synth.v"
  step top-early signoff run signoff/mazurka.toml --early "$build/mazurka/synth.v" --out "$build/signoff/mazurka-early"
}

# The patched sources of release 1.1, which the ECO's configuration names
counter_clear() {
  if step eco-sources "$make_command" --no-print-directory eco-sources; then
    verification mazurka_counter_clear
  else
    echo "mazurka_counter_clear-bench mazurka_counter_clear-mutants mazurka_counter_clear-coverage" >> "$failed"
  fi
}

verification search_slice &
verification mazurka &
counter_clear &
layout &
wait

if [ -s "$failed" ]; then
  echo "ci: failed: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "ci: every step passed"
