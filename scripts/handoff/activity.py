#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity.py: SAIF of the final netlists over the virus window
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
BENCH_MODELS = "tb/models"
PACKAGE = "rtl/vgm_pkg.sv"
MATCH_SCRIPT = os.path.join(ROOT, "scripts", "handoff", "activity_match.tcl")

BENCH_TOP = "vgm_tb"
DUT = "dut"
PARTS = 4
VEC_DATA_BITS = 96

STATES = ("T0", "T1", "TX", "TZ", "TB", "TC", "IG")
LEVELS = ("T0", "T1", "TX", "TZ")
UNIT_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}

FIGURE = re.compile(r"^FIGURE (virus_start_ns|virus_end_ns) (-?\d+)\s*$")
RUN_LINE = re.compile(r"^RUN \S+: clk_core ([0-9.]+) ns")
ERROR_LINE = re.compile(r"^(ERROR|FATAL|%Error|%Fatal|BENCH FAIL|\S+: (error|fatal)\b)", re.I)
TOKEN = re.compile(r'\s*(?:([()])|"((?:[^"\\]|\\.)*)"|((?:[^\s()"\\]|\\.)+))')
ESCAPE = re.compile(r"\\(.)")
SPECIAL = re.compile(r"([^A-Za-z0-9_$.])")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
BUS = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[\s*\d+\s*:\s*\d+\s*\]\s*(\\\S+|\w+)\s*;", re.M)
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$")
OPENING = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


class Stop(Exception):
    pass


passed = 0
failed = 0


def item(good, text):
    global passed, failed
    if good:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if good else 'FAIL'} {text}", flush=True)


def stop(text):
    item(False, text)
    raise Stop()


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, log, status, seconds, peak_kb):
        self.name = name
        self.log = log
        self.status = status
        self.seconds = seconds
        self.peak_gb = peak_kb / 1024.0 / 1024.0
        with open(log, errors="replace") as channel:
            lines = channel.read().splitlines()
        self.figures = {}
        self.period_ns = None
        verdicts = []
        self.errors = []
        for line in lines:
            match = FIGURE.match(line)
            if match:
                self.figures[match.group(1)] = int(match.group(2))
            match = RUN_LINE.match(line)
            if match and self.period_ns is None:
                self.period_ns = float(match.group(1))
            if line.startswith("BENCH "):
                verdicts.append(line.strip())
            if ERROR_LINE.match(line):
                self.errors.append(line.strip())
        self.verdict = verdicts[-1] if verdicts else "no verdict"
        self.good = status == 0 and self.verdict == "BENCH PASS" and not self.errors

    def text(self):
        detail = self.verdict if not self.errors else self.errors[0]
        return (f"{self.name} run: exit {self.status}, {detail}, {self.seconds:.1f} s, "
                f"{self.peak_gb:.2f} GB peak, log {self.log}")


# The bench's files, include folders and defines, from the design
# description of the top
def read_bench(args):
    if not os.path.isfile(args.design):
        stop(f"inputs: missing {args.design}")
    with open(args.design) as channel:
        try:
            bench = json.load(channel).get("bench", {})
        except ValueError as error:
            stop(f"inputs: {args.design}: {error}")
    if not bench.get("files"):
        stop(f"inputs: {args.design} names no bench files")
    args.bench = [os.path.join(args.source, path) for path in [PACKAGE] + bench["files"]]
    args.bench_inc = [os.path.join(args.source, path) for path in bench.get("inc", [])]
    args.bench_defines = bench.get("defines", [])


# The SRAM models of the bench, which log the reads for it, stand in for
# the kit's where it has them.
def models(args):
    found = list(CELL_MODELS)
    for name in SRAMS:
        own = os.path.join(args.source, BENCH_MODELS, f"{name}.v")
        found.append(own if os.path.isfile(own) else f"{KIT}/sg13g2_sram/verilog/{name}.v")
    return found


def write_files(args):
    inputs = models(args) + [args.part_netlist, args.top_netlist] + args.bench
    path = os.path.join(args.work, "files.f")
    with open(path, "w") as channel:
        for folder in args.bench_inc:
            channel.write(f"+incdir+{os.path.abspath(folder)}\n")
        for name in args.bench_defines:
            channel.write(f"+define+{name}\n")
        for source in inputs:
            channel.write(os.path.abspath(source) + "\n")
    return path


def simulate(args, name, files, saif=None, start_ns=0):
    log = os.path.join(args.work, f"{name}.log")
    if os.path.exists(log):
        os.remove(log)
    command = ["bash", args.sim, files, BENCH_TOP, log, str(args.timeout),
               saif or "none", f"{BENCH_TOP}.{DUT}", str(start_ns)] + args.plusargs.split()
    began = time.time()
    process = subprocess.Popen(command, cwd=ROOT)
    _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    return Run(name, log, process.returncode, time.time() - began, usage.ru_maxrss)


def window_of(run):
    start = run.figures.get("virus_start_ns")
    end = run.figures.get("virus_end_ns")
    if start is None or end is None:
        return None
    if start <= 0 or end <= start:
        return None
    return start, end


# ----------------------------------------------------------------------------
# SAIF reading
# ----------------------------------------------------------------------------

class Quoted(str):
    pass


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}
        self.leaves = []
        self.clashes = []


def unescape(token):
    return ESCAPE.sub(r"\1", token)


def read_tree(path):
    with open(path, errors="replace") as channel:
        text = channel.read()
    stack = [[]]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read at character {position}")
            break
        position = match.end()
        paren, quoted, atom = match.groups()
        if paren == "(":
            stack.append([])
        elif paren == ")":
            if len(stack) < 2:
                raise CheckError(f"{path}: unbalanced parenthesis at character {position}")
            done = stack.pop()
            stack[-1].append(done)
        elif quoted is not None:
            stack[-1].append(Quoted(quoted))
        else:
            stack[-1].append(atom)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        raise CheckError(f"{path}: not one closed SAIFILE")
    return stack[0][0]


def read_scope(entry, path):
    rest = entry[1:]
    if rest and isinstance(rest[0], Quoted):
        rest = rest[1:]
    if not rest or isinstance(rest[0], list):
        raise CheckError(f"{path}: an instance without a name")
    scope = Scope(unescape(rest[0]))
    for part in rest[1:]:
        if not isinstance(part, list) or not part:
            raise CheckError(f"{path}: cannot read {part!r} in {scope.name}")
        if part[0] == "INSTANCE":
            child = read_scope(part, path)
            if child.name in scope.children:
                raise CheckError(f"{path}: instance {child.name} twice in {scope.name}")
            scope.children[child.name] = child
        elif part[0] == "NET":
            for net in part[1:]:
                if not isinstance(net, list) or not net or isinstance(net[0], list):
                    raise CheckError(f"{path}: cannot read a net of {scope.name}")
                states = {}
                for pair in net[1:]:
                    if (not isinstance(pair, list) or len(pair) != 2 or pair[0] not in STATES
                            or not isinstance(pair[1], str) or not pair[1].isdigit()):
                        raise CheckError(f"{path}: cannot read net {net[0]} of {scope.name}")
                    states[pair[0]] = int(pair[1])
                name = unescape(net[0])
                if name in scope.nets:
                    scope.clashes.append(name)
                scope.nets[name] = states
        else:
            raise CheckError(f"{path}: unexpected {part[0]} in {scope.name}")
    return scope


class Saif:
    def __init__(self, path):
        tree = read_tree(path)
        if not tree or tree[0] != "SAIFILE":
            raise CheckError(f"{path}: no SAIFILE")
        self.header = []
        roots = []
        for entry in tree[1:]:
            if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
                raise CheckError(f"{path}: cannot read {entry!r}")
            if entry[0] == "INSTANCE":
                roots.append(read_scope(entry, path))
            else:
                self.header.append(entry)
        if len(roots) != 1:
            raise CheckError(f"{path}: {len(roots)} top instances")
        self.root = roots[0]
        fields = {entry[0]: entry[1:] for entry in self.header}

        scale = " ".join(fields.get("TIMESCALE", []))
        match = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us)", scale)
        if not match:
            raise CheckError(f"{path}: time scale '{scale}'")
        self.timescale = f"{match.group(1)} {match.group(2)}"
        self.unit_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
        duration = fields.get("DURATION", [])
        if len(duration) != 1 or not duration[0].isdigit():
            raise CheckError(f"{path}: duration {duration}")
        self.duration = int(duration[0])
        if fields.get("DIVIDER", ["/"]) != ["/"]:
            raise CheckError(f"{path}: divider {fields['DIVIDER']}")


def walk(scope, path=""):
    here = f"{path}/{scope.name}" if path else scope.name
    yield here, scope
    for child in scope.children.values():
        yield from walk(child, here)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    """Instances of one module as (cell, name, [(pin bit, net)])."""
    with open(path) as channel:
        text = channel.read()
    match = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise CheckError(f"{path}: module {module} has no end")
    body = text[match.start():end]
    buses = {plain(name) for name in BUS.findall(body)}

    instances = []
    for cell, name, connections in (found.groups() for found in STATEMENT.finditer(body)):
        if cell in DECLARATIONS:
            continue
        if PIN.sub("", connections).replace(",", "").strip():
            raise CheckError(f"{path}: cannot read the pins of {name}")
        pins = []
        for pin, nets in PIN.findall(connections):
            nets = nets.strip()
            if not nets:
                continue
            items = [nets]
            if nets.startswith("{"):
                if not nets.endswith("}"):
                    raise CheckError(f"{path}: cannot read pin {pin} of {name}")
                items = [part.strip() for part in nets[1:-1].split(",")]
            for offset, net in enumerate(items):
                if not NET.match(net) or plain(net) in buses:
                    raise CheckError(f"{path}: cannot read net '{net}' on pin {pin} of {name}")
                bit = f"{pin}[{len(items) - 1 - offset}]" if nets.startswith("{") else pin
                pins.append((bit, plain(net)))
        instances.append((cell, plain(name), pins))
    openings = sum(1 for found in OPENING.finditer(body) if found.group(1) not in DECLARATIONS)
    if not instances or openings != len(instances):
        raise CheckError(f"{path}: {len(instances)} instances read of {openings} in {module}")
    return instances


def attach_leaves(scope, instances, missing):
    """Each cell's pins take the activity of their nets in the scope."""
    pins = 0
    for cell, name, connections in instances:
        if cell == "vgm_part":
            continue
        rows = []
        for pin, net in connections:
            pins += 1
            states = scope.nets.get(net)
            if states is None:
                missing.append(f"{scope.name}/{name}/{pin} on {net}")
                continue
            rows.append((pin, states))
        if not rows:
            continue
        if name not in scope.children:
            scope.leaves.append((name, rows))
        elif cell in SRAMS:
            # An SRAM model with nets of its own is an instance of the SAIF,
            # so its pins join that instance rather than a second one.
            child = scope.children[name]
            for pin, states in rows:
                child.nets.setdefault(pin, states)
        else:
            raise CheckError(f"cell {name} has the name of an instance of the SAIF")
    return pins


# ----------------------------------------------------------------------------
# SAIF writing
# ----------------------------------------------------------------------------

def spell(name):
    # Brackets and other characters outside a plain name are escaped, but not
    # '.' and '$', so that a reader that takes instance names as written, not
    # unescaped, still finds the cells.
    return SPECIAL.sub(r"\\\1", name)


def state_text(states):
    return " ".join(f"({key} {states[key]})" for key in STATES if key in states)


def write_scope(channel, name, scope):
    channel.write(f"(INSTANCE {spell(name)}\n")
    if scope.nets:
        channel.write("(NET\n")
        for net, states in scope.nets.items():
            channel.write(f"({spell(net)} {state_text(states)})\n")
        channel.write(")\n")
    for cell, rows in scope.leaves:
        channel.write(f"(INSTANCE {spell(cell)}\n(NET\n")
        for pin, states in rows:
            channel.write(f"({spell(pin)} {state_text(states)})\n")
        channel.write(")\n)\n")
    for child_name, child in scope.children.items():
        write_scope(channel, child_name, child)
    channel.write(")\n")


def header_value(value):
    return f'"{value}"' if isinstance(value, Quoted) else value


def write_saif(path, saif, design, scope):
    carried = {"DATE", "VENDOR", "PROGRAM_NAME", "VERSION"}
    with open(path, "w") as channel:
        channel.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        channel.write(f'(DESIGN "{design}")\n')
        for entry in saif.header:
            if entry[0] in carried:
                channel.write(f"({entry[0]} {' '.join(header_value(value) for value in entry[1:])})\n")
        channel.write(f"(DIVIDER / )\n(TIMESCALE {saif.timescale})\n(DURATION {saif.duration})\n")
        write_scope(channel, design, scope)
        channel.write(")\n")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def scope_figures(scope, cycles):
    nets = len(scope.nets)
    toggled = sum(1 for states in scope.nets.values() if states.get("TC", 0) > 0)
    toggles = sum(states.get("TC", 0) for states in scope.nets.values())
    return nets, toggled, toggles / nets / cycles if nets else 0.0


def mean_rate(scope, names, cycles):
    found = [scope.nets[name].get("TC", 0) for name in names if name in scope.nets]
    if len(found) != len(names):
        return None
    return sum(found) / len(found) / cycles


def tree_figures(scope):
    nets = toggled = unknown = instances = pins = 0
    for _, here in walk(scope):
        instances += 1 + len(here.leaves)
        nets += len(here.nets)
        toggled += sum(1 for states in here.nets.values() if states.get("TC", 0) > 0)
        unknown += sum(1 for states in here.nets.values() if states.get("TX", 0) > 0)
        pins += sum(len(rows) for _, rows in here.leaves)
    return nets, toggled, unknown, instances, pins


# ----------------------------------------------------------------------------
# Layout match
# ----------------------------------------------------------------------------

def match_layout(args, level, saif_path, database, libs, period_ns):
    log = os.path.join(args.work, f"{level}_match.log")
    if os.path.exists(log):
        os.remove(log)
    environment = dict(os.environ, ACTIVITY_LEVEL=level, ACTIVITY_SAIF=saif_path,
                       ACTIVITY_DB=database, ACTIVITY_LIBS=" ".join(libs),
                       ACTIVITY_PERIOD_NS=f"{period_ns:.3f}")
    command = shlex.split(args.pnr) + ["-log", log, MATCH_SCRIPT]
    try:
        status = subprocess.call(command, env=environment, cwd=ROOT, stdout=subprocess.DEVNULL,
                                 stderr=subprocess.DEVNULL, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        status = "time limit"
    lines = []
    if os.path.exists(log):
        with open(log, errors="replace") as channel:
            lines = [line.strip() for line in channel if line.startswith("activity: ")]
    counts = None
    for line in lines:
        match = re.match(rf"activity: {level} (\d+) pins annotated, (-?\d+) not$", line)
        if match:
            counts = (int(match.group(1)), int(match.group(2)))
    good = status == 0 and counts is not None and counts[0] > 0 and counts[1] == 0
    if counts is None:
        detail = "no count in the log"
    else:
        detail = f"{counts[0]} pins annotated, {counts[1]} not"
    others = [line[len("activity: "):] for line in lines if " not annotated " in line]
    if others and not good:
        detail += f" ({others[0]})"
    item(good, f"layout match {level}: {detail}, exit {status}, log {log}")
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_inputs(args):
    needed = [args.top_netlist, args.part_netlist, args.top_db, args.part_db, args.part_lib]
    read_bench(args)
    needed += args.libs + models(args) + args.bench
    if args.raw_saif:
        needed.append(args.raw_saif)
    absent = [path for path in needed if not os.path.isfile(path)]
    if absent:
        stop(f"inputs: missing {', '.join(absent)}")
    try:
        args.parts = sorted(name for cell, name, _ in read_netlist(args.top_netlist, args.top) if cell == "vgm_part")
    except CheckError as error:
        stop(f"inputs: {error}")
    if len(args.parts) != PARTS:
        stop(f"inputs: {len(args.parts)} instances of vgm_part in {args.top_netlist}, not {PARTS}")
    item(True, f"inputs: top {args.top_netlist}, partition {args.part_netlist}, copies {', '.join(args.parts)}")


def run_simulations(args):
    files = write_files(args)
    first = simulate(args, "window", files)
    item(first.good, first.text())
    window = window_of(first)
    if window is None:
        stop(f"window: never opened, virus_start_ns {first.figures.get('virus_start_ns', 'missing')}, "
             f"virus_end_ns {first.figures.get('virus_end_ns', 'missing')}")
    if not first.good:
        raise Stop()
    if first.period_ns is None:
        stop("window run: no clk_core period in the log")
    item(True, f"window: virus_start_ns {window[0]} to virus_end_ns {window[1]}")

    raw = os.path.join(args.work, "raw.saif")
    if os.path.exists(raw):
        os.remove(raw)
    second = simulate(args, "activity", files, raw, window[0])
    item(second.good, second.text())
    again = window_of(second)
    same = again == window and second.period_ns == first.period_ns
    item(same, f"activity run window: {again} at {second.period_ns} ns, "
               f"window run {window} at {first.period_ns} ns")
    if not (second.good and same):
        raise Stop()
    return raw, window, first.period_ns, [first, second]


def convert(args, raw, window, period_ns):
    if not os.path.exists(raw) or os.path.getsize(raw) == 0:
        stop(f"SAIF: {raw} missing or empty")
    try:
        saif = Saif(raw)
    except CheckError as error:
        stop(f"SAIF: {error}")

    # Hierarchy of the bench
    if saif.root.name != BENCH_TOP or DUT not in saif.root.children:
        stop(f"SAIF: no instance {BENCH_TOP}/{DUT}, top is {saif.root.name}")
    design = saif.root.children[DUT]
    absent = [name for name in args.parts if name not in design.children]
    if absent:
        stop(f"SAIF: no instance {', '.join(absent)} under {BENCH_TOP}/{DUT}")
    nets, toggled, _, _, _ = tree_figures(design)
    if nets == 0 or toggled == 0:
        stop(f"SAIF: {nets} nets, {toggled} of them toggling")
    item(True, f"SAIF: {nets} nets, {toggled} toggling, time unit {saif.timescale}")

    # Window and net times
    window_ps = (window[1] - window[0]) * 1000.0
    duration_ps = saif.duration * saif.unit_ps
    item(abs(duration_ps - window_ps) <= 1000.0,
         f"SAIF window: duration {duration_ps:.0f} ps, window {window_ps:.0f} ps")
    uneven = [f"{path}/{net}" for path, scope in walk(design) for net, states in scope.nets.items()
              if sum(states.get(key, 0) for key in LEVELS) != saif.duration]
    clashes = [f"{path}/{net}" for path, scope in walk(design) for net in scope.clashes]
    item(not uneven, f"SAIF net times: {len(uneven)} nets whose times miss the duration"
         + (f", first {uneven[0]}" if uneven else ""))
    item(not clashes, f"SAIF names: {len(clashes)} nets named twice in one instance"
         + (f", first {clashes[0]}" if clashes else ""))

    # Cells of both netlists
    try:
        top_cells = read_netlist(args.top_netlist, args.top)
        part_cells = read_netlist(args.part_netlist, "vgm_part")
        missing = []
        pins = attach_leaves(design, top_cells, missing)
        for name in args.parts:
            pins += attach_leaves(design.children[name], part_cells, missing)
    except CheckError as error:
        stop(f"netlists: {error}")
    item(not missing, f"netlist pins found in the SAIF: {pins - len(missing)} of {pins}"
         + (f", first missing {missing[0]}" if missing else ""))

    # Partition ports against the top's nets, which also checks bit order
    compared = differ = 0
    for cell, name, connections in top_cells:
        if cell != "vgm_part":
            continue
        inner = design.children[name].nets
        for pin, net in connections:
            compared += 1
            if inner.get(pin) is None or inner.get(pin) != design.nets.get(net):
                differ += 1
    item(compared > 0 and differ == 0,
         f"partition ports: {compared - differ} of {compared} equal to the top's nets")

    # Two clock toggles a cycle in every instance, and the partition inputs
    cycles = duration_ps / (period_ns * 1000.0)
    vec_data = [f"vec_data[{bit}]" for bit in range(VEC_DATA_BITS)]
    rates = []
    for name, scope in [(args.top, design)] + [(part, design.children[part]) for part in args.parts]:
        clock = scope.nets.get("clk_core", {}).get("TC")
        rates.append(f"{name} {'missing' if clock is None else f'{clock / cycles:.3f}'}")
        if clock is None or abs(clock / cycles - 2.0) > 0.01:
            stop(f"clk_core toggles per cycle: {', '.join(rates)}")
        if name != args.top and mean_rate(scope, vec_data, cycles) is None:
            stop(f"SAIF: {name} has no vec_data[0:{VEC_DATA_BITS - 1}]")
    item(True, f"clk_core toggles per cycle: {', '.join(rates)}")
    return saif, design, cycles


def names_text(scope):
    examples = []
    for cell, _ in scope.leaves:
        if "$" in cell and "[" in cell:
            examples.append(("cell", cell))
            break
    for net in scope.nets:
        if "." in net and "[" in net:
            examples.append(("net", net))
            break
    return [f"  {kind} \\{name} is {spell(name)}" for kind, name in examples]


def summary(args, saif, design, window, period_ns, cycles, runs, matches, files):
    lines = []
    lines.append("Switching activity over the power-virus window")
    lines.append("")
    lines.append(f"run                 {args.plusargs}, gate level, kit cell models, timing checks off")
    lines.append(f"top netlist         {os.path.abspath(args.top_netlist)}")
    lines.append(f"partition netlist   {os.path.abspath(args.part_netlist)}")
    lines.append(f"window start        {window[0]} ns (virus_start_ns)")
    lines.append(f"window end          {window[1]} ns (virus_end_ns)")
    lines.append(f"duration            {saif.duration * saif.unit_ps / 1000.0:.3f} ns, "
                 f"{cycles:.1f} cycles of clk_core at {period_ns:.3f} ns")
    lines.append(f"time unit           {saif.timescale}, DURATION {saif.duration}")
    lines.append("hierarchy divider   /")
    lines.append(f"partition file      {args.parts[0]} as vgm_part, the other partitions in the top file only")
    lines.append("")

    lines.append("file                   root      from                 instances  nets    toggling  with X  cell pins")
    for name, root, source, scope in files:
        nets, toggled, unknown, instances, pins = tree_figures(scope)
        lines.append(f"{name:<22} {root:<9} {source:<20} {instances:>9}  {nets:>6}  {toggled:>8}  "
                     f"{unknown:>6}  {pins:>9}")
    lines.append("")

    lines.append("toggles per clk_core cycle, mean over the nets of each instance")
    lines.append("instance       nets    toggling  all nets  vec_data  clk_core")
    vec_data = [f"vec_data[{bit}]" for bit in range(VEC_DATA_BITS)]
    for name, scope in [(args.top, design)] + [(part, design.children[part]) for part in args.parts]:
        nets, toggled, mean = scope_figures(scope, cycles)
        vec = "-" if name == args.top else f"{mean_rate(scope, vec_data, cycles):.3f}"
        clock = scope.nets.get("clk_core", {}).get("TC")
        clock_text = "-" if clock is None else f"{clock / cycles:.3f}"
        lines.append(f"{name:<14} {nets:>6}  {toggled:>8}  {mean:>8.3f}  "
                     f"{vec:>8}  {clock_text:>8}")
    lines.append("")

    lines.append("names, as written in the netlist and in the SAIF")
    lines.extend(names_text(design))
    lines.append("")

    lines.append("pins annotated by read_saif on the final layout of each level")
    for level, counts in matches:
        text = "not run" if counts is None else f"{counts[0]} annotated, {counts[1]} not"
        lines.append(f"  {level:<14} {text}")
    lines.append("")

    if runs:
        lines.append("simulation runs")
        for run in runs:
            lines.append(f"  {run.name:<9} {run.seconds:7.1f} s, {run.peak_gb:.2f} GB peak, "
                         f"exit {run.status}, {run.verdict}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vgm_top")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose bench entry names the bench files and defines")
    parser.add_argument("--tag", default="", help="added to the names of the partition's and the summary's files")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--source", default=ROOT, help="root of rtl/, tb/ and tests/cases/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator wrapper script")
    parser.add_argument("--pnr", required=True, help="layout tool command and flags")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-db")
    parser.add_argument("--part-db")
    parser.add_argument("--part-lib")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=6.666")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--raw-saif", help="convert this SAIF, without the runs")
    parser.add_argument("--window", help="start,end in ns, with --raw-saif")
    parser.add_argument("--period-ns", type=float, default=6.666, help="with --raw-saif")
    args = parser.parse_args()

    args.top_netlist = args.top_netlist or os.path.join(args.build, args.top, "final.v")
    args.part_netlist = args.part_netlist or os.path.join(args.build, "vgm_part", "final.v")
    args.top_db = args.top_db or os.path.join(args.build, args.top, "final.odb")
    args.part_db = args.part_db or os.path.join(args.build, "vgm_part", "final.odb")
    args.part_lib = args.part_lib or os.path.join(args.build, "vgm_part", "views", "vgm_part_typ.lib")

    # The bench reads tests/cases of the folder it runs in, the checkout. The
    # bench of another source tree is pointed at its own cases by plusarg,
    # which the release 1.1 bench does not take, so only then is it passed.
    args.source = os.path.abspath(args.source)
    if os.path.realpath(args.source) != os.path.realpath(ROOT):
        args.plusargs += f" +cases={os.path.join(args.source, 'tests', 'cases')}"

    os.makedirs(args.work, exist_ok=True)

    top_saif = f"{args.top}_virus.saif"
    part_saif = f"vgm_part_virus{args.tag}.saif"
    summary_name = f"virus_activity{args.tag}.txt"
    outputs = {name: os.path.join(args.out, name) for name in (top_saif, part_saif, summary_name)}
    for path in outputs.values():
        if os.path.exists(path):
            os.remove(path)

    try:
        check_inputs(args)
        runs = []
        if args.raw_saif:
            raw = args.raw_saif
            try:
                window = tuple(int(value) for value in args.window.split(","))
            except (AttributeError, ValueError):
                window = ()
            if len(window) != 2 or not 0 < window[0] < window[1]:
                stop(f"window: '{args.window}' is not start,end in ns")
            period_ns = args.period_ns
        else:
            raw, window, period_ns, runs = run_simulations(args)

        saif, design, cycles = convert(args, raw, window, period_ns)
        part = design.children[args.parts[0]]
        written = {top_saif: os.path.join(args.work, top_saif), part_saif: os.path.join(args.work, part_saif)}
        write_saif(written[top_saif], saif, args.top, design)
        write_saif(written[part_saif], saif, "vgm_part", part)

        matches = [
            ("vgm_part", match_layout(args, "vgm_part", written[part_saif], args.part_db, args.libs, period_ns)),
            (args.top, match_layout(args, args.top, written[top_saif], args.top_db,
                                    args.libs + [args.part_lib], period_ns)),
        ]
        files = [
            (top_saif, args.top, f"{BENCH_TOP}/{DUT}", design),
            (part_saif, "vgm_part", f"{BENCH_TOP}/{DUT}/{args.parts[0]}", part),
        ]
        text = summary(args, saif, design, window, period_ns, cycles, runs, matches, files)
        with open(os.path.join(args.work, summary_name), "w") as channel:
            channel.write(text)

        if failed == 0:
            os.makedirs(args.out, exist_ok=True)
            for name, path in written.items():
                shutil.copyfile(path, outputs[name])
            with open(outputs[summary_name], "w") as channel:
                channel.write(text)
            item(True, f"written: {', '.join(outputs.values())}")
    except Stop:
        pass
    except (CheckError, OSError) as error:
        item(False, f"check could not run: {error}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
