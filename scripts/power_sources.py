#!/usr/bin/env python3
# ============================================================================
# power_sources.py : IR feed points of both levels from the grid
# ============================================================================
#
# Usage: scripts/power_sources.py [--odb FILE] [--write | --check] [--self-test]
#
# The points are written into the [power] tables of signoff/mastic_dpr.toml
# and signoff/dpr_partition.toml, which signoff reads as power.sources. They
# follow the top's outline and grid, so --check fails when the committed
# points no longer match the database, and --write brings them up to date.
# The grid is built at floorplan and kept to the end, so any of the top's
# databases from 2_floorplan.odb on gives the same points.

import argparse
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

# Bump array
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
BUMP_LAYER = "M9"

# Points along each M9 strap under a pad, 3.2 um apart. signoff widens each
# point to a square of the strap's width (1.6 um), so five of them cover the
# pad's length with small gaps.
STRAP_POINTS_UM = (-6.4, -3.2, 0.0, 3.2, 6.4)

# Partition landings, whose columns must lie at most 20 um apart
PARTITION = "dpr_partition"
LANDING_PITCH_UM = 20.0
LANDING_LAYERS = ("M6", "M7")
NETS = ("VDD", "VSS")

CONFIGS = {"mastic_dpr": "signoff/mastic_dpr.toml", PARTITION: "signoff/dpr_partition.toml"}
MARKER = "# Feed points written by scripts/power_sources.py"


class SourceError(Exception):
    pass


def um(value, unit):
    return round(value / unit, 3)


# ----------------------------------------------------------------------------
# Top: bump array
# ----------------------------------------------------------------------------

def bump_sites(die):
    """Centres of the 50 um array over the die, centred, each pad inside it."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0 - PAD_UM) // BUMP_PITCH_UM) + 1
    rows = int((y1 - y0 - PAD_UM) // BUMP_PITCH_UM) + 1
    left = x0 + (x1 - x0 - (columns - 1) * BUMP_PITCH_UM) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * BUMP_PITCH_UM) / 2
    for column in range(columns):
        for row in range(rows):
            # VDD and VSS alternate along both axes of the array.
            net = NETS[(column + row) % 2]
            yield net, round(left + column * BUMP_PITCH_UM, 3), round(bottom + row * BUMP_PITCH_UM, 3)


def straps(block, net_name, layer_name):
    unit = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        raise SourceError(f"{block.getName()} has no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                found.append((um(box.xMin(), unit), um(box.yMin(), unit), um(box.xMax(), unit), um(box.yMax(), unit)))
    return found


def top_sources(block):
    unit = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (um(area.xMin(), unit), um(area.yMin(), unit), um(area.xMax(), unit), um(area.yMax(), unit))
    vertical = {net: [box for box in straps(block, net, BUMP_LAYER) if box[3] - box[1] > box[2] - box[0]] for net in NETS}
    for net in NETS:
        if not vertical[net]:
            raise SourceError(f"{net} has no {BUMP_LAYER} straps in {block.getName()}")

    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    half = PAD_UM / 2
    covered = {}
    for net, x, y in bump_sites(die):
        under = [box for box in vertical[net] if abs((box[0] + box[2]) / 2 - x) <= half - (box[2] - box[0]) / 2]
        if not under:
            raise SourceError(f"the {net} bump at ({x:g}, {y:g}) has no {net} {BUMP_LAYER} strap under its pad")
        covered.setdefault(len(under), []).append(f"{net} ({x:g}, {y:g})")
        bumps[net] += 1
        for box in sorted(under):
            centre = round((box[0] + box[2]) / 2, 3)
            row = []
            for offset in STRAP_POINTS_UM:
                if not box[1] <= y + offset <= box[3]:
                    raise SourceError(f"the {net} bump at ({x:g}, {y:g}) lies beyond the end of its strap")
                row.append((BUMP_LAYER, centre, round(y + offset, 3)))
            points[net].append(row)
    # Every pad must cover the same number of whole straps of its net, so
    # that neither rail has fewer bump contacts than the other.
    if len(covered) > 1:
        counts = ", ".join(f"{len(sites)} pads cover {count} (first {sites[0]})" for count, sites in sorted(covered.items()))
        raise SourceError(f"pads cover unequal numbers of straps of their net: {counts}")
    summary = (f"{bumps['VDD']} VDD and {bumps['VSS']} VSS bumps at {BUMP_PITCH_UM:g} um over "
               f"{die[2] - die[0]:g} x {die[3] - die[1]:g} um, each pad over {next(iter(covered))} straps of its net")
    return points, summary


# ----------------------------------------------------------------------------
# Partition: landings of the top's M7 on its M6
# ----------------------------------------------------------------------------

def to_partition(inst, x, y, unit):
    """A top point in the partition's own coordinates."""
    box = inst.getBBox()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0 = box.xMin(), box.yMin()
    orient = inst.getOrient()
    if orient == "R0":
        local = (x - x0, y - y0)
    elif orient == "MY":
        local = (x0 + width - x, y - y0)
    elif orient == "MX":
        local = (x - x0, y0 + height - y)
    elif orient == "R180":
        local = (x0 + width - x, y0 + height - y)
    else:
        raise SourceError(f"{inst.getName()} is placed {orient}, which this script does not map")
    return um(local[0], unit), um(local[1], unit)


def pin_boxes(master, net, layer, unit):
    term = master.findMTerm(net)
    if term is None:
        raise SourceError(f"{master.getName()} has no {net} pin")
    return [(um(box.xMin(), unit), um(box.yMin(), unit), um(box.xMax(), unit), um(box.yMax(), unit))
            for pin in term.getMPins() for box in pin.getGeometry()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


def partition_sources(block):
    unit = block.getDbUnitsPerMicron()
    copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                    key=lambda inst: inst.getName())
    if len(copies) != 4:
        raise SourceError(f"{block.getName()} holds {len(copies)} {PARTITION} instances, expected 4")

    landings = {inst.getName(): {net: [] for net in NETS} for inst in copies}
    for net in NETS:
        pins = pin_boxes(copies[0].getMaster(), net, LANDING_LAYERS[0], unit)
        if not pins:
            raise SourceError(f"{PARTITION} has no {net} pin on {LANDING_LAYERS[0]}")
        for wire in block.findNet(net).getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if (via.getBottomLayer().getName(), via.getTopLayer().getName()) != LANDING_LAYERS:
                    continue
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                for inst in copies:
                    bound = inst.getBBox()
                    if bound.xMin() <= x <= bound.xMax() and bound.yMin() <= y <= bound.yMax():
                        local = to_partition(inst, x, y, unit)
                        if not any(pin[0] <= local[0] <= pin[2] and pin[1] <= local[1] <= pin[3] for pin in pins):
                            raise SourceError(f"a {net} landing in {inst.getName()} at {local} is on no {net} pin")
                        landings[inst.getName()][net].append(local)

    # The copies see the M7 straps at different offsets. The one whose
    # landing columns leave the widest stretch of M6 unfed stands for all.
    def widest_gap(name):
        width = um(copies[0].getMaster().getWidth(), unit)
        gaps = []
        for net in NETS:
            columns = sorted({x for x, _ in landings[name][net]})
            if not columns:
                raise SourceError(f"no {net} strap of the top lands on {name}")
            pitch = max((right - left for left, right in zip(columns, columns[1:])), default=width)
            if pitch > LANDING_PITCH_UM:
                raise SourceError(f"{net} straps land on {name} {pitch:.1f} um apart, more than {LANDING_PITCH_UM:g} um")
            edges = [0.0] + columns + [width]
            gaps.append(max(right - left for left, right in zip(edges, edges[1:])))
        return max(gaps)

    gaps = {inst.getName(): widest_gap(inst.getName()) for inst in copies}
    chosen = copies[0].getName()
    for name in gaps:
        if gaps[name] > gaps[chosen]:
            chosen = name
    points = {}
    for net in NETS:
        rows = {}
        for x, y in sorted(set(landings[chosen][net]), key=lambda point: (point[1], point[0])):
            rows.setdefault(y, []).append((LANDING_LAYERS[0], x, y))
        points[net] = [rows[y] for y in sorted(rows)]
    counts = ", ".join(f"{name} {len(landings[name]['VDD'])}/{len(landings[name]['VSS'])} "
                       f"(widest {gaps[name]:.1f} um)" for name in landings)
    summary = f"landings VDD/VSS per copy: {counts}; {chosen} stands for all"
    return points, summary, chosen


# ----------------------------------------------------------------------------
# Configuration text
# ----------------------------------------------------------------------------

def block_text(comment, points):
    lines = [MARKER]
    lines += [f"# {line}" for line in comment]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for row in points[net]:
            lines.append("  " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def split_config(text, path):
    """The configuration around its generated block: (before, block, after)."""
    lines = text.splitlines(keepends=True)
    if MARKER + "\n" in lines:
        start = lines.index(MARKER + "\n")
        closing = [index for index in range(start, len(lines))
                   if lines[index].startswith(f"sources.{NETS[-1]} = [")]
        if not closing:
            raise SourceError(f"{path}: the generated block has no sources.{NETS[-1]}")
        end = next((index for index in range(closing[0], len(lines)) if lines[index].rstrip() == "]"), None)
        if end is None:
            raise SourceError(f"{path}: sources.{NETS[-1]} is not closed")
        return "".join(lines[:start]), "".join(lines[start:end + 1]), "".join(lines[end + 1:])
    headers = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
    if len(headers) != 1:
        raise SourceError(f"{path} has no [power] table")
    end = next((index for index in range(headers[0] + 1, len(lines)) if lines[index].startswith("[")), len(lines))
    while end > headers[0] + 1 and not lines[end - 1].strip():
        end -= 1
    return "".join(lines[:end]) + "\n", "", "".join(lines[end:])


def generate(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SourceError(f"{path} is missing or empty")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise SourceError(f"{path} holds no design")
    block = database.getChip().getBlock()
    if block.getName() != "mastic_dpr":
        raise SourceError(f"{path} holds {block.getName()}, not mastic_dpr")

    top_points, top_summary = top_sources(block)
    part_points, part_summary, chosen = partition_sources(block)
    print(f"power_sources: {top_summary}")
    print(f"power_sources: {part_summary}")
    top_comment = [
        "Bumps on one 50 um array over the block, VDD and VSS on alternate sites.",
        "Each bump feeds the M9 straps of its net under its 16 um pad, at five",
        "points along each strap.",
    ]
    part_comment = [
        "Fed where the top's M7 straps land on the M6 pins, as in the top's",
        f"database. The copies see the straps at different offsets, and {chosen},",
        "whose landings leave the widest stretch of M6 unfed, stands for all.",
    ]
    return {"mastic_dpr": block_text(top_comment, top_points), PARTITION: block_text(part_comment, part_points)}


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test():
    """A bump with no strap of its net, and pads over unequal strap counts, must be refused."""
    folder = tempfile.mkdtemp(prefix="power_sources_")
    tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                            "asap7_tech_1x_201209.lef")

    def top_with_straps(name, straps_of):
        path = os.path.join(folder, f"{name}.odb")
        database = odb.dbDatabase.create()
        odb.read_lef(database, tech_lef)
        tech = database.getTech()
        block = odb.dbBlock_create(odb.dbChip_create(database, tech), "mastic_dpr")
        unit = block.getDbUnitsPerMicron()
        block.setDieArea(odb.Rect(0, 0, 120 * unit, 120 * unit))
        layer = tech.findLayer(BUMP_LAYER)
        for net_name, (offset, last) in straps_of.items():
            net = odb.dbNet_create(block, net_name)
            net.setSpecial()
            net.setSigType("POWER" if net_name == "VDD" else "GROUND")
            wire = odb.dbSWire_create(net, "ROUTED")
            x = offset
            while x + 1.6 <= last:
                odb.dbSBox_create(wire, layer, int(x * unit), 0, int((x + 1.6) * unit), 120 * unit, "STRIPE")
                x += 12.5
        odb.write_db(database, path)
        return path

    # Bump columns at x = 10, 60 and 110 um; straps every 12.5 um
    cases = (
        ("VSS straps only over the western half", {"VDD": (3.0, 120.0), "VSS": (6.2, 60.0)},
         lambda text: "VSS bump" in text and "no VSS M9 strap" in text),
        ("one VDD and two VSS straps under every pad", {"VDD": (6.43, 120.0), "VSS": (3.23, 120.0)},
         lambda text: "unequal numbers of straps" in text),
    )
    failed = 0
    for title, straps_of, expected in cases:
        try:
            generate(top_with_straps(title.split()[0] + str(len(straps_of)), straps_of))
        except SourceError as error:
            print(f"power_sources: {error}")
            if expected(str(error)):
                print(f"power_sources: self-test case refused as expected: {title}")
                continue
            print(f"SELF-TEST FAILED: {title}: refused for another reason")
            failed += 1
            continue
        print(f"SELF-TEST FAILED: {title}: accepted")
        failed += 1
    if failed:
        return 1
    print("power_sources: self-test passed")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR feed points of both levels")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "flow", "mastic_dpr", "results", "6_final.odb"),
                        help="the top's database (default build/flow/mastic_dpr/results/6_final.odb)")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", action="store_true", help="write the points into the configurations")
    action.add_argument("--check", action="store_true", help="fail when the committed points differ")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()

    print(f"power_sources: reading {arguments.odb}")
    try:
        blocks = generate(arguments.odb)
        stale = []
        for level, config in CONFIGS.items():
            path = os.path.join(ROOT, config)
            with open(path) as stream:
                before, current, after = split_config(stream.read(), config)
            if current == blocks[level]:
                print(f"power_sources: {config} is up to date")
                continue
            if arguments.write:
                with open(path, "w") as stream:
                    stream.write(before + blocks[level] + after)
                print(f"power_sources: {config} written")
            else:
                stale.append(config)
    except (SourceError, OSError) as error:
        print(f"power_sources: {error}")
        print("POWER SOURCES FAIL")
        return 1
    for config in stale:
        print(f"power_sources: {config} differs from the database; run scripts/power_sources.py --write")
    if arguments.check:
        print("POWER SOURCES FAIL" if stale else "POWER SOURCES PASS")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
