#!/usr/bin/env bash
# =============================================================================
# kit_cells.sh
# Kit cell models under the LVT and SLVT names
# =============================================================================
# Usage: kit_cells.sh MODEL_DIR OUT_DIR
set -euo pipefail

model_dir=$1
out_dir=$2
mkdir -p "$out_dir"

models=$(ls "$model_dir"/asap7sc7p5t_*_RVT_*.v)
[ -n "$models" ] || { echo "no cell models in $model_dir" >&2; exit 1; }

# RVT models, where they lie
list="$out_dir/cells.f"
printf '%s\n' $models > "$list.new"

# The platform gives models under the RVT names only, and the netlists use
# LVT and SLVT cells of the same function. Renamed copies are written outside
# the repository, without the primitives, which the RVT files define already.
for flavour in L SL; do
    copy="$out_dir/asap7_cells_$flavour.v"
    for model in $models; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model"
    done > "$copy.new"
    grep -q "^module SDFHx1_ASAP7_75t_$flavour " "$copy.new" || { echo "renaming failed for $flavour" >&2; exit 1; }
    mv "$copy.new" "$copy"
    echo "$copy" >> "$list.new"
done

mv "$list.new" "$list"
