#!/usr/bin/env bash
# Four-state reset check of the mha_top RTL in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# RTL_DIR points the check at another copy of rtl/.
rtl=${RTL_DIR:-rtl}
work=build/dft/reset_x
mkdir -p "$work"

fail() {
  echo "RESET_X FAIL: $*" >&2
  exit 1
}

sources=()
for dir in common head top mem; do
  [ -d "$rtl/$dir" ] || fail "no $rtl/$dir"
  sources+=("$rtl/$dir"/*.sv)
done
[ -f "$rtl/top/mha_top.sv" ] || fail "no $rtl/top/mha_top.sv"
clock_gate=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$clock_gate" ] || fail "no kit cell model $clock_gate"

# Concurrent assertions that Icarus cannot elaborate are skipped, and immediate ones
# still report. A property with |=> or ## does not even parse, so the RTL avoids them.
iverilog -g2012 -gsupported-assertions -o "$work/reset.vvp" -s mha_top_reset_tb \
  tests/reset_x/mha_top_reset_tb.sv "${sources[@]}" "$clock_gate" >"$work/compile.log" 2>&1 ||
  fail "Icarus cannot compile the RTL in $rtl (see $work/compile.log)"

status=0
vvp -n "$work/reset.vvp" >"$work/reset.log" 2>&1 || status=$?
grep -E '^[0-9]+ ps: |^RESET_X' "$work/reset.log" || true
errors=$(grep -c '^ERROR' "$work/reset.log" || true)
[ "$errors" -eq 0 ] || echo "$errors assertion messages from the RTL (see $work/reset.log)"
if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS' "$work/reset.log"; then
  fail "RTL in $rtl"
fi
