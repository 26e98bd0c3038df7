#!/usr/bin/env bash
# CI steps, run as three groups side by side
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

# Lay out release 1.5's slice through global placement, prove its netlist
# against the RTL, then check both levels early
layout() {
  local r15="$build/r15"
  step slice-flow "$make_command" --no-print-directory BUILD="$build" r15-place
  step slice-equiv "$make_command" --no-print-directory BUILD="$build" EQUIV_NETLIST="$r15/search_slice/global.v" r15-ci-equiv
  step slice-early signoff run signoff/search_slice_1.5.toml --early "$r15/search_slice/placed.def" --out "$build/signoff/search_slice_1.5-early"
  step slice-check "$make_command" --no-print-directory BUILD="$build" r15-ci-check
  step top-synth "$make_command" --no-print-directory BUILD="$build" r15 R15_GOALS="$r15/mazurka/synth.v"
  step top-early signoff run signoff/mazurka_1.5.toml --early "$r15/mazurka/synth.v" --out "$build/signoff/mazurka_1.5-early"
}

# The patched sources of release 1.5, which both configurations name, then
# each level's verification beside the layout
if step sources "$make_command" --no-print-directory r15-sources; then
  verification search_slice_1.5 &
  verification mazurka_1.5 &
else
  echo "search_slice_1.5-bench search_slice_1.5-mutants search_slice_1.5-coverage" >> "$failed"
  echo "mazurka_1.5-bench mazurka_1.5-mutants mazurka_1.5-coverage" >> "$failed"
fi
layout &
wait

if [ -s "$failed" ]; then
  echo "ci: failed: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "ci: every step passed"
