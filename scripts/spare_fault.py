#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import SCAN_MASTERS, TIES, pin_nets, plain, read_def, tied_flops

REGISTERS = re.compile(r"^sg13g2_(s?df|s?lgcp|dl)")


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with one tied spare flop made to drive an input of another cell.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    components = design["components"]
    pin_net = pin_nets(design)
    flops = {name for name, component in components.items() if SCAN_MASTERS.match(component["master"])}
    spares = sorted(tied_flops(design, flops, pin_net))
    if not spares:
        raise SystemExit(f"{args.def_file}: no flop with open output and tied clock")
    flop = spares[0]
    if (flop, "Q") in pin_net:
        raise SystemExit(f"{plain(flop)}/Q is already on {plain(pin_net[(flop, 'Q')])}")

    # The load is an input of a gate on the tie net whose tie cell stands nearest to the flop.
    def distance(net):
        ties = [components[instance]["place"] for instance, pin in design["nets"][net]["pins"]
                if TIES.match(components.get(instance, {}).get("master", ""))]
        if not ties or not ties[0] or not components[flop]["place"]:
            return None
        return abs(ties[0][1] - components[flop]["place"][1]) + abs(ties[0][2] - components[flop]["place"][2])

    tie_nets = sorted((value, net) for net, value in ((net, distance(net)) for net in design["nets"]) if value is not None)
    load = None
    for _, net in tie_nets:
        pins = design["nets"][net]["pins"]
        for instance, pin in pins:
            master = components.get(instance, {}).get("master", "")
            if master and not TIES.match(master) and not REGISTERS.match(master):
                load = (net, instance, pin)
                break
        if load:
            break
    if load is None:
        raise SystemExit(f"{args.def_file}: no cell input on a tie net")
    tie_net, instance, pin = load

    # EDIT
    # The input leaves its tie net, and a new net joins it to the flop's Q.
    lines = open(args.def_file).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    statement = None
    for index in range(start + 1, end):
        if re.match(rf"^\s*- {re.escape(tie_net)} ", lines[index]):
            statement = index
            break
    if statement is None:
        raise SystemExit(f"net {tie_net} not found")
    connection = re.compile(rf"\( {re.escape(instance)} {re.escape(pin)} \) ?")
    for index in range(statement, end):
        if connection.search(lines[index]):
            lines[index] = connection.sub("", lines[index], count=1)
            break
        if lines[index].rstrip().endswith(";"):
            raise SystemExit(f"({instance} {pin}) not found on {tie_net}")
    count = int(lines[start].split()[1])
    lines[start] = f"NETS {count + 1} ;"
    lines.insert(end, f"    - {plain(flop)}_fault ( {flop} Q ) ( {instance} {pin} ) + USE SIGNAL ;")
    open(args.out, "w").write("\n".join(lines))
    print(plain(flop))
    print(f"{plain(flop)}/Q now drives {plain(instance)}/{pin}, taken from {plain(tie_net)}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
