#!/usr/bin/env python3
import argparse
import collections
import sys

from spare_report import (GROUP_NAMES, GROUPS, TIE, Report, plain, read_def, read_lef, report_connections,
                          report_inventory, report_port, report_reach, report_ties, spare_cells)


def read_used(path, report):
    """The used spares as {instance: (master, cluster, role)}."""
    used = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            report.fail("used-list", f"{path}: not INSTANCE MASTER CLUSTER ROLE: {line.strip()}")
            continue
        used[words[0].replace("\\", "")] = tuple(words[1:])
    if not used:
        report.fail("used-list", f"{path} lists no spare")
    return used


def check_used(report, design, macros, spares, used):
    """Each listed spare is a spare of that master and cluster, and is wired into the design."""
    by_plain = {plain(name): name for name in spares}
    pin_net = {}
    for net, pins in design["nets"].items():
        for item in pins:
            pin_net[item] = net
    tie_nets = {net for net, pins in design["nets"].items()
                if any(instance in design["components"] and TIE.match(design["components"][instance]["master"])
                       for instance, pin in pins)}
    found = {}
    for name, (master, cluster, role) in sorted(used.items()):
        if name not in by_plain:
            report.fail("used-list", f"{name} is no spare cell of the layout")
            continue
        instance = by_plain[name]
        placed = design["components"][instance]["master"]
        if placed != master:
            report.fail("used-list", f"{name} is a {placed}, listed as {master}")
        if spares[instance][0] != cluster:
            report.fail("used-list", f"{name} belongs to {spares[instance][0]}, listed in {cluster}")
        pins = macros.get(placed, {"pins": {}})["pins"]
        signal = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
        wired = False
        for pin, data in signal.items():
            net = pin_net.get((instance, pin))
            if data["direction"] == "INPUT" and net is None:
                report.fail("used-input", f"{name}/{pin} is not connected")
            if net is not None and net not in tie_nets and len(design["nets"][net]) > 1:
                wired = True
        if not signal or not wired:
            report.fail("used-wired", f"{name} is listed as used, but no pin of it is on a signal net")
        found[instance] = spares[instance]
    return found


def main():
    parser = argparse.ArgumentParser(description="Reports the spares that an ECO used and those left, and holds both to their rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="used spares, INSTANCE MASTER CLUSTER ROLE a line")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--halo", type=float, required=True, help="keep-out around macros, um")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--sample", type=float, default=5.0)
    parser.add_argument("--port", required=True, help="pattern of the register port's instances")
    parser.add_argument("--added", required=True, help="cells that r09 added, with their kinds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    report.say(f"Spare cells used and left in {args.def_file}")
    report.say()
    macros, sites = read_lef(args.lef)
    if not macros:
        report.fail("inventory", "no LEF given")
    design = read_def(args.def_file)
    spares = spare_cells(design)
    used = read_used(args.used, report)
    if not spares:
        report.fail("inventory", "no spare cells")
    else:
        found = check_used(report, design, macros, spares, used)
        left = {name: kind for name, kind in spares.items() if name not in found}

        # USED
        kinds = collections.Counter(GROUPS.get(kind, "logic") for _, kind in found.values())
        report.say(f"{len(found)} spares used, in {len(set(cluster for cluster, _ in found.values()))} cluster(s):")
        for group, label in GROUP_NAMES.items():
            if kinds[group]:
                report.say(f"  {label:<14} {kinds[group]:>4}")
        report.say()

        # LEFT
        report.say("Spares left:")
        report_inventory(report, design, macros, left)
        report_ties(report, design, spares, args.tie_fanout)
        free = report_connections(report, design, macros, left)
        report_reach(report, design, macros, sites, left, args.halo, args.reach, args.sample)

        # The cover of a change like release 1.1's is a target of the spares as
        # placed, so after a change it is shown and not judged.
        cover = Report()
        report_port(cover, design, macros, left, free, args.port, args.added, args.reach)
        report.say()
        for line in cover.lines:
            report.say(line.replace("FAIL port-cover", "note port-cover", 1))
    report.say()
    report.say(f"{report.faults} faults")
    text = "\n".join(report.lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
