#!/usr/bin/env python3
# ============================================================================
# utilization.py : core utilization of each level
# ============================================================================
#
# Usage: scripts/utilization.py [--odb LEVEL=FILE ...] [--check] [--self-test]
#
# Utilization counts every placed instance but fill and decap (standard
# cells, taps, macros and the partitions at their outline) over the core
# area. The targets size the outline at RTL freeze, so the figure is not a
# sign-off limit until then: without --check the script reports the figure
# and the core area that the target needs, and fails only on an input that
# it cannot read. With --check a level also fails outside the target's band.

import argparse
import math
import os
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGETS = {"dpr_partition": 53.0, "mastic_dpr": 54.0}

# A finished level must lie within this many points of its target, the same
# band that the CI floorplan check holds a finished database to.
BAND = 2.0

# ASAP7 gives fill and decap cells the class CORE SPACER.
LEFT_OUT_TYPES = ("CORE_SPACER",)
LEFT_OUT_PREFIXES = ("FILLER", "DECAP")


class UtilizationError(Exception):
    pass


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def measure(path, level):
    """Areas in um2 of one level's database, by kind."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise UtilizationError(f"{path} is missing or empty")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise UtilizationError(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block.getName() != level:
        raise UtilizationError(f"{path} holds {block.getName()}, not {level}")

    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    areas = {"core": core.dx() * core.dy() / scale, "cells": 0.0, "taps": 0.0, "macros": 0.0, "left_out": 0.0}
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.getType() in LEFT_OUT_TYPES or master.getName().startswith(LEFT_OUT_PREFIXES):
            areas["left_out"] += area
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        if master.isBlock():
            areas["macros"] += area
        elif master.getType() == "CORE_WELLTAP":
            areas["taps"] += area
        else:
            areas["cells"] += area
    if unplaced:
        raise UtilizationError(f"{path}: {len(unplaced)} instances are not placed, {unplaced[0]} first")
    if areas["core"] <= 0:
        raise UtilizationError(f"{path} has no core area")
    areas["width"] = core.dx() / block.getDbUnitsPerMicron()
    areas["height"] = core.dy() / block.getDbUnitsPerMicron()
    return areas


def judge(databases, check):
    measured = {}
    for level, path in databases.items():
        print(f"utilization: reading {path}")
        measured[level] = measure(path, level)

    print()
    print(f"{'level':<15} {'core um2':>10} {'cells':>9} {'taps':>7} {'macros':>9} {'util %':>7} {'target':>7} "
          f"{'core for target':>16}")
    failures = []
    for level, areas in measured.items():
        used = areas["cells"] + areas["taps"] + areas["macros"]
        percent = 100.0 * used / areas["core"]
        target = TARGETS[level]
        needed = used / (target / 100.0)
        # The partition is about square. The top's width is set by its row of
        # partitions, so its height takes up the difference.
        if level == "dpr_partition":
            shape = f"{math.sqrt(needed):.1f} um square"
        else:
            shape = f"{areas['width']:.1f} x {needed / areas['width']:.1f} um"
        print(f"{level:<15} {areas['core']:>10.0f} {areas['cells']:>9.0f} {areas['taps']:>7.0f} {areas['macros']:>9.0f} "
              f"{percent:>7.1f} {target:>7.0f} {needed:>10.0f} um2, {shape}")
        print(f"{'':<15} core now {areas['width']:.1f} x {areas['height']:.1f} um, "
              f"fill and decap {areas['left_out']:.0f} um2 left out")
        if check and abs(percent - target) > BAND:
            failures.append(f"{level}: {percent:.1f}% is more than {BAND:g} points from the {target:g}% target")
    print()
    print("Areas in um2. Fill and decap are left out, and taps, macros and partitions count at their outline.")
    return failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    """A 100 x 100 um core holding 7,000 um2 must read 70% and fail --check."""
    folder = tempfile.mkdtemp(prefix="utilization_")
    path = os.path.join(folder, "dpr_partition.odb")
    database = odb.dbDatabase.create()
    database.setDbuPerMicron(1000)
    tech = odb.dbTech.create(database, "tech")
    library = odb.dbLib.create(database, "cells", tech)
    kinds = (("LOGIC", "CORE", 50), ("TAP", "CORE_WELLTAP", 10), ("RAM", "BLOCK", 10), ("FILL", "CORE_SPACER", 20))
    block = odb.dbBlock_create(odb.dbChip_create(database, tech), "dpr_partition")
    block.setDieArea(odb.Rect(0, 0, 100000, 100000))
    block.setCoreArea(odb.Rect(0, 0, 100000, 100000))
    for name, kind, width in kinds:
        master = odb.dbMaster_create(library, name)
        master.setType(kind)
        master.setWidth(width * 1000)
        master.setHeight(100000)
        master.setFrozen()
        inst = odb.dbInst_create(block, master, name.lower())
        inst.setLocation(0, 0)
        inst.setPlacementStatus("PLACED")
    odb.write_db(database, path)

    areas = measure(path, "dpr_partition")
    percent = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / areas["core"]
    if abs(percent - 70.0) > 1e-6 or abs(areas["left_out"] - 2000.0) > 1e-6:
        print(f"SELF-TEST FAILED: {percent:.3f}% and {areas['left_out']:.1f} um2 left out, expected 70% and 2000 um2")
        return 1
    failures = judge({"dpr_partition": path}, check=True)
    if not failures:
        print("SELF-TEST FAILED: a level at 70% passed --check against 53%")
        return 1
    for failure in failures:
        print(f"utilization: {failure}")
    try:
        measure(os.path.join(folder, "missing.odb"), "dpr_partition")
    except UtilizationError as error:
        print(f"utilization: {error}")
        print("utilization: self-test passed, the 70% level and the missing database were both failed")
        return 0
    print("SELF-TEST FAILED: a missing database was read")
    return 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="core utilization of each level")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=FILE",
                        help="database of a level (default build/flow/LEVEL/results/6_final.odb)")
    parser.add_argument("--check", action="store_true", help=f"also fail a level more than {BAND:g} points off its target")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    databases = {level: os.path.join(ROOT, "build", "flow", level, "results", "6_final.odb") for level in TARGETS}
    for entry in arguments.odb:
        level, _, path = entry.partition("=")
        if level not in TARGETS or not path:
            parser.error(f"--odb takes LEVEL=FILE with LEVEL one of {', '.join(TARGETS)}")
        databases[level] = path

    try:
        failures = judge(databases, arguments.check)
    except UtilizationError as error:
        print(f"utilization: {error}")
        print("UTILIZATION FAIL")
        return 1
    for failure in failures:
        print(f"utilization: {failure}")
    print("UTILIZATION FAIL" if failures else "UTILIZATION PASS" if arguments.check else "UTILIZATION REPORTED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
