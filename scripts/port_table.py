#!/usr/bin/env python3
import argparse
import re
import sys

from layout_reader import read_def

GROUPS = [
    ("Clocks", r"^clk_"),
    ("Resets", r"^rst_"),
    ("ADC capture", r"^adc_"),
    ("Output stream", r"^out_"),
    ("Register port", r"^reg_"),
    ("Test and scan", r"^(test_mode$|scan_)"),
    ("Other ports", r""),
]
SUPPLY_GROUP = "Supply taps"
EDGE_REACH = 5.0                # um from a pin's shape to its edge
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}


def read_design(path):
    design = read_def(path)
    if not design["die"]:
        raise SystemExit(f"{path}: no DIEAREA")
    if not design["pins"]:
        raise SystemExit(f"{path}: no PINS section, or an empty one")
    die = design["die"]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    pins = []
    for name, pin in design["pins"].items():
        # A port without a placement gives no shape.
        if not pin["ports"]:
            raise SystemExit(f"{path}: pin {name} has no placed shape")
        pins.append({"name": name, "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
                     "use": pin["use"], "shapes": pin["ports"]})
    return design["name"], die, pins


# EDGES
def edges(die):
    """Each die edge with the way it faces, and whether it is an inner edge of a notch."""
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]))
    xs = [x for x, y in die]
    ys = [y for x, y in die]
    found = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        dx, dy = x2 - x1, y2 - y1
        nx, ny = (dy, -dx) if area > 0 else (-dy, dx)
        facing = "east" if nx > 0 else "west" if nx < 0 else "north" if ny > 0 else "south"
        outer = (x1 == x2 and x1 in (min(xs), max(xs))) or (y1 == y2 and y1 in (min(ys), max(ys)))
        found.append(((x1, y1, x2, y2), facing if outer else f"{facing}, notch"))
    return found


def distance(box, edge):
    x1, y1, x2, y2 = edge
    gap_x = max(min(x1, x2) - box[2], box[0] - max(x1, x2), 0)
    gap_y = max(min(y1, y2) - box[3], box[1] - max(y1, y2), 0)
    return max(gap_x, gap_y)


def locate(name, box, die_edges, supply):
    gap, line, facing = min((distance(box, line), line, facing) for line, facing in die_edges)
    # Supply taps are drawn from above on the top metal, so they may lie inside the edge.
    if gap > EDGE_REACH and not supply:
        raise SystemExit(f"pin {name} lies {gap:.2f} um from the nearest die edge")
    if supply and gap > 0:
        facing = f"{facing}, {gap:.2f} um inside"
    vertical = line[0] == line[2]
    centre = (box[1] + box[3]) / 2 if vertical else (box[0] + box[2]) / 2
    return facing, centre


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# TABLE
def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [("port", "direction", "edge", "layer", "position (um)")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Writes the ports of a layout (DEF) as RST tables by interface.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, die, pins = read_design(args.def_file)
    die_edges = edges(die)
    grouped = {title: [] for title, _ in GROUPS}
    grouped[SUPPLY_GROUP] = []
    for pin in sorted(pins, key=lambda pin: natural(pin["name"])):
        if pin["use"] in ("POWER", "GROUND"):
            title = SUPPLY_GROUP
        else:
            title = next(title for title, pattern in GROUPS if re.match(pattern, pin["name"]))
        for layer, box in sorted(pin["shapes"], key=lambda shape: shape[1]):
            facing, position = locate(pin["name"], box, die_edges, title == SUPPLY_GROUP)
            grouped[title].append((f"``{pin['name']}``", pin["direction"], facing, layer, f"{position:.2f}"))

    title = f"{design} port positions"
    text = [
        ".. Generated from the layout, do not edit. Written by:",
        f"..   python3 scripts/port_table.py --def {args.def_file} --out {args.out}",
        "",
        title,
        "=" * len(title),
        "",
        f"Ports of ``{design}`` as placed in {args.def_file}. The position is the",
        "centre of the pin shape in um from the die's lower-left corner: x on a north",
        "or south edge, y on an east or west edge. An edge marked notch is an inner",
        "edge of the notch, named by the way it faces.",
        "",
    ]
    for group, rows in grouped.items():
        if rows:
            text += [group, "-" * len(group), ""] + table(rows)
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"{args.out}: {sum(len(rows) for rows in grouped.values())} rows from {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
