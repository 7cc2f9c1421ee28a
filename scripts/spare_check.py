import argparse
import collections
import math
import re
import sys
from pathlib import Path

import gate_sim

CHECK = "spare_check"

# SPARE KINDS
# Each kind's master up to its threshold voltage suffix, which may differ
# from the plan.
FUNCTIONS = {
    "inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "ao22": "AO22x1", "xor2": "XOR2x1", "flop": "SDFHx1", "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
SPARE = re.compile(r"spare_(\d{2,})_(?:tie|([a-z][a-z0-9]*)_(\d+))")
KIT_MASTER = re.compile(r"(\w+?)_ASAP7_75t_(?:R|L|SL)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)x")
TIE_LOW = re.compile(r"^TIELOx")
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO]\w+|\d+")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)=(.*?);", re.S | re.M)

End = collections.namedtuple("End", "kind name pin direction")


class Unusable(Exception):
    pass


def function(master):
    match = KIT_MASTER.fullmatch(master)
    return match.group(1) if match else master


# LIBRARY
# Class, size and signal pin directions of every master, bus pins under
# their base name.
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            cell_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not cell_class:
                raise Unusable(f"{path}: {name} has no size or class")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(INPUT|OUTPUT|INOUT)", pin_body)
                if not direction:
                    raise Unusable(f"{path}: pin {pin} of {name} has no direction")
                if not re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    pins[re.sub(r"\[\d+\]$", "", pin)] = direction.group(1)
            masters[name] = (cell_class.group(1), float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        raise Unusable("no LEF masters read")
    return masters


# NETLIST
# Every net with the pins, ports and assigns on it. An input port counts as
# a driver of its net. An assign counts as driver and load, so that a spare
# behind one never passes.
def bits_of(words):
    text = "".join(words)
    if text.startswith("{"):
        return text.strip("{}").split(",")
    return [text] if text else []


def read_netlist(path, top, masters):
    module = gate_sim.read_netlists([path]).get(top)
    if module is None:
        raise Unusable(f"{path} holds no module {top}")
    nets = collections.defaultdict(list)
    for name, direction, msb, lsb in module.ports:
        keys = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        for key in keys:
            seen = {"input": "OUTPUT", "output": "INPUT"}.get(direction, "INOUT")
            nets[key].append(End("port", key, direction, seen))
    cells = {}
    unknown = [f"{name} ({master})" for master, name, _ in module.instances if master not in masters]
    if unknown:
        more = f" and {len(unknown) - 1} more instances" if len(unknown) > 1 else ""
        raise Unusable(f"no LEF holds the master of {unknown[0]}{more}")
    for master, name, pins in module.instances:
        connections = {}
        for pin, words in pins.items():
            if pin not in masters[master][3]:
                raise Unusable(f"{name} connects pin {pin}, which {master} does not have")
            connections[pin] = bits_of(words)
            for bit in connections[pin]:
                if not CONSTANT.fullmatch(bit):
                    nets[bit].append(End("cell", name, pin, masters[master][3][pin]))
        cells[name] = (master, connections)
    for sides in ASSIGN.findall(Path(path).read_text()):
        for bit in [bit for side in sides for bit in bits_of([re.sub(r"[\\\s]", "", side)])]:
            nets[bit].append(End("assign", bit, "", "INOUT"))
    if not cells:
        raise Unusable(f"no cell instances in {top}")
    return cells, nets


def describe(end, cells):
    if end.kind == "port":
        return f"{end.pin} port {end.name}"
    if end.kind == "assign":
        return f"an assign of {end.name}"
    return f"{end.pin} of {end.name} ({cells[end.name][0]})"


# LAYOUT
# Master and lower left corner in um of every component, under its name
# without the DEF's escapes, as the netlist gives it.
def read_layout(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Unusable(f"{path} has no units or no COMPONENTS")
    unit = float(units.group(1))
    places = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unusable(f"{path}: unreadable component {' '.join(words[:6])}")
        place = None
        for index, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                place = (int(words[index + 2]) / unit, int(words[index + 3]) / unit, words[index + 5])
        places[words[1].replace("\\", "")] = (words[2], place)
    if len(places) != int(section.group(1)):
        raise Unusable(f"{path} lists {section.group(1)} components and holds {len(places)}")
    return places


def outline(master, place, masters):
    x, y, orient = place
    width, height = masters[master][1:3]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def parse_plan(args):
    mix = {}
    for item in args.mix.split(","):
        kind, _, count = item.partition("=")
        if kind.strip() not in FUNCTIONS or not count.strip().isdigit():
            raise Unusable(f"mix entry {item!r} is not kind=count with a kind of {', '.join(FUNCTIONS)}")
        mix[kind.strip()] = int(count)
    keep_outs = []
    for text in args.keep_out:
        box = [float(value) for value in text.split(",")]
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise Unusable(f"keep-out {text} is not X1,Y1,X2,Y2 with X1 < X2 and Y1 < Y2")
        keep_outs.append(box)
    return mix, keep_outs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for sizes and pin directions")
    parser.add_argument("--mix", required=True, help="planned spares per island, e.g. inv=4,buf=2")
    parser.add_argument("--islands", type=int, required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um, Manhattan, between cell centres")
    parser.add_argument("--island-radius", type=float, required=True, help="um in a straight line from the centroid")
    parser.add_argument("--keep-out", action="append", default=[], help="X1,Y1,X2,Y2 in um")
    parser.add_argument("--channel", action="append", default=[],
                        help="X1,Y1,X2,Y2 in um; logic cells whose centre lies here are measured but not held to the distance")
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []

    def say(text):
        lines.append(f"{CHECK} {args.top}: {text}")
        print(lines[-1])

    def finish(failures):
        for failure in failures:
            say(f"FAIL: {failure}")
        if not failures:
            say("PASS")
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("".join(line + "\n" for line in lines))
        sys.exit(1 if failures else 0)

    try:
        mix, keep_outs = parse_plan(args)
        masters = read_lefs(args.lef)
        cells, nets = read_netlist(args.netlist, args.top, masters)
        places = read_layout(args.layout)
    except (Unusable, OSError, ValueError) as error:
        finish([str(error)])

    # NAMES AND MASTERS
    failures = []
    islands = collections.defaultdict(lambda: collections.defaultdict(dict))
    ties = {}
    spares = {}
    logic = []
    for name, (master, _) in cells.items():
        match = SPARE.fullmatch(name)
        if name.startswith("spare_") and not (match and match.group(2) in FUNCTIONS.keys() | {None}):
            failures.append(f"{name} ({master}) follows no spare name or kind")
        elif match and match.group(2) is None:
            ties[match.group(1)] = name
            islands.setdefault(match.group(1), collections.defaultdict(dict))
            if function(master) != "TIELOx1":
                failures.append(f"island tie {name} has master {master}, not TIELOx1")
        elif match:
            island, kind = match.group(1), match.group(2)
            islands[island][kind][int(match.group(3))] = name
            spares[name] = (island, kind)
            if function(master) != FUNCTIONS[kind]:
                failures.append(f"{name} has master {master}, where the plan has {FUNCTIONS[kind]}")
        elif masters[master][0] == "CORE" and not NOT_LOGIC.match(master):
            logic.append(name)
    stray = sorted(name for name in places if name.startswith("spare_") and name not in cells)
    if stray:
        failures.append(f"{len(stray)} spare components of the layout are not in the netlist, first {stray[0]}")

    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    say(f"{len(islands)} islands of {args.islands} planned, {len(spares)} spares, "
        f"{share:.2f} % of {len(logic)} logic cells")
    if not islands:
        finish([f"no spares found (0 islands of {args.islands} expected)"] + failures)
    planned_islands = {f"{number:02d}" for number in range(args.islands)}
    if set(islands) != planned_islands:
        failures.append(f"islands missing: {' '.join(sorted(planned_islands - set(islands))) or 'none'}, "
                        f"unplanned: {' '.join(sorted(set(islands) - planned_islands)) or 'none'}")

    # MIX
    wrong = 0
    for island, kinds in sorted(islands.items()):
        faults = [] if island in ties else [f"no tie cell spare_{island}_tie"]
        for kind in FUNCTIONS:
            present, planned = kinds.get(kind, {}), mix.get(kind, 0)
            odd = [f"missing spare_{island}_{kind}_{n}" for n in range(planned) if n not in present]
            odd += [f"unplanned {present[n]}" for n in sorted(present) if n >= planned]
            if odd:
                faults.append(f"{kind} {len(present)} of {planned}, {', '.join(odd)}")
        if faults:
            wrong += 1
            failures.append(f"island {island} mix: {'; '.join(faults)}")
    planned_text = ",".join(f"{kind}={count}" for kind, count in mix.items())
    say(f"mix: {len(islands) - wrong} of {len(islands)} islands hold the plan ({planned_text}) and a tie cell")

    # PLACEMENT
    island_cells = set(spares) | set(ties.values())
    centres = {}
    unplaced = []
    for name in logic + sorted(island_cells):
        master, place = places.get(name, (None, None))
        if place is None and name in island_cells:
            failures.append(f"{name} has no placement in the layout")
        elif place is None:
            unplaced.append(name)
        elif master != cells[name][0]:
            failures.append(f"{name} has master {cells[name][0]} in the netlist and {master} in the layout")
        else:
            box = outline(master, place, masters)
            centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for keep_out in keep_outs if name in island_cells else []:
                if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                    failures.append(f"{name} stands in the keep-out {','.join(f'{v:g}' for v in keep_out)}")
    if unplaced:
        failures.append(f"{len(unplaced)} logic cells have no placement in the layout, first {unplaced[0]}")
    widest = (0.0, "none")
    for island, kinds in sorted(islands.items()):
        members = [name for names in kinds.values() for name in names.values()] + [ties.get(island)]
        points = [centres[name] for name in members if name in centres]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None
        for name in [name for name in members if name in centres]:
            distance = math.hypot(centres[name][0] - middle[0], centres[name][1] - middle[1])
            widest = max(widest, (distance, island))
            if distance > args.island_radius:
                failures.append(f"island {island}: {name} is {distance:.2f} um from the island's centroid, "
                                f"over {args.island_radius:g} um")
    say(f"placement: largest distance from an island's centroid {widest[0]:.2f} um (island {widest[1]}, "
        f"limit {args.island_radius:g} um), {len(keep_outs)} keep-outs")

    # PINS
    # Every input on a tie cell (TIELO only for a flop), the flop clock on a
    # driven net that no tie cell drives, and every output without load.
    tied = own = open_outputs = unloaded = 0
    clocks = collections.Counter()
    for name, (island, kind) in sorted(spares.items()):
        master, pins = cells[name]
        tie_net = (cells[ties[island]][1].get("L") or [None])[0] if island in ties else None
        for pin, direction in masters[master][3].items():
            net = (pins.get(pin) or [""])[0]
            others = [end for end in nets.get(net, []) if (end.kind, end.name, end.pin) != ("cell", name, pin)]
            if direction == "OUTPUT" and others:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                failures.append(f"output {pin} of {name} is loaded: net {net} reaches "
                                f"{describe(others[0], cells)}{more}")
            elif direction == "OUTPUT":
                open_outputs += not net
                unloaded += bool(net)
            if direction != "INPUT":
                continue
            drivers = [end for end in others if end.direction != "INPUT"]
            clock = kind == "flop" and pin == "CLK"
            pattern = TIE_LOW if kind == "flop" and not clock else TIE
            tie_drivers = [end for end in drivers if end.kind == "cell" and pattern.match(cells[end.name][0])]
            where = f"{'clock' if clock else 'input'} {pin} of {name}"
            if not net:
                failures.append(f"{where} is open")
            elif CONSTANT.fullmatch(net):
                failures.append(f"{where} is on the constant {net}, not on a tie cell")
            elif not drivers:
                failures.append(f"{where} is on net {net}, which has no driver")
            elif clock and (net == tie_net or len(tie_drivers) == len(drivers)):
                failures.append(f"{where} is on the tie net {net}")
            elif clock:
                clocks[net] += 1
            elif len(tie_drivers) < len(drivers):
                other = next(end for end in drivers if end not in tie_drivers)
                failures.append(f"{where} is not tied{' low' if kind == 'flop' else ''}: net {net} is driven by "
                                f"{describe(other, cells)}")
            else:
                tied += 1
                own += net == tie_net
    say(f"inputs: {tied} spare inputs on tie cells, {own} of them on their island's tie")
    say(f"clocks: {sum(clocks.values())} spare flops clocked from {len(clocks)} nets")
    say(f"outputs: {open_outputs} spare outputs open, {unloaded} on a net without load")

    # DISTANCE TO THE NEAREST SPARE
    # Every spare of the kind is tried for each cell. That takes about a
    # second for twelve islands of 19 spares and 30,000 cells, so the search
    # needs no index.
    channels = []
    for text in args.channel:
        box = [float(value) for value in text.split(",")]
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise Unusable(f"channel {text} is not X1,Y1,X2,Y2 with X1 < X2 and Y1 < Y2")
        channels.append(box)

    def in_channel(point):
        return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in channels)

    placed_logic = [(centres[name], name) for name in logic if name in centres and not in_channel(centres[name])]
    channel_logic = [(centres[name], name) for name in logic if name in centres and in_channel(centres[name])]
    if not placed_logic:
        failures.append("no placed logic cells to measure from")
    for kind, count in mix.items() if placed_logic else []:
        points = [centres[name] for name, (_, spare_kind) in spares.items() if spare_kind == kind and name in centres]
        if count and not points:
            failures.append(f"no placed spare {kind}")
        if not count or not points:
            continue
        worst, cell = max((min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in points), name)
                          for (x, y), name in placed_logic)
        say(f"distance: {kind:5s} {worst:6.1f} um to the nearest spare from {cell} (limit {args.max_distance:g} um)")
        if channel_logic:
            far, far_cell = max((min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in points), name)
                                for (x, y), name in channel_logic)
            say(f"distance: {kind:5s} {far:6.1f} um from {far_cell}, the farthest of {len(channel_logic)} cells "
                f"in the channels (no limit)")
        if worst > args.max_distance:
            failures.append(f"{kind}: logic cell {cell} is {worst:.1f} um from the nearest spare {kind}, "
                            f"over {args.max_distance:g} um")
    finish(failures)


if __name__ == "__main__":
    main()
