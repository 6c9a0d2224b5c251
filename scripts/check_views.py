#!/usr/bin/env python3
# Hand-off view check

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
SUPPLY_TYPES = ("POWER", "GROUND")
REMOVED_MASTERS = re.compile(r"^(FILLER|TAPCELL)")

# Layer numbers of the kit's GDS map, with pin shapes on datatype 251 and labels on 2
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
GDS_PIN = 251
GDS_LABEL = 2


class ViewError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def record(self, ok, rule, text):
        if not ok:
            self.failures += 1
        print(f"{'pass' if ok else 'FAIL'} {rule}: {text}", flush=True)

    def detail(self, rule, items, limit=10):
        items = sorted(items)
        for item in items[:limit]:
            print(f"     {rule}: {item}")
        if len(items) > limit:
            print(f"     {rule}: {len(items) - limit} more")


def note(text):
    print(f"[views] {text}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"no file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Database listing

def list_database(odb, openroad, work_dir):
    listing = os.path.join(work_dir, "database.txt")
    tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_sources.tcl")
    env = dict(os.environ, CHECK_DB=odb, LISTING=listing)
    run = subprocess.run(openroad.split() + [tcl], env=env, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(listing):
        tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
        raise ViewError(f"OpenROAD could not list {odb} (exit {run.returncode}): {' | '.join(tail)}")

    database = {"terms": {}, "insts": {}}
    with open(listing) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "design" and len(fields) == 2:
                database["design"] = fields[1]
            elif kind in ("dbu", "grid") and len(fields) == 2:
                database[kind] = int(fields[1])
            elif kind == "die" and len(fields) == 5:
                database["die"] = tuple(int(value) for value in fields[1:])
            elif kind == "term" and len(fields) == 4:
                database["terms"][unescape(fields[1])] = {"use": fields[2], "direction": fields[3], "boxes": []}
            elif kind == "box" and len(fields) == 7:
                box = (fields[2],) + tuple(int(value) for value in fields[3:])
                database["terms"][unescape(fields[1])]["boxes"].append(box)
            elif kind == "inst" and len(fields) == 3:
                database["insts"][unescape(fields[1])] = fields[2]
            else:
                raise ViewError(f"unparsed line {number} of the database listing: {line.strip()}")
    for key in ("design", "dbu", "grid", "die"):
        if key not in database:
            raise ViewError(f"the database listing has no {key}")
    return database


# LEF

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path} ends early")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    macro = None
    while position < len(tokens):
        word = take()
        if word == "MACRO":
            if macro is not None:
                raise ViewError(f"{path} holds more than one macro")
            macro = read_lef_macro(path, take(), take, statement)
        elif word == "UNITS":
            while not (take() == "END" and take() == "UNITS"):
                pass
        elif word == "END":
            if take() != "LIBRARY":
                raise ViewError(f"{path}: unexpected END at library level")
        else:
            statement(word)
    if macro is None:
        raise ViewError(f"{path} holds no macro")
    return macro


def read_lef_macro(path, name, take, statement):
    macro = {"name": name, "pins": {}}
    while True:
        word = take()
        if word == "END":
            if take() != name:
                raise ViewError(f"{path}: macro {name} is not closed by its name")
            return macro
        if word == "PIN":
            pin_name = take()
            macro["pins"][pin_name] = read_lef_pin(path, pin_name, take, statement)
        elif word == "OBS":
            while take() != "END":
                pass
        else:
            words = statement(word)
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ViewError(f"{path}: unparsed SIZE {' '.join(words)}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "FOREIGN":
                macro["foreign"] = words[1:]


def read_lef_pin(path, name, take, statement):
    pin = {"rects": []}
    while True:
        word = take()
        if word == "END":
            if take() != name:
                raise ViewError(f"{path}: pin {name} is not closed by its name")
            return pin
        if word != "PORT":
            words = statement(word)
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[1]
            continue
        layer = None
        while True:
            word = take()
            if word == "END":
                break
            words = statement(word)
            if word == "LAYER":
                layer = words[1]
            elif word == "RECT":
                coordinates = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(coordinates) != 4:
                    raise ViewError(f"{path}: pin {name} has an unparsed RECT")
                pin["rects"].append((layer,) + tuple(float(value) for value in coordinates))
            else:
                raise ViewError(f"{path}: pin {name} has {word} geometry, which this check cannot compare")


def read_pin_map(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ViewError(f"unparsed line {number} of {path}: {line}")
        pins[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not pins:
        raise ViewError(f"{path} lists no pins")
    return pins


def check_lef(results, lef, pin_map, database):
    dbu = database["dbu"]
    tolerance = database["grid"] / dbu + 1e-9

    # Compare each mapped pin with its abstract
    missing, layers, moved, extra = [], [], [], []
    worst = 0.0
    for name, (layer, x, y) in pin_map.items():
        pin = lef["pins"].get(name)
        if pin is None:
            missing.append(name)
            continue
        rects = [rect for rect in pin["rects"] if rect[0] == layer]
        if not rects:
            layers.append(f"{name} on {sorted({rect[0] for rect in pin['rects']})}, map {layer}")
            continue
        _, x0, y0, x1, y1 = rects[0]
        offset = max(abs((x0 + x1) / 2 - x), abs((y0 + y1) / 2 - y))
        worst = max(worst, offset)
        if offset > tolerance or len(pin["rects"]) != 1:
            moved.append(f"{name} centre ({(x0 + x1) / 2:.4f}, {(y0 + y1) / 2:.4f}), map ({x:.4f}, {y:.4f}),"
                         f" {len(pin['rects'])} rectangles")
    for name, pin in lef["pins"].items():
        if name not in pin_map and pin.get("use") not in SUPPLY_TYPES:
            extra.append(name)
    ok = not (missing or layers or moved or extra)
    results.record(ok, "lef pin map", f"{len(pin_map)} mapped pins, {len(missing)} missing, {len(layers)} on another layer,"
                   f" {len(moved)} moved, {len(extra)} signal pins not in the map, worst centre offset {worst:.4f} um"
                   f" (allowed {tolerance:.3f})")
    results.detail("missing", missing)
    results.detail("layer", layers)
    results.detail("moved", moved)
    results.detail("not in map", extra)

    # Compare every terminal box of the database with the abstract
    missing, differ, extra = [], [], []
    box_count = 0
    for name, term in database["terms"].items():
        pin = lef["pins"].get(name)
        if pin is None:
            missing.append(name)
            continue
        expected = sorted(term["boxes"])
        found = sorted((rect[0],) + tuple(round(value * dbu) for value in rect[1:]) for rect in pin["rects"])
        box_count += len(expected)
        if found != expected:
            differ.append(f"{name} LEF {found[:2]}, database {expected[:2]}")
        elif (pin.get("direction"), pin.get("use")) != (term["direction"], term["use"]):
            differ.append(f"{name} LEF {pin.get('direction')} {pin.get('use')}, database {term['direction']} {term['use']}")
    extra = [name for name in lef["pins"] if name not in database["terms"]]
    ok = not (missing or differ or extra)
    results.record(ok, "lef terminals", f"{len(database['terms'])} database terminals with {box_count} boxes,"
                   f" LEF has {len(lef['pins'])} pins, {len(missing)} missing, {len(differ)} differ, {len(extra)} extra")
    results.detail("missing", missing)
    results.detail("differs", differ)
    results.detail("extra", extra)

    # Compare the abstract's outline with the die
    x0, y0, x1, y1 = database["die"]
    die = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    size = lef.get("size")
    ok = (size is not None and lef["name"] == database["design"]
          and all(abs(a - b) <= tolerance for a, b in zip(size, die)) and (x0, y0) == (0, 0))
    results.record(ok, "lef size", f"macro {lef['name']} SIZE {size[0] if size else '?'} BY {size[1] if size else '?'} um,"
                   f" database {database['design']} die ({x0 / dbu:g}, {y0 / dbu:g}) to ({x1 / dbu:g}, {y1 / dbu:g}) um")


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise ViewError(f"{path} line {number}: unbalanced brace")
            stack.pop()
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*\{", line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;?", line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        raise ViewError(f"{path} line {number}: unparsed {line[:60]}")
    if len(stack) != 1:
        raise ViewError(f"{path} ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    pending = list(cell.groups)
    while pending:
        group = pending.pop()
        if group.kind == "pin":
            pins[group.name] = group
        pending.extend(group.groups)
    return pins


def table_values(group):
    numbers = re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", group.attributes.get("values", ""))
    return [float(number) for number in numbers]


def arc_tables(pin, timing_type, tables):
    arcs = {}
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        related = timing.attributes.get("related_pin", "").strip('"')
        for table in timing.groups:
            if table.kind in tables:
                arcs[(related, table.kind)] = table_values(table)
    return arcs


def kit_conditions(kit_dir, tag):
    pattern = os.path.join(kit_dir, f"asap7sc7p5t_*_*VT_{tag}_nldm_*.lib*")
    paths = sorted(path for path in glob.glob(pattern) if "SRAM" not in path)
    if not paths:
        raise ViewError(f"no kit Liberty matches {pattern}")
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        values = {}
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(nom_voltage|nom_temperature|nom_process)\s*:\s*([-\d.]+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
                if len(values) == 3 or re.match(r"\s*cell\s*\(", line):
                    break
        if len(values) != 3:
            raise ViewError(f"{path} gives no nominal conditions")
        found.add((values["nom_process"], values["nom_voltage"], values["nom_temperature"]))
    if len(found) != 1:
        raise ViewError(f"the kit's {tag} Liberty files disagree on their nominal conditions: {sorted(found)}")
    return found.pop(), len(paths)


def ordered(values):
    return all(a > b for a, b in zip(values, values[1:]))


def check_conditions(results, library, corner, tag, design, kit_dir):
    try:
        (process, voltage, temperature), kit_files = kit_conditions(kit_dir, tag)
    except (ViewError, OSError) as error:
        results.record(False, f"liberty {corner}", f"cannot read the kit's {tag} conditions: {error}")
        return
    try:
        model = tuple(float(library.attributes[key]) for key in ("nom_process", "nom_voltage", "nom_temperature"))
    except (KeyError, ValueError):
        results.record(False, f"liberty {corner}", "no numeric nom_process, nom_voltage and nom_temperature")
        return
    kit = (process, voltage, temperature)
    ok = library.name == f"{design}_{corner}" and all(abs(a - b) < 1e-6 for a, b in zip(model, kit))

    # Hold any operating conditions to the same corner
    conditions = library.find("operating_conditions")
    for group in conditions:
        try:
            values = (float(group.attributes["voltage"]), float(group.attributes["temperature"]))
        except (KeyError, ValueError):
            values = None
        if values is None or any(abs(a - b) >= 1e-6 for a, b in zip(values, (voltage, temperature))):
            ok = False
            print(f"     conditions: {group.name} at {values}")
    results.record(ok, f"liberty {corner}", f"library {library.name}, nominal {model[1]:g} V {model[2]:g} C"
                   f" process {model[0]:g}, kit {tag} {voltage:g} V {temperature:g} C process {process:g}"
                   f" ({kit_files} files agree), {len(conditions)} operating_conditions groups")


def check_liberty(results, views, design, kit_dir, netlist_ports, output_port, input_port):
    models = {}
    for corner, tag in CORNERS:
        path = os.path.join(views, f"{design}_{corner}.lib")
        note(f"reading {os.path.basename(path)}")
        try:
            library = read_liberty(path)
        except (ViewError, OSError, ValueError) as error:
            results.record(False, f"liberty {corner}", f"cannot read: {error}")
            continue

        check_conditions(results, library, corner, tag, design, kit_dir)

        # Check the model's ports against the netlist
        cells = library.find("cell")
        if len(cells) != 1 or cells[0].name != design:
            results.record(False, f"liberty {corner} ports", f"cells {[cell.name for cell in cells]}, not exactly {design}")
            continue
        pins = liberty_pins(cells[0])
        models[corner] = pins
        if netlist_ports is None:
            results.record(False, f"liberty {corner} ports", "no netlist ports to compare with")
            continue
        signal_pins = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
        missing = [name for name in netlist_ports if name not in signal_pins]
        extra = [name for name in signal_pins if name not in netlist_ports]
        direction = [f"{name} {signal_pins[name].attributes.get('direction')}, netlist {netlist_ports[name]}"
                     for name in netlist_ports if name in signal_pins
                     and signal_pins[name].attributes.get("direction") != netlist_ports[name]]
        ok = not (missing or extra or direction)
        results.record(ok, f"liberty {corner} ports", f"{len(signal_pins)} signal pins, netlist {len(netlist_ports)} ports,"
                       f" {len(missing)} missing, {len(extra)} extra, {len(direction)} of another direction")
        results.detail("missing", missing)
        results.detail("extra", extra)
        results.detail("direction", direction)

    if len(models) != len(CORNERS):
        results.record(False, "liberty order", "not every corner's model could be read")
        return

    # Compare the chosen ports' arcs across the corners
    names = [corner for corner, _ in CORNERS]
    for port, timing_type, tables, label in (
            (output_port, "rising_edge", ("cell_rise", "cell_fall"), "clock to output"),
            (input_port, "setup_rising", ("rise_constraint", "fall_constraint"), "setup")):
        arcs = [arc_tables(models[corner][port], timing_type, tables) if port in models[corner] else {} for corner in names]
        if not arcs[0] or any(set(arc) != set(arcs[0]) for arc in arcs):
            results.record(False, f"liberty order {port}", f"{label} arcs differ or are absent: {[sorted(arc) for arc in arcs]}")
            continue
        for key in sorted(arcs[0]):
            columns = [arc[key] for arc in arcs]
            if len({len(column) for column in columns}) != 1 or not columns[0]:
                results.record(False, f"liberty order {port}", f"{label} {key[1]} tables differ in size")
                continue
            middle = len(columns[0]) // 2
            points = sum(ordered([column[index] for column in columns]) for index in range(len(columns[0])))
            ok = points == len(columns[0])
            figures = ", ".join(f"{column[middle]:.1f}" for column in columns)
            results.record(ok, f"liberty order {port}", f"{label} from {key[0]} {key[1]}: slow, typical, fast"
                           f" {figures} ps at point {middle + 1},"
                           f" ordered at {points} of {len(columns[0])} points")

    # Sweep every clock-to-output and setup arc of the block
    # Skip setup times that are negative at the slow corner: there the
    # clock's insertion delay outweighs the data path and scales with it, so
    # those arcs order the other way round.
    for timing_type, tables, label in (("rising_edge", ("cell_rise", "cell_fall"), "clock-to-output"),
                                       ("setup_rising", ("rise_constraint", "fall_constraint"), "setup")):
        total, ordered_count, skipped, unordered = 0, 0, 0, []
        for port in sorted(models[names[0]]):
            arcs = [arc_tables(models[corner].get(port, Group("pin", port)), timing_type, tables) for corner in names]
            if any(set(arc) != set(arcs[0]) for arc in arcs):
                unordered.append(f"{port} has other {label} arcs in another corner")
            for key in arcs[0]:
                columns = [arc.get(key, []) for arc in arcs]
                if len({len(column) for column in columns}) != 1:
                    unordered.append(f"{port} {key} tables differ in size")
                    continue
                for index in range(len(columns[0])):
                    values = [column[index] for column in columns]
                    if timing_type == "setup_rising" and values[0] <= 0:
                        skipped += 1
                        continue
                    total += 1
                    if ordered(values):
                        ordered_count += 1
                    else:
                        unordered.append(f"{port} from {key[0]} {key[1]} point {index + 1}: "
                                         + ", ".join(f"{value:.1f}" for value in values))
        ok = total > 0 and ordered_count == total and not unordered
        results.record(ok, f"liberty order {label}", f"{ordered_count} of {total} {label} table points ordered"
                       f" slow > typical > fast" + (f", {skipped} negative at slow left out" if skipped else ""))
        results.detail("unordered", unordered)


# Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bdhoBDHO][\w]+|\d+)|([()\[\]{}:;,.#=])",
                           re.S)


def verilog_tokens(path):
    text = read_text(path)
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path} line {line}: unparsed {text[position:position + 30]!r}")
        position = match.end()
        if match.lastindex:
            tokens.append(match.group(match.lastindex))
    return tokens


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    tokens = verilog_tokens(path)
    statements, current, depth = [], [], 0
    for token in tokens:
        if token == "endmodule" and depth == 0:
            statements.append(["endmodule"])
            continue
        if token == ";" and depth == 0:
            statements.append(current)
            current = []
            continue
        depth += token in "({"
        depth -= token in ")}"
        current.append(token)
    if current:
        raise ViewError(f"{path} ends inside a statement")
    if not statements or statements[-1] != ["endmodule"]:
        raise ViewError(f"{path} does not end with endmodule")

    modules = [statement for statement in statements if statement and statement[0] == "module"]
    if len(modules) != 1:
        raise ViewError(f"{path} holds {len(modules)} modules, not exactly one")
    netlist = {"module": plain(modules[0][1]), "ports": {}, "insts": {}}
    for statement in statements:
        if not statement or statement[0] in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
            continue
        if statement[0] in ("input", "output", "inout"):
            words = statement[1:]
            bits = [None]
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                bits = range(min(high, low), max(high, low) + 1)
                words = words[5:]
            for name in (plain(word) for word in words if word != ","):
                for bit in bits:
                    netlist["ports"][name if bit is None else f"{name}[{bit}]"] = statement[0]
            continue
        if len(statement) >= 3 and statement[2] == "(":
            master, name = plain(statement[0]), plain(statement[1])
            if name in netlist["insts"]:
                raise ViewError(f"{path}: instance {name} appears twice")
            netlist["insts"][name] = master
            continue
        raise ViewError(f"{path}: unparsed statement {' '.join(statement[:8])}")
    return netlist


def check_netlist(results, netlist, database):
    kept = {name: master for name, master in database["insts"].items() if not REMOVED_MASTERS.match(master)}
    removed = len(database["insts"]) - len(kept)
    missing = [name for name in kept if name not in netlist["insts"]]
    extra = [name for name in netlist["insts"] if name not in kept]
    masters = [f"{name} {netlist['insts'][name]}, database {master}" for name, master in kept.items()
               if name in netlist["insts"] and netlist["insts"][name] != master]
    ok = not (missing or extra or masters) and netlist["module"] == database["design"]
    results.record(ok, "netlist instances", f"module {netlist['module']} {len(netlist['insts'])} instances,"
                   f" database {len(kept)} after {removed} fill and tap cells, {len(missing)} missing,"
                   f" {len(extra)} extra, {len(masters)} of another master")
    results.detail("missing", missing)
    results.detail("extra", extra)
    results.detail("master", masters)

    terms = {name: term["direction"].lower() for name, term in database["terms"].items() if term["use"] not in SUPPLY_TYPES}
    supplies = len(database["terms"]) - len(terms)
    missing = [name for name in terms if name not in netlist["ports"]]
    extra = [name for name in netlist["ports"] if name not in terms]
    direction = [f"{name} {netlist['ports'][name]}, database {terms[name]}" for name in terms
                 if name in netlist["ports"] and netlist["ports"][name] != terms[name]]
    ok = not (missing or extra or direction)
    results.record(ok, "netlist ports", f"{len(netlist['ports'])} port bits, database {len(terms)} signal terminals"
                   f" and {supplies} supply, {len(missing)} missing, {len(extra)} extra, {len(direction)} of another direction")
    results.detail("missing", missing)
    results.detail("extra", extra)
    results.detail("direction", direction)


# GDS

def check_gds(results, path, database):
    try:
        import klayout.db as kdb
    except ImportError as error:
        results.record(False, "gds", f"cannot import klayout.db ({error}), run this check with the kit's Python")
        return
    if not os.path.isfile(path):
        results.record(False, "gds", f"no file {path}")
        return
    note(f"reading {os.path.basename(path)}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        results.record(False, "gds", f"cannot read {path}: {error}")
        return
    dbu = database["dbu"]
    scale = layout.dbu * dbu

    def to_database(value):
        converted = round(value * scale)
        if abs(converted - value * scale) > 1e-6:
            raise ViewError(f"GDS coordinate {value} is off the database grid")
        return converted

    # Compare the top cell and its extent with the die
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if len(tops) != 1:
        results.record(False, "gds top", f"top cells {names[:5]}, not exactly one")
        return
    top = tops[0]
    box = top.bbox()
    extent = tuple(to_database(value) for value in (box.left, box.bottom, box.right, box.top))
    die = database["die"]
    ok = top.name == database["design"] and extent == die
    results.record(ok, "gds top", f"top cell {top.name} extent ({extent[0] / dbu:g}, {extent[1] / dbu:g}) to"
                   f" ({extent[2] / dbu:g}, {extent[3] / dbu:g}) um, database {database['design']} die"
                   f" ({die[0] / dbu:g}, {die[1] / dbu:g}) to ({die[2] / dbu:g}, {die[3] / dbu:g}) um")

    # Compare the top cell's pin shapes and labels with the terminals
    shapes, labels = set(), {}
    for layer_name, number in GDS_LAYERS.items():
        for datatype in (GDS_PIN, GDS_LABEL):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if datatype == GDS_PIN and shape.is_box():
                    pin = shape.box
                    shapes.add((layer_name,) + tuple(to_database(value) for value in (pin.left, pin.bottom, pin.right, pin.top)))
                elif datatype == GDS_LABEL and shape.is_text():
                    text = shape.text
                    position = (to_database(text.x), to_database(text.y))
                    labels.setdefault((layer_name, text.string), []).append(position)
    expected = set()
    unlabelled = []
    for name, term in database["terms"].items():
        expected.update(term["boxes"])
        inside = any(x0 <= x <= x1 and y0 <= y <= y1
                     for layer, x0, y0, x1, y1 in term["boxes"] for x, y in labels.get((layer, name), []))
        if not inside:
            unlabelled.append(name)
    missing = sorted(expected - shapes)
    extra = sorted(shapes - expected)
    ok = not (missing or extra or unlabelled)
    results.record(ok, "gds pins", f"{len(shapes)} pin shapes and {sum(len(found) for found in labels.values())} labels"
                   f" in {top.name}, database {len(expected)} terminal boxes, {len(missing)} missing,"
                   f" {len(extra)} extra, {len(unlabelled)} terminals without a label on their pin")
    results.detail("missing", [str(item) for item in missing])
    results.detail("extra", [str(item) for item in extra])
    results.detail("no label", unlabelled)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--odb", required=True, help="final database that the views come from")
    parser.add_argument("--design", default="dmvr")
    parser.add_argument("--kit-liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--output-port", default="tmv_valid", help="port whose clock-to-output arcs are compared")
    parser.add_argument("--input-port", default="tmv_ready", help="port whose setup arcs are compared")
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    args = parser.parse_args()

    results = Results()
    views = args.views
    design = args.design

    note(f"listing {args.odb}")
    with tempfile.TemporaryDirectory(prefix="check_views_") as work_dir:
        try:
            database = list_database(args.odb, args.openroad, work_dir)
        except (ViewError, OSError, ValueError) as error:
            results.record(False, "database", str(error))
            sys.exit(1)
    signal_terms = sum(term["use"] not in SUPPLY_TYPES for term in database["terms"].values())
    note(f"database {database['design']}: {len(database['insts'])} instances, {signal_terms} signal terminals,"
         f" {len(database['terms']) - signal_terms} supply")

    note("reading the abstract and the pin map")
    try:
        lef = read_lef(os.path.join(views, f"{design}.lef"))
        pin_map = read_pin_map(os.path.join(views, f"{design}_pins.txt"))
        check_lef(results, lef, pin_map, database)
    except (ViewError, OSError, ValueError) as error:
        results.record(False, "lef", f"cannot read: {error}")

    note(f"reading {design}.v")
    netlist = None
    try:
        netlist = read_netlist(os.path.join(views, f"{design}.v"))
        check_netlist(results, netlist, database)
    except (ViewError, OSError, ValueError) as error:
        results.record(False, "netlist", f"cannot read: {error}")

    check_liberty(results, views, design, args.kit_liberty, netlist["ports"] if netlist else None,
                  args.output_port, args.input_port)

    try:
        check_gds(results, os.path.join(views, f"{design}.gds"), database)
    except (ViewError, OSError, ValueError) as error:
        results.record(False, "gds", f"cannot read: {error}")

    if results.failures:
        print(f"[views] {results.failures} checks failed for {views}")
        sys.exit(1)
    print(f"[views] every check passed for {views}")


if __name__ == "__main__":
    main()
