import argparse
import re
from pathlib import Path

import gate_sim

CHECK = "scan_shift_check"
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+$")


# CHAIN LISTS
# A list holds "chain N clock C length L" and then the L flops from scan_in to
# scan_out. A partition's list is read once for each copy, with the copy's
# instance name and the top port of its chain 0.
def read_chain_list(path, instance, first):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line.strip())
        if header:
            index, clock, length = header.groups()
            chains.append({"port": first + int(index), "clock": clock, "length": int(length),
                           "instance": instance, "flops": []})
        elif line.strip():
            if not chains:
                raise ValueError(f"{path}: flop before the first chain header")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['port'] - first} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['length']}")
    return chains


def parse_chain_argument(text):
    path, _, rest = text.partition(":")
    if not rest:
        return path, "", 0
    instance, _, first = rest.partition(":")
    return path, instance, int(first or 0)


# BENCH
def write_bench(path, top_module, chains, cells, clocks, held, period_ns):
    ports = top_module.ports
    length_max = max(chain["length"] for chain in chains)
    walk_start = length_max
    cycles = walk_start + len(chains) + length_max + 4
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]

    lines.append("  // PORTS")
    lines.append("  logic shift_clk = 1'b0;")
    for name, direction, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input" and name in clocks:
            lines.append(f"  wire {width}{name} = shift_clk;")
        elif direction == "input" and name == "scan_in":
            lines.append(f"  logic {width}{name} = '0;")
        elif direction == "input":
            lines.append(f"  wire {width}{gate_sim.escape(name)} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {width}{gate_sim.escape(name)};")
    connections = ",\n".join(f"    .{gate_sim.escape(name)}({gate_sim.escape(name)})" for name, _, _, _ in ports)
    lines += ["", f"  {gate_sim.escape(top_module.name)} dut (", connections, "  );", ""]
    lines.append(f"  always #{period_ns / 2} shift_clk = ~shift_clk;")
    lines.append("")

    lines.append("  // CHAINS")
    lines.append("  int cycle = 0;")
    for number, chain in enumerate(chains):
        length = chain["length"]
        prefix = "dut." + (gate_sim.escape(chain["instance"]) + "." if chain["instance"] else "")
        invert = []
        lines.append(f"  wire [{length - 1}:0] probe_{number};")
        for position, flop in enumerate(chain["flops"]):
            cell, output = cells[(chain["instance"], flop)]
            invert.append("1" if output == "QN" else "0")
            lines.append(f"  assign probe_{number}[{position}] = {prefix}{gate_sim.escape(flop)}.{output};")
        mask = "".join(reversed(invert))
        lines.append(f"  localparam logic [{length - 1}:0] INVERT_{number} = {length}'b{mask};")
        lines.append(f"  logic [{length - 1}:0] model_{number} = 'x;")
        lines.append(f"  int first_known_{number} = -1;")
        lines.append(f"  int errors_{number} = 0;")
        shift_in = f"scan_in[{chain['port']}]"
        update = f"{{model_{number}[{length - 2}:0], {shift_in}}}" if length > 1 else shift_in
        lines.append(f"  always @(posedge shift_clk) model_{number} <= {update} ^ INVERT_{number};")
        lines.append("")

    lines.append("  // SHIFT AND COMPARE")
    lines.append("  // Each chain gets the alternating pattern at its own phase, then one")
    lines.append("  // walking one at its own cycle, so that crossed chains are told apart.")
    lines.append("  always @(negedge shift_clk) begin")
    for number, chain in enumerate(chains):
        port = chain["port"]
        length = chain["length"]
        lines += [
            f"    if (first_known_{number} < 0 && !$isunknown(scan_out[{port}])) first_known_{number} = cycle;",
            f"    if (probe_{number} !== model_{number} || scan_out[{port}] !== model_{number}[{length - 1}]) begin",
            f"      errors_{number}++;",
            f"      if (errors_{number} <= 3) begin",
            f"        for (int k = 0; k < {length}; k++) begin",
            f"          if (probe_{number}[k] !== model_{number}[k]) begin",
            f"            $display(\"MISMATCH chain {port} shift %0d position %0d got %b want %b\", cycle, k, probe_{number}[k], model_{number}[k]);",
            "            break;",
            "          end",
            "        end",
            f"        if (scan_out[{port}] !== model_{number}[{length - 1}])",
            f"          $display(\"MISMATCH chain {port} shift %0d scan_out got %b want %b\", cycle, scan_out[{port}], model_{number}[{length - 1}]);",
            "      end",
            "    end",
            f"    scan_in[{port}] <= cycle < {walk_start} ? 1'(cycle + {port}) : cycle == {walk_start} + {number};",
        ]
    lines.append("    cycle++;")
    lines.append(f"    if (cycle == {cycles}) begin")
    for number, chain in enumerate(chains):
        lines.append(f"      $display(\"CHAIN {chain['port']} listed {chain['length']} measured %0d errors %0d\", first_known_{number} + 1, errors_{number});")
    total = " + ".join(f"errors_{number}" for number in range(len(chains)))
    lines.append(f"      $display(\"SCAN SHIFT %s\", ({total}) == 0 ? \"PASS\" : \"FAIL\");")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="LIST or LIST:INSTANCE:FIRST_PORT")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise FileNotFoundError(f"netlist {path} not found")
        modules = gate_sim.read_netlists(args.netlist)
        if args.top not in modules:
            raise LookupError(f"no module {args.top} in {', '.join(args.netlist)}")
        top = modules[args.top]

        chains = []
        for text in args.chains:
            path, instance, first = parse_chain_argument(text)
            if not Path(path).is_file():
                raise FileNotFoundError(f"chain list {path} not found")
            chains += read_chain_list(path, instance, first)
        ports = [chain["port"] for chain in chains]
        if len(set(ports)) != len(ports):
            raise ValueError("two chains share a scan port")

        # Every listed flop must be a scan cell of the netlist, and every scan
        # cell of the netlist must be listed.
        instance_module = {"": top}
        for cell, name, _ in top.instances:
            if cell in modules:
                instance_module[name] = modules[cell]
        cells = {}
        scan_cells = set()
        spare_flops = 0
        for instance, module in instance_module.items():
            for cell, name, connections in module.instances:
                if cell in modules:
                    continue
                output = "QN" if "QN" in connections else "Q" if "Q" in connections else None
                cells[(instance, name)] = (cell, output)

                # An unused spare flop, with its output open, stays out of
                # the chains until a change wires it in.
                if SPARE_FLOP.match(name) and output is None:
                    spare_flops += 1
                    continue
                if "SI" in connections:
                    scan_cells.add((instance, name))
        listed = set()
        for chain in chains:
            if chain["instance"] not in instance_module:
                raise LookupError(f"no instance {chain['instance']} in {args.top}")
            for flop in chain["flops"]:
                key = (chain["instance"], flop)
                if key not in scan_cells:
                    raise LookupError(f"chain {chain['port']} lists {flop}, which is no scan cell of the netlist")
                if cells[key][1] is None:
                    raise LookupError(f"{flop} drives nothing from Q or QN")
                if key in listed:
                    raise LookupError(f"{flop} is listed twice")
                listed.add(key)
        unlisted = scan_cells - listed
        if unlisted:
            example = sorted(unlisted)[0]
            raise LookupError(f"{len(unlisted)} scan cells are in no chain list, for example {'.'.join(filter(None, example))}")

        clocks = {chain["clock"] for chain in chains}
        port_names = {name for name, _, _, _ in top.ports}
        if not clocks <= port_names or "scan_in" not in port_names or "scan_out" not in port_names:
            raise LookupError(f"{args.top} lacks a clock or scan port of the chain lists")
        held = {}
        for text in args.hold:
            name, _, value = text.partition("=")
            if name not in port_names:
                raise LookupError(f"held input {name} is no port of {args.top}")
            held[name] = int(value)

        models = gate_sim.model_files(args.kit_models, args.models, modules, args.top, work / "cells")
        bench = work / "scan_shift_bench.sv"
        cycles = write_bench(bench, top, chains, cells, clocks, held, args.period_ns)
    except (OSError, ValueError, LookupError) as error:
        gate_sim.fail(CHECK, str(error))

    print(f"{CHECK}: {len(chains)} chains, {len(listed)} flops, {cycles} shift cycles at {args.period_ns} ns, "
          f"{spare_flops} unused spare flops left out")
    passed, verdict = gate_sim.simulate(args.sim, models + args.netlist + [str(bench)],
                                        "scan_shift_bench", work, "SCAN SHIFT")
    log = (work / "sim.log").read_text()

    # Results by chain, with the flop named at the first mismatches.
    names = {chain["port"]: chain for chain in chains}
    faults = []
    reported = re.findall(r"^CHAIN (\d+) listed (\d+) measured (\d+) errors (\d+)", log, re.M)
    if len(reported) != len(chains):
        faults.append(f"the bench reported {len(reported)} of {len(chains)} chains")
    for port, listed_length, measured, errors in reported:
        if measured != listed_length:
            faults.append(f"chain {port}: {listed_length} flops listed, scan_out known after {measured} shifts")
        if errors != "0":
            faults.append(f"chain {port}: wrong data in {errors} shifts")
    for port, cycle, position in re.findall(r"^MISMATCH chain (\d+) shift (\d+) position (\d+)", log, re.M):
        chain = names[int(port)]
        where = f"{chain['instance']}." if chain["instance"] else ""
        faults.append(f"chain {port}: shift {cycle}: first wrong flop at position {position} "
                      f"({where}{chain['flops'][int(position)]})")
    for port, cycle in re.findall(r"^MISMATCH chain (\d+) shift (\d+) scan_out", log, re.M):
        faults.append(f"chain {port}: shift {cycle}: scan_out wrong")
    for fault in faults:
        print(f"{CHECK}: {fault}")
    if not passed or faults:
        gate_sim.fail(CHECK, verdict if not passed else f"{len(faults)} faults")
    print(f"{CHECK}: PASS: {len(chains)} chains of {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)} flops shift their patterns through")


if __name__ == "__main__":
    main()
