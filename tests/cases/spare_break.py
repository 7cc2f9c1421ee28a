import argparse
import re
from pathlib import Path

LOAD_NET = "spare_break_load"
LOAD_CELL = re.compile(r"(?:INV|BUF)x\w*_ASAP7_75t_(?:R|L|SL)")


def instance(text, name):
    reference = re.escape(name) if re.fullmatch(r"\w+", name) else r"\\" + re.escape(name) + r"\s"
    match = re.search(r"^[ \t]*(\S+)\s+" + reference + r"\s*\((.*?)\);[ \t]*\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match


def set_pin(text, name, pin, net):
    match = instance(text, name)
    pins = match.group(2)
    if re.search(r"\." + pin + r"\s*\(", pins):
        pins = re.sub(r"\." + pin + r"\s*\([^)]*\)", f".{pin}({net})", pins)
    else:
        pins = f".{pin}({net}),\n    " + pins.lstrip()
    return text[:match.start(2)] + pins + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--loaded", required=True, help="spare whose output Y moves onto a logic cell input")
    parser.add_argument("--cut", required=True, help="spare with one input left open")
    parser.add_argument("--cut-pin", required=True)
    parser.add_argument("--removed", required=True, help="spare taken out of its island")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    layout = Path(args.layout).read_text()

    # LOADED OUTPUT
    # The first inverter or buffer of the logic takes its input from the
    # spare's output, on a new net.
    load = None
    for match in re.finditer(r"^[ \t]*(\S+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if LOAD_CELL.fullmatch(match.group(1)) and not match.group(2).startswith("spare_"):
            load = match.group(2).lstrip("\\")
            break
    if load is None:
        raise SystemExit("no inverter or buffer outside the spares to load the output")
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    if not first_wire:
        raise SystemExit("no wire declarations in the netlist")
    text = text[:first_wire.start()] + f" wire {LOAD_NET};\n" + text[first_wire.start():]
    text = set_pin(set_pin(text, args.loaded, "Y", LOAD_NET), load, "A", LOAD_NET)
    print(f"output Y of {args.loaded} moved onto {LOAD_NET}, which A of {load} now takes")

    # OPEN INPUT
    text = set_pin(text, args.cut, args.cut_pin, "")
    print(f"input {args.cut_pin} of {args.cut} left open")

    # MISSING SPARE
    # Only the component goes from the layout. The check does not read the
    # NETS section, which still names its pins.
    match = instance(text, args.removed)
    text = text[:match.start()] + text[match.end():]
    layout, count = re.subn(r"^\s*- " + re.escape(args.removed) + r" [^;]*;\n", "", layout, flags=re.M)
    if count != 1:
        raise SystemExit(f"no component {args.removed} in the layout")
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", layout,
                    count=1, flags=re.M)
    print(f"{args.removed} taken out of the netlist and the layout")

    (out / "spare_break.v").write_text(text)
    (out / "spare_break.def").write_text(layout)


if __name__ == "__main__":
    main()
