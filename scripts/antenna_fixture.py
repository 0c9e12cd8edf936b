#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# LAYERS
METAL2 = (10, 0)
METAL3 = (30, 0)
METAL4 = (50, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
VIA3 = (49, 0)

WIRE_LENGTH = 400.0
DIODE_X = 420.0


def pin_centre(lef_path, macro, pin):
    inside_macro = False
    inside_pin = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside_macro = True
            elif inside_macro and words[:2] == ["PIN", pin]:
                inside_pin = True
            elif inside_pin and words[:1] == ["RECT"]:
                left, bottom, right, top = map(float, words[1:5])
                return (left + right) / 2, (bottom + top) / 2
            elif inside_macro and words[:1] == ["END"] and words[1:2] == [macro]:
                break
    raise SystemExit(f"antenna fixture: no pin {macro}/{pin} in {lef_path}")


def square(layout, cell, layer, x, y, size):
    index = layout.layer(*layer)
    half = size / 2
    cell.shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", help="the fixture's placement as DEF")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.cells)
    top = layout.create_cell("rim_top")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", DIODE_X)):
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"antenna fixture: no cell {name} in {arguments.cells}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    # GATE WITH A LONG METAL2 WIRE
    gate_x, gate_y = pin_centre(arguments.lef, "sg13g2_inv_1", "A")
    square(layout, top, VIA1, gate_x, gate_y, 0.19)
    box(layout, top, METAL2, gate_x - 0.1, gate_y - 0.1, WIRE_LENGTH, gate_y + 0.1)

    # DIODE JOINED ON METAL4 ONLY
    diode_x, diode_y = pin_centre(arguments.lef, "sg13g2_antennanp", "A")
    diode_x += DIODE_X
    end_x = WIRE_LENGTH - 0.2
    for x, y in ((diode_x, diode_y), (end_x, gate_y)):
        square(layout, top, METAL3, x, y, 0.5)
        square(layout, top, VIA2, x, y, 0.19)
        square(layout, top, VIA3, x, y, 0.19)
    square(layout, top, VIA1, diode_x, diode_y, 0.19)
    square(layout, top, METAL2, diode_x, diode_y, 0.5)
    box(layout, top, METAL4, end_x - 0.25, min(diode_y, gate_y) - 0.25, diode_x + 0.25, max(diode_y, gate_y) + 0.25)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)

    # PLACEMENT
    if arguments.def_file:
        with open(arguments.def_file, "w") as placement:
            placement.write("VERSION 5.8 ;\nDESIGN rim_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                            f"DIEAREA ( 0 0 ) ( {round((DIODE_X + 10) * 1000)} 4000 ) ;\n"
                            "COMPONENTS 2 ;\n"
                            "- gate sg13g2_inv_1 + PLACED ( 0 0 ) N ;\n"
                            f"- diode sg13g2_antennanp + PLACED ( {round(DIODE_X * 1000)} 0 ) N ;\n"
                            "END COMPONENTS\nEND DESIGN\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
