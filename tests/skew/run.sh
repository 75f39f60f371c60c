#!/usr/bin/env bash
# Tree check and skew schedule on a small flat top with an early macro clock
set -uo pipefail

cd "$(dirname "$0")/../.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/skew_fixture
rm -rf "$work"
mkdir -p "$work"

for tool in sta python3; do
  command -v "$tool" >/dev/null || { echo "FAIL inputs: no $tool"; echo "0 passed, 1 failed"; exit 1; }
done
[ -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ] ||
  { echo "FAIL inputs: no ASAP7 Liberty under $FLOW_HOME"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

expect() {
  local name=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

has() {
  grep -qE "$2" "$1"
}

fails() {
  ! "$@"
}

# Tree check on one case; extra settings such as SCHEDULED follow the case name
tree() {
  local case=$1 log=$2
  shift 2
  env LEVEL=mha_top TOP_NETLIST="$work/$case/mha_top.v" HEAD_NETLIST="$work/$case/mha_head.v" \
    FLAT_SPEF="$work/$case/mha_top.spef" "$@" sta -no_init -exit scripts/check_tree.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) (skew/core_clk|scheduled|listed|sram_clocks|inputs)|^check_tree' "$log" | sed 's/^/  /'
  return $status
}

# Both corners of the skew schedule and its document
schedule() {
  local case=$1
  local inputs=(TOP_NETLIST="$work/$case/mha_top.v" HEAD_NETLIST="$work/$case/mha_head.v"
    FLAT_SPEF="$work/$case/mha_top.spef")
  env "${inputs[@]}" CORNER=slow OUT="$work/$case/slow.txt" \
    sta -no_init -exit scripts/skew_schedule.tcl > "$work/$case/slow.log" 2>&1 &&
  env "${inputs[@]}" CORNER=fast OUT="$work/$case/fast.txt" SLOW_REPORT="$work/$case/slow.txt" \
    sta -no_init -exit scripts/skew_schedule.tcl > "$work/$case/fast.log" 2>&1 &&
  python3 scripts/skew_schedule.py --slow "$work/$case/slow.txt" --fast "$work/$case/fast.txt" \
    --source "the fixture $case" --out "$work/$case/skew_schedule.rst" &&
  python3 -m docutils --halt=warning "$work/$case/skew_schedule.rst" /dev/null
  local status=$?
  grep -E '^``u_ram|^``core_clk``, (top registers and|all sinks)' "$work/$case/skew_schedule.rst" | sed 's/^/  /'
  return $status
}

# Cases
# The 64x256 macro's clock taps the chain 0, 3 or 5 buffers before the flops' leaf,
# which puts it about 0, 95 and 145 ps ahead of the other sinks at SS.
for entry in balanced:0 early:3 scheduled:5; do
  case=${entry%%:*}
  python3 tests/skew/fixture.py --lead "${entry##*:}" --out "$work/$case" ||
    { echo "FAIL inputs: fixture $case not written"; failed=$((failed + 1)); }
done

# Balanced: every check passes
echo "== balanced"
expect "balanced tree check passes" tree balanced "$work/balanced/tree.log"
expect "balanced schedule runs" schedule balanced
expect "balanced schedule lists no sink" has "$work/balanced/slow.txt" '^clock core_clk .* scheduled 0$'
expect "balanced top skew met" has "$work/balanced/skew_schedule.rst" 'top registers and SRAM clock pins .* met$'

# About 95 ps early: not scheduled, so it counts in the skew and misses it
echo "== early"
expect "early tree check fails" fails tree early "$work/early/tree.log"
expect "early top skew fails" has "$work/early/tree.log" '^FAIL skew/core_clk/top: '
expect "early hierarchy skew fails" has "$work/early/tree.log" '^FAIL skew/core_clk/hierarchy: '
expect "early schedule runs" schedule early
expect "early schedule lists no sink" has "$work/early/slow.txt" '^clock core_clk .* scheduled 0$'
expect "early top skew missed" has "$work/early/skew_schedule.rst" 'top registers and SRAM clock pins .* missed$'
expect "early hierarchy skew missed" has "$work/early/skew_schedule.rst" 'core_clk``, all sinks .* missed$'

# About 145 ps early: the schedule lists it with its paths and hold cost, and the tree
# check fails until it is listed as scheduled
echo "== scheduled"
expect "scheduled tree check fails unlisted" fails tree scheduled "$work/scheduled/tree.log"
expect "scheduled top skew fails unlisted" has "$work/scheduled/tree.log" '^FAIL skew/core_clk/top: '
expect "scheduled schedule runs" schedule scheduled
expect "scheduled sink at SS" has "$work/scheduled/slow.txt" '^scheduled core_clk u_ram/clk '
expect "scheduled hold on launch at FF" has "$work/scheduled/fast.txt" '^hold u_ram/clk launch u_ram/rd_out\[0\] '
expect "scheduled hold on capture at FF" has "$work/scheduled/fast.txt" '^hold u_ram/clk capture .* u_ram/addr_in\[0\] '
expect "scheduled top skew met without it" has "$work/scheduled/skew_schedule.rst" 'top registers and SRAM clock pins .* met$'

echo u_ram/clk > "$work/scheduled/scheduled.txt"
expect "listed sink passes the tree check" tree scheduled "$work/scheduled/listed.log" \
  SCHEDULED="$work/scheduled/scheduled.txt" SKEW_SCHEDULE="$work/scheduled/skew_schedule.rst"
expect "listed sink found in the schedule" has "$work/scheduled/listed.log" '^PASS listed/u_ram/clk: '

expect "sink missing from the schedule fails" fails tree scheduled "$work/scheduled/unlisted.log" \
  SCHEDULED="$work/scheduled/scheduled.txt" SKEW_SCHEDULE="$work/balanced/skew_schedule.rst"
expect "sink missing from the schedule named" has "$work/scheduled/unlisted.log" '^FAIL listed/u_ram/clk: '

# A hold row that lost its buffer count is not read, and stops the check
sed -E 's/^(``u_ram\/clk``  launch .*)  [0-9]+$/\1/' "$work/scheduled/skew_schedule.rst" > "$work/scheduled/cut.rst"
expect "unread schedule row fails" fails tree scheduled "$work/scheduled/cut.log" \
  SCHEDULED="$work/scheduled/scheduled.txt" SKEW_SCHEDULE="$work/scheduled/cut.rst"
expect "unread schedule row named" has "$work/scheduled/cut.log" '^FAIL inputs: .* is not read: '

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
