#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off runs and project checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
SUMMARY=$LOGS/summary.txt
rm -rf "$LOGS"
mkdir -p "$LOGS"

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit, with uncommitted changes"
fi
started=$(date -u '+%Y-%m-%d %H:%M UTC')

# Each step leaves its verdict in a file, so that steps in the background count too
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" > "$LOGS/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), log $LOGS/$name.log" > "$LOGS/$name.result"
  fi
  cat "$LOGS/$name.result"
}

# A step whose inputs were not built fails without running
not_run() {
  echo "FAIL  $1 (not run: $2)" | tee "$LOGS/$1.result"
}

passed() {
  grep -q '^pass' "$LOGS/$1.result"
}

# The sign-off command's verdict line of a run
verdict() {
  local line
  line=$(grep -h '^SIGNOFF ' "$LOGS/$1.log" 2>/dev/null | tail -n 1)
  echo "${line:-no verdict}"
}

# ============================================================================
# The testbench at each bank-group count, from RTL, with its planted faults
# ============================================================================
step groups_bench make groups-bench

# ============================================================================
# Layouts of both levels, ECO stages included
# ============================================================================
step build make slice-final slice-views top-final

# ============================================================================
# Sign-off, the slice first, since the top's run reads the slice's
# ============================================================================
if passed build; then
  step signoff_slice signoff run signoff/mcp_slice.toml --record --out build/signoff/mcp_slice
  step signoff_top signoff run signoff/mcp_top.toml --record --out build/signoff/mcp_top &
  top_run=$!

  # Project checks beside the top's run
  step netchecks make netchecks
  step spares make spares
  step floorplan make slice-check top-check
  step flat_timing make top-flat
  step port_clock make top-port-clock
  step bist_netlist make bist-netlist
  step views make views
  wait $top_run

  # The top's own drop check reads the power of both levels' runs
  if [ -f build/signoff/mcp_top/power/instances.tsv ]; then
    step top_ir make top-ir-upper
  else
    not_run top_ir "the top's sign-off run wrote no power report"
  fi
else
  for name in signoff_slice signoff_top netchecks spares floorplan flat_timing port_clock bist_netlist views top_ir; do
    not_run $name "the build failed"
  done
fi

# ============================================================================
# Summary
# ============================================================================
{
  echo "make signoff at $commit"
  echo "started $started, ended $(date -u '+%Y-%m-%d %H:%M UTC'), $(nproc) cores"
  echo
  for name in groups_bench build signoff_slice signoff_top netchecks spares floorplan flat_timing port_clock bist_netlist views top_ir; do
    cat "$LOGS/$name.result"
  done
  echo
  echo "slice: $(verdict signoff_slice)"
  echo "top:   $(verdict signoff_top)"
} > "$SUMMARY"
cat "$SUMMARY"

! grep -q '^FAIL' "$SUMMARY"
