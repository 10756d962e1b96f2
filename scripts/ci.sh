#!/usr/bin/env bash
# ==============================================================================
# ci.sh : sign-off checks and placed flow on every landing
# ==============================================================================

set -u -o pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

# Yosys's abc can hang on a dumb terminal.
if [[ "${TERM:-dumb}" == dumb ]]; then
  export TERM=xterm
fi

CORES=4
LOGS=build/ci
mkdir -p "$LOGS"

# The tile is tested where it stands, so its mutants are drawn at the engine.
TILE_CHECKS=lock,design,bench
ENGINE_CHECKS=lock,design,bench,coverage,mutants

passed=0
failed=0
failures=()

# name, command: the step's output goes to its log, and its tail on failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    grep -E '^SIGNOFF |^check_floorplan:|^self-test:|^base_exponent_mutant' "$LOGS/$name.log"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$LOGS/$name.log"
    echo "FAIL  $name ($((SECONDS - start)) s)"
  fi
}

# ------------------------------------------------------------------------------
# Floorplan check on its own bad input
# ------------------------------------------------------------------------------
step floorplan_self_test openroad -python -no_splash scripts/check_floorplan.py --self-test

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------
step tile_function signoff run signoff/gemm_tile.toml -j "$CORES" --only "$TILE_CHECKS" --out build/signoff/ci_gemm_tile
step engine_function signoff run signoff/gemm_engine.toml -j "$CORES" --only "$ENGINE_CHECKS" --out build/signoff/ci_gemm_engine

# ------------------------------------------------------------------------------
# Flow through global placement of the tile, engine synthesis
# ------------------------------------------------------------------------------
step flow make ci-flow NUM_CORES="$CORES"

# ------------------------------------------------------------------------------
# Constraints, taps and floorplan of what the flow built
# ------------------------------------------------------------------------------
step tile_early signoff run signoff/gemm_tile.toml -j "$CORES" --early build/gemm_tile/results/3_3_place_gp.odb \
  --out build/signoff/ci_gemm_tile.early
step engine_early signoff run signoff/gemm_engine.toml -j "$CORES" --early build/gemm_engine/results/1_2_yosys.v \
  --out build/signoff/ci_gemm_engine.early
step tile_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_tile \
  --config flow/gemm_tile/config.mk --odb build/gemm_tile/results/3_3_place_gp.odb
step engine_settings openroad -python -no_splash scripts/check_floorplan.py gemm_engine \
  --config flow/gemm_engine/config.mk

# ------------------------------------------------------------------------------
# Own checks on their bad inputs, scan chains and reset of the placed tile
# ------------------------------------------------------------------------------
step channels_self_test python3 scripts/channels.py --self-test
step vt_share_self_test python3 scripts/vt_share.py --self-test
step ir_budget_self_test python3 scripts/ir_budget.py --self-test
step flat_timing_self_test python3 scripts/flat_timing.py --self-test
step base_exponent_proof python3 formal/base_exponent_mutant.py
step base_exponent_proof_self_test python3 formal/base_exponent_mutant.py --self-test
step product_valid_proof python3 formal/product_valid_mutant.py
step product_valid_proof_self_test python3 formal/product_valid_mutant.py --self-test
step tile_scan_flush python3 scripts/scan_flush.py tile --odb build/gemm_tile/results/3_3_place_gp.odb
step scan_flush_self_test python3 scripts/scan_flush.py tile --odb build/gemm_tile/results/3_3_place_gp.odb --self-test
step tile_reset_xcheck python3 scripts/reset_xcheck.py tile --odb build/gemm_tile/results/3_3_place_gp.odb
step reset_xcheck_self_test python3 scripts/reset_xcheck.py tile --odb build/gemm_tile/results/3_3_place_gp.odb --self-test

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
