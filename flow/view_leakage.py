#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=pathlib.Path)
    parser.add_argument("--watts", type=float, required=True, help="the level's leakage at the view's corner")
    parser.add_argument("--note", default="", help="what the figure counts")
    args = parser.parse_args()

    # The timing model carries no power, so the level's leakage at this
    # corner goes in as the cell's leakage.
    text = args.view.read_text()
    if "leakage_power_unit : 1pW;" not in text:
        sys.exit(f"view_leakage: {args.view} does not count leakage in pW")
    if "cell_leakage_power" in text:
        sys.exit(f"view_leakage: {args.view} already holds a leakage figure")
    if args.watts <= 0:
        sys.exit(f"view_leakage: no leakage for {args.view}")
    note = f" /* {args.note} */" if args.note else ""
    line = f"    cell_leakage_power : {args.watts * 1e12:.1f};{note}"
    text, count = re.subn(r"(\n    area : [^;]*;)", lambda found: found.group(1) + "\n" + line, text, count=1)
    if count != 1:
        sys.exit(f"view_leakage: no cell area in {args.view}")
    args.view.write_text(text)
    print(f"view_leakage: {args.view.name} leakage {args.watts * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
