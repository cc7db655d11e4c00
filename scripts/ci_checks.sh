#!/usr/bin/env bash
# Landing checks, one line each, then the count
set -uo pipefail
cd "$(dirname "$0")/.."

# With --check-cases FILE, only read a list of planted faults: every line that is not blank or a
# comment must hold four tab-separated fields, with a phase of tile, top, sim or layout.
# With --phase NAME, run only the planted faults of that phase.
if [ "${1:-}" = "--check-cases" ]; then
  bad=0
  n=0
  cases=0
  while IFS= read -r line; do
    n=$((n + 1))
    case "$line" in ''|'#'*) continue ;; esac
    IFS=$'\t' read -r phase name says args extra <<< "$line"
    case "$phase" in tile|top|sim|layout) ;; *) echo "line $n: unknown phase '$phase'"; bad=1; continue ;; esac
    if [ -z "$args" ] || [ -n "${extra:-}" ]; then
      echo "line $n: not four tab-separated fields"
      bad=1
      continue
    fi
    cases=$((cases + 1))
  done < "$2"
  echo "$cases cases in $2"
  [ "$cases" -gt 0 ] && [ "$bad" -eq 0 ] || { echo "FAIL cases: $2 does not parse"; exit 1; }
  exit 0
fi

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

# The planted faults of one phase, from tests/cases/planted_faults.tsv. A line that does not hold
# four fields, or a phase without cases, fails CI.
CASES=tests/cases/planted_faults.tsv
planted() {
  local phase="$1" count=0 line_no=0 case_phase name says args
  if [ ! -f "$CASES" ]; then
    failed=$((failed + 1)); failures+=("planted_$phase"); echo "FAIL planted_$phase: $CASES is missing"
    return
  fi
  while IFS= read -r line; do
    line_no=$((line_no + 1))
    case "$line" in ''|'#'*) continue ;; esac
    IFS=$'\t' read -r case_phase name says args extra <<< "$line"
    if [ -z "$args" ] || [ -n "${extra:-}" ]; then
      failed=$((failed + 1)); failures+=("cases_line_$line_no")
      echo "FAIL $CASES line $line_no: not four tab-separated fields"
      continue
    fi
    [ "$case_phase" = "$phase" ] || continue
    count=$((count + 1))
    # shellcheck disable=SC2086
    step_fails "$name" "$says" make $args THREADS="$THREADS"
  done < "$CASES"
  if [ "$count" -eq 0 ]; then
    failed=$((failed + 1)); failures+=("planted_$phase"); echo "FAIL planted_$phase: no cases in $CASES"
  fi
}

if [ "${1:-}" = "--phase" ]; then
  planted "$2"
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
  exit
fi

# The list of planted faults parses, and a copy with one field lost does not
step cases bash scripts/ci_checks.sh --check-cases "$CASES"
mkdir -p "$LOG_DIR/planted"
grep -v '^#' "$CASES" | head -1 | cut -f 1-3 > "$LOG_DIR/planted/cases.tsv"
step_fails cases_planted_field "FAIL cases" bash scripts/ci_checks.sh --check-cases "$LOG_DIR/planted/cases.tsv"

# Function: lock, design and bench of the released top; design, bench, coverage and mutants of the
# top after ECO 1, on the patched copy of its sources; and the tile with its own bench. The released
# top's coverage and mutants stand in its record, since its RTL and bench are locked.
step function signoff run signoff/txeq.toml --only lock,design,bench --out build/ci/function -j "$THREADS"
step eco_source make LEVEL=txeq_eco1 eco-source
step eco_function signoff run signoff/txeq_eco1.toml --only design,bench,coverage,mutants --out build/ci/eco_function -j "$THREADS"
step tile_function signoff run signoff/txeq_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function -j "$THREADS"

# Main partition through global placement, its equivalence with the RTL, early sign-off and own checks
step tile_place make LEVEL=txeq_tile THREADS="$THREADS" place
step tile_equivalence make LEVEL=txeq_tile THREADS="$THREADS" equivalence
step tile_early make LEVEL=txeq_tile THREADS="$THREADS" early
step tile_check make LEVEL=txeq_tile THREADS="$THREADS" check
step tile_constrained make LEVEL=txeq_tile THREADS="$THREADS" check-constrained
planted tile

# Top through global placement on the tile's views, and its early sign-off
step tile_views make LEVEL=txeq_tile THREADS="$THREADS" views
step top_place make LEVEL=txeq THREADS="$THREADS" place
step top_early make LEVEL=txeq THREADS="$THREADS" early
step top_check make LEVEL=txeq THREADS="$THREADS" check
planted top

# The 34 Gbps grade: lock and design of both levels, the tile through placement and to its views,
# and the top on them through placement, each level with its early sign-off and own checks
step g34_source make LEVEL=txeq_g34 eco-source
step g34_tile_function signoff run signoff/txeq_tile_g34.toml --only lock,design --out build/ci/g34_tile_function -j "$THREADS"
step g34_top_function signoff run signoff/txeq_g34.toml --only lock,design --out build/ci/g34_top_function -j "$THREADS"
step g34_tile_place make LEVEL=txeq_tile_g34 THREADS="$THREADS" place
step g34_tile_early make LEVEL=txeq_tile_g34 THREADS="$THREADS" early
step g34_tile_check make LEVEL=txeq_tile_g34 THREADS="$THREADS" check
step g34_tile_views make LEVEL=txeq_tile_g34 THREADS="$THREADS" views
step g34_top_place make LEVEL=txeq_g34 THREADS="$THREADS" place
step g34_top_early make LEVEL=txeq_g34 THREADS="$THREADS" early
step g34_top_check make LEVEL=txeq_g34 THREADS="$THREADS" check

# Scan shift through the tile's chains, and the four-state reset simulation of the RTL, released
# and patched
step tile_scan_sim make LEVEL=txeq_tile THREADS="$THREADS" scan-sim
step reset_sim make LEVEL=txeq THREADS="$THREADS" reset-sim
step eco_reset_sim make LEVEL=txeq_eco1 THREADS="$THREADS" reset-sim
planted sim

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
