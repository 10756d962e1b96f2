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
OUT=build/signoff
LOGS=$OUT/logs
mkdir -p "$LOGS"
NEXT=$OUT/next_work.txt
: > "$NEXT"

passed=0
failed=0

# name, command: the output goes to a log of its own; a failure adds the
# step's failing lines to the list of next work
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    {
      echo "== $name ($LOGS/$name.log)"
      grep -E '^(FAIL|OPEN|SIGNOFF|fail|ERROR|Error)|^ +fail ' "$LOGS/$name.log" | head -n 60 || tail -n 20 "$LOGS/$name.log"
      echo
    } >> "$NEXT"
  fi
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The engine is built in a call of its own, so that its stamps read the tile
# views that the first call wrote.
step tile_layout make tile NUM_CORES="$CORES"
step engine_layout make engine NUM_CORES="$CORES"

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------
step tile_signoff signoff run signoff/gemm_tile.toml -j "$CORES" --out "$OUT/gemm_tile"
step engine_signoff signoff run signoff/gemm_engine.toml -j "$CORES" --out "$OUT/gemm_engine"

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
TILE_FINAL=build/gemm_tile/results/6_final.odb
ENGINE_FINAL=build/gemm_engine/results/6_final.odb

# The floorplan check reads the placed tile, before the tree and repair add
# their cells, and the engine's settings.
step tile_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_tile \
  --config flow/gemm_tile/config.mk --odb build/gemm_tile/results/3_3_place_gp.odb
step engine_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_engine \
  --config flow/gemm_engine/config.mk
step channels python3 scripts/channels.py
step vt_share python3 scripts/vt_share.py
step ir_budget python3 scripts/ir_budget.py
step tile_scan_flush python3 scripts/scan_flush.py tile --odb "$TILE_FINAL"
step engine_scan_flush python3 scripts/scan_flush.py engine --odb "$ENGINE_FINAL" --tile-netlist build/gemm_tile/results/6_final.v
step tile_reset_xcheck python3 scripts/reset_xcheck.py tile --odb "$TILE_FINAL"
step engine_reset_xcheck python3 scripts/reset_xcheck.py engine --odb "$ENGINE_FINAL" --tile-netlist build/gemm_tile/results/6_final.v
step flat_timing python3 scripts/flat_timing.py gemm_engine --jobs 4

echo "signoff: $passed passed, $failed failed; next work in $NEXT"
[[ $failed -eq 0 ]]
