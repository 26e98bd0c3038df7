#!/bin/sh
# Bench simulation: simulate.sh FILELIST TOP [PLUSARGS...]

set -e
files=$1
top=$2
shift 2
threads=${THREADS:-4}

# Four-state simulation; netlists take the cell models without timing
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" "$@"
