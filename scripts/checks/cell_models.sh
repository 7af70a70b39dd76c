#!/usr/bin/env bash
# ------------------------------------------------------------------
# cell_models.sh   Kit cell models for every threshold flavour
# ------------------------------------------------------------------
set -euo pipefail

out_dir=${1%/}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

kit_files=(
    "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for file in "${kit_files[@]}"; do
    [[ -s $file ]] || { echo "FAIL: cell models: $file is missing"; exit 1; }
done

mkdir -p "$out_dir"

# The kit models only the regular cells. The LVT and SLVT cells behave
# alike, so run-time copies outside the project take their names. The
# primitives stay in the regular file, which defines them once.
for flavour in L SL; do
    for file in "${kit_files[@]}"; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file"
    done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" > "$out_dir/asap7_${flavour}.v"
done

{
    for file in "${kit_files[@]}"; do
        echo "-v $file"
    done
    echo "-v $out_dir/asap7_L.v"
    echo "-v $out_dir/asap7_SL.v"
} > "$out_dir/cells.f"

modules=$(grep -c '^module' "$out_dir/asap7_SL.v")
echo "cell models: $modules cells in each of R, L and SL, listed in $out_dir/cells.f"
