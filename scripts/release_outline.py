#!/usr/bin/env python3
"""The die outline and signal pins of a DEF, against a release's as written by pin_positions.py."""
import argparse
import re
import sys

TOLERANCE_UM = 0.0005


def read_outline(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    if not die:
        raise ValueError("no DIEAREA")
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if "\nPINS " not in text:
        raise ValueError("no PINS section")
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in re.split(r"\n\s+- ", section)[1:]:
        if "+ SPECIAL" in block:
            continue
        name = block.split()[0]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shape or not place:
            raise ValueError(f"{name} has no layer shape or place")
        if place.group(3) != "N":
            raise ValueError(f"{name} is placed {place.group(3)}, only N is read")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x, y = (int(value) for value in place.groups()[:2])
        pins[name] = (shape.group(1), (x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units,
                      (x2 - x1) / units, (y2 - y1) / units)
    return corners, pins


def tcl_value(text, name):
    match = re.search(r"^set " + name + r" \{(.*?)\}$", text, re.M)
    if not match:
        match = re.search(r"^set " + name + r" \{\n(.*?)\n\}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name}")
    return match.group(1)


def read_reference(path):
    text = open(path).read()
    numbers = [float(value) for value in tcl_value(text, "rim_release_die").split()]
    corners = list(zip(numbers[0::2], numbers[1::2]))
    pins = {}
    for line in tcl_value(text, "rim_release_pins").splitlines():
        match = re.match(r"\s*(\S+) \{(\S+) (\S+) (\S+) (\S+) (\S+)\}", line)
        if match:
            name, layer, *values = match.groups()
            pins[name] = (layer, *(float(value) for value in values))
    return corners, pins


def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def compare(def_path, reference_path):
    """Faults as (what, text): the die and its notch, then every pin."""
    corners, pins = read_outline(open(def_path).read())
    release_corners, release_pins = read_reference(reference_path)
    faults = []
    if len(corners) != len(release_corners):
        faults.append(("die", f"{len(corners)} corners, the release has {len(release_corners)}"))
    else:
        for index, (corner, release) in enumerate(zip(corners, release_corners)):
            if not close(corner, release):
                # A corner that lies inside the bounding box is the notch's.
                inner = 0 < corner[0] < max(x for x, _ in corners) and 0 < corner[1] < max(y for _, y in corners)
                faults.append(("notch" if inner else "die",
                               f"corner {index} at ({corner[0]:.3f}, {corner[1]:.3f}), "
                               f"the release has ({release[0]:.3f}, {release[1]:.3f})"))
    for name in sorted(set(pins) | set(release_pins)):
        if name not in release_pins:
            faults.append(("pin", f"{name} is not a pin of the release"))
        elif name not in pins:
            faults.append(("pin", f"{name} is missing"))
        else:
            layer, *shape = pins[name]
            release_layer, *release_shape = release_pins[name]
            if layer != release_layer or not close(shape, release_shape):
                faults.append(("pin", f"{name} {layer} at ({shape[0]:.3f}, {shape[1]:.3f}) size {shape[2]:.3f} x {shape[3]:.3f}, "
                                      f"the release has {release_layer} at ({release_shape[0]:.3f}, {release_shape[1]:.3f}) "
                                      f"size {release_shape[2]:.3f} x {release_shape[3]:.3f}"))
    return faults, len(pins)


def write_def(reference_path, path, units=1000):
    """A DEF of the reference's die and pins alone, for the check's own test."""
    corners, pins = read_reference(reference_path)
    lines = ["VERSION 5.8 ;", "DESIGN release ;", f"UNITS DISTANCE MICRONS {units} ;",
             "DIEAREA " + " ".join(f"( {round(x * units)} {round(y * units)} )" for x, y in corners) + " ;",
             f"PINS {len(pins)} ;"]
    for name, (layer, x, y, width, height) in pins.items():
        half_x, half_y = round(width * units / 2), round(height * units / 2)
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )")
        lines.append(f"        + PLACED ( {round(x * units)} {round(y * units)} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compares a DEF's die outline and signal pins with a release's.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="pins.tcl of the level, from scripts/pin_positions.py")
    parser.add_argument("--write-def", action="store_true", help="write the reference as a DEF to --def instead")
    args = parser.parse_args()
    if args.write_def:
        write_def(args.reference, args.def_file)
        return 0
    try:
        faults, count = compare(args.def_file, args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL release: {error}")
        return 1
    for what, text in faults:
        print(f"FAIL release {what}: {text}")
    if not faults:
        print(f"ok   release: die, notch and {count} pins as the release's")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
