import re
import shlex
import subprocess
import sys
from pathlib import Path

# NETLIST READING
# The netlists are flat structural Verilog as synthesis and the router write
# them: declarations, cell instances with named pins, and assigns.
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#~&|^!?+\-*/<>@])
  | (?P<space>\s+)
""", re.VERBOSE)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, msb, lsb), msb None for a scalar
        self.instances = []        # (cell, instance, {pin: [tokens]})


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable netlist text at {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        word = match.group()
        if match.lastgroup == "escaped":
            word = word[1:]
        found.append(word)
    return found


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word == "endmodule":
            if current:
                yield current
            current = []
            yield ["endmodule"]
        else:
            current.append(word)


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(tokens(Path(path).read_text())):
            head = statement[0] if statement else ""
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                header_ports(module, statement[2:])
                continue
            if module is None:
                continue
            if head == "endmodule":
                module = None
            elif head in ("input", "output", "inout"):
                msb = lsb = None
                rest = statement[1:]
                if rest and rest[0] in ("wire", "logic", "reg"):
                    rest = rest[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        module.ports.append((name, head, msb, lsb))
            elif head in ("wire", "assign", "supply0", "supply1", "tri"):
                continue
            elif len(statement) >= 3 and statement[2] == "(":
                module.instances.append((head, statement[1], pins(statement[3:-1])))
            elif len(statement) >= 3 and statement[1] == "#":
                raise ValueError(f"parameterized instance of {head} in {module.name} is not read")
            else:
                raise ValueError(f"unread statement in {module.name}: {' '.join(statement[:8])}")
    return modules


def header_ports(module, words):
    """Ports declared in the module header, where a netlist declares them so."""
    direction = None
    msb = lsb = None
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout"):
            direction = word
            msb = lsb = None
        elif word == "[" and direction:
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            position += 4
        elif direction and word not in ("(", ")", ",", "wire", "logic", "reg", "signed"):
            module.ports.append((word, direction, msb, lsb))
        position += 1


def pins(words):
    found = {}
    depth = 0
    pin = None
    for word in words:
        if depth == 0 and word == ".":
            pin = None
            continue
        if depth == 0 and pin is None and word not in ",()":
            pin = word
            found[pin] = []
            continue
        if word == "(":
            depth += 1
            if depth == 1:
                continue
        elif word == ")":
            depth -= 1
            if depth == 0:
                continue
        if pin is not None and depth > 0:
            found[pin].append(word)
    return found


def escape(name):
    """A Verilog reference to one instance or net name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have the
# same function, so their modules are renamed copies, written to the build
# folder at run time. The kit's clock gates are replaced by the project's own
# model, which every drive and threshold of the gate shares.
KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
CLOCK_GATE_MODEL = "ICGx2_ASAP7_75t_R"
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b[^\n]*\n", re.S | re.M)


def own_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        timescale = re.search(r"^`timescale[^\n]*\n", text, re.M)
        for match in BLOCK.finditer(text):
            if match.group(1) == "module":
                modules[match.group(2)] = (timescale.group() if timescale else "") + match.group()
    return modules


def write_cell_models(kit_dir, out_dir, own):
    out_dir.mkdir(parents=True, exist_ok=True)
    kit_files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")) + [Path(kit_dir) / "empty.v"]
    written = []
    defined = set()
    clock_gates = []
    for path in kit_files:
        if not path.is_file():
            raise FileNotFoundError(f"kit cell models {path} not found")
        text = path.read_text()
        keep = []
        renamed = []
        position = 0
        for match in BLOCK.finditer(text):
            keep.append(text[position:match.start()])
            position = match.end()
            kind, name = match.group(1), match.group(2)
            names = [name] + [name[:-len(KIT_SUFFIX)] + suffix for suffix in VT_SUFFIXES if name.endswith(KIT_SUFFIX)]
            if kind == "module" and name.startswith("ICG"):
                clock_gates += names
                continue
            if kind == "module" and name in own:
                continue
            keep.append(match.group())
            if kind == "module":
                defined.update(names)
                renamed += [match.group().replace(name, copy, 1) for copy in names[1:]]
        keep.append(text[position:])
        target = out_dir / path.name
        target.write_text("".join(keep) + "\n`timescale 1ns/10ps\n" + "".join(renamed))
        written.append(target)

    if CLOCK_GATE_MODEL not in own:
        raise LookupError(f"no model of {CLOCK_GATE_MODEL} among the project's models")
    copies = [own[CLOCK_GATE_MODEL].replace(CLOCK_GATE_MODEL, name, 1)
              for name in clock_gates if name not in own]
    target = out_dir / "clock_gates.v"
    target.write_text("".join(copies))
    written.append(target)
    defined.update(clock_gates)
    return written, defined


def cells_used(modules, top):
    used = set()
    stack = [top]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                stack.append(cell)
            else:
                used.add(cell)
    return used


def model_files(kit_dir, own_models, netlist_modules, top, out_dir):
    """Model files for every cell under top; stops on a cell that has none."""
    own = own_modules(own_models)
    kit_models, kit_cells = write_cell_models(kit_dir, out_dir, own)
    missing = sorted(cells_used(netlist_modules, top) - set(own) - kit_cells)
    if missing:
        raise LookupError("no simulation model for " + ", ".join(missing))
    return [str(path) for path in own_models] + [str(path) for path in kit_models]


# SIMULATOR RUN
def simulate(command, files, top, work_dir, verdict, timeout_s=1800):
    """Runs the bench and returns whether it passed, with its verdict line.
    The bench must print one line of the verdict word and PASS or FAIL."""
    file_list = work_dir / "files.f"
    file_list.write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")
    log_path = work_dir / "sim.log"
    argv = shlex.split(command) + ["-f", str(file_list.resolve()), "--top", top]
    print("running:", " ".join(argv), flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT, cwd=work_dir, timeout=timeout_s)
    except OSError as error:
        return False, f"the simulator did not start: {error}"
    except subprocess.TimeoutExpired:
        return False, f"the simulator ran past {timeout_s} s"
    text = log_path.read_text()
    lines = [line for line in text.splitlines() if line.startswith(verdict + " ")]
    if result.returncode != 0 or len(lines) != 1 or not lines[0].endswith(" PASS"):
        tail = "\n".join(text.splitlines()[-30:])
        print(tail)
        reason = lines[0] if lines else f"no '{verdict}' line in {log_path}"
        return False, f"{reason} (simulator exit {result.returncode})"
    return True, lines[0]


def fail(check, message):
    print(f"{check}: FAIL: {message}")
    sys.exit(1)
