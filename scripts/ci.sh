#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Accept only a partial sign-off verdict with nothing failed
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "$log.run"
}

# Start the function checks of both levels in the background
# Each holds four cores; the flow steps below take four more.
signoff_partial "$out/top_function" signoff/xte_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/top_function" &
top_function=$!
signoff_partial "$out/tile_function" signoff/xte_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/tile_function" &
tile_function=$!

# Check the model and the project's own check scripts
step model python3 -m pytest -q -p no:cacheprovider model
step check_scripts bash tests/scripts/run.sh
step outline_selftest make outline-selftest

# Take the tile through placement and prove it equal to the RTL
step flow make ci-flow
step early make ci-early
step floorplan make ci-checks

# Collect the function checks
wait_step() {
  local name=$1
  local pid=$2
  local start=$SECONDS
  echo "== $name: sign-off function checks"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "   pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines:"
    tail -n 25 "$out/$name.run" | sed 's/^/   | /'
  fi
}
wait_step top_function $top_function
wait_step tile_function $tile_function

# Report
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
