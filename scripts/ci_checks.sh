#!/usr/bin/env bash
# Landing checks, one line each, then the count
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$(date +%s)
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $LOG_DIR/$name.log:"
    tail -25 "$LOG_DIR/$name.log" | sed 's/^/  /'
  fi
}

# A check that must fail on its planted bad input, saying why
step_fails() {
  local name="$1"
  local says="$2"
  shift 2
  local start=$(date +%s)
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: the check passed on a bad input"
  elif grep -q "$says" "$LOG_DIR/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name (fails on its bad input, $(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: failed without saying '$says', last lines of $LOG_DIR/$name.log:"
    tail -25 "$LOG_DIR/$name.log" | sed 's/^/  /'
  fi
}

# Function: lock, design, bench, coverage and mutants of the top, and of the tile with its own bench
step function signoff run signoff/txeq.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j "$THREADS"
step tile_function signoff run signoff/txeq_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function -j "$THREADS"

# Main partition through global placement, its equivalence with the RTL, early sign-off and own checks
step tile_place make LEVEL=txeq_tile THREADS="$THREADS" place
step tile_equivalence make LEVEL=txeq_tile THREADS="$THREADS" equivalence
step tile_early make LEVEL=txeq_tile THREADS="$THREADS" early
step tile_check make LEVEL=txeq_tile THREADS="$THREADS" check
step tile_constrained make LEVEL=txeq_tile THREADS="$THREADS" check-constrained
step_fails tile_check_planted_move "FAIL lane_columns" make LEVEL=txeq_tile THREADS="$THREADS" check-bad
step_fails tile_check_planted_vt "FAIL slvt_share" make LEVEL=txeq_tile THREADS="$THREADS" check-bad-vt
step_fails tile_check_planted_area "FAIL utilization" make LEVEL=txeq_tile THREADS="$THREADS" check-bad-area
step_fails tile_check_planted_chain "FAIL scan_chains" make LEVEL=txeq_tile THREADS="$THREADS" check-bad-chain
step_fails tile_constrained_planted_gap "constraints leave endpoints untimed" make LEVEL=txeq_tile THREADS="$THREADS" check-constrained-bad

# Top through global placement on the tile's views, and its early sign-off
step tile_views make LEVEL=txeq_tile THREADS="$THREADS" views
step top_place make LEVEL=txeq THREADS="$THREADS" place
step top_early make LEVEL=txeq THREADS="$THREADS" early
step top_check make LEVEL=txeq THREADS="$THREADS" check
step_fails top_check_planted_notch "FAIL notch" make LEVEL=txeq THREADS="$THREADS" check-bad
step_fails top_check_planted_vt "FAIL slvt_share" make LEVEL=txeq THREADS="$THREADS" check-bad-vt
step_fails top_check_planted_area "FAIL utilization" make LEVEL=txeq THREADS="$THREADS" check-bad-area
step_fails top_check_planted_chain "FAIL scan_chains" make LEVEL=txeq THREADS="$THREADS" check-bad-chain

# Scan shift through the tile's chains, and the four-state reset simulation of the RTL
step tile_scan_sim make LEVEL=txeq_tile THREADS="$THREADS" scan-sim
step_fails tile_scan_sim_planted_break "failed" make LEVEL=txeq_tile THREADS="$THREADS" scan-sim-bad
step reset_sim make LEVEL=txeq THREADS="$THREADS" reset-sim
step_fails reset_sim_planted_fault "failed" make LEVEL=txeq THREADS="$THREADS" reset-sim-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
