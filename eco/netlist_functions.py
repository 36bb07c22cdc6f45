"""Gate-level netlist of the frozen top, simulated on random flop states.

Every flop output, port and block output gets a random word of PATTERNS bits,
and every net the word that its gates give, so that a net can be found by the
function it carries.
"""

import gzip
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_functions(paths):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk).group(1)
            pins = {}
            for part in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", part).group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", part)
                if function and re.search(r"\bdirection\s*:\s*output", part):
                    pins[pin] = to_python(function.group(1))
            if pins:
                functions[name] = pins
    return functions


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression).strip()


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            fail(f"{path}: no module")
        self.inputs = set()
        self.outputs = set()
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            direction, high, low, name = match.groups()
            ports = self.inputs if direction == "input" else self.outputs
            if high is None:
                ports.add(name)
            else:
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        self.bodies = {}
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for match in instance.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.bodies[name] = body
            pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(body)}
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.driver[match.group(1).lstrip("\\")] = ("assign", match.group(2).lstrip("\\"))

    def block_inputs(self, name):
        """Nets on the pins of a block that something else drives, buses included."""
        body = re.sub(r"\.\w+\s*\(", " ", self.bodies[name])
        nets = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", body)
        return sorted({net.lstrip("\\") for net in nets if net.lstrip("\\") in self.driver})

    def block_pins(self, functions):
        """Net of every pin bit of the blocks, keyed by instance, pin and bit."""
        pins = {}
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", re.S)
        for name, (cell, _) in self.instances.items():
            if cell in functions or self.is_flop(cell):
                continue
            for pin, nets in connection.findall(self.bodies[name]):
                nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",")]
                for position, net in enumerate(nets):
                    pins[(name, pin, len(nets) - 1 - position)] = net
        return pins

    def splice(self, patch, rows):
        """Insert a patch netlist, its ports connected as the map rows say."""
        port_net = {}
        for port, role, instance, pin in rows:
            if instance not in self.instances or pin not in self.instances[instance][1]:
                fail(f"map names {instance}/{pin}, which the netlist lacks")
            if role == "in":
                port_net[port] = self.instances[instance][1][pin]
        for port, role, instance, pin in rows:
            if role == "out":
                port_net[port] = f"eco.{port}"
                self.instances[instance][1][pin] = port_net[port]
        for name, (cell, pins) in patch.instances.items():
            renamed = {}
            for pin, net in pins.items():
                if net in port_net:
                    renamed[pin] = port_net[net]
                elif net in patch.inputs or net in patch.outputs:
                    fail(f"patch port bit {net} has no map line")
                else:
                    renamed[pin] = f"eco.{net}"
            self.instances[f"eco.{name}"] = (cell, renamed)
            self.bodies[f"eco.{name}"] = ""
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_flop(self, cell):
        return cell.startswith(("SDFH", "DFFH", "DHL", "DLL", "ICG"))

    def simulate(self, functions, seed=1, forced=None, pin_forced=None):
        """Words of every net; forced maps nets to fixed words, and pin_forced
        (instance, pin) inputs to words that only that pin sees."""
        rng = random.Random(seed)
        value = {}
        forced = forced or {}
        pin_forced = pin_forced or {}
        order = sorted(self.instances)
        for name in order:
            cell, pins = self.instances[name]
            if self.is_flop(cell) or cell not in functions:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS or (cell not in functions and not self.is_flop(cell) and net not in self.driver):
                        value[net] = rng.getrandbits(PATTERNS)
        for net in sorted(self.inputs):
            value[net] = rng.getrandbits(PATTERNS)

        # nets that only a block drives, through a bus of its pins
        for net in sorted(self.loads):
            if net not in self.driver and net not in value:
                value[net] = rng.getrandbits(PATTERNS)
        value.update(forced)
        pending = [name for name in order
                   if self.instances[name][0] in functions and not self.is_flop(self.instances[name][0])]
        compiled = {}
        while pending:
            left = []
            for name in pending:
                cell, pins = self.instances[name]
                inputs = {pin: pin_forced.get((name, pin), value.get(net))
                          for pin, net in pins.items() if pin not in OUTPUT_PINS}
                if any(word is None for word in inputs.values()):
                    left.append(name)
                    continue
                for pin, expression in functions[cell].items():
                    net = pins.get(pin)
                    if net is None or net in forced:
                        continue
                    code = compiled.setdefault(expression, compile(expression, cell, "eval"))
                    value[net] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
            if len(left) == len(pending):
                fail(f"{len(left)} gates never get their inputs, the first {left[0]}")
            pending = left
        for net, (source, pin) in self.driver.items():
            if source == "assign" and pin in value:
                value[net] = value[pin]
        return value
