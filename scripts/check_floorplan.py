#!/usr/bin/env python3
import argparse
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_MASTERS = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOPS = re.compile(r"^sg13g2_(dfrbp|dfrbpq)_")
SKIPPED_MASTERS = re.compile(r"^sg13g2_(fill|decap)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")
AND_GATES = re.compile(r"^sg13g2_and2_")
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP_OUTPUTS = ("Q", "Q_N")


class Checker:
    def __init__(self):
        self.faults = 0

    def fail(self, target, text):
        self.faults += 1
        print(f"FAIL {target}: {text}")

    def ok(self, target, text):
        print(f"ok   {target}: {text}")


# SETTINGS
def tcl_words(text):
    """Splits a Tcl list, keeping braced words whole and verbatim."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(rim_\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            settings[match.group(1)] = tcl_words(tcl_words(rest)[0])
        else:
            settings[match.group(1)] = rest.split()[0]
    return settings


def macro_plan(settings):
    words = settings.get("rim_macros", [])
    return {words[i]: tuple(words[i + 1:i + 4]) for i in range(0, len(words) - 3, 4)}


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"settings lack {name}")
    return float(settings[name])


# LEF SIZES
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": [], "die": None, "units": 1000}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        place = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
        design["components"][words[1]] = {"master": words[2], "place": place}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\w+)", text)
        design["pins"][words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        }
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        layers = re.findall(r"(?:ROUTED|NEW) (\w+)", text)
        design["nets"][words[1]] = {"pins": connections, "layers": layers}
    elif section == "SPECIALNETS":
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"].append((words[1], layer, float(width), float(x1), float(y1), float(x2), float(y2)))


def plain(name):
    return name.replace("\\", "")


# CHECKS
def core_box(design, settings):
    """The core is the die less the flow's margins; rows are cut around macros and do not show it."""
    die = design["die"]
    units = design["units"]
    margin_x = number(settings, "rim_core_margin_x") * units
    margin_y = number(settings, "rim_core_margin_y") * units
    return die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y


def macro_boxes(design, sizes, units):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("RM_IHPSG13") and component["place"]:
            width, height = sizes[master]
            status, x, y, orient = component["place"]
            if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            boxes[name] = (x, y, x + width * units, y + height * units, ORIENT.get(orient, orient), master)
    return boxes


def check_utilization(check, design, sizes, settings, units):
    """Cells and macros over the core, on the design as it enters placement."""
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            check.fail("utilization", f"no LEF size for {master}")
            return
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = cell_area / core_area
    target = number(settings, "rim_utilization")
    if abs(utilization - target) > 0.005:
        check.fail("utilization", f"{100 * utilization:.2f}% of the core, planned {100 * target:.0f}%")
    else:
        check.ok("utilization", f"{100 * utilization:.2f}% of {core_area / 1e6:.3f} mm2")


def check_keep_outs(check, design, boxes, sizes, settings, units):
    halo = number(settings, "rim_macro_halo") * units
    row_height = number(settings, "rim_row_height") * units
    if not boxes:
        check.fail("keep-out", "no macros found")
        return
    faults = 0
    for name, box in boxes.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in design["rows"]:
            row_box = (row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height)
            if row_box[0] < grown[2] and grown[0] < row_box[2] and row_box[1] < grown[3] and grown[1] < row_box[3]:
                faults += 1
                if faults <= 5:
                    check.fail("keep-out", f"a row at ({row[0] / units:.2f}, {row[1] / units:.2f}) enters the keep-out of {plain(name)}")
        for other, component in design["components"].items():
            place = component["place"]
            if other in boxes or not place or component["master"] not in sizes:
                continue
            width, height = sizes[component["master"]]
            x, y = place[1], place[2]
            if x < grown[2] and grown[0] < x + width * units and y < grown[3] and grown[1] < y + height * units:
                faults += 1
                if faults <= 5:
                    check.fail("keep-out", f"cell {plain(other)} stands in the keep-out of {plain(name)}")
    if faults == 0:
        check.ok("keep-out", f"{halo / units:.1f} um around {len(boxes)} macros is free of rows and cells")


def find_macro(boxes, master, pattern):
    found = [name for name, box in boxes.items() if box[5] == master and re.search(pattern, plain(name))]
    return found[0] if len(found) == 1 else None


def check_orientation(check, boxes, settings):
    plan = macro_plan(settings)
    if len(boxes) != len(plan):
        check.fail("orientation", f"{len(boxes)} macros, planned {len(plan)}")
    for key, (master, pattern, orient) in plan.items():
        name = find_macro(boxes, master, pattern)
        if name is None:
            check.fail("orientation", f"no single macro found for {key}")
        elif boxes[name][4] != orient:
            check.fail("orientation", f"{key} ({plain(name)}) is {boxes[name][4]}, planned {orient}")
        else:
            check.ok("orientation", f"{key} ({plain(name)}) {orient}")


def check_macro_places(check, design, boxes, settings):
    core = core_box(design, settings)
    plan = macro_plan(settings)
    named = {key: find_macro(boxes, master, pattern) for key, (master, pattern, orient) in plan.items()}
    for key in ("lb0", "lb1", "lb2", "fs0", "fs1"):
        if named.get(key) is None:
            check.fail("macro-place", f"no single macro found for {key}")
            return
    box = {key: boxes[name] for key, name in named.items()}
    top = max(box["lb0"][3], box["lb1"][3])
    rules = [
        ("lb0 at the top-left corner", abs(box["lb0"][0] - core[0]) < 1 and abs(box["lb0"][3] - core[3]) < 1),
        ("lb1 on the top edge right of lb0", abs(box["lb1"][0] - box["lb0"][2]) < 1 and abs(box["lb1"][3] - core[3]) < 1),
        ("fs0 at the bottom-left corner", abs(box["fs0"][0] - core[0]) < 1 and abs(box["fs0"][1] - core[1]) < 1),
        ("lb2 at the bottom-right corner", abs(box["lb2"][2] - core[2]) < 1 and abs(box["lb2"][1] - core[1]) < 1),
        ("fs1 an island", box["fs1"][0] > core[0] and box["fs1"][2] < core[2]
         and box["fs1"][1] > max(box["fs0"][3], box["lb2"][3]) and box["fs1"][3] < min(box["lb0"][1], top)),
    ]
    for text, good in rules:
        (check.ok if good else check.fail)("macro-place", text)


def check_pins(check, design, boxes, settings, units):
    die = design["die"]
    master, pattern, orient = macro_plan(settings).get("lb1", (None, "$^", None))
    lb1 = find_macro(boxes, master, pattern)
    if lb1 is None:
        check.fail("pin-side", "line buffer 1 not found, so the port window is unknown")
        return
    window_left = boxes[lb1][2]
    window_bottom = die[3] - number(settings, "rim_window_depth") * units
    outside = []
    count = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["at"] is None:
            outside.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        on_top = abs(y - die[3]) < units and x >= window_left
        on_right = abs(x - die[2]) < units and y >= window_bottom
        if not (on_top or on_right):
            outside.append(f"{name} at ({x / units:.1f}, {y / units:.1f})")
    for text in outside[:10]:
        check.fail("pin-side", f"{text} lies outside the port window")
    if len(outside) > 10:
        check.fail("pin-side", f"{len(outside) - 10} more pins outside the port window")
    if not outside:
        check.ok("pin-side", f"{count} signal pins in the port window")


def check_layers(check, design, settings):
    top_layer = settings.get("rim_max_layer")
    if top_layer != "Metal5":
        check.fail("layers", f"the flow routes up to {top_layer}, planned Metal5")
    limit = LAYER_ORDER.index("Metal5")
    faults = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "TopMetal1":
                faults += 1
                check.fail("layers", f"supply pin {name} on {pin['layer']}, planned TopMetal1")
        elif pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit:
            faults += 1
            check.fail("layers", f"pin {name} on {pin['layer']}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                faults += 1
                check.fail("layers", f"net {plain(name)} routed on {layer}")
                break
    for net, layer, *_ in design["special"]:
        if layer == "TopMetal2":
            faults += 1
            check.fail("layers", f"supply {net} drawn on TopMetal2")
            break
    if faults == 0:
        check.ok("layers", "signals up to Metal5, supply pins on TopMetal1")


def check_grid_symmetry(check, design, units):
    die = design["die"]
    centre2 = die[0] + die[2]
    faults = 0
    for net in sorted({item[0] for item in design["special"]}):
        centres = sorted(round(2 * (x1 + x2) / 2) for name, layer, width, x1, y1, x2, y2 in design["special"]
                         if name == net and layer == "TopMetal1" and x1 == x2)
        if not centres:
            check.fail("grid-symmetry", f"{net} has no TopMetal1 straps")
            faults += 1
            continue
        mirrored = sorted(round(2 * centre2 - centre) for centre in centres)
        if set(mirrored) != set(centres):
            check.fail("grid-symmetry", f"{net} TopMetal1 straps are not mirror images about the centre line")
            faults += 1
        else:
            check.ok("grid-symmetry", f"{net} {len(set(centres))} TopMetal1 straps, symmetric")
    if not design["special"]:
        check.fail("grid-symmetry", "no supply straps")


def pin_nets(design):
    return {(instance, pin): net for net, data in design["nets"].items() for instance, pin in data["pins"]}


def tied_flops(design, flops, pin_net):
    """Flops whose outputs drive no other pin and whose clock pin is on a net that a tie cell drives."""
    def tie_driven(net):
        return net is not None and any(TIES.match(design["components"].get(instance, {}).get("master", ""))
                                       for instance, pin in design["nets"][net]["pins"])

    def drives(name):
        return any(len(design["nets"][pin_net[(name, pin)]]["pins"]) > 1 for pin in FLOP_OUTPUTS if (name, pin) in pin_net)

    return {name for name in flops if tie_driven(pin_net.get((name, "CLK"))) and not drives(name)}


def check_chains(check, design, numbers, limit, sync_prefixes):
    """Chain n runs from scan_in[n] to scan_out[n] for each of numbers, and all scan flops but tied spares lie on them."""
    flops = {name for name, component in design["components"].items() if SCAN_MASTERS.match(component["master"])}
    plain_flops = [name for name, component in design["components"].items() if PLAIN_FLOPS.match(component["master"])]
    if plain_flops:
        check.fail("chain-count", f"{len(plain_flops)} flops are not scan flops, such as {plain(plain_flops[0])}")
    pin_net = pin_nets(design)
    buffers = {name for name, component in design["components"].items() if BUFFERS.match(component["master"])}

    inverters = {name for name, component in design["components"].items() if INVERTERS.match(component["master"])}

    # A spare flop stays off the chains only while it is tied off.
    exempt = tied_flops(design, flops, pin_net)

    # Whether a net carries test_mode, through buffers and pairs of inverters.
    def from_test_mode(net):
        inverted = 0
        for _ in range(64):
            if net is None:
                return False
            pins = design["nets"][net]["pins"]
            if ("PIN", "test_mode") in pins:
                return not inverted
            drivers = [(instance, pin) for instance, pin in pins
                       if instance in buffers and pin == "X" or instance in inverters and pin == "Y"]
            if len(drivers) != 1:
                return False
            instance, pin = drivers[0]
            inverted ^= pin == "Y"
            net = pin_net.get((instance, "A"))
        return False

    and_gates = {name for name, component in design["components"].items() if AND_GATES.match(component["master"])}

    # The nets that a flop output reaches through buffers, pairs of inverters
    # and the AND with test_mode in front of a scan output.
    def reach(net):
        found = set()
        queue = [(net, 0)]
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in found:
                continue
            found.add((current, inverted))
            for instance, pin in design["nets"][current]["pins"]:
                if instance in buffers and pin == "A":
                    queue.append((pin_net.get((instance, "X")), inverted))
                elif instance in inverters and pin == "A":
                    queue.append((pin_net.get((instance, "Y")), 1 - inverted))
                elif instance in and_gates and pin in ("A", "B"):
                    other = pin_net.get((instance, "B" if pin == "A" else "A"))
                    if from_test_mode(other):
                        queue.append((pin_net.get((instance, "X")), inverted))
        return [current for current, inverted in found if not inverted]

    seen = set()
    chains = 0
    for index in numbers:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        last = None
        while net is not None:
            pins = [item for reached in reach(net) for item in design["nets"][reached]["pins"]]
            nexts = [instance for instance, pin in pins if pin == "SCD" and instance in flops]
            ends = [pin for instance, pin in pins if instance == "PIN" and pin == f"scan_out[{index}]"]
            if ends and not nexts:
                break
            if len(nexts) != 1 or nexts[0] in seen:
                net = None
                break
            last = nexts[0]
            seen.add(last)
            length += 1
            net = pin_net.get((last, "Q"))
        if net is None or length == 0:
            check.fail("chain-count", f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        chains += 1
        if length > limit:
            check.fail("chain-length", f"chain {index} holds {length} flops, over {limit}")
        else:
            check.ok("chain-length", f"chain {index} holds {length} flops")
        if last and any(plain(last).startswith(prefix) for prefix in sync_prefixes):
            check.fail("chain-count", f"chain {index} ends on synchronizer flop {plain(last)}")
    missing = sorted(flops - seen - exempt)
    if missing:
        shown = ", ".join(plain(name) for name in missing[:10])
        check.fail("chain-count", f"{len(missing)} scan flops are on no chain: {shown}{' ...' if len(missing) > 10 else ''}")
    check.ok("chain-exempt", f"{len(exempt)} flops with open output and tied clock left off the chains")
    if chains == len(numbers) and not missing and not plain_flops:
        check.ok("chain-count", f"{chains} chains hold all {len(flops) - len(exempt)} other flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition (DEF) and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", help="the design as it enters placement, for utilization")
    parser.add_argument("--sync", help="synchronizer instances, one a line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    sync_prefixes = []
    if args.sync:
        sync_prefixes = [line.split()[0] + "." for line in open(args.sync) if line.strip()]

    check = Checker()
    boxes = macro_boxes(design, sizes, units) if sizes else {}
    if not sizes:
        check.fail("utilization", "no LEF given")
    else:
        start = read_def(args.start_def) if args.start_def else design
        check_utilization(check, start, sizes, settings, start["units"])
    check_keep_outs(check, design, boxes, sizes, settings, units)
    check_orientation(check, boxes, settings)
    check_macro_places(check, design, boxes, settings)
    check_pins(check, design, boxes, settings, units)
    check_layers(check, design, settings)
    check_grid_symmetry(check, design, units)
    check_chains(check, design, range(int(number(settings, "rim_scan_chains"))),
                 int(number(settings, "rim_scan_max_length")), sync_prefixes)

    print(f"{check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
