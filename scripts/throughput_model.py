#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

PARTITIONS = 4
BANKS = 8
ACCEPT_TO_QUEUE = 2        # acceptance edge to the partition pin registers
FILL_ALLOCATE = 1          # pin register to fill buffer entry
CREDIT_RETURN = 2          # grant edge to the edge at which the top can use the credit
GRANT_TO_RETURN = 13       # grant edge to the edge at which the shader takes the quad
FILL_FORCE_WAIT = 16       # cycles in the fill buffer before the fill is due
QUIET_LATENCY = 16
PIXEL_QUEUE_DEPTH = 12
FILL_BUFFER_DEPTH = 4


def footprint_banks(column):
    """Banks read by a bilinear footprint whose left texel is in bank column
    `column` of the 4 x 2 interleave: two adjacent columns, both bank rows."""
    right = (column + 1) % 4
    return (1 << column) | (1 << right) | (1 << (column + 4)) | (1 << (right + 4))


class Partition:
    def __init__(self, whole_row_fills):
        self.queue = deque()              # (arrival edge, bank mask, quad)
        self.fills = []                   # [allocation edge, remaining bank mask]
        self.whole_row_fills = whole_row_fills
        self.forced_cycles = 0
        self.fill_residence = []          # edges from arrival to the last bank write

    def step(self, edge):
        """One arbiter decision. Returns (granted quad or None, fills done)."""
        if not self.fills:
            if self.queue and self.queue[0][0] < edge:
                return self.queue.popleft()[2], 0
            return None, 0
        ready_fills = [fill for fill in self.fills if fill[0] < edge]
        forced = None
        if self.whole_row_fills:
            forced = ready_fills[0] if ready_fills else None
        else:
            # due once it has waited in the buffer, forced at the next edge
            for fill in ready_fills:
                if edge - fill[0] > FILL_FORCE_WAIT:
                    forced = fill
                    break
        forced_mask = forced[1] if forced else 0

        # A forced cycle grants no pixel, whatever banks it reads.
        granted = None
        read_mask = 0
        if self.queue and self.queue[0][0] < edge:
            if forced and (self.queue[0][1] & forced_mask or not self.whole_row_fills):
                self.forced_cycles += 1
            else:
                _, read_mask, granted = self.queue.popleft()

        # Each bank that the pixel leaves free goes to the oldest fill that needs it
        busy = read_mask | forced_mask
        if forced:
            forced[1] = 0
        if not self.whole_row_fills:
            for fill in ready_fills:
                writes = fill[1] & ~busy
                fill[1] &= ~writes
                busy |= writes
        finished = [fill for fill in self.fills if fill[1] == 0]
        self.fill_residence.extend(edge - fill[0] + FILL_ALLOCATE for fill in finished)
        done = len(finished)
        self.fills = [fill for fill in self.fills if fill[1]]
        return granted, done


def simulate(cycles, fill_target, footprint, seed, queue_depth=12, fill_depth=4,
             fill_period=4, whole_row_fills=False, outstanding=None):
    rng = random.Random(seed)
    partitions = [Partition(whole_row_fills) for _ in range(PARTITIONS)]
    pixel_credits = [queue_depth] * PARTITIONS
    fill_credits = [fill_depth] * PARTITIONS
    returns_due = {}                       # edge -> list of (kind, partition)
    arrivals = {}                          # edge -> list of (partition, item)
    fill_source = deque()
    quads = {}                             # quad -> [accept edge, pixels left, last grant]
    next_quad = 0
    next_return = 0
    last_return_edge = -1
    samples = 0
    fills_accepted = 0
    latencies = []
    take_edges = deque()                   # take edges of returned quads, in order
    fills_offered = 0
    first_target = rng.randrange(PARTITIONS)
    columns = [rng.randrange(4) for _ in range(PARTITIONS)]
    run_left = 64
    warmup = cycles // 10

    for edge in range(cycles):
        # CREDITS AND ARRIVALS DUE AT THIS EDGE
        for kind, partition in returns_due.pop(edge, ()):
            if kind == "pixel":
                pixel_credits[partition] += 1
            else:
                fill_credits[partition] += 1
        for partition, item in arrivals.pop(edge, ()):
            if item[0] == "pixel":
                partitions[partition].queue.append((edge, item[1], item[2]))
            else:
                partitions[partition].fills.append([edge + FILL_ALLOCATE, (1 << BANKS) - 1])

        # REQUEST PORT
        # With a limit, a quad is offered only while fewer quads are out, and a
        # quad taken at this edge frees its place for this edge.
        while take_edges and take_edges[0] <= edge:
            take_edges.popleft()
        in_flight = next_quad - next_return + len(take_edges)
        offered = outstanding is None or in_flight < outstanding
        if offered and all(credit > 0 for credit in pixel_credits):
            if footprint == "runs":
                run_left -= 1
                if run_left == 0:
                    columns = [rng.randrange(4) for _ in range(PARTITIONS)]
                    run_left = 64
            for partition in range(PARTITIONS):
                pixel_credits[partition] -= 1
                if footprint == "random":
                    column = rng.randrange(4)
                else:
                    column = columns[partition]
                arrivals.setdefault(edge + ACCEPT_TO_QUEUE, []).append((partition, ("pixel", footprint_banks(column), next_quad)))
            quads[next_quad] = [edge, PARTITIONS, 0]
            next_quad += 1

        # FILL PORT
        if fill_target != "none" and edge % fill_period == 0:
            if fill_target == "random":
                target = rng.randrange(PARTITIONS)
            else:
                spread = {"one": 1, "two": 2, "three": 3}[fill_target]
                target = (first_target + fills_offered % spread) % PARTITIONS
            fills_offered += 1
            fill_source.append(target)
        if fill_source and all(credit > 0 for credit in fill_credits):
            target = fill_source.popleft()
            fill_credits[target] -= 1
            arrivals.setdefault(edge + ACCEPT_TO_QUEUE, []).append((target, ("fill",)))
            if edge >= warmup:
                fills_accepted += 1

        # PARTITIONS
        for partition in range(PARTITIONS):
            granted, done = partitions[partition].step(edge)
            if granted is not None:
                returns_due.setdefault(edge + CREDIT_RETURN, []).append(("pixel", partition))
                record = quads[granted]
                record[1] -= 1
                record[2] = max(record[2], edge)
            for _ in range(done):
                returns_due.setdefault(edge + CREDIT_RETURN, []).append(("fill", partition))

        # RETURN IN ORDER, ONE QUAD PER EDGE
        if next_return in quads and quads[next_return][1] == 0:
            accept, _, last_grant = quads[next_return]
            last_return_edge = max(last_grant + GRANT_TO_RETURN, last_return_edge + 1)
            take_edges.append(last_return_edge)
            if accept >= warmup:
                samples += PARTITIONS
                latencies.append(last_return_edge - accept)
            del quads[next_return]
            next_return += 1

    measured = cycles - warmup
    forced = sum(partition.forced_cycles for partition in partitions)
    residence = [edges for partition in partitions for edges in partition.fill_residence]
    # a fill credit also spends the edges to reach the buffer and to come back
    round_trip = ACCEPT_TO_QUEUE + sum(residence) / len(residence) + CREDIT_RETURN if residence else None
    return {
        "samples_per_cycle": samples / measured,
        "fills_per_cycle": fills_accepted / measured,
        "fill_backlog": len(fill_source),
        "smallest_latency": min(latencies) if latencies else None,
        "largest_latency": max(latencies) if latencies else None,
        "forced_cycles": forced,
        "fill_round_trip": round_trip,
    }


def print_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the request, fill and bank arbiter path.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=5, help="seeds 1 to N for the largest latency")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--sweep-cycles", type=int, default=40000)
    parser.add_argument("--queue-depth", type=int, default=12)
    parser.add_argument("--fill-depth", type=int, default=4)
    parser.add_argument("--outstanding", type=int, default=17, help="quads out at most, for the limited table")
    args = parser.parse_args()

    scenarios = [
        ("no fills", "none", "random"),
        ("random partitions", "random", "random"),
        ("random partitions, columns held 64 quads", "random", "runs"),
        ("random partitions, columns never change", "random", "fixed"),
        ("one partition", "one", "random"),
        ("one partition, columns held 64 quads", "one", "runs"),
        ("one partition, columns never change", "one", "fixed"),
        ("two partitions in turn, columns held 64 quads", "two", "runs"),
        ("two partitions in turn, columns never change", "two", "fixed"),
        ("three partitions in turn, columns held 64 quads", "three", "runs"),
        ("three partitions in turn, columns never change", "three", "fixed"),
    ]
    rows = []
    failures = []
    for name, target, footprint in scenarios:
        result = simulate(args.cycles, target, footprint, args.seed, args.queue_depth, args.fill_depth)
        round_trip = f"{result['fill_round_trip']:.1f}" if result["fill_round_trip"] else "-"
        rows.append((name, f"{result['samples_per_cycle']:.3f}", f"{result['fills_per_cycle']:.3f}",
                     round_trip, result["forced_cycles"], result["smallest_latency"], result["largest_latency"]))
        if target == "none" and result["samples_per_cycle"] < 3.999:
            failures.append(f"{name}: {result['samples_per_cycle']:.3f} samples per cycle")
        if target == "random" and result["samples_per_cycle"] < 3.7:
            failures.append(f"{name}: {result['samples_per_cycle']:.3f} samples per cycle")
    print_table(f"Samples per cycle, pixel queue {args.queue_depth}, fill buffer {args.fill_depth}, "
                f"one fill offered every 4 cycles, {args.cycles} cycles, seed {args.seed}",
                ("Fill targets and footprints", "Samples/cycle", "Fills/cycle", "Fill credit edges",
                 "Forced cycles", "Smallest latency", "Largest latency"), rows)

    # QUADS OUTSTANDING LIMITED
    rows = []
    for name, target, footprint in scenarios[:4]:
        result = simulate(args.cycles, target, footprint, args.seed, args.queue_depth, args.fill_depth,
                          outstanding=args.outstanding)
        rows.append((name, f"{result['samples_per_cycle']:.3f}", f"{result['fills_per_cycle']:.3f}",
                     result["largest_latency"]))
    print_table(f"At most {args.outstanding} quads accepted and not yet taken, {args.cycles} cycles, seed {args.seed}",
                ("Fill targets and footprints", "Samples/cycle", "Fills/cycle", "Largest latency"), rows)

    # LARGEST LATENCY OVER SEEDS
    # The bound of the specification's sizes, not of --queue-depth or --fill-depth:
    # at most 11 older pixels hold credits at an acceptance, each of the 4 edges
    # before its first grant grants one of them or is forced, and each fill
    # entry is forced at most once in that time.
    bound = (QUIET_LATENCY + PIXEL_QUEUE_DEPTH - 1 - (ACCEPT_TO_QUEUE + CREDIT_RETURN)
             + FILL_BUFFER_DEPTH)
    rows = []
    for name, target, footprint in scenarios[1:]:
        largest = max(simulate(args.cycles, target, footprint, seed, args.queue_depth, args.fill_depth)["largest_latency"]
                      for seed in range(1, args.seeds + 1))
        rows.append((name, largest))
        if largest > bound:
            failures.append(f"{name}: latency {largest} cycles, above the bound of {bound}")
    print_table(f"Largest latency over seeds 1 to {args.seeds}, {args.cycles} cycles, bound {bound}",
                ("Fill targets and footprints", "Largest latency"), rows)

    # WHOLE-ROW FILLS, FOR COMPARISON
    rows = []
    for name, target, footprint in scenarios[1:3] + scenarios[4:5]:
        result = simulate(args.sweep_cycles, target, footprint, args.seed, args.queue_depth, args.fill_depth,
                          whole_row_fills=True)
        rows.append((name, f"{result['samples_per_cycle']:.3f}", f"{result['fills_per_cycle']:.3f}", result["largest_latency"]))
    print_table(f"Rejected arbiter: a fill takes all eight banks for one cycle, {args.sweep_cycles} cycles",
                ("Fill targets and footprints", "Samples/cycle", "Fills/cycle", "Largest latency"), rows)

    # PIXEL QUEUE DEPTH
    rows = []
    for depth in (4, 5, 6, 8, 10, 12, 16):
        quiet = simulate(args.sweep_cycles // 4, "none", "random", args.seed, depth, args.fill_depth)
        held = simulate(args.sweep_cycles, "random", "runs", args.seed, depth, args.fill_depth)
        fixed = simulate(args.sweep_cycles, "random", "fixed", args.seed, depth, args.fill_depth)
        rows.append((depth, f"{quiet['samples_per_cycle']:.3f}", f"{held['samples_per_cycle']:.3f}", f"{fixed['samples_per_cycle']:.3f}"))
    print_table(f"Pixel queue depth against samples per cycle (fills to random partitions), {args.sweep_cycles} cycles",
                ("Depth", "No fills", "Columns held 64 quads", "Columns never change"), rows)

    # FILL BUFFER DEPTH
    rows = []
    for depth in (2, 3, 4, 6):
        random_target = simulate(args.sweep_cycles, "random", "runs", args.seed, args.queue_depth, depth)
        one_target = simulate(args.sweep_cycles, "one", "random", args.seed, args.queue_depth, depth)
        one_fixed = simulate(args.sweep_cycles, "one", "fixed", args.seed, args.queue_depth, depth)
        rows.append((depth, f"{random_target['fills_per_cycle']:.3f}", f"{random_target['samples_per_cycle']:.3f}",
                     f"{one_target['fills_per_cycle']:.3f}", f"{one_target['samples_per_cycle']:.3f}",
                     f"{one_fixed['fills_per_cycle']:.3f}"))
    print_table(f"Fill buffer depth against fills and samples per cycle (one fill offered every 4 cycles), {args.sweep_cycles} cycles",
                ("Depth", "Random: fills", "Random: samples", "One partition: fills", "One partition: samples",
                 "One, columns fixed: fills"), rows)

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: 4.0 samples per cycle without fills, at least 3.7 with fills to random partitions, "
          f"latency at most {bound} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
