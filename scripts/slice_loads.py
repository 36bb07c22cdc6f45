import argparse
import fnmatch
import gzip
import re
import sys

GROUP_HEADER = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
LOAD_UNIT = re.compile(r'capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*"?(\w+)"?\s*\)')
FARADS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
SPEF_FARADS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class CheckError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# liberty: direction and largest capacitance of every pin, in fF
def read_liberty(path, cells):
    scale = None
    stack = []
    bus_direction = None
    pin = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if scale is None:
                match = LOAD_UNIT.search(line)
                if match:
                    unit = match.group(2).lower()
                    if unit not in FARADS:
                        raise CheckError(f"{path}: unknown load unit {match.group(2)}")
                    scale = float(match.group(1)) * FARADS[unit]
            header = GROUP_HEADER.match(line)
            if header:
                kind = header.group(1)
                name = header.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = cells[name] = {}
                elif kind == "bus" and depth == 3 and stack[1] == "cell":
                    bus_direction = None
                elif kind == "pin" and stack[1:-1] in (["cell"], ["cell", "bus"]):
                    pin = cell[name] = {"direction": bus_direction if depth == 4 else None, "capacitance": None}
                line = line[header.end():]
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1] in ("pin", "bus"):
                    key, value = attribute.groups()
                    if key == "direction":
                        if stack[-1] == "bus":
                            bus_direction = value
                        elif pin is not None:
                            pin["direction"] = value
                    elif key in ("capacitance", "rise_capacitance", "fall_capacitance") and stack[-1] == "pin" and pin:
                        if scale is None:
                            raise CheckError(f"{path}: pin capacitance ahead of capacitive_load_unit")
                        pin["capacitance"] = max(float(value) * scale, pin["capacitance"] or 0.0)
            closed = line.count("}") - line.count("{")
            if closed < 0:
                raise CheckError(f"{path}:{number}: unparsed group")
            for _ in range(closed):
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
    if stack:
        raise CheckError(f"{path}: file ends inside a {stack[-1]} group")
    if scale is None:
        raise CheckError(f"{path}: no capacitive_load_unit")


# verilog: the instances of the top module and their connections
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, module):
    with open_text(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise CheckError(f"{path}: unparsed text {leftover[0]}")
    tokens = TOKEN.findall(text)
    index = 0
    found = False
    instances = {}
    ports = {}
    aliases = []
    while index < len(tokens):
        if tokens[index] == "module":
            found = plain_name(tokens[index + 1]) == module
            index = tokens.index(";", index) + 1
            continue
        if tokens[index] == "endmodule":
            if found:
                return instances, ports, aliases
            index += 1
            continue
        if not found:
            index += 1
            continue
        end = tokens.index(";", index)
        statement = tokens[index:end]
        index = end + 1
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout"):
            direction = statement[0]
            names = [token for token in statement[1:] if token not in (",", "[", "]", ":") and not token.isdigit()]
            for name in names:
                ports[plain_name(name)] = direction
            if "[" in statement:
                low, high = sorted(int(statement[position]) for position in (2, 4))
                for name in names:
                    for bit in range(low, high + 1):
                        ports[f"{plain_name(name)}[{bit}]"] = direction
            continue
        if statement[0] == "assign":
            if "=" not in statement:
                raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
            split = statement.index("=")
            left = net_bits(statement[1:split], path, "assign", "")
            right = net_bits(statement[split + 1:], path, "assign", "")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}: {' '.join(statement[:8])}")
            aliases += [pair for pair in zip(left, right) if None not in pair]
            continue
        if statement[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        cell, name = statement[0], plain_name(statement[1])
        connections = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise CheckError(f"{path}: {name}: connections by order are not read")
            pin = plain_name(statement[position + 1])
            depth = 0
            start = position + 2
            for stop in range(start, len(statement)):
                depth += {"(": 1, ")": -1}.get(statement[stop], 0)
                if depth == 0:
                    break
            connections[pin] = net_bits(statement[start + 1:stop], path, name, pin)
            position = stop + 1
        instances[name] = (cell, connections)
    raise CheckError(f"{path}: no module {module}")


def net_bits(expression, path, instance, pin):
    if not expression:
        return []
    if expression[0] == "{":
        if expression[-1] != "}":
            raise CheckError(f"{path}: {instance}/{pin}: unparsed concatenation")
        expression = expression[1:-1]
    bits = []
    position = 0
    while position < len(expression):
        token = expression[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            position += 1
            continue
        name = plain_name(token)
        if expression[position + 1:position + 2] == ["["]:
            if expression[position + 3:position + 4] != ["]"]:
                raise CheckError(f"{path}: {instance}/{pin}: part selects are not read")
            name = f"{name}[{expression[position + 2]}]"
            position += 4
        else:
            position += 1
        bits.append(name)
    return bits


# spef: total capacitance and connections of every net, in fF
def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open_text(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                unit = fields[2].upper()
                if unit not in SPEF_FARADS:
                    raise CheckError(f"{path}: unknown capacitance unit {fields[2]}")
                scale = float(fields[1]) * SPEF_FARADS[unit] * 1e3
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = None
            elif keyword == "*D_NET":
                if scale is None:
                    raise CheckError(f"{path}: no *C_UNIT ahead of the nets")
                net = {"total": float(fields[2]) * scale, "sum": 0.0, "pins": set(), "ended": False}
                nets[spef_name(fields[1], names)] = net
                section = None
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword in ("*RES", "*INDUC"):
                section = None
            elif keyword == "*END":
                if net is None:
                    raise CheckError(f"{path}: *END outside a net")
                net["ended"] = True
                net = None
                section = None
            elif section == "names" and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "conn" and keyword in ("*I", "*P"):
                net["pins"].add(spef_pin(fields[1], names))
            elif section == "cap":
                try:
                    net["sum"] += float(fields[-1]) * scale
                except ValueError:
                    raise CheckError(f"{path}: unparsed capacitance line: {line.strip()}")
    if net is not None:
        raise CheckError(f"{path}: file ends inside a net")
    return nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_name(token, names):
    return unescape(names.get(token, token))


def spef_pin(token, names):
    if ":" in token:
        instance, pin = token.rsplit(":", 1)
        return (spef_name(instance, names), unescape(pin))
    return (None, spef_name(token, names))


# budgets and the set_load lines of the slice's constraints
def parse_budget(text):
    value, _, patterns = text.partition(":")
    try:
        load = float(value)
    except ValueError:
        raise CheckError(f"unparsed budget {text}")
    patterns = [pattern for pattern in patterns.split(",") if pattern]
    if not patterns:
        raise CheckError(f"budget {text} names no ports")
    return load, patterns


def sdc_loads(path):
    loads = []
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load\s+([0-9.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+))\s*\]", line)
        if not match:
            raise CheckError(f"{path}: unparsed set_load: {line}")
        loads.append((float(match.group(1)), sorted((match.group(2) or match.group(3)).split())))
    return loads


def check_sdc(path, budgets):
    failures = []
    loads = sdc_loads(path)
    expected = sorted((load, sorted(patterns)) for load, patterns in budgets)
    if sorted(loads) != expected:
        found = "; ".join(f"{load:g} on {' '.join(patterns)}" for load, patterns in sorted(loads)) or "no set_load"
        failures.append(f"FAIL sdc {path}: {found}, where the budgets are "
                        + "; ".join(f"{load:g} on {' '.join(patterns)}" for load, patterns in expected))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", default="policer_top")
    parser.add_argument("--slice", default="policer_slice")
    parser.add_argument("--slice-lib", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--budget", action="append", default=[], help="fF:pattern,pattern")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=0.01, help="fF between a net's total and its parts")
    options = parser.parse_args()

    try:
        return run(options)
    except CheckError as error:
        print(f"FAIL input: {error}")
        return 1


def run(options):
    failures = []
    budgets = [parse_budget(text) for text in options.budget]
    if not budgets:
        raise CheckError("no budgets given")
    if not options.sdc:
        raise CheckError("no slice constraints given to compare the budgets with")
    for path in options.sdc:
        failures += check_sdc(path, budgets)

    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
    slice_cells = {}
    read_liberty(options.slice_lib, slice_cells)
    if options.slice not in slice_cells:
        raise CheckError(f"{options.slice_lib}: no cell {options.slice}")
    cells[options.slice] = slice_cells[options.slice]
    slice_pins = cells[options.slice]

    instances, ports, aliases = read_netlist(options.netlist, options.top)
    nets = read_spef(options.spef)

    # nets joined by assign statements are one net, under any of their names
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for left, right in aliases:
        joined[root(left)] = root(right)
    names = {}
    for net in list(joined):
        names.setdefault(root(net), set()).update({net, root(net)})
    for port in ports:
        names.setdefault(root(port), {port}).add(port)

    # every pin on every net, with its direction
    members = {}
    for name, (cell, connections) in instances.items():
        if cell not in cells:
            raise CheckError(f"{options.netlist}: {name} is a {cell}, which no Liberty holds")
        for pin, bits in connections.items():
            for offset, net in enumerate(bits):
                if net is None:
                    continue
                bit = bit_name(cells[cell], pin, offset, len(bits))
                if bit is None:
                    raise CheckError(f"{options.netlist}: {name}/{pin}: no such pin on {cell}")
                members.setdefault(root(net), []).append((name, bit, cell))

    slices = sorted((name for name, (cell, _) in instances.items() if cell == options.slice), key=natural)
    if not slices:
        raise CheckError(f"{options.netlist}: no instance of {options.slice}")
    outputs = sorted((pin for pin, data in slice_pins.items() if data["direction"] == "output"), key=natural)
    groups = [{"load": load, "patterns": patterns, "nets": [], "open": 0} for load, patterns in budgets]
    for pin in outputs:
        matched = [group for group in groups if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["patterns"])]
        if len(matched) != 1:
            failures.append(f"FAIL group: output {pin} falls in {len(matched)} budget groups")

    driven = {}
    for name, (cell, connections) in instances.items():
        if cell != options.slice:
            continue
        for pin, bits in connections.items():
            for offset, net in enumerate(bits):
                bit = bit_name(slice_pins, pin, offset, len(bits))
                if net is not None and bit in outputs:
                    driven[(name, bit)] = root(net)

    for name in slices:
        for pin in outputs:
            matched = [group for group in groups if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["patterns"])]
            if len(matched) != 1:
                continue
            group = matched[0]
            net = driven.get((name, pin))
            if net is None:
                group["open"] += 1
                continue
            loads = [member for member in members[net] if (member[0], member[1]) != (name, pin)]
            drivers = [member for member in loads if cells[member[2]][member[1]]["direction"] != "input"]
            if drivers:
                failures.append(f"FAIL driver: {name}/{pin} shares net {net} with {drivers[0][0]}/{drivers[0][1]}")
                continue
            aliases_of_net = names.get(net, {net})
            reached = sorted(aliases_of_net & set(ports))
            if reached:
                failures.append(f"FAIL port: {name}/{pin} drives the port {reached[0]} of {options.top}, "
                                "whose load is not known here")
                continue
            if not loads:
                group["open"] += 1
                continue
            found = [nets[alias] for alias in sorted(aliases_of_net) if alias in nets]
            spef = found[0] if len(found) == 1 else None
            if spef is None:
                failures.append(f"FAIL spef: net {net} of {name}/{pin} is not in {options.spef}")
                continue
            if not spef["ended"] or abs(spef["total"] - spef["sum"]) > options.tolerance:
                failures.append(f"FAIL spef: net {net} totals {spef['total']:.3f} fF but its capacitances add up to "
                                f"{spef['sum']:.3f} fF")
                continue
            netlist_pins = {(member[0], member[1]) for member in members[net]}
            if spef["pins"] != netlist_pins:
                extra = sorted(spef["pins"] ^ netlist_pins, key=str)[0]
                failures.append(f"FAIL spef: net {net} of {name}/{pin} connects other pins than the netlist's "
                                f"({extra[0]}/{extra[1]})")
                continue
            pins = 0.0
            for instance, bit, cell in loads:
                capacitance = cells[cell][bit]["capacitance"]
                if capacitance is None:
                    raise CheckError(f"no capacitance for pin {bit} of {cell}")
                pins += capacitance
            group["nets"].append({"slice": name, "pin": pin, "net": net, "wire": spef["total"], "pins": pins,
                                  "total": spef["total"] + pins, "loads": len(loads)})

    for group in groups:
        label = " ".join(group["patterns"])
        if not group["nets"]:
            failures.append(f"FAIL group {label}: no loaded net")
            continue
        worst = max(group["nets"], key=lambda entry: entry["total"])
        print(f"largest {label}: {worst['slice']}/{worst['pin']} (net {worst['net']}) {worst['total']:.1f} fF, "
              f"wire {worst['wire']:.1f} fF and {worst['loads']} pins {worst['pins']:.1f} fF, budget {group['load']:g} fF, "
              f"{len(group['nets'])} nets, {group['open']} unloaded")
        for entry in sorted(group["nets"], key=lambda entry: -entry["total"]):
            if entry["total"] > group["load"]:
                failures.append(f"FAIL load: {entry['slice']}/{entry['pin']} (net {entry['net']}) {entry['total']:.1f} fF "
                                f"over {group['load']:g} fF, wire {entry['wire']:.1f} fF and {entry['loads']} pins "
                                f"{entry['pins']:.1f} fF")

    for line in failures:
        print(line)
    if failures:
        print(f"slice output loads: {len(failures)} failures")
        return 1
    print(f"slice output loads: every output of {len(slices)} slices within its budget")
    return 0


# a concatenation lists the bits of a bus from its highest index down
def bit_name(pins, pin, offset, width):
    if width == 1 and pin in pins:
        return pin
    name = f"{pin}[{width - 1 - offset}]"
    return name if name in pins else None


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    sys.exit(main())
