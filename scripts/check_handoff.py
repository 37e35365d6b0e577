#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys


class ViewError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"unexpected text at line {line}: {text[position:position + 40]!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_body(tokens, position, group):
    while True:
        if position >= len(tokens):
            raise ViewError(f"group {group.kind} ({', '.join(group.args)}) is not closed")
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        if name in "{}();:,":
            raise ViewError(f"unexpected {name!r} in group {group.kind}")
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            position += 2
            value = []
            while position < len(tokens) and tokens[position] != ";":
                if tokens[position] in "{}":
                    raise ViewError(f"attribute {name} in group {group.kind} has no ';'")
                value.append(unquote(tokens[position]))
                position += 1
            group.attributes[name] = " ".join(value)
            position += 1
        elif following == "(":
            position += 2
            args = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_group_body(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ViewError(f"cannot read {name!r} {following!r} in group {group.kind}")


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    root = Group("file", [])
    try:
        tokens = liberty_tokens(text)
        position = parse_group_body(tokens + ["}"], 0, root)
    except ViewError as error:
        raise ViewError(f"{path}: {error}")
    if position != len(tokens) + 1:
        raise ViewError(f"{path}: text after the library group")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ViewError(f"{path}: expected exactly one library group")
    return libraries[0]


def liberty_cell(library, top, path):
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell {top}")
    return cells[0]


def liberty_pins(library, cell, path):
    types = {group.args[0]: group for group in library.children("type") if group.args}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = (group.attributes.get("direction"), group)
        elif group.kind == "bus":
            bus_direction = group.attributes.get("direction")
            members = group.children("pin")
            if members:
                for member in members:
                    pins[member.args[0]] = (member.attributes.get("direction", bus_direction), member)
            else:
                bus_type = types.get(group.attributes.get("bus_type"))
                if bus_type is None:
                    raise ViewError(f"{path}: bus {group.args[0]} has neither pins nor a known type")
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    pins[f"{group.args[0]}[{bit}]"] = (bus_direction, group)
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {name} has direction {direction}")
    supplies = {group.args[0] for group in cell.children("pg_pin")}
    return pins, supplies


def table_values(group):
    values = []
    for item in group.attributes.get("values", []):
        for number in item.split(","):
            number = number.strip()
            if number:
                try:
                    values.append(float(number))
                except ValueError:
                    raise ViewError(f"table value {number!r} is not a number")
    return values


def liberty_arcs(pins):
    arcs = []
    for name, (_, group) in pins.items():
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            late = "sdf_cond" not in timing.attributes
            values = []
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    values.extend(table_values(table))
            arcs.append({"pin": name, "related": related, "type": kind, "late": late, "values": values})
    return arcs


# lef

def lef_tokens(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", " ", file.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_statement(tokens, position):
    words = []
    while tokens[position] != ";":
        words.append(tokens[position])
        position += 1
    return words, position + 1


def read_lef(path, top):
    tokens = lef_tokens(path) + ["END", "LIBRARY"]
    position = 0
    macro = None
    try:
        while True:
            token = tokens[position]
            if token == "END":
                if tokens[position + 1] != "LIBRARY":
                    raise ViewError(f"{path}: unexpected END {tokens[position + 1]}")
                break
            if token in ("UNITS", "PROPERTYDEFINITIONS"):
                position = tokens.index(token, tokens.index("END", position)) + 1
            elif token == "MACRO":
                name = tokens[position + 1]
                found, position = read_lef_macro(tokens, position + 2, name, path)
                if name == top:
                    macro = found
            else:
                _, position = read_statement(tokens, position)
    except (IndexError, ValueError):
        raise ViewError(f"{path}: ends inside a statement or block")
    if macro is None:
        raise ViewError(f"{path}: no MACRO {top}")
    if macro["size"] is None:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    return macro


def read_lef_macro(tokens, position, name, path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "supplies": {}, "shapes": {}}
    while True:
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] != name:
                raise ViewError(f"{path}: MACRO {name} closed by END {tokens[position + 1]}")
            return macro, position + 2
        if token == "PIN":
            pin = tokens[position + 1]
            direction, use, ports, position = read_lef_pin(tokens, position + 2, pin, path)
            macro["shapes"][pin] = (direction, use, ports)
            if use in ("POWER", "GROUND"):
                macro["supplies"][pin] = use
            else:
                macro["pins"][pin] = direction
        elif token == "OBS":
            position = tokens.index("END", position) + 1
        else:
            words, position = read_statement(tokens, position)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"{path}: cannot read SIZE {' '.join(words[1:])}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))


def read_lef_pin(tokens, position, name, path):
    direction = None
    use = "SIGNAL"
    ports = []
    while True:
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] != name:
                raise ViewError(f"{path}: PIN {name} closed by END {tokens[position + 1]}")
            if direction is None:
                raise ViewError(f"{path}: PIN {name} has no DIRECTION")
            return direction, use, sorted(ports), position + 2
        if token == "PORT":
            shapes, position = read_lef_port(tokens, position + 1, name, path)
            ports.append(shapes)
            continue
        words, position = read_statement(tokens, position)
        if words[0] == "DIRECTION":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[1])
            if direction is None:
                raise ViewError(f"{path}: PIN {name} has DIRECTION {' '.join(words[1:])}")
        elif words[0] == "USE":
            use = words[1]


# Each shape is kept as its layer, its kind and its points in units of 0.1 nm, so that two
# abstracts compare exactly whatever their number format.
def read_lef_port(tokens, position, pin, path):
    layer = None
    shapes = []
    while tokens[position] != "END":
        words, position = read_statement(tokens, position)
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and words[0] != "VIA":
                raise ViewError(f"{path}: PIN {pin} has a {words[0]} before any LAYER")
            numbers = [word for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            others = [word for word in words[1:] if word not in numbers]
            points = [round(float(number) * 10000) for number in numbers]
            if words[0] == "RECT" and len(points) == 4:
                x0, y0, x1, y1 = points
                points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer or "", words[0], tuple(points), tuple(others)))
        elif words[0] != "CLASS":
            raise ViewError(f"{path}: PIN {pin} has a port statement {words[0]} that cannot be read")
    return tuple(sorted(shapes)), position + 1


def decimal_text(value, places=0):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" * (places - len(text.split(".")[1])) if places else text.rstrip(".")


def shape_text(shape):
    layer, kind, points, others = shape
    return " ".join([layer, kind] + [decimal_text(point / 10000) for point in points] + list(others))


# The chip's floorplan depends on the outline and the pin shapes alone. Antenna figures and
# obstructions follow each layout's own wiring and are not compared.
def compare_abstract(macro, path, reference, reference_path):
    problems = []
    for label, key in (("SIZE", "size"), ("ORIGIN", "origin")):
        ours, theirs = macro[key], reference[key]
        if any(abs(a - b) > 0.00005 for a, b in zip(ours, theirs)):
            problems.append(f"{path}: {label} {decimal_text(ours[0])} {decimal_text(ours[1])} differs from the reference "
                            f"{reference_path}, {decimal_text(theirs[0])} {decimal_text(theirs[1])}")
    differing = []
    for name in list(reference["shapes"]) + [name for name in macro["shapes"] if name not in reference["shapes"]]:
        if name not in macro["shapes"]:
            differing.append((name, "missing from the abstract"))
            continue
        if name not in reference["shapes"]:
            differing.append((name, "not in the reference"))
            continue
        direction, use, ports = macro["shapes"][name]
        reference_direction, reference_use, reference_ports = reference["shapes"][name]
        if (direction, use) != (reference_direction, reference_use):
            differing.append((name, f"{direction} {use}, in the reference {reference_direction} {reference_use}"))
            continue
        layers = sorted({shape[0] for port in ports for shape in port})
        reference_layers = sorted({shape[0] for port in reference_ports for shape in port})
        if layers != reference_layers:
            differing.append((name, f"on {' '.join(layers)}, in the reference on {' '.join(reference_layers)}"))
            continue
        if ports != reference_ports:
            shapes = {shape for port in ports for shape in port}
            reference_shapes = {shape for port in reference_ports for shape in port}
            extra = sorted(shapes - reference_shapes)
            lacking = sorted(reference_shapes - shapes)
            if extra or lacking:
                found = shape_text(extra[0]) if extra else "none"
                wanted = shape_text(lacking[0]) if lacking else "none"
                differing.append((name, f"shape {found}, in the reference {wanted}"))
            else:
                differing.append((name, f"{len(ports)} ports, in the reference {len(reference_ports)}"))
    if differing:
        name, reason = differing[0]
        problems.append(f"{path}: pin {name} differs from the reference abstract {reference_path}: {reason}")
        if len(differing) > 1:
            problems.append(f"{path}: {len(differing)} of {len(reference['shapes'])} pins differ from the reference abstract")
    return problems


# pin edges
# A pin is on the edge nearest the centre of its shapes, measured in its own abstract's outline,
# and on no edge when that centre is more than EDGE_REACH um inside.
EDGE_REACH = 5.0
EDGE_AXES = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}


def pin_edge(ports, macro):
    points = [(shape[2][index], shape[2][index + 1]) for port in ports for shape in port
              for index in range(0, len(shape[2]) - 1, 2)]
    if not points:
        return None
    xs = [x / 10000 for x, _ in points]
    ys = [y / 10000 for _, y in points]
    x, y = (min(xs) + max(xs)) / 2 + macro["origin"][0], (min(ys) + max(ys)) / 2 + macro["origin"][1]
    width, height = macro["size"]
    distances = {"west": abs(x), "east": abs(width - x), "south": abs(y), "north": abs(height - y)}
    edge = min(distances, key=distances.get)
    along = x if edge in ("north", "south") else y
    return edge, along, distances[edge]


# A derivative with its own outline keeps the reference's pins, each on the same edge and in the
# same order along it. Its pin shapes and SIZE are its own and are held to its own DEF die.
def compare_pin_edges(macro, path, reference, reference_path):
    problems = []
    differing = []
    placed = {}
    reference_placed = {}
    for name in list(reference["shapes"]) + [name for name in macro["shapes"] if name not in reference["shapes"]]:
        if name not in macro["shapes"]:
            differing.append(f"{path}: pin {name} is missing, the reference {reference_path} has it")
            continue
        if name not in reference["shapes"]:
            differing.append(f"{path}: pin {name} is not in the reference {reference_path}")
            continue
        direction, use, ports = macro["shapes"][name]
        reference_direction, reference_use, reference_ports = reference["shapes"][name]
        if (direction, use) != (reference_direction, reference_use):
            differing.append(f"{path}: pin {name} is {direction} {use}, in the reference {reference_path} "
                             f"{reference_direction} {reference_use}")
        layers = sorted({shape[0] for port in ports for shape in port})
        reference_layers = sorted({shape[0] for port in reference_ports for shape in port})
        if layers != reference_layers:
            differing.append(f"{path}: pin {name} is on {' '.join(layers) or 'no layer'}, in the reference "
                             f"{reference_path} on {' '.join(reference_layers) or 'no layer'}")
        found = pin_edge(ports, macro)
        reference_found = pin_edge(reference_ports, reference)
        if reference_found is None:
            differing.append(f"{reference_path}: pin {name} has no shape")
            continue
        if found is None:
            differing.append(f"{path}: pin {name} has no shape")
            continue
        reference_edge, reference_along, reference_distance = reference_found
        if reference_distance > EDGE_REACH:
            # supply straps across the outline (VPWR, VGND) are on no edge, so only use and layers count
            if reference_use in ("POWER", "GROUND"):
                continue
            differing.append(f"{reference_path}: pin {name} is {reference_distance:.3f} um inside the {reference_edge} "
                             f"edge, on no edge")
            continue
        edge, along, distance = found
        if distance > EDGE_REACH:
            differing.append(f"{path}: pin {name} is {distance:.3f} um inside the {edge} edge, on no edge, "
                             f"in the reference {reference_path} on the {reference_edge} edge")
        elif edge != reference_edge:
            differing.append(f"{path}: pin {name} is on the {edge} edge, in the reference {reference_path} "
                             f"on the {reference_edge} edge")
        else:
            placed.setdefault(edge, []).append((along, name))
            reference_placed.setdefault(edge, []).append((reference_along, name))
    problems += differing[:8]
    if len(differing) > 8:
        problems.append(f"{path}: {len(differing)} differences in the pins against the reference {reference_path}")

    # order along each edge
    for edge, axis in EDGE_AXES.items():
        order = [name for _, name in sorted(placed.get(edge, []))]
        reference_order = [name for _, name in sorted(reference_placed.get(edge, []))]
        for position, (name, reference_name) in enumerate(zip(order, reference_order)):
            if name != reference_name:
                problems.append(f"{path}: along the {edge} edge, {axis}, pin {position + 1} of {len(order)} is {name} "
                                f"where the reference {reference_path} has {reference_name}")
                break
    counts = {edge: len(placed[edge]) for edge in EDGE_AXES if edge in placed}
    return problems, counts


# netlist

def read_netlist(path, top):
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no module {top} with a port list")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ViewError(f"{path}: module {top} has no endmodule")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_][\w$]*", name) for name in listed):
        raise ViewError(f"{path}: cannot read the port list of {top}")
    body = text[header.end():end]
    ports = {}
    declared = set()
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for match in re.finditer(pattern, body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            declared.add(name)
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if declared != set(listed):
        missing = sorted(set(listed) ^ declared)[:5]
        raise ViewError(f"{path}: port list and declarations differ ({' '.join(missing)})")
    return ports


# def

def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) != 2:
                    raise ViewError(f"{path}: cannot read a rectangular DIEAREA with its units")
                (x0, y0), (x1, y1) = [(int(x) / units, int(y) / units) for x, y in points]
                return x0, y0, x1, y1
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ViewError(f"{path}: no DIEAREA before the components")


# other views

def check_stream(path):
    with open(path, "rb") as file:
        if file.read(4) != b"\x00\x06\x00\x02":
            raise ViewError(f"{path}: does not start with a GDS header record")


def check_spef(path, top):
    with open(path) as file:
        head = [next(file, "") for _ in range(40)]
    if not head[0].startswith("*SPEF") or not any(re.match(r'\*DESIGN\s+"?' + re.escape(top) + r'"?\s*$', line) for line in head):
        raise ViewError(f"{path}: no SPEF header for design {top}")


# constraints

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell",
    "set_input_transition", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_clock_gating_check", "set_units",
}


SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list", "current_design",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


def sdc_commands(path):
    with open(path) as file:
        lines = file.read().split("\n")
    commands = []
    pending = ""
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if line and not line.startswith("#"):
            commands.append((start, line))
    return lines, commands


# A hand-off SDC must stand alone in any timer: SDC commands and object queries only, with no
# variable, procedure, sourced file or environment.
def check_sdc(path):
    problems = []
    _, commands = sdc_commands(path)
    for number, line in commands:
        word = line.split()[0]
        literal = line
        while re.search(r"\{[^{}]*\}", literal):
            literal = re.sub(r"\{[^{}]*\}", "word", literal)
        queries = set(re.findall(r"\[\s*([^\s\]]+)", literal)) - SDC_QUERIES
        if word not in SDC_COMMANDS:
            problems.append(f"{path}:{number}: {word} is not an SDC command")
        elif "$" in literal:
            problems.append(f"{path}:{number}: uses a Tcl variable")
        elif queries:
            problems.append(f"{path}:{number}: calls {' '.join(sorted(queries))}")
    if not commands:
        problems.append(f"{path}: no constraints")
    return problems


def port_matches(pattern, port):
    if pattern.endswith("[*]"):
        return port.startswith(pattern[:-2])
    return pattern == port


# What the chip needs to time a port against the model: the clock period and uncertainty, the
# budget of each port with the clock arrival at its reference register, and drivers and loads.
def read_handoff_sdc(path):
    lines, commands = sdc_commands(path)
    text = "\n".join(lines)
    found = {"clocks": {}, "generated": {}, "uncertainty": {}, "delays": [], "drivers": [], "loads": [],
             "derates": {}, "arrivals": {}}
    for match in re.finditer(r"^#\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)$", text, re.M):
        clock, early, late, pin = match.groups()
        found["arrivals"][clock] = {"min": float(early), "max": float(late), "pin": pin}
    for _, line in commands:
        if match := re.match(r"create_clock -name (\S+) -period ([0-9.]+) ", line):
            found["clocks"][match.group(1)] = float(match.group(2))
        elif match := re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -edges \{(\d+) (\d+) (\d+)\}", line):
            name, master, first, _, third = match.groups()
            found["generated"][name] = (master, (int(third) - int(first)) // 2)
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$", line):
            found["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif match := re.match(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                               r"-add_delay -reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$", line):
            direction, delay, clock, side, pin, ports = match.groups()
            found["delays"].append({"direction": direction, "delay": float(delay), "clock": clock, "side": side,
                                    "pin": pin, "ports": ports.split()})
        elif match := re.match(r"set_driving_cell -lib_cell (\S+) .*\[get_ports \{([^}]+)\}\]$", line):
            found["drivers"].append((match.group(1), match.group(2).split()))
        elif match := re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]$", line):
            found["loads"].append((float(match.group(1)), match.group(2).split()))
        elif match := re.match(r"set_timing_derate -(early|late) ([0-9.]+)$", line):
            found["derates"][match.group(1)] = float(match.group(2))
    return found


def compare_pins(reference_name, reference, other_name, other):
    problems = []
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    if only_reference:
        problems.append(f"{reference_name} pins missing from the {other_name} ({len(only_reference)}): {' '.join(only_reference[:8])}")
    if only_other:
        problems.append(f"{other_name} pins missing from the {reference_name} ({len(only_other)}): {' '.join(only_other[:8])}")
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in turned[:8]:
        problems.append(f"{name} is {reference[name]} in the {reference_name} and {other[name]} in the {other_name}")
    return problems


# timing sessions
# Each session is a fresh timer that reads the netlist, the corner's Liberty files, the SPEF and
# one SDC, and writes the worst setup and hold slack of every port.

def tcl_words(items):
    return " ".join("{" + item + "}" for item in items)


def slack_session(work, name, libraries, netlist, top, spef, sdc, tree, traced):
    output = os.path.join(work, f"{name}.slacks")
    lines = [f"foreach lib {{{tcl_words(libraries)}}} {{ read_liberty $lib }}",
             f"read_verilog {{{netlist}}}",
             f"link_design {top}",
             f"read_spef {{{spef}}}"]
    # the flow's constraints count port delays from the clock tree only once it is built
    if tree:
        lines.append("set clock_tree_built 1")
    lines += [f"read_sdc {{{sdc}}}",
              f"set file [open {{{output}}} w]",
              "foreach port [get_ports *] {",
              "  puts $file \"[get_full_name $port] [get_property $port direction] "
              "[get_property $port slack_max] [get_property $port slack_min]\"",
              "}",
              "close $file"]
    for port, direction in traced:
        ends = "-from" if direction == "input" else "-to"
        for side in ("max", "min"):
            path = os.path.join(work, f"{name}.{port}.{side}.path")
            lines.append(f"report_checks {ends} [get_ports {{{port}}}] -path_delay {side} "
                         f"-format full_clock_expanded -digits 4 > {{{path}}}")
    return {"name": name, "script": lines, "output": output}


# A timer that keeps a layout database reads the technology and cell views first, and the
# block's own abstract where a session instantiates its timing model.
TIMER_LEFS = []
TIMER_MODEL_LEFS = []


def run_session(timer, work, session):
    script = os.path.join(work, session["name"] + ".tcl")
    log = os.path.join(work, session["name"] + ".log")
    lefs = TIMER_LEFS + (TIMER_MODEL_LEFS if session["name"].startswith("model_") else [])
    lines = [f"read_lef {{{lef}}}" for lef in lefs] + session["script"]
    body = "\n".join("  " + line for line in lines)
    with open(script, "w") as file:
        file.write(f"if {{[catch {{\n{body}\n}} error]}} {{\n  puts \"session error: $error\"\n  exit 1\n}}\n")
    with open(log, "w") as file:
        status = subprocess.run([timer, "-no_init", "-exit", script], stdout=file, stderr=subprocess.STDOUT).returncode
    with open(log) as file:
        text = file.read()
    problems = []
    if status != 0 or not os.path.isfile(session["output"]):
        reason = re.findall(r"session error: .*|Error.*", text)
        problems.append(f"{session['name']}: the timer session failed ({reason[-1] if reason else f'exit {status}'}), see {log}")
    # a constraint that names nothing is only a warning to the timer
    for warning in re.findall(r"^Warning.*$", text, re.M)[:5]:
        problems.append(f"{session['name']}: {warning}")
    return problems


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            name, direction, setup, hold = line.split()
            slacks[name] = (direction, *[None if value == "INF" or abs(float(value)) > 1e20 else float(value)
                                         for value in (setup, hold)])
    return slacks


def read_path(path):
    with open(path) as file:
        text = file.read()
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    credit = re.search(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism", text, re.M)
    if not slack:
        return None, 0.0
    return float(slack.group(1)), abs(float(credit.group(1))) if credit else 0.0


def port_group(name):
    base = name.split("[")[0]
    return base.split("_")[0] if "_" in base else base


def slack_text(value):
    return "none" if value is None else f"{value:.4f}"


# Every port must have the same worst setup and hold slack under the flow's constraints and under
# the hand-off file, within the tolerance. A port that only one of them times is a miss.
def compare_slacks(label, flow, handoff, tolerance):
    problems = []
    groups = {}
    held = []
    for name in sorted(flow):
        if name not in handoff:
            problems.append(f"{label}: port {name} is missing from the hand-off session")
            continue
        direction = flow[name][0]
        # The timer gives a port under case analysis a slack of exactly zero both ways, which is
        # left out of the worst slack of its group.
        if flow[name][1:] == (0.0, 0.0):
            held.append(name)
            if handoff[name][1:] != (0.0, 0.0):
                problems.append(f"{label}: {name} is held by case analysis under the flow's constraints only")
            continue
        group = groups.setdefault((port_group(name), direction), {"ports": 0, "worst": 0.0, "flow": [None, None], "handoff": [None, None]})
        group["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = flow[name][index], handoff[name][index]
            for key, value in (("flow", ours), ("handoff", theirs)):
                if value is not None and (group[key][index - 1] is None or value < group[key][index - 1]):
                    group[key][index - 1] = value
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                problems.append(f"{label}: {name} {check} slack {slack_text(ours)} ns under the flow's constraints, "
                                f"{slack_text(theirs)} under the hand-off file")
                continue
            group["worst"] = max(group["worst"], abs(ours - theirs))
            if abs(ours - theirs) > tolerance:
                problems.append(f"{label}: {name} {check} slack {ours:.4f} ns under the flow's constraints, "
                                f"{theirs:.4f} under the hand-off file")
    print(f"{label}: worst port slack in ns, flow constraints against the hand-off file")
    print(f"  {'ports':<8} {'dir':<6} {'count':>5} {'setup flow':>11} {'hand-off':>9} {'hold flow':>10} {'hand-off':>9} {'max diff':>9}")
    for (group, direction), entry in sorted(groups.items()):
        print(f"  {group:<8} {direction[:3]:<6} {entry['ports']:>5} {slack_text(entry['flow'][0]):>11} "
              f"{slack_text(entry['handoff'][0]):>9} {slack_text(entry['flow'][1]):>10} {slack_text(entry['handoff'][1]):>9} "
              f"{entry['worst']:>9.4f}")
    if held:
        print(f"  held by case analysis in both: {' '.join(held)}")
    return problems


# model of the divided clocks
# Every arc of a coprocessor port must refer to the core clock pin, the only clock of those
# domains that the chip sees.
def check_divided_arcs(corner, model, patterns, core_clock, clocks):
    problems = []
    clock_pins = sorted(name for name, (_, group) in model["pins"].items() if group.attributes.get("clock") == "true")
    if clock_pins != sorted(clocks):
        problems.append(f"{corner} model: clock pins {' '.join(clock_pins)}, expected {' '.join(sorted(clocks))}")
    ports = [name for name in model["pins"] if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)]
    if not ports:
        problems.append(f"{corner} model: no pin matches {' '.join(patterns)}")
    kinds = {}
    for name in ports:
        direction, _ = model["pins"][name]
        arcs = [arc for arc in model["arcs"] if arc["pin"] == name]
        for arc in arcs:
            if arc["related"] != core_clock:
                problems.append(f"{corner} model: {name} has a {arc['type']} arc against {arc['related'] or 'no pin'}, not {core_clock}")
        types = {arc["type"] for arc in arcs}
        needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        if not needed <= types:
            problems.append(f"{corner} model: {name} lacks {' '.join(sorted(needed - types))} against {core_clock}")
        for kind in types:
            kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{corner} model: {len(ports)} coprocessor pins, arcs against {core_clock} only "
          f"({', '.join(f'{kind} on {count}' for kind, count in sorted(kinds.items()))})" if not problems else
          f"{corner} model: {len(problems)} problems with the coprocessor pins")
    return problems


def find_delays(handoff, port):
    return {(entry["side"]): entry for entry in handoff["delays"] if any(port_matches(pattern, port) for pattern in entry["ports"])}


# The chip sees clk_core alone. A small top instantiates the model and times each port as the
# chip would, against clk_core with the multicycle that the divided clock gives. Its delays are
# the budgets of the hand-off file moved by the clock arrival at the reference register that the
# file states, later for an input and earlier for an output.
def model_session(work, corner, cell_libraries, model_path, top, handoff, ports, directions):
    name = f"model_{corner}"
    output = os.path.join(work, f"{name}.slacks")
    verilog = os.path.join(work, f"{name}.v")
    problems = []
    setup = {}
    for port in ports:
        delays = find_delays(handoff, port)
        if set(delays) != {"min", "max"} or delays["min"]["clock"] != delays["max"]["clock"]:
            problems.append(f"{corner}: no -min and -max delay of one clock for {port} in the hand-off file")
            continue
        clock = delays["max"]["clock"]
        if clock not in handoff["generated"] or clock not in handoff["arrivals"]:
            problems.append(f"{corner}: {port} is timed on {clock}, which is no divided clock with a stated arrival")
            continue
        master, ratio = handoff["generated"][clock]
        setup[port] = (clock, master, ratio, delays)
    if problems:
        return problems, None
    masters = {master for _, master, _, _ in setup.values()}
    if len(masters) != 1:
        return [f"{corner}: the ports divide more than one clock ({' '.join(sorted(masters))})"], None
    master = masters.pop()
    uncertainties = {(check, handoff["uncertainty"][(clock, check)]) for clock, _, _, _ in setup.values() for check in ("setup", "hold")}
    if len(uncertainties) != 2:
        return [f"{corner}: the divided clocks of the ports differ in uncertainty"], None

    with open(verilog, "w") as file:
        names = [master] + ports
        file.write(f"module chip_top ({', '.join(names)});\n")
        file.write(f"  input {master};\n")
        for port in ports:
            file.write(f"  {directions[port]} {port};\n")
        file.write(f"  {top} u_{top} ({', '.join(f'.{port}({port})' for port in names)});\n")
        file.write("endmodule\n")

    lines = [f"foreach lib {{{tcl_words(cell_libraries + [model_path])}}} {{ read_liberty $lib }}",
             f"read_verilog {{{verilog}}}",
             "link_design chip_top",
             f"create_clock -name {master} -period {handoff['clocks'][master]} [get_ports {master}]",
             f"set_propagated_clock [get_clocks {master}]"]
    for cell, names in handoff["drivers"]:
        if any(port_matches(pattern, master) for pattern in names):
            lines.append(f"set_driving_cell -lib_cell {cell} [get_ports {master}]")
    for check, value in sorted(uncertainties):
        lines.append(f"set_clock_uncertainty -{check} {value} [get_clocks {master}]")
    # The model's delay arcs are written without the block's derates, and its setup and hold
    # arcs with them, so the chip derates the model as it does any cell.
    for side, value in handoff["derates"].items():
        lines.append(f"set_timing_derate -{side} {value}")
    for port, (clock, _, ratio, delays) in setup.items():
        command = "set_input_delay" if directions[port] == "input" else "set_output_delay"
        ends = "-from" if directions[port] == "input" else "-to"
        for side in ("max", "min"):
            arrival = handoff["arrivals"][clock][side]
            value = delays[side]["delay"] + arrival if directions[port] == "input" else delays[side]["delay"] - arrival
            lines.append(f"{command} -clock {master} -{side} {value:.4f} [get_ports {port}]")
        lines.append(f"set_multicycle_path -setup {ratio} {ends} [get_ports {port}]")
        lines.append(f"set_multicycle_path -hold {ratio - 1} {ends} [get_ports {port}]")
        if directions[port] == "input":
            for cell, names in handoff["drivers"]:
                if any(port_matches(pattern, port) for pattern in names):
                    lines.append(f"set_driving_cell -lib_cell {cell} [get_ports {port}]")
        else:
            for load, names in handoff["loads"]:
                if any(port_matches(pattern, port) for pattern in names):
                    lines.append(f"set_load {load} [get_ports {port}]")
    lines += [f"set file [open {{{output}}} w]",
              "foreach port [get_ports *] {",
              "  puts $file \"[get_full_name $port] [get_property $port direction] "
              "[get_property $port slack_max] [get_property $port slack_min]\"",
              "}",
              "close $file"]
    return [], {"name": name, "script": lines, "output": output, "ratios": {port: entry[2] for port, entry in setup.items()}}


def check_timing(args, models):
    problems = []
    work = args.work
    os.makedirs(work, exist_ok=True)
    flow_sdcs = dict(args.flow_sdc)
    spefs = dict(args.spef)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    handoff_files = {(mode, corner): path for mode, corner, path in args.sdc}

    # the chip's port delays come from the functional hand-off file of each corner
    model_corners = [corner for corner in models if args.model_port and ("func", corner) in handoff_files]
    if args.model_port and not model_corners:
        problems.append("no functional hand-off file to take the chip's port delays from")
    traced = {}
    directions = {}
    if model_corners:
        directions = {port: models[model_corners[0]]["pins"].get(port, (None, None))[0] for port in args.model_port}
        for port, direction in directions.items():
            if direction not in ("input", "output") or "[" in port:
                problems.append(f"model port {port} is no scalar input or output of the model")
        traced = {("func", corner): [(port, directions[port]) for port in args.model_port] for corner in model_corners}
    if problems:
        return problems

    needed = set(handoff_files) | set(traced)
    for mode, corner in sorted(needed):
        for what, table, key in (("flow constraints", flow_sdcs, mode), ("SPEF", spefs, corner), ("Liberty files", libraries, corner)):
            if key not in table:
                problems.append(f"{mode} at {corner}: no {what} given, so the ports cannot be timed")
    if problems:
        return problems

    sessions = []
    for mode, corner in sorted(needed):
        sessions.append(slack_session(work, f"flow_{mode}_{corner}", libraries[corner], args.netlist, args.top,
                                      spefs[corner], flow_sdcs[mode], True, traced.get((mode, corner), [])))
    for (mode, corner), path in sorted(handoff_files.items()):
        sessions.append(slack_session(work, f"handoff_{mode}_{corner}", libraries[corner], args.netlist, args.top,
                                      spefs[corner], path, False, []))
    model_runs = {}
    for corner in model_corners:
        handoff = read_handoff_sdc(handoff_files[("func", corner)])
        found, session = model_session(work, corner, libraries[corner][:1], models[corner]["path"], args.top, handoff,
                                       args.model_port, directions)
        problems += found
        if session:
            sessions.append(session)
            model_runs[corner] = session
    for session in sessions:
        if os.path.exists(session["output"]):
            os.remove(session["output"])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for found in pool.map(lambda session: run_session(args.timer, work, session), sessions):
            problems += found

    def slacks_of(name):
        path = os.path.join(work, f"{name}.slacks")
        return read_slacks(path) if os.path.isfile(path) else None

    for (mode, corner) in sorted(handoff_files):
        flow = slacks_of(f"flow_{mode}_{corner}")
        handoff = slacks_of(f"handoff_{mode}_{corner}")
        if flow and handoff:
            problems += compare_slacks(f"{mode} at {corner}", flow, handoff, args.tolerance)

    # The block's own timing counts a port delay from its reference register. An input is
    # launched on that register's clock path and captured on a path that shares the clock port and
    # the divider gate with it, and the timer takes the pessimism of that common part back. The
    # chip's path to the model shares nothing inside the block, so an input is compared with the
    # block's slack less that credit. On an output the credit only turns the common part of the
    # reference arrival from early to late, which the chip's late arrival already is.
    model_runs = {corner: session for corner, session in model_runs.items()
                  if slacks_of(session["name"]) is not None and slacks_of(f"flow_func_{corner}") is not None}
    if model_runs:
        print("model against the block, slack in ns (credit: pessimism of the common clock path taken back inside the block)")
        print(f"  {'corner':<6} {'port':<16} {'check':<6} {'block':>9} {'credit':>7} {'model':>9} {'diff':>8}")
    for corner, session in model_runs.items():
        slacks = slacks_of(session["name"])
        for port in args.model_port:
            for index, side, check in ((1, "max", "setup"), (2, "min", "hold")):
                block, credit = read_path(os.path.join(work, f"flow_func_{corner}.{port}.{side}.path"))
                model = slacks.get(port, (None, None, None))[index]
                if block is None or model is None:
                    problems.append(f"{corner}: {port} {check} slack {slack_text(block)} ns in the block, {slack_text(model)} against the model")
                    continue
                if directions[port] == "output":
                    credit = 0.0
                difference = model - (block - credit)
                shown = "-" if directions[port] == "output" else f"{credit:.4f}"
                print(f"  {corner:<6} {port:<16} {check:<6} {block:>9.4f} {shown:>7} {model:>9.4f} {difference:>+8.4f}")
                if abs(difference) > args.model_tolerance:
                    problems.append(f"{corner}: {port} {check} slack {model:.4f} ns against the model, {block:.4f} in the block "
                                    f"less {credit:.4f} of credit (multicycle {session['ratios'][port]})")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of a block with each other and with its layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the die")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port of the models, the core clock of the divided domains first")
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "SDC"),
                        help="hand-off constraints of a mode at a corner")
    parser.add_argument("--flow-sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"),
                        help="the flow's own constraints of a mode")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar="CORNER LIB",
                        help="a corner and its Liberty files, cells first")
    parser.add_argument("--divided", action="append", default=[], help="pin pattern of a divided clock domain")
    parser.add_argument("--model-port", action="append", default=[], help="divided-clock port timed against the models")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--timer-lef", action="append", default=[], help="a LEF that the timer reads first")
    parser.add_argument("--timer-model-lef", action="append", default=[],
                        help="a LEF that the timer reads first for the sessions of the timing models")
    parser.add_argument("--work", default="handoff_check", help="folder for the timer sessions")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.003, help="ns between flow and hand-off port slacks")
    parser.add_argument("--model-tolerance", type=float, default=0.010, help="ns between model and block port slacks")
    parser.add_argument("--same-abstract", metavar="LEF",
                        help="abstract of another layout of the block whose outline (SIZE, ORIGIN) and pins (name, direction, "
                             "use, layers and port shapes) the LEF must repeat, so that both drop into one floorplan. Antenna "
                             "figures and obstructions follow each layout's own wiring and are not compared.")
    parser.add_argument("--same-pins", metavar="LEF",
                        help="abstract of a layout with another outline whose pins (name, direction, use and layers) the LEF "
                             "must repeat, each on the same edge and in the same order along it")
    parser.add_argument("--core-period", type=float, metavar="NS",
                        help="period of the first --clock that every functional hand-off SDC must state")
    parser.add_argument("views", nargs="*", help="further views that must exist: GDS, reports")
    args = parser.parse_args()
    TIMER_LEFS.extend(args.timer_lef)
    TIMER_MODEL_LEFS.extend(args.timer_model_lef)

    problems = []
    sdc_paths = [path for _, _, path in args.sdc]
    named = [args.lef, args.slow_lib, args.fast_lib, args.netlist] + sdc_paths + [path for _, path in args.spef] + \
        args.timer_lef + args.timer_model_lef + args.views
    if args.same_abstract:
        named.append(args.same_abstract)
    if args.same_pins:
        named.append(args.same_pins)
    for path in named:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path}: missing or empty")
    if problems:
        return problems

    for path in args.views:
        if path.endswith(".gds"):
            check_stream(path)
    for _, path in args.spef:
        check_spef(path, args.top)
    for path in sdc_paths:
        problems += check_sdc(path)

    macro = read_lef(args.lef, args.top)
    netlist = read_netlist(args.netlist, args.top)
    models = {}
    for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
        library = read_liberty(path)
        cell = liberty_cell(library, args.top, path)
        pins, supplies = liberty_pins(library, cell, path)
        models[corner] = {"pins": pins, "supplies": supplies, "arcs": liberty_arcs(pins), "path": path}

    # pins and directions
    problems += compare_pins("LEF", macro["pins"], "netlist", netlist)
    for corner, model in models.items():
        directions = {name: direction for name, (direction, _) in model["pins"].items()}
        problems += compare_pins("LEF", macro["pins"], f"{corner} model", directions)
        if model["supplies"] and model["supplies"] != set(macro["supplies"]):
            problems.append(f"supply pins differ: LEF {sorted(macro['supplies'])}, {corner} model {sorted(model['supplies'])}")
    uses = sorted(macro["supplies"].values())
    if uses != ["GROUND", "POWER"]:
        problems.append(f"the LEF should have one power and one ground pin, not {uses}")
    counts = {direction: sum(1 for value in macro["pins"].values() if value == direction) for direction in ("input", "output", "inout")}
    print(f"pins: {len(macro['pins'])} signal ({counts['input']} in, {counts['output']} out, {counts['inout']} inout) "
          f"and {len(macro['supplies'])} supply ({' '.join(sorted(macro['supplies']))})")

    # outline
    x0, y0, x1, y1 = read_die(args.def_file)
    width, height = macro["size"]
    tolerance = 0.0005
    if abs(width - (x1 - x0)) > tolerance or abs(height - (y1 - y0)) > tolerance:
        problems.append(f"LEF SIZE {width} BY {height} differs from the DEF die {x1 - x0:.3f} by {y1 - y0:.3f}")
    if abs(macro["origin"][0] + x0) > tolerance or abs(macro["origin"][1] + y0) > tolerance:
        problems.append(f"LEF ORIGIN {macro['origin']} does not move the die corner ({x0}, {y0}) to zero")
    print(f"size: {width} x {height} um, as the DEF die")

    # outline and pins of another layout
    if args.same_abstract:
        reference = read_lef(args.same_abstract, args.top)
        found = compare_abstract(macro, args.lef, reference, args.same_abstract)
        problems += found
        if not found:
            shapes = sum(len(port) for _, _, ports in macro["shapes"].values() for port in ports)
            print(f"abstract: outline and {len(macro['shapes'])} pins with {shapes} port shapes as in {args.same_abstract}")

    # pin edges of a layout with another outline
    if args.same_pins:
        reference = read_lef(args.same_pins, args.top)
        found, counts = compare_pin_edges(macro, args.lef, reference, args.same_pins)
        problems += found
        if not found:
            print(f"same pins as {args.same_pins}: {len(macro['shapes'])} pins, {sum(counts.values())} of them on "
                  f"{len(counts)} edges in the same order (" + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + ")")

    # clock periods
    for mode, corner, path in args.sdc:
        handoff = read_handoff_sdc(path)
        periods = dict(handoff["clocks"])
        for name, (master, ratio) in handoff["generated"].items():
            if master in periods:
                periods[name] = ratio * periods[master]
        print(f"{mode} at {corner}: " + ", ".join(f"{name} {decimal_text(period, 1)} ns" for name, period in sorted(periods.items())))
        if args.core_period is not None and mode == "func":
            core = handoff["clocks"].get(args.clock[0] if args.clock else None)
            if core is None or abs(core - args.core_period) > 0.00005:
                problems.append(f"{path}: {args.clock[0] if args.clock else 'the core clock'} has a period of "
                                f"{'none' if core is None else decimal_text(core)} ns, not {decimal_text(args.core_period)} ns")
    if args.core_period is not None and not any(mode == "func" for mode, _, _ in args.sdc):
        problems.append("no functional hand-off SDC to hold to the core period")

    # clock pins
    for corner, model in models.items():
        for clock in args.clock:
            entry = model["pins"].get(clock)
            if entry is None or entry[1].attributes.get("clock") != "true":
                problems.append(f"{corner} model: {clock} is not a clock pin")
                continue
            related = [arc for arc in model["arcs"] if arc["related"] == clock and arc["pin"] != clock]
            if not related:
                problems.append(f"{corner} model: no timing arc refers to {clock}")
            else:
                print(f"{corner} model: {len(related)} arcs refer to {clock}")

    # clock to output
    # Each arc is compared at its table's first point (least slew and load) and at its worst.
    edges = ("rising_edge", "falling_edge")
    delays = {}
    for corner, model in models.items():
        delays[corner] = {}
        for arc in model["arcs"]:
            if arc["type"] in edges and arc["late"]:
                if not arc["values"]:
                    problems.append(f"{corner} model: clock-to-output arc {arc['related']} to {arc['pin']} has no table")
                    continue
                key = (arc["pin"], arc["related"], arc["type"])
                if key in delays[corner]:
                    problems.append(f"{corner} model: two late arcs {key[1]} to {key[0]}")
                delays[corner][key] = (arc["values"][0], max(arc["values"]))
        if not delays[corner]:
            problems.append(f"{corner} model: no clock-to-output arcs")
    for key in sorted(set(delays["slow"]) ^ set(delays["fast"]))[:8]:
        problems.append(f"clock-to-output arc {key[1]} to {key[0]} is in one model only")
    common = set(delays["slow"]) & set(delays["fast"])
    slower = sorted(key for key in common if any(fast >= slow for fast, slow in zip(delays["fast"][key], delays["slow"][key])))
    for key in slower[:8]:
        problems.append(f"fast model is not faster from {key[1]} to {key[0]}: "
                        f"{delays['fast'][key][0]:.3f} ns against {delays['slow'][key][0]:.3f} ns at the first point, "
                        f"{delays['fast'][key][1]:.3f} against {delays['slow'][key][1]:.3f} at worst")
    if slower:
        problems.append(f"{len(slower)} of {len(common)} clock-to-output arcs are not faster in the fast model")
    else:
        print(f"clock to output: {len(common)} arcs, each faster in the fast model")

    for corner, model in models.items():
        for label, types in (("clock to output", edges), ("setup", ("setup_rising", "setup_falling")),
                             ("hold", ("hold_rising", "hold_falling"))):
            chosen = [arc for arc in model["arcs"] if arc["type"] in types and arc["late"] and arc["values"]]
            if not chosen:
                continue
            first = max(chosen, key=lambda arc: arc["values"][0])
            end = max(chosen, key=lambda arc: max(arc["values"]))
            print(f"{corner} model: worst {label} {first['values'][0]:.3f} ns at the least slew and load "
                  f"({first['related']} to {first['pin']}), {max(end['values']):.3f} ns over the whole table "
                  f"({end['related']} to {end['pin']})")

    if args.divided:
        for corner, model in models.items():
            problems += check_divided_arcs(corner, model, args.divided, args.clock[0], args.clock)

    if args.sdc or args.model_port:
        problems += check_timing(args, models)
    return problems


if __name__ == "__main__":
    try:
        problems = main()
    except (ViewError, OSError, ValueError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print("hand-off views agree")
