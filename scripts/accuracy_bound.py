#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction

FINITE, ZERO, INF, NAN = 0, 1, 2, 3
FP16_NAN = 0x7E00
FP16_INF = 0x7C00
CHOSEN_FRACTION_BITS = 27


# REACHABLE CHANNELS

def reachable_finite_channels():
    channels = set()
    for e in range(32):
        for s in range(1, 512):
            channels.add((e, s))
    for mantissa_bits in (6, 5):
        scale = 1 << (9 - mantissa_bits)
        for m in range(1, 1 << mantissa_bits):
            channels.add((1, m * scale))
        for e in range(1, 31):
            for m in range(1 << mantissa_bits):
                channels.add((e, ((1 << mantissa_bits) + m) * scale))
    return sorted(channels)


def weights(u, v):
    return ((256 - u) * (256 - v), u * (256 - v), (256 - u) * v, u * v)


# ARITHMETIC

def special_code(channels, w, nan_policy):
    classes = [channel[0] for channel, weight in zip(channels, w) if weight]
    if NAN in classes and not nan_policy:
        return FP16_NAN
    if INF in classes:
        return FP16_INF
    if FINITE not in classes:
        return 0
    return None


def round_scaled(n, scale_bits):
    """FP16 code of n / 2^scale_bits, nearest even, with subnormals."""
    if n == 0:
        return 0
    exponent = n.bit_length() - 1 - scale_bits
    ulp_exponent = max(exponent, -14) - 10
    shift = scale_bits + ulp_exponent
    if shift > 0:
        q, r = divmod(n, 1 << shift)
        twice = 2 * r
        if twice > (1 << shift) or (twice == (1 << shift) and q & 1):
            q += 1
    else:
        q = n << -shift
    if exponent < -14:
        return q
    return ((exponent + 15) << 10) + q - 1024


def filter_channel(channels, u, v, nan_policy, fraction_bits, flawed=False):
    """Block-floating-point filter of one channel. Each channel is
    (class, e, s, packed_exponent). With flawed set, zero and NaN-as-zero
    channels take part in the block exponent at their packed exponent, which
    is the rule that the design review showed to fail."""
    w = weights(u, v)
    special = special_code(channels, w, nan_policy)
    if special is not None:
        return special
    block = 0
    for (cls, e, s, packed), weight in zip(channels, w):
        if not weight:
            continue
        if cls == FINITE:
            block = max(block, e)
        elif flawed and (cls == ZERO or cls == NAN):
            block = max(block, packed)
    total = 0
    for (cls, e, s, packed), weight in zip(channels, w):
        if weight and cls == FINITE:
            total += ((s << fraction_bits) >> (block - e)) * weight
    # value = total * 2^(block - 24 - 16 - F), so scale by 2^(40 + F - block)
    return round_scaled(total, 40 + fraction_bits - block)


def exact_scaled(channels, u, v):
    """Exact weighted sum times 2^40, an integer."""
    return sum(weight * s << e for (cls, e, s, packed), weight in zip(channels, weights(u, v)) if cls == FINITE)


def code_scaled(code):
    """FP16 code times 2^40."""
    exponent = (code >> 10) & 31
    mantissa = code & 1023
    if exponent == 0:
        return mantissa << 16
    return ((1024 + mantissa) << (exponent - 1)) << 16


def error_ulp(channels, u, v, nan_policy, code):
    """Error in FP16 ulp of the exact sum, or None for a special result."""
    if special_code(channels, weights(u, v), nan_policy) is not None:
        return None
    exact = exact_scaled(channels, u, v)
    ulp = 1 << (max(exact.bit_length() - 1, 26) - 10)
    return Fraction(abs(code_scaled(code) - exact), ulp)


# CASE GENERATORS

def finite(e, s):
    return (FINITE, e, s, e)


def zero(packed=0):
    return (ZERO, 0, 0, packed)


def nan(packed=31):
    return (NAN, 0, 0, packed)


def bright_beside_dark(rng, reachable, dark_limit):
    """The largest-exponent texel at a weight near 2^-16, the others dark."""
    dark = [channel for channel in reachable if channel[0] <= dark_limit]
    for block in range(28, 32):
        for bright_s in (1, 2, 3):
            for u, v in ((1, 1), (1, 2), (2, 1), (2, 3)):
                # fractions that put the small weight u * v on each slot
                placements = ((256 - u, 256 - v), (u, 256 - v), (256 - u, v), (u, v))
                for position, (uu, vv) in enumerate(placements):
                    for _ in range(600):
                        channels = [finite(*rng.choice(dark)) for _ in range(4)]
                        for slot in range(4):
                            if rng.random() < 0.1:
                                channels[slot] = zero()
                        channels[position] = finite(block, bright_s)
                        yield channels, uu, vv, 0


def bright_sweep_slot0(reachable):
    """Exhaustive over the heavy dark texel: bright s = 1 at weight 1."""
    for block in range(28, 32):
        for e, s in reachable:
            if e > 5:
                continue
            for side in ((0, 511), (0, 495), None):
                other = finite(*side) if side else zero()
                yield [finite(e, s), other, other, finite(block, 1)], 1, 1, 0


def zero_channel_at_top(rng, reachable, packed_exponents=range(28, 32)):
    """A zero or NaN-as-zero channel whose packed exponent is 28 to 31."""
    dark = [channel for channel in reachable if channel[0] <= 3]
    for packed in packed_exponents:
        for _ in range(4000):
            channels = [finite(*rng.choice(dark)) for _ in range(4)]
            position = rng.randrange(4)
            if rng.random() < 0.5:
                channels[position] = zero(packed)
                policy = 0
            else:
                channels[position] = nan(packed)
                policy = 1
            yield channels, rng.randrange(1, 256), rng.randrange(1, 256), policy


def subnormal_results(rng, reachable):
    """Footprints whose result lies below 2^-13, most of them subnormal."""
    dark = [channel for channel in reachable if channel[1] << channel[0] < 2048]
    for _ in range(40000):
        yield [finite(*rng.choice(dark)) for _ in range(4)], rng.randrange(256), rng.randrange(256), 0


def random_channel(rng, reachable):
    pick = rng.random()
    if pick < 0.04:
        return zero(rng.randrange(32))
    if pick < 0.06:
        return (INF, 0, 0, 31)
    if pick < 0.08:
        return nan()
    return finite(*rng.choice(reachable))


def random_footprints(rng, reachable, count):
    for _ in range(count):
        u = rng.choice((0, 1, 255, rng.randrange(256)))
        v = rng.choice((0, 1, 255, rng.randrange(256)))
        yield [random_channel(rng, reachable) for _ in range(4)], u, v, rng.randrange(2)


def climb(seed_cases, fraction_bits, rng, reachable_set, steps):
    """Local search from the worst cases found: nudge one significand or one
    fraction at a time and keep any move that does not lower the error."""
    best = []
    for channels, u, v, policy, error in seed_cases:
        for _ in range(steps):
            trial = list(channels)
            tu, tv = u, v
            move = rng.randrange(5)
            if move < 4:
                cls, e, s, packed = trial[move]
                if cls != FINITE:
                    continue
                s2 = s + rng.choice((-8, -2, -1, 1, 2, 8))
                if (e, s2) not in reachable_set:
                    continue
                trial[move] = finite(e, s2)
            else:
                tu = min(255, max(0, u + rng.choice((-1, 1))))
                tv = min(255, max(0, v + rng.choice((-1, 1))))
            code = filter_channel(trial, tu, tv, policy, fraction_bits)
            trial_error = error_ulp(trial, tu, tv, policy, code)
            if trial_error is not None and trial_error >= error:
                channels, u, v, error = trial, tu, tv, trial_error
        best.append((channels, u, v, policy, error))
    return best


# SEARCH

def describe(channels, u, v, policy):
    parts = []
    for cls, e, s, packed in channels:
        if cls == FINITE:
            parts.append(f"{s}*2^({e}-24)")
        elif cls == ZERO:
            parts.append(f"zero@{packed}")
        else:
            parts.append("NaN" if cls == NAN else "Inf")
    return f"u={u} v={v} p={policy}: " + ", ".join(parts)


def search(cases, fraction_bits, flawed=False, keep=8):
    worst = []
    count = 0
    failures = 0
    for channels, u, v, policy in cases:
        code = filter_channel(channels, u, v, policy, fraction_bits, flawed)
        error = error_ulp(channels, u, v, policy, code)
        count += 1
        if error is None:
            continue
        if error > 1:
            failures += 1
        if len(worst) < keep or error > worst[-1][4]:
            worst.append((channels, u, v, policy, error))
            worst.sort(key=lambda case: -case[4])
            del worst[keep:]
    return count, failures, worst


def fraction_rows(seed, climb_steps, random_count):
    reachable = reachable_finite_channels()
    reachable_set = set(reachable)
    rows = []
    worst_cases = {}
    for fraction_bits in range(25, 30):
        families = {
            "bright beside dark": lambda rng: bright_beside_dark(rng, reachable, 5),
            "heavy dark texel sweep": lambda rng: bright_sweep_slot0(reachable),
            "zero or NaN at 28 to 31": lambda rng: zero_channel_at_top(rng, reachable),
            "subnormal results": lambda rng: subnormal_results(rng, reachable),
            "random": lambda rng: random_footprints(rng, reachable, random_count),
        }
        total_cases = 0
        total_failures = 0
        overall = []
        for name, make in families.items():
            rng = random.Random(f"{seed}-{name}")
            count, failures, worst = search(make(rng), fraction_bits)
            climbed = climb(worst, fraction_bits, random.Random(f"{seed}-climb-{name}"), reachable_set, climb_steps)
            climb_failures = sum(1 for case in climbed if case[4] > 1)
            total_cases += count + len(climbed) * climb_steps
            total_failures += failures + climb_failures
            largest = max([case[4] for case in worst + climbed], default=Fraction(0))
            rows.append((fraction_bits, name, count + len(climbed) * climb_steps, largest, failures + climb_failures))
            overall.extend(worst + climbed)
        overall.sort(key=lambda case: -case[4])
        worst_cases[fraction_bits] = overall[0]
        rows.append((fraction_bits, "all", total_cases, overall[0][4], total_failures))
    return rows, worst_cases


def flawed_rule_rows(seed):
    reachable = reachable_finite_channels()
    rows = []
    for flawed in (True, False):
        for packed in range(28, 32):
            rng = random.Random(f"{seed}-flawed-{packed}")
            cases = zero_channel_at_top(rng, reachable, (packed,))
            count, failures, worst = search(cases, CHOSEN_FRACTION_BITS, flawed)
            rows.append((flawed, packed, count, failures, worst[0][4]))
    return rows


def sweep_fractions(case, fraction_bits):
    """Every (u, v) for one footprint."""
    channels, u, v, policy, error = case
    largest = Fraction(0)
    failures = 0
    for uu in range(256):
        for vv in range(256):
            code = filter_channel(channels, uu, vv, policy, fraction_bits)
            trial_error = error_ulp(channels, uu, vv, policy, code)
            if trial_error is None:
                continue
            largest = max(largest, trial_error)
            failures += trial_error > 1
    return largest, failures


# VECTORS

def fraction_round(value):
    """FP16 code of a nonnegative Fraction, written apart from round_scaled."""
    if value == 0:
        return 0
    if value < Fraction(1, 1 << 14):
        return round(value * (1 << 24))
    exponent = 0
    while value >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    mantissa = round(value / Fraction(2) ** exponent * 1024)
    return ((exponent + 15) << 10) + mantissa - 1024


def fraction_filter(channels, u, v, nan_policy):
    w = weights(u, v)
    special = special_code(channels, w, nan_policy)
    if special is not None:
        return special
    block = max(e for (cls, e, s, packed), weight in zip(channels, w) if weight and cls == FINITE)
    total = Fraction(0)
    for (cls, e, s, packed), weight in zip(channels, w):
        if weight and cls == FINITE:
            aligned = Fraction(s * (1 << CHOSEN_FRACTION_BITS), 1 << (block - e))
            total += (aligned.numerator // aligned.denominator) * weight
    return fraction_round(total * Fraction(2) ** (block - 24 - 16 - CHOSEN_FRACTION_BITS))


def encode(channel):
    cls, e, s, packed = channel
    return (cls << 15) | (e << 10) | s


def write_vectors(path, seed, count):
    reachable = reachable_finite_channels()
    rng = random.Random(f"{seed}-vectors")
    cases = list(random_footprints(rng, reachable, count))
    cases += list(bright_sweep_slot0(reachable))[::97]
    cases += list(zero_channel_at_top(rng, reachable))[::50]
    cases += list(subnormal_results(rng, reachable))[::40]
    with open(path, "w") as out:
        for channels, u, v, policy in cases:
            code = fraction_filter(channels, u, v, policy)
            if code != filter_channel(channels, u, v, policy, CHOSEN_FRACTION_BITS):
                sys.exit(f"integer and fraction rounding disagree: {describe(channels, u, v, policy)}")
            fields = [f"{encode(channel):05x}" for channel in channels]
            out.write(" ".join(fields + [f"{u:02x}", f"{v:02x}", f"{policy:x}", f"{code:04x}"]) + "\n")
    return len(cases)


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Largest filter error in FP16 ulp against the aligned fraction width.")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--climb-steps", type=int, default=3000)
    parser.add_argument("--random", type=int, default=150000)
    parser.add_argument("--check", type=int, default=CHOSEN_FRACTION_BITS, help="fraction width that must stay within one ulp")
    parser.add_argument("--vectors", help="write bit-exact test vectors for the chosen width to this file")
    parser.add_argument("--vector-count", type=int, default=20000)
    args = parser.parse_args()

    if args.vectors:
        written = write_vectors(args.vectors, args.seed, args.vector_count)
        print(f"{written} vectors written to {args.vectors}")
        return 0

    print("Bound: error < 1/2 + 2^(26-F) ulp for F >= 25, so F = 27 gives < 1 ulp")
    print()
    rows, worst_cases = fraction_rows(args.seed, args.climb_steps, args.random)
    print("Largest error by fraction width (ulp of the exact sum)")
    print()
    print("===  ======================  =========  =============  ===============")
    print("F    Cases                   Evaluated  Largest (ulp)  Over one ulp")
    print("===  ======================  =========  =============  ===============")
    for fraction_bits, name, count, largest, failures in rows:
        print(f"{fraction_bits:<3}  {name:<22}  {count:>9}  {float(largest):>13.4f}  {failures:>15}")
    print("===  ======================  =========  =============  ===============")
    print()
    print("Worst case found per width")
    print()
    for fraction_bits, (channels, u, v, policy, error) in sorted(worst_cases.items()):
        print(f"F={fraction_bits}: {float(error):.4f} ulp at {describe(channels, u, v, policy)}")
    print()

    print("Every (u, v) for the worst footprint of each width")
    print()
    print("===  =============  ============")
    print("F    Largest (ulp)  Over one ulp")
    print("===  =============  ============")
    sweep_failures = {}
    for fraction_bits, case in sorted(worst_cases.items()):
        largest, failures = sweep_fractions(case, fraction_bits)
        sweep_failures[fraction_bits] = failures
        print(f"{fraction_bits:<3}  {float(largest):>13.4f}  {failures:>12}")
    print("===  =============  ============")
    print()

    print(f"Zero or NaN-as-zero channel beside dark texels, F = {CHOSEN_FRACTION_BITS}")
    print()
    print("=====================================  ===============  =========  =============  ============")
    print("Block exponent taken over              Packed exponent  Evaluated  Largest (ulp)  Over one ulp")
    print("=====================================  ===============  =========  =============  ============")
    for flawed, packed, count, failures, largest in flawed_rule_rows(args.seed):
        rule = "every contributing channel" if flawed else "finite nonzero channels only"
        print(f"{rule:<37}  {packed:>15}  {count:>9}  {float(largest):>13.2f}  {failures:>12}")
    print("=====================================  ===============  =========  =============  ============")

    failed = [row for row in rows if row[0] == args.check and row[1] == "all" and row[4] > 0]
    if args.check not in range(25, 30) or failed or sweep_failures[args.check]:
        print(f"\nFAIL: F = {args.check} leaves cases outside one ulp or was not searched")
        return 1
    print(f"\nPASS: every case at F = {args.check} is within one ulp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
