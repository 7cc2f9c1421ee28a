#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def watts(path):
    text = pathlib.Path(path).read_text().split()
    if len(text) != 2 or text[1] != "W":
        sys.exit(f"handoff_liberty: {path} does not hold one leakage figure in W")
    return float(text[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=pathlib.Path)
    parser.add_argument("--leakage", required=True, help="the level's own leakage file, written with its view")
    parser.add_argument("--netlist", type=pathlib.Path, help="the level's netlist, to count hardened blocks")
    parser.add_argument("--block", action="append", default=[], help="MASTER=leakage file of a hardened block")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # LEAKAGE
    # The level's own figure counts hardened blocks at zero, since their views
    # carry no leakage, so each instance adds its block's figure.
    total = watts(args.leakage)
    parts = [f"own cells and SRAMs {total * 1e3:.4f} mW"]
    if args.block and not args.netlist:
        sys.exit("handoff_liberty: --block needs --netlist")
    for entry in args.block:
        master, _, path = entry.partition("=")
        count = len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", args.netlist.read_text(), re.MULTILINE))
        if count == 0:
            sys.exit(f"handoff_liberty: no instance of {master} in {args.netlist}")
        total += count * watts(path)
        parts.append(f"{count} x {master} {watts(path) * 1e3:.4f} mW")

    text = args.view.read_text()
    if "leakage_power_unit : 1pW;" not in text:
        sys.exit(f"handoff_liberty: {args.view} does not count leakage in pW")
    if "cell_leakage_power" in text:
        sys.exit(f"handoff_liberty: {args.view} already holds a leakage figure")
    line = f"    cell_leakage_power : {total * 1e12:.1f}; /* {', '.join(parts)} */"
    text, count = re.subn(r"(\n    area : [^;]*;)", lambda found: found.group(1) + "\n" + line, text, count=1)
    if count != 1:
        sys.exit(f"handoff_liberty: no cell area in {args.view}")
    args.out.write_text(text)
    print(f"handoff_liberty: {args.out.name} leakage {total * 1e3:.4f} mW ({', '.join(parts)})")


if __name__ == "__main__":
    main()
