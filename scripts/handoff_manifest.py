#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CORNERS = {"slow": "max", "typ": "nominal", "fast": "min"}     # corner and its RC corner
MODES = ("func", "shift", "bist")
GRADES = ("125", "115")                                           # MHz
FILL = re.compile(r"\bsg13g2_fill_\w+")


def expected_files(level, stage, chains):
    """Each hand-off file with its kind, corner, RC corner, mode and source."""
    database = f"{stage} (final.odb)"
    files = [
        ("final.gds", "GDS layout", "-", "-", "-", f"{stage} (final.def)"),
        (f"{level}.lef", "LEF abstract", "-", "-", "-", database),
        ("final.v", "netlist without fill", "-", "-", "-", database),
    ]
    for corner, rc in CORNERS.items():
        files.append((f"{level}_{corner}.lib", "Liberty timing model", corner, rc, "func", database))
    for corner, rc in CORNERS.items():
        files.append((f"{level}_{corner}.spef", "SPEF parasitics", corner, rc, "-", database))
    for grade in GRADES:
        for mode in MODES:
            files.append((f"{mode}_{grade}.sdc", f"standalone SDC, {grade} MHz grade", "slow/fast", "max/min", mode,
                          f"{database}, constraints/{level}/{mode}.sdc"))
    if chains:
        files.append(("scan_chains.txt", "scan chain list", "-", "-", "shift", chains))
    return files


def rc_scales(path):
    """The capacitance scale of each corner, as the flow writes the SPEF with it."""
    with open(path) as stream:
        found = re.search(r"^set rim_rc_scale \{([^}]*)\}", stream.read(), re.M)
    if not found:
        return None
    words = found.group(1).split()
    return {corner: float(scale) for corner, scale in zip(words[0::2], words[1::2])}


def capacitance_unit(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            found = re.match(r"\*C_UNIT\s+(\S+)\s+PF\s*$", line)
            if found:
                return float(found.group(1))
            if number > 100:
                break
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Checks a level's hand-off folder and writes its manifest.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stage", required=True, help="layout stage that made the database")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True, help="the release or releases that these views belong to")
    parser.add_argument("--rc-scales", required=True, help="flow settings that hold rim_rc_scale")
    parser.add_argument("--chains", help="source of the scan chain list, if the hand-off carries one")
    args = parser.parse_args()

    files = expected_files(args.level, args.stage, args.chains)
    names = [row[0] for row in files]
    faults = []

    # FILES
    present = set(os.listdir(args.folder)) if os.path.isdir(args.folder) else set()
    for name in names:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
    for name in sorted(present - set(names) - {"MANIFEST.txt"}):
        faults.append(f"{name} is no hand-off file")

    # FILL CELLS
    netlist = os.path.join(args.folder, "final.v")
    if os.path.isfile(netlist):
        with open(netlist) as stream:
            for number, line in enumerate(stream, 1):
                found = FILL.search(line)
                if found:
                    faults.append(f"final.v line {number} holds the fill cell {found.group(0)}")
                    break

    # RC CORNERS
    # Each corner's parasitics must carry the capacitance scale of its RC corner.
    scales = rc_scales(args.rc_scales)
    if scales is None or set(scales) != set(CORNERS):
        faults.append(f"{args.rc_scales} gives no capacitance scale for each of {', '.join(CORNERS)}")
    else:
        for corner, rc in CORNERS.items():
            name = f"{args.level}_{corner}.spef"
            path = os.path.join(args.folder, name)
            if not os.path.isfile(path):
                continue
            unit = capacitance_unit(path)
            if unit is None or abs(unit - scales[corner]) > 1e-9:
                faults.append(f"{name} has the capacitance unit {unit} PF, not the {rc} RC corner's {scales[corner]} PF")

    if faults:
        for fault in faults:
            print(f"HANDOFF FAIL {args.level}: {fault}")
        sys.exit(1)

    # MANIFEST
    rows = [("file", "kind", "corner", "RC", "mode", "source", "sha256")]
    rows += [row + (sha256(os.path.join(args.folder, row[0])),) for row in files]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = [
        f"{args.level} hand-off, {args.release}",
        f"commit {args.commit}",
        "",
        "The corners are the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C,",
        "the SRAMs at -55 C) libraries, each with its RC corner. The SDC files take the slow corner's",
        "clock arrival for -max port delays and the fast corner's for -min, so setup is timed with them",
        "at the slow corner and hold at the fast one.",
        "",
    ]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    with open(os.path.join(args.folder, "MANIFEST.txt.new"), "w") as stream:
        stream.write(text)
    os.replace(os.path.join(args.folder, "MANIFEST.txt.new"), os.path.join(args.folder, "MANIFEST.txt"))
    print(text, end="")


if __name__ == "__main__":
    main()
