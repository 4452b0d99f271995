#!/usr/bin/env python3
"""IR drop map of one level and one rail from a sign-off run, drawn by KLayout as a small PNG.

The drop of every cell terminal in the run's ir/RAIL.voltage.csv is binned on a raster, and the worst
drop of each bin is drawn in one of ten colours. On top of it the picture shows the macros and
partitions from the level's DEF, the supply taps from the level's sign-off configuration (white
squares), the multiplier arrays (the Farrow interpolators of the four lanes) where the level has them,
and the worst instance (black square). Needs a Python with the klayout module.
Usage: ir_map.py LEVEL RAIL RUN_DIR DEF TOML OUT.png [--lef LEF ...] [--supply 1.20] [--bin 8.0]
"""
import argparse
import csv
import math
import os
import re
import sys
import tempfile
import tomllib

import klayout.db as kdb
import klayout.lay as klay

# Macro sizes in um, from the kit's and the partition's abstracts.
SIZES = {}


def lef_sizes(paths):
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+)(?:(?!END\s+\1).)*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S):
            SIZES[name] = (float(width), float(height))


def read_def(path):
    """Die size and the placed blocks (name, master, x, y, width, height) in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"ir_map: no DIEAREA in {path}")
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    blocks = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master in SIZES:
            w, h = SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocks.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, w, h))
    return width, height, blocks


def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 160)), (0.6, (120, 200, 60)), (0.8, (250, 210, 40)),
             (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("rail", choices=["VDD", "VSS"])
    parser.add_argument("run")
    parser.add_argument("def_file")
    parser.add_argument("toml")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--supply", type=float, default=1.20)
    parser.add_argument("--bin", type=float, default=8.0, help="raster bin in um")
    parser.add_argument("--label", default="", help="run that made the figures, printed in the title")
    args = parser.parse_args()

    lef_sizes(args.lef)
    die_w, die_h, blocks = read_def(args.def_file)
    config = tomllib.load(open(args.toml, "rb"))
    # A level without power sources in its configuration is fed at all of its supply pins.
    sources = config.get("power", {}).get("sources", {}).get(args.rail, [])

    csv_path = os.path.join(args.run, "ir", f"{args.rail}.voltage.csv")
    columns = int(math.ceil(die_w / args.bin))
    rows = int(math.ceil(die_h / args.bin))
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    farrow = {}
    count = 0
    with open(csv_path) as file:
        for record in csv.DictReader(file):
            x = float(record["X location"])
            y = float(record["Y location"])
            voltage = float(record["Voltage"])
            drop = (args.supply - voltage) if args.rail == "VDD" else voltage
            count += 1
            column = min(int(x / args.bin), columns - 1)
            row = min(int(y / args.bin), rows - 1)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
            name = record["Instance"].replace("\\", "")
            # among equal drops a logic cell names the spot rather than a filler
            if worst is None or drop > worst[0] or (drop == worst[0] and worst[1].startswith("FILLER")
                                                    and not name.startswith("FILLER")):
                worst = (drop, name, x, y)
            lane = re.match(r"(.*g_track\[(\d+)\]\.u_lane)/u_farrow/", name)
            if lane:
                farrow.setdefault(lane.group(1), []).append((x, y))
    if not count:
        sys.exit(f"ir_map: {csv_path} holds no terminals")

    top = worst[0] if worst[0] > 0 else 1e-9
    levels = 10
    layout = kdb.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell(args.level)
    styles = {}

    def layer(number, fill, frame, width=1):
        styles[number] = (fill, frame, width)
        return layout.layer(number, 0)

    def rgb(triple):
        return (triple[0] << 16) | (triple[1] << 8) | triple[2]

    # RASTER: runs of equal colour along each row are merged into one box
    colour_layers = [layer(10 + level, rgb(colour(level / (levels - 1))), rgb(colour(level / (levels - 1))))
                     for level in range(levels)]
    empty = layer(9, 0xEBEBEB, 0xEBEBEB)
    for row in range(rows):
        column = 0
        while column < columns:
            value = grid[row][column]
            shade = -1 if value is None else min(levels - 1, int(value / top * levels))
            end = column
            while end + 1 < columns:
                next_value = grid[row][end + 1]
                next_shade = -1 if next_value is None else min(levels - 1, int(next_value / top * levels))
                if next_shade != shade:
                    break
                end += 1
            target = empty if shade < 0 else colour_layers[shade]
            cell.shapes(target).insert(kdb.DBox(column * args.bin, row * args.bin,
                                                min((end + 1) * args.bin, die_w), min((row + 1) * args.bin, die_h)))
            column = end + 1

    # OVERLAYS
    # KLayout paints the later layers of its list over the earlier ones
    outline = layer(101, None, 0x000000, width=2)
    blocks_layer = layer(102, None, 0xFFFFFF, width=2)
    farrow_layer = layer(103, None, 0xFFFFFF, width=1)
    taps = layer(104, 0xFFFFFF, 0x000000, width=1)
    worst_layer = layer(105, 0x000000, 0xFFFFFF, width=1)
    labels = layer(106, None, 0xFFFFFF)
    legend = layer(107, None, 0x000000)
    cell.shapes(outline).insert(kdb.DBox(0, 0, die_w, die_h))
    text_size = max(die_w, die_h) / 60
    for name, master, x, y, w, h in blocks:
        label = name
        if "u_buffer_a" in name:
            label = "capture buffer A"
        elif "u_buffer_b" in name:
            label = "capture buffer B"
        elif "gain_schedule" in name:
            label = "gain schedule SRAM"
        cell.shapes(blocks_layer).insert(kdb.DBox(x, y, x + w, y + h))
        cell.shapes(labels).insert(kdb.DText(label, kdb.DTrans(x + text_size / 2, y + h - 1.5 * text_size)))
    # each lane's multiplier array as the box of the middle 80% of its cells in x and in y
    for lane, points in sorted(farrow.items()):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        x0, x1 = xs[len(xs) // 10], xs[len(xs) * 9 // 10]
        y0, y1 = ys[len(ys) // 10], ys[len(ys) * 9 // 10]
        number = re.search(r"g_track\[(\d+)\]", lane).group(1)
        cell.shapes(farrow_layer).insert(kdb.DBox(x0, y0, x1, y1))
        cell.shapes(labels).insert(kdb.DText(f"lane {number} multipliers", kdb.DTrans(x0 + text_size / 2, y0 + text_size / 2)))
    mark = max(die_w, die_h) / 80
    for layer_name, x, y in sources:
        cell.shapes(taps).insert(kdb.DBox(x - mark, y - mark, x + mark, y + mark))
    drop, name, x, y = worst
    cell.shapes(worst_layer).insert(kdb.DBox(x - mark, y - mark, x + mark, y + mark))

    # TITLE AND SCALE, below the layout
    lines = [f"{args.level} {args.rail}: worst drop {drop * 1000:.2f} mV, {100 * drop / args.supply:.3f}% of "
             f"{args.supply:.2f} V" + (f" ({args.label})" if args.label else ""),
             f"at ({x:.0f}, {y:.0f}) um: {name}",
             f"colours: ten steps from 0 (blue) to {top * 1000:.2f} mV (red), worst of each {args.bin:.0f} um bin",
             (f"white squares: the {len(sources)} {args.rail} taps; black square: the worst cell" if sources else
              "fed at all its supply pins; black square: the worst cell")]
    for number, line in enumerate(lines):
        cell.shapes(legend).insert(kdb.DText(line, kdb.DTrans(0, -(number + 1) * 1.6 * text_size)))
    for level in range(levels):
        size = die_w / levels
        cell.shapes(colour_layers[level]).insert(kdb.DBox(level * size, -(len(lines) + 2.5) * 1.6 * text_size,
                                                          (level + 1) * size, -(len(lines) + 1) * 1.6 * text_size))

    scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
    scratch.close()
    layout.write(scratch.name)
    view = klay.LayoutView()
    view.load_layout(scratch.name, True)
    os.unlink(scratch.name)
    found = view.begin_layers()
    while not found.at_end():
        node = found.current().dup()
        fill, frame, width = styles[node.source_layer]
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        node.frame_color = frame
        node.width = width
        view.set_layer_properties(found, node)
        found.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", f"{text_size}")
    view.set_config("text-font", "0")
    view.max_hier()
    # wide enough for the legend's longest line
    right = max(die_w * 1.02, 0.68 * text_size * max(len(line) for line in lines))
    bottom = -(len(lines) + 3) * 1.6 * text_size
    view.zoom_box(kdb.DBox(-die_w * 0.02, bottom, right, die_h * 1.02))
    height_px = 900
    width_px = int(height_px * (right + die_w * 0.02) / (die_h * 1.02 - bottom)) + 1
    view.save_image(args.out, width_px, height_px)
    print(f"IR_MAP {args.level} {args.rail}: worst {drop * 1000:.3f} mV ({100 * drop / args.supply:.3f}%) at "
          f"({x:.1f}, {y:.1f}) {name}, {count} terminals, written {args.out}")


if __name__ == "__main__":
    main()
