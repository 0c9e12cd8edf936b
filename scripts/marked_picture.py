#!/usr/bin/env python3
import argparse
import re
import statistics

import klayout.db as db
import klayout.lay as lay


def placed_cells(def_path, names):
    """Returns the bounding boxes, in microns, of the named instances of a DEF."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", re.M)
    wanted = set(names)
    for match in pattern.finditer(text):
        name = match.group(1).replace("\\", "")
        if name in wanted:
            boxes[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    missing = wanted - set(boxes)
    if missing:
        raise SystemExit(f"eco_picture: {len(missing)} added cells are not in {def_path}, such as {sorted(missing)[:3]}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draws the top with the cells that an ECO added.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--added", required=True, help="list of the added instances")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True, help="picture of the whole top")
    parser.add_argument("--zoom", required=True, help="picture of the added cells")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.added) if line.strip()]
    boxes = placed_cells(args.def_path, names)

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.cellview(0).layout()
    row_height = 3.78

    # MARKERS
    # Each added cell gets an outline one row high and at least 2 um wide, so
    # that it shows at the scale of the close view.
    markers = []
    for master, x, y in boxes.values():
        cell = layout.cell(master)
        width = max(cell.dbbox().width(), 2.0) if cell else 2.0
        marker = lay.Marker(view)
        marker.set(db.DBox(x, y, x + width, y + row_height))
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)

    whole = view.active_cellview().cell.dbbox()
    view.zoom_box(whole)
    height = int(args.width * whole.height() / whole.width())
    view.save_image(args.out, args.width, height)

    # The close view frames the cells within 150 um of their median, which
    # leaves out a diode or buffer that repair put at a port.
    middle_x = statistics.median(x for _, x, _ in boxes.values())
    middle_y = statistics.median(y for _, _, y in boxes.values())
    near = [(x, y) for _, x, y in boxes.values() if abs(x - middle_x) <= 150 and abs(y - middle_y) <= 150]
    margin = 30.0
    frame = db.DBox(min(x for x, _ in near) - margin, min(y for _, y in near) - margin,
                    max(x for x, _ in near) + margin, max(y for _, y in near) + margin)
    view.zoom_box(frame)
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.zoom, args.width, height)
    print(f"ECO PICTURE {len(boxes)} added cells, {len(near)} in the close view")


if __name__ == "__main__":
    main()
