#!/usr/bin/env bash
# Core reset of mha_head at its boundary, in Icarus, on the RTL or on a netlist
set -euo pipefail

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
# RTL_DIR points the check at another copy of rtl/, HEAD_NETLIST at a netlist instead.
rtl=${RTL_DIR:-rtl}
netlist=${HEAD_NETLIST:-}
testbench=tests/head_reset/mha_head_reset_tb.sv

fail() {
  echo "HEAD_RESET FAIL: $*" >&2
  exit 1
}

[ -s "$testbench" ] || fail "no testbench $testbench"
clock_gate_model=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$clock_gate_model" ] || fail "no kit cell model $clock_gate_model"

if [ -z "$netlist" ]; then
  work=build/head_reset/rtl
  mkdir -p "$work"
  sources=()
  for dir in common head; do
    [ -d "$rtl/$dir" ] || fail "no $rtl/$dir"
    sources+=("$rtl/$dir"/*.sv)
  done
  [ -f "$rtl/head/mha_head.sv" ] || fail "no $rtl/head/mha_head.sv"
  sources+=("$clock_gate_model")
  design="RTL in $rtl"
else
  [ -s "$netlist" ] || fail "no head netlist $netlist"
  work=build/head_reset/netlist
  cells=build/head_reset/cells
  mkdir -p "$work" "$cells"

  # Cell models
  # Flops come from the Liberty functions through Yosys, as in the scan shift check. The
  # clock gate has no Liberty function and comes from the kit's own model.
  libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib) || fail "cell Liberty missing in $platform"
  if [ ! -s "$cells/liberty_cells.v" ]; then
    yosys -q -l "$cells/yosys.log" -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $cells/liberty_cells.v.new" ||
      fail "cannot read the cell Liberty (see $cells/yosys.log)"
    { echo '`timescale 1ns / 1ps'; cat "$cells/liberty_cells.v.new"; } >"$cells/liberty_cells.v"
    rm "$cells/liberty_cells.v.new"
  fi
  awk '
    BEGIN { print "`timescale 1ns / 1ps" }
    /^primitive altos_latch \(/ && !latch { copy = 1; latch = 1 }
    /^module ICG/ { copy = 1 }
    copy { print }
    /^end(module|primitive)/ { copy = 0 }
  ' "$clock_gate_model" >"$cells/clock_gates.v"
  grep -q '^module ICGx1_ASAP7_75t_R' "$cells/clock_gates.v" || fail "no ICGx1 model in the kit"

  # The kit lists tap, filler and decap cells for the R flavour only.
  for flavor in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/" "$platform/verilog/stdcell/empty.v"
  done >"$cells/physical_cells.v"
  sources=("$netlist" "$cells/liberty_cells.v" "$cells/clock_gates.v" "$platform/verilog/stdcell/empty.v"
    "$cells/physical_cells.v")
  design="netlist $netlist"
fi

# compile and run
iverilog -g2012 -gsupported-assertions -o "$work/reset.vvp" -s mha_head_reset_tb \
  "$testbench" "${sources[@]}" >"$work/compile.log" 2>&1 ||
  fail "Icarus cannot compile the $design (see $work/compile.log)"

status=0
timeout "${TIME_LIMIT:-1800}" vvp -n "$work/reset.vvp" >"$work/reset.log" 2>&1 || status=$?
grep -E '^HEAD_RESET|: edge k|: core_rst_n low|: boundary judged' "$work/reset.log" || true
errors=$(grep -c '^ERROR' "$work/reset.log" || true)
[ "$errors" -eq 0 ] || echo "$errors assertion messages from the design (see $work/reset.log)"
if [ $status -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^HEAD_RESET PASS' "$work/reset.log"; then
  fail "$design (see $work/reset.log)"
fi
