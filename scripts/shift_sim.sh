#!/usr/bin/env bash
# Scan shift simulation of the stitched mha_head, or of mha_top with its heads
set -euo pipefail

level=${1:-}
case $level in
  head | top) ;;
  *)
    echo "usage: $0 head|top" >&2
    exit 2
    ;;
esac

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
simulator=${SIMULATOR:-verilator}
work=build/dft/shift_${level}_$simulator
cells=build/dft/cells
mkdir -p "$work" "$cells"

head_results=build/flow/mha_head/results/asap7/mha_head/${HEAD_VARIANT:-base}
head_reports=build/flow/mha_head/reports/asap7/mha_head/${HEAD_VARIANT:-base}
top_results=build/flow/mha_top/results/asap7/mha_top/${TOP_VARIANT:-base}
top_reports=build/flow/mha_top/reports/asap7/mha_top/${TOP_VARIANT:-base}

fail() {
  echo "SHIFT FAIL: $*" >&2
  exit 1
}

# Netlist of a level
# The final netlist if there is one, else one written from the latest stitched database.
netlist_of() {
  local results=$1
  local name=$2
  if [ -f "$results/6_final.v" ]; then
    echo "$results/6_final.v"
    return
  fi
  local stage
  for stage in 6_final 5_3_fillcell 5_route 4_cts 3_place 3_5_place_dp 3_4_place_resized \
    3_3_place_gp 3_2_place_iop 3_1_place_gp_skip_io; do
    if [ -f "$results/$stage.odb" ]; then
      printf 'read_db %s\nwrite_verilog %s\n' "$results/$stage.odb" "$work/$name.v" >"$work/write_$name.tcl"
      openroad -no_init -exit "$work/write_$name.tcl" >"$work/write_$name.log" 2>&1 ||
        fail "cannot write a netlist from $results/$stage.odb (see $work/write_$name.log)"
      echo "$work/$name.v"
      return
    fi
  done
  fail "no stitched database in $results"
}

# Chain table: scan index, length, shift cycles
chain_rows() {
  awk '$1 ~ /^[0-9]+$/ { print $1, $3, $5 }' "$1"
}

# HEAD_NETLIST, HEAD_CHAINS, TOP_NETLIST and TOP_CHAINS point the check at other files.
head_netlist=${HEAD_NETLIST:-$(netlist_of "$head_results" mha_head)}
head_chains=${HEAD_CHAINS:-$head_reports/scan_chains.txt}
[ -s "$head_netlist" ] || fail "no head netlist $head_netlist"
[ -s "$head_chains" ] || fail "no head chain report $head_chains"

sources=(tests/scan/scan_flush.sv "$head_netlist")
if [ "$level" = head ]; then
  chains=4
  chain_rows "$head_chains" >"$work/chains.txt"
else
  chains=23
  top_netlist=${TOP_NETLIST:-$(netlist_of "$top_results" mha_top)}
  top_chains=${TOP_CHAINS:-$top_reports/scan_chains.txt}
  [ -s "$top_netlist" ] || fail "no top netlist $top_netlist"
  [ -s "$top_chains" ] || fail "no top chain report $top_chains"
  # Each head's chains pass through the top unchanged, on scan_in[4N+3:4N].
  {
    for head in 0 1 2 3; do
      chain_rows "$head_chains" | awk -v base=$((4 * head)) '$1 < 4 { print $1 + base, $2, $3 }'
    done
    chain_rows "$top_chains"
  } >"$work/chains.txt"
  sources+=("$top_netlist" rtl/mem/fakeram7_64x256.sv rtl/mem/fakeregfile_128x64.sv rtl/mem/fakeregfile_64x64.sv)
fi
[ "$(wc -l <"$work/chains.txt")" -eq "$chains" ] || fail "expected $chains chains in $work/chains.txt"
sources+=("tests/scan/mha_${level}_shift_tb.sv")

# Cell models
# Flops come from the Liberty functions through Yosys, as nonblocking assignments, so a
# flop behind a clock gate never sees its neighbour's new value in the same time step.
# Liberty has no function for the clock gate, which comes from the kit's own model.
if [ ! -s "$cells/liberty_cells.v" ]; then
  libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib)
  yosys -q -l "$cells/yosys.log" -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $cells/liberty_cells.v.new" ||
    fail "cannot read the cell Liberty (see $cells/yosys.log)"
  { echo '`timescale 1ns / 1ps'; cat "$cells/liberty_cells.v.new"; } >"$cells/liberty_cells.v"
  rm "$cells/liberty_cells.v.new"
fi
awk '
  BEGIN { print "`timescale 1ns / 10ps" }
  /^primitive altos_latch \(/ && !latch { copy = 1; latch = 1 }
  /^module ICG/ { copy = 1 }
  copy { print }
  /^end(module|primitive)/ { copy = 0 }
' "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >"$cells/clock_gates.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$cells/clock_gates.v" || fail "no ICGx1 model in the kit"

# The kit lists tap, filler and decap cells for the R flavour only.
for flavor in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/" "$platform/verilog/stdcell/empty.v"
done >"$cells/physical_cells.v"
sources+=("$cells/liberty_cells.v" "$cells/clock_gates.v" "$platform/verilog/stdcell/empty.v" "$cells/physical_cells.v")

# Compile and run
# Verilator is the default. It builds the top in about 15 minutes and then shifts in
# seconds. SIMULATOR=icarus gives a four-state run, which takes over an hour at the top.
testbench=mha_${level}_shift_tb
status=0
case $simulator in
  verilator)
    rm -rf "$work/obj"
    verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --top-module "$testbench" \
      -Mdir "$work/obj" "${sources[@]}" >"$work/compile.log" 2>&1 ||
      fail "Verilator cannot build the netlist (see $work/compile.log)"
    "$work/obj/V$testbench" "+chains=$work/chains.txt" >"$work/shift.log" 2>&1 || status=$?
    ;;
  icarus)
    iverilog -g2012 -o "$work/shift.vvp" -s "$testbench" "${sources[@]}" >"$work/compile.log" 2>&1 ||
      fail "Icarus cannot compile the netlist (see $work/compile.log)"
    vvp -n "$work/shift.vvp" "+chains=$work/chains.txt" >"$work/shift.log" 2>&1 || status=$?
    ;;
  *)
    fail "unknown SIMULATOR $simulator"
    ;;
esac
grep -E '^ *[0-9]+ +[0-9]+ |^ *chain |^chain [0-9]+:|^SHIFT' "$work/shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^SHIFT PASS' "$work/shift.log"; then
  fail "$level (netlist $head_netlist${top_netlist:+, $top_netlist})"
fi
