#!/usr/bin/env python3
import argparse
import os
import re
import shutil
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parent


def link_folder(good, out):
    """A copy of the folder in which every file is a hard link, or a copy across file systems."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in sorted(good.iterdir()):
        try:
            os.link(path, out / path.name)
        except OSError:
            shutil.copy2(path, out / path.name)


def replace(path, text):
    # Unlink first, so that the good folder behind a hard link is never written.
    path.unlink()
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--case", required=True, choices=("sdc_sources_file", "spef_of_other_level", "lef_pin_removed"))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pin", default="fill_valid", help="partition LEF pin that lef_pin_removed cuts")
    arguments = parser.parse_args()
    good, out = arguments.handoff, arguments.out
    link_folder(good, out)

    if arguments.case == "sdc_sources_file":
        sdc = out / "texture_filter.func.ss.sdc"
        replace(sdc, (CASES_DIR / "handoff_sourced_helper.sdc").read_text() + (good / sdc.name).read_text())

    elif arguments.case == "spef_of_other_level":
        (out / "filter_partition_ss.spef").unlink()
        os.link(good / "texture_filter_ss.spef", out / "filter_partition_ss.spef")

    elif arguments.case == "lef_pin_removed":
        lef = out / "filter_partition.lef"
        text = (good / lef.name).read_text()
        pin = re.escape(arguments.pin)
        cut, count = re.subn(rf"^  PIN {pin}\n.*?^  END {pin}\n", "", text, flags=re.M | re.S)
        if count != 1:
            raise SystemExit(f"handoff_break: pin {arguments.pin} found {count} times in {lef.name}")
        replace(lef, cut)

    print(f"handoff_break: {arguments.case} written to {out}")


if __name__ == "__main__":
    main()
