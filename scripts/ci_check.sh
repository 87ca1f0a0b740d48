#!/usr/bin/env bash
# ============================================================================
# ci_check.sh : checks run on every landing
# ============================================================================
# Each step runs to the end even when an earlier one failed, and the script
# closes with one line of counts. A step that cannot run counts as failed.

set -u

cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

TILE_RESULTS=build/orfs/results/asap7/cfr_tile/base
TOP_RESULTS=build/orfs/results/asap7/cfr_top/base

# Model
step model python3 -m pytest -q model/test_model.py

# The project's own checks, each on good and bad inputs. The utilization
# tests read a placed top, which CI does not build, so they are left out here
# and run with make check-tests beside a full build.
step checks_tests python3 -m pytest -q tests/checks --ignore=tests/checks/test_utilization.py

# Benches, coverage and mutants, beside the tile flow
step signoff_tile_function signoff run signoff/cfr_tile.toml -j 2 \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_function &
tile_function=$!
step signoff_top_function signoff run signoff/cfr_top.toml -j 3 \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function &
top_function=$!

# Tile through global placement, with its constraint gate and floorplan check
step tile_place make tile-place NUM_CORES=8

# Scan shift through both chains of the placed tile, and the top's RTL from
# an all-unknown start in a four-state simulator
step tile_shift make tile-shift
step reset_x make reset-x

step tile_early signoff run signoff/cfr_tile.toml --early "$TILE_RESULTS/3_place.odb" \
  --out build/signoff/ci_tile_early

# Top synthesis on the tile's views, and its constraints
step tile_abstract make tile-abstract ABSTRACT_SOURCE=3_place NUM_CORES=8
step top_synth make top-synth NUM_CORES=8
step top_early signoff run signoff/cfr_top.toml --early "$TOP_RESULTS/1_2_yosys.v" \
  --out build/signoff/ci_top_early

wait $tile_function
wait $top_function

# A step inside a background job counts in that job's shell only, so its
# verdict is read back from its log.
for name in signoff_tile_function signoff_top_function; do
  if grep -q "^SIGNOFF PARTIAL" "$LOGS/$name.log" && ! grep -q "^FAIL " "$LOGS/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
