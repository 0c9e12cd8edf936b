#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

from marked_picture import placed_cells, save

ROW_HEIGHT = 3.78
WIRE_WIDTH = 0.4
STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def listed_names(path, column):
    """One column of a list file, comments and blank lines left out."""
    names = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[column].replace("\\", ""))
    return names


def net_wires(def_path, names, require=True):
    """The routed segments of each named net as boxes in microns; a via is a small square. A net that
    kept only its driver, such as a tie net whose loads the ECO took, has none."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_picture: {def_path} has no NETS section")
    wanted = set(names)
    wires = {}
    half = WIRE_WIDTH / 2
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        if name not in wanted:
            continue
        wires[name] = []
        routing = False
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in STARTS:
                routing, last = True, None
                index += 2
            elif token == "+":
                routing = tokens[index + 1] in STARTS if index + 1 < len(tokens) else False
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                if routing:
                    x, y = tokens[index + 1], tokens[index + 2]
                    point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                    if last:
                        wires[name].append(db.DBox(min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                                   max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    else:
                        wires[name].append(db.DBox(point[0] - half, point[1] - half, point[0] + half, point[1] + half))
                    last = point
                index = close + 1
            elif token == "RECT" and routing and last:
                dx1, dy1, dx2, dy2 = (float(value) / units for value in tokens[index + 2:index + 6])
                wires[name].append(db.DBox(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif token == "VIRTUAL":
                last = None
                index += 1
            else:
                index += 1
    missing = [name for name in names if name not in wires]
    if missing and require:
        raise SystemExit(f"eco_picture: {len(missing)} touched nets are not in {def_path}, such as {missing[:3]}")
    return wires


def marker(view, box, colour):
    mark = lay.Marker(view)
    mark.set(box)
    mark.color = colour
    mark.frame_color = colour
    mark.line_width = 2
    mark.dither_pattern = 0
    return mark


def main():
    parser = argparse.ArgumentParser(description="Draws the ECO top with its used spares and the wires of its touched nets.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="used spares, the instance first on each line")
    parser.add_argument("--nets", required=True, help="touched nets, KIND NET on each line")
    parser.add_argument("--at-pattern", required=True, help="the close view centres on the centroid of the instances that match")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True, help="picture of the whole top")
    parser.add_argument("--detail", required=True, help="close view around the register port")
    parser.add_argument("--radius", type=float, default=150.0, help="half side of the close view, um")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--start", help="DEF of the start: wires that it already holds are not marked")
    args = parser.parse_args()

    cells = placed_cells(args.def_path)
    spares = listed_names(args.spares, 0)
    missing = [name for name in spares if name not in cells]
    if missing or not spares:
        raise SystemExit(f"eco_picture: {len(missing)} of {len(spares)} used spares are not placed, such as {missing[:3]}")
    nets = listed_names(args.nets, 1)
    if not nets:
        raise SystemExit("eco_picture: no touched net")
    wires = net_wires(args.def_path, nets)
    kept = 0
    if args.start:
        before = net_wires(args.start, nets, require=False)
        for name, boxes in wires.items():
            old = {tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
                   for box in before.get(name, [])}
            new = [box for box in boxes if tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top)) not in old]
            kept += len(boxes) - len(new)
            wires[name] = new

    anchors = [(x, y) for name, (_, x, y) in cells.items() if re.search(args.at_pattern, name)]
    if not anchors:
        raise SystemExit(f"eco_picture: no placed instance matches {args.at_pattern}")
    point = db.DPoint(sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.cellview(0).layout()

    spare_boxes = []
    for name in spares:
        master, x, y = cells[name]
        cell = layout.cell(master)
        width = cell.dbbox().width() if cell else 2.0
        spare_boxes.append(db.DBox(x, y, x + width, y + ROW_HEIGHT))
    wire_boxes = [box for boxes in wires.values() for box in boxes]

    # WHOLE TOP
    # Marks are drawn at least three pixels wide, so that a single cell or a
    # short wire still shows.
    whole = view.active_cellview().cell.dbbox()
    least = 3 * whole.width() / args.width
    markers = []
    for boxes, colour in ((wire_boxes, 0xffffff), (spare_boxes, 0xff2020)):
        for box in boxes:
            grown = box.enlarged(max(0.0, (least - box.width()) / 2), max(0.0, (least - box.height()) / 2))
            markers.append((marker(view, grown, colour), box))
    save(view, whole, args.width, args.out)

    # REGISTER PORT
    for mark, box in markers:
        mark.set(box)
    frame = db.DBox(point.x - args.radius, point.y - args.radius, point.x + args.radius, point.y + args.radius)
    save(view, frame.enlarged(10.0, 10.0), args.width, args.detail)

    near = sum(1 for box in spare_boxes if box.center().distance(point) <= args.radius)
    print(f"ECO PICTURE {len(spares)} used spares, {near} within {args.radius:.0f} um of the register port "
          f"({point.x:.1f}, {point.y:.1f}); {len(nets)} touched nets, {len(wire_boxes)} wire segments, "
          f"{sum(1 for boxes in wires.values() if not boxes)} nets without new wires, {kept} segments kept from the start")


if __name__ == "__main__":
    main()
