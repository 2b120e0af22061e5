#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : threshold flavor share of cells per level
# ============================================================================
#
# Usage: scripts/slvt_share.py [--netlist LEVEL=FILE ...] [--self-test]
#
# Counts come from each level's final netlist, in which the flow leaves out
# the physical-only cells. Fill, tap and decap cells are left out here too if
# a netlist holds them: they carry no logic, their number follows the outline
# rather than the design, and counting them would lower the share as the core
# grows. Macros and the partitions are no standard cells. The top counts each
# partition copy with the partition's own cells.

import argparse
import collections
import os
import re
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SLVT_LIMIT_PCT = 35.0
LEVELS = ("dpr_partition", "mastic_dpr")
PARTITION = "dpr_partition"
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class CountError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def count(path):
    """Instances of one module's netlist by kind: a flavor, physical, macro or block."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CountError(f"{path} is missing or empty")
    tally = collections.Counter()
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            cell = CELL.match(master)
            if master.startswith(PHYSICAL_PREFIXES):
                tally["physical"] += 1
            elif master in MACROS:
                tally["macro"] += 1
            elif master == PARTITION:
                tally["block"] += 1
            elif cell and cell.group(2) in FLAVORS:
                tally[FLAVORS[cell.group(2)]] += 1
            else:
                raise CountError(f"{path}: {master} is no ASAP7 RVT, LVT or SLVT cell, macro or partition")
    if modules != 1:
        raise CountError(f"{path} holds {modules} modules, expected one flat module")
    return tally


def share(tally):
    cells = sum(tally[name] for name in FLAVORS.values())
    return cells, (100.0 * tally["SLVT"] / cells if cells else 0.0)


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(netlists):
    print(f"slvt_share: limit {SLVT_LIMIT_PCT:g}% SLVT of the standard cells at each level and in total")
    tallies = {}
    for level in LEVELS:
        print(f"slvt_share: reading {netlists[level]}")
        tallies[level] = count(netlists[level])

    copies = tallies["mastic_dpr"]["block"]
    if copies != 4:
        raise CountError(f"{netlists['mastic_dpr']} holds {copies} {PARTITION} instances, expected 4")
    total = collections.Counter()
    for name in FLAVORS.values():
        total[name] = tallies["mastic_dpr"][name] + copies * tallies[PARTITION][name]
    rows = [(level, tallies[level]) for level in LEVELS] + [(f"total (top + {copies} x partition)", total)]

    print()
    print(f"{'level':<32} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'cells':>8} {'SLVT %':>7} {'left out':>9}")
    failures = []
    for name, tally in rows:
        cells, percent = share(tally)
        left_out = tally["physical"] + tally["macro"] + tally["block"]
        print(f"{name:<32} {tally['RVT']:>8} {tally['LVT']:>8} {tally['SLVT']:>8} {cells:>8} {percent:>7.1f} {left_out:>9}")
        if cells == 0:
            failures.append(f"{name} has no standard cells")
        elif percent > SLVT_LIMIT_PCT:
            failures.append(f"{name}: SLVT {percent:.1f}% of {cells} cells, above {SLVT_LIMIT_PCT:g}%")
    print()
    print("Left out: fill, tap and decap cells, macros and partition instances.")
    return failures, rows


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    """A partition with 4 SLVT cells of 10 must fail, and its figures must be exact."""
    folder = tempfile.mkdtemp(prefix="slvt_share_")
    part = os.path.join(folder, "part.v")
    top = os.path.join(folder, "top.v")
    with open(part, "w") as stream:
        stream.write("module dpr_partition (a, y);\n input a;\n output y;\n")
        cells = ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_R"] * 5 + ["BUFx2_ASAP7_75t_L"]
        cells += ["FILLER_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R", "fakeram_256x64"]
        for index, cell in enumerate(cells):
            stream.write(f" {cell} \\u_unit/cell_{index} (.A(a), .Y(y));\n")
        stream.write("endmodule\n")
    with open(top, "w") as stream:
        stream.write("module mastic_dpr (a, y);\n input a;\n output y;\n")
        for index in range(4):
            stream.write(f" dpr_partition u_part{index} (.a(a), .y(y));\n")
        for index in range(10):
            stream.write(f" INVx1_ASAP7_75t_R top_{index} (.A(a), .Y(y));\n")
        stream.write("endmodule\n")

    failures, rows = judge({"dpr_partition": part, "mastic_dpr": top})
    figures = {name: share(tally) for name, tally in rows}
    expected = {"dpr_partition": (10, 40.0), "mastic_dpr": (10, 0.0)}
    wrong = [name for name, figure in expected.items() if figures[name] != figure]
    total = figures[rows[-1][0]]
    if wrong or total != (50, 32.0):
        print(f"SELF-TEST FAILED: figures {figures}")
        return 1
    if not any(failure.startswith("dpr_partition") for failure in failures):
        print("SELF-TEST FAILED: a partition at 40% SLVT passed")
        return 1
    for failure in failures:
        print(f"slvt_share: {failure}")
    print("slvt_share: self-test passed, the 40% partition was failed")

    # A cell of no known flavor must stop the count.
    with open(part) as stream:
        text = stream.read()
    with open(part, "w") as stream:
        stream.write(text.replace("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_X"))
    try:
        count(part)
    except CountError as error:
        print(f"slvt_share: {error}")
        print("slvt_share: self-test passed, a cell of no known flavor was refused")
        return 0
    print("SELF-TEST FAILED: a cell of no known flavor was counted")
    return 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells per level and in total")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level (default build/flow/LEVEL/results/6_final.v)")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    netlists = {level: os.path.join(ROOT, "build", "flow", level, "results", "6_final.v") for level in LEVELS}
    for entry in arguments.netlist:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--netlist takes LEVEL=FILE with LEVEL one of {', '.join(LEVELS)}")
        netlists[level] = path

    try:
        failures, _ = judge(netlists)
    except CountError as error:
        print(f"slvt_share: {error}")
        print("SLVT SHARE FAIL")
        return 1
    for failure in failures:
        print(f"slvt_share: {failure}")
    print("SLVT SHARE FAIL" if failures else "SLVT SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
