import argparse
import re
from pathlib import Path

import gate_sim

CHECK = "reset_state_check"


def pairs(texts, kind):
    found = {}
    for text in texts:
        name, separator, value = text.partition("=")
        if not separator:
            raise ValueError(f"{kind} '{text}' is not NAME=VALUE")
        found[name] = value
    return found


# BENCH
# Every reset is asserted from time zero, while the netlist and the memories
# hold X, and released between two edges of its clock. Control outputs are
# read at every falling edge of their clock from the settle edge on, and
# must never be unknown.
def write_bench(path, top, clocks, resets, outputs, held, reset_cycles, run_cycles, settle):
    widths = {name: (msb, lsb) for name, _, msb, lsb in top.ports}
    lines = ["`timescale 1ns/1ps", "module reset_state_bench;", ""]

    lines.append("  // PORTS")
    for name, direction, msb, lsb in top.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        elif direction == "input":
            lines.append(f"  wire {width}{gate_sim.escape(name)} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {width}{gate_sim.escape(name)};")
    connections = ",\n".join(f"    .{gate_sim.escape(name)}({gate_sim.escape(name)})" for name, _, _, _ in top.ports)
    lines += ["", f"  {gate_sim.escape(top.name)} dut (", connections, "  );", ""]

    lines.append("  // CLOCKS AND RESETS")
    for clock, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    for reset, clock in resets.items():
        # The clocks rise at odd multiples of half a period, so the release
        # comes a third of a period after the last rising edge held.
        release = (reset_cycles - 0.5 + 1 / 3) * clocks[clock]
        lines.append(f"  initial #{release:.4f} {reset} = 1'b1;")
    lines.append("")

    lines.append("  // CONTROL OUTPUTS")
    for clock in clocks:
        lines.append(f"  int edges_{clock} = 0;")
        lines.append(f"  always @(posedge {clock}) edges_{clock}++;")
    for output, clock in outputs.items():
        if widths[output][0] is not None:
            raise ValueError(f"control output {output} is a bus")
        lines += [
            f"  int unknown_{output} = 0;",
            f"  int first_{output} = -1;",
            f"  always @(negedge {clock}) begin",
            f"    if (edges_{clock} >= {settle} && $isunknown({output})) begin",
            f"      unknown_{output}++;",
            f"      if (first_{output} < 0) first_{output} = edges_{clock};",
            "    end",
            "  end",
        ]
    lines.append("")

    # The outputs are also read before the first edge, to show that the run
    # starts from X.
    lines.append("  initial begin")
    lines.append(f"    #{min(clocks.values()) / 4:.4f};")
    for output in outputs:
        lines.append(f"    $display(\"START {output} %b\", {output});")
    lines += ["  end", ""]

    # The run ends a fixed number of cycles of the first clock after the last
    # release.
    main_clock = next(iter(clocks))
    last_release = max((reset_cycles - 0.5 + 1 / 3) * clocks[clock] for clock in resets.values())
    lines += ["  initial begin", f"    #{last_release:.4f};",
              f"    repeat ({run_cycles}) @(posedge {main_clock});", f"    @(negedge {main_clock});"]
    for output, clock in outputs.items():
        lines.append(f"    $display(\"OUTPUT {output} clock {clock} unknown %0d first %0d value %b\", "
                     f"unknown_{output}, first_{output}, {output});")
    condition = " + ".join(f"unknown_{output}" for output in outputs)
    lines.append(f"    $display(\"RESET STATE %s\", ({condition}) == 0 ? \"PASS\" : \"FAIL\");")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="PORT=CLOCK, active low")
    parser.add_argument("--output", action="append", required=True, help="PORT=CLOCK")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, others are held at 0")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--run-cycles", type=int, default=300)
    parser.add_argument("--settle", type=int, default=4,
                        help="edges after the reset asserts before the outputs are read")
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
        clocks = {name: float(period) for name, period in pairs(args.clock, "clock").items()}
        resets = pairs(args.reset, "reset")
        outputs = pairs(args.output, "output")
        held = {name: int(value) for name, value in pairs(args.hold, "hold").items()}
        ports = {name: direction for name, direction, _, _ in top.ports}
        for name in list(clocks) + list(resets) + list(held):
            if ports.get(name) != "input":
                raise LookupError(f"{name} is no input of {args.top}")
        for name in outputs:
            if ports.get(name) != "output":
                raise LookupError(f"{name} is no output of {args.top}")
        for name, clock in list(resets.items()) + list(outputs.items()):
            if clock not in clocks:
                raise LookupError(f"{name} names {clock}, which is no clock of the run")
        models = gate_sim.model_files(args.kit_models, args.models, modules, args.top, work / "cells")
        bench = work / "reset_state_bench.sv"
        write_bench(bench, top, clocks, resets, outputs, held,
                    args.reset_cycles, args.run_cycles, args.settle)
    except (OSError, ValueError, LookupError) as error:
        gate_sim.fail(CHECK, str(error))

    print(f"{CHECK}: {args.top}, resets {', '.join(resets)} held {args.reset_cycles} cycles, "
          f"then {args.run_cycles} cycles with quiet inputs")
    passed, verdict = gate_sim.simulate(args.sim, models + args.netlist + [str(bench)],
                                        "reset_state_bench", work, "RESET STATE")
    log = (work / "sim.log").read_text()
    reported = re.findall(r"^OUTPUT (\S+) clock (\S+) unknown (\d+) first (-?\d+) value (\S+)", log, re.M)
    starts = dict(re.findall(r"^START (\S+) (\S+)", log, re.M))
    faults = []
    if len(reported) != len(outputs):
        faults.append(f"the bench reported {len(reported)} of {len(outputs)} outputs")
    for output, clock, unknown, first, value in reported:
        print(f"{CHECK}: {output}: {starts.get(output, '?')} before the first edge, "
              f"unknown at {unknown} edges after settling, last {value}")
        if unknown != "0":
            faults.append(f"{output} is unknown at {unknown} {clock} edges, first at edge {first}")
    if not any(value in ("x", "z") for value in starts.values()):
        faults.append("no control output is unknown before the first edge, so the run did not start from X")
    for fault in faults:
        print(f"{CHECK}: {fault}")
    if not passed or faults:
        gate_sim.fail(CHECK, verdict if not passed else f"{len(faults)} control outputs unknown after reset")
    print(f"{CHECK}: PASS: no control output of {args.top} is unknown from edge {args.settle} of the reset on")


if __name__ == "__main__":
    main()
