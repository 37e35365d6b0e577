#!/usr/bin/env python3
import argparse
import concurrent.futures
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
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "supplies": {}}
    while True:
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] != name:
                raise ViewError(f"{path}: MACRO {name} closed by END {tokens[position + 1]}")
            return macro, position + 2
        if token == "PIN":
            pin = tokens[position + 1]
            direction, use, position = read_lef_pin(tokens, position + 2, pin, path)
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
    while True:
        token = tokens[position]
        if token == "END":
            if tokens[position + 1] != name:
                raise ViewError(f"{path}: PIN {name} closed by END {tokens[position + 1]}")
            if direction is None:
                raise ViewError(f"{path}: PIN {name} has no DIRECTION")
            return direction, use, position + 2
        if token == "PORT":
            position = tokens.index("END", position) + 1
            continue
        words, position = read_statement(tokens, position)
        if words[0] == "DIRECTION":
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(words[1])
            if direction is None:
                raise ViewError(f"{path}: PIN {name} has DIRECTION {' '.join(words[1:])}")
        elif words[0] == "USE":
            use = words[1]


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


def slack_session(work, name, libraries, netlist, top, spef, sdc, tree):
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
    return {"name": name, "script": lines, "output": output}


def run_session(timer, work, session):
    script = os.path.join(work, session["name"] + ".tcl")
    log = os.path.join(work, session["name"] + ".log")
    body = "\n".join("  " + line for line in session["script"])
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


def check_timing(args, models):
    problems = []
    work = args.work
    os.makedirs(work, exist_ok=True)
    flow_sdcs = dict(args.flow_sdc)
    spefs = dict(args.spef)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    handoff_files = {(mode, corner): path for mode, corner, path in args.sdc}

    for mode, corner in sorted(handoff_files):
        for what, table, key in (("flow constraints", flow_sdcs, mode), ("SPEF", spefs, corner), ("Liberty files", libraries, corner)):
            if key not in table:
                problems.append(f"{mode} at {corner}: no {what} given, so the ports cannot be timed")
    if problems:
        return problems

    sessions = []
    for mode, corner in sorted(handoff_files):
        sessions.append(slack_session(work, f"flow_{mode}_{corner}", libraries[corner], args.netlist, args.top,
                                      spefs[corner], flow_sdcs[mode], True))
    for (mode, corner), path in sorted(handoff_files.items()):
        sessions.append(slack_session(work, f"handoff_{mode}_{corner}", libraries[corner], args.netlist, args.top,
                                      spefs[corner], path, False))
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
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views of a block with each other and with its layout.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the die")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock port that the models must time against")
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "SDC"),
                        help="hand-off constraints of a mode at a corner")
    parser.add_argument("--flow-sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"),
                        help="the flow's own constraints of a mode")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar="CORNER LIB",
                        help="a corner and its Liberty files, cells first")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--work", default="handoff_check", help="folder for the timer sessions")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=0.003, help="ns between flow and hand-off port slacks")
    parser.add_argument("views", nargs="*", help="further views that must exist: GDS, reports")
    args = parser.parse_args()

    problems = []
    sdc_paths = [path for _, _, path in args.sdc]
    named = [args.lef, args.slow_lib, args.fast_lib, args.netlist] + sdc_paths + [path for _, path in args.spef] + args.views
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
        models[corner] = {"pins": pins, "supplies": supplies, "arcs": liberty_arcs(pins)}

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

    if args.sdc:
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
