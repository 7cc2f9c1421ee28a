import argparse
import collections
import re
import sys
import traceback
from pathlib import Path

import gate_sim

CHECK = "scan_port_check"

# CELL KINDS
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Repair also places clock inverters (CKINVDC, function !A in the kit's
# Liberty) on the scan_in wires and the scan_en tree of the top, so they
# count as inverters.
BUFFER = re.compile(r"^(BUF|HB)")
SPARE = re.compile(r"^spare_\d+_")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
KIT_OUTPUTS = {"CON", "GCLK", "H", "L", "Q", "QN", "SN", "Y"}
KIT_INPUTS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "CI", "CLK", "D", "E", "ENA",
              "RESETN", "SE", "SETN", "SI"}
BUFFER_PINS = {"A", "Y"}
SCAN_FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
SCAN_FLOP_OUTPUTS = {"Q", "QN"}
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)")
FAILURES_PRINTED = 20


class Unusable(Exception):
    pass


class Constant(str):
    pass


End = collections.namedtuple("End", "kind instance pin cell")


# NETLIST READING
# The tokens keep the backslash of an escaped name, so that an escaped
# "name[3]" is never taken for bit 3 of a bus.
def tokenize(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    words = []
    position = 0
    while position < len(text):
        match = gate_sim.TOKEN.match(text, position)
        if not match:
            raise Unusable(f"{path}: unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            words.append(match.group())
    return words


def plain(word):
    if word.startswith("\\"):
        return word[1:], True
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word):
        raise Unusable(f"{word!r} where a name was expected")
    return word, False


def constant_bits(word):
    match = CONSTANT.fullmatch(word)
    if not match:
        raise Unusable(f"constant {word} without a size")
    size, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise Unusable(f"decimal constant {word} with unknown digits")
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * width
            else:
                bits += bin(int(digit, 16))[2:].zfill(width)
    bits = bits[-size:].rjust(size, "0")
    return [Constant(f"1'b{bit}") for bit in bits]


class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.nets = {}             # key -> "scalar" or "bit"
        self.buses = {}            # name -> keys, first written bit first
        self.ports = {}            # key -> direction
        self.port_base = {}        # key -> port name
        self.port_ranges = {}      # port name -> (msb, lsb)
        self.header = []
        self.instances = {}        # name -> (cell, {pin: [bits]})
        self.assigns = []          # (target key, source bit)
        self.closed = False

    def declare(self, word, msb, lsb, direction=None):
        name, _ = plain(word)
        if direction is None and name in self.port_ranges:
            if self.port_ranges[name] != (msb, lsb):
                raise Unusable(f"{self.name}: wire {name} differs in range from its port")
            return
        if name in self.nets or name in self.buses:
            raise Unusable(f"{self.name}: {name} is declared twice")
        if msb is None:
            keys = [name]
            self.nets[name] = "scalar"
        else:
            step = -1 if msb >= lsb else 1
            keys = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            for key in keys:
                if key in self.nets:
                    raise Unusable(f"{self.name}: escaped name {key} is also a bit of bus {name}")
                self.nets[key] = "bit"
            self.buses[name] = keys
        if direction:
            self.port_ranges[name] = (msb, lsb)
            for key in keys:
                self.ports[key] = direction
                self.port_base[key] = name

    def bit(self, name, index):
        key = f"{name}[{index}]"
        if name not in self.buses:
            raise Unusable(f"{self.name}: unknown net {key}")
        if key not in self.nets:
            raise Unusable(f"{self.name}: {key} is outside the range of {name}")
        return key

    def whole(self, name):
        if self.nets.get(name) == "scalar":
            return [name]
        if name in self.buses:
            return list(self.buses[name])
        raise Unusable(f"{self.name}: unknown net {name}")

    def port_keys(self, name):
        if name not in self.port_ranges:
            return None
        return self.buses[name] if name in self.buses else [name]


def declaration(words, where):
    rest = list(words[1:])
    while rest and rest[0] in ("wire", "logic", "reg", "signed"):
        rest.pop(0)
    msb = lsb = None
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]" or not rest[1].isdigit() or not rest[3].isdigit():
            raise Unusable(f"{where}: unread range in {' '.join(words[:8])}")
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    names = rest[0::2]
    if not names or any(separator != "," for separator in rest[1::2]):
        raise Unusable(f"{where}: unread declaration {' '.join(words[:8])}")
    return names, msb, lsb


def expression_bits(level, words):
    """Bits of one connection or assign side, first written bit first."""
    if not words:
        return []
    position = 0

    def item():
        nonlocal position
        if position >= len(words):
            raise Unusable(f"{level.name}: connection {' '.join(words)} ends early")
        word = words[position]
        position += 1
        if word == "{":
            found = []
            while True:
                found += item()
                if position < len(words) and words[position] == ",":
                    position += 1
                elif position < len(words) and words[position] == "}":
                    position += 1
                    return found
                else:
                    raise Unusable(f"{level.name}: unread concatenation {' '.join(words[:12])}")
        if word[0].isdigit() or word.startswith("'"):
            return constant_bits(word)
        name, _ = plain(word)
        if position < len(words) and words[position] == "[":
            rest = words[position:position + 5]
            if len(rest) >= 3 and rest[1].isdigit() and rest[2] == "]":
                position += 3
                return [level.bit(name, int(rest[1]))]
            if len(rest) == 5 and rest[1].isdigit() and rest[2] == ":" and rest[3].isdigit() and rest[4] == "]":
                position += 5
                high, low = int(rest[1]), int(rest[3])
                step = -1 if high >= low else 1
                return [level.bit(name, index) for index in range(high, low + step, step)]
            raise Unusable(f"{level.name}: unread select {' '.join(words[:8])}")
        return level.whole(name)

    found = item()
    if position != len(words):
        raise Unusable(f"{level.name}: unread connection {' '.join(words[:12])}")
    return found


def instance_pins(level, words, where):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] != "." or position + 2 >= len(words) or words[position + 2] != "(":
            raise Unusable(f"{where}: connection by position or unread pin list")
        pin, _ = plain(words[position + 1])
        start = position + 3
        position = start
        depth = 1
        while depth:
            if position >= len(words):
                raise Unusable(f"{where}: pin {pin} is not closed")
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            position += 1
        if pin in pins:
            raise Unusable(f"{where}: pin {pin} is connected twice")
        pins[pin] = expression_bits(level, words[start:position - 1])
        if position < len(words):
            if words[position] != ",":
                raise Unusable(f"{where}: unread text after pin {pin}")
            position += 1
    return pins


def header_ports(level, words):
    direction = None
    msb = lsb = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout"):
            direction = word
            msb = lsb = None
        elif word == "[" and direction:
            if position + 4 >= len(words) or words[position + 2] != ":" or words[position + 4] != "]":
                raise Unusable(f"{level.name}: unread range in the module header")
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            position += 4
        elif word not in ("(", ")", ",", "wire", "logic", "reg", "signed"):
            if direction:
                level.declare(word, msb, lsb, direction)
            level.header.append(plain(word)[0])
        position += 1


def read_level(path, top):
    if not Path(path).is_file():
        raise Unusable(f"netlist {path} of {top} not found")
    level = None
    inside = False
    for statement in gate_sim.statements(tokenize(Path(path).read_text(), path)):
        head = statement[0] if statement else ""
        if head == "module":
            inside = len(statement) > 1 and statement[1] == top
            if inside:
                if level is not None:
                    raise Unusable(f"module {top} is defined twice in {path}")
                level = Level(top, path)
                header_ports(level, statement[2:])
            continue
        if head == "endmodule":
            if inside:
                level.closed = True
            inside = False
            continue
        if not inside:
            continue
        where = f"{top} ({path})"
        if head in ("input", "output", "inout"):
            names, msb, lsb = declaration(statement, where)
            for name in names:
                level.declare(name, msb, lsb, head)
        elif head == "wire":
            names, msb, lsb = declaration(statement, where)
            for name in names:
                level.declare(name, msb, lsb)
        elif head == "assign":
            if statement.count("=") != 1:
                raise Unusable(f"{where}: unread assign {' '.join(statement[:12])}")
            split = statement.index("=")
            targets = expression_bits(level, statement[1:split])
            sources = expression_bits(level, statement[split + 1:])
            if len(targets) != len(sources) or any(isinstance(bit, Constant) for bit in targets):
                raise Unusable(f"{where}: unread assign {' '.join(statement[:12])}")
            level.assigns += list(zip(targets, sources))
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            cell, _ = plain(head)
            name, _ = plain(statement[1])
            if name in level.instances:
                raise Unusable(f"{where}: instance {name} appears twice")
            level.instances[name] = (cell, instance_pins(level, statement[3:-1], f"{where} {name}"))
        else:
            raise Unusable(f"{where}: unread statement {' '.join(statement[:8])}")
    if level is None:
        raise Unusable(f"no module {top} in {path}")
    if not level.closed:
        raise Unusable(f"module {top} in {path} has no endmodule")
    undeclared = [name for name in level.header if name not in level.port_ranges]
    if undeclared:
        raise Unusable(f"{top}: header ports without a direction: {', '.join(undeclared[:5])}")
    return level


# CONNECTIVITY
# Drivers are input ports, kit cell outputs, partition outputs and assigns.
# A macro pin has no known direction here, so it is taken as a load, which
# fails any scan_in path that meets it. A scan_out path that ends on a net
# with no driver names the macro pin on that net, if there is one.
class Graph:
    def __init__(self, level, blocks):
        self.level = level
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.scan_flops = []
        self.spares = 0
        self.block_instances = []
        for key, direction in level.ports.items():
            if direction in ("input", "inout"):
                self.drivers[key].append(End("port", None, key, None))
            if direction in ("output", "inout"):
                self.loads[key].append(End("port", None, key, None))
        for name, (cell, pins) in level.instances.items():
            if KIT_CELL.search(cell):
                self.add_kit_cell(name, cell, pins)
            elif cell in blocks:
                self.add_block(name, cell, pins, blocks[cell])
            else:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        label = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                        self.add(self.loads, bit, End("macro", name, label, cell))
        for target, source in level.assigns:
            self.drivers[target].append(End("assign", None, source, None))
            self.add(self.loads, source, End("assign", None, target, None))
        for net, ends in self.drivers.items():
            if len(ends) > 1:
                raise Unusable(f"{level.name}: net {net} has {len(ends)} drivers: "
                               + ", ".join(describe(end, level) for end in ends[:4]))

    @staticmethod
    def add(table, bit, end):
        if not isinstance(bit, Constant):
            table[bit].append(end)

    def add_kit_cell(self, name, cell, pins):
        where = f"{self.level.name}: {name} ({cell})"

        # An unused spare cell has every output open and stands outside the
        # scan network. Once a change wires one in, it is read like any other.
        if SPARE.match(name) and not any(pins.get(pin) for pin in KIT_OUTPUTS):
            self.spares += 1
            return
        for pin, bits in pins.items():
            if pin not in KIT_INPUTS and pin not in KIT_OUTPUTS:
                raise Unusable(f"{where} has a pin {pin} of no known direction")
            if len(bits) > 1:
                raise Unusable(f"{where} has {len(bits)} bits on pin {pin}")
            if bits and pin in KIT_OUTPUTS and isinstance(bits[0], Constant):
                raise Unusable(f"{where} drives the constant {bits[0]}")
        required = None
        if BUFFER.match(cell) or INVERTER.match(cell):
            required = BUFFER_PINS
        elif SCAN_FLOP.match(cell):
            required = SCAN_FLOP_PINS
            self.scan_flops.append(name)
        elif "SI" in pins:
            raise Unusable(f"{where} is a scan cell of a kind that the check does not read")
        if required and (set(pins) != required or not all(pins[pin] for pin in required)):
            raise Unusable(f"{where} does not connect exactly the pins {', '.join(sorted(required))}")
        for pin, bits in pins.items():
            if bits:
                self.add(self.drivers if pin in KIT_OUTPUTS else self.loads, bits[0], End("kit", name, pin, cell))

    def add_block(self, name, cell, pins, block):
        where = f"{self.level.name}: {name} ({cell})"
        missing = [port for port in block.port_ranges if port not in pins]
        if missing:
            raise Unusable(f"{where} lacks the pins {', '.join(missing[:5])}")
        for pin, bits in pins.items():
            keys = block.port_keys(pin)
            if keys is None:
                raise Unusable(f"{where} has a pin {pin} that {cell} does not declare")
            if bits and len(bits) != len(keys):
                raise Unusable(f"{where} connects {len(bits)} bits to {pin}, which has {len(keys)}")
            for key, bit in zip(keys, bits):
                direction = block.ports[key]
                if direction in ("output", "inout"):
                    self.add(self.drivers, bit, End("block", name, key, cell))
                if direction in ("input", "inout"):
                    self.add(self.loads, bit, End("block", name, key, cell))
        self.block_instances.append(name)

    def output(self, instance):
        return self.level.instances[instance][1]["Y"][0]

    def source(self, net):
        """What a net leads back to through buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                return f"net {net} has no driver"
            end = drivers[0]
            if end.kind == "assign" and not isinstance(end.pin, Constant):
                net = end.pin
            elif end.kind == "kit" and (BUFFER.match(end.cell) or INVERTER.match(end.cell)):
                net = self.level.instances[end.instance][1]["A"][0]
                if isinstance(net, Constant):
                    return f"it leads back to {net}"
            else:
                return f"it leads back to {describe(end, self.level)}"
        return f"net {net} lies on a loop of buffers"


def describe(end, level):
    if end.kind == "port":
        return f"{level.ports[end.pin]} port {end.pin}"
    if end.kind == "assign":
        return f"an assign of {end.pin}"
    if end.kind == "kit" and SCAN_FLOP.match(end.cell):
        return f"{end.pin} of scan flop {end.instance}"
    if end.kind == "kit":
        return f"{end.pin} of {end.instance} ({end.cell})"
    if end.kind == "block":
        return f"pin {end.pin} of {end.instance} ({end.cell})"
    return f"pin {end.pin} of macro {end.instance} ({end.cell})"


def glob(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def scan_inputs(level, pattern):
    keys = [key for key in level.ports if pattern.match(key) or pattern.match(level.port_base[key])]
    if not keys:
        raise Unusable(f"{level.name}: no port matches the scan_in pattern")
    outputs = [key for key in keys if level.ports[key] != "input"]
    if outputs:
        raise Unusable(f"{level.name}: scan_in pattern matches {level.ports[outputs[0]]} port {outputs[0]}")
    return keys


def scan_outputs(level, pattern):
    keys = [key for key in level.ports if pattern.match(key) or pattern.match(level.port_base[key])]
    if not keys:
        raise Unusable(f"{level.name}: no port matches the scan_out pattern")
    inputs = [key for key in keys if level.ports[key] != "output"]
    if inputs:
        raise Unusable(f"{level.name}: scan_out pattern matches {level.ports[inputs[0]]} port {inputs[0]}")
    return keys


def scan_enable(level, name):
    if level.ports.get(name) != "input" or level.nets.get(name) != "scalar":
        raise Unusable(f"{level.name}: no scalar input port {name}")
    return name


# SCAN INPUTS
# Every load beyond buffers and inverters must be an SI pin, or a partition
# pin that is one of the partition's own scan inputs.
def follow_scan_inputs(graph, ports, block_inputs, failures):
    level = graph.level
    counts = collections.Counter()
    block_pins = set()
    idle = []
    for port in ports:
        queue = [port]
        seen = set()
        reached = 0
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for end in graph.loads[net]:
                if end.kind == "kit" and (BUFFER.match(end.cell) or INVERTER.match(end.cell)) and end.pin == "A":
                    counts["inverters" if INVERTER.match(end.cell) else "buffers"] += 1
                    queue.append(graph.output(end.instance))
                elif end.kind == "assign":
                    queue.append(end.pin)
                elif end.kind == "kit" and SCAN_FLOP.match(end.cell) and end.pin == "SI":
                    counts["SI pins"] += 1
                    reached += 1
                elif end.kind == "block" and end.pin in block_inputs.get(end.cell, ()):
                    block_pins.add((end.instance, end.pin))
                    reached += 1
                else:
                    failures.append(f"{level.name}: {port} reaches {describe(end, level)}")
        if not reached:
            idle.append(port)
    return counts, block_pins, idle


# SCAN OUTPUTS
# Each scan_out port is traced back through buffers and inverters. It must
# end on the output of a scan flop, or on a partition pin that is one of the
# partition's own scan outputs.
def follow_scan_outputs(graph, ports, block_outputs, failures):
    level = graph.level
    cells = {"buffers": set(), "inverters": set()}
    flops = set()
    block_pins = set()
    for port in ports:
        net = port
        seen = set()
        found = None
        while found is None:
            drivers = graph.drivers.get(net, [])
            end = drivers[0] if drivers else None
            if net in seen:
                found = f"a loop of buffers at net {net}"
            elif end is None:
                macros = [load for load in graph.loads.get(net, []) if load.kind == "macro"]
                found = describe(macros[0], level) if macros else f"net {net}, which has no driver"
            elif end.kind == "assign" and isinstance(end.pin, Constant):
                found = f"the constant {end.pin}"
            elif end.kind == "assign":
                seen.add(net)
                net = end.pin
            elif end.kind == "kit" and (BUFFER.match(end.cell) or INVERTER.match(end.cell)):
                seen.add(net)
                cells["inverters" if INVERTER.match(end.cell) else "buffers"].add(end.instance)
                net = level.instances[end.instance][1]["A"][0]
                if isinstance(net, Constant):
                    found = f"the constant {net}"
            elif end.kind == "kit" and SCAN_FLOP.match(end.cell) and end.pin in SCAN_FLOP_OUTPUTS:
                flops.add(end.instance)
                break
            elif end.kind == "block" and end.pin in block_outputs.get(end.cell, ()):
                block_pins.add((end.instance, end.pin))
                break
            else:
                found = describe(end, level)
        if found is not None:
            failures.append(f"{level.name}: {port} leads back to {found}")
    counts = {kind: len(names) for kind, names in cells.items()}
    return counts, flops, block_pins


# SCAN ENABLE
# The tree from scan_en is followed through buffers and inverters, counting
# inversions. Every SE pin of a scan flop, and the scan_en pin of every
# partition, must sit on it with an even count.
def follow_scan_enable(graph, port):
    inversions = {port: 0}
    counts = collections.Counter()
    others = collections.Counter()
    queue = [port]
    while queue:
        net = queue.pop()
        for end in graph.loads[net]:
            if end.kind == "kit" and (BUFFER.match(end.cell) or INVERTER.match(end.cell)) and end.pin == "A":
                inverter = bool(INVERTER.match(end.cell))
                counts["inverters" if inverter else "buffers"] += 1
                target = graph.output(end.instance)
                if target not in inversions:
                    inversions[target] = inversions[net] + inverter
                    queue.append(target)
            elif end.kind == "assign":
                if end.pin not in inversions:
                    inversions[end.pin] = inversions[net]
                    queue.append(end.pin)
            elif end.kind == "kit" and SCAN_FLOP.match(end.cell) and end.pin == "SE":
                counts["SE pins"] += 1
            elif end.kind == "block" and end.pin == port:
                counts["partition pins"] += 1
            elif end.kind == "port":
                others["output port"] += 1
            else:
                family = re.match(r"[A-Z]+[0-9]*", end.cell) if end.kind == "kit" else None
                others[f"{family.group() if family else end.cell} {end.pin}"] += 1
    return inversions, counts, others


def check_enable_pin(graph, inversions, bit, what, failures):
    level = graph.level
    if not bit:
        failures.append(f"{level.name}: {what} is unconnected")
    elif isinstance(bit, Constant):
        tie = {"1'b0": "low", "1'b1": "high"}.get(bit, f"to {bit}")
        failures.append(f"{level.name}: {what} is tied {tie}")
    elif bit not in inversions:
        failures.append(f"{level.name}: {what} is not reached from scan_en, {graph.source(bit)}")
    elif inversions[bit] % 2:
        count = inversions[bit]
        failures.append(f"{level.name}: {what} follows scan_en inverted ({count} inverter{'s' if count > 1 else ''})")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="netlist of one level, with its --top")
    parser.add_argument("--top", action="append", default=[], help="module of the level, once per --netlist")
    parser.add_argument("--block", help="hardened module whose instances are followed into its own netlist")
    parser.add_argument("--scan-in", default="scan_in", help="port name or pattern, * and ? as wildcards")
    parser.add_argument("--scan-out", default="scan_out", help="port name or pattern, * and ? as wildcards")
    parser.add_argument("--scan-en", default="scan_en")
    args = parser.parse_args()

    failures = []
    try:
        if not args.netlist or len(args.netlist) != len(args.top):
            raise Unusable("give --netlist and --top once for each level")
        levels = [read_level(path, top) for path, top in zip(args.netlist, args.top)]
        names = [level.name for level in levels]
        if len(set(names)) != len(names):
            raise Unusable("a level is given twice")
        blocks = {}
        if args.block:
            if args.block not in names:
                raise Unusable(f"no netlist given for the block {args.block}")
            blocks[args.block] = levels[names.index(args.block)]
        for level in levels:
            used = {cell for cell, _ in level.instances.values()}
            nested = sorted(used & set(names) - set(blocks))
            if nested:
                raise Unusable(f"{level.name} holds {nested[0]}, which is not the --block")
        pattern = glob(args.scan_in)
        inputs = {level.name: scan_inputs(level, pattern) for level in levels}
        outputs = {level.name: scan_outputs(level, glob(args.scan_out)) for level in levels}
        enables = {level.name: scan_enable(level, args.scan_en) for level in levels}
        block_inputs = {name: set(inputs[name]) for name in blocks}
        block_outputs = {name: set(outputs[name]) for name in blocks}
        graphs = [Graph(level, blocks) for level in levels]
    except (Unusable, OSError, ValueError) as error:
        print(f"{CHECK}: FAIL: {error}")
        sys.exit(2)

    for graph in graphs:
        level = graph.level
        held = f", {plural(len(graph.block_instances), 'partition')}" if graph.block_instances else ""
        print(f"{CHECK}: {level.name}: {level.path}, {len(level.instances)} instances, "
              f"{plural(len(graph.scan_flops), 'scan flop')}{held}, {plural(graph.spares, 'unused spare cell')} left out")

        # SCAN_IN TO SI
        counts, block_pins, idle = follow_scan_inputs(graph, inputs[level.name], block_inputs, failures)
        reached = f"{plural(counts['SI pins'], 'SI pin')}"
        if graph.block_instances:
            reached += f" and {plural(len(block_pins), 'partition scan_in pin')}"
        print(f"{CHECK}: {level.name}: {len(inputs[level.name])} scan_in ports followed through "
              f"{plural(counts['buffers'], 'buffer')} and {plural(counts['inverters'], 'inverter')} "
              f"to {reached}")
        if idle:
            print(f"{CHECK}: {level.name}: {len(idle)} of the scan_in ports reach no scan input, first {idle[0]}")

        # SCAN_OUT FROM QN
        counts, flops, block_pins = follow_scan_outputs(graph, outputs[level.name], block_outputs, failures)
        reached = f"{plural(len(flops), 'scan flop')}"
        if graph.block_instances:
            reached += f" and {plural(len(block_pins), 'partition scan_out pin')}"
        print(f"{CHECK}: {level.name}: {len(outputs[level.name])} scan_out ports followed back through "
              f"{plural(counts['buffers'], 'buffer')} and {plural(counts['inverters'], 'inverter')} "
              f"to {reached}")

        # SE FROM SCAN_EN
        port = enables[level.name]
        inversions, counts, others = follow_scan_enable(graph, port)
        for flop in graph.scan_flops:
            bit = level.instances[flop][1]["SE"][0]
            check_enable_pin(graph, inversions, bit, f"SE of scan flop {flop}", failures)
        for instance in graph.block_instances:
            bits = level.instances[instance][1].get(port, [])
            check_enable_pin(graph, inversions, bits[0] if bits else "", f"{port} pin of {instance}", failures)
        checked = plural(len(graph.scan_flops), "SE pin")
        if graph.block_instances:
            checked += f" and {plural(len(graph.block_instances), 'partition scan_en pin')}"
        print(f"{CHECK}: {level.name}: {checked} checked, {counts['SE pins'] + counts['partition pins']} "
              f"on the scan_en tree of {plural(counts['buffers'], 'buffer')} and "
              f"{plural(counts['inverters'], 'inverter')}")
        if others:
            print(f"{CHECK}: {level.name}: scan_en also reaches "
                  + ", ".join(f"{kind} ({count})" for kind, count in sorted(others.items())))

    for failure in failures[:FAILURES_PRINTED]:
        print(f"{CHECK}: {failure}")
    if len(failures) > FAILURES_PRINTED:
        print(f"{CHECK}: {len(failures) - FAILURES_PRINTED} more failures")
    if failures:
        more = f" ({len(failures)} failures)" if len(failures) > 1 else ""
        print(f"{CHECK}: FAIL: {failures[0]}{more}")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        print(f"{CHECK}: FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)
