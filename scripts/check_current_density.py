#!/usr/bin/env python3
import argparse
import csv
import filecmp
import glob
import json
import os
import sys
from collections import defaultdict

from layout_reader import place, read_def, read_lef, wiring_boxes

PEAK_MARGIN = 1.25              # peak workload over the sign-off workload
LIMIT_SHARE = 0.70              # of the technology's DC limit
SUPPLY_MV = 1080.0
DROP_LIMIT_PCT = 2.0            # per rail, top and channel together, at the peak margin
CHANNEL_DROP_PCT = 0.5          # the channel's own share of it
TILE = 20.0
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Checker:
    def __init__(self):
        self.faults = 0

    def report(self, good, target, text):
        self.faults += 0 if good else 1
        print(f"{'ok  ' if good else 'FAIL'} {target}: {text}")


class Tiles:
    """Boxes by layer on a coarse grid, for point queries."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, layer, box, item):
        for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                self.tiles[layer, column, row].append((box, item))

    def at(self, layer, x, y):
        return [(box, item) for box, item in self.tiles.get((layer, int(x // TILE), int(y // TILE)), [])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]


# LAYOUT
def net_shapes(design, lef, net):
    """Supply wires, vias, block pins and the supply pins of every instance on the net."""
    shapes = Tiles()
    wiring = design["special"][net]
    for layer, box, via in wiring_boxes(design, wiring, lef):
        shapes.add(layer, box, None)
    for pin in design["pins"].values():
        if pin["net"] == net:
            for layer, box in pin["ports"]:
                shapes.add(layer, box, None)
    connected = {pin for instance, pin in wiring["pins"] if instance == "*"}
    named = {(instance, pin) for instance, pin in wiring["pins"] if instance not in ("*", "PIN")}
    for name, (master, at) in design["components"].items():
        macro = lef.macros.get(master)
        if not at or not macro:
            continue
        for pin, boxes in macro["pins"].items():
            if pin in connected or (name, pin) in named:
                for layer, box in boxes:
                    shapes.add(layer, place(box, at[0], at[1], at[2], *macro["size"]), None)
    return shapes


def instance_tiles(design, lef):
    tiles = Tiles()
    for name, (master, at) in design["components"].items():
        if at and master in lef.macros and lef.macros[master]["size"]:
            width, height = lef.macros[master]["size"]
            tiles.add("instance", place((0.0, 0.0, width, height), at[0], at[1], at[2], width, height), name)
    return tiles


def width_of(shapes, layer, start, end):
    """Narrowest drawn width across the run of a segment, looked up at its middle, then its ends."""
    horizontal = abs(end[0] - start[0]) > abs(end[1] - start[1])
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    for x, y in (middle, start, end):
        boxes = shapes.at(layer, x, y)
        if boxes:
            return min(box[3] - box[1] if horizontal else box[2] - box[0] for box, item in boxes)
    return None


# CURRENTS
def read_currents(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or any(column not in header for column in COLUMNS):
            raise SystemExit(f"FAIL parse: {path} has the header {header}, not the columns {COLUMNS}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields")
                layer0, x0, y0, layer1, x1, y1, current = (row[i] for i in index)
                yield layer0, (float(x0), float(y0)), layer1, (float(x1), float(y1)), abs(float(current))
            except ValueError as error:
                raise SystemExit(f"FAIL parse: {path} line {number} cannot be read ({error}): {','.join(row)}")


def cut_between(lef, lower, upper):
    order = [name for name in lef.order if lef.layers[name]["type"] in ("ROUTING", "CUT")]
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    if high - low != 2 or lef.layers[order[low + 1]]["type"] != "CUT":
        return None
    return order[low + 1]


def check_net(check, path, segments, net, shapes, instances, lef, worst):
    links = 0
    rows = 0
    strays = []
    for layer0, start, layer1, end, current in segments:
        rows += 1
        peak_ma = 1000.0 * current * PEAK_MARGIN
        if layer0 != layer1:
            cut = cut_between(lef, layer0, layer1)
            if cut is None:
                check.report(False, "segment", f"{net} joins {layer0} and {layer1}, which no single cut layer joins")
                continue
            # Each solver connection may stand for several cuts; it is held as one, an upper bound.
            layer, size, density = cut, 1, peak_ma
        else:
            layer = layer0
            size = width_of(shapes, layer, start, end)
            if size is None:
                owners = {item for box, item in instances.at("instance", *start)} & \
                         {item for box, item in instances.at("instance", *end)}
                if owners:
                    links += 1
                    continue
                strays.append(f"{net} {layer} {start}-{end} carries {peak_ma / PEAK_MARGIN:.4f} mA")
                continue
            density = peak_ma / size
        limit = lef.layers.get(layer, {}).get("dc")
        if not isinstance(limit, float):
            check.report(False, "limit", f"{layer} has no single DCCURRENTDENSITY in the technology LEF")
            continue
        use = density / limit
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use, net, start, end, current, size, density)
    for text in strays[:10]:
        check.report(False, "segment", f"{text} on no drawn shape of the net")
    if len(strays) > 10:
        check.report(False, "segment", f"{len(strays) - 10} more segments of {net} on no drawn shape")
    if rows == 0:
        check.report(False, "currents", f"{path} holds no segment")
    print(f"     {net}: {rows} segments, {links} links inside one instance left out")


def report_worst(check, lef, worst):
    for layer in [name for name in lef.order if name in worst]:
        use, net, start, end, current, size, density = worst[layer]
        unit = "cut" if lef.layers[layer]["type"] == "CUT" else "um"
        size_text = "one cut assumed" if unit == "cut" else f"{size:.3f} um wide"
        check.report(use <= LIMIT_SHARE, "em", f"{layer:<9} {100 * use:6.2f}% of {lef.layers[layer]['dc']:g} mA/{unit} "
                     f"(at most {100 * LIMIT_SHARE:.0f}%): {density:.4f} mA/{unit} at {PEAK_MARGIN} x workload, "
                     f"{net} ({start[0]:.2f}, {start[1]:.2f})-({end[0]:.2f}, {end[1]:.2f}), "
                     f"{1000 * current:.4f} mA, {size_text}")


# TAPS
def tap_currents(check, design, net, segments, figures):
    """Current through each of the net's pins: the segments that leave the pin's shape."""
    taps = [(name, layer, box) for name, pin in design["pins"].items() if pin["net"] == net
            for layer, box in pin["ports"]]
    if not taps:
        check.report(False, "taps", f"{net} has no pin")
        return

    def tap_at(layer, point):
        for index, (name, tap_layer, box) in enumerate(taps):
            if layer == tap_layer and box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6:
                return index
        return None

    currents = [0.0] * len(taps)
    for layer0, start, layer1, end, current in segments:
        first = tap_at(layer0, start)
        second = tap_at(layer1, end)
        if first == second:
            continue
        for index in (first, second):
            if index is not None:
                currents[index] += current
    for (name, layer, box), current in zip(taps, currents):
        print(f"     tap {net} {layer} x {(box[0] + box[2]) / 2:.2f} y {(box[1] + box[3]) / 2:.2f}: "
              f"{1000 * current:.3f} mA, {1000 * PEAK_MARGIN * current:.3f} mA at {PEAK_MARGIN} x workload")
    if figures:
        expected = figures.get("power_mw", 0.0) / SUPPLY_MV
        total = sum(currents)
        check.report(expected > 0 and abs(total - expected) <= 0.02 * expected, "taps",
                     f"{net} draws {1000 * total:.3f} mA through {len(taps)} pin shapes, "
                     f"{1000 * expected:.3f} mA from the run's power")


# STATIC DROP
def run_figures(check, run):
    path = os.path.join(run or "", "report.json")
    if not run or not os.path.exists(path):
        check.report(False, "report", f"{path} is missing")
        return None
    figures = json.load(open(path)).get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        check.report(False, "report", f"{path} has no ir_drop_pct or ir_drop_mv")
        return None
    return figures


def check_drop(check, level, own, channel):
    if own is None or (level == "rim_top" and channel is None):
        check.report(False, "drop", "no static drop to scale")
        return
    own_mv = PEAK_MARGIN * own["ir_drop_mv"]
    if level == "rim_channel":
        limit_mv = CHANNEL_DROP_PCT / 100 * SUPPLY_MV
        check.report(own_mv <= limit_mv, "drop", f"rim_channel at {PEAK_MARGIN} x workload: "
                     f"{PEAK_MARGIN * own['ir_drop_pct']:.3f}% ({own_mv:.2f} mV), "
                     f"the channel's share is {CHANNEL_DROP_PCT}% ({limit_mv:.2f} mV)")
        return
    channel_mv = PEAK_MARGIN * channel["ir_drop_mv"]
    limit_mv = DROP_LIMIT_PCT / 100 * SUPPLY_MV
    total_mv = own_mv + channel_mv
    check.report(total_mv <= limit_mv, "drop", f"rim_top at {PEAK_MARGIN} x workload: top {own_mv:.2f} mV "
                 f"+ channel {channel_mv:.2f} mV = {total_mv:.2f} mV ({100 * total_mv / SUPPLY_MV:.3f}%), "
                 f"limit {DROP_LIMIT_PCT}% ({limit_mv:.2f} mV)")


def main():
    parser = argparse.ArgumentParser(description="Holds the supply grid's current density, from a sign-off run's "
                                     "current files, to the electromigration target, and scales its static drop.")
    parser.add_argument("--level", choices=["rim_top", "rim_channel"], required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's output folder")
    parser.add_argument("--channel-run", help="the channel's sign-off run, for the top's total drop")
    parser.add_argument("--def", dest="def_file", help="the layout the run analysed; default: its layout/final.def")
    parser.add_argument("--current-def", help="the level's latest layout, which the run must have analysed")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    args = parser.parse_args()

    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    missing = [path for path in [def_file, args.current_def] + args.lef if path and not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: {', '.join(missing)} missing")
        return 1
    lef = read_lef(args.lef)
    design = read_def(def_file)
    check = Checker()

    # RUN
    if args.current_def:
        same = filecmp.cmp(def_file, args.current_def, shallow=False)
        check.report(same, "layout", f"the run's {def_file} {'matches' if same else 'differs from'} {args.current_def}")
    figures = run_figures(check, args.run)
    channel = run_figures(check, args.channel_run) if args.level == "rim_top" else None
    blocks = [name for name, (master, at) in design["components"].items()
              if lef.macros.get(master, {}).get("class") == "BLOCK"]
    if blocks and figures:
        check.report(figures.get("macro_power_mw", 0.0) > 0.0, "load",
                     f"{len(blocks)} macros draw {figures.get('macro_power_mw', 0.0):.2f} mW "
                     f"of {figures.get('power_mw', 0.0):.2f} mW in the run")

    # CURRENT DENSITY
    supplies = [net for net, wiring in design["special"].items() if wiring["use"] in ("POWER", "GROUND")]
    files = {os.path.basename(path).split(".")[0]: path for path in glob.glob(os.path.join(args.run, "ir", "*.current.csv"))}
    instances = instance_tiles(design, lef)
    worst = {}
    for net in supplies:
        if net not in files:
            check.report(False, "currents", f"no current file for {net} in {args.run}/ir")
            continue
        segments = list(read_currents(files[net]))
        check_net(check, files[net], segments, net, net_shapes(design, lef, net), instances, lef, worst)
        tap_currents(check, design, net, segments, figures)
    if not supplies:
        check.report(False, "currents", "the DEF has no supply net")
    report_worst(check, lef, worst)

    check_drop(check, args.level, figures, channel)
    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
