#!/bin/bash
# The kit's DRC deck on a level's power grid alone (M6, V6 and M7), before routing
# Usage: grid_drc.sh FLOORPLAN_ODB OUT_DIR
set -euo pipefail

odb=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
for path in "$odb" "$deck"; do
  [ -r "$path" ] || { echo "FAIL grid_drc: $path cannot be read"; exit 1; }
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Supply wires and pins only
cat > "$out/strip.tcl" <<'TCL'
read_db $::env(GRID_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  odb::dbInst_destroy $inst
}
write_def $::env(GRID_DEF)
TCL
GRID_ODB=$odb GRID_DEF=$out/grid.def openroad -exit -no_init "$out/strip.tcl" > "$out/strip.log" 2>&1

GRID_DEF=$out/grid.def GRID_GDS=$out/grid.gds \
  TECH_FILE=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
  TECH_LEF=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  "$PYTHON_EXE" "$here/grid_gds.py" > "$out/gds.log" 2>&1

klayout -b -r "$deck" -rd in_gds="$out/grid.gds" -rd report_file="$out/grid.lyrdb" > "$out/deck.log" 2>&1

"$PYTHON_EXE" - "$out/grid.lyrdb" <<'PY'
import collections
import sys
import xml.etree.ElementTree as ElementTree

root = ElementTree.parse(sys.argv[1]).getroot()
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print("FAIL grid_drc: no categories or items in", sys.argv[1])
    sys.exit(1)
rules = [category.find("name").text for category in categories]
if not any(rule.startswith("V6.") for rule in rules):
    print("FAIL grid_drc: the report has no V6 rule")
    sys.exit(1)
markers = collections.Counter(item.find("category").text.strip("'") for item in items)
for rule, count in sorted(markers.items()):
    print(f"  {rule}: {count}")
total = sum(markers.values())
print(("PASS" if total == 0 else "FAIL") + f" grid_drc: {total} markers on M6, V6 and M7 in {len(rules)} rules")
sys.exit(0 if total == 0 else 1)
PY
