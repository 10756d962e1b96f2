#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : sign-off of both levels and the own checks, next work
# ==============================================================================

set -u -o pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

if [[ "${TERM:-dumb}" == dumb ]]; then
  export TERM=xterm
fi

CORES=${NUM_CORES:-8}
# Threads of the tile's sign-off run, which runs beside the engine's layout
SIDE_CORES=${SIDE_CORES:-6}
OUT=build/signoff
# A run records the figures it read even when it fails, so a level records
# only after its layout step has passed.
record_flag() {
  if [[ "${RECORD:-0}" == 1 && "$(cat "$LOGS/$1.status" 2>/dev/null)" == pass ]]; then
    echo --record
  fi
}
LOGS=$OUT/logs
mkdir -p "$LOGS"
NEXT=$OUT/next_work.txt
: > "$NEXT"

# Steps in the order of the list of next work
STEPS=(tile_layout engine_layout tile_signoff engine_signoff tile_floorplan
  engine_floorplan channels vt_share ir_budget tile_scan_flush engine_scan_flush
  tile_reset_xcheck engine_reset_xcheck acceptance flat_timing)
for name in "${STEPS[@]}"; do
  rm -f "$LOGS/$name.status" "$LOGS/$name.next"
done

# name, command: the output goes to a log of its own, the result to a status
# file; a failure writes the step's failing lines for the list of next work.
# Steps run side by side in groups, so each keeps its own files.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo pass > "$LOGS/$name.status"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo fail > "$LOGS/$name.status"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    {
      echo "== $name ($LOGS/$name.log)"
      grep -E '^(FAIL|OPEN|SIGNOFF|fail|ERROR|Error)|^ +fail ' "$LOGS/$name.log" | head -n 60 || tail -n 20 "$LOGS/$name.log"
      echo
    } > "$LOGS/$name.next"
  fi
}

TILE_FINAL=build/gemm_tile/results/6_final.odb
ENGINE_FINAL=build/gemm_engine/results/6_final.odb

# ------------------------------------------------------------------------------
# Tile layout, then the tile's sign-off beside the engine's layout
# ------------------------------------------------------------------------------
# The engine is built in a call of its own, so that its stamps read the tile
# views that the first call wrote.
step tile_layout make tile NUM_CORES="$CORES"

# The tile's sign-off and own checks read only the tile's results.
tile_checks() {
  step tile_signoff signoff run signoff/gemm_tile.toml -j "$SIDE_CORES" --out "$OUT/gemm_tile" $(record_flag tile_layout)
  # The floorplan check reads the placed tile, before the tree and repair add
  # their cells.
  step tile_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_tile \
    --config flow/gemm_tile/config.mk --odb build/gemm_tile/results/3_3_place_gp.odb
  step tile_scan_flush python3 scripts/scan_flush.py tile --odb "$TILE_FINAL"
  step tile_reset_xcheck python3 scripts/reset_xcheck.py tile --odb "$TILE_FINAL"
}
tile_checks &
tile_pid=$!

# ------------------------------------------------------------------------------
# Engine layout, then its sign-off beside the engine's own checks
# ------------------------------------------------------------------------------
step engine_layout make engine NUM_CORES="$CORES"

engine_checks() {
  step engine_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_engine \
    --config flow/gemm_engine/config.mk
  step channels python3 scripts/channels.py
  step vt_share python3 scripts/vt_share.py
  step engine_scan_flush python3 scripts/scan_flush.py engine --odb "$ENGINE_FINAL" \
    --tile-netlist build/gemm_tile/results/6_final.v
  step engine_reset_xcheck python3 scripts/reset_xcheck.py engine --odb "$ENGINE_FINAL" \
    --tile-netlist build/gemm_tile/results/6_final.v
  step acceptance make acceptance
}
engine_checks &
engine_pid=$!

# The engine's check of its levels reads the tile's sign-off report, so the
# engine's sign-off waits for the tile's. In R43 the engine's layout was up
# to date, both sign-offs started together, and the engine's levels check
# found no tile run that had judged the tile's GDS.
wait "$tile_pid"

step engine_signoff signoff run signoff/gemm_engine.toml -j "$CORES" --out "$OUT/gemm_engine" $(record_flag engine_layout)

wait "$engine_pid"

# ------------------------------------------------------------------------------
# Checks that read both levels' sign-off runs
# ------------------------------------------------------------------------------
step ir_budget python3 scripts/ir_budget.py
step flat_timing python3 scripts/flat_timing.py gemm_engine --jobs 4

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# A step without a status file did not run, which counts as a failure.
passed=0
failed=0
for name in "${STEPS[@]}"; do
  if [[ "$(cat "$LOGS/$name.status" 2>/dev/null)" == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    if [[ -f "$LOGS/$name.next" ]]; then
      cat "$LOGS/$name.next" >> "$NEXT"
    else
      printf '== %s\nthe step left no result\n\n' "$name" >> "$NEXT"
    fi
  fi
done

echo "signoff: $passed passed, $failed failed; next work in $NEXT"
[[ $failed -eq 0 ]]
