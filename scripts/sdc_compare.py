#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

GROUPS = {
    "create_clock": "clocks",
    "create_generated_clock": "clocks",
    "set_propagated_clock": "clocks",
    "set_clock_latency": "clocks",
    "set_clock_groups": "exceptions",
    "set_clock_uncertainty": "uncertainty",
    "set_timing_derate": "derates",
    "set_case_analysis": "case analysis",
    "set_logic_zero": "case analysis",
    "set_logic_one": "case analysis",
    "set_input_delay": "input delays",
    "set_output_delay": "output delays",
    "set_load": "port environment",
    "set_driving_cell": "port environment",
    "set_input_transition": "port environment",
    "set_false_path": "exceptions",
    "set_multicycle_path": "exceptions",
    "set_max_delay": "exceptions",
    "set_min_delay": "exceptions",
    "set_disable_timing": "exceptions",
    "set_max_transition": "design rules",
    "set_max_capacitance": "design rules",
    "set_max_fanout": "design rules",
    "current_design": "design",
}
ORDER = ["design", "clocks", "uncertainty", "derates", "case analysis", "input delays", "output delays",
         "port environment", "exceptions", "design rules"]


def commands(path):
    found = []
    pending = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        found.append(" ".join(pending.split()))
        pending = ""
    if pending:
        sys.exit(f"sdc_compare: {path} ends inside a continued command")
    return found


def key(command):
    name = command.split()[0]
    if name not in GROUPS:
        return "unknown", None
    group = GROUPS[name]
    if group in ("input delays", "output delays", "port environment"):
        port = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
        side = "max" if " -max" in command else "min" if " -min" in command else "both"
        return group, (tuple(port), side)
    return group, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the constraints as sign-off read them (its own write_sdc)")
    parser.add_argument("handoff", help="the hand-off constraints, read back and written in the same units")
    parser.add_argument("--label", default="")
    parser.add_argument("--report", help="the sign-off run's report.json, which must have judged --layout")
    parser.add_argument("--layout", help="the final DEF that the hand-off comes from")
    args = parser.parse_args()

    # SAME LAYOUT
    if args.report or args.layout:
        import hashlib
        import json
        if not (args.report and args.layout):
            sys.exit("sdc_compare: --report and --layout go together")
        judged = json.loads(pathlib.Path(args.report).read_text()).get("inputs", {}).get(args.layout)
        if judged != hashlib.sha256(pathlib.Path(args.layout).read_bytes()).hexdigest():
            sys.exit(f"sdc_compare: the sign-off run in {args.report} did not judge {args.layout}")

    reference = commands(args.signoff)
    candidate = commands(args.handoff)
    if not reference:
        sys.exit(f"sdc_compare: {args.signoff} holds no commands")

    # COMMANDS BY GROUP
    counts = {side: collections.Counter(key(command)[0] for command in lines)
              for side, lines in (("signoff", reference), ("handoff", candidate))}
    missing = collections.Counter(reference) - collections.Counter(candidate)
    extra = collections.Counter(candidate) - collections.Counter(reference)
    unknown = [command for command in reference + candidate if key(command)[0] == "unknown"]

    # PORTS
    ports = collections.defaultdict(lambda: {"signoff": set(), "handoff": set()})
    for side, lines in (("signoff", reference), ("handoff", candidate)):
        for command in lines:
            group, port_key = key(command)
            if port_key:
                for port in port_key[0]:
                    ports[port][side].add(command)
    differing_ports = sorted(port for port, sides in ports.items() if sides["signoff"] != sides["handoff"])

    print(f"{args.label}: {len(reference)} commands as sign-off read them, {len(candidate)} in the hand-off")
    print(f"  {'group':<18} {'sign-off':>9} {'hand-off':>9} {'missing':>8} {'extra':>6}")
    for group in ORDER + (["unknown"] if unknown else []):
        group_missing = sum(count for command, count in missing.items() if key(command)[0] == group)
        group_extra = sum(count for command, count in extra.items() if key(command)[0] == group)
        print(f"  {group:<18} {counts['signoff'][group]:>9} {counts['handoff'][group]:>9} {group_missing:>8} {group_extra:>6}")
    print(f"  ports with delays or environment: {len(ports)}, differing: {len(differing_ports)}")
    for port in differing_ports[:20]:
        print(f"    port {port}")
        for command in sorted(ports[port]["signoff"] - ports[port]["handoff"]):
            print(f"      sign-off only: {command}")
        for command in sorted(ports[port]["handoff"] - ports[port]["signoff"]):
            print(f"      hand-off only: {command}")
    for command in list(missing)[:10]:
        if not key(command)[1]:
            print(f"    sign-off only: {command}")
    for command in list(extra)[:10]:
        if not key(command)[1]:
            print(f"    hand-off only: {command}")
    for command in unknown[:10]:
        print(f"    not a known constraint: {command}")

    if missing or extra or unknown:
        print(f"{args.label}: FAIL")
        sys.exit(1)
    print(f"{args.label}: PASS")


if __name__ == "__main__":
    main()
