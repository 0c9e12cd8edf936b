#!/usr/bin/env python3
import argparse
import re
import statistics

import klayout.db as db
import klayout.lay as lay

PLACED = re.compile(r"^\s+- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", re.M)


def placed_cells(def_path):
    """The master and origin, in microns, of every placed instance of a DEF, by plain name."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {match.group(1).replace("\\", ""): (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
            for match in PLACED.finditer(text)}


def marked_cells(cells, pattern, names_path):
    if names_path:
        names = [line.split()[0].replace("\\", "") for line in open(names_path) if line.strip() and not line.startswith("#")]
        missing = [name for name in names if name not in cells]
        if missing:
            raise SystemExit(f"marked_picture: {len(missing)} listed cells are not placed, such as {missing[:3]}")
    else:
        names = [name for name in cells if re.search(pattern, name)]
    if not names:
        raise SystemExit("marked_picture: no cell to mark")
    return {name: cells[name] for name in names}


def save(view, frame, width, path):
    view.zoom_box(frame)
    view.save_image(path, width, int(width * frame.height() / frame.width()))


def main():
    parser = argparse.ArgumentParser(description="Draws a level with a set of its cells marked, whole and around a point.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    marks = parser.add_mutually_exclusive_group(required=True)
    marks.add_argument("--pattern", help="regular expression on the instance names to mark")
    marks.add_argument("--names", help="file of instance names to mark, one a line")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True, help="picture of the whole level")
    parser.add_argument("--detail", required=True, help="close view around the point")
    centre = parser.add_mutually_exclusive_group()
    centre.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="centre of the close view, um")
    centre.add_argument("--at-pattern", help="the close view centres on the centroid of the instances that match")
    parser.add_argument("--radius", type=float, default=150.0, help="half side of the close view, um, drawn as a circle")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    cells = placed_cells(args.def_path)
    marked = marked_cells(cells, args.pattern, args.names)

    if args.at:
        point_x, point_y = args.at
    elif args.at_pattern:
        anchors = [(x, y) for name, (_, x, y) in cells.items() if re.search(args.at_pattern, name)]
        if not anchors:
            raise SystemExit(f"marked_picture: no placed instance matches {args.at_pattern}")
        point_x = sum(x for x, _ in anchors) / len(anchors)
        point_y = sum(y for _, y in anchors) / len(anchors)
    else:
        # The marked cell nearest to the marks' median, so that the view never
        # centres on a macro between clusters.
        middle_x = statistics.median(x for _, x, _ in marked.values())
        middle_y = statistics.median(y for _, _, y in marked.values())
        _, point_x, point_y = min(marked.values(), key=lambda cell: (cell[1] - middle_x) ** 2 + (cell[2] - middle_y) ** 2)

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.cellview(0).layout()
    row_height = 3.78

    # MARKERS
    # In the whole view each mark is drawn at least three pixels wide, so that
    # a single cell still shows; the close view draws the cells at their size.
    whole = view.active_cellview().cell.dbbox()
    least = 3 * whole.width() / args.width
    boxes = []
    for master, x, y in marked.values():
        cell = layout.cell(master)
        width = cell.dbbox().width() if cell else 2.0
        boxes.append(db.DBox(x, y, x + width, y + row_height))
    markers = []
    for box in boxes:
        marker = lay.Marker(view)
        grow_x = max(0.0, (least - box.width()) / 2)
        grow_y = max(0.0, (least - box.height()) / 2)
        marker.set(box.enlarged(grow_x, grow_y))
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
    save(view, whole, args.width, args.out)

    frame = db.DBox(point_x - args.radius, point_y - args.radius, point_x + args.radius, point_y + args.radius)
    for marker, box in zip(markers, boxes):
        marker.set(box)
    circle = lay.Marker(view)
    circle.set(db.DPolygon.ellipse(frame, 96))
    circle.color = 0x2060ff
    circle.frame_color = 0x2060ff
    circle.line_width = 2
    circle.dither_pattern = 1
    save(view, frame.enlarged(10.0, 10.0), args.width, args.detail)

    near = sum(1 for box in boxes if box.center().distance(db.DPoint(point_x, point_y)) <= args.radius)
    print(f"PICTURE {len(marked)} marked cells, {near} within {args.radius:.0f} um of ({point_x:.1f}, {point_y:.1f})")


if __name__ == "__main__":
    main()
