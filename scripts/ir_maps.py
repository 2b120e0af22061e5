#!/usr/bin/env python3
# ============================================================================
# ir_maps.py : static drop maps at 1.25 times peak power
# ============================================================================
#
# Usage: scripts/ir_maps.py [--signoff LEVEL=DIR ...] [--out DIR] [--self-test]
#
# signoff's ir check solves each rail at the workload's own power and writes
# the voltage at every supply pin (ir/NET.voltage.csv). Its sources are
# ideal and every instance draws a fixed current, so the drop is linear in
# the load, and the maps show signoff's drop times 1.25. The activity and
# power of that run are written on each picture and beside it.

import argparse
import csv
import json
import math
import os
import sys
import tempfile
import tomllib

import klayout.db as kdb
import klayout.lay as klay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = ("dpr_partition", "mastic_dpr")
NETS = ("VDD", "VSS")
PEAK_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0

# Color steps from no drop to the level's share at 1.25 times peak power,
# and one more for any bin above it
COLORS = (0x30309a, 0x2050d0, 0x2080f0, 0x20b0f0, 0x30d0c0, 0x50e080,
           0x90f050, 0xd0f040, 0xf0d030, 0xf0a030, 0xf07030, 0xe03020)
OVER = 0x900090
BINS_ALONG = 320
IMAGE_WIDTH = 1400


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise MapError(f"{path}: {error}") from None


def level_settings(level):
    """The workload, its window and the level's share of the drop limit."""
    config_path = os.path.join(ROOT, "signoff", f"{level}.toml")
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    power = config.get("power", {})
    limit = None
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        with open(os.path.join(ROOT, include), "rb") as stream:
            limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct", limit)
    if limit is None or "workload" not in power:
        raise MapError(f"{config_path} gives no workload or no limits.ir_drop_pct")
    return power, float(limit)


def voltages(path):
    """(x, y, volts) of every supply pin in signoff's voltage file."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MapError(f"{path} is missing or empty")
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not wanted <= set(reader.fieldnames or []):
            raise MapError(f"{path}: the header lacks {', '.join(sorted(wanted - set(reader.fieldnames or [])))}")
        for number, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise MapError(f"{path} line {number} cannot be read: {row}") from None
    if not points:
        raise MapError(f"{path} holds no pin")
    return points


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def render(png, points, full_scale, lines):
    """Worst drop per bin as colored boxes, with the text lines above and a scale below."""
    x0 = min(x for x, _, _ in points)
    y0 = min(y for _, y, _ in points)
    x1 = max(x for x, _, _ in points)
    y1 = max(y for _, y, _ in points)
    width, height = max(x1 - x0, 1.0), max(y1 - y0, 1.0)
    size = max(width, height) / BINS_ALONG
    columns, rows = int(width / size) + 1, int(height / size) + 1
    worst = {}
    for x, y, drop in points:
        key = (int((x - x0) / size), int((y - y0) / size))
        worst[key] = max(drop, worst.get(key, drop))

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    layers = [layout.layer(index + 1, 0) for index in range(len(COLORS) + 1)]
    frame = layout.layer(100, 0)
    text = layout.layer(101, 0)

    def step(drop):
        return min(int(len(COLORS) * drop / full_scale), len(COLORS)) if full_scale > 0 else len(COLORS)

    # Bins in runs of one color along each row
    for row in range(rows):
        column = 0
        while column < columns:
            if (column, row) not in worst:
                column += 1
                continue
            color = step(worst[(column, row)])
            end = column + 1
            while end < columns and (end, row) in worst and step(worst[(end, row)]) == color:
                end += 1
            cell.shapes(layers[color]).insert(kdb.DBox(x0 + column * size, y0 + row * size,
                                                        x0 + end * size, y0 + (row + 1) * size))
            column = end
    cell.shapes(frame).insert(kdb.DBox(x0, y0, x0 + columns * size, y0 + rows * size))

    # Scale below the map
    letter = min(width / 75, width / (0.85 * max(len(line) for line in lines)))
    bar = width / (len(COLORS) + 1)
    bottom = y0 - 4 * letter
    for index in range(len(COLORS) + 1):
        cell.shapes(layers[index]).insert(kdb.DBox(x0 + index * bar, bottom, x0 + (index + 1) * bar, bottom + 1.5 * letter))
    for index in range(len(COLORS) + 1):
        label = kdb.DText(f"{100 * full_scale * index / len(COLORS):.2f}%", x0 + index * bar, bottom - 1.8 * letter)
        label.size = 0.8 * letter
        cell.shapes(text).insert(label)

    # Title lines above the map
    top = y0 + rows * size + 1.5 * letter
    for index, line in enumerate(reversed(lines)):
        item = kdb.DText(line, x0, top + index * 1.6 * letter)
        item.size = letter
        cell.shapes(text).insert(item)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "IR_MAP"
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        number = view.cellview(index).layout().get_info(node.layer_index()).layer
        if number <= len(COLORS) + 1:
            color = COLORS[number - 1] if number <= len(COLORS) else OVER
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
        else:
            node.fill_color = 0xffffff
            node.frame_color = 0x000000
            node.dither_pattern = 1
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.max_hier()
    box = kdb.DBox(x0 - 2 * letter, bottom - 3 * letter, x0 + width + 2 * letter, top + len(lines) * 1.6 * letter + letter)
    view.zoom_box(box)
    view.save_image(png, IMAGE_WIDTH, int(IMAGE_WIDTH * box.height() / box.width()))


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def level_maps(level, folder, out):
    power, share = level_settings(level)
    report = read_json(os.path.join(folder, "report.json"))
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            raise MapError(f"{folder}/report.json has no figure {name}; signoff's power and ir must have run")
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1000
    window = [figures.get(f"bench_{power.get(key, '')}") for key in ("from_ns", "to_ns")]
    window_text = (f"{window[0]:.1f} to {window[1]:.1f} ns" if None not in window
                   else f"from {power.get('from_ns', 'start')} to {power.get('to_ns', 'end')}")
    macro = f", of which macros {figures['macro_power_mw']:.1f} mW" if "macro_power_mw" in figures else ""
    activity = (f"Activity: workload run {power['workload']} on the final netlist, averaged over the scatter "
                f"window {window_text}")

    print(f"ir_maps: {level}: {activity}")
    print(f"ir_maps: {level}: power {figures['power_mw']:.1f} mW{macro}, supply {supply:.3f} V, "
          f"signoff's worst {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.2f} mV)")

    worst_pct = {}
    for net in NETS:
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        print(f"ir_maps: reading {path}")
        pins = voltages(path)
        drops = [(x, y, PEAK_SCALE * (supply - volts if net == "VDD" else volts) / supply) for x, y, volts in pins]
        worst = max(drops, key=lambda point: point[2])
        worst_pct[net] = 100 * worst[2]
        lines = [
            f"{level} {net} static {'drop' if net == 'VDD' else 'rise'} at {PEAK_SCALE:g} x peak-workload power",
            activity,
            f"Power {figures['power_mw']:.1f} mW{macro}, scaled by {PEAK_SCALE:g}; drop is linear in the load current",
            f"Worst {100 * worst[2]:.3f}% of {supply:.2f} V at ({worst[0]:.1f}, {worst[1]:.1f}) um; "
            f"level share {PEAK_SCALE * share:.2f}%, block total {TOTAL_LIMIT_PCT:g}%",
        ]
        png = os.path.join(out, f"{level}_{net}.png")
        render(png, drops, PEAK_SCALE * share / 100, lines)
        with open(os.path.join(out, f"{level}_{net}.txt"), "w") as stream:
            stream.write("\n".join(lines) + f"\nColor scale 0 to {PEAK_SCALE * share:.2f}%, magenta above.\n")
        print(f"ir_maps: wrote {png}: worst {100 * worst[2]:.3f}% at 1.25 x peak")

    # signoff's figure counts logic cells and macros only, so the map's worst,
    # which also sees taps and fill, can only be the same or higher.
    if max(worst_pct.values()) < PEAK_SCALE * figures["ir_drop_pct"] * 0.99:
        raise MapError(f"{level}: the voltage files give {max(worst_pct.values()):.3f}%, below signoff's "
                       f"{figures['ir_drop_pct']:.3f}% times {PEAK_SCALE:g}; they are from another run")
    return worst_pct


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test(out):
    """A synthetic run must map to 1.25 times its drop, and a broken row must stop the script."""
    folder = tempfile.mkdtemp(prefix="ir_maps_")
    os.makedirs(os.path.join(folder, "ir"))
    supply = 0.7
    for net, base in (("VDD", supply), ("VSS", 0.0)):
        with open(os.path.join(folder, "ir", f"{net}.voltage.csv"), "w") as stream:
            stream.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for index in range(400):
                x, y = index % 20 * 5.0, index // 20 * 5.0
                drop = 0.0028 * math.exp(-((x - 50) ** 2 + (y - 50) ** 2) / 800)
                volts = base - drop if net == "VDD" else drop
                stream.write(f"cell{index},{net},M1,{x:.4f},{y:.4f},{volts:.6f}\n")
    figures = {"power_mw": 10.0, "ir_drop_mv": 2.8, "ir_drop_pct": 0.4, "bench_scatter_start_ns": 300.0,
               "bench_scatter_end_ns": 2300.0}
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump({"figures": figures}, stream)

    worst = level_maps("dpr_partition", folder, out)
    if any(abs(value - 0.5) > 1e-6 for value in worst.values()):
        print(f"SELF-TEST FAILED: worst {worst}, expected 0.5% on both rails")
        return 1
    print("ir_maps: the synthetic 0.4% drop was mapped as 0.5% at 1.25 x peak")

    with open(os.path.join(folder, "ir", "VSS.voltage.csv"), "a") as stream:
        stream.write("cell400,VSS,M1,12.0000,nan-value\n")
    try:
        level_maps("dpr_partition", folder, out)
    except MapError as error:
        print(f"ir_maps: {error}")
        print("ir_maps: self-test passed, the broken row was refused")
        return 0
    print("SELF-TEST FAILED: a broken row was read")
    return 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="static drop maps at 1.25 times peak power")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="signoff's output of a level (default build/signoff/LEVEL)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "metrics", "ir_maps"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.self_test:
        return self_test(tempfile.mkdtemp(prefix="ir_maps_out_"))

    folders = {level: os.path.join(ROOT, "build", "signoff", level) for level in LEVELS}
    for entry in arguments.signoff:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--signoff takes LEVEL=DIR with LEVEL one of {', '.join(LEVELS)}")
        folders[level] = path

    try:
        worst = {level: level_maps(level, folder, arguments.out) for level, folder in folders.items()}
    except MapError as error:
        print(f"ir_maps: {error}")
        print("IR MAPS FAIL")
        return 1

    # The levels' drops add: the top's reaches the partition pins, and the
    # partition's own comes on top of it.
    for net in NETS:
        total = sum(worst[level][net] for level in LEVELS)
        print(f"ir_maps: {net} at {PEAK_SCALE:g} x peak: top {worst['mastic_dpr'][net]:.3f}% + partition "
              f"{worst['dpr_partition'][net]:.3f}% = {total:.3f}% at most, against {TOTAL_LIMIT_PCT:g}%")
    print(f"IR MAPS WRITTEN to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
