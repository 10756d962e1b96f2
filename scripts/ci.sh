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

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.times "$LOGS/steps.txt"
touch "$LOGS/steps.txt"

# ------------------------------------------------------------------------------
# Thread budget
# ------------------------------------------------------------------------------
# Three lanes run side by side: the engine function, the flow with the checks
# of what it built, and the other checks. They share the cores 9:4:2, which is
# 9, 4 and 2 on the 15-core CI machine (CI_CORES sets another total). The
# sign-off command holds four cores for each Verilator bench that it builds,
# and the engine function builds three, so it needs 9 to build them at once.
CORES=${CI_CORES:-$(nproc)}
FLOW_CORES=$((CORES * 4 / 15 > 1 ? CORES * 4 / 15 : 1))
CHECK_CORES=$((CORES * 2 / 15 > 1 ? CORES * 2 / 15 : 1))
ENGINE_CORES=$((CORES - FLOW_CORES - CHECK_CORES > 1 ? CORES - FLOW_CORES - CHECK_CORES : 1))
echo "cores: $CORES (engine function $ENGINE_CORES, flow $FLOW_CORES, other checks $CHECK_CORES)"

# The tile is tested where it stands, so its mutants are drawn at the engine.
TILE_CHECKS=lock,design,bench
ENGINE_CHECKS=lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# name, command: the step's output goes to its log. Its report (the summary
# lines, or the log's tail on failure) is printed whole when it ends, and a
# line with its result, wall time and processor time goes to steps.txt.
step() {
  local name=$1
  shift
  local start=$SECONDS
  ( "$@" > "$LOGS/$name.log" 2>&1; code=$?; times > "$LOGS/$name.times"; exit $code )
  local code=$?
  local wall=$((SECONDS - start))
  local cpu
  cpu=$(awk 'NR == 2 { split($1, user, "m"); split($2, kernel, "m");
                       printf "%.0f", user[1] * 60 + user[2] + kernel[1] * 60 + kernel[2] }' "$LOGS/$name.times" 2> /dev/null)
  local verdict=PASS
  ((code == 0)) || verdict=FAIL
  {
    flock 9
    echo "--- $name: $*"
    if ((code == 0)); then
      grep -E '^SIGNOFF |^check_floorplan:|^self-test:|^base_exponent_mutant|^product_valid_mutant|^scan_flush:|^reset_xcheck:' "$LOGS/$name.log"
    else
      tail -n 30 "$LOGS/$name.log"
    fi
    echo "$verdict  $name ($wall s, cpu ${cpu:-?} s)"
    echo "$name $verdict $wall ${cpu:--}" >> "$LOGS/steps.txt"
  } 9> "$LOGS/.print.lock"
}

# Waits until a step of another lane has ended, or that lane has stopped.
after() {
  local name=$1 lane=$2
  until grep -q "^$name " "$LOGS/steps.txt" || ! kill -0 "$lane" 2> /dev/null; do
    sleep 5
  done
}

# ------------------------------------------------------------------------------
# Engine function
# ------------------------------------------------------------------------------
engine_lane() {
  step engine_function signoff run signoff/gemm_engine.toml -j "$ENGINE_CORES" --only "$ENGINE_CHECKS" \
    --out build/signoff/ci_gemm_engine
}

# ------------------------------------------------------------------------------
# Flow through global placement of the tile, engine synthesis
# ------------------------------------------------------------------------------
# The tile's placement and the engine's synthesis are independent goals of
# ci-flow, so make runs them together when the lane has two cores or more.
flow_lane() {
  step flow make -j "$((FLOW_CORES > 1 ? 2 : 1))" --output-sync=target ci-flow NUM_CORES="$FLOW_CORES"

  # Constraints, taps and floorplan of the placed tile
  step tile_early signoff run signoff/gemm_tile.toml -j "$FLOW_CORES" --early build/gemm_tile/results/3_3_place_gp.odb \
    --out build/signoff/ci_gemm_tile.early
  step tile_floorplan openroad -python -no_splash scripts/check_floorplan.py gemm_tile \
    --config flow/gemm_tile/config.mk --odb build/gemm_tile/results/3_3_place_gp.odb

  # Reset and scan chains of the placed tile. The first step writes the
  # netlist of the database, and the others reuse it.
  step tile_reset_xcheck python3 scripts/reset_xcheck.py tile --odb build/gemm_tile/results/3_3_place_gp.odb
  step reset_xcheck_self_test python3 scripts/reset_xcheck.py tile --odb build/gemm_tile/results/3_3_place_gp.odb --self-test
  step tile_scan_flush python3 scripts/scan_flush.py tile --odb build/gemm_tile/results/3_3_place_gp.odb
  step scan_flush_self_test python3 scripts/scan_flush.py tile --odb build/gemm_tile/results/3_3_place_gp.odb --self-test
}

# ------------------------------------------------------------------------------
# Tile function, own checks on their bad inputs
# ------------------------------------------------------------------------------
check_lane() {
  local flow=$1

  step tile_function signoff run signoff/gemm_tile.toml -j "$CHECK_CORES" --only "$TILE_CHECKS" \
    --out build/signoff/ci_gemm_tile
  step floorplan_self_test openroad -python -no_splash scripts/check_floorplan.py --self-test
  step engine_settings openroad -python -no_splash scripts/check_floorplan.py gemm_engine \
    --config flow/gemm_engine/config.mk
  step ir_budget_self_test python3 scripts/ir_budget.py --self-test
  step flat_timing_self_test python3 scripts/flat_timing.py --self-test
  step handoff_self_test python3 scripts/handoff.py --self-test

  # Each proof and its self-test share files under build/formal, so they run
  # one after the other.
  step base_exponent_proof python3 formal/base_exponent_mutant.py
  step base_exponent_proof_self_test python3 formal/base_exponent_mutant.py --self-test
  step product_valid_proof python3 formal/product_valid_mutant.py
  step product_valid_proof_self_test python3 formal/product_valid_mutant.py --self-test

  # These read what the flow built: the engine's netlist, and the tile's
  # database for the self-tests of the macro channels and the Vt share.
  after flow "$flow"
  step engine_early signoff run signoff/gemm_engine.toml -j "$CHECK_CORES" --early build/gemm_engine/results/1_2_yosys.v \
    --out build/signoff/ci_gemm_engine.early
  step channels_self_test python3 scripts/channels.py --self-test
  step vt_share_self_test python3 scripts/vt_share.py --self-test
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
engine_lane &
engine=$!
flow_lane &
flow=$!
check_lane "$flow" &
checks=$!

stopped=()
for lane in engine flow checks; do
  wait "${!lane}" || stopped+=("$lane")
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
echo
echo "step                            result    wall s    cpu s"
awk '{ printf "%-30s  %-6s  %8s  %7s\n", $1, $2, $3, $4 }' "$LOGS/steps.txt"
passed=$(grep -c ' PASS ' "$LOGS/steps.txt")
failed=$(grep -c ' FAIL ' "$LOGS/steps.txt")
failures=($(awk '$2 == "FAIL" { print $1 }' "$LOGS/steps.txt"))

# A lane that stopped short left steps unrun, and each such lane counts as a
# failure.
if ((${#stopped[@]})); then
  echo "lanes stopped before their end: ${stopped[*]}"
  failed=$((failed + ${#stopped[@]}))
  failures+=("${stopped[@]/%/ lane}")
fi
# Every step of the three lanes leaves a line, so a missing line is a step
# that never ran.
expected=21
recorded=$((passed + $(grep -c ' FAIL ' "$LOGS/steps.txt")))
if ((recorded < expected)); then
  echo "steps without a result: $((expected - recorded)) of $expected"
  failed=$((failed + expected - recorded))
  failures+=("unrun steps")
fi
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
