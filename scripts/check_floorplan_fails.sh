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

# TOP
# Given the placed top as well, the top check must reject it with u_shard5 turned to R0
# in its own box.
[ $# -ge 2 ] || exit 0
top=$2
top_bad=build/top_check/floorplan_bad.odb
mkdir -p build/top_check

cat > build/top_check/spoil.py <<'SCRIPT'
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
shard = block.findInst("u_shard5")
x, y = shard.getBBox().xMin(), shard.getBBox().yMin()
shard.setPlacementStatus("PLACED")
shard.setOrient("R0")
shard.setLocation(x, y)
shard.setPlacementStatus("FIRM")
odb.write_db(db, sys.argv[2])
SCRIPT

openroad -python -exit -no_init build/top_check/spoil.py "$top" "$top_bad" > build/top_check/spoil.log 2>&1
if openroad -python -exit -no_init scripts/check_floorplan_top.py "$top_bad" flow/jhelum_flc.mk > build/top_check/floorplan_bad.log 2>&1; then
  echo "check_floorplan_fails: the top check passed a database with u_shard5 turned" >&2
  exit 1
fi
grep -q "^FAIL" build/top_check/floorplan_bad.log || { echo "check_floorplan_fails: the top check crashed instead of failing" >&2; exit 1; }
echo "check_floorplan_fails: the turned u_shard5 was caught"
awk '/^FAIL/ { show = 1; print; next } /^[A-Z]/ { show = 0 } show && /^        /' build/top_check/floorplan_bad.log
