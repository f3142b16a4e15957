# -----------------------------------------------------------------------------
# pin_order.py : pin order table of a routed level
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys

EDGES = ("north", "east", "south", "west")
LANE_BUSES = {"in_data": 8, "hw_data": 8, "hw_be": 1}

# Top interfaces by port prefix or name
TOP_INTERFACES = (
    ("desc_", "descriptor"),
    ("apb_", "apb"),
    ("pclk", "apb"),
    ("presetn", "apb"),
    ("scan_", "scan"),
    ("rst_n", "clock_reset"),
    ("clk", "clock_reset"),
    ("cpl_", "completion"),
    ("hw_", "host_write"),
    ("in_", "ingress"),
)

# DEF orientations as point transforms about the placement point. FW and FE
# are refused rather than guessed, since no pin of either level uses them.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# DEF statements
# ------------------------------------------------------------------
# Statements of the named sections come whole, other lines one by one with
# no section.
def def_statements(path, sections):
    section = None
    tokens = []
    first_line = 0
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.split("#", 1)[0]
                words = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                if section is None:
                    if words[0] in sections:
                        section = words[0]
                        yield section, number, words
                    else:
                        yield None, number, words
                    continue
                if words[:2] == ["END", section]:
                    if tokens:
                        fail(f"{path}:{first_line}: statement not ended before END {section}")
                    yield section, number, words
                    section = None
                    continue
                if not tokens:
                    first_line = number
                tokens.extend(words)
                if tokens[-1] == ";":
                    yield section, first_line, tokens
                    tokens = []
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except UnicodeDecodeError as error:
        fail(f"{path} is no text DEF: {error}")
    if section is not None:
        fail(f"{path}: no END {section}")


def read_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        fail(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        fail(f"{where}: point '{' '.join(tokens[index:index + 4])}' is not in whole database units")


def parse_pin(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"{where}: cannot parse pin statement '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL",
           "special": False, "shapes": [], "places": [], "other": []}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            break
        if word != "+":
            fail(f"{where}: pin {pin['name']}: unexpected '{word}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ";"
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = read_point(tokens, index, where)
            x2, y2, index = read_point(tokens, index, where)
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, index = read_point(tokens, index, where)
            orient = tokens[index]
            if orient not in ORIENTS:
                fail(f"{where}: pin {pin['name']}: orientation '{orient}' is not one of {', '.join(ORIENTS)}")
            pin["places"].append((x, y, orient))
            index += 1
        elif keyword in ("POLYGON", "VIA"):
            pin["other"].append(keyword)
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
        elif keyword == ";":
            fail(f"{where}: pin {pin['name']}: statement ends after '+'")
        else:
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
    return pin


def read_def(path, pin_section=True, instance_master=None):
    units = None
    die = None
    design = None
    pins = {}
    declared = None
    instances = []
    sections = ("PINS",) if pin_section else ("COMPONENTS",)
    for section, number, tokens in def_statements(path, sections):
        where = f"{path}:{number}"
        if section is None:
            if tokens[0] == "DESIGN" and len(tokens) >= 2:
                design = tokens[1]
            elif tokens[0] == "UNITS":
                try:
                    units = int(tokens[3])
                except (IndexError, ValueError):
                    fail(f"{where}: cannot parse UNITS")
            elif tokens[0] == "DIEAREA":
                points = []
                index = 1
                while tokens[index] == "(":
                    x, y, index = read_point(tokens, index, where)
                    points.append((x, y))
                if len(points) != 2:
                    fail(f"{where}: the die area is not a rectangle of two points")
                (x1, y1), (x2, y2) = points
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            continue
        if tokens[0] == section:
            try:
                declared = int(tokens[1])
            except (IndexError, ValueError):
                fail(f"{where}: cannot parse the {section} count")
            continue
        if tokens[0] == "END":
            break
        if pin_section:
            pin = parse_pin(tokens, where)
            if pin["name"] in pins:
                fail(f"{where}: pin {pin['name']} appears twice")
            pins[pin["name"]] = pin
        elif tokens[0] != "-" or len(tokens) < 3:
            fail(f"{where}: cannot parse component statement '{' '.join(tokens[:6])}'")
        elif tokens[2] == instance_master:
            place = None
            for index, word in enumerate(tokens):
                if word in ("FIXED", "PLACED", "COVER") and tokens[index - 1] == "+":
                    x, y, after = read_point(tokens, index + 1, where)
                    place = (x, y, tokens[after])
            if place is None:
                fail(f"{where}: instance {tokens[1]} of {instance_master} is not placed")
            instances.append((tokens[1],) + place)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        fail(f"{path}: no DIEAREA")
    if declared is None:
        fail(f"{path}: no {sections[0]} section")
    if pin_section and len(pins) != declared:
        fail(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins, instances


# ------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------
IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
DECLARATION = re.compile(
    r"^(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*"
    r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)


def declaration(statement, where):
    match = DECLARATION.match(statement.strip())
    if not match:
        fail(f"{where}: cannot parse port declaration '{statement.strip()[:80]}'")
    direction, msb, lsb, names = match.groups()
    names = [name.strip() for name in names.split(",")]
    return direction, msb, lsb, names


def expand(name, msb, lsb, where):
    if not re.fullmatch(IDENTIFIER, name):
        fail(f"{where}: cannot parse port name '{name}'")
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_ports(path, module):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    starts = [match.end() for match in re.finditer(rf"\bmodule\s+{re.escape(module)}\b", text)]
    if len(starts) != 1:
        fail(f"{path} defines module {module} {len(starts)} times, not once")
    end = text.find("endmodule", starts[0])
    if end < 0:
        fail(f"{path}: module {module} has no endmodule")
    body = text[starts[0]:end]

    header = re.match(r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\(([^()]*)\)\s*;", body)
    if not header:
        fail(f"{path}: cannot parse the port list of module {module}")
    items = [item.strip() for item in header.group(1).split(",") if item.strip()]
    where = f"{path}: module {module}"
    ansi = any(re.match(r"(input|output|inout)\b", item) for item in items)

    # Non-ANSI header names the ports, the body declares them
    ports = {}
    order = []
    if not ansi:
        declared = {}
        for statement in body[header.end():].split(";"):
            if re.match(r"\s*(input|output|inout)\b", statement):
                direction, msb, lsb, names = declaration(statement, where)
                for name in names:
                    if name in declared:
                        fail(f"{where}: port {name} is declared twice")
                    declared[name] = (direction, expand(name, msb, lsb, where))
        for item in items:
            if item not in declared:
                fail(f"{where}: port '{item}' has no input, output or inout declaration")
            direction, bits = declared[item]
            for bit in bits:
                ports[bit] = direction
                order.append(bit)
        return ports, order

    # ANSI header declares the ports itself, a bare name taking the one before
    direction = None
    for item in items:
        if re.match(r"(input|output|inout)\b", item):
            direction, msb, lsb, names = declaration(item, where)
            name = names[0]
        elif direction is None:
            fail(f"{where}: port '{item}' has no direction")
        else:
            name = item
        for bit in expand(name, msb, lsb, where):
            ports[bit] = direction
            order.append(bit)
    return ports, order


# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------
def bus_and_bit(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    if match:
        return match.group(1), int(match.group(2))
    return pin, None


def lane_of(pin):
    bus, bit = bus_and_bit(pin)
    if bus in LANE_BUSES and bit is not None:
        return bit // LANE_BUSES[bus]
    return None


def group_of(module, pin):
    bus, _ = bus_and_bit(pin)
    if module == "rqp_slice":
        return "lane" if lane_of(pin) is not None else bus
    for prefix, interface in TOP_INTERFACES:
        if bus == prefix or (prefix.endswith("_") and bus.startswith(prefix)):
            return interface
    fail(f"port {pin} belongs to no interface of {module}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Pin order table of a routed level")
parser.add_argument("--top", required=True, choices=("rqp_slice", "rqp_top"))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--instances", help="routed DEF of the level that places this one")
arguments = parser.parse_args()
module = arguments.top

design, units, die, pins, _ = read_def(arguments.def_file)
if design != module:
    fail(f"{arguments.def_file} is design {design}, not {module}")
ports, port_order = read_ports(arguments.netlist, module)

# Netlist ports against DEF pins
directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
supply = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
for port in port_order:
    if port not in pins:
        fail(f"port {port} of {module} in {arguments.netlist} has no pin in {arguments.def_file}")
for name, pin in sorted(pins.items()):
    if name in supply:
        continue
    if name not in ports:
        fail(f"pin {name} in {arguments.def_file} is no port of {module} in {arguments.netlist}")
    if directions.get(pin["direction"]) != ports[name]:
        fail(f"pin {name} is {pin['direction']} in the DEF and {ports[name]} in the netlist")

# Edge and offset of each signal pin, at the centre of its shape
die_x1, die_y1, die_x2, die_y2 = die
rows = []
half_units = False
for name in port_order:
    if name in supply:
        continue
    pin = pins[name]
    if pin["other"] or len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
        fail(f"pin {name} has {len(pin['shapes'])} rectangles, {len(pin['places'])} placements"
             f" and {len(pin['other'])} other shapes; the table takes one placed rectangle")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    x, y, orient = pin["places"][0]
    corners = [ORIENTS[orient](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
    box_x1 = x + min(point[0] for point in corners)
    box_x2 = x + max(point[0] for point in corners)
    box_y1 = y + min(point[1] for point in corners)
    box_y2 = y + max(point[1] for point in corners)
    gaps = {"north": die_y2 - box_y2, "east": die_x2 - box_x2,
            "south": box_y1 - die_y1, "west": box_x1 - die_x1}
    if min(gaps.values()) < 0:
        fail(f"pin {name} reaches outside the die")
    touching = [edge for edge in EDGES if gaps[edge] == 0]
    if len(touching) != 1:
        fail(f"pin {name} touches {len(touching)} die edges, not one")
    edge = touching[0]
    if edge in ("north", "south"):
        twice_offset = box_x1 + box_x2 - 2 * die_x1
    else:
        twice_offset = box_y1 + box_y2 - 2 * die_y1
    half_units = half_units or twice_offset % 2 == 1
    rows.append((EDGES.index(edge), twice_offset, layer, name, edge,
                 ports[name], lane_of(name), group_of(module, name)))
rows.sort()

# ------------------------------------------------------------------
# Slice instances in the level above
# ------------------------------------------------------------------
# Only N and FS keep the pins' west-to-east order. FS mirrors the instance
# about its horizontal axis, so its south pin edge is the instance's north side.
instance_lines = []
if arguments.instances:
    _, top_units, _, _, instances = read_def(arguments.instances, pin_section=False,
                                             instance_master=module)
    if not instances:
        fail(f"{arguments.instances} places no instance of {module}")
    height = die_y2 - die_y1
    for name, x, y, orient in sorted(instances):
        if orient not in ("N", "FS"):
            fail(f"{name} is placed {orient}, which reverses the pin order along its edges")
        south_side = y if orient == "N" else y + height * top_units // units
        side = "south" if orient == "N" else "north"
        instance_lines.append(
            f"#   {name:<9} {orient:<2} at ({x / top_units:.3f}, {y / top_units:.3f}):"
            f" pin x = {x / top_units:.3f} + offset, south edge at y = {south_side / top_units:.3f}"
            f" ({side} side)")

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
decimals = len(str(units)) - 1 + (1 if half_units else 0)
edge_counts = collections.Counter(row[4] for row in rows)
group_counts = collections.Counter((row[4], row[7]) for row in rows)
lane_counts = collections.Counter((row[4], row[6]) for row in rows if row[6] is not None)

with open(arguments.def_file, "rb") as stream:
    digest = hashlib.sha256()
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)

header = [
    f"# Pin order of {module}, generated by flow/pin_order.py from",
    f"# {arguments.def_file} (sha256 {digest.hexdigest()})",
    f"# and the ports of module {module} in {arguments.netlist}.",
    f"# Die ({die_x1 / units:.3f}, {die_y1 / units:.3f}) to ({die_x2 / units:.3f}, {die_y2 / units:.3f}) um.",
    "# Offsets run to the centre of each pin shape, in um, from the west end of the",
    "# north and south edges and from the south end of the east and west edges.",
    "# Lane is the byte lane of an in_data or hw_data bit (bit / 8) or of an hw_be bit",
]
if module == "rqp_slice":
    header.append('# (the bit). Group is "lane" for those bits and the bus name for the control group.')
else:
    header.append("# (the bit). Group is the interface, named by the port's prefix.")
header.append(f"# Supply pins left out: {', '.join(supply) if supply else 'none'}.")
header.append("#")
header.append("# Pins by edge: " + ", ".join(f"{edge} {edge_counts[edge]}" for edge in EDGES
                                             if edge_counts[edge]) + ".")
for edge in EDGES:
    line = f"# Pins on the {edge} edge by group:"
    for group, count in sorted(group_counts.items()):
        if group[0] != edge:
            continue
        item = f" {group[1]} {count},"
        if len(line) + len(item) > 88:
            header.append(line)
            line = "#  "
        line += item
    if edge_counts[edge]:
        header.append(line.rstrip(",") + ".")
for edge in EDGES:
    per_lane = [count for (lane_edge, _), count in lane_counts.items() if lane_edge == edge]
    if per_lane:
        spread = (f"{min(per_lane)}" if min(per_lane) == max(per_lane)
                  else f"{min(per_lane)} to {max(per_lane)}")
        header.append(f"# Lanes on the {edge} edge: {len(per_lane)}, {spread} pins each.")
if module == "rqp_slice":
    header.append("#")
    if instance_lines:
        header.append(f"# Instances of {module} in {arguments.instances}, in um:")
        header.extend(instance_lines)
        header.extend([
            f"# Every instance is the one {module} master, so this pin order holds in each",
            "# of them. An FS instance (MX) is mirrored about its horizontal axis only: its",
            "# pin edge becomes the north side of the instance and every offset from the",
            "# west end stays as listed, so lane 0 is at the west end of every instance.",
            "# Any other orientation stops this script, since it would reverse the order",
            "# along an edge.",
        ])
    else:
        header.append("# No placing DEF was given, so the instances were not read.")
header.append("#")

columns = ("# pin", "direction", "layer", "edge", "offset_um", "lane", "group")
table = [columns]
for _, twice_offset, layer, name, edge, direction, lane, group in rows:
    offset = f"{twice_offset / (2 * units):.{decimals}f}"
    table.append((name, direction, layer, edge, offset, "-" if lane is None else str(lane), group))
widths = [max(len(row[index]) for row in table) for index in range(len(columns))]
lines = [" ".join(cell.ljust(width) if index != 4 else cell.rjust(width)
                  for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
         for row in table]

# Written whole or not at all
temporary = f"{arguments.out}.partial"
try:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(temporary, "w") as stream:
        stream.write("\n".join(header + lines) + "\n")
    os.replace(temporary, arguments.out)
except OSError as error:
    fail(f"cannot write {arguments.out}: {error}")

print(f"{module}: {len(rows)} pins, " + ", ".join(f"{edge} {edge_counts[edge]}" for edge in EDGES
                                                  if edge_counts[edge]) + f", in {arguments.out}")
