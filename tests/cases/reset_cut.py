import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim

BUFFERS = ("BUF", "INV")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", required=True, help="the flop that loses its reset")
    parser.add_argument("--reset-flop", required=True, help="the register that holds the reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = gate_sim.read_netlists([args.netlist])[args.top]
    drivers = {}
    by_name = {}
    for cell, name, connections in module.instances:
        by_name[name] = (cell, connections)
        for pin, nets in connections.items():
            if pin in ("Y", "QN", "Q"):
                drivers[nets[0]] = (cell, name, connections)
    if args.flop not in by_name or args.reset_flop not in by_name:
        raise SystemExit(f"{args.flop} or {args.reset_flop} is not in {args.top}")
    reset_net = by_name[args.reset_flop][1]["QN"][0]

    # The released reset is 1, so the register's QN is 0, and every inverter
    # on the way flips it.
    def released_value(net):
        value = 0
        while net != reset_net:
            if net not in drivers or not drivers[net][0].startswith(BUFFERS):
                return None
            cell, _, connections = drivers[net]
            value ^= cell.startswith("INV")
            net = connections["A"][0]
        return value

    # The pin of the D input's gate that carries the reset is tied to its
    # released value, so the flop keeps its unknown start value.
    data_net = by_name[args.flop][1]["D"][0]
    cell, gate, connections = drivers[data_net]
    for pin, nets in connections.items():
        if pin in ("Y",):
            continue
        value = released_value(nets[0])
        if value is not None:
            break
    else:
        raise SystemExit(f"no input of {gate} ({cell}) carries the reset")

    text = Path(args.netlist).read_text()
    name = re.escape(gate_sim.escape(gate).strip())
    pattern = re.compile(r"(^\s*" + re.escape(cell) + r"\s+" + name + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S | re.M)
    cut, count = pattern.subn(rf"\g<1>1'b{value}\g<3>", text, count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {gate} not found in the netlist text")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(cut)
    print(f"{args.out}: {gate}/{pin} ({cell}, D of {args.flop}) tied to {value}, in place of the reset")


if __name__ == "__main__":
    main()
