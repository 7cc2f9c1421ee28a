#!/usr/bin/env python3

import argparse
import gzip
import pathlib
import re
import sys

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9_]+?)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<function>[A-Z][A-Za-z0-9]*?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[a-zA-Z]*)$")
AND_OR_GROUPS = re.compile(r"^(?P<family>AOI|AO|OAI|OA)(?P<groups>\d+)$")
MIXED_GROUPS = re.compile(r"^(?:[AO]\d)+[AO]?\d*I?$")
PHYSICAL_FUNCTIONS = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_CLASS = re.compile(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?")


class ParseError(Exception):
    pass


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def strip_comments(line, in_comment):
    code = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return code, True
            line = line[end + 2:]
            in_comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return code + line, False
            code += line[:start]
            line = line[start + 2:]
            in_comment = True
    return code, in_comment


def read_liberty(path):
    """Return {cell: kind}, kind being flop, latch, clock_gate or logic."""
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    in_comment = False
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            if in_comment or "/*" in line:
                code, in_comment = strip_comments(line, in_comment)
            else:
                code = line
            if name is None:
                match = LIBERTY_CELL.match(code)
                if match:
                    name = match.group(1)
                    cell_depth = depth
                    cells[name] = "logic"
            elif "ff" in code or "latch" in code or "clock_gating" in code:
                stripped = code.strip()
                if re.match(r"^(ff|ff_bank)\s*\(", stripped):
                    cells[name] = "flop"
                elif re.match(r"^latch\s*\(", stripped) and cells[name] == "logic":
                    cells[name] = "latch"
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cells[name] = "clock_gate"
            depth += code.count("{") - code.count("}")
            if depth < 0:
                raise ParseError(f"{path}:{number}: unbalanced braces")
            if name is not None and depth <= cell_depth:
                name = None
    if depth != 0:
        raise ParseError(f"{path}: file ends inside a group")
    if not cells:
        raise ParseError(f"{path}: no cell found")
    return cells


def read_lef(path):
    """Return {macro: class} for the macros of one LEF file."""
    macros = {}
    name = None
    with open_text(path) as text:
        for line in text:
            match = LEF_MACRO.match(line)
            if match:
                name = match.group(1)
                macros[name] = ""
                continue
            match = LEF_CLASS.match(line)
            if match and name is not None and not macros[name]:
                macros[name] = " ".join(part for part in match.groups() if part)
            if name is not None and re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                name = None
    return macros


def is_physical(function, lef_class):
    kind = lef_class.split()[1] if len(lef_class.split()) > 1 else ""
    return kind in PHYSICAL_CLASSES or function.startswith(PHYSICAL_FUNCTIONS)


def and_or_groups(function):
    """Input groups of an AND-OR or OR-AND gate, or None for other functions."""
    match = AND_OR_GROUPS.match(function)
    if match:
        return [int(digit) for digit in match.group("groups")]
    if MIXED_GROUPS.match(function):
        return [int(digit) for digit in re.findall(r"\d", function)]
    if function.startswith(("AO", "OA")):
        raise ParseError(f"AND-OR family name {function} has no readable input groups")
    return None


def judge(cell, kind, lef_class):
    """Return (reason, detail) for a cell that the list removes, ('', detail) for one it keeps."""
    match = CELL_NAME.match(cell)
    if not match:
        raise ParseError(f"cell name {cell} does not follow <base>_ASAP7_75t_<flavour>")
    base = match.group("base")
    flavour = match.group("flavour")
    if is_physical(base, lef_class):
        return "", "physical"

    drive = DRIVE.match(base)
    if not drive:
        raise ParseError(f"cell name {cell} has no readable drive strength")
    function = drive.group("function")
    strength = drive.group("drive")

    if strength.startswith("p"):
        return "fractional_drive", f"x{strength}"
    groups = and_or_groups(function)
    if groups is not None and 3 in groups:
        return "three_input_group", function
    if flavour == "SL" and kind in ("flop", "clock_gate"):
        return "slvt_sequential", kind
    if kind is None:
        return "no_timing_view", "LEF only"
    return "", function


def collect(liberty_dir, lef_paths):
    liberty = {}
    sources = sorted(
        path for path in liberty_dir.iterdir()
        if path.name.startswith("asap7sc7p5t_") and re.search(r"\.lib(\.gz)?$", path.name)
    )
    if not sources:
        raise ParseError(f"{liberty_dir}: no standard-cell Liberty file")
    for path in sources:
        for cell, kind in read_liberty(path).items():
            seen = liberty.setdefault(cell, kind)
            if seen != kind:
                raise ParseError(f"{cell} is {seen} in one Liberty file and {kind} in {path.name}")

    lef = {}
    for path in lef_paths:
        macros = read_lef(path)
        if not macros:
            raise ParseError(f"{path}: no macro found")
        lef.update(macros)
    return liberty, lef, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        liberty, lef, sources = collect(arguments.liberty_dir, arguments.lef)
        decisions = {}
        for cell in sorted(set(liberty) | set(lef)):
            decisions[cell] = judge(cell, liberty.get(cell), lef.get(cell, ""))
    except (ParseError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 2

    # LISTS
    approved = [cell for cell, (reason, _) in decisions.items() if not reason]
    physical = [cell for cell, (_, detail) in decisions.items() if detail == "physical"]
    barred = [cell for cell, (reason, _) in decisions.items() if reason]
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    (arguments.out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in barred))
    (arguments.out / "physical.txt").write_text("".join(f"{cell}\n" for cell in physical))

    # SUMMARY
    rules = {
        "fractional_drive": "drive below x1",
        "three_input_group": "AND-OR or OR-AND gate with a three-input group",
        "slvt_sequential": "SLVT flip-flop or clock gate",
        "no_timing_view": "in LEF only, without a Liberty view",
    }
    lines = [
        f"Liberty files read: {len(sources)} in {arguments.liberty_dir}",
        f"LEF files read: {len(arguments.lef)}",
        f"Cells found: {len(decisions)}",
        f"Approved: {len(approved)} (of which {len(physical)} tap, filler and decap cells, exempt)",
        f"Barred: {len(barred)}",
        "",
    ]
    for reason, text in rules.items():
        cells = [cell for cell, (cause, _) in decisions.items() if cause == reason]
        lines.append(f"{text}: {len(cells)}")
        lines.extend(f"  {cell}" for cell in cells)
        lines.append("")

    lines.append("AND-OR and OR-AND functions, by input groups:")
    families = {}
    for cell, (reason, detail) in decisions.items():
        base = CELL_NAME.match(cell).group("base")
        if detail == "physical":
            continue
        function = DRIVE.match(base).group("function")
        groups = and_or_groups(function)
        if groups is not None:
            verdict = "barred" if 3 in groups else "kept"
            families[function] = f"groups {'-'.join(map(str, groups))}, {verdict} by this rule"
    lines.extend(f"  {function}: {verdict}" for function, verdict in sorted(families.items()))
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")

    print(f"cell_list: {len(approved)} approved, {len(barred)} barred, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
