#!/usr/bin/env bash
# Kit cell models for each threshold voltage
set -euo pipefail

dir=${1:?usage: scripts/cell_models.sh DIR}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

# Copy the RVT models and rename them for LVT and SLVT
# The kit has RVT models only. The copies drop the primitives that every file defines,
# which must be defined once and ahead of the cells that use them (0_primitives sorts first).
cp "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$dir/0_primitives_SEQ_R.v"
cp "$models/empty.v" "$dir/empty.v"
for vt in R L SL; do
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
        [ "$vt$group" = RSEQ_RVT_TT_220101 ] && continue
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
            "$models/asap7sc7p5t_$group.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$dir/${group}_$vt.v"
    done
done
echo "cell models: $(ls "$dir"/*.v | wc -l) files for RVT, LVT and SLVT in $dir"
