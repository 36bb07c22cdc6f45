#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

LISTED = 40


class ViewError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class ArgumentFailure(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL arguments: {message}")
        sys.exit(1)


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise ViewError(f"{where}: {word!r} is not a number") from None


# abstract

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
LEF_SKIPPED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                    "FIXEDMASK", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((word, line_number))
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def peek(self):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.path}: ends inside a statement or block")
        return self.tokens[self.position][0]

    def next(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def block_end(self, name):
        while True:
            if self.next() == "END" and self.next() == name:
                return


def read_geometry(reader, owner):
    shapes = Counter()
    attributes = []
    layer = None
    while True:
        start = reader.where()
        if reader.peek() == "END":
            reader.next()
            return shapes, attributes
        words = reader.statement()
        if not words:
            raise ViewError(f"{start}: empty statement in the geometry of {owner}")
        keyword = words[0]
        if keyword == "LAYER":
            layer = " ".join(words[1:])
            continue
        if keyword in ("CLASS", "WIDTH"):
            attributes.append(tuple(words))
            continue
        mask = None
        values = words[1:]
        if values[:1] == ["MASK"]:
            mask, values = values[1], values[2:]
        if keyword == "RECT":
            if len(values) != 4:
                raise ViewError(f"{start}: RECT of {owner} needs four numbers")
            x0, y0, x1, y1 = (number(value, start) for value in values)
            shapes[(layer, "RECT", mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))] += 1
        elif keyword in ("POLYGON", "PATH"):
            shapes[(layer, keyword, mask, tuple(number(value, start) for value in values))] += 1
        elif keyword == "VIA":
            shapes[("via", "VIA", mask, tuple(number(value, start) for value in values[:2]) + tuple(values[2:]))] += 1
        else:
            raise ViewError(f"{start}: {keyword} in the geometry of {owner} is not read by this check")


def read_lef(path):
    reader = LefReader(path)
    macros = {}
    while reader.position < len(reader.tokens):
        start = reader.where()
        word = reader.next()
        if word in LEF_HEADER:
            reader.statement()
        elif word in LEF_SKIPPED_BLOCKS:
            reader.block_end(word)
        elif word == "END":
            if reader.next() != "LIBRARY":
                raise ViewError(f"{start}: END outside any block")
            break
        elif word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        else:
            raise ViewError(f"{start}: {word} is not read by this check")
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, the check takes a file of exactly one")
    name, macro = macros.popitem()
    macro["name"] = name
    return macro


def read_macro(reader, name):
    attributes = Counter()
    pins = {}
    obstructions = Counter()
    while True:
        start = reader.where()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise ViewError(f"{start}: END of another block inside MACRO {name}")
            break
        if word in MACRO_STATEMENTS:
            attributes[(word, tuple(reader.statement()))] += 1
        elif word == "PIN":
            pin = reader.next()
            pins[pin] = read_pin(reader, pin)
        elif word == "OBS":
            shapes, extra = read_geometry(reader, "OBS")
            obstructions += shapes
            attributes.update(("OBS", words) for words in extra)
        else:
            raise ViewError(f"{start}: {word} in MACRO {name} is not read by this check")
    # a missing ORIGIN is 0 0, as the format defines it
    if not any(key[0] == "ORIGIN" for key in attributes):
        attributes[("ORIGIN", ("0", "0"))] += 1
    normal = Counter()
    for (keyword, words), count in attributes.items():
        normal[(keyword, normal_words(words))] += count
    return {"attributes": normal, "pins": pins, "obstructions": obstructions}


def normal_words(words):
    normal = []
    for word in words:
        try:
            normal.append(Decimal(word))
        except InvalidOperation:
            normal.append(word)
    return tuple(normal)


def read_pin(reader, name):
    attributes = Counter()
    shapes = Counter()
    ports = 0
    while True:
        start = reader.where()
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise ViewError(f"{start}: END of another block inside PIN {name}")
            break
        if word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            attributes[(word, normal_words(reader.statement()))] += 1
        elif word == "PORT":
            ports += 1
            port_shapes, extra = read_geometry(reader, f"PIN {name}")
            shapes += port_shapes
            attributes.update(("PORT", normal_words(words)) for words in extra)
        else:
            raise ViewError(f"{start}: {word} in PIN {name} is not read by this check")
    attributes[("PORTS", (ports,))] += 1
    return {"attributes": attributes, "shapes": shapes}


def text_of(words):
    return " ".join(str(word) for word in words)


def shape_text(shape):
    layer, kind, mask, values = shape
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {text_of(values)}"


def counter_differences(base, eco, label, describe):
    lines = []
    for item in sorted(set(base) | set(eco), key=str):
        if base[item] != eco[item]:
            if eco[item] == 0:
                lines.append(f"{label}: {describe(item)} only in the base")
            elif base[item] == 0:
                lines.append(f"{label}: {describe(item)} only in the ECO")
            else:
                lines.append(f"{label}: {describe(item)} {base[item]} times in the base, {eco[item]} in the ECO")
    return lines


def compare_lef(base, eco):
    differences = []
    if base["name"] != eco["name"]:
        differences.append(f"lef: MACRO {base['name']} in the base, {eco['name']} in the ECO")
    differences += counter_differences(base["attributes"], eco["attributes"], "lef macro",
                                       lambda item: f"{item[0]} {text_of(item[1])}")

    shapes = 0
    for name in sorted(set(base["pins"]) | set(eco["pins"])):
        if name not in eco["pins"]:
            differences.append(f"lef: pin {name} only in the base")
            continue
        if name not in base["pins"]:
            differences.append(f"lef: pin {name} only in the ECO")
            continue
        base_pin, eco_pin = base["pins"][name], eco["pins"][name]
        shapes += sum(base_pin["shapes"].values())
        differences += counter_differences(base_pin["attributes"], eco_pin["attributes"], f"lef pin {name}",
                                           lambda item: f"{item[0]} {text_of(item[1])}")
        differences += counter_differences(base_pin["shapes"], eco_pin["shapes"], f"lef pin {name}", shape_text)

    differences += counter_differences(base["obstructions"], eco["obstructions"], "lef OBS", shape_text)
    pins = len(set(base["pins"]) & set(eco["pins"]))
    obstructions = sum(base["obstructions"].values())
    if pins == 0:
        differences.append("lef: no pin was compared")
    statements = ", ".join(sorted({keyword for keyword, _ in base["attributes"]}))
    summary = (f"lef {base['name']}: {statements}, {pins} pins with "
               f"{shapes} port shapes and {obstructions} obstruction shapes compared, {count(len(differences), 'difference')}")
    return summary, differences


# timing model

TOKEN = re.compile(r'(?P<skip>/\*.*?\*/|\\[ \t]*\r?\n|[ \t\r\f\v]+)|(?P<line>\n)|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<mark>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        line = 1
        with open(path) as handle:
            text = handle.read()
        for match in TOKEN.finditer(text):
            token = match.group()
            if match.lastgroup == "bad":
                raise ViewError(f"{path}:{line}: unexpected {token!r}")
            if match.lastgroup != "skip":
                self.tokens.append((token, line))
            line += token.count("\n")
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.path}: ends inside a group")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def skip_lines(self):
        while self.position < len(self.tokens) and self.tokens[self.position][0] == "\n":
            self.position += 1

    def read(self):
        self.skip_lines()
        library = self.statement(None)
        self.skip_lines()
        if not isinstance(library, Group) or library.kind != "library":
            raise ViewError(f"{self.path}: does not start with a library group")
        if self.position != len(self.tokens):
            raise ViewError(f"{self.path}:{self.peek()[1]}: text after the library group")
        return library

    def statement(self, parent):
        name, line = self.take()
        if name in '(){}:;,' or name.startswith('"'):
            raise ViewError(f"{self.path}:{line}: {name!r} where a name was expected")
        separator, _ = self.take()
        if separator == ":":
            words = []
            while self.peek()[0] not in (";", "\n", "}"):
                words.append(unquote(self.take()[0]))
            if self.peek()[0] == ";":
                self.take()
            if not words:
                raise ViewError(f"{self.path}:{line}: {name} has no value")
            if parent is None:
                raise ViewError(f"{self.path}:{line}: {name} outside any group")
            parent.simple[name] = " ".join(words)
            return None
        if separator != "(":
            raise ViewError(f"{self.path}:{line}: {name} is followed by {separator!r}")
        arguments = []
        while True:
            token, token_line = self.take()
            if token == ")":
                break
            if token in (",", "\n"):
                continue
            if token in "(){}:;":
                raise ViewError(f"{self.path}:{token_line}: {token!r} in the arguments of {name}")
            arguments.append(unquote(token))
        while self.peek()[0] == "\n" and self.position + 1 < len(self.tokens) and \
                self.tokens[self.position + 1][0] == "{":
            self.take()
        if self.peek()[0] == "{":
            self.take()
            group = Group(name, arguments, line)
            while True:
                self.skip_lines()
                if self.peek()[0] == "}":
                    self.take()
                    break
                child = self.statement(group)
                if child is not None:
                    group.groups.append(child)
            return group
        if self.peek()[0] == ";":
            self.take()
        if parent is None:
            raise ViewError(f"{self.path}:{line}: {name} outside any group")
        parent.complex.setdefault(name, []).append(arguments)
        return None


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def numbers_of(arguments, where):
    values = []
    for argument in arguments:
        for word in re.split(r"[,\s]+", argument.strip()):
            if word:
                try:
                    values.append(float(word))
                except ValueError:
                    raise ViewError(f"{where}: {word!r} is not a number") from None
    return values


TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}
TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint", "retaining_rise", "retaining_fall", "retain_rise_slew", "retain_fall_slew"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance",
                          "min_capacitance"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_period", "min_pulse_width_high",
                   "min_pulse_width_low"}
CAPACITANCE_RANGES = {"rise_capacitance_range", "fall_capacitance_range"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
LIBRARY_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage")


def time_scale(library, path):
    text = library.simple.get("time_unit")
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([a-z]+)\s*", text or "")
    if not match or match.group(2) not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit {text!r} is not understood")
    return float(match.group(1) or 1) * TIME_UNITS[match.group(2)]


def capacitance_scale(library, path):
    arguments = library.complex.get("capacitive_load_unit", [None])[0]
    if not arguments or len(arguments) != 2 or arguments[1].lower() not in CAPACITANCE_UNITS:
        raise ViewError(f"{path}: capacitive_load_unit {arguments} is not understood")
    return float(arguments[0]) * CAPACITANCE_UNITS[arguments[1].lower()]


def read_liberty(path):
    library = LibertyReader(path).read()
    time = time_scale(library, path)
    capacitance = capacitance_scale(library, path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = [template.simple.get(f"variable_{index}") for index in (1, 2, 3)]
        indices = [template.complex.get(f"index_{index}", [None])[0] for index in (1, 2, 3)]
        templates[template.arguments[0]] = (variables, indices)

    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, the check takes a library of exactly one")
    cell = cells[0]
    view = {"cell": cell.arguments[0], "pins": {}, "arcs": {}, "ignored": Counter(),
            "attributes": {name: library.simple.get(name) for name in LIBRARY_ATTRIBUTES},
            "cell_attributes": dict(cell.simple)}

    def scale_index(variable, values):
        if variable and ("transition" in variable or "time" in variable):
            return [value * time for value in values]
        if variable and "capacitance" in variable:
            return [value * capacitance for value in values]
        return values

    def read_table(table, where):
        template = table.arguments[0] if table.arguments else "scalar"
        if template == "scalar":
            variables, indices = [None] * 3, [None] * 3
        elif template in templates:
            variables, indices = templates[template]
            indices = list(indices)
        else:
            raise ViewError(f"{where}: table template {template} is not defined")
        for index in (1, 2, 3):
            if f"index_{index}" in table.complex:
                indices[index - 1] = table.complex[f"index_{index}"][0]
        axes = []
        for variable, index in zip(variables, indices):
            if index is not None:
                axes.append((variable, tuple(scale_index(variable, numbers_of(index, where)))))
        if "values" not in table.complex:
            raise ViewError(f"{where}: {table.kind} has no values")
        rows = table.complex["values"][0]
        values = [value * time for value in numbers_of(rows, where)]
        return {"axes": axes, "rows": len(rows), "values": values}

    def read_signal(pin, name):
        where = f"{path}:{pin.line}"
        attributes = {}
        for attribute, value in pin.simple.items():
            if attribute in CAPACITANCE_ATTRIBUTES:
                attributes[attribute] = ("fF", float(value) * capacitance)
            elif attribute in TIME_ATTRIBUTES:
                attributes[attribute] = ("ps", float(value) * time)
            else:
                attributes[attribute] = ("", value)
        for attribute, arguments in pin.complex.items():
            if attribute in CAPACITANCE_RANGES:
                attributes[attribute] = ("fF range", tuple(value * capacitance for value in
                                                           numbers_of(arguments[0], where)))
            else:
                attributes[attribute] = ("", tuple(tuple(entry) for entry in arguments))
        view["pins"][name] = {"attributes": attributes, "clock": pin.simple.get("clock", "false") == "true"}
        for group in pin.groups:
            if group.kind == "pin":
                continue
            if group.kind != "timing":
                view["ignored"][group.kind] += 1
                continue
            # The early and late arcs of an output differ in their sdf_cond alone, so
            # it is part of the key.
            timing_type = group.simple.get("timing_type", "combinational")
            key = (name, group.simple.get("related_pin", ""), timing_type, group.simple.get("timing_sense", ""),
                   group.simple.get("sdf_cond", ""), group.simple.get("when", ""))
            occurrence = 1
            while key + (occurrence,) in view["arcs"]:
                occurrence += 1
            tables = {}
            for table in group.groups:
                table_where = f"{path}:{table.line}"
                if table.kind not in TIME_TABLES:
                    raise ViewError(f"{table_where}: {table.kind} in a timing group is not read by this check")
                tables[table.kind] = read_table(table, table_where)
            view["arcs"][key + (occurrence,)] = {"tables": tables, "clock_tree": timing_type in CLOCK_TREE_TYPES}

    def walk(group):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.arguments:
                    read_signal(child, name)
            elif child.kind in ("bus", "bundle"):
                read_signal(child, child.arguments[0])
                walk(child)
            elif child.kind not in ("pg_pin", "leakage_power"):
                view["ignored"][child.kind] += 1

    walk(cell)
    return view


def arc_text(key):
    pin, related, timing_type, sense, condition, when, occurrence = key
    text = f"{pin} <- {related} {timing_type}" if related else f"{pin} {timing_type}"
    if sense:
        text += f" {sense}"
    if condition:
        text += f" (sdf_cond {condition})"
    if when:
        text += f" (when {when})"
    if occurrence > 1:
        text += f" #{occurrence}"
    return text


def numeric(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return text


def interpolate(table, point):
    """The table's value at a point, linear between its indices and beyond its ends."""
    axes = [index for _, index in table["axes"]]
    values = table["values"]

    def value_at(position):
        flat = 0
        for axis, place in zip(axes, position):
            flat = flat * len(axis) + place
        return values[flat]

    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(axis) - 2, sum(1 for item in axis[1:-1] if item <= x)))
        span = axis[low + 1] - axis[low]
        return low, low + 1, (x - axis[low]) / span if span else 0.0

    brackets = [bracket(axis, x) for axis, x in zip(axes, point)]
    total = 0.0
    for corner in range(2 ** len(axes)):
        weight = 1.0
        position = []
        for bit, (low, high, fraction) in enumerate(brackets):
            if corner >> bit & 1:
                weight *= fraction
                position.append(high)
            else:
                weight *= 1.0 - fraction
                position.append(low)
        if weight:
            total += weight * value_at(position)
    return total


def table_points(table):
    points = [[]]
    for _, index in table["axes"]:
        points = [point + [x] for point in points for x in index]
    return points


def close(first, second):
    return abs(first - second) <= 1e-6 * max(1.0, abs(first), abs(second))


def compare_liberty(corner, base, eco, tolerance, capacitance_tolerance, period):
    differences = []
    label = corner
    if base["cell"] != eco["cell"]:
        differences.append(f"{label}: cell {base['cell']} in the base, {eco['cell']} in the ECO")
    for name, value in base["attributes"].items():
        if numeric(value) != numeric(eco["attributes"][name]):
            differences.append(f"{label}: {name} {value} in the base, {eco['attributes'][name]} in the ECO")
    for name in sorted(set(base["cell_attributes"]) | set(eco["cell_attributes"])):
        first, second = base["cell_attributes"].get(name), eco["cell_attributes"].get(name)
        if first != second:
            differences.append(f"{label}: cell {name} {first} in the base, {second} in the ECO")

    worst_attribute = (0.0, None)
    for name in sorted(set(base["pins"]) | set(eco["pins"])):
        if name not in eco["pins"]:
            differences.append(f"{label}: pin {name} only in the base")
            continue
        if name not in base["pins"]:
            differences.append(f"{label}: pin {name} only in the ECO")
            continue
        first, second = base["pins"][name]["attributes"], eco["pins"][name]["attributes"]
        for attribute in sorted(set(first) | set(second)):
            if attribute not in first or attribute not in second:
                side = "base" if attribute in first else "ECO"
                differences.append(f"{label}: pin {name} {attribute} only in the {side}")
                continue
            (unit, value), (_, other) = first[attribute], second[attribute]
            if unit in ("fF", "ps"):
                difference = abs(value - other)
                limit = capacitance_tolerance if unit == "fF" else tolerance
                worst_attribute = max(worst_attribute, (difference, f"{name} {attribute}"), key=lambda item: item[0])
                if difference > limit + 1e-9:
                    differences.append(f"{label}: pin {name} {attribute} {value:g} {unit} in the base, "
                                       f"{other:g} in the ECO, differs by {difference:.4g} {unit} (at most {limit:g})")
            elif unit == "fF range":
                difference = max((abs(a - b) for a, b in zip(value, other)), default=0.0)
                if len(value) != len(other) or difference > capacitance_tolerance + 1e-9:
                    differences.append(f"{label}: pin {name} {attribute} {value} fF in the base, {other} in the ECO")
            elif value != other:
                differences.append(f"{label}: pin {name} {attribute} {value} in the base, {other} in the ECO")

    compared = 0
    tables = 0
    interpolated = 0
    periods = []
    worst = (-1.0, None)
    latency = {}
    for key in sorted(set(base["arcs"]) | set(eco["arcs"])):
        if key not in eco["arcs"]:
            differences.append(f"{label}: arc {arc_text(key)} only in the base")
            continue
        if key not in base["arcs"]:
            differences.append(f"{label}: arc {arc_text(key)} only in the ECO")
            continue
        compared += 1
        first, second = base["arcs"][key]["tables"], eco["arcs"][key]["tables"]
        for kind in sorted(set(first) | set(second)):
            where = f"{arc_text(key)} {kind}"
            if kind not in first or kind not in second:
                side = "base" if kind in first else "ECO"
                differences.append(f"{label}: {where} only in the {side}")
                continue
            table, other = first[kind], second[kind]
            if len(table["axes"]) != len(other["axes"]) or any(
                    variable != other_variable
                    for (variable, _), (other_variable, _) in zip(table["axes"], other["axes"])):
                differences.append(f"{label}: {where} has other axes in the ECO, so its values are not compared")
                continue

            # The timer chooses a port's load indices from its own pin
            # capacitance and the table's shape, so where they moved, the ECO's
            # table is read at the base's indices.
            if any(len(index) != len(other_index) or not all(close(a, b) for a, b in zip(index, other_index))
                   for (_, index), (_, other_index) in zip(table["axes"], other["axes"])):
                other = dict(other, rows=table["rows"], values=[interpolate(other, point) for point in table_points(table)])
                interpolated += 1
            if table["rows"] != other["rows"] or len(table["values"]) != len(other["values"]):
                differences.append(f"{label}: {where} has {len(table['values'])} values in the base, "
                                   f"{len(other['values'])} in the ECO")
                continue
            if not table["values"]:
                differences.append(f"{label}: {where} has no values")
                continue
            tables += 1

            # The minimum period is the block's own slowest path between its
            # registers, which its sign-off times, and no port arc: it only has
            # to stay within the clock period.
            if key[2] == "minimum_period":
                longest = max(other["values"])
                periods.append(longest)
                if period is None or longest > period + 1e-9:
                    differences.append(f"{label}: {where} is {longest:.2f} ps in the ECO, over the clock period of "
                                       f"{period} ps" if period else f"{label}: {where} needs --period-ps")
                continue
            difference = max(abs(a - b) for a, b in zip(table["values"], other["values"]))
            if difference > worst[0]:
                worst = (difference, where)
            if difference > tolerance + 1e-9:
                differences.append(f"{label}: {where} differs by {difference:.2f} ps (at most {tolerance:g} ps)")
            if base["arcs"][key]["clock_tree"]:
                latency[key[2]] = max(latency.get(key[2], 0.0), difference)

    if compared == 0:
        differences.append(f"{label}: no arc was compared")
    pins = len(set(base["pins"]) & set(eco["pins"]))
    if worst[1] is None:
        worst_text = "none"
    elif worst[0] == 0:
        worst_text = "0.00 ps, every table identical"
    else:
        worst_text = f"{worst[0]:.2f} ps on {worst[1]}"
    summary = [f"{label}: {pins} pins, {compared} arcs and {tables} tables compared ({interpolated} read at the "
               f"base's indices), worst difference {worst_text}, {count(len(differences), 'difference')}"]
    if periods:
        summary.append(f"{label}: minimum period {max(periods):.2f} ps in the ECO, within {period} ps")
    if worst_attribute[1]:
        summary.append(f"{label}: worst pin attribute difference {worst_attribute[0]:.4g} on {worst_attribute[1]}")
    clocks = sorted(name for name, pin in base["pins"].items() if pin["clock"])
    parts = []
    for kind in sorted(CLOCK_TREE_TYPES):
        ranges = []
        for view in (base, eco):
            values = [value for key, arc in view["arcs"].items() if key[2] == kind
                      for table in arc["tables"].values() for value in table["values"]]
            ranges.append(f"{min(values):.2f} to {max(values):.2f} ps" if values else "none")
        if ranges != ["none", "none"]:
            compared_text = f"differs by {latency[kind]:.2f} ps" if kind in latency else "not compared"
            parts.append(f"{kind} {ranges[0]} in the base, {ranges[1]} in the ECO, {compared_text}")
    if parts:
        summary.append(f"{label} clock latency at {', '.join(clocks)}: {'; '.join(parts)}")
    else:
        summary.append(f"{label} clock latency: no clock tree path in either view of {', '.join(clocks) or 'any pin'}")
    ignored = base["ignored"] + eco["ignored"]
    if ignored:
        summary.append(f"{label}: not compared: " + ", ".join(f"{kind} ({count})" for kind, count in sorted(ignored.items())))
    return summary, differences, worst[0] if worst[1] else None


def corner_files(entries, side):
    files = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if not separator or not corner or not path:
            raise ViewError(f"--{side}-lib {entry!r} is not CORNER=FILE")
        if corner in files:
            raise ViewError(f"--{side}-lib names corner {corner} twice")
        files[corner] = path
    return files


def load(reader, path, what):
    try:
        return reader(path), None
    except OSError as error:
        return None, f"cannot read the {what} {path} ({error.strerror})"
    except ViewError as error:
        return None, f"cannot parse the {what}: {error}"
    except (ValueError, IndexError, KeyError) as error:
        return None, f"cannot parse the {what} {path}: {type(error).__name__} {error}"


def main():
    parser = ArgumentFailure(description="Compare the abstract and timing views of a metal-only block with its base.")
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--base-lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--eco-lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-ff", type=float, default=0.0,
                        help="largest change of a pin capacitance, in fF (default 0)")
    parser.add_argument("--period-ps", type=float, help="clock period that the minimum period must keep within")
    arguments = parser.parse_args()
    if arguments.tolerance_ps < 0 or arguments.tolerance_ff < 0:
        print("FAIL arguments: a tolerance cannot be negative")
        return 1

    failures = []
    lines = []

    base_lef, error = load(read_lef, arguments.base_lef, "base abstract")
    if error:
        failures.append(f"lef: {error}")
    eco_lef, error = load(read_lef, arguments.eco_lef, "ECO abstract")
    if error:
        failures.append(f"lef: {error}")
    if base_lef and eco_lef:
        summary, differences = compare_lef(base_lef, eco_lef)
        lines.append(summary)
        failures += differences

    try:
        base_files = corner_files(arguments.base_lib, "base")
        eco_files = corner_files(arguments.eco_lib, "eco")
    except ViewError as error:
        print(f"FAIL arguments: {error}")
        return 1
    if not base_files:
        failures.append("no corner was given")
    worst = {}
    for corner in list(base_files) + [corner for corner in eco_files if corner not in base_files]:
        if corner not in eco_files:
            failures.append(f"{corner}: no ECO Liberty for the corner")
            continue
        if corner not in base_files:
            failures.append(f"{corner}: no base Liberty for the corner")
            continue
        base, error = load(read_liberty, base_files[corner], f"base {corner} Liberty")
        if error:
            failures.append(f"{corner}: {error}")
        eco, error = load(read_liberty, eco_files[corner], f"ECO {corner} Liberty")
        if error:
            failures.append(f"{corner}: {error}")
        if base is None or eco is None:
            continue
        if base_lef and base["cell"] != base_lef["name"]:
            failures.append(f"{corner}: the base Liberty holds cell {base['cell']}, the abstract MACRO {base_lef['name']}")
        summary, differences, worst[corner] = compare_liberty(corner, base, eco, arguments.tolerance_ps,
                                                              arguments.tolerance_ff, arguments.period_ps)
        lines += summary
        failures += differences

    for line in lines:
        print(line)
    for line in failures[:LISTED]:
        print(f"  {line}")
    if len(failures) > LISTED:
        print(f"  and {len(failures) - LISTED} more differences")

    figures = ", ".join(f"{corner} {value:.2f} ps" for corner, value in worst.items() if value is not None)
    if failures:
        print(f"FAIL views of the metal-only block differ from the base or could not be compared: "
              f"{count(len(failures), 'finding')}, first: {failures[0]}")
        return 1
    print(f"PASS views of the metal-only block match the base: abstract identical, worst timing difference "
          f"{figures} (tolerance {arguments.tolerance_ps:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
