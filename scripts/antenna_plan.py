#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

from layout_reader import def_statements, read_lef

# KIT LAYERS
# Connections of the kit's antenna deck up to Metal5, without the active
# area, so that a gate's net ends at the source and drain of a pass gate.
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
          "Via4": (66, 0), "Metal5": (67, 0)}
STACK = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

TOLERANCE = 0.002     # um, a gate centre on a rounded grid


class PlanError(Exception):
    pass


# GATES OF EACH INPUT PIN
# The nets of a cell or macro layout are extracted from its own GDS, and each
# input pin takes the gates (poly over active) of the net under its LEF shape.
# The gate area so found must match the LEF's ANTENNAGATEAREA where it gives
# one, or a gate of that pin fails the plan.
def lef_inputs(paths):
    inputs = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                if re.search(r"\bDIRECTION INPUT\b", pin_body):
                    areas = re.findall(r"\bANTENNAGATEAREA ([0-9.]+)", pin_body)
                    inputs.setdefault(macro, {})[pin] = sum(float(area) for area in areas) if areas else None
    return inputs


class GateTable:
    def __init__(self, gds_paths, lef, inputs):
        self.lef = lef
        self.inputs = inputs
        self.layouts = []
        for path in gds_paths:
            layout = db.Layout()
            layout.read(path)
            self.layouts.append(layout)
        self.known = {}
        self.refused = {}

    def has_layout(self, master):
        return any(layout.cell(master) is not None for layout in self.layouts)

    def pins(self, master):
        """Input pin to its gate polygons in the master's own frame and any doubt about them, or None when refused."""
        if master in self.known:
            return self.known[master]
        if master in self.refused:
            return None
        layout = next((layout for layout in self.layouts if layout.cell(master) is not None), None)
        if layout is None:
            self.refused[master] = "no layout"
            return None
        try:
            self.known[master] = self.extract(layout, layout.cell(master))
        except PlanError as error:
            self.refused[master] = str(error)
            return None
        return self.known[master]

    def extract(self, layout, cell):
        master = cell.name
        netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        shapes = {name: netter.make_layer(layout.layer(*number), name) for name, number in LAYERS.items()}
        gate = shapes["GatPoly"] & shapes["Activ"]
        field = shapes["GatPoly"] - shapes["Activ"]
        netter.register(gate, "gate")
        netter.register(field, "field")
        for region in [gate, field] + [shapes[name] for name in STACK]:
            netter.connect(region)
        netter.connect(gate, field)
        netter.connect(gate, shapes["Cont"])
        netter.connect(field, shapes["Cont"])
        for lower, upper in zip(STACK, STACK[1:]):
            netter.connect(shapes[lower], shapes[upper])
        netter.extract_netlist()

        found = {}
        for pin, expected in self.inputs.get(master, {}).items():
            gates = db.Region()
            probes = [(layer, box) for layer, box in self.lef.macros[master]["pins"].get(pin, []) if layer in shapes]
            if not probes:
                raise PlanError(f"input {pin} has no shape on a layer that is read")
            for layer, (x1, y1, x2, y2) in probes:
                net = netter.probe_net(shapes[layer], db.DPoint((x1 + x2) / 2, (y1 + y2) / 2))
                if net is None:
                    raise PlanError(f"input {pin} has no {layer} under its LEF shape")
                gates += netter.shapes_of_net(net, gate, True)
            gates.merge()
            polygons = [polygon.to_dtype(layout.dbu) for polygon in gates.each()]
            area = sum(polygon.area() for polygon in polygons)
            problem = None
            if expected is not None and abs(area - expected) > 0.01 * expected + 1e-4:
                problem = f"input {pin} has {area:.4f} um2 of gate, the LEF says {expected:.4f}"
            found[pin] = ([polygon.sized(TOLERANCE) for polygon in polygons], problem)
        return found


# PLACEMENT
def unplace(px, py, x, y, orient, width, height):
    """A point of the design in the frame of a cell placed by DEF rules."""
    dx, dy = px - x, py - y
    return {
        "N": (dx, dy), "S": (width - dx, height - dy), "FS": (dx, height - dy), "FN": (width - dx, dy),
        "W": (dy, height - dx), "E": (width - dy, dx), "FW": (dy, dx), "FE": (width - dy, height - dx),
    }[orient]


def read_layout(path, with_nets):
    """Components, pin nets and, when asked, the net of every cell pin of a DEF."""
    units = 1000.0
    components = {}
    ports = {}
    pin_nets = {}
    for section, item in def_statements(path):
        if section == "HEADER":
            if item[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(item[3])
            continue
        words = item.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
            if match:
                components[words[1]] = (words[2], float(match.group(2)) / units, float(match.group(3)) / units,
                                        match.group(4))
        elif section == "NETS" and with_nets:
            head = item.split(" + ")[0]
            for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if owner == "PIN":
                    ports.setdefault(words[1], []).append(pin)
                else:
                    pin_nets[(owner, pin)] = words[1]
    return {"components": components, "ports": ports, "pin_nets": pin_nets}


def find_gate(design, lef, table, px, py, where):
    """The component and input pin whose gate holds the point, or a partition that holds it."""
    hits = []
    refused = []
    partitions = []
    for name, (master, x, y, orient) in design["components"].items():
        macro = lef.macros.get(master)
        if macro is None or macro["size"] is None:
            raise PlanError(f"{where}: component {name} has no LEF macro {master}")
        width, height = macro["size"]
        if orient in ("W", "E", "FW", "FE"):
            right, top = x + height, y + width
        else:
            right, top = x + width, y + height
        if not (x - TOLERANCE <= px <= right + TOLERANCE and y - TOLERANCE <= py <= top + TOLERANCE):
            continue
        local = unplace(px, py, x, y, orient, width, height)
        if not table.has_layout(master):
            if macro["class"] == "BLOCK":
                partitions.append((name, master, local))
            continue
        pins = table.pins(master)
        if pins is None:
            refused.append(f"{name} ({master}: {table.refused[master]})")
            continue
        for pin, (shapes, problem) in pins.items():
            if any(shape.inside(db.DPoint(*local)) for shape in shapes):
                if problem:
                    refused.append(f"{name} ({master}: {problem})")
                else:
                    hits.append((name, pin))
    at = f"gate at ({px:.3f}, {py:.3f})"
    if len(hits) == 1 and not refused:
        return hits[0][0], hits[0][1], None
    if len(hits) > 1:
        raise PlanError(f"{where}: {at} lies in {len(hits)} inputs: " + ", ".join(f"{name}/{pin}" for name, pin in hits))
    if refused:
        raise PlanError(f"{where}: {at} lies in {refused[0]}, which cannot say its input")
    if len(partitions) == 1 and not hits:
        return partitions[0][0], None, partitions[0]
    raise PlanError(f"{where}: {at} lies in no input of a placed cell")


def main():
    parser = argparse.ArgumentParser(description="Maps the strict antenna check's gate list to the pins that take a diode.")
    parser.add_argument("--gates", required=True, help="gate list of the strict antenna deck")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's layout, as checked")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the kit's cells and macros")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=DEF of a partition placed in the level, with its own LEF among --lef")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # GATE LIST
    points = {}
    try:
        lines = open(arguments.gates).read().splitlines()
    except OSError as error:
        print(f"ANTENNA PLAN FAIL cannot read {arguments.gates}: {error}")
        return 1
    if not lines or not lines[0].startswith("# rule layer ratio limit"):
        print(f"ANTENNA PLAN FAIL {arguments.gates} is not a gate list of the strict deck")
        return 1
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            rule, layer, ratio, limit, x, y = words
            key = (round(float(x), 3), round(float(y), 3))
            ratio = float(ratio)
        except ValueError:
            print(f"ANTENNA PLAN FAIL {arguments.gates}:{number} cannot be read: {line}")
            return 1
        entry = points.setdefault(key, {"ratio": 0.0, "layers": []})
        entry["ratio"] = max(entry["ratio"], ratio)
        entry["layers"].append(f"{rule}_{layer}")

    # LAYOUTS
    lef = read_lef(arguments.lef)
    table = GateTable(arguments.gds, lef, lef_inputs(arguments.lef))
    design = read_layout(arguments.def_file, with_nets=False)
    partitions = {}
    for entry in arguments.partition:
        master, _, path = entry.partition("=")
        partitions[master] = read_layout(path, with_nets=True)

    # GATES TO PINS
    # A gate inside a partition takes its diode on the level's net at the
    # partition's pin, which must be the net that the gate's input joins.
    plan = {}
    failures = []
    for (px, py), entry in sorted(points.items()):
        try:
            name, pin, partition_hit = find_gate(design, lef, table, px, py, "level")
            if partition_hit:
                block_name, master, (lx, ly) = partition_hit
                if master not in partitions:
                    raise PlanError(f"gate at ({px:.3f}, {py:.3f}) lies in {block_name} ({master}), whose layout is not given")
                partition = partitions[master]
                inner, inner_pin, inner_hit = find_gate(partition, lef, table, lx, ly, f"{block_name} ({master})")
                if inner_hit:
                    raise PlanError(f"gate at ({px:.3f}, {py:.3f}) lies in {inner_hit[0]} of {block_name}, whose layout is not given")
                net = partition["pin_nets"].get((inner, inner_pin))
                if net is None:
                    raise PlanError(f"{block_name}: {inner}/{inner_pin} joins no net")
                ports = partition["ports"].get(net, [])
                if len(ports) != 1:
                    raise PlanError(f"gate at ({px:.3f}, {py:.3f}) is {inner}/{inner_pin} of {block_name} on net {net}, "
                                    f"which reaches {len(ports)} ports of {master}: the partition's own diode step must cover it")
                name, pin = block_name, ports[0]
        except PlanError as error:
            failures.append(str(error))
            continue
        known = plan.setdefault((name, pin), {"ratio": 0.0, "gates": 0, "layer": entry["layers"][0], "point": (px, py)})
        known["ratio"] = max(known["ratio"], entry["ratio"])
        known["gates"] += 1

    for failure in failures:
        print(f"ANTENNA PLAN FAIL {failure}")
    if failures:
        return 1
    with open(arguments.out, "w") as output:
        output.write("# instance pin worst_ratio first_layer gates x_um y_um\n")
        for (name, pin), known in sorted(plan.items()):
            x, y = known["point"]
            output.write(f"{name} {pin} {known['ratio']:.2f} {known['layer']} {known['gates']} {x:.3f} {y:.3f}\n")
    print(f"ANTENNA PLAN {len(points)} gates over the bar, {len(plan)} input pins take a diode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
