#!/usr/bin/env bash
# Checks of every landing: function checks on the RTL, the head through global placement
# with its early sign-off and floorplan check, and the top's early sign-off on its netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
head_results=build/flow/mha_head/results/asap7/mha_head/base
top_results=build/flow/mha_top/results/asap7/mha_top/base
status=0
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "CI: $1 passed"; }
fail() { failed=$((failed + 1)); status=1; echo "CI: $1 failed${2:+, see $2}"; [ -n "${2:-}" ] && tail -40 "$2"; }

# signoff exits 0 on PASS, OPEN and PARTIAL, 1 on FAIL and 2 on a configuration error
verdict() {
  local name=$1 log=$2
  if grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"; then
    pass "$name ($(grep -E '^SIGNOFF' "$log" | tail -1 | cut -c1-60))"
  else
    fail "$name" "$log"
  fi
}

# function checks, beside the flow
signoff run signoff/mha_top.toml --only lock,design,bench,coverage,mutants --out "$out/function" \
  > "$out/function.log" 2>&1 &
function_job=$!

# core reset of the head at its boundary, on the RTL
if bash scripts/head_reset_sim.sh > "$out/head_reset.log" 2>&1; then
  pass "mha_head core reset at its boundary"
else
  fail "mha_head core reset at its boundary" "$out/head_reset.log"
fi

# head through global placement
if make head-gpl NUM_CORES=8 > "$out/head_flow.log" 2>&1; then
  pass "mha_head flow through global placement"
else
  fail "mha_head flow through global placement" "$out/head_flow.log"
fi

if [ -f "$head_results/3_3_place_gp.odb" ]; then
  signoff run signoff/mha_head.toml --early "$head_results/3_3_place_gp.odb" --out "$out/early_head" \
    > "$out/early_head.log" 2>&1
  verdict "early mha_head" "$out/early_head.log"

  LEVEL=mha_head ODB="$head_results/3_3_place_gp.odb" CONFIG=flow/mha_head/config.mk \
    CHAINS=build/flow/mha_head/reports/asap7/mha_head/base/scan_chains.txt \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$out/floorplan_head.log" 2>&1
  floorplan=$?
  grep -E '^(PASS|FAIL) |check_floorplan' "$out/floorplan_head.log"
  if [ $floorplan -eq 0 ]; then
    pass "mha_head floorplan check"
  else
    fail "mha_head floorplan check"
  fi

  # The top is synthesized against the head's views, here from the globally placed head.
  if make top-synth NUM_CORES=6 HEAD_VIEWS=build/views/mha_head_placed HEAD_PLACED="$head_results/3_3_place_gp.odb" \
       HEAD_PLACED_SDC="$head_results/2_floorplan.sdc" > "$out/top_flow.log" 2>&1; then
    signoff run signoff/mha_top.toml --early "$top_results/1_2_yosys.v" -D head_views=build/views/mha_head_placed \
      --out "$out/early_top" \
      > "$out/early_top.log" 2>&1
    verdict "early mha_top" "$out/early_top.log"
  else
    fail "mha_top synthesis" "$out/top_flow.log"
  fi
else
  fail "mha_head placed database"
fi

wait $function_job
verdict "function mha_top" "$out/function.log"
grep -E '^(PASS|FAIL|OPEN|N/A) ' "$out/function.log"

echo "CI: $passed passed, $failed failed"
exit $status
