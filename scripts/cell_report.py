#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "genvar", "timeunit", "timeprecision",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(
    rf"^(?P<type>{IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?(?P<name>{IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\((?P<pins>.*)\)$",
    re.S,
)
SLVT_SUFFIX = "_ASAP7_75t_SL"


class ParseError(Exception):
    pass


def read_list(path):
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise ParseError(f"{path} is empty")
    return set(names)


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "/*" in text or "(*" in text:
        raise ParseError("unterminated comment or attribute")
    return text


def read_modules(path):
    """Return {module: [(cell type, instance name)]} for a structural netlist."""
    text = strip_text(path.read_text(errors="replace"))
    modules = {}
    for match in re.finditer(r"\bmodule\s+([^\s(;#]+)\s*([(;#])(.*?)\bendmodule\b", text, re.S):
        name, opening, body = match.group(1), match.group(2), match.group(3)
        header_end = -1 if opening == ";" else body.find(";")
        if opening != ";" and header_end < 0:
            raise ParseError(f"module {name} has no end to its port list")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ParseError(f"module {name}: cannot read statement '{statement[:120]}'")
            instances.append((instance.group("type"), instance.group("name")))
        modules[name] = instances
    leftover = re.sub(r"\bmodule\b.*?\bendmodule\b", " ", text, flags=re.S)
    leftover = re.sub(r"`\w+[^\n]*", " ", leftover)
    if leftover.strip():
        raise ParseError(f"text outside any module: '{leftover.strip()[:120]}'")
    if not modules:
        raise ParseError("no module found")
    return modules


def find_top(modules):
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise ParseError(f"no single top module among {', '.join(sorted(tops)) or 'none'}")
    return tops[0]


def flatten(modules, top, macros):
    """Count leaf cell instances under top, descending into the netlist's own modules."""
    counts = collections.Counter()
    stack = [(top, 1, (top,))]
    while stack:
        module, factor, path = stack.pop()
        for cell, _ in modules[module]:
            if cell in modules and cell not in macros:
                if cell in path:
                    raise ParseError(f"module {cell} instantiates itself")
                stack.append((cell, factor, path + (cell,)))
            else:
                counts[cell] += factor
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="folder of the approved cell list")
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block of this level")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of standard-cell instances")
    arguments = parser.parse_args()

    try:
        approved = read_list(arguments.cells / "approved.txt")
        physical = read_list(arguments.cells / "physical.txt")
        modules = read_modules(arguments.netlist)
        if arguments.top is None:
            arguments.top = find_top(modules)
        if arguments.top not in modules:
            raise ParseError(f"top module {arguments.top} is not in the netlist")
        counts = flatten(modules, arguments.top, set(arguments.macro))
    except (ParseError, OSError, UnicodeError) as error:
        print(f"cell_report: {arguments.netlist}: {error}", file=sys.stderr)
        return 2

    # COUNTS
    macros = {cell: count for cell, count in counts.items() if cell in arguments.macro}
    cells = {cell: count for cell, count in counts.items() if cell not in arguments.macro}
    outside = {cell: count for cell, count in cells.items() if cell not in approved}
    logic = sum(count for cell, count in cells.items() if cell not in physical)
    slvt = sum(count for cell, count in cells.items() if cell.endswith(SLVT_SUFFIX) and cell not in physical)
    share = 100.0 * slvt / logic if logic else 0.0

    # REPORT
    print(f"Level {arguments.top}, netlist {arguments.netlist}")
    print(f"  standard-cell instances       {sum(cells.values())}")
    print(f"  without tap, filler and decap {logic}")
    for macro, count in sorted(macros.items()):
        print(f"  macro {macro:<24}{count}")
    print(f"  SLVT instances                {slvt} ({share:.2f}%, limit {arguments.slvt_limit:g}%)")
    print(f"  outside the approved list     {sum(outside.values())}")
    for cell, count in sorted(outside.items()):
        print(f"    {cell} {count}")

    failed = False
    if outside:
        print("FAIL: instances outside the approved cell list")
        failed = True
    if share > arguments.slvt_limit:
        print(f"FAIL: SLVT share {share:.2f}% is over {arguments.slvt_limit:g}%")
        failed = True
    if not logic:
        print("FAIL: no standard-cell instance found")
        failed = True
    if not failed:
        print("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
