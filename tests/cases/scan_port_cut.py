import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
NOT_GATES = BUFFERS + INVERTERS + ("SDF", "DFF", "ASYNC", "DHL", "DLL", "ICG", "TIE", "TAP", "DECAP", "FILLER")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REFERENCE = r"\\\S+\s+|[A-Za-z_][\w$]*(?:\[\d+\])?\s*"
ASSIGN = re.compile(r"^(\s*assign\s+)(" + REFERENCE + r")(=\s*)(" + REFERENCE + r");", re.M)
OUTPUTS = ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN")


def net_name(words):
    return "".join(words)


# The first buffer on a port, or the first inverter on it, gives the net that
# the bad copies connect to. The placed netlist has no input buffers yet, so
# the port itself stands in for a missing buffer where that is allowed.
def first_cell(module, port, prefixes, optional=False):
    for cell, name, connections in module.instances:
        if cell.startswith(prefixes) and net_name(connections.get("A", [])) == port:
            return name, net_name(connections["Y"])
    if optional:
        return None, port
    raise SystemExit(f"no {'/'.join(prefixes)} cell on {port}")


def reconnect(text, flop, pin, value, cell="SDFH", kind="scan flop"):
    name = re.escape(gate_sim.escape(flop).strip())
    pattern = re.compile(r"(^\s*" + cell + r"\S+\s+" + name + r"\s+\([^;]*?\." + pin + r"\()([^)]*)(\))",
                         re.S | re.M)
    changed, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} of {kind} {flop} in the netlist text")
    return changed


def drivers(module):
    found = {}
    for cell, name, connections in module.instances:
        for pin in OUTPUTS:
            if connections.get(pin):
                found[net_name(connections[pin])] = (cell, name, pin)
    return found


def reference(word):
    return word.strip().lstrip("\\")


# The buffers, inverters and assigns in front of a scan_out port are followed
# back to the first of them, which must sit on the QN pin of a scan flop. The
# placed netlist has an assign there, the final one an output buffer.
def chain_start(module, text, port):
    driven = drivers(module)
    inputs = {name: net_name(connections.get("A", [])) for _, name, connections in module.instances}
    assigned = {reference(match.group(2)): match for match in ASSIGN.finditer(text)}
    net = port
    start = None
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in driven and driven[net][0].startswith(BUFFERS + INVERTERS):
            start = driven[net][1]
            net = inputs[start]
        elif net in assigned:
            start = assigned[net]
            net = reference(start.group(4))
        else:
            break
    if start is None:
        raise SystemExit(f"no buffer, inverter or assign in front of {port}")
    if net not in driven or not driven[net][0].startswith("SDFH") or driven[net][2] != "QN":
        raise SystemExit(f"the buffers in front of {port} do not start at the QN pin of a scan flop")
    return start, driven[net]


def gate_driver(module, net):
    driven = drivers(module).get(net)
    if driven is None or driven[2] != "Y" or driven[0].startswith(NOT_GATES) or not KIT_CELL.search(driven[0]):
        raise SystemExit(f"net {net} is not the output of a logic gate")
    return driven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, help="scan_in bit whose first buffer also drives a D pin")
    parser.add_argument("--data-flop", required=True, help="flop whose D pin moves onto that buffer")
    parser.add_argument("--tied-flop", required=True, help="flop whose SE pin is tied low")
    parser.add_argument("--inverted-flop", required=True, help="flop whose SE pin moves onto an inverted scan_en")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--out-port", required=True, help="scan_out bit whose buffers move onto a gate output")
    parser.add_argument("--gate-net", required=True, help="output net of a logic gate that feeds those buffers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    module = gate_sim.read_netlists([args.netlist])[args.top]
    text = Path(args.netlist).read_text()

    # SCAN_IN ON A D PIN
    buffer, scan_net = first_cell(module, args.port, BUFFERS, optional=True)
    scan_reference = gate_sim.escape(scan_net) if buffer else args.port
    (out / "scan_in_to_data.v").write_text(reconnect(text, args.data_flop, "D", scan_reference))
    where = f"the output of {buffer} on {args.port}" if buffer else "the port itself"
    print(f"scan_in_to_data.v: D of {args.data_flop} moved onto {scan_net}, {where}")

    # SE TIED LOW
    (out / "enable_tied.v").write_text(reconnect(text, args.tied_flop, "SE", "1'b0"))
    print(f"enable_tied.v: SE of {args.tied_flop} tied to 1'b0")

    # SE ON AN INVERTED SCAN_EN
    inverter, inverted_net = first_cell(module, args.scan_en, ("INV",))
    (out / "enable_inverted.v").write_text(reconnect(text, args.inverted_flop, "SE", gate_sim.escape(inverted_net)))
    print(f"enable_inverted.v: SE of {args.inverted_flop} moved onto {inverted_net}, the output of {inverter} "
          f"on {args.scan_en}")

    # SCAN_OUT FROM A GATE
    # The check must name the gate, so its pin, instance and cell are written
    # beside the copy for the make target to compare with.
    start, (_, flop, _) = chain_start(module, text, args.out_port)
    gate_cell, gate, gate_pin = gate_driver(module, args.gate_net)
    if isinstance(start, str):
        text = reconnect(text, start, "A", gate_sim.escape(args.gate_net), cell="(?:BUF|HB|INV|CKINV)", kind="buffer")
        link = f"A of {start} in front of {args.out_port}"
    else:
        text = text[:start.start(4)] + gate_sim.escape(args.gate_net) + text[start.end(4):]
        target = reference(start.group(2))
        link = f"the assign to {target}" + (f" in front of {args.out_port}" if target != args.out_port else "")
    (out / "scan_out_from_gate.v").write_text(text)
    (out / "scan_out_from_gate.driver").write_text(f"{gate_pin} of {gate} ({gate_cell})\n")
    print(f"scan_out_from_gate.v: {link} moved from QN of {flop} onto {args.gate_net}, "
          f"the {gate_pin} output of {gate} ({gate_cell})")


if __name__ == "__main__":
    main()
