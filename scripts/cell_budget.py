#!/usr/bin/env python3
"""Counts the placed cells of one level by what put them there."""

import argparse
import collections
import re
import sys

# CELL ROLES
# The layout stages name the cells that they add by a prefix and a number.
# Every other cell comes from synthesis and keeps its synthesis name.
ROLE_PREFIXES = [
    ("taps", ("TAP_TAPCELL_ROW_", "PHY_EDGE_ROW_")),
    ("clock tree", ("clkbuf_", "clkload", "clkinv_", "clkgate_")),
    ("hold buffers", ("hold",)),
    ("port buffers", ("input", "output")),
    ("repeaters", ("load_slew", "max_length", "wire", "max_cap", "max_fanout")),
    ("repair", ("rebuffer", "remap", "split", "clone", "gate_clone", "sizeup", "pin_swap", "buffer")),
]
SPARE = re.compile(r"^spare_\d+_")
ROWS = [
    "logic from synthesis",
    "scan flops and clock gates",
    "clock tree",
    "hold buffers",
    "repair and port buffers",
    "repeaters",
    "spare cells",
    "taps",
]
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def fail(message):
    print(f"cell_budget: FAIL: {message}")
    sys.exit(1)


def read_module(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)
    ports = {}
    for direction, high, low, names in PORT.findall(body):
        for name in names.split(","):
            name = name.strip()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, value in CONNECTION.findall(pins):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = value
        cells[name.lstrip("\\").strip()] = (master, connections)
    if not cells:
        fail(f"no cell instances read from {path}")
    return ports, cells


# A cell keeps its synthesis role only under a name that the synthesized
# netlist holds. Tie cells that repair adds for a load are named after it.
def role_of(name, master, macros, synthesized):
    if master in macros:
        return "macro"
    if master.startswith("DECAP"):
        return "decap"
    if PHYSICAL_ONLY.match(master):
        return "fill"
    if SPARE.match(name):
        return "spares"
    for role, prefixes in ROLE_PREFIXES:
        for prefix in prefixes:
            if name.startswith(prefix) and (role in ("taps", "clock tree") or re.fullmatch(r"\d+", name[len(prefix):])):
                return role
    if name in synthesized:
        return "register" if REGISTER.match(master) else "logic"
    if TIE.match(master):
        return "repair"
    return None


def read_macro_outputs(paths, macros):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    pins.add(re.sub(r"\[\d+\]$", "", pin))
            outputs[macro] = pins
    missing = sorted(macros - set(outputs))
    if missing:
        fail(f"no LEF read for the macros {missing}")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their output pins")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same level")
    parser.add_argument("--run", default="", help="run that made the netlist, printed with the table")
    args = parser.parse_args()
    macros = set(args.macro)
    macro_outputs = read_macro_outputs(args.lef, macros)

    ports, cells = read_module(args.netlist, args.top)
    _, synth_cells = read_module(args.synth, args.top)
    synthesized = set(synth_cells)
    roles = {}
    unknown = []
    for name, (master, _) in cells.items():
        role = role_of(name, master, macros, synthesized)
        if role is None:
            unknown.append(f"{name} ({master})")
        roles[name] = role
    if unknown:
        fail(f"{len(unknown)} cells of no known role, first {unknown[:5]}")

    counts = collections.Counter()
    for name, role in roles.items():
        row = {
            "logic": "logic from synthesis",
            "register": "scan flops and clock gates",
            "clock tree": "clock tree",
            "hold buffers": "hold buffers",
            "port buffers": "repair and port buffers",
            "repair": "repair and port buffers",
            "repeaters": "repeaters",
            "spares": "spare cells",
            "taps": "taps",
        }.get(role)
        if row:
            counts[row] += 1
    placed = sum(counts[row] for row in ROWS)

    # HOLD BUFFERS BY ENDPOINT
    # Each hold buffer is followed forward to the pin that its chain ends at,
    # and back through buffers and inverters to what starts the chain.
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if master in macros:
                output = re.sub(r"\[\d+\]$", "", pin) in macro_outputs[master]
            else:
                output = pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")
            if output:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))

    # Chains that end at a gate are followed on through the logic to the
    # registers, macros or ports that it feeds, eight gates deep at most.
    def endpoint(name):
        ends = set()
        frontier = [(name, 0)]
        visited = set()
        while frontier:
            cell, depth = frontier.pop()
            if cell in visited:
                continue
            visited.add(cell)
            master, pins = cells[cell]
            for output in [net for pin, net in pins.items() if drivers.get(net) == (cell, pin)]:
                for load, pin in loads.get(output, []):
                    if load == "port" or cells[load][0] in macros or REGISTER.match(cells[load][0]):
                        ends.add((load, pin))
                    elif BUFFER.match(cells[load][0]):
                        frontier.append((load, depth))
                    elif depth < 8:
                        frontier.append((load, depth + 1))
        return sorted(ends) or [("logic", "")]

    def source(name, seen=0):
        master, pins = cells[name]
        driver, pin = drivers.get(pins.get("A", ""), (None, None))
        if driver is None:
            return ("none", "")
        if driver != "port" and (BUFFER.match(cells[driver][0]) or INVERTER.match(cells[driver][0])) and seen < 64:
            return source(driver, seen + 1)
        return (driver, pin)

    def describe_end(load, pin):
        if load == "port":
            return "output port"
        if load == "logic":
            return "logic without end"
        master = cells[load][0]
        if master in macros:
            return f"{master} input"
        if pin == "SI":
            return "scan input"
        if pin == "SE":
            return "scan enable"
        return re.sub(r"\[\d+\]|\$.*$", "", load)

    def describe_source(driver, pin):
        if driver == "port":
            return "input port"
        if driver == "none":
            return "undriven"
        master = cells[driver][0]
        if master in macros:
            return f"{master} output"
        if REGISTER.match(master):
            return "register"
        return "logic"

    classes = collections.Counter()
    for name, role in roles.items():
        if role != "hold buffers":
            continue
        ends = endpoint(name)
        names = {describe_end(*end) for end in ends}
        end = names.pop() if len(names) == 1 else "several ends"
        classes[(describe_source(*source(name)), end)] += 1

    title = f"{args.top}" + (f", {args.run}" if args.run else "")
    print(f"cell_budget: {title}")
    synth_count = sum(1 for master, _ in synth_cells.values() if master not in macros)
    print(f"cell_budget: synthesis {synth_count} cells")
    for row in ROWS:
        print(f"cell_budget: {row:28s} {counts[row]:7d}")
    print(f"cell_budget: {'placed, taps included':28s} {placed:7d}")
    print(f"cell_budget: {'macros':28s} {sum(1 for r in roles.values() if r == 'macro'):7d}")
    print(f"cell_budget: {'decap, apart from the above':28s} {sum(1 for r in roles.values() if r == 'decap'):7d}")
    print(f"cell_budget: hold buffers by the start and end of their chain")
    for (start, end), count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"cell_budget:   {start:22s} -> {end:34s} {count:6d}")
    if sum(classes.values()) != counts["hold buffers"]:
        fail("hold buffers and their classes do not add up")


if __name__ == "__main__":
    main()
