import re

ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def overlaps(a, b):
    """True when two boxes (x1, y1, x2, y2) share some area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def place(box, x, y, orient, width, height):
    """A box of a cell's own frame in the frame of the design, by DEF placement rules."""
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FS": (px, height - py), "FN": (width - px, py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


# LEF
class Lef:
    def __init__(self):
        self.layers = {}          # name: {"type", "width", "dc"}
        self.order = []           # layers from bottom to top
        self.macros = {}          # name: {"size", "class", "pins": {pin: [(layer, box)]}, "obstructions": [(layer, box)]}
        self.vias = {}            # name: [(layer, box)]


NAMED_BLOCKS = {"LAYER", "MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT", "NOISETABLE", "CORRECTIONTABLE"}


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        block = None
        name = None
        pin = None
        obstruction = False
        layer = None
        text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", open(path).read()))
        for statement in text.split(";"):
            words = statement.split()
            while words and words[0] == "END":
                if block == "MACRO" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) > 1 and words[1] == name:
                    block = None
                    obstruction = False
                else:
                    words = words[1:]
                    continue
                words = words[2:]
            if not words:
                continue
            keyword = words[0].upper()
            if block is None and (keyword in NAMED_BLOCKS and len(words) >= 2 or keyword in PLAIN_BLOCKS):
                block = keyword
                name = words[1] if keyword in NAMED_BLOCKS else words[0]
                words = words[2:] if keyword in NAMED_BLOCKS else words[1:]
                if block == "LAYER":
                    lef.layers.setdefault(name, {"type": None, "width": None, "dc": None})
                    lef.order.append(name)
                elif block == "MACRO":
                    lef.macros[name] = {"size": None, "class": None, "pins": {}, "obstructions": []}
                elif block == "VIA":
                    lef.vias[name] = []
                if not words:
                    continue
                keyword = words[0].upper()
            if block == "LAYER":
                entry = lef.layers[name]
                if keyword == "TYPE":
                    entry["type"] = words[1]
                elif keyword == "WIDTH" and len(words) == 2 and entry["width"] is None:
                    entry["width"] = float(words[1])
                elif keyword == "DCCURRENTDENSITY":
                    entry["dc"] = float(words[2]) if len(words) == 3 and words[1] == "AVERAGE" else "table"
            elif block == "MACRO":
                macro = lef.macros[name]
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "CLASS":
                    macro["class"] = words[1]
                elif keyword == "PIN":
                    pin = words[1]
                    obstruction = False
                    macro["pins"].setdefault(pin, [])
                    words = words[2:]
                elif keyword == "OBS":
                    pin = None
                    obstruction = True
                    words = words[1:]
                if (pin or obstruction) and "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                if pin and words and words[0] == "RECT":
                    macro["pins"][pin].append((layer, tuple(float(value) for value in words[-4:])))
                if obstruction and words and words[0] == "RECT":
                    macro["obstructions"].append((layer, tuple(float(value) for value in words[-4:])))
            elif block == "VIA":
                if "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                if words[0] == "RECT":
                    lef.vias[name].append((layer, tuple(float(value) for value in words[-4:])))
    return lef


# DEF
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def def_statements(path):
    """Yields ("HEADER", words) for lines outside sections and (section, text) for each statement."""
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if section is None:
            words = stripped.rstrip(";").split()
            if words and words[0] in SECTIONS and len(words) == 2:
                section = words[0]
            elif words:
                yield "HEADER", words
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(statement)
            statement = []


def via_shapes(text):
    """Metal boxes of a DEF via definition, relative to its origin, in database units."""
    words = text.split()
    if "VIARULE" not in words:
        return [(layer, tuple(float(value) for value in box))
                for layer, *box in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    def numbers(key, count):
        if key not in words:
            return [0.0] * count
        start = words.index(key) + 1
        return [float(value) for value in words[start:start + count]]

    size_x, size_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    origin_x, origin_y = numbers("ORIGIN", 2)
    offsets = numbers("OFFSET", 4)
    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    half_x = (columns * size_x + (columns - 1) * space_x) / 2
    half_y = (rows * size_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, dx, dy in ((layers[0], bottom_x, bottom_y, offsets[0], offsets[1]),
                                          (layers[2], top_x, top_y, offsets[2], offsets[3])):
        x, y = origin_x + dx, origin_y + dy
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return shapes


ATTRIBUTES = r"\+ (USE|SOURCE|WEIGHT|PROPERTY|ORIGINAL|PATTERN|ESTCAP|SHIELDNET|VOLTAGE|FIXEDBUMP|FREQUENCY|NONDEFAULTRULE)\s+\S+"
NOT_VIAS = {"SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"}


def route_points(text):
    """Points of a DEF wiring statement as (layer, width, x, y, via, starts), in database units.

    A point that starts a path has starts set; a via named after a point is
    a point of its own with the same place."""
    points = []
    layer = None
    width = 0.0
    x = y = 0.0
    starts = False
    after_point = False
    text = re.sub(ATTRIBUTES, " ", text)
    pattern = (r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)"
               r"|(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)(?:\s+(\d+)(?=\s+\+))?"
               r"|\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)"
               r"|([A-Za-z]\w*)")
    for match in re.finditer(pattern, text):
        px, py, new_layer, new_width, word = match.groups()
        if new_layer:
            layer, width, starts, after_point = new_layer, float(new_width or 0), True, False
        elif px:
            x = x if px == "*" else float(px)
            y = y if py == "*" else float(py)
            points.append((layer, width, x, y, None, starts))
            starts, after_point = False, True
        elif word and after_point and word not in NOT_VIAS:
            points.append((layer, width, x, y, word, False))
            after_point = False
        else:
            after_point = False
    return points


def read_def(path, nets=False):
    """Outline, components, pins, vias and supply wiring of a DEF in microns; signal wiring when nets is set."""
    design = {"name": None, "units": 1000.0, "die": [], "components": {}, "pins": {}, "vias": {}, "special": {}, "nets": {}}
    for section, item in def_statements(path):
        if section == "HEADER":
            if item[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(item[3])
            elif item[0] == "DESIGN":
                design["name"] = item[1]
            elif item[0] == "DIEAREA":
                values = [float(value) / design["units"] for value in item[1:] if re.fullmatch(r"-?\d+", value)]
                design["die"] = list(zip(values[0::2], values[1::2]))
            continue
        units = design["units"]
        words = item.split()
        if not words or words[0] != "-":
            continue
        if section == "VIAS":
            design["vias"][words[1]] = [(layer, tuple(value / units for value in box)) for layer, box in via_shapes(item)]
        elif section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            place_at = (float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)) if match else None
            design["components"][words[1]] = (words[2], place_at)
        elif section == "PINS":
            use = re.search(r"\+ USE (\w+)", item)
            net = re.search(r"\+ NET (\S+)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            ports = []
            for port in re.split(r"\+ PORT", item):
                at = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not at:
                    continue
                x, y = float(at.group(2)) / units, float(at.group(3)) / units
                for layer in re.finditer(r"\+ LAYER (\w+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    box = tuple(float(value) / units for value in layer.groups()[1:])
                    ports.append((layer.group(1), place(box, x, y, at.group(4), 0.0, 0.0)))
            design["pins"][words[1]] = {"net": net.group(1) if net else words[1],
                                        "use": use.group(1) if use else "SIGNAL",
                                        "direction": direction.group(1) if direction else "INOUT", "ports": ports}
        elif section in ("SPECIALNETS", "NETS"):
            if section == "NETS" and not nets:
                continue
            if "POLYGON" in words:
                raise SystemExit(f"net {words[1]} holds a polygon, which is not read")
            use = re.search(r"\+ USE (\w+)", item)
            head = item.split("+")[0]
            rects = [(layer, tuple(float(value) / units for value in box))
                     for layer, *box in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
            design["special" if section == "SPECIALNETS" else "nets"][words[1]] = {
                "use": use.group(1) if use else "SIGNAL",
                "pins": re.findall(r"\( (\S+) (\S+) \)", head),
                "points": route_points(item[len(head):]),
                "rects": rects,
            }
    return design


def wiring_boxes(design, wiring, lef=None):
    """Every drawn box of a net's wiring as (layer, box, via name or None), in microns.

    Paths without a width of their own (signal routes) take the layer's width
    from the LEF and reach half of it past their ends."""
    units = design["units"]
    boxes = [(layer, box, None) for layer, box in wiring["rects"]]
    previous = None
    current = None
    for layer, width, x, y, via, starts in wiring["points"]:
        x, y = x / units, y / units
        if starts or current is None:
            current = layer
        if via:
            shapes = design["vias"].get(via)
            if shapes is None and lef and via in lef.vias:
                shapes = lef.vias[via]
            if shapes is None:
                raise SystemExit(f"via {via} has no definition")
            for via_layer, (x1, y1, x2, y2) in shapes:
                boxes.append((via_layer, (x + x1, y + y1, x + x2, y + y2), via))
            # A route goes on from a via on its other metal layer.
            metals = [via_layer for via_layer, box in shapes if via_layer != current]
            current = metals[-1] if metals else current
            previous = (x, y)
            continue
        half = width / units / 2
        reach = 0.0
        if width == 0.0 and lef and current in lef.layers:
            half = reach = (lef.layers[current]["width"] or 0.0) / 2
        if previous and not starts and half > 0.0:
            px, py = previous
            grow_x = half if px == x else reach
            grow_y = half if py == y else reach
            boxes.append((current, (min(px, x) - grow_x, min(py, y) - grow_y, max(px, x) + grow_x, max(py, y) + grow_y), None))
        previous = (x, y)
    return boxes
