#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_reader import ORIENT, overlaps, place, read_def, read_lef, wiring_boxes

ASPECT = 1.5                    # width over height
NOTCH_SHARE = (0.23, 0.27)      # of the outline's rectangle
CHANNEL_GAP = 30.0
ORIENTATIONS = {"u_ch3": "R0", "u_ch0": "MX", "u_ch1": "R180", "u_ch2": "R180"}
TAP_BAND = 60.0                 # tap margin along the top edge
TAPS_PER_RAIL = 5
HEADER_LAYERS = {"VDD": "TopMetal1", "VSS": "TopMetal1"}
TAP_LAYER = "TopMetal2"
TOP_SIGNAL_LAYER = "TopMetal1"
EDGE_REACH = 1.0                # pin centre to its edge
CORNER_REACH = 100.0            # ADC clock, reset and lanes to the notch's inner corner


class Checker:
    def __init__(self):
        self.faults = 0

    def report(self, good, target, text):
        self.faults += 0 if good else 1
        print(f"{'ok  ' if good else 'FAIL'} {target}: {text}")


# OUTLINE
def outline(check, die):
    """The die polygon as its bounding box and the missing lower-right rectangle."""
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        check.report(False, "outline", f"the die is not a rectangle with one corner notched: {die}")
        return box, None
    notch = (xs[1], ys[0], xs[2], ys[1])
    expected = {(xs[0], ys[0]), (xs[0], ys[2]), (xs[2], ys[2]), (xs[2], ys[1]), (xs[1], ys[1]), (xs[1], ys[0])}
    if set(die) != expected:
        check.report(False, "outline", f"the missing corner is not the lower-right one: {die}")
        return box, None
    width, height = box[2] - box[0], box[3] - box[1]
    check.report(abs(width / height - ASPECT) <= 0.01 * ASPECT, "outline",
                 f"{width:.2f} by {height:.2f} um, {width / height:.3f} to 1")
    share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / (width * height)
    check.report(NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1], "outline",
                 f"notch {notch[2] - notch[0]:.2f} by {notch[3] - notch[1]:.2f} um, {100 * share:.1f}% of the rectangle")
    return box, notch


# PARTITIONS
def partitions(check, design, lef):
    boxes = {}
    for name, expected in ORIENTATIONS.items():
        master, at = design["components"].get(name, (None, None))
        if master not in lef.macros or not at:
            check.report(False, "orientation", f"{name} is missing, unplaced or has no LEF")
            continue
        width, height = lef.macros[master]["size"]
        boxes[name] = place((0.0, 0.0, width, height), at[0], at[1], at[2], width, height)
        orient = ORIENT.get(at[2], at[2])
        check.report(orient == expected, "orientation", f"{name} {orient}, planned {expected}")
    return boxes


def channels(check, boxes):
    pairs = [("u_ch0", "u_ch1", 0), ("u_ch1", "u_ch2", 0), ("u_ch3", "u_ch0", 1)]
    for first, second, axis in pairs:
        if first not in boxes or second not in boxes:
            check.report(False, "channel", f"{first} or {second} is missing")
            continue
        a, b = boxes[first], boxes[second]
        gap = b[axis] - a[axis + 2]
        facing = a[1 - axis] < b[3 - axis] and b[1 - axis] < a[3 - axis]
        check.report(facing and 0.0 <= gap <= CHANNEL_GAP, "channel",
                     f"{first} to {second}: {gap:.2f} um{'' if facing else ', not facing each other'}")


# NOTCH
def instance_box(lef, master, at):
    width, height = lef.macros[master]["size"]
    return place((0.0, 0.0, width, height), at[0], at[1], at[2], width, height)


def notch_empty(check, design, lef, notch):
    found = []
    for name, (master, at) in design["components"].items():
        if not at:
            continue
        if master not in lef.macros or not lef.macros[master]["size"]:
            check.report(False, "notch", f"no LEF size for {master}, so {name} cannot be placed")
            return
        if overlaps(instance_box(lef, master, at), notch):
            found.append(f"instance {name}")
    for kind in ("nets", "special"):
        for name, wiring in design[kind].items():
            for layer, box, via in wiring_boxes(design, wiring, lef):
                if overlaps(box, notch):
                    found.append(f"{'via' if via else 'wire'} of {name} on {layer} at ({box[0]:.2f}, {box[1]:.2f})")
                    break
    for name, pin in design["pins"].items():
        if any(overlaps(box, notch) for layer, box in pin["ports"]):
            found.append(f"pin {name}")
    for text in found[:10]:
        check.report(False, "notch", f"{text} lies in the notch")
    if len(found) > 10:
        check.report(False, "notch", f"{len(found) - 10} more instances, nets and pins lie in the notch")
    if not found:
        check.report(True, "notch", "no instance, wire, via or pin enters the notch")


# PINS
def edge_rules(box, notch):
    """Pin groups as (text, test of a pin name, test of the pin centre)."""
    corner = (notch[0], notch[3])

    def left_inner(x, y):
        return abs(x - notch[0]) <= EDGE_REACH and notch[1] <= y <= notch[3]

    def top_inner(x, y):
        return abs(y - notch[3]) <= EDGE_REACH and notch[0] <= x <= notch[2]

    def near_corner(x, y):
        return (x - corner[0]) ** 2 + (y - corner[1]) ** 2 <= CORNER_REACH ** 2

    def far_edge(x, y):
        return abs(x - box[0]) <= EDGE_REACH and box[1] <= y <= box[3]

    def short_arm_bottom(x, y):
        return abs(y - box[1]) <= EDGE_REACH and box[0] <= x <= notch[0]

    def lane(name):
        match = re.fullmatch(r"adc_data\[(\d+)\]", name)
        return int(match.group(1)) // 16 if match else None

    return [
        ("ADC lanes 0 and 1 on the notch's left inner edge", lambda name: lane(name) in (0, 1),
         lambda x, y: left_inner(x, y) and near_corner(x, y)),
        ("ADC lanes 2 and 3 on the notch's top inner edge", lambda name: lane(name) in (2, 3),
         lambda x, y: top_inner(x, y) and near_corner(x, y)),
        ("ADC controls on an inner edge", lambda name: name in ("adc_valid", "adc_first"),
         lambda x, y: (left_inner(x, y) or top_inner(x, y)) and near_corner(x, y)),
        ("ADC clock and reset at the inner corner", lambda name: name in ("clk_adc", "rst_adc_n"),
         lambda x, y: (left_inner(x, y) or top_inner(x, y)) and near_corner(x, y)),
        ("output stream and register port on the far short edge",
         lambda name: re.match(r"(out_|reg_)", name) or name in ("clk_reg", "rst_reg_n"), far_edge),
        ("core clock, reset and test on the short arm's bottom edge",
         lambda name: name in ("clk_core", "rst_core_n", "test_mode", "scan_en") or re.match(r"scan_(in|out)\[", name),
         short_arm_bottom),
    ]


def pin_edges(check, design, box, notch):
    rules = edge_rules(box, notch)
    placed = {rule[0]: [] for rule in rules}
    misplaced = {rule[0]: [] for rule in rules}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if rule[1](name)), None)
        if rule is None:
            check.report(False, "pin-edge", f"{name} belongs to no interface with a planned edge")
            continue
        if len(pin["ports"]) != 1:
            misplaced[rule[0]].append(f"{name} has {len(pin['ports'])} placed shapes")
            continue
        layer, (x1, y1, x2, y2) = pin["ports"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        (placed if rule[2](x, y) else misplaced)[rule[0]].append(name if rule[2](x, y) else f"{name} at ({x:.2f}, {y:.2f})")
    for text, test, where in rules:
        if misplaced[text]:
            check.report(False, "pin-edge", f"{text}: {', '.join(misplaced[text][:6])}"
                         + (f" and {len(misplaced[text]) - 6} more" if len(misplaced[text]) > 6 else ""))
        else:
            check.report(bool(placed[text]), "pin-edge", f"{text}: {len(placed[text])} pins")


# SUPPLY TAPS
def supply_taps(check, design, box):
    for net, header_layer in HEADER_LAYERS.items():
        ports = [port for pin in design["pins"].values() if pin["net"] == net for port in pin["ports"]]
        headers = [shape for layer, shape, via in wiring_boxes(design, design["special"].get(net, {"points": [], "rects": []}))
                   if layer == header_layer and not via]
        faults = []
        good = 0
        for layer, shape in ports:
            before = len(faults)
            where = f"({(shape[0] + shape[2]) / 2:.1f}, {(shape[1] + shape[3]) / 2:.1f})"
            if layer != "TopMetal2":
                faults.append(f"tap at {where} on {layer}")
            if shape[1] < box[3] - TAP_BAND:
                faults.append(f"tap at {where} is not along the top edge, away from the notch")
            if not any(overlaps(shape, header) for header in headers):
                faults.append(f"tap at {where} is not on the {header_layer} header")
            good += len(faults) == before
        for text in faults:
            check.report(False, "taps", f"{net}: {text}")
        check.report(good == len(ports) == TAPS_PER_RAIL, "taps",
                     f"{net}: {good} of {len(ports)} taps on TopMetal2 along the top edge, planned {TAPS_PER_RAIL}")


# TAP REACH
# The chip comes in on the top metal from beyond the tap edge. Each tap needs a
# way up to the edge that no other net's metal crosses and that the abstract
# leaves unobstructed.
def tap_reach(check, design, lef, box, abstract):
    others = []
    for name, wiring in list(design["special"].items()) + list(design["nets"].items()):
        for layer, shape, via in wiring_boxes(design, wiring, lef):
            if layer == TAP_LAYER:
                others.append((name, shape))
    for name, pin in design["pins"].items():
        for layer, shape in pin["ports"]:
            if layer == TAP_LAYER:
                others.append((pin["net"], shape))
    macro = abstract.macros.get(design["name"]) if abstract else None
    if macro is None:
        check.report(False, "tap-abstract", f"no abstract of {design['name']} to read")
    for net in HEADER_LAYERS:
        taps = [shape for pin in design["pins"].values() if pin["net"] == net
                for layer, shape in pin["ports"] if layer == TAP_LAYER]
        good = 0
        for shape in taps:
            where = f"({(shape[0] + shape[2]) / 2:.1f}, {(shape[1] + shape[3]) / 2:.1f})"
            way = (shape[0], shape[1], shape[2], box[3])
            faults = []
            crossed = sorted({name for name, other in others if name != net and overlaps(way, other)})
            if crossed:
                faults.append(("tap-reach", f"the way up from the tap at {where} crosses {', '.join(crossed)}"))
            if macro is not None:
                if any(layer == TAP_LAYER and overlaps(way, other) for layer, other in macro["obstructions"]):
                    faults.append(("tap-abstract", f"the abstract obstructs the way up from the tap at {where}"))
                if not any(layer == TAP_LAYER and all(abs(a - b) < 0.001 for a, b in zip(shape, pin_shape))
                           for layer, pin_shape in macro["pins"].get(net, [])):
                    faults.append(("tap-abstract", f"the abstract has no pin at the tap at {where}"))
            for target, text in faults:
                check.report(False, target, f"{net}: {text}")
            good += not faults and macro is not None
        check.report(good == len(taps) > 0, "tap-reach",
                     f"{net}: {good} of {len(taps)} taps open to the chip on {TAP_LAYER} from beyond the top edge")


# LAYERS
def layers(check, design, lef):
    limit = lef.order.index(TOP_SIGNAL_LAYER)
    faults = []
    for name, wiring in design["nets"].items():
        used = {layer for layer, box, via in wiring_boxes(design, wiring, lef)}
        above = sorted(layer for layer in used if layer in lef.order and lef.order.index(layer) > limit)
        if above:
            faults.append(f"net {name} on {', '.join(above)}")
    for name, pin in design["pins"].items():
        for layer, shape in pin["ports"]:
            if pin["use"] not in ("POWER", "GROUND") and (layer not in lef.order or lef.order.index(layer) > limit):
                faults.append(f"pin {name} on {layer}")
    for name, wiring in design["special"].items():
        if wiring["use"] not in ("POWER", "GROUND") and "TopMetal2" in {point[0] for point in wiring["points"]}:
            faults.append(f"special net {name} ({wiring['use']}) on TopMetal2")
    for text in faults[:10]:
        check.report(False, "layers", text)
    if not faults:
        check.report(True, "layers", f"{len(design['nets'])} signal nets up to {TOP_SIGNAL_LAYER}, TopMetal2 for supplies only")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the routed top (DEF) to the outline, channel, notch, pin, tap and layer targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and partition LEFs")
    parser.add_argument("--abstract", required=True, help="the top's own abstract LEF")
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.abstract] + args.lef if not os.path.exists(path)]
    if missing:
        print(f"FAIL inputs: {', '.join(missing)} missing")
        return 1
    lef = read_lef(args.lef)
    design = read_def(args.def_file, nets=True)
    check = Checker()

    box, notch = outline(check, design["die"])
    boxes = partitions(check, design, lef)
    channels(check, boxes)
    if notch:
        notch_empty(check, design, lef, notch)
        pin_edges(check, design, box, notch)
        supply_taps(check, design, box)
        tap_reach(check, design, lef, box, read_lef([args.abstract]))
    layers(check, design, lef)

    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
