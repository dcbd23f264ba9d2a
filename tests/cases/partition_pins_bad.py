#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_pins_bad.py
# Writes a top floorplan with one partition off the top's tracks
# ----------------------------------------------------------------------------
# Run in openroad -python: partition_pins_bad.py IN.odb OUT.odb
# The floorplan check must fail on this layout: u_bank2 is moved 6 nm east,
# which takes every M3 and M5 pin of it off the top's tracks, as the M5
# pins of a mirrored bank were before the M5 tracks were moved.

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
inst = block.findInst("u_bank2")
if inst is None:
    sys.exit("partition_pins_bad: u_bank2 not found")
x, y = inst.getLocation()
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
inst.setLocation(x + 6, y)
inst.setPlacementStatus(status)
odb.write_db(db, sys.argv[2])
print(f"u_bank2 moved from ({x}, {y}) to ({x + 6}, {y})")
