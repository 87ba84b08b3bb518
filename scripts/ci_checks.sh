#!/bin/bash
# Integration checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Check the model
step model python3 model/test_model.py

# Judge sources, benches and mutants of each level
step tile-function signoff run signoff/sca_tile.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff-ci/sca_tile
step top-function signoff run signoff/sca_top.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff-ci/sca_top

# Judge the 1,200 MHz grade's configurations, sources and benches at its period
step tile-1200-function signoff run signoff/sca_tile_1200.toml -j "$jobs" --only lock,design,bench --out build/signoff-ci/sca_tile_1200
step top-1200-function signoff run signoff/sca_top_1200.toml -j "$jobs" --only lock,design,bench --out build/signoff-ci/sca_top_1200

# Look for unknown control outputs after reset
step xcheck make xcheck

# Take the tile through placement, prove it and hold it to its targets
step tile-place make tile-place
step tile-eqcheck make tile-eqcheck
step tile-check make tile-check

# Place the top on the tile's views and hold it to its targets
step top-place make top-place
step top-check make top-check

# Flush every scan chain of both placed levels
step scan-shift make scan-shift

# Judge constraints and taps early at each level, the top on all the tile's views
step tile-views make tile-views
step tile-early signoff run signoff/sca_tile.toml -j "$jobs" --early build/sca_tile/3_place.def --out build/signoff-ci/sca_tile.early
step top-early signoff run signoff/sca_top.toml -j "$jobs" --early build/sca_top/3_place.def --out build/signoff-ci/sca_top.early

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
