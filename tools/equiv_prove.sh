#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv_prove.sh  eqcheck proof of a level's netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

level=$1
shift

# --fault CELL NEW_CELL
fault=()
if [ "$1" = "--fault" ]; then
  fault=("$2" "$3")
  shift 3
fi

# Take the real path, because eqcheck refuses one through a symbolic link.
level_dir=$(realpath "$EQUIV_BUILD/$level")
work=$level_dir/equiv
mkdir -p "$work/in"

# ============================================================================
# Netlist
# ============================================================================
source_file=
for name in "$@"; do
  if [ -f "$level_dir/$name" ]; then
    source_file=$level_dir/$name
    break
  fi
done
if [ -z "$source_file" ]; then
  echo "equiv $level: none of $* in $level_dir" >&2
  exit 1
fi
stage=$(basename "${source_file%.*}")

# A layout database is written out with and without its scan outputs. The
# copy without them is proved with scan_en held at 0, because the RTL ties
# the scan outputs to zero and the chains are stitched in layout.
case $source_file in
  *.odb)
    NETLIST_DB=$source_file NETLIST_OUT=$work/in/$stage.v \
    NETLIST_FUNCTIONAL_OUT=$work/in/${stage}_functional.v NETLIST_SCAN_OUT=scan_out \
      $EQUIV_LAYOUT_SESSION flow/scripts/write_netlist.tcl > "$work/$stage.write.log" 2>&1
    candidate=in/${stage}_functional.v
    golden=in/ref_functional.v
    constants=scan_en=0
    ;;
  *.v)
    cp "$source_file" "$work/in/$stage.v"
    candidate=in/$stage.v
    golden=in/ref.v
    constants=
    ;;
  *)
    echo "equiv $level: no netlist can be taken from $source_file" >&2
    exit 1
    ;;
esac

# ============================================================================
# Planted fault
# ============================================================================
job=$stage
if [ ${#fault[@]} -gt 0 ]; then
  job=${stage}_fault
  mkdir -p "$work/fault"
  sed "0,/ ${fault[0]} /s// ${fault[1]} /" "$work/$candidate" > "$work/fault/$stage.v"
  if cmp -s "$work/$candidate" "$work/fault/$stage.v"; then
    echo "equiv $level: no ${fault[0]} in $candidate" >&2
    exit 1
  fi
  diff "$work/$candidate" "$work/fault/$stage.v" > "$work/fault/$stage.diff" || true
  candidate=fault/$stage.v
fi

# ============================================================================
# Proof
# ============================================================================
JOB_TOP=$level JOB_GOLDEN=$golden JOB_CANDIDATE=$candidate JOB_LIBS=$EQUIV_LIBS \
JOB_CLOCKS=$EQUIV_CLOCKS JOB_CONSTANTS=$constants JOB_HINTS=$EQUIV_HINTS \
JOB_THREADS=$EQUIV_THREADS JOB_WALL_S=$EQUIV_WALL_S JOB_NAME=$job \
  "$(dirname "$0")/equiv_job.sh" > "$work/$job.yaml"

cd "$work"
start=$SECONDS
status=0
eqcheck --config "$job.yaml" > "$job.out" 2>&1 || status=$?
seconds=$((SECONDS - start))

verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' "$job.out" | tail -n 1)
printf '%-10s %-11s %-6s %-18s exit %d  %4d s\n' "$level" "$(basename "$source_file")" \
  "${fault:+fault}" "${verdict:-none}" "$status" "$seconds" | tee "$job.result"
grep -h 'Verdict:' "$job.out" | sed 's/^.*\[eqcheck\] //' || true

# Only exit 0 is a proof. With a planted fault only exit 1 shows that the
# check sees it; a pass or no answer fails.
if [ ${#fault[@]} -gt 0 ]; then
  [ "$status" -eq 1 ]
else
  exit "$status"
fi
