#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback.py: read the top's hand-off views back as the chip would
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

SETUP_ROLES = {"setup", "recovery"}
HOLD_ROLES = {"hold", "removal"}
CHECK_ROLES = SETUP_ROLES | HOLD_ROLES | {"width", "period", "min clock tree path", "max clock tree path"}


def parse_args():
    parser = argparse.ArgumentParser(description="Read the top's hand-off views back in the open tools.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--grade", nargs="+", action="append", default=[],
                        metavar=("NAME SDC", "CLOCK:PERIOD"),
                        help="speed grade, its functional constraints and the period of each clock in ns")
    parser.add_argument("--corner", nargs="+", action="append", default=[],
                        metavar=("NAME SPEF", "LIB"), help="corner, its parasitics and its libraries")
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "LIB"))
    parser.add_argument("--held", nargs="+", action="append", default=[], metavar=("MODE", "PORT"),
                        help="ports that a mode holds constant, so its models have no arc on them")
    parser.add_argument("--no-hold", nargs="+", action="append", default=[], metavar=("MODE", "PORT"),
                        help="inputs that have no hold check in a mode")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obs-layers", nargs="+", required=True)
    parser.add_argument("--unannotated-max", type=int, default=0)
    parser.add_argument("--layout", default="openroad")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    for corner in args.corner:
        if len(corner) < 3:
            parser.error("--corner needs a name, a parasitics file and at least one library")
    for grade in args.grade:
        if len(grade) < 3 or not all(re.fullmatch(r"\w+:[0-9.]+", clock) for clock in grade[2:]):
            parser.error("--grade needs a name, a constraints file and at least one CLOCK:PERIOD")
    return args


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.checks = []

    def text(self, line=""):
        self.lines.append(line)

    def heading(self, title):
        self.text()
        self.text(title)
        self.text("-" * len(title))

    def check(self, passed, message):
        self.checks.append(("PASS " if passed else "FAIL ") + message)
        return passed

    def failures(self):
        return [line for line in self.checks if line.startswith("FAIL ")]

    def write(self, path, title):
        body = [title, "=" * len(title)] + self.lines
        body += ["", "Checks", "------"] + self.checks
        body += ["", f"readback: {len(self.failures())} of {len(self.checks)} checks failed"]
        Path(path).write_text("\n".join(body) + "\n")


def inputs_present(report, paths):
    present = True
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report.check(False, f"missing or empty file {path}")
            present = False
    return present


def bus_name(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(report, args, name, command, env):
    """Run one tool session and return its fact lines, or None when it did not finish."""
    log = Path(args.work) / f"{name}.log"
    environment = dict(os.environ, **env)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout)
        finished = result.returncode == 0
        status = f"exit {result.returncode}"
    except subprocess.TimeoutExpired:
        finished = False
        status = f"timed out after {args.timeout} s"
    except OSError as error:
        report.check(False, f"session {name} did not start: {error}")
        return None

    facts = [line.split()[1:] for line in log.read_text(errors="replace").splitlines()
             if line.startswith("RB ")]
    section = name.split("_")[0]
    if not finished or [section, "end"] not in facts:
        report.check(False, f"session {name} did not finish ({status}, closing line "
                            f"{'read' if [section, 'end'] in facts else 'missing'}), see {log}")
        return None
    for fact in facts:
        if "error" in fact[1:3]:
            report.check(False, f"session {name}: {' '.join(fact)}")
    return facts


def tool_command(tool, args, script):
    return [tool, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)]


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(report, args, here):
    report.heading(f"1. Abstract ({args.lef}, read by {args.layout})")
    if not inputs_present(report, [args.lef, args.tech_lef, args.cell_lef]):
        return None
    facts = run_session(report, args, "lef", tool_command(args.layout, args, here / "readback_lef.tcl"),
                        {"READBACK_LEF": args.lef, "READBACK_TECH_LEF": args.tech_lef,
                         "READBACK_CELL_LEF": args.cell_lef})
    if facts is None:
        return None

    macros = {}
    for fact in facts:
        if fact[:2] == ["lef", "macro"] and len(fact) == 6:
            macros[fact[2]] = {"class": fact[3], "size": (float(fact[4]), float(fact[5])),
                               "pins": {}, "obs": []}
        elif fact[:2] == ["lef", "pin"] and len(fact) == 7 and fact[2] in macros:
            macros[fact[2]]["pins"][fact[3]] = {"use": fact[4], "direction": fact[5],
                                                "layers": [] if fact[6] == "-" else fact[6].split(",")}
        elif fact[:2] == ["lef", "obs"] and fact[2] in macros:
            macros[fact[2]]["obs"] = fact[3].split(",") if len(fact) > 3 else []
        elif fact != ["lef", "end"] and "error" not in fact[:3]:
            report.check(False, f"unparsed line of session lef: {' '.join(fact)}")

    if not report.check(list(macros) == [args.top],
                        f"abstract holds exactly the macro {args.top} (read: {' '.join(macros) or 'none'})"):
        return None
    macro = macros[args.top]
    pins = macro["pins"]
    signals = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    width, height = macro["size"]

    report.text(f"macro            {args.top}, class {macro['class']}")
    report.text(f"size             {width:.3f} x {height:.3f} um")
    report.text(f"pins             {len(pins)}, {len(signals)} signal and {len(supplies)} supply")
    signal_layers = collections.Counter(layer for name in signals for layer in pins[name]["layers"])
    report.text("signal layers    " + ", ".join(f"{layer} ({count})" for layer, count in sorted(signal_layers.items())))
    for name in supplies:
        report.text(f"supply pin       {name} ({pins[name]['use']}) on {', '.join(pins[name]['layers']) or 'no layer'}")
    report.text(f"obstructions     {', '.join(macro['obs']) or 'none'}")

    report.check(macro["class"] == "BLOCK", f"macro class is BLOCK (read {macro['class']})")
    report.check(width > 0 and height > 0, f"macro size {width:.3f} x {height:.3f} um is not zero")
    report.check(len(signals) > 0, f"abstract has signal pins ({len(signals)})")
    shapeless = [name for name, pin in pins.items() if not pin["layers"]]
    report.check(not shapeless, f"every pin has a shape ({len(shapeless)} without: {' '.join(shapeless[:5])})")
    for use in ("POWER", "GROUND"):
        names = [name for name in supplies if pins[name]["use"] == use]
        report.check(bool(names), f"abstract has a {use} pin ({' '.join(names) or 'none'})")
    for name in supplies:
        report.check(args.supply_layer in pins[name]["layers"],
                     f"supply pin {name} is on {args.supply_layer}")
    missing = [layer for layer in args.obs_layers if layer not in macro["obs"]]
    report.check(not missing, f"obstructions on {' '.join(args.obs_layers)} (missing: {' '.join(missing) or 'none'})")
    return {"name": args.top, "size": macro["size"], "signals": signals, "supplies": supplies}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def pin_label_layers(path):
    """GDS layers of pin shapes and pin labels, from the layer map."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kind, number, datatype = fields
        if name == "NAME" and kind.endswith("/PIN"):
            layers[(int(number), int(datatype))] = kind.split("/")[0] + " label"
        elif kind == "PIN,LEFPIN":
            layers[(int(number), int(datatype))] = name + " pin"
    return layers


def read_gds(report, args, lef):
    report.heading(f"2. Layout ({args.gds}, read by klayout.db)")
    if not inputs_present(report, [args.gds, args.layer_map]):
        return
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds)
    except Exception as error:
        report.check(False, f"GDS not read: {error}")
        return

    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(len(tops) == 1, f"GDS has one top cell (read: {' '.join(tops) or 'none'})"):
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    report.text(f"top cell         {top.name}")
    report.text(f"bounding box     ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                f"{box.width():.3f} x {box.height():.3f} um")

    pin_layers = pin_label_layers(args.layer_map)
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in pin_layers:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            labels[pin_layers[key]].append(shape.text_string)
    names = sorted({name for texts in labels.values() for name in texts})
    count = sum(len(texts) for texts in labels.values())
    report.text(f"pin labels       {count} on " + ", ".join(f"{layer} ({len(texts)})"
                                                       for layer, texts in sorted(labels.items())))
    report.text(f"some pin names   {' '.join(names[:3] + names[-3:])}")

    report.check(count > 0, f"GDS has pin labels on pin layers ({count})")
    if lef is None:
        report.check(False, "GDS not compared with the abstract, which was not read")
        return
    report.check(top.name == lef["name"], f"top cell {top.name} is the macro {lef['name']}")
    width, height = lef["size"]
    dbu = layout.dbu
    report.check(abs(box.left) < dbu and abs(box.bottom) < dbu and abs(box.width() - width) < dbu
                 and abs(box.height() - height) < dbu,
                 f"bounding box {box.width():.3f} x {box.height():.3f} um at the origin matches the abstract")
    for name in lef["supplies"]:
        report.check(name in names, f"GDS has a label for supply pin {name}")
    unlabelled = sorted(set(lef["signals"]) - set(names))
    report.check(not unlabelled, f"every signal pin of the abstract has a label "
                                 f"({len(unlabelled)} without: {' '.join(unlabelled[:5])})")
    unknown = sorted(set(names) - set(lef["signals"]) - set(lef["supplies"]))
    report.check(not unknown, f"every label names a pin of the abstract ({len(unknown)} others: {' '.join(unknown[:5])})")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def mode_ports(option, mode):
    return {port for entry in option if entry[0] == mode for port in entry[1:]}


def summarize_arcs(arcs, ports, clocks):
    """One line per port or bus: its arcs by role and related clock."""
    groups = collections.OrderedDict()
    for port in sorted(ports, key=lambda name: (bus_name(name), name)):
        kinds = set()
        for role, source in arcs.get(port, ()):
            if role in ("min clock tree path", "max clock tree path"):
                kinds.add("clock tree")
            elif port in clocks and source == port:
                kinds.add(role)
            elif role in CHECK_ROLES:
                kinds.add(f"{role} {source}")
            else:
                kinds.add(f"from {source}")
        group = groups.setdefault(bus_name(port), {"bits": 0, "kinds": set()})
        group["bits"] += 1
        group["kinds"] |= kinds
    return groups


def read_models(report, args, lef, idle, here):
    report.heading(f"4. Timing models (read by {args.timer})")
    paths = [path for _, _, path in args.model]
    if not args.model:
        report.check(False, "no timing model given")
        return
    present = [path for path in paths if inputs_present(report, [path])]
    if not present:
        return
    facts = run_session(report, args, "model", tool_command(args.timer, args, here / "readback_models.tcl"),
                        {"READBACK_MODELS": " ".join(present)})
    if facts is None:
        return

    models = collections.defaultdict(lambda: {"library": None, "cells": [], "ports": {}, "arcs": collections.defaultdict(set)})
    for fact in facts:
        if fact == ["model", "end"]:
            continue
        if len(fact) < 3 or fact[0] != "model":
            report.check(False, f"unparsed line of session model: {' '.join(fact)}")
            continue
        model = models[fact[1]]
        kind = fact[2]
        if kind == "library" and len(fact) == 5:
            model["library"] = (fact[3], int(fact[4]))
        elif kind == "cell" and len(fact) == 4:
            model["cells"].append(fact[3])
        elif kind == "port" and len(fact) == 5:
            model["ports"][fact[3]] = fact[4]
        elif kind == "arc" and len(fact) >= 6:
            model["arcs"][fact[3]].add((" ".join(fact[5:]), fact[4]))
        elif kind != "error":
            report.check(False, f"unparsed line of session model: {' '.join(fact)}")

    if idle:
        report.text("The ports that the netlist leaves open or ties off have no arc and are not checked.")
        report.text()
    report.text("The following table gives each model with its library, ports and arcs.")
    report.text()
    report.text(f"{'mode':<8}  {'corner':<6}  {'library':<22}  {'ports':>5}  {'arcs':>5}  file")
    structure = {}
    for mode, corner, path in args.model:
        model = models.get(path)
        if model is None or model["library"] is None:
            report.check(False, f"model {path} not read")
            continue
        library = model["library"][0]
        arc_count = sum(len(arcs) for arcs in model["arcs"].values())
        report.text(f"{mode:<8}  {corner:<6}  {library:<22}  {len(model['ports']):>5}  {arc_count:>5}  {path}")
        expected = f"{args.top}_{corner}" if mode == "func" else f"{args.top}_{mode}_{corner}"
        report.check(library == expected and model["cells"] == [args.top],
                     f"{path} holds library {expected} with the one cell {args.top} "
                     f"(read {library} with {' '.join(model['cells']) or 'no cell'})")

        ports = model["ports"]
        if lef is not None:
            missing = sorted(set(lef["signals"]) - set(ports))
            extra = sorted(set(ports) - set(lef["signals"]))
            report.check(not missing and not extra,
                         f"{path} has the signal pins of the abstract ({len(missing)} missing, {len(extra)} extra)")

        arcs = model["arcs"]
        clocks = {port for port, found in arcs.items() if any(role == "period" for role, _ in found)}
        held = mode_ports(args.held, mode)
        no_hold = mode_ports(args.no_hold, mode)
        failed = collections.defaultdict(list)
        for port, direction in ports.items():
            roles = {role for role, _ in arcs.get(port, ())}
            if port in clocks or port in idle:
                continue
            if port in held:
                if roles:
                    failed["held port with arcs"].append(port)
            elif direction == "input":
                if not roles & SETUP_ROLES:
                    failed["input without setup"].append(port)
                if port not in no_hold and not roles & HOLD_ROLES:
                    failed["input without hold"].append(port)
            elif direction == "output":
                if not any(role not in CHECK_ROLES and source in clocks for role, source in arcs.get(port, ())):
                    failed["output without clock-to-output arc"].append(port)
        report.check(not failed, f"{path}: every port has the arcs of mode {mode}, held {' '.join(sorted(held)) or 'none'}"
                     + "".join(f"; {reason}: {' '.join(sorted(ports_)[:6])}" for reason, ports_ in failed.items()))
        structure.setdefault(mode, {})[corner] = summarize_arcs(arcs, ports, clocks)

    for mode, corners in structure.items():
        first = next(iter(corners))
        for corner, groups in corners.items():
            report.check(groups == corners[first],
                         f"models of mode {mode} have the same arcs at {corner} as at {first}")
        report.text()
        report.text(f"The following table gives the arcs of the {mode} models by port, at {first}.")
        report.text()
        for name, group in corners[first].items():
            kinds = ", ".join(sorted(group["kinds"])) or "no arc"
            report.text(f"  {name:<18} {group['bits']:>3}  {kinds}")


# ----------------------------------------------------------------------------
# Netlist timing
# ----------------------------------------------------------------------------

def timing_sessions(args):
    """Each grade's constraints at each corner, named corner_grade."""
    for grade, sdc, *clocks in args.grade:
        periods = {clock: float(period) for clock, period in (entry.split(":") for entry in clocks)}
        for corner, spef, *libs in args.corner:
            yield f"{corner}_{grade}", grade, sdc, periods, spef, libs


def clock_text(periods):
    return ", ".join(f"{clock} {period:.3f} ns" for clock, period in sorted(periods.items())) or "none"


def read_timing(report, args, here):
    """Time the netlist at each corner and grade and return the ports that it leaves open or ties off."""
    report.heading(f"3. Netlist, parasitics and functional constraints (read by {args.timer})")
    report.text(f"netlist {args.netlist}, constraints "
                + ", ".join(f"{sdc} ({grade})" for grade, sdc, *_ in args.grade) + ", parasitics "
                + ", ".join(spef for _, spef, *_ in args.corner))
    report.text()
    if not args.corner or not args.grade:
        report.check(False, f"{len(args.corner)} corners and {len(args.grade)} grades given")
        return {}
    rows = []
    for name, grade, sdc, periods, spef, libs in timing_sessions(args):
        if not inputs_present(report, [args.netlist, sdc, spef] + libs):
            continue
        facts = run_session(report, args, f"timing_{name}", tool_command(args.timer, args, here / "readback_timing.tcl"),
                            {"READBACK_CORNER": name, "READBACK_LIBS": " ".join(libs),
                             "READBACK_NETLIST": args.netlist, "READBACK_TOP": args.top,
                             "READBACK_SPEF": spef, "READBACK_SDC": sdc})
        if facts is None:
            continue

        result = {"libraries": [], "instances": {}, "idle": {}, "unannotated": [], "partial": [],
                  "unconstrained": [], "count": {}, "clocks": {}}
        for fact in facts:
            if fact == ["timing", "end"]:
                continue
            if len(fact) < 3 or fact[:2] != ["timing", name]:
                report.check(False, f"unparsed line of session timing_{name}: {' '.join(fact)}")
                continue
            kind, rest = fact[2], fact[3:]
            if kind == "library" and len(rest) == 2:
                result["libraries"].append((rest[0], int(rest[1])))
            elif kind == "instances" and len(rest) == 2:
                result["instances"][rest[0]] = int(rest[1])
            elif kind == "unlinked" and len(rest) == 1:
                result["unlinked"] = int(rest[0])
            elif kind == "nets" and len(rest) == 3 and rest[1] == "drivers":
                result["nets"], result["drivers"] = int(rest[0]), int(rest[2])
            elif kind == "count" and len(rest) == 2:
                result["count"][rest[0]] = int(rest[1])
            elif kind in ("unannotated", "partial") and len(rest) == 2:
                result[kind].append((rest[0], int(rest[1])))
            elif kind == "idle" and len(rest) == 2:
                result["idle"][rest[0]] = rest[1]
            elif kind == "unconstrained" and len(rest) == 1:
                result["unconstrained"].append(rest[0])
            elif kind == "slack" and len(rest) == 2:
                result["setup"], result["hold"] = float(rest[0]), float(rest[1])
            elif kind == "clock" and len(rest) == 2:
                result["clocks"][rest[0]] = float(rest[1])
            elif kind != "error":
                report.check(False, f"unparsed line of session timing_{name}: {' '.join(fact)}")

        needed = ("unlinked", "nets", "setup")
        if not report.check(all(key in result for key in needed)
                            and all(key in result["count"] for key in ("unannotated", "partial", "unconstrained")),
                            f"session timing_{name} reported links, nets, annotation, endpoints and slack"):
            continue
        spef_nets = sum(1 for line in open(spef, errors="replace") if line.startswith("*D_NET "))
        result["spef_nets"] = spef_nets
        rows.append((name, spef, result))

        loaded = [pin for pin, loads in result["unannotated"] + result["partial"] if loads > 0]
        instances = sum(result["instances"].values())
        report.check(instances > 0 and result["unlinked"] == 0,
                     f"{name}: {instances} instances linked, {result['unlinked']} without a library cell")
        report.check(len(result["unannotated"]) == result["count"]["unannotated"]
                     and len(result["partial"]) == result["count"]["partial"]
                     and len(result["unconstrained"]) == result["count"]["unconstrained"],
                     f"{name}: every unannotated driver and unconstrained endpoint was listed")
        report.check(len(loaded) <= args.unannotated_max,
                     f"{name}: {len(loaded)} drivers with loads lack parasitics (limit {args.unannotated_max})"
                     + (f": {' '.join(loaded[:5])}" if loaded else ""))
        report.check(result["setup"] >= 0 and result["hold"] >= 0,
                     f"{name}: func setup slack {result['setup']:.3f} ns, hold slack {result['hold']:.3f} ns")
        same = (set(result["clocks"]) == set(periods)
                and all(abs(result["clocks"][clock] - period) < 0.0005 for clock, period in periods.items()))
        report.check(same, f"{name}: clocks " + clock_text(result["clocks"])
                     + f", grade {grade} has " + clock_text(periods))

    if not rows:
        return {}
    idle = rows[0][2]["idle"]
    for name, spef, result in rows:
        report.check(result["idle"] == idle, f"{name}: the same ports are open or tied off as at {rows[0][0]}")
    report.text("The following table gives the libraries read at each corner and grade and their cells.")
    report.text()
    for name, spef, result in rows:
        for library, cells in result["libraries"]:
            report.text(f"  {name:<8} {library:<48} {cells:>5} cells")
    report.text()
    report.text("The following table gives the instances of the netlist by library.")
    report.text()
    for name, spef, result in rows:
        for library, count in sorted(result["instances"].items()):
            report.text(f"  {name:<8} {library:<48} {count:>6}")
    report.text()
    report.text("The following table gives the annotation, the endpoints without a check and the worst")
    report.text("slack in functional operation at each corner and grade.")
    report.text()
    report.text(f"  {'corner':<8}  {'nets':>6}  {'drivers':>7}  {'SPEF nets':>9}  {'annotated':>9}  "
                f"{'unannotated':>11}  {'with loads':>10}  {'unconstrained':>13}  {'setup ns':>8}  {'hold ns':>7}")
    for name, spef, result in rows:
        unannotated = len(result["unannotated"]) + len(result["partial"])
        loaded = sum(1 for _, loads in result["unannotated"] + result["partial"] if loads > 0)
        report.text(f"  {name:<8}  {result['nets']:>6}  {result['drivers']:>7}  {result['spef_nets']:>9}  "
                    f"{result['drivers'] - unannotated:>9}  {unannotated:>11}  {loaded:>10}  "
                    f"{len(result['unconstrained']):>13}  {result['setup']:>8.3f}  {result['hold']:>7.3f}")
    report.text()
    for name, spef, result in rows:
        for pin, loads in result["unannotated"] + result["partial"]:
            report.text(f"  {name:<8} unannotated driver {pin}, {loads} loads")
        for pin in result["unconstrained"]:
            report.text(f"  {name:<8} unconstrained endpoint {pin}")
    report.text()
    report.text("Ports left open or tied off in the netlist: "
                + (", ".join(f"{port} ({state})" for port, state in sorted(idle.items())) or "none") + ".")
    return idle


def main():
    args = parse_args()
    here = Path(__file__).resolve().parent
    Path(args.work).mkdir(parents=True, exist_ok=True)
    report = Report()

    lef = read_lef(report, args, here)
    read_gds(report, args, lef)
    idle = read_timing(report, args, here)
    read_models(report, args, lef, idle, here)

    report.write(args.report, f"{args.top} hand-off read-back")
    for line in report.failures():
        print(line)
    print(f"readback: {len(report.failures())} of {len(report.checks)} checks failed, report in {args.report}")
    return 1 if report.failures() else 0


if __name__ == "__main__":
    sys.exit(main())
