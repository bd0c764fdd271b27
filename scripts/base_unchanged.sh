#!/usr/bin/env bash
# ===========================================================================
# base_unchanged.sh : the 1.125 GHz stages keep their input hashes
# ===========================================================================
# base_unchanged.sh REFERENCE_BUILD RELEASE_COMMIT [SCRATCH]
# The hashes of every flow stage of both levels are computed again from
# this checkout, without databases, and must equal those stored in a build
# folder made by an earlier commit. The ECO stages' stamps hash their
# databases, so their checkout inputs are compared by content with the
# release commit instead.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${1:?reference build folder}
release=${2:?release commit}
scratch=$(realpath -m "${3:-build/checks/base_unchanged}")
failed=0

rm -rf "$scratch"
mkdir -p "$scratch/ddc_tile" "$scratch/lagoon_ddc"
for folder in "$reference/ddc_tile/hashes" "$reference/lagoon_ddc/hashes"; do
  [ -d "$folder" ] || { echo "base-unchanged: FAIL, no hashes in $folder"; exit 1; }
done

# Tile stages
make --no-print-directory -s tile-restart TILE_WORK="$scratch/ddc_tile" > "$scratch/tile_restart.log" 2>&1 \
  || { cat "$scratch/tile_restart.log"; echo "base-unchanged: FAIL, tile-restart stopped"; exit 1; }
tile_count=$(ls "$reference/ddc_tile/hashes" | wc -l)
if diff -r "$reference/ddc_tile/hashes" "$scratch/ddc_tile/hashes"; then
  echo "base-unchanged: tile, $tile_count stage hashes equal"
else
  echo "MISS  tile stage hashes differ from $reference"
  failed=$((failed + 1))
fi

# Top stages, with the reference's own tile views
views=$reference/ddc_tile/abstract
python3 flow/lagoon_ddc/restart.py --root "$PWD" --work "$scratch/lagoon_ddc" \
  --results "$scratch/lagoon_ddc/results" --logs "$scratch/lagoon_ddc/logs" \
  --view TILE_LEF="$views/ddc_tile.lef" --view TILE_LIB_SS="$views/ddc_tile_ss.lib" \
  --view TILE_LIB_FF="$views/ddc_tile_ff.lib" \
  --view TILE_GDS="$reference/ddc_tile/results/asap7/ddc_tile/eco/6_final.gds" > "$scratch/top_restart.log" 2>&1 \
  || { cat "$scratch/top_restart.log"; echo "base-unchanged: FAIL, restart.py stopped"; exit 1; }
top_count=$(ls "$reference/lagoon_ddc/hashes" | wc -l)
if diff -r "$reference/lagoon_ddc/hashes" "$scratch/lagoon_ddc/hashes"; then
  echo "base-unchanged: top, $top_count stage hashes equal"
else
  echo "MISS  top stage hashes differ from $reference"
  failed=$((failed + 1))
fi

# Checkout inputs of the ECO stages and their stamps
inputs=(rtl model tb tests/cases eco constraints/ddc_tile.sdc constraints/lagoon_ddc.sdc
        flow/ddc_tile/config.mk flow/lagoon_ddc/config.mk flow/ddc_tile/*.tcl flow/ddc_tile/*.sv flow/lagoon_ddc/*.tcl
        scripts/stamp.sh scripts/eco_diff.py signoff/ddc_tile*.toml signoff/lagoon_ddc*.toml designs)
changed=$(git diff --name-only "$release" -- "${inputs[@]}" | grep -v -E '_(1200|lp)(\.[a-z]+)?\.(toml|json)$|^tests/cases/[a-z_]+_bad/')
if [ -n "$changed" ]; then
  echo "MISS  changed since $release: $(echo $changed)"
  failed=$((failed + 1))
else
  echo "base-unchanged: no input of the ECO stages or of the 1.125 GHz sign-off changed since $release"
fi

[ "$failed" = 0 ] && echo "base-unchanged: PASS" || echo "base-unchanged: FAIL"
[ "$failed" = 0 ]
