#!/usr/bin/env python3
import argparse
import re
import sys

from eco_patch import MASK, Instance, Model, Netlist, random_word, read_liberty, read_netlist
from layout_reader import read_def

# CONNECTION POINTS
# Each input of the new cones is a function of registers, by their RTL names,
# and of ports. The query takes the routed nets whose simulated values equal
# it on every pattern.
ADDRESS = "u_reg_port.held_address"


def access_terms(value):
    state = [value(f"u_reg_port.state[{bit}]") for bit in range(2)]
    wait = [value(f"u_reg_port.wait_count[{bit}]") for bit in range(2)]
    global_range = MASK
    for bit in range(4, 8):
        global_range &= ~value(f"{ADDRESS}[{bit}]")
    confirm = state[0] & ~state[1]
    reading = ~state[0] & state[1]
    execute = confirm & ~wait[0] & wait[1] & value("u_reset.u_reg_in_core.stage[1]") & ~value("u_sequencer.phase")
    written = value("u_reg_port.held_write")
    return {"write_n": ~(execute & global_range & written) & MASK,
            "read_select": ~reading & global_range & ~written & MASK}


INPUTS = {
    "hold_n": lambda value: ~value("u_global_regs.count_hold") & MASK,
    "write_n": lambda value: access_terms(value)["write_n"],
    "read_select": lambda value: access_terms(value)["read_select"],
    "out_valid": lambda value: value("u_packer.out_valid"),
    "out_ready": lambda value: value("port:out_ready"),
    "out_last": lambda value: value("u_packer.out_last"),
}
for _bit in range(4):
    INPUTS[f"address[{_bit}]"] = lambda value, bit=_bit: value(f"{ADDRESS}[{bit}]")

# Read data bits that the cones take over: the old D net feeds the cones, and
# the register's D pin moves to the cones' output.
SPLITS = {f"read_data_old[{bit}]": (f"u_reg_port.read_data[{bit}]", f"read_data_new[{bit}]") for bit in range(8)}

# The new register and its clock gate in the reference netlist.
COUNT = "u_global_regs.out_chirps"
GATE = "u_global_regs.u_chirps_gate.u_icg"
FLOP = "sg13g2_sdfrbpq_1"
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_BUFFER = "sg13g2_buf_4"
REPEATER = "sg13g2_buf_4"
PREFIX = "eco21"
FANOUT = 8


# REGISTER NAMES
# A register keeps its RTL name up to the '$' that synthesis appends. One that
# resets to 1 sits on a flop that resets to 0 and holds the complement.
def register_base(name):
    match = re.fullmatch(r"(.*?)\$_S?DFFE?_(\w+?)_", name)
    if not match:
        return None, False
    return match.group(1), match.group(2)[2:3] == "1"


class FunctionModel(Model):
    """Signatures keyed by RTL register and port names, so that two netlists share them."""

    def boundary_signature(self, net, key):
        kind, _, rest = key.partition(":")
        if kind == "reg":
            name, pin = rest.rsplit(":", 1)
            base, inverted = register_base(name)
            if base is not None and pin == "Q":
                return random_word(f"reg:{base}") ^ (MASK if inverted else 0)
        return random_word(key)

    @staticmethod
    def value(name):
        return random_word(name if name.startswith("port:") else f"reg:{name}")


def plain(name):
    return name.replace("\\", "")


# LAYOUT AS A NETLIST
def netlist_from_def(design):
    netlist = Netlist()
    for name, (master, _) in design["components"].items():
        netlist.instances[plain(name)] = Instance(plain(name), master)
    for name, pin in design["pins"].items():
        netlist.ports[plain(name)] = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"], "inout")
    for name, net in design["nets"].items():
        for owner, pin in net["pins"]:
            if owner == "PIN":
                if plain(pin) != plain(name):
                    sys.exit(f"eco_plan: port {pin} sits on net {name} of another name")
                continue
            netlist.instances[plain(owner)].pins[pin] = plain(name)
    return netlist


def find_register(netlist, base):
    for name in netlist.instances:
        if register_base(name)[0] == base:
            return netlist.instances[name]
    sys.exit(f"eco_plan: no register {base}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def spread(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Planner:
    def __init__(self, args):
        self.args = args
        self.cells = {}
        for path in args.liberty:
            read_liberty(path, self.cells)
        self.design = read_def(args.def_path, nets=True)
        self.netlist = netlist_from_def(self.design)
        clocks = ["clk_core", "clk_adc", "clk_reg"]
        self.old = FunctionModel(self.netlist, self.cells, clocks)
        self.reference = FunctionModel(read_netlist(args.reference, "rim_top"), self.cells, clocks)
        self.cones = read_netlist(args.cones, "out_chirps_cones")
        self.excluded = {}
        if args.exclude:
            for line in open(args.exclude):
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    self.excluded[words[0]] = words[1].strip() if len(words) > 1 else ""
        self.report = []
        self.places = {}
        for name, (master, place_at) in self.design["components"].items():
            if place_at is not None:
                self.places[plain(name)] = (place_at[0], place_at[1])
        for name, pin in self.design["pins"].items():
            if pin["ports"]:
                box = pin["ports"][0][1]
                self.places[f"port:{plain(name)}"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def net_points(self, net):
        points = []
        entries = list(self.old.loads.get(net, []))
        if net in self.old.driver:
            entries.append(self.old.driver[net])
        for owner, pin in entries:
            key = f"port:{pin}" if owner == "port" else owner
            if key in self.places:
                points.append(self.places[key])
        return points

    # QUERY
    def carriers(self, signature):
        """The routed nets with loads that carry a signature, clock trees and constants aside."""
        return sorted(net for net in self.by_signature.get(signature, []) if self.old.loads.get(net))

    def query(self):
        self.by_signature = {}
        for net, signature in self.old.signature.items():
            if net in self.old.clock_nets or net.startswith("1'b"):
                continue
            self.by_signature.setdefault(signature, []).append(net)
        self.candidates = {}
        for name, function in INPUTS.items():
            nets = sorted(self.by_signature.get(function(self.old.value), []))
            if not nets:
                sys.exit(f"eco_plan: no routed net carries {name}")
            self.candidates[name] = [net for net in nets if self.net_points(net)]
        self.splits = {}
        for cone_input, (register, cone_output) in SPLITS.items():
            flop = find_register(self.netlist, register)
            self.splits[cone_input] = (flop.name, cone_output)
            self.candidates[cone_input] = [flop.pins["D"]]
        self.report.append("CONNECTION POINTS")
        for name, nets in self.candidates.items():
            shown = ", ".join(nets[:4]) + (f" and {len(nets) - 4} more" if len(nets) > 4 else "")
            self.report.append(f"  {name:<20} {shown}")

        # Reset and test enable as the reference netlist gives them to the new
        # register and its clock gate.
        reference = self.reference.netlist
        count_flops = [find_register(reference, f"{COUNT}[{bit}]") for bit in range(8)]
        resets = {flop.pins["RESET_B"] for flop in count_flops}
        if len(resets) != 1:
            sys.exit(f"eco_plan: the reference register's flops sit on {len(resets)} reset nets")
        gate = reference.instances.get(GATE)
        if gate is None:
            sys.exit(f"eco_plan: no clock gate {GATE} in the reference")
        self.reset_candidates = self.carriers(self.reference.signature[resets.pop()])
        self.test_candidates = self.carriers(self.reference.signature[gate.pins["SCE"]])
        if not self.reset_candidates or not self.test_candidates:
            sys.exit("eco_plan: no routed net carries the new register's reset or its clock gate's test enable")

    # SPARES
    def read_spares(self):
        self.spares = {}
        for name, instance in self.netlist.instances.items():
            match = re.match(r"(spare_c\d+)_", name)
            if not match or instance.master.startswith("sg13g2_tie") or name not in self.places:
                continue
            cell = self.cells[instance.master]
            if any(cell.directions.get(pin) == "output" for pin in instance.pins) or name in self.excluded:
                continue
            self.spares[name] = (instance.master, match.group(1))
        anchors = [place for name, place in self.places.items() if re.match(self.args.anchors, name)]
        if not anchors:
            sys.exit(f"eco_plan: no instance matches {self.args.anchors}")
        self.anchor = centroid(anchors)
        members = {}
        for name, (_, cluster) in self.spares.items():
            members.setdefault(cluster, []).append(self.places[name])
        self.cluster_rank = sorted(members, key=lambda cluster: (distance(centroid(members[cluster]), self.anchor), cluster))

    def spares_for(self, master, count):
        """Free spares of one type, from the clusters nearest the register port outwards."""
        chosen = []
        for cluster in self.cluster_rank:
            chosen += sorted(name for name, (kind, owner) in self.spares.items() if kind == master and owner == cluster)
        if len(chosen) < count:
            sys.exit(f"eco_plan: the change needs {count} {master}, and {len(chosen)} spares of it are free")
        return chosen

    # ITEMS AND NETS
    # An item is one cell of the change: a cone gate, a flop of the register,
    # the clock gate or its clock buffer. Nets are new, or old ones that an
    # item joins (connection points, reset, test enable).
    def build(self):
        self.items = {}
        self.item_pins = {}
        for name, instance in self.cones.instances.items():
            self.items[f"cone:{name}"] = instance.master
            self.item_pins[f"cone:{name}"] = dict(instance.pins)
        ports = set(self.cones.ports)
        for bit in range(8):
            flop = f"flop:{bit}"
            self.items[flop] = FLOP
            self.item_pins[flop] = {"D": f"count_next[{bit}]", "Q": f"count[{bit}]", "CLK": "driven_clock",
                                    "RESET_B": "@reset"}
        self.items["gate"] = CLOCK_GATE
        self.item_pins["gate"] = {"GATE": "count_enable", "CLK": "buffered_clock", "GCLK": "gated_clock", "SCE": "@test"}
        self.items["buffer"] = CLOCK_BUFFER
        self.item_pins["buffer"] = {"A": "@clock", "X": "buffered_clock"}
        # A clock gate of the smallest size cannot drive eight flops spread
        # over as many clusters within the clock slew limit.
        self.items["driver"] = CLOCK_BUFFER
        self.item_pins["driver"] = {"A": "gated_clock", "X": "driven_clock"}
        if self.cones.assigns:
            sys.exit(f"eco_plan: the cones hold an assignment {self.cones.assigns[0]}, which no spare can make")
        missing = [port for port in ports if not any(port in pins.values() for pins in self.item_pins.values())]
        if missing:
            sys.exit(f"eco_plan: cone ports without a cell: {', '.join(sorted(missing))}")
        self.fixed = {}
        for cone_input, (flop, cone_output) in self.splits.items():
            self.fixed[cone_output] = [self.places[flop]]
            old_net = self.candidates[cone_input][0]
            self.fixed[cone_input] = [point for point in self.net_points(old_net) if point != self.places[flop]]
        self.attach = {name: [point for net in nets for point in self.net_points(net)]
                       for name, nets in self.candidates.items() if name not in self.splits}
        self.attach["@reset"] = [point for net in self.reset_candidates for point in self.net_points(net)]
        self.attach["@test"] = [point for net in self.test_candidates for point in self.net_points(net)]
        self.nets = {}
        for item, pins in self.item_pins.items():
            for pin, net in pins.items():
                if net.startswith("@") and net not in self.attach:
                    continue
                self.nets.setdefault(net, []).append(item)

    def net_cost(self, net, where):
        points = [self.places[where[item]] for item in self.nets[net]]
        if net in self.attach:
            return sum(min(distance(point, other) for other in self.attach[net]) for point in points)
        return spread(points + self.fixed.get(net, []))

    # A spare outside the clusters around the register port costs as much as
    # --outside-cost more wire, so that those clusters are taken first.
    def item_cost(self, item, where):
        return self.args.outside_cost if where[item] not in self.port_spares else 0.0

    def cost(self, where):
        return sum(self.item_cost(item, where) for item in where) + sum(self.net_cost(net, where) for net in self.nets)

    def assign(self):
        needed = {}
        for master in self.items.values():
            needed[master] = needed.get(master, 0) + 1
        self.pool = {master: self.spares_for(master, count) for master, count in needed.items()}
        port_clusters = set(self.cluster_rank[:self.args.port_clusters])
        self.port_spares = {name for name, (_, cluster) in self.spares.items() if cluster in port_clusters}
        item_nets = {item: set() for item in self.items}
        for net, items in self.nets.items():
            for item in items:
                item_nets[item].add(net)
        where = {}
        taken = set()
        for item, master in sorted(self.items.items()):
            goal = self.anchor
            points = [point for pin, net in self.item_pins[item].items()
                      for point in self.attach.get(net, []) + self.fixed.get(net, [])]
            if points:
                goal = centroid(points)
            free = [name for name in self.pool[master] if name not in taken]
            choice = min(free, key=lambda name: (distance(self.places[name], goal), name))
            where[item] = choice
            taken.add(choice)

        # Moves and swaps within a type while any of them shortens the wire.
        for _ in range(20):
            improved = False
            for item, master in sorted(self.items.items()):
                holder = {spare: other for other, spare in where.items()}
                for spare in self.pool[master]:
                    if spare == where[item]:
                        continue
                    other = holder.get(spare)
                    moved = [item] if other is None else [item, other]
                    nets = set().union(*(item_nets[name] for name in moved))
                    before = sum(self.net_cost(net, where) for net in nets) + sum(self.item_cost(name, where) for name in moved)
                    trial = dict(where)
                    if other is not None:
                        trial[other] = where[item]
                    trial[item] = spare
                    after = sum(self.net_cost(net, trial) for net in nets) + sum(self.item_cost(name, trial) for name in moved)
                    if after < before - 1e-6:
                        where = trial
                        holder = {spare: other for other, spare in where.items()}
                        improved = True
            if not improved:
                break
        best = self.cost(where)
        self.where = where
        self.total_cost = best

    def choose(self, name, points):
        nets = self.candidates[name]
        return min(nets, key=lambda net: (sum(min(distance(point, other) for other in self.net_points(net)) for point in points), net))

    # SCAN
    def trace_chains(self):
        """Every link of the chosen chains: the net on a flop's scan input and that flop."""
        chains = [int(value) for value in self.args.chains.split()]
        members = {}
        for line in open(self.args.chain_list):
            words = line.split()
            if words and words[0] == "chain" and int(words[1]) in chains:
                members[int(words[1])] = (words[2], int(words[3]), plain(words[4]), plain(words[5]))
        if len(members) != len(chains):
            sys.exit(f"eco_plan: chains {self.args.chains} are not all in {self.args.chain_list}")
        links = []
        for chain, (_, length, first, last) in members.items():
            flop = last
            seen = 0
            while True:
                seen += 1
                instance = self.netlist.instances[flop]
                net = instance.pins["SCD"]
                source = net
                while True:
                    owner, pin = self.old.driver.get(source, (None, None))
                    if owner is None or owner in ("port", "assign"):
                        break
                    cell = self.cells[self.netlist.instances[owner].master]
                    if cell.kind == "register":
                        break
                    source = self.netlist.instances[owner].pins.get("A")
                    if source is None:
                        sys.exit(f"eco_plan: chain {chain} passes through {owner}, which is no buffer")
                links.append((chain, flop, net, owner if owner not in ("port", "assign") else None))
                if flop == first:
                    break
                if owner is None or owner in ("port", "assign"):
                    sys.exit(f"eco_plan: chain {chain} leaves the registers before its first flop")
                flop = owner
            if seen != length:
                sys.exit(f"eco_plan: chain {chain} traced {seen} flops where the list gives {length}")
        self.chain_members = members
        return links

    # REPEATERS
    # A new net that spans more than --long-net microns gets a spare buffer
    # beside its driver, since the spare gates are of the smallest sizes.
    def buffer_long_nets(self):
        self.repeated = []
        clock_nets = {"buffered_clock", "gated_clock", "driven_clock"}
        used = set(self.where.values())
        for net in sorted(self.nets):
            if net in self.attach or net in clock_nets or net.startswith("@"):
                continue
            items = self.nets[net]
            drivers = [item for item in items
                       if any(pin_net == net and self.cells[self.items[item]].directions.get(pin) == "output"
                              for pin, pin_net in self.item_pins[item].items())]
            if len(drivers) != 1:
                continue
            points = [self.places[self.where[item]] for item in items] + self.fixed.get(net, [])
            if spread(points) <= self.args.long_net:
                continue
            driver = drivers[0]
            start = self.places[self.where[driver]]
            free = [name for name in self.spares_for(REPEATER, 1) if name not in used]
            if not free:
                sys.exit(f"eco_plan: no free {REPEATER} left to repeat {net}")
            spare = min(free, key=lambda name: (distance(self.places[name], start), name))
            used.add(spare)
            far = f"{net}_far"
            item = f"repeater:{net}"
            self.items[item] = REPEATER
            self.item_pins[item] = {"A": net, "X": far}
            self.where[item] = spare
            for other in items:
                if other == driver:
                    continue
                for pin, pin_net in self.item_pins[other].items():
                    if pin_net == net:
                        self.item_pins[other][pin] = far
            self.nets[far] = [other for other in items if other != driver] + [item]
            self.nets[net] = [driver, item]
            if net in self.fixed:
                self.fixed[far] = self.fixed.pop(net)
            for split_input, (flop, cone_output) in list(self.splits.items()):
                if cone_output == net:
                    self.splits[split_input] = (flop, far)
            self.repeated.append((net, spread(points), spare))

    def stitch(self):
        flops = [self.places[self.where[f"flop:{bit}"]] for bit in range(8)]
        best = None
        for chain, sink, net, source in self.trace_chains():
            start = self.places[source] if source else self.places[sink]
            order = []
            left = list(range(8))
            point = start
            while left:
                bit = min(left, key=lambda bit: (distance(point, flops[bit]), bit))
                order.append(bit)
                left.remove(bit)
                point = flops[bit]
            length = distance(start, flops[order[0]])
            length += sum(distance(flops[a], flops[b]) for a, b in zip(order, order[1:]))
            length += distance(flops[order[-1]], self.places[sink])
            if best is None or length < best[0]:
                best = (length, chain, sink, net, source, order)
        self.stitching = best

    # PLAN
    def write(self):
        names = {}
        for net in self.nets:
            if net in self.attach or net in self.splits or net.startswith("@"):
                continue
            names[net] = f"{PREFIX}_" + re.sub(r"\W+", "_", net.strip("_")).strip("_")
        users = {}
        for item, pins in self.item_pins.items():
            for pin, net in pins.items():
                if net in self.attach or net in self.splits:
                    users.setdefault(net, []).append(self.places[self.where[item]])
        chosen = {net: self.choose(net, points) for net, points in users.items()
                  if net not in self.splits and not net.startswith("@")}
        for net in self.splits:
            chosen[net] = self.candidates[net][0]

        # Reset, scan enable and test enable come from the copies of their
        # buffer trees nearest each pin, each copy kept within the fanout limit.
        length, chain, sink, scan_net, source, order = self.stitching
        spread_candidates = {
            "@reset": (self.reset_candidates, "reset"),
            "@test": (self.test_candidates, "test_enable"),
            "@scan": (self.carriers(self.old.signature[self.netlist.instances[sink].pins["SCE"]]), "scan_enable"),
        }
        added = {}

        def nearest_with_room(name, point):
            nets = [net for net in spread_candidates[name][0] if len(self.old.loads[net]) + added.get(net, 0) < FANOUT]
            if not nets:
                sys.exit(f"eco_plan: every net for {name} is at the fanout limit")
            net = min(nets, key=lambda net: (min(distance(point, other) for other in self.net_points(net)), net))
            added[net] = added.get(net, 0) + 1
            self.spread_choices.setdefault(name, []).append(net)
            return f"old {{{net}}} {spread_candidates[name][1]}"

        self.spread_choices = {}
        entries = []
        for item in sorted(self.items, key=lambda item: self.where[item]):
            connections = []
            place = self.places[self.where[item]]
            for pin, net in sorted(self.item_pins[item].items()):
                if net == "@clock":
                    connections += [pin, "clock"]
                elif net in spread_candidates:
                    connections += [pin, nearest_with_room(net, place)]
                elif net in chosen:
                    kind = "split" if net in self.splits else "tap"
                    connections += [pin, f"old {{{chosen[net]}}} {kind}"]
                else:
                    connections += [pin, f"new {names[net]}"]
            if item.startswith("flop:"):
                bit = int(item.split(":")[1])
                rank = order.index(bit)
                previous = scan_net if rank == 0 else names[f"count[{order[rank - 1]}]"]
                connections += ["SCD", f"old {{{scan_net}}} split" if rank == 0 else f"new {previous}"]
                connections += ["SCE", nearest_with_room("@scan", place)]
            entries.append((self.where[item], self.role(item), connections))
        moves = [(flop, "D", names[cone_output]) for flop, cone_output in self.splits.values()]
        moves.append((sink, "SCD", names[f"count[{order[-1]}]"]))

        with open(self.args.out, "w") as out:
            out.write(f"# Written by scripts/eco_plan.py from {self.args.def_path} and {self.args.cones}.\n")
            out.write("set eco_cells {\n")
            for spare, role, connections in entries:
                out.write(f"    {{{spare} {{{role}}} {{{' '.join(self.braced(word) for word in connections)}}}}}\n")
            out.write("}\n")
            out.write("set eco_moves {\n")
            for instance, pin, net in moves:
                out.write(f"    {{{{{instance}}} {pin} {net}}}\n")
            out.write("}\n")
            out.write(f"set eco_clock_buffer {self.where['buffer']}\n")
            out.write(f"set eco_clock_gate {self.where['gate']}\n")
            out.write(f"set eco_flops {{{' '.join(self.where[f'flop:{bit}'] for bit in range(8))}}}\n")

        with open(self.args.used, "w") as out:
            for spare, role, _ in entries:
                master, cluster = self.spares[spare]
                out.write(f"{spare} {master} {cluster} {role.replace(' ', '_')}\n")

        first_cluster = set(self.cluster_rank[:self.args.port_clusters])
        report = self.report
        report.append("")
        for name, label in (("@reset", "RESET"), ("@test", "TEST ENABLE"), ("@scan", "SCAN ENABLE")):
            nets = self.spread_choices.get(name, [])
            report.append(f"{label} {', '.join(sorted(set(nets)))} (of {len(spread_candidates[name][0])} nets that carry it)")
        report.append(f"SCAN chain {chain}: {len(order)} flops between {source or 'the scan input'} and {sink}, "
                      f"{length:.1f} um of scan path")
        for net, span, spare in self.repeated:
            report.append(f"REPEATER {spare} on {net}, which spans {span:.0f} um")
        for spare, reason in sorted(self.excluded.items()):
            report.append(f"EXCLUDED {spare}: {reason}")
        report.append("")
        report.append("USED SPARES")
        for spare, role, _ in entries:
            master, cluster = self.spares[spare]
            where = "port" if cluster in first_cluster else "grid"
            report.append(f"  {spare:<24} {master:<18} {cluster} ({where}) {role}")
        report.append("")
        report.append("SPARES LEFT")
        left = {}
        used = {spare for spare, _, _ in entries}
        for spare, (master, cluster) in self.spares.items():
            if spare in used:
                continue
            counts = left.setdefault(master, [0, 0])
            counts[0 if cluster in first_cluster else 1] += 1
        for master in sorted(left):
            port, rest = left[master]
            report.append(f"  {master:<18} {port:>4} in the {self.args.port_clusters} port clusters, {rest:>4} elsewhere")
        by_master = {}
        for spare, _, _ in entries:
            by_master[self.spares[spare][0]] = by_master.get(self.spares[spare][0], 0) + 1
        summary = ", ".join(f"{count} {master}" for master, count in sorted(by_master.items()))
        report.append("")
        report.append(f"ECO {len(entries)} spares used ({summary}), {len(names)} new nets, "
                      f"{sum(1 for spare, _, _ in entries if self.spares[spare][1] not in first_cluster)} outside the port clusters, "
                      f"placement cost {self.total_cost:.1f} um")
        with open(self.args.report, "w") as out:
            out.write("\n".join(report) + "\n")

        with open(self.args.chain_out, "w") as out:
            for line in open(self.args.chain_list):
                words = line.split()
                if words and words[0] == "chain" and int(words[1]) == chain:
                    first = words[4]
                    if plain(first) == sink:
                        first = self.where[f"flop:{order[0]}"]
                    words[3] = str(int(words[3]) + len(order))
                    words[4] = first
                    line = " ".join(words) + "\n"
                out.write(line)

    @staticmethod
    def braced(word):
        return word if re.fullmatch(r"[\w.]+", word) else "{" + word + "}"

    def role(self, item):
        if item.startswith("flop:"):
            return f"{COUNT}[{item.split(':')[1]}]"
        if item == "gate":
            return "clock gate of the new register"
        if item == "buffer":
            return "clock buffer under the new gate"
        if item == "driver":
            return "clock buffer behind the new gate"
        if item.startswith("repeater:"):
            return f"repeater of {item.split(':', 1)[1]}"
        name = item.split(":", 1)[1]
        pins = self.item_pins[item]
        output = [net for pin, net in pins.items() if self.cells[self.items[item]].directions.get(pin) == "output"]
        return f"cone {name} driving {output[0] if output else 'nothing'}"


def main():
    parser = argparse.ArgumentParser(description="Plans a metal-only ECO on spare cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--cones", required=True, help="the new cones mapped onto spare types")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--anchors", default=r"^u_(reg_port|global_regs)\.", help="instances around which clusters are ranked")
    parser.add_argument("--port-clusters", type=int, default=12)
    parser.add_argument("--long-net", type=float, default=300.0, help="span in um above which a new net gets a repeater")
    parser.add_argument("--outside-cost", type=float, default=50.0, help="um of wire that a spare outside them is worth")
    parser.add_argument("--chain-list", required=True, help="scan chain list of the start")
    parser.add_argument("--chains", default="16 17", help="core-domain chains that may take the new flops")
    parser.add_argument("--chain-out", required=True, help="scan chain list after the change")
    parser.add_argument("--exclude", help="spares not to use, each with its reason")
    parser.add_argument("--out", required=True, help="plan for the edit, as Tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="used spares: instance, master, cluster, role")
    args = parser.parse_args()

    planner = Planner(args)
    planner.query()
    planner.read_spares()
    planner.build()
    planner.assign()
    planner.buffer_long_nets()
    planner.stitch()
    planner.write()
    print("\n".join(line for line in planner.report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
