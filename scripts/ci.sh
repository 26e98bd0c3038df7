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

# Lay out each grade's slice through global placement, prove the 900 MHz
# grade's netlist against the RTL, then check every level early
layout() {
  local r12="$build/r12"
  local r13="$build/r13"
  step slice-flow "$make_command" --no-print-directory BUILD="$build" r13-place
  step slice-equiv "$make_command" --no-print-directory BUILD="$build" EQUIV_NETLIST="$r13/search_slice/global.v" r13-ci-equiv
  step slice-early signoff run signoff/search_slice_900.toml --early "$r13/search_slice/placed.def" --out "$build/signoff/search_slice_900-early"
  step slice-check "$make_command" --no-print-directory BUILD="$build" r13-ci-check
  step top-synth "$make_command" --no-print-directory BUILD="$build" r13 R13_GOALS="$r13/mazurka/synth.v"
  step top-early signoff run signoff/mazurka_900.toml --early "$r13/mazurka/synth.v" --out "$build/signoff/mazurka_900-early"
  step slice-flow-1.2 "$make_command" --no-print-directory BUILD="$build" r12-place
  step slice-early-1.2 signoff run signoff/search_slice_1.2.toml --early "$r12/search_slice/placed.def" --out "$build/signoff/search_slice_1.2-early"
  step top-synth-1.2 "$make_command" --no-print-directory BUILD="$build" r12 R12_GOALS="$r12/mazurka/synth.v"
  step top-early-1.2 signoff run signoff/mazurka_1.2.toml --early "$r12/mazurka/synth.v" --out "$build/signoff/mazurka_1.2-early"
}

# Check one level's bench alone
bench_only() {
  local level=$1
  step "$level-bench" signoff run "signoff/$level.toml" --only lock,design,bench --out "$build/signoff/$level-bench"
}

# The patched sources of release 1.1, which the configurations of the tops
# of releases 1.2 and 1.3 name
patched_top() {
  if step eco-sources "$make_command" --no-print-directory eco-sources; then
    verification mazurka_900
  else
    echo "mazurka_900-bench mazurka_900-mutants mazurka_900-coverage" >> "$failed"
  fi
}

# The 900 MHz slice, then release 1.2's top, whose patched sources the group
# beside it writes in its first second
grade_slice() {
  verification search_slice_900
  if [ -f build/eco/counter_clear/src/design.json ]; then
    bench_only mazurka_1.2
  else
    echo "ci: mazurka_1.2-bench not run, since the patched sources are missing"
    echo "mazurka_1.2-bench" >> "$failed"
  fi
}

# Release 1.0's top and both grades' slices share one group
earlier_levels() {
  verification mazurka
  bench_only search_slice_1.2
}

grade_slice &
earlier_levels &
patched_top &
layout &
wait

if [ -s "$failed" ]; then
  echo "ci: failed: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "ci: every step passed"
