import argparse
import statistics
import sys


def read_flow(path):
    slacks = {}
    for line in open(path):
        pin, slack = line.rstrip("\n").split("\t")
        slacks[pin.replace("\\", "")] = float(slack)
    return slacks


def read_signoff(path):
    """Hold slack of each endpoint from sign-off's timing facts, in ps."""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            pin = fields[5].replace("\\", "")
            slack = 1000.0 * float(fields[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint and hold slack (ps) from the flow's extraction")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same layout, mode and corner")
    parser.add_argument("--limit", type=float, required=True, help="endpoints under this sign-off slack (ps)")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    if not flow or not signoff:
        print(f"hold_correlation {arguments.name}: FAIL: no endpoints read ({len(flow)} flow, {len(signoff)} sign-off)")
        return 1
    near = [pin for pin, slack in signoff.items() if slack < arguments.limit]
    missing = [pin for pin in near if pin not in flow]
    pairs = [(flow[pin] - signoff[pin], pin) for pin in near if pin in flow]
    if not pairs or len(missing) > 0.01 * len(near):
        print(f"hold_correlation {arguments.name}: FAIL: {len(missing)} of {len(near)} sign-off endpoints not found "
              f"in the flow's report, for example {missing[:1]}")
        return 1
    differences = sorted(difference for difference, pin in pairs)
    worst, worst_pin = max(pairs)
    percentile = differences[int(0.99 * (len(differences) - 1))]
    print(f"hold_correlation {arguments.name}: {len(pairs)} endpoints under {arguments.limit:g} ps at sign-off "
          f"({len(missing)} not in the flow's report)")
    print(f"hold_correlation {arguments.name}: flow minus sign-off: mean {statistics.mean(differences):+.1f} ps, "
          f"99th percentile {percentile:+.1f} ps, largest {worst:+.1f} ps at {worst_pin}")
    print(f"hold_correlation {arguments.name}: worst hold {min(flow.values()):+.1f} ps in the flow, "
          f"{min(signoff.values()):+.1f} ps at sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
