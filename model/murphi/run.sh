#!/bin/sh
# Cache protocol model check

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-${TMPDIR:-/tmp}/mazurka-murphi.$$}
threads=${MODEL_THREADS:-4}

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi
mkdir -p "$work" || exit 1

status=0
for model in cache_messages cache_pipeline; do
  echo "model $model: generating the checker"
  if ! rumur --output "$work/$model.c" "$here/$model.m"; then
    echo "FAIL $model: rumur did not translate the model"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "FAIL $model: the checker did not compile"
    status=1
    continue
  fi

  # Stop a run that passes five minutes, and count it as failed
  echo "model $model: checking with $threads threads"
  timeout 300 "$work/$model" --threads "$threads" >"$work/$model.log" 2>&1
  code=$?
  grep -E 'states, .* rules fired' "$work/$model.log" | sed "s/^[[:space:]]*/model $model: /"
  if [ $code -eq 0 ] && grep -q 'No error found' "$work/$model.log"; then
    echo "PASS $model"
  else
    if [ $code -eq 124 ]; then
      echo "FAIL $model: timed out after 300 s"
    else
      sed -n '/error trace for the error/,/^Startstate/p' "$work/$model.log" | head -n 4
      echo "FAIL $model: exit $code, log in $work/$model.log"
    fi
    status=1
  fi
done

exit $status
