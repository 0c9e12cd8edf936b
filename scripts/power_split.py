#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import re
import sys

SRAM = re.compile(r"^RM_IHPSG13_")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])\w*_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w+)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|antenna\w*|tie(hi|lo))(_\d+)?$")
LOGIC = re.compile(r"^sg13g2_(a2\d*oi?|o2\d*ai?|and[234]|nand[234]b?|nor[234]b?|or[234]|xn?or[23]|mux[24])_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOSURE_MW = 0.01

# Activity is counted per ADC sample (20 ns at both grades), as clock pulses
# on CLK or A and as transitions on Q. Each bin reaches up to its bound. A
# gate that passes nearly every pulse of its clock is binned apart first.
SAMPLE_S = 20e-9
OPEN_GATE = 0.95
GATED_BINS = [(0.0, "idle"), (0.025, "below 0.025 a sample"), (1.05, "once a sample or less"),
              (1.5, "1.05 to 1.5 a sample"), (2.05, "twice a sample"), (math.inf, "above twice a sample")]
DATA_BINS = [(0.0, "Q constant"), (0.025, "Q below 0.025 a sample"), (1.0, "Q at most once a sample"),
             (math.inf, "Q above once a sample")]
TREE_BINS = [(0.0, "behind a gate, shut"), (0.025, "behind a gate, below 0.025 a sample"),
             (math.inf, "behind a gate, toggling")]
ORDER = ["SRAM read registers, clocked", "SRAM read registers, idle"] + \
    ["ungated, " + label for _, label in DATA_BINS] + ["gated, " + label for _, label in GATED_BINS] + \
    ["gated, gate always open", "CLK tied off (spare cells)", "trunk"] + [label for _, label in reversed(TREE_BINS)]

GROUPS = ["SRAM macros", "partitions", "flops", "clock tree", "clock gates",
          "repair buffers and inverters", "combinational", "physical"]


def fail(message):
    sys.exit(f"FAIL {message}")


def pick(bins, ratio):
    return next(label for bound, label in bins if ratio <= bound)


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"table: {path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power = sum(float(value) for value in fields[2:5])
            except ValueError:
                fail(f"table: {path}:{number} cannot be read: {line.strip()}")
            rows.append((fields[0], fields[1], power * 1e3))
    if not rows:
        fail(f"table: {path} has no instances")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        # The file ends with the loop that applies the array, which is skipped.
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"activity: {path}:{number} cannot be read: {line.strip()[:100]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"activity: {path} sets no activity")
    return rates


def read_clocks(run):
    clocks = {}
    for path in sorted(glob.glob(f"{run}/power/*.sdc")):
        for name, period, port in re.findall(
                r"create_clock -name (\S+) -period (\S+) \[get_ports \{?([^}\]\s]+)\}?\]", open(path).read()):
            clocks[port] = (name, 2.0 / (float(period) * 1e-9))
    if not clocks:
        fail(f"clocks: no create_clock in {run}/power/*.sdc")
    return clocks


def net_names(text):
    names = []
    for part in text.strip().strip("{}").split(","):
        part = part.strip()
        if part and not re.match(r"^\d+'[bh]", part):
            names.append(part.lstrip("\\"))
    return names


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s(){},]*)\s*\)")
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"netlist: {path} has an unreadable statement: {statement[:100]}")
        master, name, body = match.groups()
        if connection.sub("", body).replace(",", "").strip():
            fail(f"netlist: {path} has unreadable connections on {name}")
        cells[name.lstrip("\\")] = (master, {pin: net_names(nets) for pin, nets in connection.findall(body)})
    if not cells:
        fail(f"netlist: {path} has no instances")
    return cells


def classify(cell, partition):
    if SRAM.match(cell):
        return "SRAM macros"
    if cell == partition:
        return "partitions"
    for group, pattern in (("flops", FLOP), ("clock gates", CLOCK_GATE), ("buffers", BUFFER),
                           ("physical", PHYSICAL), ("combinational", LOGIC)):
        if pattern.match(cell):
            return group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--channel-run", help="the channel's own sign-off run, for the top")
    arguments = parser.parse_args()
    run = arguments.run

    # INPUTS
    rows = read_table(f"{run}/power/instances.tsv")
    rates = read_activity(f"{run}/activity/activity.tcl")
    clocks = read_clocks(run)
    clock_rate = dict(clocks.values())
    cells = read_netlist(f"{run}/layout/final.v")
    report = json.load(open(f"{run}/report.json"))
    figures = report["figures"]
    partition, partition_mw = None, 0.0
    if arguments.channel_run:
        channel = json.load(open(f"{arguments.channel_run}/report.json"))
        partition, partition_mw = channel["top"], channel["figures"]["power_mw"]
    unannotated = [line for line in open(f"{run}/power/unannotated.txt") if line.strip()]
    counted = re.findall(r"^PINS (\d+)$", open(f"{run}/power/power.log").read(), re.M)
    if not counted:
        fail(f"activity: no PINS line in {run}/power/power.log")

    # CELL CLASSES
    kind, table_cell = {}, {}
    for name, cell, _ in rows:
        table_cell[name] = cell
        kind[name] = classify(cell, partition)
        if kind[name] is None:
            fail(f"class: instance {name} has the cell {cell}, which no group takes")
        if kind[name] == "partitions" and not arguments.channel_run:
            fail(f"class: instance {name} is a partition, and no --channel-run was given")
    # Physical cells are left out of the netlist, every other cell must be in it.
    for name, cell, _ in rows:
        if kind[name] != "physical" and name not in cells:
            fail(f"netlist: instance {name} ({cell}) is not in the netlist")
    for name, (master, _) in cells.items():
        if table_cell.get(name) != master:
            fail(f"netlist: instance {name} is {master} in the netlist and {table_cell.get(name)} in the power table")

    # CONNECTIVITY
    # Pin directions go by name, which holds for the standard cells and the
    # SRAM macros. A partition's outputs are not needed here.
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or "DOUT" in pin:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def rate(name, pin):
        if f"{name}.{pin}" not in rates:
            fail(f"activity: pin {name}.{pin} has no activity")
        return rates[f"{name}.{pin}"]

    # CLOCK NETWORK
    tree = {}                  # buffer or gate: (level, gated, clock)
    clocked = {}               # flop: (gated, clock)
    pending = [(port, 0, False, name) for port, (name, _) in clocks.items()]
    while pending:
        net, level, gated, clock = pending.pop()
        for name, pin in loads[net]:
            if name in tree:
                continue
            pins = cells[name][1]
            if kind[name] == "buffers" and pin == "A":
                tree[name] = (level + 1, gated, clock)
                pending += [(out, level + 1, gated, clock) for out in pins.get("X", []) + pins.get("Y", [])]
            elif kind[name] == "clock gates" and pin == "CLK":
                tree[name] = (level + 1, gated, clock)
                pending += [(out, level + 1, True, clock) for out in pins.get("GCLK", [])]
            elif kind[name] == "flops" and pin == "CLK":
                clocked[name] = (gated, clock)

    def source(net):
        while net in driver and kind[driver[net][0]] == "buffers":
            net = cells[driver[net][0]][1]["A"][0]
        return driver.get(net, ("", ""))

    # GROUPS
    groups = {group: [0, 0.0] for group in GROUPS}
    bins = collections.defaultdict(lambda: [0, 0.0])
    levels = collections.defaultdict(lambda: [0, 0.0])

    def add(entry, mw):
        entry[0] += 1
        entry[1] += mw

    for name, cell, mw in rows:
        group = kind[name]
        if group == "buffers":
            group = "clock tree" if name in tree else "repair buffers and inverters"
        add(groups[group], mw)

        if group == "flops":
            pins = cells[name][1]
            clock_net = pins.get("CLK", [""])[0]
            if name not in clocked and kind.get(source(clock_net)[0]) == "physical":
                add(bins[("flops", "none", "CLK tied off (spare cells)")], mw)
                continue
            if name not in clocked:
                fail(f"clock: flop {name} ({cell}) is not reached from a clock port")
            gated, clock = clocked[name]
            pulses = rate(name, "CLK") * SAMPLE_S / 2
            data = source(pins["D"][0]) if pins.get("D") else ("", "")
            if kind.get(data[0]) == "SRAM macros" and "DOUT" in data[1]:
                label = "SRAM read registers, " + ("clocked" if pulses >= 0.025 else "idle")
            elif not gated:
                label = "ungated, " + pick(DATA_BINS, rate(name, "Q") * SAMPLE_S)
            elif rate(name, "CLK") > OPEN_GATE * clock_rate[clock]:
                label = "gated, gate always open"
            else:
                label = "gated, " + pick(GATED_BINS, pulses)
            add(bins[("flops", clock, label)], mw)

        elif group == "clock tree":
            level, gated, clock = tree[name]
            state = pick(TREE_BINS, rate(name, "A") * SAMPLE_S / 2) if gated else "trunk"
            add(bins[("clock tree", clock, state)], mw)
            add(levels[(clock, level, cell, state)], mw)

        elif group == "clock gates":
            level, _, clock = tree.get(name, (0, False, "none"))
            add(levels[(clock, level, cell, "gate" if name in tree else "gate off the tree")], mw)

    # CLOSURE
    sram_mw = groups["SRAM macros"][1]
    partitions_mw = groups["partitions"][0] * partition_mw
    groups["partitions"][1] = partitions_mw
    addition = figures["macro_power_mw"] - sram_mw - partitions_mw
    if not groups["SRAM macros"][0] and abs(addition) > CLOSURE_MW:
        fail(f"closure: macro power {figures['macro_power_mw']:.3f} mW, partitions {partitions_mw:.3f} mW")
    power = figures["power_mw"]
    total = sum(mw for _, mw in groups.values()) + addition
    closed = abs(total - power) <= CLOSURE_MW

    # REPORT
    def order(bin):
        (_, clock, label), _ = bin
        return clock, ORDER.index(label)

    def line(label, count, mw):
        print(f"{label:<48} {count:>7} {mw:>9.3f} {mw / power:>7.1%}")

    print(f"Power split of {report['name']} ({report['top']}), slow corner, workload activity\n")
    print(f"{'group':<48} {'count':>7} {'mW':>9} {'share':>7}")
    for group, (count, mw) in groups.items():
        if not count:
            continue
        line(group, count, mw)
        if group == "SRAM macros":
            line("SRAM addition", "", addition)
        for (parent, clock, label), (count, mw) in sorted(bins.items(), key=order):
            if parent == group:
                line(f"  {clock} {label}", count, mw)
    print(f"\n{'PASS' if closed else 'FAIL'} closure: groups {total:.3f} mW against power_mw {power:.3f} mW, "
          f"difference {total - power:+.4f} mW (at most {CLOSURE_MW})")
    print(f"pins without workload activity: {len(unannotated)} of {counted[-1]}")
    print(f"Activity is counted per sample of {SAMPLE_S * 1e9:.0f} ns, in clock pulses (Q in transitions).")

    print(f"\n{'clock':<9} {'level':>5} {'cell':<18} {'class':<26} {'count':>6} {'mW':>8}")
    for (clock, level, cell, state), (count, mw) in sorted(levels.items()):
        print(f"{clock:<9} {level:>5} {cell:<18} {state:<26} {count:>6} {mw:>8.3f}")
    if not closed:
        sys.exit(1)


if __name__ == "__main__":
    main()
