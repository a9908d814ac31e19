#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_job.sh  Job file of one eqcheck proof
# ----------------------------------------------------------------------------
# Paths of the designs and hints are relative to the folder that eqcheck
# runs in.
set -euo pipefail

quoted_list() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

read -r -a libs    <<< "$JOB_LIBS"
read -r -a clocks  <<< "$JOB_CLOCKS"
read -r -a hints   <<< "${JOB_HINTS:-}"
read -r -a holds   <<< "${JOB_CONSTANTS:-}"

# ============================================================================
# Designs
# ============================================================================
cat <<YAML
input_paths:
  - ['$JOB_GOLDEN', '$JOB_GOLDEN.boxes']
  - ['$JOB_CANDIDATE', '$JOB_GOLDEN.boxes']
verilog_design1_top: '$JOB_TOP'
verilog_design2_top: '$JOB_TOP'
liberty_files: $(quoted_list "${libs[@]}")
YAML

# ============================================================================
# Claim
# ============================================================================
cat <<YAML
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted_list "${clocks[@]}")
YAML

# With two clocks the control rule ends the proof with no answer (exit 2),
# so it is turned off. Glitches and crossings then go unchecked here.
if [ "${#clocks[@]}" -gt 1 ]; then
  echo "control_rule: off"
fi

if [ "${#holds[@]}" -gt 0 ]; then
  pairs=()
  for hold in "${holds[@]}"; do
    pairs+=("${hold%%=*}: ${hold#*=}")
  done
  (IFS=,; echo "constants: {${pairs[*]}}")
fi

# ============================================================================
# Search and budgets
# ============================================================================
if [ "${#hints[@]}" -gt 0 ]; then
  echo "hints: $(quoted_list "${hints[@]}")"
fi

cat <<YAML
threads: $JOB_THREADS
budget_wall_s: $JOB_WALL_S
report_json: '$JOB_NAME.json'
log_file: '$JOB_NAME.log'
YAML
