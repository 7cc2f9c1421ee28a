import argparse
import re
import sys
from pathlib import Path

# Tracks are counted from the first one of the DEF's vertical M7 grid. Those
# whose index modulo three equals the phase (0 unless given) are reserved.
CHECK = "m7_track_check"
LAYER = "M7"
PERIOD = 3


class Unreadable(Exception):
    pass


# TECHNOLOGY
# The layer's width, spacing and direction, and the shapes that each fixed
# via puts on it.
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layer = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}\b", text, re.S | re.M)
    if not layer:
        raise Unreadable(f"{path} defines no layer {LAYER}")
    body = layer.group(1)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    if not (width and spacing and direction):
        raise Unreadable(f"{path}: no width, spacing or direction for {LAYER}")
    if direction.group(1) != "VERTICAL":
        raise Unreadable(f"{LAYER} runs {direction.group(1)}, the check expects vertical tracks")
    vias = {}
    for name, via in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for block in re.split(r"^\s*LAYER\s+", via, flags=re.M)[1:]:
            name_of_layer = block.split()[0]
            if name_of_layer == LAYER:
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block):
                    shapes.append(tuple(float(value) for value in rect))
        vias[name] = shapes
    return float(width.group(1)), float(spacing.group(1)), vias


# LAYOUT
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def oriented(rect, orient, x, y):
    """A rect of a via or pin, turned by a DEF orientation and moved to x, y."""
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        if orient.startswith("F"):
            px = -px
        turn = orient[-1]
        px, py = {"N": (px, py), "W": (-py, px), "S": (-px, -py), "E": (py, -px)}[turn]
        corners.append((px + x, py + y))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def statements(section):
    for statement in section.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def def_vias(text):
    found = {}
    for words in statements(section(text, "VIAS")):
        if words[0] != "-":
            continue
        name = words[1]
        fields = " ".join(words[2:])
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", fields):
            if layer == LAYER:
                shapes.append(tuple(float(value) for value in (x1, y1, x2, y2)))
        if "+ VIARULE" in fields:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
            if layers and LAYER in (layers.group(1), layers.group(3)):
                shapes.append(generated_via(fields, top=layers.group(3) == LAYER))
        found[name] = shapes
    return found


def generated_via(fields, top):
    def numbers(key, count):
        match = re.search(rf"\+ {key}" + r" (\S+)" * count, fields)
        return [float(value) for value in match.groups()] if match else [0.0] * count
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in fields else (1, 1)
    origin_x, origin_y = numbers("ORIGIN", 2)
    offsets = numbers("OFFSET", 4)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + (top_x if top else bottom_x)
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + (top_y if top else bottom_y)
    shift_x = origin_x + (offsets[2] if top else offsets[0])
    shift_y = origin_y + (offsets[3] if top else offsets[1])
    return (shift_x - half_x, shift_y - half_y, shift_x + half_x, shift_y + half_y)


def wire_shapes(words, width, vias, rules):
    """Shapes on the layer of one routing statement, and where it stopped."""
    shapes = []
    layer = None
    wire_width = width
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            point = None
            index += 2
            wire_width = rules.get(layer, width) if layer == LAYER else width
            if words[index:index + 1] and words[index] not in ("(",) and not words[index].startswith("+"):
                if re.fullmatch(r"\d+", words[index]):
                    wire_width = float(words[index])
                    index += 1
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            extension = float(values[2]) if len(values) > 2 else wire_width / 2
            if point is not None and layer == LAYER:
                half = wire_width / 2
                x1, x2 = sorted((point[0], x))
                y1, y2 = sorted((point[1], y))
                if x1 == x2:
                    shapes.append((x1 - half, y1 - extension, x2 + half, y2 + extension))
                else:
                    shapes.append((x1 - extension, y1 - half, x2 + extension, y2 + half))
            point = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index + 5)
            values = [float(value) for value in words[index + 2:close]]
            if layer == LAYER and point is not None:
                shapes.append((point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index = close + 1
            continue
        if word.startswith("+"):
            return shapes, index
        if layer is not None and point is not None:
            if word not in vias:
                raise Unreadable(f"unknown via {word}")
            orient = "N"
            if words[index + 1:index + 2] and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            for rect in vias[word]:
                shapes.append(oriented(rect, orient, *point))
            index += 1
            continue
        raise Unreadable(f"unread routing word {word}")
    return shapes, index


# ABSTRACT
# Pin and obstruction rects of the block's LEF abstract on the layer, in
# microns from the block's origin, and the block's size.
def abstract_shapes(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path} holds no macro")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
    if not size:
        raise Unreadable(f"{path}: the macro has no size")
    shapes = []
    owner = None
    layer = None
    for line in macro.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            owner = f"pin {words[1]}"
        elif words[0] == "OBS":
            owner = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "POLYGON" and layer == LAYER:
            raise Unreadable(f"{path}: {owner} has a polygon on {LAYER}, which is not read")
        elif words[0] == "RECT" and layer == LAYER:
            values = [float(value) for value in words[1:5] if value != "MASK"]
            shapes.append((f"abstract {owner}", tuple(values)))
    return (float(size.group(1)), float(size.group(2))), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--phase", type=int, default=0, choices=range(PERIOD))
    parser.add_argument("--abstract", help="the block's LEF abstract, whose pins and obstructions must keep off the reserved tracks too")
    args = parser.parse_args()

    try:
        width, spacing, lef_vias = read_lef(args.tech_lef)
        if not Path(args.layout).is_file():
            raise Unreadable(f"{args.layout} not found")
        text = Path(args.layout).read_text()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
        tracks = re.search(rf"^\s*TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (?:\S+ )*?{LAYER}\b", text, re.M)
        if not units or not tracks:
            raise Unreadable(f"{args.layout} has no units or no vertical {LAYER} tracks")
        # Geometry stays in the DEF's database units, so that metal that
        # only touches a keep-out edge is not counted by a rounding error.
        unit = float(units.group(1))
        start, count, step = (int(value) for value in tracks.groups())
        width = round(width * unit)
        spacing = round(spacing * unit)
        vias = {name: [tuple(round(value * unit) for value in rect) for rect in rects]
                for name, rects in lef_vias.items()}
        vias.update(def_vias(text))
        rules = {}
        for words in statements(section(text, "NONDEFAULTRULES")):
            line = " ".join(words)
            for match in re.finditer(rf"\+ LAYER {LAYER} WIDTH (\d+)", line):
                rules[words[1]] = int(match.group(1))

        # Shapes of every signal and clock net, and of the pins of signal
        # ports, on the layer.
        shapes = []
        routed_nets = 0
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            line = " ".join(words)
            use = re.search(r"\+ USE (\w+)", line)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", line)
            rule_width = {LAYER: rules[rule.group(1)]} if rule and rule.group(1) in rules else {}
            at = 0
            routed = False
            while at < len(words) - 1:
                if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    found, used = wire_shapes(words[at + 1:], width, vias, rule_width)
                    shapes += [(words[1], shape) for shape in found]
                    routed = True
                    at += 1 + used
                else:
                    at += 1
            routed_nets += routed
        for words in statements(section(text, "SPECIALNETS")):
            line = " ".join(words)
            if words[0] == "-" and not re.search(r"\+ USE (POWER|GROUND)\b", line) and f" {LAYER} " in line:
                raise Unreadable(f"special net {words[1]} is no supply net and has {LAYER} wiring, which is not read")
        for words in statements(section(text, "PINS")):
            line = " ".join(words)
            if words[0] != "-" or re.search(r"\+ USE (POWER|GROUND)\b", line):
                continue
            if re.search(r"\+ (LAYER|POLYGON|VIA) .*\+ (LAYER|POLYGON|VIA) |\+ PORT .*\+ PORT ", line):
                raise Unreadable(f"pin {words[1]} has several shapes or ports, which are not read")
            shape = re.search(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                              r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", line)
            if shape and shape.group(1) == LAYER:
                if not place:
                    raise Unreadable(f"pin {words[1]} on {LAYER} is not placed")
                rect = tuple(int(value) for value in shape.groups()[1:])
                origin = (int(place.group(1)), int(place.group(2)))
                shapes.append((f"pin {words[1]}", oriented(rect, place.group(3), *origin)))
        if routed_nets == 0:
            raise Unreadable(f"{args.layout} holds no routed net")
        if args.abstract:
            if not Path(args.abstract).is_file():
                raise Unreadable(f"{args.abstract} not found")
            die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
            if not die:
                raise Unreadable(f"{args.layout} has no rectangular die area")
            die = [int(value) for value in die.groups()]
            (size_x, size_y), abstract = abstract_shapes(args.abstract)
            if (round(size_x * unit), round(size_y * unit)) != (die[2] - die[0], die[3] - die[1]):
                raise Unreadable(f"{args.abstract} is {size_x} x {size_y} um, the layout's die is "
                                 f"{(die[2] - die[0]) / unit} x {(die[3] - die[1]) / unit} um")
            if not abstract:
                raise Unreadable(f"{args.abstract} has no {LAYER} shape, not even an obstruction")
            for owner, rect in abstract:
                x1, y1, x2, y2 = (round(value * unit) for value in rect)
                shapes.append((owner, (x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1])))
            print(f"{CHECK}: {len(abstract)} {LAYER} shapes of the abstract {args.abstract} read")
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"{CHECK}: FAIL: {error}")
        sys.exit(1)

    # A chip route on a reserved track needs the track's own width and the
    # layer's spacing free of metal on either side.
    pitch = step
    first = start
    keep_out = width / 2 + spacing
    reserved = [first + pitch * index for index in range(args.phase, count, PERIOD)]
    print(f"{CHECK}: {len(reserved)} reserved {LAYER} tracks at x = {(first + pitch * args.phase) / unit:.3f} + "
          f"{PERIOD * pitch / unit:.3f} k um, kept {keep_out / unit:.3f} um clear on each side; "
          f"{routed_nets} routed nets, {len(shapes)} {LAYER} shapes")
    faults = []
    for net, (x1, y1, x2, y2) in shapes:
        low = int((x1 - keep_out - first) // pitch)
        for index in range(max(low, 0), min(int((x2 + keep_out - first) // pitch) + 2, count)):
            if index % PERIOD != args.phase:
                continue
            track = first + pitch * index
            if x1 < track + keep_out and x2 > track - keep_out:
                faults.append(f"net {net} has {LAYER} metal at x {x1 / unit:.3f} to {x2 / unit:.3f}, "
                              f"y {y1 / unit:.3f} to {y2 / unit:.3f} on the reserved track at x {track / unit:.3f}")
    for fault in faults[:20]:
        print(f"{CHECK}: {fault}")
    if faults:
        print(f"{CHECK}: FAIL: {len(faults)} shapes on reserved {LAYER} tracks")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
