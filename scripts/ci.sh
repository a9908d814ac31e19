#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks: model, benches, flow, proofs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# Each step leaves its verdict in a file, so that steps in the background count too
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" | tee "$LOGS/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $LOGS/$name.log" | tee "$LOGS/$name.result"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# RTL and bench sign-off with coverage (from RTL freeze on), beside the flow
step function_slice signoff run signoff/mcp_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/function_slice &
step function_top signoff run signoff/mcp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/function_top &

# Reference model
step model python3 model/test_model.py

# The event counter's rules over every state, saturation included
step counter_proof make counter-proof

# The testbench at G = 2, 3 and 4, and the planted faults that it must catch
step groups_bench make groups-bench

# Slice to its routed views, then the top on them; each level's placed
# design is held to the floorplan targets and to the early sign-off checks
step slice_place make slice-place
step slice_check make slice-check
step slice_early make slice-early
step slice_route make slice-final slice-views
step top_place make top-place
step top_check make top-check
step top_early make top-early
step top_route make top-final

# Flat timing of the whole port; a miss listed in tests/misses/top_flat.txt
# passes here while its figure is no worse
step top_flat bash -c 'make top-flat || {
  grep -q "checks failed" build/mcp_top/flat/func.log build/mcp_top/flat/shift.log &&
  python3 scripts/listed_misses.py --list tests/misses/top_flat.txt \
    --reports build/mcp_top/flat/flat_func_summary.txt build/mcp_top/flat/flat_shift_summary.txt; }'

# The listed-miss gate itself, on listed figures made worse and better
step misses_gate make misses-gate

# Slack and router markers of the last stage, against the pending list
step slack python3 scripts/slack_gate.py mcp_slice mcp_top

# Last netlists against the RTL
step equiv make slice-equiv top-equiv

# Project checks on the placed netlists
step netchecks make netchecks

# Spare cells of both levels, and the check seen to fail on a planted fault
step spares make spares

wait

passed=$(grep -l '^pass' "$LOGS"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$LOGS"/*.result | wc -l)
grep -h '' "$LOGS"/*.result | sort -k2
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
