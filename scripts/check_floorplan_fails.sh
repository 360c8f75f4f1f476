#!/bin/sh
# The floorplan check must reject a placed database with one SRAM moved and turned.
set -e
placed=$1
bad=build/ci/floorplan_bad.odb
mkdir -p build/ci

cat > build/ci/spoil.py <<'SCRIPT'
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
sram = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())[0]
sram.setPlacementStatus("PLACED")
x, y = sram.getLocation()
sram.setOrient("R0")
sram.setLocation(x + 5 * block.getDbUnitsPerMicron(), y)
sram.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
SCRIPT

openroad -python -exit -no_init build/ci/spoil.py "$placed" "$bad" > build/ci/spoil.log 2>&1
if openroad -python -exit -no_init scripts/check_floorplan.py "$bad" flow/flc_shard.mk > build/ci/floorplan_bad.log 2>&1; then
  echo "check_floorplan_fails: the check passed a database with a moved SRAM" >&2
  exit 1
fi
grep -q "^FAIL" build/ci/floorplan_bad.log || { echo "check_floorplan_fails: the check crashed instead of failing" >&2; exit 1; }
echo "check_floorplan_fails: the moved SRAM was caught"
grep "^FAIL" build/ci/floorplan_bad.log
