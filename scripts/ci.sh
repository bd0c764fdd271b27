#!/usr/bin/env bash
# ===========================================================================
# ci.sh : the checks that run on every landing
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
rm -f "$logs"/*.rc

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$logs/$name.log" 2>&1
  local rc=$?
  echo "$rc" >"$logs/$name.rc"
  echo "step $name: exit $rc after $((SECONDS - start)) s"
}

# Model and cases
run_step model_tests python3 -m pytest -q model
run_step cases_current make -s cases-check

# Function sign-off of both levels, beside the flow
function_checks=lock,design,bench,coverage,mutants
{
  run_step function_top signoff run signoff/lagoon_ddc.toml --only "$function_checks" -j 4 --out build/ci/function_top
  run_step function_tile signoff run signoff/ddc_tile.toml --only "$function_checks" -j 4 --out build/ci/function_tile
} &
function_pid=$!

# The REC_HIGH ECO's patched sources, model and bench
{
  run_step rec_high_source make -s rec-high-source
  run_step rec_high_model python3 -m pytest -q build/rec_high/src/model
  run_step function_rec_high signoff run signoff/lagoon_ddc_rec_high.toml --only lock,design,bench -j 2 \
    --out build/ci/function_rec_high
} &
eco_pid=$!

# The REC_STALL ECO's patched sources, model, bench and hand mutants
{
  run_step rec_stall_source make -s rec-stall-source
  run_step rec_stall_model python3 -m pytest -q build/rec_stall/src/model
  run_step function_rec_stall signoff run signoff/lagoon_ddc_rec_stall.toml --only lock,design,bench -j 2 \
    --out build/ci/function_rec_stall
  run_step rec_stall_mutants make -s rec-stall-mutants STALL_MUTANT_CORES=2
} &
stall_pid=$!

# The 1.2 GHz grade: generated inputs, the patched copy, its bench
run_step grade_files make -s grade-files-check
run_step grade_source make -s grade-source
{
  run_step function_tile_1200 signoff run signoff/ddc_tile_1200.toml --only lock,design,bench -j 2 \
    --out build/ci/function_tile_1200
  run_step function_top_1200 signoff run signoff/lagoon_ddc_1200.toml --only lock,design,bench -j 2 \
    --out build/ci/function_top_1200
} &
grade_pid=$!

# The power and area recovery: generated inputs, the patched copy, its bench
run_step lp_files make -s GRADE=lp grade-files-check
run_step lp_source make -s GRADE=lp grade-source
{
  run_step function_tile_lp signoff run signoff/ddc_tile_lp.toml --only lock,design,bench -j 2 \
    --out build/ci/function_tile_lp
  run_step function_top_lp signoff run signoff/lagoon_ddc_lp.toml --only lock,design,bench -j 2 \
    --out build/ci/function_top_lp
  run_step lp_mutants make -s GRADE=lp lp-mutants LP_MUTANT_CORES=2
} &
lp_pid=$!

# Tile through global placement, its constraints, then the top's
run_step tile_flow make -s tile-ci
run_step tile_early make -s tile-early
run_step tile_views make -s tile-abstract-ci
run_step top_early make -s top-ci

# The grade's tile through global placement at 833 ps, and its constraints
run_step tile_flow_1200 make -s grade-tile-ci
run_step tile_early_1200 make -s grade-tile-early
wait "$function_pid" "$eco_pid" "$stall_pid" "$grade_pid" "$lp_pid"

# Summary
passed=0
failed=0
for rc in "$logs"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $name failed, last lines of its log:"
    tail -n 30 "$logs/$name.log"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
