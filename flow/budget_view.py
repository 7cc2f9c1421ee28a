import argparse
import bisect
import re
import sys


# CONSTRAINTS
def read_budgets(sdc_path):
    """Maximum and minimum delay of each port pattern, the period and the uncertainties."""
    text = sdc_path.read() if hasattr(sdc_path, "read") else open(sdc_path).read()
    text = re.sub(r"\\\n", " ", text)
    budgets = []
    period = None
    uncertainty = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        found = re.match(r"create_clock\b.*-period\s+([-0-9.]+)", line)
        if found:
            period = float(found.group(1))
            continue
        found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([-0-9.]+)", line)
        if found:
            uncertainty[found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"set_(input|output)_delay\b.*-(max|min)\s+([-0-9.]+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$", line)
        if found:
            direction, side, value, listed, single = found.groups()
            for pattern in (listed or single).split():
                budgets.append((direction, side, float(value), port_regex(pattern)))
            continue
        if re.match(r"set_(input|output)_delay\b", line):
            raise SystemExit(f"budget_view: cannot read the port budget line: {line}")
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise SystemExit("budget_view: the constraints give no period or no setup and hold uncertainty")
    return budgets, period, uncertainty


def port_regex(pattern):
    text = re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]").replace(r"\*", ".*")
    return re.compile(text + "$")


def budget_of(budgets, direction, side, pin):
    """The last line that names the pin wins, as in the constraints."""
    value = None
    for line_direction, line_side, line_value, regex in budgets:
        if line_direction == direction and line_side == side and regex.match(pin):
            value = line_value
    return value


# TABLES
def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, held at the ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = min(max((point - low) / (high - low), 0.0), 1.0)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(template, values, point):
    """Value of a one- or two-axis table at point, a dict of variable to value."""
    first, second = template["axes"][0], template["axes"][1] if len(template["axes"]) > 1 else None
    if second is None:
        return interpolate(first[1], values, point[first[0]])
    columns = len(second[1])
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(first[1]))]
    column = [interpolate(second[1], row, point[second[0]]) for row in rows]
    return interpolate(first[1], column, point[first[0]])


def read_templates(text):
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = found.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indexes = dict((key, numbers(value)) for key, value in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body))
        templates[found.group(1)] = {"axes": [(variables[key], indexes[key]) for key in sorted(variables)]}
    return templates


TABLE = re.compile(r"(\s*)(\w+)\((\w+)\)\s*\{(.*?)\n\1\}", re.S)


def rewrite_tables(block, names, change):
    """Passes each named table of a timing group through change(name, template, values)."""
    def replace(found):
        indent, name, template, body = found.groups()
        if name not in names:
            return found.group(0)
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        return change(indent, name, template, values)
    return TABLE.sub(replace, block)


# VIEW
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mean", type=float, required=True, help="mean clock arrival at the registers (ps)")
    parser.add_argument("--setup-margin", type=float, default=0.0)
    parser.add_argument("--hold-margin", type=float, default=0.0)
    parser.add_argument("--derate", type=float, nargs=2, default=(1.0, 1.0), metavar=("EARLY", "LATE"),
                        help="cell delay derates that the top applies to the view's arcs")
    parser.add_argument("--slew", type=float, default=20.0, help="nominal slew of the tables (ps)")
    parser.add_argument("--load", type=float, default=5.0, help="output load of the budgets (fF)")
    parser.add_argument("--keep", action="append", default=[],
                        help="port pattern whose arcs stay as the layout gives them")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    budgets, period, uncertainty = read_budgets(arguments.sdc)
    text = open(arguments.liberty).read()
    templates = read_templates(text)
    text = re.sub(r"^library\s*\(\s*\w+\s*\)", f"library ({arguments.name})", text, count=1, flags=re.M)

    mean = arguments.mean
    early_derate, late_derate = arguments.derate
    kept = [port_regex(pattern) for pattern in arguments.keep]
    counts = {"setup": 0, "hold": 0, "late": 0, "early": 0}
    short = []
    pins = re.compile(r"(\n    pin\(\"([^\"]+)\"\) \{.*?\n    \})", re.S)
    timings = re.compile(r"(\n      timing\(\) \{.*?\n      \})", re.S)
    nominal_point = {"related_pin_transition": arguments.slew, "constrained_pin_transition": arguments.slew,
                     "input_net_transition": arguments.slew, "total_output_net_capacitance": arguments.load}

    # Every table keeps its slope in slew and load and is moved so that it
    # gives the budget at the nominal point. The layout's own value there is
    # compared with the budget without its margin, and a layout that needs
    # more than its budget is listed.
    def moved_table(pin, what, budget, margin, later_is_worse):
        def move(indent, name, template, values):
            nominal = table_value(templates[template], values, nominal_point)
            if (nominal > budget) == later_is_worse and nominal != budget:
                short.append(f"{pin} {what} {name} {nominal:.1f} ps against {budget:.1f} ps")
            moved = [value + budget + margin - nominal for value in values]
            axes = templates[template]["axes"]
            columns = len(axes[1][1]) if len(axes) > 1 else len(moved)
            rows = [",".join(f"{value:.2f}" for value in moved[row:row + columns])
                    for row in range(0, len(moved), columns)]
            joined = "\",\\\n \"".join(rows)
            return f"{indent}{name}({template}) {{\n values(\"{joined}\");\n{indent}}}"
        return move

    def pin_block(found):
        block, pin = found.group(1), found.group(2)
        if any(regex.match(pin) for regex in kept):
            return block
        direction = "input" if re.search(r"direction\s*:\s*input", block) else "output"

        def timing_block(timing):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else ""

            # The top must bring the data no later than the mean clock
            # arrival plus the maximum delay, and hold it until the mean plus
            # the minimum. The top's own uncertainty is taken off, since the
            # partition's budgets already carry it.
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                delay = budget_of(budgets, "input", "max" if check == "setup" else "min", pin)
                if delay is None:
                    return group
                if check == "setup":
                    budget = period - uncertainty["setup"] - mean - delay
                    margin = arguments.setup_margin
                else:
                    budget = mean + delay - uncertainty["hold"]
                    margin = arguments.hold_margin
                counts[check] += 1
                return rewrite_tables(group, {"rise_constraint", "fall_constraint"},
                                      moved_table(pin, check, budget, margin, True))

            # The partition's outputs switch no later than the mean plus the
            # period less the maximum delay, and no earlier than the mean less
            # the minimum. The top derates these arcs like any cell, so they
            # are written undivided by its derates.
            if direction == "output" and kind == "rising_edge":
                early = "sdf_cond" in group
                delay = budget_of(budgets, "output", "min" if early else "max", pin)
                if delay is None:
                    return group
                if early:
                    budget = (mean + uncertainty["hold"] - delay) / early_derate
                    margin = -arguments.hold_margin / early_derate
                    counts["early"] += 1
                else:
                    budget = (mean + period - uncertainty["setup"] - delay) / late_derate
                    margin = arguments.setup_margin / late_derate
                    counts["late"] += 1
                return rewrite_tables(group, {"cell_rise", "cell_fall"},
                                      moved_table(pin, "early" if early else "late", budget, margin, not early))
            return group

        return timings.sub(timing_block, block)

    text = pins.sub(pin_block, text)
    with open(arguments.out, "w") as out:
        out.write(text)

    print(f"budget_view {arguments.name}: mean clock arrival {mean:.1f} ps, period {period:g} ps, "
          f"{counts['setup']} setup and {counts['hold']} hold arcs, {counts['late']} late and {counts['early']} early output arcs set by the budgets")
    for line in short[:20]:
        print(f"budget_view {arguments.name}: the layout does not keep its budget at {line}")
    if short:
        print(f"budget_view {arguments.name}: {len(short)} arcs of the layout outside their budgets")
    if counts["setup"] == 0 or counts["late"] == 0:
        print(f"budget_view {arguments.name}: FAIL: no port arc was set by a budget")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
