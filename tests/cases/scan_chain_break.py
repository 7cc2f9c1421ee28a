import argparse
import re
from pathlib import Path

# BROKEN LINK
CHAIN = 3
POSITION = 100


def chain_flops(lines):
    start = None
    for number, line in enumerate(lines):
        if re.match(rf"chain {CHAIN} ", line):
            start = number + 1
        elif start is not None and line.startswith("chain "):
            return start, number
    if start is None:
        raise SystemExit(f"no chain {CHAIN} in the chain list")
    return start, len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = Path(args.chains).read_text().splitlines()
    start, end = chain_flops(lines)
    first = start + POSITION
    if first + 1 >= end:
        raise SystemExit(f"chain {CHAIN} is shorter than {POSITION + 2} flops")
    # Two neighbours swapped in the list.
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    (out / "chains_swapped.txt").write_text("\n".join(lines) + "\n")
    print(f"chains_swapped.txt: chain {CHAIN} positions {POSITION} and {POSITION + 1} swapped")

    # One scan input cut from the chain and tied low in the netlist.
    flop = lines[first].strip().replace("\\", "")
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"(^\s*\S+\s+\\" + re.escape(flop) + r"\s+\([^;]*?\.SI\()([^)]*)(\))", re.S | re.M)
    cut, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise SystemExit(f"no scan input of {flop} in {args.netlist}")
    (out / "netlist_cut.v").write_text(cut)
    print(f"netlist_cut.v: scan input of {flop} (chain {CHAIN}) tied low")


if __name__ == "__main__":
    main()
