import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_sim
from scan_port_cut import ASSIGN, BUFFERS, INVERTERS, drivers, net_name, reconnect, reference


# PARTITION PIN CONNECTIONS
# A pin of a partition instance is written as one bit or as a concatenation
# of single bits. Each item keeps its place in the text, so that a copy can
# swap one bit and leave the rest of the netlist as the router wrote it.
def pin_items(text, instance, pin):
    header = re.compile(r"^\s*\S+\s+" + re.escape(gate_sim.escape(instance).strip()) + r"\s+\(", re.M)
    match = header.search(text)
    if not match:
        raise SystemExit(f"no instance {instance} in the netlist text")
    end = text.index(";", match.end())
    opening = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, match.end(), end)
    if not opening:
        raise SystemExit(f"no pin {pin} on {instance}")
    items = []
    start = None
    depth = 1
    position = opening.end()
    while depth:
        word = gate_sim.TOKEN.match(text, position)
        if not word:
            raise SystemExit(f"unread connection of {instance}/{pin}")
        position = word.end()
        if word.lastgroup == "space":
            continue
        token = word.group()
        if token in ("(", "{"):
            depth += 1
        elif token in (")", "}"):
            depth -= 1
        if token in ("(", ")", "{", "}") or (token == "," and depth == 2):
            if start is not None:
                items.append((start, word.start()))
                start = None
        elif start is None:
            if token == "," or depth > 2:
                raise SystemExit(f"connection of {instance}/{pin} is not a list of single bits")
            start = word.start()
    return [(first, last, text[first:last].rstrip()) for first, last in items]


def bit_name(item):
    return re.sub(r"\s+", "", item[2]).lstrip("\\")


def block_port(block, pin):
    for name, direction, msb, lsb in block.ports:
        if name == pin:
            return direction, msb, lsb
    raise SystemExit(f"{block.name} has no port {pin}")


def partition_bits(text, block, instance, pin):
    _, msb, lsb = block_port(block, pin)
    width = 1 if msb is None else abs(msb - lsb) + 1
    items = pin_items(text, instance, pin)
    if len(items) != width or any(re.search(r"\[\s*\d+\s*:\s*\d+\s*\]$", item[2]) for item in items):
        raise SystemExit(f"{instance}/{pin} is not connected as {width} single bits")
    return items


def bit_label(block, pin, index):
    _, msb, lsb = block_port(block, pin)
    if msb is None:
        return pin
    return f"{pin}[{msb - index if msb >= lsb else msb + index}]"


def split_pin(block, text):
    match = re.fullmatch(r"([^/]+)/(\w+)(?:\[(\d+)\])?", text)
    if not match:
        raise SystemExit(f"{text} is not instance/pin or instance/pin[bit]")
    instance, pin = match.group(1), match.group(2)
    direction, msb, lsb = block_port(block, pin)
    if msb is None and match.group(3) is None:
        return instance, pin, direction, 0
    if msb is None or match.group(3) is None or not min(msb, lsb) <= int(match.group(3)) <= max(msb, lsb):
        raise SystemExit(f"{text} names no single bit of {pin}")
    return instance, pin, direction, abs(msb - int(match.group(3)))


# SCAN NETS OF THE PARTITIONS
def scan_nets(text, module, block, pin):
    found = {}
    for cell, instance, _ in module.instances:
        if cell == block.name:
            for index, item in enumerate(partition_bits(text, block, instance, pin)):
                found[bit_name(item)] = (instance, bit_label(block, pin, index), item)
    return found


# The port is followed forward through buffers, inverters and assigns to the
# net on a partition scan_in pin.
def chain_to_partition(module, text, port, targets):
    following = {}
    for cell, name, connections in module.instances:
        if cell.startswith(BUFFERS + INVERTERS) and connections.get("A") and connections.get("Y"):
            following.setdefault(net_name(connections["A"]), []).append(net_name(connections["Y"]))
    for match in ASSIGN.finditer(text):
        following.setdefault(reference(match.group(4)), []).append(reference(match.group(2)))
    queue = [port]
    seen = set()
    while queue:
        net = queue.pop()
        if net in targets:
            return targets[net]
        if net not in seen:
            seen.add(net)
            queue += following.get(net, [])
    raise SystemExit(f"{port} reaches no partition scan_in pin")


# The port is followed back to the partition scan_out pin, and the last link
# in front of that pin is the one that the bad copy moves.
def chain_from_partition(module, text, port, sources):
    driven = drivers(module)
    inputs = {name: net_name(connections.get("A", [])) for _, name, connections in module.instances}
    assigned = {reference(match.group(2)): match for match in ASSIGN.finditer(text)}
    net = port
    link = None
    seen = set()
    while net not in seen and net not in sources:
        seen.add(net)
        if net in driven and driven[net][0].startswith(BUFFERS + INVERTERS):
            link = driven[net][1]
            net = inputs[link]
        elif net in assigned:
            link = assigned[net]
            net = reference(link.group(4))
        else:
            raise SystemExit(f"{port} does not lead back to a partition scan_out pin")
    if net not in sources:
        raise SystemExit(f"{port} lies on a loop of buffers")
    if link is None:
        raise SystemExit(f"no buffer, inverter or assign between {port} and its partition")
    return link, sources[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--in-port", required=True, help="scan_in bit whose chain goes to a partition")
    parser.add_argument("--data-pin", required=True, help="instance/pin[bit], a non-scan partition input")
    parser.add_argument("--out-port", required=True, help="scan_out bit driven from a partition")
    parser.add_argument("--driver-pin", required=True, help="instance/pin[bit], a non-scan partition output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    module = gate_sim.read_netlists([args.netlist])[args.top]
    block = gate_sim.read_netlists([args.block_netlist])[args.block]
    text = Path(args.netlist).read_text()

    # SCAN_IN ON A PARTITION DATA PIN
    instance, pin, direction, index = split_pin(block, args.data_pin)
    if direction != "input" or pin.startswith("scan"):
        raise SystemExit(f"{pin} is not a data input of {args.block}")
    first, last, original = partition_bits(text, block, instance, pin)[index]
    scan_instance, scan_pin, (_, _, scan_text) = chain_to_partition(
        module, text, args.in_port, scan_nets(text, module, block, "scan_in"))
    (out / "scan_in_to_partition_data.v").write_text(text[:first] + scan_text + text[last:])
    print(f"scan_in_to_partition_data.v: {args.data_pin} moved from {original} onto {scan_text}, "
          f"which {args.in_port} drives on {scan_instance}/{scan_pin}")

    # SCAN_OUT FROM A PARTITION DATA PIN
    instance, pin, direction, index = split_pin(block, args.driver_pin)
    if direction != "output" or pin.startswith("scan"):
        raise SystemExit(f"{pin} is not a data output of {args.block}")
    driver_text = partition_bits(text, block, instance, pin)[index][2]
    link, (scan_instance, scan_pin, _) = chain_from_partition(
        module, text, args.out_port, scan_nets(text, module, block, "scan_out"))
    if isinstance(link, str):
        changed = reconnect(text, link, "A", driver_text, cell="(?:BUF|HB|INV|CKINV)", kind="buffer")
        moved = f"A of {link}"
    else:
        changed = text[:link.start(4)] + driver_text + text[link.end(4):]
        moved = f"the assign to {reference(link.group(2))}"
    (out / "scan_out_from_partition_output.v").write_text(changed)
    print(f"scan_out_from_partition_output.v: {moved} in front of {args.out_port} moved from "
          f"{scan_instance}/{scan_pin} onto {driver_text}, {args.driver_pin}")

if __name__ == "__main__":
    main()
