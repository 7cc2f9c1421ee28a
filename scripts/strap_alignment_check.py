import argparse
import re
import sys
from pathlib import Path

# Every supply pin strap of a hardened block must run under a top strap of the
# same net on the layer above the via stack, its whole width covered, or the
# top's drop rises with nothing else failing.
CHECK = "strap_alignment_check"


class Unreadable(Exception):
    pass


# BLOCK PINS
# Supply pin rects of the macro on the pin layer, in microns from its origin.
def macro_pins(path, macro, layer, nets):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    body = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} holds no macro {macro}")
    pins = []
    for net in nets:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body.group(1), re.S | re.M)
        if not pin:
            raise Unreadable(f"{path}: {macro} has no pin {net}")
        current = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                pins.append((net, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["POLYGON"] and current == layer:
                raise Unreadable(f"{path}: pin {net} has a polygon on {layer}, which is not read")
    if not pins:
        raise Unreadable(f"{path}: {macro} has no supply pin on {layer}")
    return pins


# TOP LAYOUT
def top_layout(path, macro, layer, nets):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no units")
    unit = float(units.group(1))
    places = []
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {re.escape(macro)}\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if orient != "N":
            raise Unreadable(f"{name} is placed {orient}, and only N is read")
        places.append((name, int(x) / unit, int(y) / unit))
    if not places:
        raise Unreadable(f"{path} places no {macro}")
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path} has no special nets")
    straps = {net: [] for net in nets}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for width, x1, y1, x2, y2 in re.findall(
                rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2, half = (int(x1), int(y1), int(x2), int(y2), int(width) / 2)
            if y1 != y2:
                raise Unreadable(f"{net} has a {layer} stripe that is not horizontal")
            straps[net].append((min(x1, x2) / unit, (y1 - half) / unit, max(x1, x2) / unit, (y1 + half) / unit))
    for net in nets:
        if not straps[net]:
            raise Unreadable(f"{path}: {net} has no {layer} stripe")
    return places, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="the abstract of the hardened block")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    try:
        for path in (args.layout, args.lef):
            if not Path(path).is_file():
                raise Unreadable(f"{path} not found")
        pins = macro_pins(args.lef, args.macro, args.pin_layer, args.nets)
        places, straps = top_layout(args.layout, args.macro, args.strap_layer, args.nets)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"{CHECK}: FAIL: {error}")
        sys.exit(1)

    faults = []
    for name, origin_x, origin_y in places:
        for net, (x1, y1, x2, y2) in pins:
            x1, x2, y1, y2 = x1 + origin_x, x2 + origin_x, y1 + origin_y, y2 + origin_y
            covered = any(sx1 < x2 and sx2 > x1 and sy1 <= y1 + 1e-6 and sy2 >= y2 - 1e-6
                          for sx1, sy1, sx2, sy2 in straps[net])
            if not covered:
                faults.append(f"{name} {net} pin strap at y {y1:.3f} to {y2:.3f} um lies under no "
                              f"{args.strap_layer} strap of {net}")
    print(f"{CHECK}: {len(pins)} {args.pin_layer} supply pin straps in each of {len(places)} {args.macro}, "
          f"{sum(len(found) for found in straps.values())} {args.strap_layer} straps")
    for fault in faults[:20]:
        print(f"{CHECK}: {fault}")
    if faults:
        print(f"{CHECK}: FAIL: {len(faults)} pin straps without a strap above")
        sys.exit(1)
    print(f"{CHECK}: PASS")


if __name__ == "__main__":
    main()
