#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import re
import sys

PATTERNS = 1 << 15
MASK = (1 << PATTERNS) - 1
# A net is reused only if its signature is far from constant, so that rare
# decodes, which random values seldom excite, are copied rather than matched.
BALANCE = PATTERNS // 1024


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"


def liberty_groups(text, start, end):
    """Yields (kind, argument, body_start, body_end) of the groups in text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == '"':
                index = text.index('"', index + 1)
            index += 1
        yield match.group(1), match.group(2).strip(), match.end(), index - 1
        position = index


def read_liberty(path, cells):
    text = open(path).read()
    library = next(liberty_groups(text, 0, len(text)))
    bus_types = {}
    for kind, name, start, end in liberty_groups(text, library[2], library[3]):
        if kind == "type":
            body = text[start:end]
            low = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
            high = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
            bus_types[name] = (low, high)
            continue
        if kind != "cell":
            continue
        cell = Cell(name)
        cells[name] = cell
        for group, pin, pin_start, pin_end in liberty_groups(text, start, end):
            body = text[pin_start:pin_end]
            if group in ("ff", "latch"):
                cell.kind = "register"
            if group in ("ff", "latch", "statetable"):
                continue
            if group not in ("pin", "bus"):
                continue
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            if not direction:
                continue
            if group == "bus":
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", body).group(1)
                low, high = bus_types[bus_type]
                for bit in range(min(low, high), max(low, high) + 1):
                    cell.directions[f"{pin}[{bit}]"] = direction.group(1)
                continue
            cell.directions[pin] = direction.group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
            if function and direction.group(1) == "output":
                cell.functions[pin] = function.group(1)
        if "clock_gating_integrated_cell" in text[start:end]:
            cell.kind = "clock_gate"
        if cell.kind == "logic" and not cell.functions:
            cell.kind = "other"
        if re.search(r"\bis_macro_cell\s*:\s*true", text[start:end]) or any("[" in pin for pin in cell.directions):
            cell.kind = "macro"


def compile_function(expression):
    """Turns a Liberty function into a Python expression over pin values."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    python = re.sub(r"\b0\b", "0", python)
    python = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", python)
    return compile(python, expression, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    index = 0
    inside = False

    def expand(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(position):
        """Returns (bits, next position) of a connection expression."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = expression(position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = plain(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return expand(name), position

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            inside = plain(tokens[index + 1]) == top
            index = tokens.index(";", index) + 1
            continue
        if not inside:
            index += 1
            continue
        if token == "endmodule":
            inside = False
            index += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            end = tokens.index(";", index)
            rng = None
            position = index + 1
            if tokens[position] == "[":
                rng = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            for name in tokens[position:end]:
                if name == ",":
                    continue
                name = plain(name)
                if rng:
                    netlist.vectors[name] = rng
                if token != "wire":
                    for bit in expand(name):
                        netlist.ports[bit] = token
            index = end + 1
            continue
        if token == "assign":
            left, position = expression(index + 1)
            right, position = expression(position + 1)
            netlist.assigns.extend(zip(left, right))
            index = position + 1
            continue
        # an instance: MASTER NAME ( .PIN(EXPR), ... );
        master = plain(token)
        name = plain(tokens[index + 1])
        instance = Instance(name, master)
        position = index + 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = plain(tokens[position + 1])
            position += 3
            bits = []
            if tokens[position] != ")":
                bits, position = expression(position)
            position += 1
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        netlist.instances[name] = instance
        index = position + 2
    if not netlist.instances:
        sys.exit(f"eco_patch: no module {top} in {path}")
    return netlist


# SIMULATION
def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 256 < PATTERNS:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


class Model:
    """One netlist as drivers, loads and signatures of its nets."""

    def __init__(self, netlist, cells, clocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.boundary = {}
        self.sinks = {}
        self.signature = {}
        self.clock_nets = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                sys.exit(f"eco_patch: no Liberty for {instance.master} ({instance.name})")
            for pin, net in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {instance.master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        self.trace_clocks(clocks)
        self.classify()
        self.simulate()

    def trace_clocks(self, clocks):
        """Marks the nets of the clock trees: from the clock ports through buffers and gates."""
        pending = [port for port in clocks if port in self.driver]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    pending.append(pin)
                    continue
                instance = self.netlist.instances[name]
                cell = self.cells[instance.master]
                through = cell.kind == "clock_gate" or (cell.kind == "logic" and len(cell.functions) == 1
                                                        and list(cell.functions.values())[0] in ("A", "(A)"))
                if through and (cell.kind == "clock_gate" and pin == "CLK" or pin == "A"):
                    for out_pin, direction in cell.directions.items():
                        if direction == "output" and out_pin in instance.pins:
                            pending.append(instance.pins[out_pin])

    def classify(self):
        """Names each net that starts a cone (boundary) and each pin that ends one (sink)."""
        for net, (name, pin) in self.driver.items():
            if name == "port":
                self.boundary[net] = f"port:{pin}"
            elif name != "assign":
                instance = self.netlist.instances[name]
                kind = self.cells[instance.master].kind
                if kind == "register":
                    self.boundary[net] = f"reg:{name}:{pin}"
                elif kind == "macro":
                    self.boundary[net] = f"macro:{name}:{pin}"
                elif kind == "clock_gate":
                    self.boundary[net] = f"gate:{name}:{pin}"
        for name, instance in self.netlist.instances.items():
            kind = self.cells[instance.master].kind
            for pin, net in instance.pins.items():
                if self.cells[instance.master].directions[pin] == "output":
                    continue
                if kind == "register" and pin not in ("CLK", "SCD", "SCE"):
                    self.sinks[f"reg:{name}:{pin}"] = net
                elif kind == "clock_gate" and pin == "GATE":
                    self.sinks[f"gate:{name}:{pin}"] = net
                elif kind == "macro":
                    self.sinks[f"macro:{name}:{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                self.sinks[f"port:{port}"] = port

    def boundary_signature(self, net, key):
        return random_word(key)

    def simulate(self):
        signature = self.signature
        for net, key in self.boundary.items():
            signature[net] = self.boundary_signature(net, key)
        signature["1'b0"] = 0
        signature["1'b1"] = MASK
        functions = {}
        for cell in self.cells.values():
            functions[cell.name] = {pin: compile_function(text) for pin, text in cell.functions.items()}

        def value(net, stack):
            if net in signature:
                return signature[net]
            if net in self.clock_nets:
                signature[net] = random_word(f"clock:{net}")
                return signature[net]
            if net not in self.driver:
                signature[net] = 0
                return 0
            stack.append(net)
            return None

        # iterative evaluation in dependency order
        for start in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                if net in self.clock_nets or net not in self.driver:
                    value(net, [])
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                if name == "assign":
                    source = pin
                    if source in signature:
                        signature[net] = signature[source]
                        stack.pop()
                    else:
                        if source in stack:
                            sys.exit(f"eco_patch: combinational loop at {source}")
                        stack.append(source)
                    continue
                instance = self.netlist.instances[name]
                values = {}
                missing = None
                for input_pin, input_net in instance.pins.items():
                    if self.cells[instance.master].directions[input_pin] == "output":
                        continue
                    if input_net in signature:
                        values[input_pin] = signature[input_net]
                    elif input_net in self.clock_nets or input_net not in self.driver:
                        values[input_pin] = value(input_net, [])
                    else:
                        missing = input_net
                        break
                if missing is not None:
                    if missing in stack:
                        sys.exit(f"eco_patch: combinational loop at {missing}")
                    stack.append(missing)
                    continue
                function = functions[instance.master].get(pin)
                if function is None:
                    sys.exit(f"eco_patch: {instance.master}/{pin} has no function")
                values.setdefault("MASK", MASK)
                signature[net] = eval(function, {"MASK": MASK}, {"v": values}) & MASK
                stack.pop()


def balanced(word):
    ones = bin(word).count("1")
    return BALANCE <= ones <= PATTERNS - BALANCE


# PLAN
def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


class Plan:
    def __init__(self, new, old, scan_twins, prefix):
        self.new = new
        self.old = old
        self.scan_twins = scan_twins
        self.prefix = prefix
        self.cells = []
        self.flops = []
        self.gates = []
        self.reconnect = []
        self.resolved = {}
        self.count = 0
        self.index = {}
        for net, word in old.signature.items():
            if net in old.clock_nets or net.startswith("1'b") or not balanced(word):
                continue
            if net not in old.driver or (net not in old.loads and net not in old.netlist.ports):
                continue
            self.index.setdefault(word, []).append(net)
        for words in self.index.values():
            words.sort(key=lambda net: (old.boundary.get(net) is None, net))

    def new_name(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def resolve(self, net):
        """Returns the reference by which a net of the new netlist reaches the layout."""
        if net in self.resolved:
            return self.resolved[net]
        new = self.new
        if net == "1'b0":
            reference = ["tie", "0"]
        elif net == "1'b1":
            reference = ["tie", "1"]
        elif net in new.clock_nets:
            reference = self.clock_reference(net)
        else:
            word = new.signature[net]
            key = new.boundary.get(net)
            if key and key.startswith("reg:") and key.split(":")[1] not in self.old.netlist.instances:
                reference = ["new", self.copy_register(new.driver[net][0], net)]
            elif word in self.index and (balanced(word) or key):
                reference = ["old"] + self.index[word]
            elif key:
                sys.exit(f"eco_patch: {key} has no counterpart in the layout")
            else:
                reference = ["new", self.copy_gate(net)]
        self.resolved[net] = reference
        return reference

    def clock_reference(self, net):
        name, pin = self.new.driver[net]
        if name == "port":
            return ["clock", pin]
        instance = self.new.netlist.instances[name]
        if self.new.cells[instance.master].kind == "clock_gate":
            if name in self.old.netlist.instances:
                return ["gated", name]
            return ["new", self.copy_gate(net, clock_gate=True)]
        # a buffer in the synthesized clock path: follow it to its source
        return self.clock_reference(instance.pins["A"])

    def copy_gate(self, net, clock_gate=False):
        name, pin = self.new.driver[net]
        instance = self.new.netlist.instances[name]
        out_net = self.new_name("net")
        self.resolved[net] = ["new", out_net]
        connections = []
        for input_pin, input_net in sorted(instance.pins.items()):
            if self.new.cells[instance.master].directions[input_pin] == "output":
                if input_net == net:
                    connections.append([input_pin, ["new", out_net]])
                continue
            connections.append([input_pin, self.resolve(input_net)])
        cell_name = name if clock_gate else self.new_name("cell")
        entry = [cell_name, instance.master, connections]
        (self.gates if clock_gate else self.cells).append(entry)
        return out_net

    def copy_register(self, name, net):
        instance = self.new.netlist.instances[name]
        out_net = self.new_name("net")
        self.resolved[net] = ["new", out_net]
        twin = self.scan_twins.get(instance.master)
        if twin is None:
            sys.exit(f"eco_patch: new register {name} ({instance.master}) has no scan twin")
        connections = []
        for pin, pin_net in sorted(instance.pins.items()):
            if self.new.cells[instance.master].directions[pin] == "output":
                if pin_net == net:
                    connections.append([pin, ["new", out_net]])
                elif pin_net in self.new.loads:
                    sys.exit(f"eco_patch: new register {name} uses its {pin} output too")
                continue
            connections.append([pin, self.resolve(pin_net)])
        self.flops.append([name, twin, connections])
        return out_net


def main():
    parser = argparse.ArgumentParser(description="Plans a functional ECO of a routed netlist from a resynthesized one.")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--ignore", action="append", default=[],
                        help="sink pattern that scan insertion changed, such as port:scan_out*")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    scan_twins = dict(item.split("=") for item in args.scan_twin)
    for twin in scan_twins.values():
        cells.setdefault(twin, None)
        if cells[twin] is None:
            sys.exit(f"eco_patch: no Liberty for scan flop {twin}")
    new = Model(read_netlist(args.new, args.top), cells, args.clock)
    old = Model(read_netlist(args.old, args.top), cells, args.clock)

    # CHANGED SINKS
    # Registers keep their names through synthesis, scan and layout, so both
    # netlists run on the same random values at registers, ports and partition
    # outputs. A register, clock gate or partition input whose next state
    # differs is changed, and one that only the new netlist has is added.
    changed = []
    added = []
    for key, net in sorted(new.sinks.items()):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore):
            continue
        kind, name = key.split(":")[0], key.split(":")[1]
        if key not in old.sinks:
            if kind == "reg" and name not in old.netlist.instances:
                added.append(key)
                continue
            if kind == "gate" and name not in old.netlist.instances:
                added.append(key)
                continue
            sys.exit(f"eco_patch: sink {key} of the new netlist is not in the layout")
        if net in new.clock_nets and old.sinks[key] in old.clock_nets:
            continue
        if new.signature[net] != old.signature[old.sinks[key]]:
            changed.append(key)
    missing = [key for key in old.sinks if key not in new.sinks and key.split(":")[1] in new.netlist.instances]
    if missing:
        sys.exit(f"eco_patch: layout sinks without a counterpart: {missing[:5]}")

    plan = Plan(new, old, scan_twins, args.prefix)
    ports = [key for key in changed if key.startswith("port:")]
    if ports:
        sys.exit(f"eco_patch: output ports changed, and ports are frozen: {ports}")
    for key in changed:
        kind, name, pin = key.split(":", 2)
        reference = plan.resolve(new.sinks[key])
        plan.reconnect.append([name, pin, reference])
    for key in added:
        kind, name, pin = key.split(":", 2)
        instance = new.netlist.instances[name]
        out_pins = [p for p in instance.pins if cells[instance.master].directions[p] == "output"]
        for out_pin in out_pins:
            net = instance.pins[out_pin]
            if net not in plan.resolved:
                if kind == "reg":
                    plan.copy_register(name, net)
                else:
                    plan.copy_gate(net, clock_gate=True)

    # DEAD LOGIC
    # The old nets on the changed sinks lose those loads; a cell whose outputs
    # then drive nothing is removed, and so on back through its inputs. An
    # equal net that would keep only the new load is no longer offered, so
    # that whichever net the layout picks, no old cell is left driving nothing.
    def sweep(used):
        loads = {net: list(pins) for net, pins in old.loads.items()}
        for name, pin, _ in plan.reconnect:
            net = old.netlist.instances[name].pins[pin]
            loads[net] = [load for load in loads[net] if load != (name, pin)]
        removed = []
        pending = [old.netlist.instances[name].pins[pin] for name, pin, _ in plan.reconnect]
        while pending:
            net = pending.pop()
            if loads.get(net) or net in used or net in old.netlist.ports or net not in old.driver:
                continue
            name, pin = old.driver[net]
            if name in ("port", "assign"):
                continue
            instance = old.netlist.instances[name]
            cell = cells[instance.master]
            if cell.kind != "logic" or name in removed:
                continue
            outputs = [n for p, n in instance.pins.items() if cell.directions[p] == "output"]
            if any(loads.get(n) or n in used for n in outputs):
                continue
            removed.append(name)
            for input_pin, input_net in instance.pins.items():
                if cell.directions[input_pin] == "output":
                    continue
                loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, input_pin)]
                pending.append(input_net)
        return removed, loads

    references = [reference for entry in plan.cells + plan.flops + plan.gates
                  for _, reference in entry[2] if reference[0] == "old"]
    while True:
        used = set(net for reference in references for net in reference[1:])
        removed, loads = sweep(used)
        pruned = False
        for reference in references:
            keep = [net for net in reference[1:] if loads.get(net) or net in old.netlist.ports]
            if keep and len(keep) < len(reference) - 1:
                reference[1:] = keep
                pruned = True
        if not pruned:
            break

    # OUTPUT
    def reference_text(reference):
        return "{" + " ".join(tcl_word(item) for item in reference) + "}"

    def entry_text(entry):
        name, master, connections = entry
        pins = " ".join(f"{pin} {reference_text(reference)}" for pin, reference in connections)
        return f"    {{{tcl_word(name)} {master} {{{pins}}}}}"

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py; the ECO stage's plan, not to be edited.\n")
        out.write("set eco_changed_sinks {\n" + "".join(f"    {tcl_word(key)}\n" for key in changed) + "}\n")
        out.write("set eco_cells {\n" + "\n".join(entry_text(entry) for entry in plan.cells) + "\n}\n")
        out.write("set eco_flops {\n" + "\n".join(entry_text(entry) for entry in plan.flops) + "\n}\n")
        out.write("set eco_clock_gates {\n" + "\n".join(entry_text(entry) for entry in plan.gates) + "\n}\n")
        out.write("set eco_reconnect {\n" + "\n".join(
            f"    {{{tcl_word(name)} {pin} {reference_text(reference)}}}" for name, pin, reference in plan.reconnect) + "\n}\n")
        out.write("set eco_remove {\n" + "".join(f"    {tcl_word(name)}\n" for name in sorted(removed)) + "}\n")

    with open(args.report, "w") as report:
        report.write(f"patterns {PATTERNS}\n")
        report.write(f"changed_sinks {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {key}\n")
        report.write(f"added_sinks {len(added)}\n")
        for key in added:
            report.write(f"  added {key}\n")
        report.write(f"cells_copied {len(plan.cells)}\n")
        report.write(f"flops_added {len(plan.flops)}\n")
        report.write(f"clock_gates_added {len(plan.gates)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        for name in sorted(removed):
            report.write(f"  removed {name} {old.netlist.instances[name].master}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
