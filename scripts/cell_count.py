#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from layout_reader import def_statements

CELL_PREFIX = "sg13g2_"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_buf_")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)\s*;")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
ANTENNA = re.compile(r"^sg13g2_antenna")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Classes of the instances that the layout tools add, by the names they give.
ADDED = [
    ("port buffers", r"^(input|output)\d+$"),
    ("clock-tree buffers and inverters", r"^(clkbuf|clkinv|clkload|cts)"),
    ("hold buffers", r"^hold\d+$"),
    ("timing repair buffers", r"^(rebuffer|split|clone)\d+$"),
    ("slew, load and fanout repair buffers", r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"),
    ("logic remapped by timing repair", r"^remap\d+$"),
    ("scan output gates", r"^scan_out_gate_\d+$"),
]
ORDER = ["synthesized logic", "flops without scan", "scan flops", "tie cells"] + [name for name, _ in ADDED] + \
        ["tap cells", "fill cells", "antenna diodes", "other"]


def read_netlist(path):
    instances = {}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in KEYWORDS:
            instances[name.lstrip("\\")] = master
    if not instances:
        raise SystemExit(f"{path}: no cell instances found")
    return instances


def read_components(path):
    components = {}
    for section, text in def_statements(path):
        if section != "COMPONENTS":
            continue
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise SystemExit(f"{path}: unreadable component: {text[:80]}")
        components[words[1].replace("\\", "")] = words[2]
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS section, or an empty one")
    return components


def read_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in LIBERTY_CELL.finditer(text):
            area = LIBERTY_AREA.search(text, match.end())
            if area:
                areas[match.group(1)] = float(area.group(1))
    return areas


def synthesis_summary(path, synthesized, areas):
    missing = sorted({master for master in synthesized.values() if master not in areas})
    if missing:
        raise SystemExit(f"{path}: no Liberty area for {', '.join(missing[:5])}")
    groups = collections.OrderedDict((label, [0, 0.0]) for label in ("logic", "flops", "buffers", "tie cells", "macros"))
    for master in synthesized.values():
        if not master.startswith(CELL_PREFIX):
            label = "macros"
        elif PLAIN_FLOP.match(master) or SCAN_FLOP.match(master):
            label = "flops"
        elif BUFFER.match(master):
            label = "buffers"
        elif TIE.match(master):
            label = "tie cells"
        else:
            label = "logic"
        groups[label][0] += 1
        groups[label][1] += areas[master]
    print(f"{path}: synthesized cells by kind, area in um2")
    for label, (count, area) in groups.items():
        print(f"  {label:40s} {count:8d} {area:14.1f}")
    cells = sum(count for label, (count, _) in groups.items() if label != "macros")
    area = sum(area for label, (_, area) in groups.items() if label != "macros")
    trimmed = groups["buffers"][0] + groups["tie cells"][0]
    trimmed_area = groups["buffers"][1] + groups["tie cells"][1]
    print(f"  {'standard cells':40s} {cells:8d} {area:14.1f}")
    print(f"  {'standard cells without buffers and ties':40s} {cells - trimmed:8d} {area - trimmed_area:14.1f}")


def classify(name, master, synthesized):
    if name.startswith("TAP_"):
        return "tap cells"
    if name.startswith("FILLER_") or FILL.match(master):
        return "fill cells"
    if name.startswith("ANTENNA_") or ANTENNA.match(master):
        return "antenna diodes"
    if TIE.match(master):
        return "tie cells"
    if name in synthesized:
        if SCAN_FLOP.match(master):
            return "scan flops"
        return "flops without scan" if PLAIN_FLOP.match(master) else "synthesized logic"
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a layout by where they come from.")
    parser.add_argument("--def", dest="def_file", help="layout of the level; without it the netlist alone is counted")
    parser.add_argument("--netlist", required=True, help="synthesized Verilog netlist of the same level")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas, once a file")
    args = parser.parse_args()
    if not args.def_file and not args.lib:
        parser.error("give --def, or --lib for a count of the netlist alone")

    synthesized = read_netlist(args.netlist)
    if args.lib:
        synthesis_summary(args.netlist, synthesized, read_areas(args.lib))
    if not args.def_file:
        return 0
    components = read_components(args.def_file)

    # SYNTHESIZED NETLIST
    synth_macros = sum(1 for master in synthesized.values() if not master.startswith(CELL_PREFIX))
    synth_flops = sum(1 for master in synthesized.values() if PLAIN_FLOP.match(master) or SCAN_FLOP.match(master))
    synth_cells = len(synthesized) - synth_macros
    print(f"{args.netlist}: {synth_cells} cells ({synth_flops} flops), {synth_macros} macros")

    # LAYOUT
    counts = dict.fromkeys(ORDER, 0)
    others = []
    macros = collections.Counter()
    for name, master in components.items():
        if not master.startswith(CELL_PREFIX):
            macros[master] += 1
            continue
        label = classify(name, master, synthesized)
        counts[label] += 1
        if label == "other":
            others.append(f"{name} ({master})")
    kept = sum(1 for name, master in synthesized.items() if master.startswith(CELL_PREFIX) and name in components)

    print(f"{args.def_file}: {len(components)} components")
    for label in ORDER:
        print(f"  {label:40s} {counts[label]:8d}")
    placed = sum(counts.values()) - counts["fill cells"] - counts["tap cells"]
    print(f"  {'cells without fill and taps':40s} {placed:8d}")
    listed = ", ".join(f"{master} {count}" for master, count in sorted(macros.items()))
    print(f"  {'macros and partitions':40s} {sum(macros.values()):8d}  {listed}")
    print(f"  {'synthesized cells not in the layout':40s} {synth_cells - kept:8d}")
    for text in others[:10]:
        print(f"  other: {text}")
    if len(others) > 10:
        print(f"  other: {len(others) - 10} more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
