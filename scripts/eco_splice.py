#!/usr/bin/env python3
"""Write the odb commands that splice a gate-level patch into the routed top."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")


class PatchError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def statements(words):
    statement = []
    for word in words:
        if word in ("endmodule",) and not statement:
            yield [word]
            continue
        statement.append(word)
        if word == ";":
            yield statement
            statement = []
    if statement:
        raise PatchError(f"unterminated statement: {' '.join(statement[:8])}")


def bits(msb, lsb, name):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def declaration(words):
    """Names and bit names of an input, output or wire list."""
    words = [word for word in words if word not in ("wire", "reg", "logic", "signed")]
    declared = []
    width = None
    position = 0
    while position < len(words):
        if words[position] == "[":
            try:
                msb, lsb = int(words[position + 1]), int(words[position + 3])
            except (ValueError, IndexError):
                raise PatchError(f"range not understood: {' '.join(words)}")
            width = (msb, lsb)
            position += 5
        elif words[position] == ",":
            position += 1
        else:
            name = words[position]
            declared.append((name, bits(*width, name) if width else [name]))
            position += 1
    return declared


def connection(words, where):
    """One net or bit, or None where a pin is left open."""
    if not words:
        return None
    if len(words) == 1 and re.match(r"^[^\d'{]", words[0]):
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return f"{words[0]}[{words[2]}]"
    raise PatchError(f"{where}: only nets and single bits can be connected, not {' '.join(words)}")


def instance(statement, lenient=False):
    cell, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-2] != ")":
        raise PatchError(f"instance not understood: {' '.join(statement[:8])}")
    pins = {}
    body = statement[3:-2]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise PatchError(f"{name}: pins must be connected by name")
        pin = body[position + 1]
        depth, end = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        inner = body[position + 3:end - 1]
        if lenient:
            pins[pin] = " ".join(inner) or None
        else:
            pins[pin] = connection(inner, f"{name}/{pin}")
        position = end
    return cell, name, pins


def read_patch(path):
    module = None
    ports = {}
    wires = set()
    cells = []
    aliases = []
    ansi_direction = None
    for statement in statements(tokens(open(path).read())):
        keyword = statement[0]
        if keyword == "module":
            if module:
                raise PatchError("the patch must hold one module")
            module = statement[1]
            inside = statement[3:statement.index(")")] if "(" in statement else []
            group = []
            for word in inside + [","]:
                if word == ",":
                    if group and group[0] in ("input", "output"):
                        ansi_direction = group[0]
                        group = group[1:]
                    if ansi_direction and group:
                        for name, names in declaration(group):
                            ports[name] = (ansi_direction, names)
                    group = []
                else:
                    group.append(word)
        elif keyword in ("input", "output"):
            for name, names in declaration(statement[1:-1]):
                ports[name] = (keyword, names)
        elif keyword == "inout":
            raise PatchError("the patch may not have inout ports")
        elif keyword in ("wire", "reg", "logic"):
            for name, names in declaration(statement[1:-1]):
                wires.update(names)
        elif keyword == "assign":
            equal = statement.index("=")
            aliases.append((connection(statement[1:equal], "assign"),
                            connection(statement[equal + 1:-1], "assign")))
        elif keyword == "endmodule":
            pass
        elif keyword in ("parameter", "localparam", "always", "initial", "generate", "supply0", "supply1"):
            raise PatchError(f"{keyword} is not allowed in a gate-level patch")
        elif len(statement) > 3 and statement[2] == "(":
            cells.append(instance(statement))
        else:
            raise PatchError(f"statement not understood: {' '.join(statement[:8])}")
    if not module:
        raise PatchError(f"{path} holds no module")
    return ports, wires, cells, aliases


def read_map(path, port_bits):
    """Map lines as (port, role, instance, pin); an out port may drive several pins."""
    lines = []
    mapped = set()
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise PatchError(f"{path}:{number}: want PORT, ROLE, INSTANCE and PIN, tab-separated")
        port, role, inst, pin = (field.strip() for field in fields)
        if role not in ("in", "out"):
            raise PatchError(f"{path}:{number}: role {role} is neither in nor out")
        if port in mapped and role == "in":
            raise PatchError(f"{path}:{number}: in port {port} is mapped twice")
        if port not in port_bits:
            raise PatchError(f"{path}:{number}: the patch has no port {port}")
        direction = port_bits[port]
        if (direction, role) not in (("input", "in"), ("output", "out")):
            raise PatchError(f"{path}:{number}: {direction} {port} cannot have role {role}")
        lines.append((port, role, re.sub(r"\\([\[\]])", r"\1", inst), pin))
        mapped.add(port)
    missing = sorted(set(port_bits) - mapped)
    if missing:
        raise PatchError(f"ports without a map line: {', '.join(missing[:20])}"
                         + (f" and {len(missing) - 20} more" if len(missing) > 20 else ""))
    return lines


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                masters[macro][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                masters[macro][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                masters[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


def read_liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", handle.read(), flags=re.M))
    return cells


def read_design(path):
    """Cell and pin connections of every instance of the routed netlist."""
    design = {}
    for statement in statements(tokens(open(path).read())):
        if len(statement) > 3 and statement[2] == "(" and statement[0] not in ("module", "assign"):
            cell, name, pins = instance(statement, lenient=True)
            design[name] = (cell, pins)
    return design


def tcl(text):
    if re.search(r"[{}\\]", text) or not text:
        return '"' + re.sub(r"([\[\]$\\\"{}; ])", r"\\\1", text) + '"'
    return "{" + text + "}"


def odb_name(prefix, name, taken):
    new = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    if new in taken:
        raise PatchError(f"{name} and {taken[new]} both become {new}")
    taken[new] = name
    return new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("map")
    parser.add_argument("--design", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, wires, cells, aliases = read_patch(args.patch)
    port_bits = {bit: direction for direction, names in ports.values() for bit in names}
    mapping = read_map(args.map, port_bits)
    masters = read_lefs(args.lef)
    liberty = read_liberty_cells(args.liberty)
    design = read_design(args.design)
    errors = []

    # patch nets, joined where an assign names two of them
    declared = set(port_bits) | wires
    parent = {net: net for net in declared}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        for net in (left, right):
            if net not in declared:
                raise PatchError(f"assign names the undeclared net {net}")
        parent[root(left)] = root(right)

    drivers = {}
    loads = {}
    for cell, name, pins in cells:
        if cell not in masters:
            errors.append(f"{name}: cell {cell} is in no LEF")
            continue
        if cell not in liberty:
            errors.append(f"{name}: cell {cell} is in no Liberty")
        for pin, (direction, use) in masters[cell].items():
            if use in ("POWER", "GROUND"):
                if pins.get(pin):
                    errors.append(f"{name}/{pin}: supply pins are connected by the flow")
                continue
            net = pins.get(pin)
            if net is None:
                if direction == "INPUT":
                    errors.append(f"{name}/{pin}: input left open")
                continue
            if net not in declared:
                errors.append(f"{name}/{pin}: net {net} is not declared")
                continue
            side = drivers if direction == "OUTPUT" else loads
            side.setdefault(root(net), []).append((name, pin))
        for pin in pins:
            if pin not in masters[cell]:
                errors.append(f"{name}: cell {cell} has no pin {pin}")

    in_pins = {}
    for port, role, inst, pin in mapping:
        if role == "in":
            drivers.setdefault(root(port), []).append((None, port))
            in_pins[port] = (inst, pin)
        else:
            loads.setdefault(root(port), []).append((None, port))
        if inst not in design:
            errors.append(f"{port}: the routed design has no instance {inst}")
            continue
        cell, pins = design[inst]
        if pin not in masters.get(cell, {}):
            errors.append(f"{port}: {inst} ({cell}) has no pin {pin}")
        elif role == "in" and not pins.get(pin):
            errors.append(f"{port}: {inst}/{pin} is on no net")
        elif role == "out" and masters[cell][pin][0] != "INPUT":
            errors.append(f"{port}: {inst}/{pin} is not an input and cannot be driven")

    seen_outputs = {}
    for port, role, inst, pin in mapping:
        if role == "out":
            if (inst, pin) in seen_outputs:
                errors.append(f"{port} and {seen_outputs[(inst, pin)]} both drive {inst}/{pin}")
            seen_outputs[(inst, pin)] = port

    for net in sorted(set(drivers) | set(loads)):
        if len(drivers.get(net, [])) > 1:
            errors.append(f"net {net} has {len(drivers[net])} drivers")
        elif net not in drivers:
            errors.append(f"net {net} has loads and no driver")
    if errors:
        raise PatchError("\n".join(errors))

    # every class of nets becomes one net: the existing one of an in port or a new one
    taken = {}
    new_names = {name: odb_name(args.prefix, name, taken) for _, name, _ in cells}
    net_ids = {}
    created = 0
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_cells {}", "set eco_nets {}",
             "set eco_touched [dict create]", "set eco_moved {}", "", PROCS, "# map references"]
    map_list = [f"  {{{tcl(port)} {role} {tcl(inst)} {tcl(pin)}}}" for port, role, inst, pin in mapping]
    lines += ["eco_check_map {", *map_list, "}", "", "# nets of the in ports"]
    for net in sorted(drivers):
        driver, port = drivers[net][0]
        if driver is None:
            net_ids[net] = len(net_ids)
            inst, pin = in_pins[port]
            lines.append(f"set net{net_ids[net]} [eco_net_of {tcl(inst)} {tcl(pin)}]")
    lines += ["", "# new nets"]
    for net in sorted(drivers):
        if net not in net_ids:
            net_ids[net] = len(net_ids)
            lines.append(f"set net{net_ids[net]} [eco_new_net {odb_name(args.prefix, net, taken)}]")
            created += 1
    lines += ["", "# new cells"]
    for cell in sorted({cell for cell, _, _ in cells}):
        lines.append(f"set master({cell}) [eco_master {cell}]")
    for cell, name, pins in cells:
        lines.append(f"set inst [eco_new_inst $master({cell}) {new_names[name]}]")
        for pin, net in pins.items():
            if net is not None and root(net) in net_ids:
                lines.append(f"eco_connect [$inst findITerm {pin}] $net{net_ids[root(net)]}")
    lines += ["", "# pins driven by the patch"]
    for port, role, inst, pin in mapping:
        if role == "out":
            lines.append(f"eco_move {tcl(inst)} {tcl(pin)} $net{net_ids[root(port)]}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    unused = sorted(net for net in drivers if net not in loads)
    for net in unused:
        print(f"warning: net {net} drives nothing", file=sys.stderr)
    outputs = sum(1 for _, role, _, _ in mapping if role == "out")
    print(f"{len(cells)} cells, {created} new nets, {len(in_pins)} in ports, {outputs} pins driven")


PROCS = r"""# Instances are looked up as the timer names them and as the database keeps
# them, with the brackets escaped.
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_check_map {lines} {
  set missing {}
  foreach line $lines {
    lassign $line port role name pin
    set inst [eco_inst $name]
    if {$inst eq "NULL"} {
      lappend missing "$port: no instance $name"
    } elseif {[$inst findITerm $pin] eq "NULL"} {
      lappend missing "$port: no pin $name/$pin"
    } elseif {$role eq "in" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend missing "$port: $name/$pin is on no net"
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 990 "the database lacks what the map names:\n[join $missing \n]"
  }
}

proc eco_net_of {name pin} {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  dict set ::eco_touched [$net getName] $net
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 991 "the libraries have no cell $name"
  }
  return $master
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "net $name is in the database already"
  }
  lappend ::eco_nets $net
  return $net
}

proc eco_new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 993 "instance $name is in the database already"
  }
  lappend ::eco_cells $inst
  return $inst
}

proc eco_connect {iterm net} {
  $iterm connect $net
}

# the pin leaves its present net for the patch's
proc eco_move {name pin net} {
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] $net
  lappend ::eco_moved $iterm
}
"""


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError) as error:
        sys.exit(f"eco_splice: {error}")
