#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

from layout_reader import def_statements

SPARE = re.compile(r"^(spare_c\d+)_([a-z0-9]+)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
GROUPS = {"flop": "flop", "gate": "clock_gate", "clockbuf": "clock_buffer", "buf": "buffer",
          "diode": "diode", "tiehi": "tie", "tielo": "tie"}
GROUP_NAMES = {"logic": "logic gates", "flop": "flops", "clock_gate": "clock gates", "clock_buffer": "clock buffers",
               "buffer": "buffers", "diode": "diodes", "tie": "tie cells"}
ROTATED = {"W", "E", "FW", "FE"}


class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def say(self, text=""):
        self.lines.append(text)

    def fail(self, target, text):
        self.faults += 1
        self.say(f"FAIL {target}: {text}")

    def ok(self, target, text):
        self.say(f"ok   {target}: {text}")

    def fail_all(self, target, texts, shown=10):
        for text in texts[:shown]:
            self.fail(target, text)
        if len(texts) > shown:
            self.fail(target, f"{len(texts) - shown} more")


# LEF
def read_lef(paths):
    """Sizes, classes and signal pin directions of the masters, and site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        properties = False
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                macro, pin = words[1], None
                macros[macro] = {"size": None, "block": False, "pins": {}}
            elif key == "SITE" and macro is None:
                site = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    macros[macro]["size"] = size
                elif site:
                    sites[site] = size
            elif key == "CLASS" and macro and not pin:
                macros[macro]["block"] = words[1] == "BLOCK"
            elif key == "PIN" and macro:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin:
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin:
                macros[macro]["pins"][pin]["use"] = words[1]
    return macros, sites


# DEF
def read_def(path):
    design = {"units": 1000.0, "components": {}, "nets": {}, "rows": [], "blockages": []}
    for section, item in def_statements(path):
        if section == "HEADER":
            if item[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(item[3])
            elif item[0] == "ROW":
                if int(item[9]) != 1:
                    raise SystemExit(f"{path}: row {item[1]} is not a single horizontal row")
                design["rows"].append({"site": item[2], "x": float(item[3]), "y": float(item[4]),
                                       "count": int(item[7]), "step": float(item[11])})
            continue
        words = item.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            place = (float(match.group(2)), float(match.group(3)), match.group(4)) if match else None
            design["components"][words[1]] = {"master": words[2], "place": place}
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                design["blockages"].append(tuple(float(value) for value in box))
    if not design["components"]:
        raise SystemExit(f"{path}: no components")
    units = design["units"]
    for component in design["components"].values():
        if component["place"]:
            x, y, orient = component["place"]
            component["place"] = (x / units, y / units, orient)
    for row in design["rows"]:
        row["x"] /= units
        row["y"] /= units
        row["step"] /= units
    design["blockages"] = [tuple(value / units for value in box) for box in design["blockages"]]
    return design


def plain(name):
    return name.replace("\\", "")


def cell_box(component, macros):
    """The placed box of a component in microns, or None when it is unplaced or unknown."""
    master = macros.get(component["master"])
    if not component["place"] or not master or not master["size"]:
        return None
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def read_figures(path):
    """The flow's figures, the last value of each when a stage ran again."""
    figures = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


# INVENTORY
def spare_cells(design):
    spares = {}
    for name in design["components"]:
        match = SPARE.match(plain(name))
        if match:
            spares[name] = (match.group(1), match.group(2))
    return spares


def report_inventory(report, design, macros, spares):
    by_master = collections.defaultdict(lambda: [0, 0.0])
    unknown = set()
    for name in spares:
        master = design["components"][name]["master"]
        if master not in macros or not macros[master]["size"]:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        by_master[master][0] += 1
        by_master[master][1] += width * height
    for master in sorted(unknown):
        report.fail("inventory", f"no LEF size for {master}")
    report.say(f"{'master':<22} {'cells':>6} {'area um2':>10}")
    for master, (count, area) in sorted(by_master.items()):
        report.say(f"{master:<22} {count:>6} {area:>10.1f}")
    total_cells = sum(count for count, _ in by_master.values())
    total_area = sum(area for _, area in by_master.values())
    report.say(f"{'total':<22} {total_cells:>6} {total_area:>10.1f}")
    clusters = collections.Counter(cluster for cluster, _ in spares.values())
    sizes = sorted(set(clusters.values()))
    each = f"{sizes[0]} cells each" if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]} cells"
    report.say(f"{len(clusters)} cluster{'' if len(clusters) == 1 else 's'}, {each}")
    report.say()
    return total_area


def report_ties(report, design, spares, limit):
    worst = (-1, None)
    tie_nets = 0
    for net, pins in design["nets"].items():
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in spares and TIE.match(design["components"][instance]["master"])]
        if not drivers:
            continue
        tie_nets += 1
        loads = len(pins) - len(drivers)
        if len(drivers) > 1:
            report.fail("tie-fanout", f"{plain(net)} has {len(drivers)} tie cells")
        if loads > limit:
            report.fail("tie-fanout", f"{plain(net)} has {loads} loads, over {limit}")
        if loads > worst[0]:
            worst = (loads, net)
    if tie_nets == 0:
        report.fail("tie-fanout", "no net is driven by a spare tie cell")
    elif worst[0] <= limit:
        report.ok("tie-fanout", f"worst {worst[0]} loads ({plain(worst[1])}) over {tie_nets} spare tie nets, limit {limit}")


def report_connections(report, design, macros, spares):
    """Every spare output is open and every spare input is on a net that a tie cell drives."""
    pin_net = {}
    for net, pins in design["nets"].items():
        for item in pins:
            pin_net[item] = net
    tie_nets = {net for net, pins in design["nets"].items()
                if any(instance in design["components"] and TIE.match(design["components"][instance]["master"])
                       for instance, pin in pins)}
    driving = []
    untied = []
    free = set()
    for name in sorted(spares):
        master = design["components"][name]["master"]
        if master not in macros:
            untied.append(f"{plain(name)}: no LEF pins for {master}")
            continue
        is_tie = bool(TIE.match(master))
        open_outputs = True
        for pin, data in macros[master]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if data["direction"] == "INPUT":
                if net is None:
                    untied.append(f"{plain(name)}/{pin} is not connected")
                elif net not in tie_nets:
                    untied.append(f"{plain(name)}/{pin} is on {plain(net)}, which no tie cell drives")
            elif net is not None and len(design["nets"][net]) > 1:
                open_outputs = False
                if not is_tie:
                    driving.append(f"{plain(name)}/{pin} drives {plain(net)}")
        if open_outputs:
            free.add(name)
    report.fail_all("spare-output", driving)
    report.fail_all("spare-input", untied)
    if not driving and not untied:
        report.ok("connections", f"{len(spares)} spare cells, every output open and every input on a tie net")
    return free


# UTILIZATION
def report_utilization(report, start, macros, spare_area, figures, core_figure):
    """The flow's start figure, and the same with the spares' area over its core."""
    if spare_cells(start):
        report.fail("utilization", "the start DEF already holds spare cells")
        return
    cells = 0.0
    for component in start["components"].values():
        master = macros.get(component["master"])
        if not master or not master["size"]:
            report.fail("utilization", f"no LEF size for {component['master']}")
            return
        if not master["block"]:
            cells += master["size"][0] * master["size"][1]
    missing = [name for name in ("start_utilization_pct", "start_cell_area_um2", core_figure) if name not in figures]
    if missing:
        report.fail("utilization", f"the flow's figures lack {', '.join(missing)}")
        return
    size = re.fullmatch(r"([\d.]+) x ([\d.]+)", figures[core_figure])
    if not size:
        report.fail("utilization", f"unreadable figure {core_figure}: {figures[core_figure]}")
        return
    core_area = float(size.group(1)) * float(size.group(2))
    without = float(figures["start_utilization_pct"])
    with_spares = without + 100 * spare_area / core_area
    report.say(f"Utilization at the start of placement, from the flow's start figures and the spares' area "
               f"over the core ({figures[core_figure]} um):")
    report.say(f"  without spares {without:.2f}%")
    report.say(f"  with spares    {with_spares:.2f}% (spares {spare_area:.0f} um2)")
    # The start DEF must be the design that the figures describe.
    if abs(cells - float(figures["start_cell_area_um2"])) > 1.0:
        report.fail("utilization", f"the start DEF holds {cells:.0f} um2 of cells, the start figure {figures['start_cell_area_um2']} um2")
    report.say()


# REACH
def free_segments(design, macros, sites, halo):
    """Rows less the macros with their halo and the hard placement blockages, as (y, x0, x1)."""
    obstacles = list(design["blockages"])
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master and master["block"]:
            box = cell_box(component, macros)
            if box:
                obstacles.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    segments = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise SystemExit(f"no LEF size for site {row['site']}")
        height = sites[row["site"]][1]
        y0, y1 = row["y"], row["y"] + height
        pieces = [(row["x"], row["x"] + row["count"] * row["step"])]
        for ox0, oy0, ox1, oy1 in obstacles:
            if oy1 <= y0 or oy0 >= y1:
                continue
            cut = []
            for x0, x1 in pieces:
                if ox1 <= x0 or ox0 >= x1:
                    cut.append((x0, x1))
                    continue
                if ox0 > x0:
                    cut.append((x0, ox0))
                if ox1 < x1:
                    cut.append((ox1, x1))
            pieces = cut
        segments.extend(((y0 + y1) / 2, x0, x1) for x0, x1 in pieces if x1 > x0)
    return segments


def report_reach(report, design, macros, sites, spares, halo, reach, step):
    members = collections.defaultdict(list)
    unplaced = []
    for name, (cluster, _) in spares.items():
        box = cell_box(design["components"][name], macros)
        if box is None:
            unplaced.append(plain(name))
        else:
            members[cluster].append(centre(box))
    report.fail_all("reach", [f"{name} is not placed" for name in sorted(unplaced)])
    if not members:
        report.fail("reach", "no placed spare cluster")
        return
    centroids = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                 for cluster, points in members.items()}
    segments = free_segments(design, macros, sites, halo)
    if not segments:
        report.fail("reach", "no free row segment")
        return
    worst = (-1.0, None, None)
    samples = 0
    for y, x0, x1 in segments:
        near = [(cluster, cx, (cy - y) ** 2) for cluster, (cx, cy) in centroids.items()]
        count = max(1, math.ceil((x1 - x0) / step))
        for index in range(count + 1):
            x = min(x0 + index * step, x1)
            distance, cluster = min((math.sqrt((cx - x) ** 2 + dy2), cluster) for cluster, cx, dy2 in near)
            samples += 1
            if distance > worst[0]:
                worst = (distance, (x, y), cluster)
    distance, (x, y), cluster = worst
    text = (f"worst {distance:.1f} um at ({x:.1f}, {y:.1f}) to {cluster}, over {samples} samples "
            f"of {len(segments)} row segments, {len(centroids)} cluster{'' if len(centroids) == 1 else 's'}, limit {reach:.0f} um")
    (report.fail if distance > reach else report.ok)("reach", text)


# REGISTER PORT
def report_port(report, design, macros, spares, free, pattern, added_path, reach):
    anchors = [component["place"] for name, component in design["components"].items()
               if component["place"] and re.search(pattern, plain(name))]
    if not anchors:
        report.fail("port-cover", f"no placed instance matches {pattern}")
        return
    port_x = sum(x for x, _, _ in anchors) / len(anchors)
    port_y = sum(y for _, y, _ in anchors) / len(anchors)
    near = collections.Counter()
    inside = collections.Counter()
    outside = collections.Counter()
    for name in free:
        cluster, kind = spares[name]
        box = cell_box(design["components"][name], macros)
        if box and math.dist(centre(box), (port_x, port_y)) <= reach:
            near[GROUPS.get(kind, "logic")] += 1
            inside[cluster] += 1
        else:
            outside[cluster] += 1
    partly = sorted(cluster for cluster in inside if outside[cluster])
    added = collections.Counter()
    for line in open(added_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or words[2] not in GROUP_NAMES:
            report.fail("port-cover", f"{added_path}: unreadable line: {line.strip()}")
            continue
        added[words[2]] += 1
    if not added:
        report.fail("port-cover", f"{added_path} lists no cell")
    report.say(f"Register port at ({port_x:.1f}, {port_y:.1f}), the centroid of {len(anchors)} instances.")
    report.say(f"{len(inside)} clusters have free spares within {reach:.0f} um of it"
               + (f", {len(partly)} of them only in part ({', '.join(partly)})." if partly else "."))
    report.say("Free spares within reach, against the cells that r09 added:")
    report.say(f"  {'kind':<14} {'spares':>6} {'r09':>6}")
    for group, label in GROUP_NAMES.items():
        report.say(f"  {label:<14} {near[group]:>6} {added[group]:>6}")
    short = [f"{near[group]} {label} within {reach:.0f} um of the register port, r09 added {added[group]}"
             for group, label in GROUP_NAMES.items() if near[group] < added[group]]
    report.fail_all("port-cover", short)
    if not short and added:
        report.ok("port-cover", f"every kind that r09 added is covered, {sum(near.values())} spares for {sum(added.values())} cells")


def main():
    parser = argparse.ArgumentParser(description="Reports the spare cells of a level and holds them to their rules.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", required=True, help="the level as it enters placement, without spares")
    parser.add_argument("--figures", required=True, help="the flow's figures of the level")
    parser.add_argument("--core-figure", required=True, help="the figure that gives the core's size")
    parser.add_argument("--halo", type=float, required=True, help="keep-out around macros, um")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--sample", type=float, default=5.0)
    parser.add_argument("--port", help="pattern of the register port's instances")
    parser.add_argument("--added", help="cells that r09 added, with their kinds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    report.say(f"Spare cells of {args.level} in {args.def_file}")
    report.say()
    macros, sites = read_lef(args.lef)
    if not macros:
        report.fail("inventory", "no LEF given")
    design = read_def(args.def_file)
    spares = spare_cells(design)
    if not spares:
        report.fail("inventory", "no spare cells")
    else:
        spare_area = report_inventory(report, design, macros, spares)
        report_utilization(report, read_def(args.start_def), macros, spare_area,
                           read_figures(args.figures), args.core_figure)
        report_ties(report, design, spares, args.tie_fanout)
        free = report_connections(report, design, macros, spares)
        report_reach(report, design, macros, sites, spares, args.halo, args.reach, args.sample)
        if args.port or args.added:
            if not (args.port and args.added):
                report.fail("port-cover", "the port check needs both --port and --added")
            else:
                report.say()
                report_port(report, design, macros, spares, free, args.port, args.added, args.reach)
    report.say()
    report.say(f"{report.faults} faults")
    text = "\n".join(report.lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
