#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent

# HAND-OFF LAYOUT
LEVELS = ("filter_partition", "texture_filter")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
OTHER_FILES = ("approved_cells.txt", "cell_list.py", "cell_report.py", "instance_report.txt")
MANIFEST = "manifest.txt"
MACROS = {
    "filter_partition": {"fakeram7_128x64": 8},
    "texture_filter": {"fakeregfile_64x64": 4, "filter_partition": 4},
}
SRAM_LIBERTY = {"filter_partition": ["fakeram7_128x64.lib"], "texture_filter": ["fakeregfile_64x64.lib"]}
OPEN_REFERENCES = {"filter_partition": {"fakeram7_128x64"}, "texture_filter": {"fakeram7_128x64", "fakeregfile_64x64"}}
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# KIT
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_THRESHOLDS = ("RVT", "LVT", "SLVT")
KIT_TECH_LEF = "lef/asap7_tech_1x_201209.lef"
KIT_CELL_LEF = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

# SDC COMMANDS
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency",
    "set_clock_groups", "set_clock_transition", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_false_path",
    "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "current_design", "set_clock_sense", "set_sense",
    "set_logic_zero", "set_logic_one", "set_ideal_network", "group_path",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

SESSIONS_AT_ONCE = 4
THREADS = 4
SESSION_TIMEOUT_S = 900
TOOL_MESSAGE = re.compile(r"^(?:\[(INFO|WARNING|ERROR|CRITICAL) [A-Z]+-\d+\]|(Warning|Error)(?: \d+)?:) ?(.*)$")


class Row:
    def __init__(self, file, tool, loaded):
        self.file, self.tool, self.loaded = file, tool, loaded
        self.counts = []
        self.faults = []
        self.details = []

    def fail(self, reason):
        self.faults.append(reason)

    @property
    def result(self):
        return "FAIL" if self.faults else "PASS"


class Session:
    def __init__(self, name, command, environment, logs):
        self.name, self.command, self.environment, self.logs = name, command, environment, logs
        self.results = []
        self.messages = []
        self.problems = []

    def values(self, key):
        return [value for name, value in self.results if name == key]

    def value(self, key, default=None):
        values = self.values(key)
        return values[0] if values else default


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files():
    names = list(OTHER_FILES) + [MANIFEST]
    for level in LEVELS:
        names += [f"{level}.gds", f"{level}.v", f"{level}.lef"]
        names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        names += [f"{level}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS]
    return names


def grouped(names):
    """Counts of names with their digit runs folded, so that bus bits and numbered copies share a line."""
    counts = {}
    for name in names:
        key = re.sub(r"\d+", "*", name)
        counts[key] = counts.get(key, 0) + 1
    return [f"{key} ({count})" for key, count in sorted(counts.items())]


def message_text(line):
    """A tool message without its file position, so that repeats can be counted."""
    return re.sub(r"\S+ line \d+, ", "", line)


# KIT FILES
def kit_liberty(kit, corner):
    files = []
    for group in KIT_GROUPS:
        for threshold in KIT_THRESHOLDS:
            matches = sorted((kit / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{threshold}_{corner.upper()}_nldm_2*"))
            if not matches:
                raise FileNotFoundError(f"no kit Liberty for {group} {threshold} {corner.upper()}")
            files.append(matches[0])
    return files


# The kit's clock gates carry a condition on their gated clock arc that the
# timer reads as false once case analysis holds the test enable at 1, so in
# shift mode no clock passes them. Shift constraints are loaded with copies
# of the flop libraries without that condition, as the integration notes
# tell the cluster to do.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def shift_liberty(libraries, scratch):
    folder = scratch / "shift_liberty"
    folder.mkdir(exist_ok=True)
    found = []
    for library in libraries:
        library = Path(library)
        if "_SEQ_" not in library.name:
            found.append(str(library))
            continue
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as stream:
            text = stream.read()
        if GATE_CONDITION not in text:
            raise ValueError(f"{library.name} has no clock gate condition to remove")
        copy = folder / library.name.removesuffix(".gz")
        copy.write_text(text.replace(GATE_CONDITION, ""))
        found.append(str(copy))
    return found


def physical_only_cells(kit):
    """Masters that the kit's cell LEFs define and none of its cell Liberty files at any corner."""
    defined = set()
    for lef in KIT_CELL_LEF:
        defined |= set(re.findall(r"^MACRO\s+(\S+)", (kit / lef).read_text(), re.M))
    timed = set()
    for corner in CORNERS:
        for library in kit_liberty(kit, corner):
            opener = gzip.open if library.suffix == ".gz" else open
            with opener(library, "rt") as stream:
                timed |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", stream.read(), re.M))
    return defined - timed


# STATIC SDC PASS
def sdc_commands(path):
    """Line number and text of each command, with continuation lines and open braces joined."""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        plain = re.sub(r"\\.", "", pending)
        if plain.count("{") > plain.count("}"):
            pending += " "
            continue
        commands.append((start, pending))
        pending = ""
    if pending:
        commands.append((start, pending + "\\"))
    return commands


def sdc_faults(text):
    faults = []
    if re.search(r"(^|\s|\[)\{\*\}", text):
        faults.append("argument expansion {*}")
    plain = re.sub(r"\\.", "_", text)
    while True:
        stripped = re.sub(r"\{[^{}]*\}", "_", plain)
        if stripped == plain:
            break
        plain = stripped
    if "{" in plain or "}" in plain or plain.count("[") != plain.count("]") or plain.endswith("\\"):
        faults.append("unbalanced braces, brackets or a final continuation")
    if "$" in plain:
        faults.append("$ substitution")
    if ";" in plain:
        faults.append("more than one command on the line")
    command = plain.split()[0]
    if command in ("source", "proc", "set"):
        faults.append(f"'{command}' command")
    elif command not in SDC_COMMANDS:
        faults.append(f"unknown command '{command}'")
    for query in re.findall(r"\[\s*([^\s\[\]]+)", plain):
        if query not in SDC_QUERIES:
            faults.append(f"unknown command '{query}' in brackets")
    return faults


def static_sdc(path, level):
    """Faults, each with the lines where it occurs, and the number of commands of one SDC file."""
    faults = {}
    commands = sdc_commands(path)
    found = [(number, fault, text) for number, text in commands for fault in sdc_faults(text)]
    if not commands:
        found.append((0, "no commands", ""))
    elif not re.fullmatch(r"set_units\s+-time\s+ps\s+-capacitance\s+fF\s*", commands[0][1]):
        found.append((commands[0][0], "first command is not 'set_units -time ps -capacitance fF'", commands[0][1]))
    for number, text in commands:
        words = text.split()
        if words[0] == "current_design" and words[1:] != [level]:
            found.append((number, f"current_design does not name {level}", text))
    for number, fault, text in found:
        faults.setdefault(fault, []).append((number, text))
    summary = []
    for fault, places in faults.items():
        lines = ", ".join(str(number) for number, text in places[:6]) + (" ..." if len(places) > 6 else "")
        summary.append(f"{fault} on {len(places)} line{'s' if len(places) > 1 else ''} ({lines}), "
                       f"first: {places[0][1].strip()[:70]}")
    return summary, len(commands)


# SESSIONS
def run_session(session, cwd, scratch):
    home = tempfile.mkdtemp(prefix="home_", dir=scratch)
    environment = {"HOME": home, "PATH": "/usr/local/bin:/usr/bin:/bin", **session.environment}
    shutil.rmtree(session.logs, ignore_errors=True)
    session.logs.mkdir(parents=True)
    try:
        completed = subprocess.run(session.command, cwd=cwd, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        session.problems.append((None, f"{session.name}: no end within {SESSION_TIMEOUT_S} s"))
        return session
    except OSError as error:
        session.problems.append((None, f"{session.name}: cannot start {session.command[0]}: {error}"))
        return session
    (session.logs / "session.log").write_text(completed.stdout)
    prefix = re.compile(r"^handoff_(?:load|lef|gds): (\S+) ?(.*)$")
    for line in completed.stdout.splitlines():
        match = prefix.match(line)
        if match:
            session.results.append((match.group(1), match.group(2)))
        elif TOOL_MESSAGE.match(line):
            session.messages.append(("session", line))
        elif line.strip():
            session.problems.append((None, f"{session.name}: unparsed line: {line[:120]}"))
    for log in sorted(session.logs.glob("*.log")):
        if log.name in ("session.log", "annotation.log"):
            continue
        for line in log.read_text(errors="replace").splitlines():
            if TOOL_MESSAGE.match(line):
                session.messages.append((log.stem, line))
            elif line.strip():
                session.problems.append((log.stem, f"{session.name}: unparsed line in {log.name}: {line[:120]}"))
    if completed.returncode != 0:
        session.problems.append((None, f"{session.name}: exit status {completed.returncode}"))
    if session.value("done") is None:
        session.problems.append((None, f"{session.name}: the session did not finish"))
    for key, value in session.results:
        if key in ("error", "unparsed"):
            session.problems.append((value.split()[0], f"{session.name}: {key} {value}"))
    return session


def messages(session, step, kinds=("WARNING", "Warning", "ERROR", "Error", "CRITICAL")):
    found = []
    for where, line in session.messages:
        match = TOOL_MESSAGE.match(line)
        if where == step and (match.group(1) or match.group(2)) in kinds:
            found.append(line)
    return found


def errors(session, step):
    return messages(session, step, ("ERROR", "Error", "CRITICAL"))


def warnings(session, step):
    return messages(session, step, ("WARNING", "Warning"))


# CHECK OF ONE FOLDER
def check_folder(folder, kit, scratch, logs, klayout_python):
    rows = []
    folder_row = Row("(folder)", "-", "file names")
    rows.append(folder_row)
    present = sorted(path.name for path in folder.iterdir())
    for name in expected_files():
        if name not in present:
            folder_row.fail(f"missing {name}")
    unexpected = [name for name in present if name not in expected_files()]
    for name in unexpected:
        folder_row.fail(f"not a hand-off file: {name}")
    folder_row.counts.append(f"{len(present)} files, {len(expected_files())} expected")

    # COPY OUTSIDE THE BUILD TREE
    copy = Path(tempfile.mkdtemp(prefix="handoff_", dir=scratch))
    for name in present:
        if (folder / name).is_file():
            shutil.copy2(folder / name, copy / name)
        else:
            folder_row.fail(f"{name} is not a plain file")

    rows.append(check_manifest(copy))

    # SDC STATIC PASS
    sdc_rows, loadable = {}, {}
    for name in sorted(name for name in present if name.endswith(".sdc")) + [
            f"{level}.{mode}.{corner}.sdc" for level in LEVELS for mode in MODES for corner in CORNERS
            if f"{level}.{mode}.{corner}.sdc" not in present]:
        row = Row(name, "static pass, OpenSTA", "static pass only")
        sdc_rows[name] = row
        match = re.fullmatch(r"(filter_partition|texture_filter)\.(func|shift)\.(ss|tt|ff)\.sdc", name)
        if not (copy / name).exists():
            row.fail("missing")
            continue
        level = match.group(1) if match else name.split(".")[0]
        faults, commands = static_sdc(copy / name, level)
        row.counts.append(f"{commands} commands")
        for fault in faults:
            row.fail(fault)
        if not match:
            row.fail("not a hand-off name (LEVEL.MODE.CORNER.sdc), not loaded")
        elif faults:
            row.fail("not loaded after the static pass failed")
        else:
            loadable[name] = True

    # SESSIONS
    kit_lef = [str(kit / KIT_TECH_LEF)]
    sessions = []
    for level in LEVELS:
        for corner in CORNERS:
            liberty = f"{level}_{corner}.lib"
            if (copy / liberty).exists():
                sessions.append(Session(f"liberty {liberty}", ["sta", "-no_init", "-no_splash", "-exit",
                                                               str(SCRIPTS / "handoff_load.tcl")],
                                        {"HANDOFF_STEP": "liberty", "HANDOFF_LEVEL": level, "HANDOFF_LIBERTY": liberty,
                                         "HANDOFF_LOGS": str(logs / f"liberty_{level}_{corner}")},
                                        logs / f"liberty_{level}_{corner}"))
            kit_libraries = [str(path) for path in kit_liberty(kit, corner)]
            kit_libraries += [str(kit / "lib/NLDM" / name) for name in SRAM_LIBERTY[level]]
            view = f"filter_partition_{corner}.lib" if level == "texture_filter" else ""
            for mode in MODES:
                sdc = f"{level}.{mode}.{corner}.sdc"
                if mode == "shift" and sdc not in loadable:
                    continue
                spef = f"{level}_{corner}.spef"
                name = f"design {level} {corner} {mode}"
                session_logs = logs / f"design_{level}_{corner}_{mode}"
                sessions.append(Session(name, ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                                               str(SCRIPTS / "handoff_load.tcl")],
                                        {"HANDOFF_STEP": "design", "HANDOFF_LEVEL": level,
                                         "HANDOFF_KIT_LIBERTY": " ".join(shift_liberty(kit_libraries, scratch)
                                                                         if mode == "shift" else kit_libraries),
                                         "HANDOFF_VIEW_LIBERTY": view if (copy / view).exists() else "",
                                         "HANDOFF_NETLIST": f"{level}.v",
                                         "HANDOFF_MACROS": " ".join(sorted(MACROS[level])),
                                         "HANDOFF_SPEF": spef if (copy / spef).exists() else "",
                                         "HANDOFF_SDC": sdc if sdc in loadable else "",
                                         "HANDOFF_LOGS": str(session_logs)}, session_logs))
        if (copy / f"{level}.lef").exists():
            sessions.append(Session(f"lef {level}", ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS),
                                                     "-exit", str(SCRIPTS / "handoff_lef.tcl")],
                                    {"HANDOFF_LEVEL": level, "HANDOFF_LEF": f"{level}.lef",
                                     "HANDOFF_KIT_LEF": " ".join(kit_lef)}, logs / f"lef_{level}"))
        if (copy / f"{level}.gds").exists():
            sessions.append(Session(f"gds {level}", [klayout_python, str(SCRIPTS / "handoff_gds.py"),
                                                     f"{level}.gds", level], {}, logs / f"gds_{level}"))

    with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        done = list(pool.map(lambda session: run_session(session, copy, scratch), sessions))
    by_name = {session.name: session for session in done}
    physical = physical_only_cells(kit)

    for level in LEVELS:
        ports = netlist_ports(by_name, level)
        rows.append(check_netlist(by_name, level, physical, copy))
        for corner in CORNERS:
            rows.append(check_liberty(by_name.get(f"liberty {level}_{corner}.lib"), level, corner, ports))
        rows.append(check_lef(by_name.get(f"lef {level}"), level, ports))
        for corner in CORNERS:
            rows.append(check_spef(by_name.get(f"design {level} {corner} func"), level, corner, copy))
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}.sdc"
                check_sdc(by_name.get(f"design {level} {corner} {mode}"), sdc_rows.pop(name), name in loadable, rows)
        rows.append(check_gds(by_name.get(f"gds {level}"), level))
    rows += sdc_rows.values()

    shutil.rmtree(copy, ignore_errors=True)
    return rows


def session_faults(row, session, label, steps=()):
    """Faults of the session as a whole, and of the steps that the row judges."""
    if session is None:
        row.fail(f"{label} did not run")
        return True
    problems = [text for step, text in session.problems if step is None or step in steps]
    for problem in problems:
        row.fail(problem)
    return bool(problems)


def netlist_ports(by_name, level):
    session = by_name.get(f"design {level} ss func")
    if session is None or session.value("ports") is None:
        return None
    lines = (session.logs / "ports.txt").read_text().split("\n")
    return {line.split()[0]: line.split()[1] for line in lines if line.strip()}


def check_manifest(copy):
    row = Row(MANIFEST, "Python", "sha256 of every file")
    path = copy / MANIFEST
    if not path.exists():
        row.fail("missing")
        return row
    listed, header = {}, True
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if header and line.startswith("# "):
            if re.match(r"# (commit|grade) ", line):
                row.counts.append(line[2:])
            continue
        header = False
        match = re.fullmatch(r"([0-9a-f]{64})  ([\w.]+)", line)
        if not match:
            row.fail(f"line {number} is not 'sha256  name': {line[:80]}")
            continue
        listed[match.group(2)] = match.group(1)
    for name, digest in listed.items():
        if not (copy / name).is_file():
            row.fail(f"listed file missing: {name}")
        elif sha256(copy / name) != digest:
            row.fail(f"checksum differs: {name}")
    for path in sorted(copy.iterdir()):
        if path.name != MANIFEST and path.name not in listed:
            row.fail(f"not listed: {path.name}")
    row.counts.append(f"{len(listed)} listed")
    return row


def check_netlist(by_name, level, physical, copy):
    row = Row(f"{level}.v", "OpenSTA", "kit cells and SRAM at SS, TT, FF" +
              (", filter_partition_<corner>.lib" if level == "texture_filter" else ""))
    if not (copy / f"{level}.v").exists():
        row.fail("missing")
        return row
    for corner in CORNERS:
        session = by_name.get(f"design {level} {corner} func")
        if session is None:
            row.fail(f"no session at {corner}")
            continue
        for line in errors(session, "netlist") + errors(session, "kit") + errors(session, "view"):
            row.fail(f"{corner}: {line}")
        for line in warnings(session, "netlist"):
            module = re.search(r"module (\S+) not found", line)
            if not module or module.group(1) not in physical:
                row.fail(f"{corner}: {line}")
        if session_faults(row, session, "the design session", ("kit", "view", "netlist")):
            continue
        macros = {name: int(count) for name, count in (value.split() for value in session.values("macro"))}
        if macros != MACROS[level]:
            row.fail(f"{corner}: macros {macros}, expected {MACROS[level]}")
        unresolved = dict(value.split() for value in session.values("unresolved"))
        for master in sorted(unresolved):
            if master not in physical:
                row.fail(f"{corner}: unresolved reference {master} ({unresolved[master]})")
        if corner == "ss":
            total = sum(int(count) for name, count in unresolved.items() if name in physical)
            row.counts.append(f"{session.value('instances')} instances, ports {session.value('ports')}")
            row.counts.append(", ".join(f"{name} {count}" for name, count in sorted(macros.items())))
            row.counts.append(f"physical-only {total}")
            row.details += [f"physical-only {name} {unresolved[name]}" for name in sorted(unresolved) if name in physical]
    return row


def check_liberty(session, level, corner, ports):
    name = f"{level}_{corner}.lib"
    row = Row(name, "OpenSTA", "alone")
    if session_faults(row, session, "the Liberty session", ("liberty",)):
        return row
    for line in errors(session, "liberty"):
        row.fail(line)
    found = warnings(session, "liberty")
    texts = {}
    for line in found:
        texts[message_text(line)] = texts.get(message_text(line), 0) + 1
    row.details += [f"{count} x {text}" for text, count in sorted(texts.items())]
    cells = session.values("cell")
    if cells != [level]:
        row.fail(f"cells {cells}, expected exactly [{level}]")
    pins = set(session.values("pin"))
    row.counts.append(f"cells {len(cells)}, pins {len(pins)}, warnings {len(found)}")
    if ports is None:
        row.fail("pins not compared, the netlist did not link")
    else:
        compare_pins(row, pins, set(ports), "Liberty")
    return row


def compare_pins(row, pins, ports, view):
    missing = sorted(ports - pins)
    extra = sorted(pins - ports)
    if missing:
        row.fail(f"{view} lacks netlist ports {' '.join(missing[:8])}" + (" ..." if len(missing) > 8 else ""))
    if extra:
        row.fail(f"{view} pins not in the netlist: {' '.join(extra[:8])}" + (" ..." if len(extra) > 8 else ""))


def check_lef(session, level, ports):
    row = Row(f"{level}.lef", "OpenROAD", "after the kit technology LEF")
    if session_faults(row, session, "the LEF session", ("lef",)):
        return row
    for line in errors(session, "session"):
        row.fail(line)
    found = warnings(session, "session")
    row.details += found
    if session.value("class") != "BLOCK":
        row.fail(f"CLASS {session.value('class')}, expected BLOCK")
    pins, layers = {}, set()
    for value in session.values("pin"):
        name, use, direction, pin_layers = (value.split() + [""])[:4]
        pins[name] = use
        layers |= set(filter(None, pin_layers.split(",")))
    for name, use in POWER_PINS.items():
        if pins.get(name) != use:
            row.fail(f"{name} is {pins.get(name, 'missing')}, expected USE {use}")
    signal = {name for name in pins if name not in POWER_PINS}
    if ports is None:
        row.fail("pins not compared, the netlist did not link")
    else:
        compare_pins(row, signal, set(ports), "LEF")
    row.counts.append(f"pins {len(pins)} ({len(signal)} signal), size {session.value('size', '?').replace(' ', ' x ')} um")
    row.counts.append(f"pin layers {','.join(sorted(layers))}, OBS {session.value('obstruction', '')}")
    return row


def check_spef(session, level, corner, copy):
    name = f"{level}_{corner}.spef"
    row = Row(name, "OpenSTA", f"on {level}.v at {corner.upper()}")
    if not (copy / name).exists():
        row.fail("missing")
        return row
    with open(copy / name, errors="replace") as stream:
        head = [stream.readline() for _ in range(20)]
    design = next((re.sub(r'^\*DESIGN\s+"?([^"\s]*)"?\s*$', r"\1", line) for line in head
                   if line.startswith("*DESIGN ")), None)
    if design != level:
        row.fail(f"*DESIGN {design}, expected {level}")
    if session_faults(row, session, "the design session", ("spef", "annotation")):
        return row
    for line in messages(session, "spef"):
        row.fail(line)
    if len(row.faults) > 6:
        row.faults[6:] = [f"{len(row.faults) - 6} more SPEF messages"]
    for key, label in (("unannotated_loaded", "has loads and no parasitics"), ("partial", "is partly annotated")):
        pins = session.values(key)
        if pins:
            row.fail(f"{len(pins)} nets whose driver {label}, first {' '.join(pins[:4])}")
            row.details += [f"driver whose net {label}: {group}" for group in grouped(pins)]
    nets = session.value("nets")
    if nets is None:
        row.fail("no annotation counts")
        return row
    figures = dict(zip(nets.split()[1::2], nets.split()[2::2]))
    total, driven, unannotated = int(nets.split()[0]), int(figures["driven"]), int(figures["unannotated"])
    annotated = driven - unannotated
    share = 100.0 * annotated / driven if driven else 0.0
    driver_only = session.values("driver_only")
    row.counts.append(f"nets {total}, driven {driven}, annotated {annotated} ({share:.2f}%)")
    row.counts.append(f"driver-only {len(driver_only)}")
    row.details += [f"driver-only {group}" for group in grouped(driver_only)]
    return row


def check_sdc(session, row, loadable, rows):
    rows.append(row)
    if not loadable:
        return
    row.loaded = "on the linked netlist with the corner's Liberty and SPEF"
    if session_faults(row, session, "the design session", ("sdc", "check")):
        return
    found = messages(session, "sdc")
    unmatched = [line for line in found if "not found" in line]
    for line in found:
        row.fail(line)
    if len(row.faults) > 6:
        row.faults[6:] = [f"{len(row.faults) - 6} more messages"]
    for port in session.values("no_input_delay"):
        row.fail(f"input {port} has no input delay, clock or case analysis")
    for port in session.values("no_output_delay"):
        row.fail(f"output {port} has no output delay")
    for key, label in (("unclocked", "unclocked register pins"), ("loops", "combinational loops"),
                       ("unknown_check", "other check_setup findings")):
        values = session.values(key)
        count = int(values[0]) if key == "loops" and values else len(values)
        if count:
            row.fail(f"{count} {label}: {' '.join(values[:5])}")
    held = [value.split()[0] for value in session.values("case_input")]
    inputs, outputs, clocks = session.value("interface", "inputs - outputs - clocks -").split()[1::2]
    row.counts.append(f"unmatched objects {len(unmatched)}, unconstrained ports "
                      f"{len(session.values('no_input_delay')) + len(session.values('no_output_delay'))}")
    row.counts.append(f"inputs {inputs}, outputs {outputs}, clocks {clocks}, inputs held only by case analysis {len(held)}")
    if held:
        row.details.append(f"held only by case analysis: {' '.join(held)}")

    # Every endpoint must have a timed path, in shift mode too, where the
    # flop libraries are read without the clock gate condition.
    endpoints = session.values("unconstrained_endpoint")
    row.counts.append(f"unconstrained endpoints {len(endpoints)}")
    if endpoints:
        row.fail(f"{len(endpoints)} unconstrained endpoints")
        ports = [name for name in endpoints if "/" not in name]
        pins = [name.rsplit("/", 1)[1] for name in endpoints if "/" in name]
        row.details.append(f"unconstrained endpoints at ports: {', '.join(grouped(ports)) or 'none'}")
        row.details.append(f"unconstrained endpoints at pins, by pin name: {', '.join(grouped(pins))}")


def check_gds(session, level):
    row = Row(f"{level}.gds", "KLayout", "alone")
    if session_faults(row, session, "the GDS session"):
        return row
    if session.value("top") != level:
        row.fail(f"no top cell {level} (top cells: {session.value('top_cells')})")
        return row
    opened = set(session.values("open"))
    called = {value.split()[0] for value in session.values("called")}
    for name in sorted(opened - OPEN_REFERENCES[level]):
        row.fail(f"open reference {name}")
    expected = OPEN_REFERENCES[level] & set(MACROS[level])
    for name in sorted(expected - opened):
        row.fail(f"{name} is not referenced as an empty cell")
    if level == "texture_filter" and "filter_partition" not in called:
        row.fail("no filter_partition cell with layout inside the top")
    row.counts.append(f"cells {session.value('cells')}, layers {session.value('layers')}")
    row.counts.append(f"open references {' '.join(sorted(opened)) or 'none'}")
    return row


# REPORT
def table(folder, rows):
    failed = sum(row.result == "FAIL" for row in rows)
    lines = [f"## {folder}", "", f"{len(rows)} checks, {failed} failed.", "",
             "| File | Tool | Loaded | Counts | Result |", "|---|---|---|---|---|"]
    for row in rows:
        result = row.result if not row.faults else f"FAIL: {row.faults[0]}" + (
            f" (and {len(row.faults) - 1} more)" if len(row.faults) > 1 else "")
        lines.append(f"| {row.file} | {row.tool} | {row.loaded} | {'; '.join(row.counts)} | {result} |".replace("\n", " "))
    lines.append("")
    for row in rows:
        if len(row.faults) > 1 or row.details:
            lines.append(f"{row.file}:")
            lines += [f"- FAIL: {fault}" for fault in row.faults[1:]]
            lines += [f"- {detail}" for detail in row.details]
            lines.append("")
    return lines


# BROKEN COPIES
# Each copy must fail on the named file for a reason that matches, every
# other file must pass, and the manifest may differ only on the file that
# the case altered, since the copies keep the good folder's manifest.
CASES = (
    ("sdc_sources_file", "texture_filter.func.ss.sdc", r"'source' command"),
    ("spef_of_other_level", "filter_partition_ss.spef", r"\*DESIGN texture_filter, expected filter_partition"),
    ("lef_pin_removed", "filter_partition.lef", r"LEF lacks netlist ports fill_valid$"),
)


def run_cases(good, kit, out, scratch, klayout_python):
    lines, failed = [], 0
    for case, altered, reason in CASES:
        copy = out / case
        subprocess.run([sys.executable, "-B", str(REPOSITORY / "tests/cases/handoff_break.py"), "--handoff", str(good),
                        "--case", case, "--out", str(copy)], check=True)
        rows = check_folder(copy, kit, scratch, out / f"{case}_logs", klayout_python)
        lines += table(f"Broken copy {case}", rows)
        target = [row for row in rows if row.file == altered]
        others = [row for row in rows if row.file not in (altered, MANIFEST) and row.faults]
        manifest = [fault for row in rows if row.file == MANIFEST for fault in row.faults]
        refused = bool(target) and any(re.search(reason, fault) for fault in target[0].faults)
        clean = not others and all(fault == f"checksum differs: {altered}" for fault in manifest)
        if refused and clean:
            verdict = f"handoff_check case {case}: refused as expected: {altered}: " + next(
                fault for fault in target[0].faults if re.search(reason, fault)) + (
                f" (manifest checksum of {altered} differs, ignored)" if manifest else "")
        else:
            failed += 1
            verdict = f"handoff_check case {case}: FAIL: " + (
                f"{altered} not refused for '{reason}'" if not refused else
                "other checks failed: " + "; ".join([f"{row.file}: {row.faults[0]}" for row in others] + manifest))
        print(verdict)
        lines += [verdict, ""]
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--kit", required=True, type=Path, help="ASAP7 platform folder")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--cases", type=Path, help="make the broken copies of the folder here and check them")
    parser.add_argument("--logs", type=Path, help="folder for the session logs")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", "python3"))
    arguments = parser.parse_args()

    if not arguments.handoff.is_dir():
        print(f"handoff_check: FAIL: {arguments.handoff} is not a folder")
        return 1
    scratch = Path(tempfile.mkdtemp(prefix="handoff_check_"))
    logs = (arguments.logs or scratch / "logs").resolve()
    try:
        if arguments.cases:
            arguments.cases.mkdir(parents=True, exist_ok=True)
            lines, failed = run_cases(arguments.handoff.resolve(), arguments.kit.resolve(), arguments.cases.resolve(),
                                      scratch, arguments.klayout_python)
            summary = f"handoff_check cases: {len(CASES) - failed} of {len(CASES)} broken copies refused as expected"
        else:
            rows = check_folder(arguments.handoff.resolve(), arguments.kit.resolve(), scratch, logs,
                                arguments.klayout_python)
            lines = table(arguments.handoff, rows)
            failed = sum(row.result == "FAIL" for row in rows)
            print("\n".join(lines))
            summary = f"handoff_check: {'FAIL' if failed else 'PASS'}: {failed} of {len(rows)} checks failed"
    except (OSError, subprocess.CalledProcessError) as error:
        lines, failed, summary = [], 1, f"handoff_check: FAIL: {error}"
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines + [summary, ""]))
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
