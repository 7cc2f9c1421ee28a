#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


def remove_outputs(text, top, ports):
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ValueError(f"module {top} with a port list not found")
    header = match.group(1)
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        raise ValueError(f"module {top} has no endmodule")
    body = text[body_start:body_end]
    wires = []

    for port in ports:
        name = re.escape(port)
        ansi = re.search(rf"\boutput\b[^,()]*?(\[[^\]]*\])?\s*{name}\s*(?=,|$)", header)
        if ansi:
            header = header[:ansi.start()] + header[ansi.end():]
            wires.append(f"  wire {ansi.group(1) or ''} {port};\n")
        else:
            plain = re.search(rf"(^|,)\s*{name}\s*(?=,|$)", header)
            if not plain:
                raise ValueError(f"{port} is not a port of {top}")
            header = header[:plain.start()] + header[plain.end():]
            declaration = re.search(rf"\boutput\b\s*(?:wire\s*)?(\[[^\]]*\])?\s*{name}\s*;", body)
            if not declaration:
                raise ValueError(f"no output declaration of {port}")
            has_wire = re.search(rf"\bwire\b\s*(\[[^\]]*\])?\s*{name}\s*;", body)
            replacement = "" if has_wire else f"wire {declaration.group(1) or ''} {port};"
            body = body[:declaration.start()] + replacement + body[declaration.end():]
        header = re.sub(r"^\s*,", "", header)
        header = re.sub(r",\s*,", ",", header)
        header = re.sub(r",\s*$", "", header)

    return text[:match.start()] + f"module {top} ({header});\n" + "".join(wires) + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output to turn into a wire")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        text = arguments.netlist.read_text()
        arguments.out.write_text(remove_outputs(text, arguments.top, arguments.port))
    except (ValueError, OSError) as error:
        print(f"remove_outputs: {arguments.netlist}: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
