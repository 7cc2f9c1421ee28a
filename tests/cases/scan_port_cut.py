import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim

BUFFERS = ("BUF", "HB")


def net_name(words):
    return "".join(words)


# The first buffer on a port, or the first inverter on it, gives the net that
# the bad copies connect to.
def first_cell(module, port, prefixes):
    for cell, name, connections in module.instances:
        if cell.startswith(prefixes) and net_name(connections.get("A", [])) == port:
            return name, net_name(connections["Y"])
    raise SystemExit(f"no {'/'.join(prefixes)} cell on {port}")


def reconnect(text, flop, pin, value):
    name = re.escape(gate_sim.escape(flop).strip())
    pattern = re.compile(r"(^\s*SDFH\S+\s+" + name + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))", re.S | re.M)
    changed, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} of scan flop {flop} in the netlist text")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, help="scan_in bit whose first buffer also drives a D pin")
    parser.add_argument("--data-flop", required=True, help="flop whose D pin moves onto that buffer")
    parser.add_argument("--tied-flop", required=True, help="flop whose SE pin is tied low")
    parser.add_argument("--inverted-flop", required=True, help="flop whose SE pin moves onto an inverted scan_en")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    module = gate_sim.read_netlists([args.netlist])[args.top]
    text = Path(args.netlist).read_text()

    # SCAN_IN ON A D PIN
    buffer, scan_net = first_cell(module, args.port, BUFFERS)
    (out / "scan_in_to_data.v").write_text(reconnect(text, args.data_flop, "D", gate_sim.escape(scan_net)))
    print(f"scan_in_to_data.v: D of {args.data_flop} moved onto {scan_net}, the output of {buffer} on {args.port}")

    # SE TIED LOW
    (out / "enable_tied.v").write_text(reconnect(text, args.tied_flop, "SE", "1'b0"))
    print(f"enable_tied.v: SE of {args.tied_flop} tied to 1'b0")

    # SE ON AN INVERTED SCAN_EN
    inverter, inverted_net = first_cell(module, args.scan_en, ("INV",))
    (out / "enable_inverted.v").write_text(reconnect(text, args.inverted_flop, "SE", gate_sim.escape(inverted_net)))
    print(f"enable_inverted.v: SE of {args.inverted_flop} moved onto {inverted_net}, the output of {inverter} "
          f"on {args.scan_en}")


if __name__ == "__main__":
    main()
