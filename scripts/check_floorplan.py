#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import fnmatch
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    sys.exit(subprocess.run(command).returncode)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Utilization counts every placed instance but fill and decap (standard cells,
# taps, macros and hardened blocks at their outline) over the core area. The
# clock tree, hold buffers and timing repair come after placement and add
# about 3 to 7 points at these densities, so a placed database must lie up to
# 7 points below the target. A finished one must lie within 2 points.
PLACED_BELOW = 7.0
PLACED_ABOVE = 1.0
FINAL_BAND = 2.0

TARGETS = {
    "dpr_partition": {
        "utilization": 53.0,
        "max_layer": "M5",
        "supply_pin_layer": "M6",
        "pin_edges": [("north", "*")],
        "banks": "fakeram_256x64",
        "hold_strip_um": 4.0,
        "chains": 8,
        "synchronizers": ["*reset_sync*u_stage*"],
        "blocks": [],
    },
    "mastic_dpr": {
        "utilization": 54.0,
        "max_layer": "M7",
        "supply_pin_layer": None,
        "pin_edges": [("west", "s_axis_*"), ("east", "m_axis_*"), ("north", "*")],
        "regfiles": "fakeregfile_128x64",
        "blocks": ["u_part0", "u_part1", "u_part2", "u_part3"],
        "max_channel_um": 10.0,
        "chains": 8,
        "synchronizers": ["*reset_sync*u_stage*"],
    },
}

FILL_PREFIXES = ("FILLER", "DECAP")


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def flow_settings(level, names):
    """Values as the flow sees them, from the level's own configuration."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-C", ROOT, "-f", os.path.join(flow_home, "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", "FLOW_HOME=" + flow_home]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        key, _, value = line.partition(":")
        if key in names:
            values[key] = value.strip()
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(item):
    box = item.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def check_utilization(check, block, target, stage):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * used / core_area
    if stage == "place":
        low, high = target - PLACED_BELOW, target + PLACED_ABOVE
    else:
        low, high = target - FINAL_BAND, target + FINAL_BAND
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1f}% outside {low:.1f} to {high:.1f}% ({stage})")
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2 core, target {target:.0f}%")


# ----------------------------------------------------------------------------
# Macros and blocks
# ----------------------------------------------------------------------------

def insts_of(block, master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def check_banks(check, block, master_name, strip_um):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    tolerance = block.getDbUnitsPerMicron()
    banks = insts_of(block, master_name)
    check.expect(len(banks) == 4, f"{len(banks)} {master_name} banks, expected 4")
    soft = [box_of(blockage) for blockage in block.getBlockages() if blockage.isSoft()]
    for bank in banks:
        x0, y0, x1, y1 = box_of(bank)
        name = bank.getName()
        status = bank.getPlacementStatus()
        check.expect(status in ("FIRM", "LOCKED", "COVER"), f"{name} placement status {status}")
        if (x0 + x1) / 2 < middle:
            check.expect(bank.getOrient() == "MY", f"{name} in the west column is {bank.getOrient()}, not MY")
            check.expect(abs(x0 - core.xMin()) <= tolerance, f"{name} is not flush with the core's west edge")
            strip = (x1, y0, x1 + int(strip_um * block.getDbUnitsPerMicron()), y1)
        else:
            check.expect(bank.getOrient() == "R0", f"{name} in the east column is {bank.getOrient()}, not R0")
            check.expect(abs(x1 - core.xMax()) <= tolerance, f"{name} is not flush with the core's east edge")
            strip = (x0 - int(strip_um * block.getDbUnitsPerMicron()), y0, x0, y1)
        covered = any(b[0] <= strip[0] and b[2] >= strip[2] and b[1] <= strip[1] and b[3] >= strip[3]
                      for b in soft)
        check.expect(covered, f"{name} has no soft blockage of {strip_um} um in front of its pins")


def check_regfiles(check, block, master_name, partitions_top):
    regfiles = insts_of(block, master_name)
    check.expect(len(regfiles) == 4, f"{len(regfiles)} {master_name} macros, expected 4")
    for regfile in regfiles:
        check.expect(regfile.getOrient() in ("R0", "MY"),
                     f"{regfile.getName()} is {regfile.getOrient()}, not upright (R0 or MY)")
        check.expect(box_of(regfile)[1] >= partitions_top,
                     f"{regfile.getName()} is not in the north strip")


def check_partitions(check, block, names, max_channel_um):
    parts = [block.findInst(name) for name in names]
    if not check.expect(all(parts), f"partition instances missing among {names}"):
        return 0
    boxes = [box_of(part) for part in parts]
    core = block.getCoreArea()
    tolerance = block.getDbUnitsPerMicron()
    hard = [box_of(blockage) for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, part, box in zip(names, parts, boxes):
        check.expect(part.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{name} placement status {part.getPlacementStatus()}")
        check.expect(abs(box[1] - core.yMin()) <= tolerance, f"{name} is not on the core's south edge")
    for (west_name, west), (east_name, east) in zip(zip(names, boxes), zip(names[1:], boxes[1:])):
        channel = um(block, east[0] - west[2])
        if not check.expect(0 < channel <= max_channel_um,
                            f"channel {west_name} to {east_name} is {channel:.2f} um, not in (0, {max_channel_um}]"):
            continue
        gap = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        covered = any(b[0] <= gap[0] and b[2] >= gap[2] and b[1] <= gap[1] and b[3] >= gap[3] for b in hard)
        check.expect(covered, f"channel {west_name} to {east_name} has no hard placement blockage")
    return max(box[3] for box in boxes)


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def pin_edge(block, bpin):
    die = block.getDieArea()
    edges = set()
    for box in bpin.getBoxes():
        if box.yMax() == die.yMax():
            edges.add("north")
        if box.yMin() == die.yMin():
            edges.add("south")
        if box.xMin() == die.xMin():
            edges.add("west")
        if box.xMax() == die.xMax():
            edges.add("east")
    return edges


def check_pins(check, block, tech, target, max_layer):
    top_level = tech.findLayer(max_layer).getRoutingLevel()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if target["supply_pin_layer"]:
                layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
                check.expect(layers == {target["supply_pin_layer"]},
                             f"supply pin {name} on {sorted(layers)}, not {target['supply_pin_layer']}")
            continue
        edge = next(side for side, pattern in target["pin_edges"] if fnmatch.fnmatchcase(name, pattern))
        pins = list(bterm.getBPins())
        if not check.expect(pins and all(pin.getPlacementStatus() != "NONE" for pin in pins),
                            f"pin {name} is not placed"):
            continue
        for pin in pins:
            check.expect(edge in pin_edge(block, pin), f"pin {name} is not on the {edge} edge")
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                check.expect(2 <= level <= top_level,
                             f"pin {name} on {box.getTechLayer().getName()}, outside M2 to {max_layer}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_buffer(master):
    name = master.getName()
    return name.startswith(("BUF", "HB")) or name.startswith("INV")


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def scan_loads(net, scan_in_name, seen=None):
    """Scan inputs reached from a net, through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.getName().startswith("DLL") and pin == "D" and inst.getName().startswith("scan_lockup"):
            found.append(("lockup", inst))
        elif master.isBlock() and pin.startswith(scan_in_name + "["):
            found.append(("block", inst))
        elif is_buffer(master) and not master.isBlock():
            output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
            if output is not None:
                found += scan_loads(output.getNet(), scan_in_name, seen)
    return found


def reaches_port(net, port_name, seen=None):
    seen = seen if seen is not None else set()
    if net is None or net.getId() in seen:
        return False
    seen.add(net.getId())
    if any(bterm.getName() == port_name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst.getMaster()) and not inst.getMaster().isBlock():
            output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
            if output is not None and reaches_port(output.getNet(), port_name, seen):
                return True
    return False


def enable_source(iterm, enable_port):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == enable_port for bterm in net.getBTerms()):
            return True
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst().getMaster()):
            return False
        source = drivers[0].getInst().findITerm("A")
        net = source.getNet() if source else None
    return False


def check_chains(check, block, target):
    count = target["chains"]
    in_chain = {}
    for k in range(count):
        port = block.findBTerm(f"scan_in[{k}]")
        if not check.expect(port is not None and port.getNet() is not None, f"scan_in[{k}] is not connected"):
            continue
        net = port.getNet()
        stages, clocks, ended = 0, [], False
        for _ in range(200000):
            if reaches_port(net, f"scan_out[{k}]"):
                ended = True
                break
            loads = scan_loads(net, "scan_in")
            if not check.expect(len(loads) == 1, f"chain {k} forks or stops after {stages} stages ({len(loads)} scan loads)"):
                break
            kind, inst = loads[0]
            name = inst.getName() if kind != "block" else f"{inst.getName()}/scan_in[{k}]"
            if not check.expect(name not in in_chain, f"{name} is in chains {in_chain.get(name)} and {k}"):
                break
            in_chain[name] = k
            stages += 1
            if kind == "flop":
                clocks.append(clock_port(inst.findITerm("CLK")))
                net = inst.findITerm("QN").getNet()
            elif kind == "lockup":
                clocks.append("lockup")
                net = inst.findITerm("Q").getNet()
            else:
                clocks.append("block")
                net = inst.findITerm(f"scan_out[{k}]").getNet()
        check.expect(ended, f"chain {k} does not reach scan_out[{k}]")
        # A change of clock port needs a lockup latch between the two flops
        previous = None
        for clock in clocks:
            if clock in ("lockup", "block"):
                previous = None if clock == "lockup" else previous
                continue
            check.expect(previous is None or previous == clock,
                         f"chain {k} changes clock from {previous} to {clock} without a lockup latch")
            previous = clock
        print(f"chain {k}: {stages} stages")

    # Every flop but the listed synchronizers in exactly one chain
    enable_port = "scan_en"
    missing = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getName().startswith("SDFH"):
            check.expect(enable_source(inst.findITerm("SE"), enable_port), f"{name} SE is not on {enable_port}")
            if name not in in_chain:
                missing.append(name)
        elif master.getName().startswith("DFF"):
            synchronizer = any(fnmatch.fnmatchcase(name, pattern) for pattern in target["synchronizers"])
            check.expect(synchronizer, f"{name} ({master.getName()}) is a flop without scan")
            check.expect(name not in in_chain, f"synchronizer {name} is in a chain")
    check.expect(not missing, f"{len(missing)} scan flops outside every chain, first {missing[:3]}")
    print(f"chains: {len(in_chain)} stages in {count} chains")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--db", help="database or DEF (default: the level's 3_place.odb)")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    check = Checker()

    settings = flow_settings(arguments.level, ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"])
    check.expect(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {target['max_layer']}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not M2")

    path = arguments.db or os.path.join(ROOT, "build", "flow", arguments.level, "results", "3_place.odb")
    if not os.path.exists(path):
        print(f"FAIL: {path} does not exist")
        return 1
    if path.endswith(".def"):
        from openroad import Design, Tech
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
        kit = Tech()
        kit.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
        for name in sorted(os.listdir(lef_dir)):
            if name.startswith(("asap7sc7p5t_28_R_", "asap7sc7p5t_28_L_", "asap7sc7p5t_28_SL_",
                                "fakeram_256x64", "fakeregfile_128x64")):
                kit.readLef(os.path.join(lef_dir, name))
        design = Design(kit)
        design.readDef(path)
        db = kit.getDB()
    else:
        db = odb.read_db(odb.dbDatabase.create(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL: {path} holds no design")
        return 1
    block = chip.getBlock()
    tech = db.getTech()

    check_utilization(check, block, target["utilization"], arguments.stage)
    if "banks" in target:
        check_banks(check, block, target["banks"], target["hold_strip_um"])
    if target["blocks"]:
        partitions_top = check_partitions(check, block, target["blocks"], target["max_channel_um"])
        check_regfiles(check, block, target["regfiles"], partitions_top)
    check_pins(check, block, tech, target, target["max_layer"])
    check_chains(check, block, target)

    for failure in check.failures[:50]:
        print(f"FAIL: {failure}")
    if len(check.failures) > 50:
        print(f"FAIL: {len(check.failures) - 50} more")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
