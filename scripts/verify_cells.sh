#!/usr/bin/env bash
# Cell models of the three threshold voltages for netlist simulation
#
# Usage: scripts/verify_cells.sh OUT_FILE

set -u

out_file=${1:?usage: verify_cells.sh OUT_FILE}
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
models=(asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
        asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

for model in "${models[@]}"; do
  if [ ! -f "$cells/$model" ]; then
    echo "cells: missing $cells/$model"
    exit 1
  fi
done
mkdir -p "$(dirname "$out_file")" || exit 1

# Copy the RVT models, each user primitive once, then rename them for LVT and
# SLVT. The kit has behavioral models of its RVT cells only, and the other
# two sets have the same functions. The copy goes to the build folder.
{
  for model in "${models[@]}"; do
    cat "$cells/$model"
  done | awk '
    /^primitive / { skip = seen[$2]++ }
    !skip { print }
    /^endprimitive/ { skip = 0 }
  '
  for vt in L SL; do
    for model in "${models[@]}"; do
      cat "$cells/$model"
    done | awk '
      /^primitive / { skip = 1 }
      !skip { print }
      /^endprimitive/ { skip = 0 }
    ' | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done
} > "$out_file" || exit 1

echo "cells: $(grep -c '^module ' "$out_file") cell models in $out_file"
