#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py: netlist difference mapped onto spare cells
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import itertools
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0] if "/" in __file__ else ".")
import cones
from cones import CONST0, CONST1, MASK, EcoError

GATE_KINDS = ("inv", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2")
FLOP_KIND  = "flop"
TIE_KIND   = "tie"
BUF_KIND   = "buf"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def bare(name):
    return name.replace("\\", "")


# Lower-left corners of the components, in um
def read_places(path):
    text = cones.read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise EcoError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section.group(1)):
        where = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if where:
            places[bare(match.group(1))] = (int(where.group(2)) / scale, int(where.group(3)) / scale)
    if not places:
        raise EcoError(f"{path}: no placed component")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

def pin_map(netlist, name):
    master, connections, line = netlist.instances[name]
    return master, {pin: bits for pin, bits in connections}, line


def set_pin(netlist, name, pin, net):
    master, connections, line = netlist.instances[name]
    kept = [(p, bits) for p, bits in connections if p != pin]
    kept.append((pin, [net]))
    netlist.instances[name] = (master, kept, line)


def copy_netlist(netlist):
    copy = cones.Netlist(netlist.path)
    copy.module = netlist.module
    copy.inputs = list(netlist.inputs)
    copy.outputs = list(netlist.outputs)
    copy.instances = dict(netlist.instances)
    copy.assigns = list(netlist.assigns)
    return copy


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

class Spare:
    def __init__(self, name, master, kind, group, place):
        self.name = name
        self.master = master
        self.kind = kind
        self.group = group
        self.place = place
        self.used = None


def spare_kind(cell):
    if cell.kind == "flop":
        return FLOP_KIND
    if cell.tie_value is not None:
        return TIE_KIND
    if cell.is_buffer:
        return BUF_KIND
    if cell.is_inverter:
        return "inv"
    inputs = len(cell.inputs)
    outputs = cell.outputs
    if len(outputs) != 1:
        return None
    evaluate = cell.evaluators[outputs[0]]
    width = 1 << inputs
    variables = cones.truth_variables(inputs)
    table = evaluate((1 << width) - 1, *variables)
    known = {
        2: {0b0111: "nand2", 0b0001: "nor2", 0b0110: "xor2"},
    }
    if inputs == 2:
        return known[2].get(table)
    if inputs == 3:
        a, b, c = variables
        full = (1 << width) - 1
        if table == (~((a & b) | c)) & full:
            return "aoi21"
        if table == (~((a | b) & c)) & full:
            return "oai21"
        if table == ((a & ~c) | (b & c)) & full:
            return "mux2"
    return None


def read_spares(netlist, cells, places, prefix):
    spares = []
    for name, (master, connections, _) in sorted(netlist.instances.items()):
        if not name.startswith(prefix):
            continue
        cell = cells.get(master)
        kind = spare_kind(cell) if cell else None
        if kind is None:
            raise EcoError(f"spare {name} ({master}) is of no kind that this script maps")
        group = re.match(re.escape(prefix) + r"g(\d+)_", name)
        if not group:
            raise EcoError(f"spare {name} has no group number in its name")
        if name not in places:
            raise EcoError(f"spare {name} is not placed in the layout")
        spares.append(Spare(name, master, kind, int(group.group(1)), places[name]))
    if not spares:
        raise EcoError(f"no instance named {prefix}* in the old netlist")
    return spares


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class PatchCell:
    def __init__(self, function, kind, inputs, output, loads):
        self.function = function
        self.kind = kind
        self.inputs = inputs            # pin order of the kind, nets
        self.output = output            # new net
        self.loads = loads              # (instance, pin) moved onto output
        self.spare = None
        self.pins = {}


class Patch:
    def __init__(self):
        self.cells = []
        self.registers = []             # (new register, spare cell, pins)
        self.names = set()

    def net(self, stem):
        stem = re.sub(r"[^A-Za-z0-9_]", "_", stem)
        name = f"eco_{stem}"
        index = 1
        while name in self.names:
            index += 1
            name = f"eco_{stem}_{index}"
        self.names.add(name)
        return name


# Each gate kind with the Liberty pins of its spare in kind order
def kind_pins(spares, cells):
    pins = {}
    for spare in spares:
        if spare.kind in pins:
            continue
        cell = cells[spare.master]
        if spare.kind == "mux2":
            order = ["A0", "A1", "S"]
        else:
            order = list(cell.inputs)
        if sorted(order) != sorted(cell.inputs):
            raise EcoError(f"{spare.master}: pins {cell.inputs} do not match kind {spare.kind}")
        pins[spare.kind] = (order, cell.outputs[0], cell)
    return pins


def evaluate_kind(pins, kind, values):
    order, output, cell = pins[kind]
    by_pin = dict(zip(order, values))
    return cell.evaluators[output](MASK, *[by_pin[pin] for pin in cell.inputs])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Twins:
    def __init__(self, design):
        self.by_value = defaultdict(list)
        for net, value in design.values.items():
            if net in (CONST0, CONST1) or design.is_tie_net(net):
                continue
            self.by_value[value].append(net)


def build(netlist, cells, vectors):
    design = cones.Design(netlist, cells)
    design.values = cones.simulate(design, vectors)
    return design


def compare(old, new, renamed):
    changed, ports = cones.changed_sinks(old, new, set())
    for new_name, old_name in renamed.items():
        old_net = old.pins[old_name]["D"]
        new_net = new.pins[new_name]["D"]
        reason = cones.compare_pin(old, new, old_net, new_net, set())
        if reason:
            changed.append((new_name, "D", new_net, reason))
    return changed, ports


# Registers fed through combinational gates from a net
def register_reach(design, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    reached = set()
    for instance, pin in design.loads.get(net, ()):
        if instance is None:
            reached.add(("port", pin))
            continue
        driver_gate = None
        cell = design.masters.get(instance)
        if cell is not None and cell.kind == "comb":
            for gate_pin, output in [(p, design.pins[instance][p]) for p in cell.outputs
                                     if p in design.pins[instance]]:
                reached |= register_reach(design, output, memo)
            continue
        if instance.startswith("assign "):
            continue
        reached.add((instance, pin))
    memo[net] = frozenset(reached)
    return memo[net]


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def new_register_cone(new, name, twins, old):
    """Old nets equal to a net of the new register's input cone."""
    candidates = []
    seen = set()
    for gate in cones.cone_gates(new, new.pins[name]["D"]):
        for net in gate.inputs + [net for _, net in gate.outputs]:
            if net in seen:
                continue
            seen.add(net)
            for twin in twins.by_value.get(new.values.get(net), [])[:6]:
                if (twin not in candidates and old.driver.get(twin) is not None
                        and len(old.loads.get(twin, ())) < MAX_FANOUT):
                    candidates.append(twin)
    return candidates


def search_cell(pins, kinds, candidates, values, target, cost=None):
    """One spare gate, maybe with an inverter behind it, over candidate nets,
    the one with the lowest cost of its inputs first."""
    found = []
    for kind in kinds:
        order = pins[kind][0]
        for inputs in itertools.product(candidates, repeat=len(order)):
            if len(set(inputs)) < len(inputs):
                continue
            value = evaluate_kind(pins, kind, [values[net] for net in inputs])
            if value == target:
                found.append((0, kind, list(inputs)))
            elif value ^ MASK == target:
                found.append((1, kind, list(inputs)))
        if any(extra == 0 for extra, _, _ in found):
            break
    if not found:
        return []
    extra, kind, inputs = min(found, key=lambda item: (item[0], cost(item[2]) if cost else 0, item[2]))
    return [(kind, inputs)] + ([("inv", [None])] if extra else [])


def place_of_net(design, net, places):
    points = []
    driver = design.driver.get(net)
    if driver is not None:
        if driver[0] == "gate" and driver[1].cell is not None and driver[1].name in places:
            points.append(places[driver[1].name])
        elif driver[0] == "source" and driver[1][0] in ("state", "pin") and driver[1][1] in places:
            points.append(places[driver[1][1]])
    return points


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments):
    start = time.time()
    cells = {}
    for path in arguments.liberty:
        cones.read_liberty(path, cells)
    for path in arguments.lef or []:
        cones.read_lef(path, cells)
    old_netlist = cones.VerilogReader(arguments.old).read()
    new_netlist = cones.VerilogReader(arguments.new).read()
    places = read_places(arguments.def_file)
    globals()["MAX_FANOUT"] = arguments.max_fanout
    if arguments.slacks:
        for line in cones.read_text(arguments.slacks).splitlines():
            fields = line.split()
            if len(fields) != 3:
                raise EcoError(f"{arguments.slacks}: cannot read '{line}'")
            SLACKS[bare(fields[0])] = (float(fields[1]), float(fields[2]))
    spares = read_spares(old_netlist, cells, places, arguments.prefix)
    globals()["SPARE_PREFIX"] = arguments.prefix
    members = defaultdict(list)
    for spare in spares:
        members[spare.group].append(spare.place)
    GROUP_POINTS.extend((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                        for group, points in sorted(members.items()))
    spare_names = {spare.name for spare in spares}
    pins = kind_pins(spares, cells)
    for kind, (order, output, cell) in pins.items():
        KIND_ORDER[kind] = (order, output)
        PINS[kind] = (order, output, cell)

    old = cones.Design(old_netlist, cells)
    new = cones.Design(new_netlist, cells)
    vectors = cones.source_vectors(old.sources() | new.sources(), cones.SEED)
    old.values = cones.simulate(old, vectors)
    new.values = cones.simulate(new, vectors)
    twins = Twins(old)
    log = []

    # Difference before the patch
    new_registers = sorted(set(new.registers) - set(old.registers))
    dropped = sorted(set(old.registers) - set(new.registers) - spare_names)
    if dropped:
        raise EcoError(f"registers of the old netlist missing in the new one: {', '.join(dropped[:5])}")
    tainted = cones.tainted_nets(new, {("state", name) for name in new_registers})
    before, before_ports = cones.changed_sinks(old, new, tainted)
    log.append(f"difference: {len(new_registers)} new registers, {len(before)} changed register "
               f"or gate inputs, {len(before_ports)} changed outputs")

    patch = Patch()
    patched = copy_netlist(old_netlist)
    renamed = {}

    # New registers on spare flops: the reference register is the old one
    # with most inputs equal to the new register's.
    flops = [spare for spare in spares if spare.kind == FLOP_KIND]
    for name in new_registers:
        cell = new.masters[name]
        if cell.kind != "flop":
            raise EcoError(f"new register {name} is a {cell.kind}, and only flops are mapped")
        candidates = set(new_register_cone(new, name, twins, old))
        reference = None
        best = 0
        for register in sorted(old.registers):
            if register in spare_names or old.masters[register].kind != "flop":
                continue
            inputs = set()
            frontier = [old.pins[register].get("D")]
            for depth in range(2):
                following = []
                for net in frontier:
                    driver = old.driver.get(net)
                    if driver is not None and driver[0] == "gate":
                        inputs |= set(driver[1].inputs)
                        following += driver[1].inputs
                frontier = following
            count = sum(1.0 / max(1, len(old.loads.get(net, ()))) for net in inputs & candidates)
            if count > best:
                best, reference = count, register
        if reference is None or best <= 0:
            raise EcoError(f"no old register shares an input with new register {name}")
        if not flops:
            raise EcoError(f"no spare flop left for {name}")
        anchor = places[reference]
        flops.sort(key=lambda spare: distance(spare.place, anchor))
        spare = flops.pop(0)
        q_net = new.pins[name]["Q"]
        if q_net in old.driver or q_net in old.loads:
            q_net = patch.net(q_net)
        reference_pins = old.pins[reference]
        leaf = nearest_leaf(old, reference_pins["CLK"], spare.place, places)
        flop_pins = {"Q": q_net, "CLK": leaf}
        # Reset pin: as the new register's (tied high in the new netlist),
        # from the nearest tie-high
        new_reset = new.pins[name].get("RESET_B")
        if new_reset is not None:
            if new.values.get(new_reset) != MASK or not new.is_tie_net(new_reset):
                raise EcoError(f"{name}: RESET_B is not tied high, and only a synchronous reset is mapped")
            flop_pins["RESET_B"] = nearest_tie(old, 1, spare.place, places)
        renamed[name] = spare.name
        spare.used = f"register {bare(name)}"
        patch.registers.append((name, spare, flop_pins, reference))
        for pin, net in flop_pins.items():
            set_pin(patched, spare.name, pin, net)
        log.append(f"register {name}: spare {spare.name} beside {reference}, clock leaf {flop_pins['CLK']} "
                   f"(the reference's is {reference_pins['CLK']}), reset pin on tie {flop_pins.get('RESET_B')}")

    # Sources of the new registers keep their keys in the patched netlist.
    def rebuild():
        netlist = copy_netlist(patched)
        for new_name, spare_name in renamed.items():
            master, connections, line = netlist.instances[spare_name]
            netlist.instances[spare_name] = (master, connections, line)
        design = cones.Design(netlist, cells)
        for new_name, spare_name in renamed.items():
            q_net = dict((p, b) for p, b in netlist.instances[spare_name][1])["Q"][0]
            design.driver[q_net] = ("source", ("state", new_name), False)
        design.values = cones.simulate(design, vectors)
        return design

    # Data input of each new register
    current = rebuild()
    for name, spare, flop_pins, reference in patch.registers:
        target = new.values[new.pins[name]["D"]]
        candidates = new_register_cone(new, name, twins, old) + [flop_pins["Q"]]
        found = search_cell(pins, ["mux2", "aoi21", "oai21", "nand2", "nor2", "xor2"],
                            candidates, current.values, target,
                            cost=lambda inputs: sum(min((distance(point, spare.place) for point in
                                                         place_of_net(current, net, places)), default=0.0)
                                                    for net in inputs))
        if not found:
            raise EcoError(f"no spare gate over {len(candidates)} equal nets gives the input of {name}")
        chain_input = flop_pins["D"] = patch.net(f"{bare(name).split('$')[0]}_d")
        attach_chain(patch, patched, found, chain_input, [(spare.name, "D")], f"next state of {bare(name)}")
        log.append(f"next state of {bare(name)}: " + ", ".join(
            f"{kind}({', '.join(bare(item) if item else '@' for item in inputs)})" for kind, inputs in found))
        current = rebuild()

    # Substitutions: a source read through an XOR with a new register, at the
    # gates that feed changed registers only
    changed, ports = compare(current, new, renamed)
    log.append(f"after the new registers: {len(changed)} changed inputs, {len(ports)} changed outputs")
    sources = defaultdict(int)
    for sink, pin, net, reason in changed:
        if sink in renamed:
            continue
        for key in current.support(current.pins[sink][pin]):
            sources[key] += 1
    threshold = max(2, len(changed) // 2)
    common = [key for key, count in sorted(sources.items()) if count >= threshold
              and key[0] in ("state", "port") and key[1] not in renamed]
    best = None
    q_nets = [flop_pins["Q"] for _, _, flop_pins, _ in patch.registers]
    if changed and q_nets:
        changed_sinks = {(sink, pin) for sink, pin, _, _ in changed}
        memo = {}
        options = []
        for key in common:
            net = source_net(current, key)
            if net is None:
                continue
            moves = []
            valid = True
            for instance, pin in current.loads.get(net, ()):
                cell = current.masters.get(instance)
                if instance is None or cell is None or cell.kind != "comb":
                    continue
                reach = set()
                for output in cell.outputs:
                    if output in current.pins[instance]:
                        reach |= register_reach(current, current.pins[instance][output], memo)
                if reach and reach <= changed_sinks:
                    moves.append((instance, pin))
                elif reach & changed_sinks:
                    valid = False
            if valid and moves:
                options.append((key, net, moves))
        log.append(f"substitution: {len(options)} candidate sources of {len(common)} shared by the changed inputs")
        for size in (1, 2):
            for chosen in itertools.combinations(options, size):
                for q_net in q_nets:
                    trial = copy_netlist(patched)
                    for key, net, moves in chosen:
                        output = f"eco_trial_{len(trial.instances)}"
                        for instance, pin in moves:
                            set_pin(trial, instance, pin, output)
                        trial.instances[f"eco_trial_xor_{output}"] = (
                            pins["xor2"][2].name, [(p, [n]) for p, n in
                                                   zip(pins["xor2"][0] + [pins["xor2"][1]], [net, q_net, output])], 0)
                    design = cones.Design(trial, cells)
                    for new_name, spare_name in renamed.items():
                        q = dict(trial.instances[spare_name][1])["Q"][0]
                        design.driver[q] = ("source", ("state", new_name), False)
                    design.values = cones.simulate(design, vectors)
                    left, left_ports = compare(design, new, renamed)
                    fixed = len(changed) - len(left)
                    if best is None or fixed > best[0]:
                        best = (fixed, chosen, q_net, len(left))
            if best and best[3] == 0:
                break
        if best and best[0] > 0 and best[0] >= len(changed) // 2:
            fixed, chosen, q_net, left = best
            for key, net, moves in chosen:
                output = patch.net(f"{bare(net)}_selected")
                cell = PatchCell(f"{bare(net)} compared with {bare(q_net)}", "xor2", [net, q_net], output, moves)
                add_placeholder(patch, patched, cell)
                for instance, pin in moves:
                    set_pin(patched, instance, pin, output)
                log.append(f"substitution: {bare(net)} XOR {bare(q_net)} at {len(moves)} gate inputs, "
                           f"{fixed} changed inputs fixed")
            current = rebuild()

    # Added terms at the data inputs of the registers still changed
    changed, ports = compare(current, new, renamed)
    log.append(f"after the substitutions: {len(changed)} changed inputs, {len(ports)} changed outputs")
    nets = [net for net in current.values if net not in (CONST0, CONST1)
            and current.driver.get(net) is not None and not current.is_tie_net(net)]
    clock_gates, clock_nets = cones.clock_network(current)
    nets = [net for net in nets if net not in clock_nets]
    for sink, pin, new_net, reason in changed:
        if sink in renamed:
            raise EcoError(f"new register {sink} still differs: {reason}")
        found = insert_term(current, new, sink, pin, new_net, nets, q_nets, places)
        if found is None:
            for line in log:
                print(f"spare_map.py: {line}", file=sys.stderr)
            raise EcoError(f"{sink} {pin}: no added term at a net of its input cone gives the new "
                           f"function ({reason})")
        net, chain, function = found
        output = patch.net(f"{bare(net)}_term")
        loads = [(instance, load_pin) for instance, load_pin in current.loads[net] if instance is not None]
        attach_chain(patch, patched, chain, output, loads, f"{bare(sink).split('$')[0]}: {function}")
        log.append(f"added term for {bare(sink)} {pin}: {function}")
        current = rebuild()

    # Proof over the patterns, exhaustive where the support allows. Outputs
    # that the layout adds or rewires (scan) are left to the scan checks.
    changed, ports = compare(current, new, renamed)
    inserted = [port for port in ports if any(fnmatch.fnmatchcase(port, pattern)
                                              for pattern in arguments.inserted or [])]
    if inserted:
        log.append(f"not compared: {len(inserted)} outputs inserted by the layout ({', '.join(inserted)})")
    ports = [port for port in ports if port not in inserted]
    for sink, pin, net, reason in changed:
        log.append(f"still differs: {sink} {pin} ({reason})")
    for port in ports:
        log.append(f"output still differs: {port}")
    for line in log:
        print(f"spare_map.py: {line}", file=sys.stderr)
    if changed or ports:
        write_outputs(arguments, patch, log, spares, places, current, failed=True)
        raise EcoError(f"{len(changed)} inputs and {len(ports)} outputs still differ after the patch")
    log.append("after the patch: every register, clock gate, macro input and output equal")

    assign_spares(patch, spares, places, current)
    buffer_long_nets(patch, spares, places, arguments.buffer_span, log)
    write_outputs(arguments, patch, log, spares, places, current, failed=False)
    print(f"spare_map.py: {len(patch.registers)} registers and {len(patch.cells)} gates on spares, "
          f"{time.time() - start:.1f} s")


# Logic levels from the sources
def levels(design):
    level = {}
    for gate in design.gates:
        depth = 1 + max((level.get(net, 0) for net in gate.inputs), default=0)
        for _, net in gate.outputs:
            level[net] = depth
    return level


# A term added at one net of a changed input's cone, whose loads all lie in
# that cone: net | n, net | (q & n) or net & n, q a new register. The cone is
# simulated with the net at 0 and at 1, which gives the patterns where n must
# be 1 and where it must be 0; any old net that meets both serves.
def cone_with(current, cone, position, net, value, d_net):
    values = {net: value}
    for later in cone[position + 1:]:
        arguments = [values.get(child, current.values.get(child)) for child in later.inputs]
        if later.cell is None:
            values[later.outputs[0][1]] = arguments[0]
            continue
        for out_pin, output in later.outputs:
            values[output] = later.cell.evaluators[out_pin](MASK, *arguments)
    return values.get(d_net, current.values[d_net])


def insert_term(current, new, sink, pin, new_net, nets, q_nets, places):
    d_net = current.pins[sink][pin]
    target = new.values[new_net]
    present = current.values[d_net]
    cone = cones.cone_gates(current, d_net)
    in_cone = {gate.name for gate in cone}
    level = levels(current)
    by_value = defaultdict(list)
    for net in nets:
        by_value[current.values[net]].append(net)
    pool = []
    complement = {}
    new_nets = set()
    for gate in cones.cone_gates(new, new_net):
        new_nets.update(gate.inputs)
        new_nets.update(output for _, output in gate.outputs)
    for new_item in sorted(new_nets):
        value = new.values.get(new_item)
        if value is None:
            continue
        same = by_value.get(value, [])
        other = by_value.get(value ^ MASK, [])
        for net, inverse in ((same[0] if same else None, other[0] if other else None),
                             (other[0] if other else None, same[0] if same else None)):
            if net is None or net in pool:
                continue
            pool.append(net)
            if inverse is not None:
                complement[net] = inverse
    solutions = []
    for position, gate in enumerate(cone):
        for _, net in gate.outputs:
            loads = current.loads.get(net, ())
            if not loads or any(instance is None or (instance not in in_cone and
                                (instance, load_pin) != (sink, pin)) for instance, load_pin in loads):
                continue
            dependent = {net}
            for later in cone[position + 1:]:
                if any(child in dependent for child in later.inputs):
                    dependent.update(output for _, output in later.outputs)
            m = current.values[net]
            wrong = present ^ target
            right0 = ~(cone_with(current, cone, position, net, 0, d_net) ^ target) & MASK
            right1 = ~(cone_with(current, cone, position, net, MASK, d_net) ^ target) & MASK
            forms = []
            # net | (q & n), with q all ones for net | n
            if (m & wrong) == 0:
                for q_net in [None] + q_nets:
                    q = MASK if q_net is None else current.values[q_net]
                    must1 = ~m & wrong & MASK
                    if must1 & ~(q & right1):
                        continue
                    must0 = ~m & ~wrong & ~right1 & q & MASK
                    forms.append(("or", q_net, must1, must0))
            # net & n
            if (~m & wrong & MASK) == 0:
                must0 = m & wrong
                if (must0 & ~right0) == 0:
                    must1 = m & ~wrong & ~right0 & MASK
                    forms.append(("and", None, must1, must0))
            for form, q_net, must1, must0 in forms:
                usable = [n for n in nets if n not in dependent and n != q_net]
                usable_pool = [n for n in pool if n not in dependent and n != q_net]
                for term, n_chain, n_cost in term_nets(current, usable, must1, must0, level,
                                                       usable_pool, complement):
                    if form == "and":
                        chain = n_chain + [("nand2", [net, term]), ("inv", ["@"])]
                        function = f"{bare(net)} and {n_chain_text(term, n_chain)}"
                    elif q_net is None:
                        chain = n_chain + [("nor2", [net, term]), ("inv", ["@"])]
                        function = f"{bare(net)} or {n_chain_text(term, n_chain)}"
                    else:
                        chain = n_chain + [("aoi21", [q_net, term, net]), ("inv", ["@"])]
                        function = f"{bare(net)} or ({bare(q_net)} and {n_chain_text(term, n_chain)})"
                    inputs = [item for _, items in chain for item in items
                              if item not in (None, "@") and item not in q_nets]
                    if any(len(current.loads.get(item, ())) >= MAX_FANOUT for item in inputs if item != net):
                        continue
                    margin = term_margin(current, net, inputs, len(chain), places)
                    # the smallest margin first, then the next ones
                    cost = (tuple(-round(value, 3) for value in margin), len(chain),
                            max(level.get(net, 0), n_cost))
                    solutions.append((cost, function, net, chain))
    if not solutions:
        return None
    solutions.sort(key=lambda item: (item[0], item[1]))
    if os.environ.get("SPARE_MAP_DEBUG"):
        for item in solutions[:8]:
            print(f"spare_map.py: {sink}: option {item[0]} {item[1]}", file=sys.stderr)
    cost, function, net, chain = solutions[0]
    return net, chain, f"{function} [{-cost[0][0]:.2f} ns estimated margin]"


# Setup margin of an added term, from the release's slack and arrival at
# each net: the required time at the net less the latest arrival among the
# patch's inputs. Choices that also weighed the detour through the spare
# group and the wire added to each input met setup by less at sign-off
# (run 026), since the layout's timer reads these nets' slack higher.
def term_margin(current, net, inputs, cells, places):
    slack, arrival = SLACKS.get(net, (0.0, 0.0))
    required = slack + arrival
    return [required - max(SLACKS.get(item, (0.0, required))[1] for item in inputs)]


# The term n over old nets: one net (any), else the AND of two or three nets
# of the pool, which holds the nets equal to a net of the new netlist's cone,
# or to its complement. A chain refers to its last output by "@".
def term_nets(current, nets, must1, must0, level, pool, complement):
    values = current.values
    single = [n for n in nets if (values[n] & must1) == must1 and not (values[n] & must0)]
    if single:
        return [(n, [], level.get(n, 0)) for n in single]
    ones = [n for n in pool if n in values and (values[n] & must1) == must1]
    found = []
    for a, b in itertools.combinations(ones, 2):
        if values[a] & values[b] & must0:
            continue
        depth = max(level.get(a, 0), level.get(b, 0))
        if complement.get(a) and complement.get(b):
            found.append(("@", [("nor2", [complement[a], complement[b]])], depth))
        else:
            found.append(("@", [("nand2", [a, b]), ("inv", ["@"])], depth))
    if found:
        return found
    for a, b, c in itertools.combinations(ones, 3):
        if values[a] & values[b] & values[c] & must0:
            continue
        depth = max(level.get(a, 0), level.get(b, 0), level.get(c, 0))
        for x, y, z in ((a, b, c), (a, c, b), (b, c, a)):
            if complement.get(z):
                found.append(("@", [("nand2", [x, y]), ("nor2", ["@", complement[z]])], depth))
                break
        else:
            found.append(("@", [("nand2", [a, b]), ("inv", ["@"]), ("nand2", ["@", c]), ("inv", ["@"])], depth))
    return found


def n_chain_text(term, chain):
    if not chain:
        return bare(term)
    text = None
    for kind, inputs in chain:
        names = [text if item == "@" else bare(item) for item in inputs]
        if kind == "nor2":
            text = f"not ({names[0]} or {names[1]})"
        elif kind == "nand2":
            text = f"not ({names[0]} and {names[1]})"
        elif kind == "inv":
            text = f"not {names[0]}"
    return text


# Clock gates and port above a clock net, through buffers and inverters
def clock_path(design, net):
    path = []
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "gate" and driver[1].cell is not None and (driver[1].cell.is_buffer
                                                                   or driver[1].cell.is_inverter):
            if driver[1].cell.is_inverter:
                path.append("inverter")
            net = driver[1].inputs[0]
            continue
        if driver[0] == "source" and driver[1][0] == "port":
            return tuple(path + [driver[1][1]])
        if driver[0] == "source" and driver[1][0] == "pin" and driver[1][1] in design.clock_gates:
            gate = driver[1][1]
            path.append(gate)
            clock_pins = design.masters[gate].clock_pins
            net = design.pins[gate][sorted(clock_pins)[0]]
            continue
        return None
    return None


# The leaf of the reference's clock (same gates, same port) whose driver lies
# nearest the new register and that has a load to spare
def nearest_leaf(design, reference_net, place, places):
    wanted = clock_path(design, reference_net)
    if wanted is None:
        raise EcoError(f"clock net {reference_net} does not trace to a port")
    leaves = []
    for net, loads in design.loads.items():
        clocked = [instance for instance, pin in loads if instance in design.masters
                   and pin in design.masters[instance].clock_pins]
        if not clocked or len(loads) >= MAX_FANOUT:
            continue
        driver = design.driver.get(net)
        if driver is None or driver[0] != "gate" or driver[1].name not in places:
            continue
        if clock_path(design, net) != wanted:
            continue
        leaves.append((distance(places[driver[1].name], place), net))
    if not leaves:
        raise EcoError(f"no leaf of the clock of {reference_net} has a load to spare")
    return min(leaves)[1]


# The tie net of the given value nearest the new register with a load to spare
def nearest_tie(design, value, place, places):
    ties = []
    for net, driver in design.driver.items():
        if driver[0] != "gate" or driver[1].cell is None or driver[1].cell.tie_value != value:
            continue
        if driver[1].name not in places or len(design.loads.get(net, ())) >= MAX_FANOUT:
            continue
        if driver[1].name.startswith(SPARE_PREFIX):
            continue
        ties.append((distance(places[driver[1].name], place), net))
    if not ties:
        raise EcoError(f"no tie-{'high' if value else 'low'} net with a load to spare")
    return min(ties)[1]


def source_net(design, key):
    for net, driver in design.driver.items():
        if driver[0] == "source" and driver[1] == key:
            return net
    return None


def nearest(design, options, place, places):
    if place is None:
        return sorted(options)[0]

    def cost(net):
        points = place_of_net(design, net, places)
        return (min(distance(point, place) for point in points) if points else 1e9, net)
    return min(options, key=cost)


# A gate and an optional inverter behind it; None stands for the gate's output.
def attach_chain(patch, patched, chain, output, loads, function):
    previous = None
    for index, (kind, inputs) in enumerate(chain):
        last = index == len(chain) - 1
        net = output if last else patch.net(f"{output[4:]}_n")
        inputs = [previous if item in (None, "@") else item for item in inputs]
        cell = PatchCell(function if last else f"{function}, step {index + 1}", kind, inputs, net,
                         loads if last else [])
        add_placeholder(patch, patched, cell)
        previous = net
    for instance, pin in loads:
        set_pin(patched, instance, pin, output)


# Until spares are assigned, each patch gate stands in the netlist under a
# name of its own.
def add_placeholder(patch, patched, cell):
    order, output, liberty = PINS[cell.kind]
    cell.placeholder = f"eco_cell_{len(patch.cells)}"
    patch.cells.append(cell)
    connections = [(pin, [net]) for pin, net in zip(order, cell.inputs)] + [(output, [cell.output])]
    patched.instances[cell.placeholder] = (liberty.name, connections, 0)


# Nearest free spare of each kind, gates in order of their inputs
def assign_spares(patch, spares, places, design):
    made = {}
    for name, spare, pins, reference in patch.registers:
        made[pins["Q"]] = spare.place
    for cell in patch.cells:
        points = []
        for net in cell.inputs:
            points += [made[net]] if net in made else place_of_net(design, net, places)
        for instance, pin in cell.loads:
            if instance in places:
                points.append(places[instance])
        free = [spare for spare in spares if spare.kind == cell.kind and spare.used is None]
        if not free:
            raise EcoError(f"no spare {cell.kind} left for {cell.function}")
        spare = min(free, key=lambda s: (sum(distance(s.place, p) for p in points), s.name))
        spare.used = cell.function
        cell.spare = spare
        cell.points = points
        made[cell.output] = spare.place


# A patch net that spans more than the limit is driven through the buf_8 of
# its driver's group, when that is free, so that a spare of drive 1 sees one
# short load.
def buffer_long_nets(patch, spares, places, span_limit, log):
    drivers = {}
    loads = defaultdict(list)
    for name, spare, pins, reference in patch.registers:
        drivers[pins["Q"]] = (spare, "Q")
    for cell in patch.cells:
        drivers[cell.output] = (cell.spare, KIND_ORDER[cell.kind][1])
        for net in cell.inputs:
            loads[net].append(cell.spare.place)
        for instance, pin in cell.loads:
            if instance in places:
                loads[cell.output].append(places[instance])
            elif instance.startswith(tuple(spare.name for spare in spares)):
                pass
    for name, spare, pins, reference in patch.registers:
        for pin, net in pins.items():
            if pin != "Q":
                loads[net].append(spare.place)
    spans = []
    for net, (spare, pin) in drivers.items():
        points = [spare.place] + loads.get(net, [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        drive = re.search(r"_(\d+)$", spare.master)
        drive = int(drive.group(1)) if drive else 1
        spans.append((max(xs) - min(xs) + max(ys) - min(ys), net, spare, pin, drive))
    patch.buffers = []
    # The weakest drivers of the longest nets first
    for span, net, spare, pin, drive in sorted(spans, key=lambda item: (-item[0] / item[4], item[1])):
        if span <= span_limit:
            continue
        free = [item for item in spares if item.kind == BUF_KIND and item.used is None
                and item.group == spare.group]
        if not free:
            log.append(f"no free buffer in group {spare.group} for {bare(net)} ({span:.0f} um)")
            continue
        buffer = free[0]
        inner = patch.net(f"{bare(net)}_unbuffered")
        buffer.used = f"buffer of {bare(net)}"
        patch.buffers.append((buffer, spare, pin, net, inner, span))
        log.append(f"buffer {buffer.name} drives {bare(net)} ({span:.0f} um) for {spare.name}")


def write_outputs(arguments, patch, log, spares, places, design, failed):
    lines = ["# ECO patch onto spare cells, written by eco/spare_map.py", ""]
    rows = []
    if not failed:
        for name, spare, pins, reference in patch.registers:
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_connect {{{spare.name}}} {pin} {{{net}}}")
            reach = max((distance(spare.place, places[reference]),), default=0.0)
            rows.append((f"register {bare(name)}", spare.name, ", ".join(
                f"{pin} {bare(net)}" for pin, net in sorted(pins.items())), reach))
        for cell in patch.cells:
            order = kind_order(cell.spare, design)
            for pin, net in zip(order[0], cell.inputs):
                lines.append(f"eco_connect {{{cell.spare.name}}} {pin} {{{net}}}")
            lines.append(f"eco_connect {{{cell.spare.name}}} {order[1]} {{{cell.output}}}")
            for instance, pin in cell.loads:
                lines.append(f"eco_connect {{{instance}}} {pin} {{{cell.output}}}")
            reach = max((distance(cell.spare.place, p) for p in cell.points), default=0.0)
            rows.append((cell.function, cell.spare.name,
                         ", ".join(f"{pin} {bare(net)}" for pin, net in zip(order[0], cell.inputs))
                         + f", {order[1]} {cell.output}", reach))
        for buffer, spare, pin, net, inner, span in getattr(patch, "buffers", []):
            lines.append(f"eco_connect {{{spare.name}}} {pin} {{{inner}}}")
            lines.append(f"eco_connect {{{buffer.name}}} A {{{inner}}}")
            lines.append(f"eco_connect {{{buffer.name}}} X {{{net}}}")
            rows.append((f"buffer of {bare(net)}, {span:.0f} um", buffer.name,
                         f"A {inner}, X {bare(net)}", distance(buffer.place, spare.place)))
        seen = set()
        unique = []
        for line in lines:
            if line.startswith("eco_connect") and line in seen:
                continue
            seen.add(line)
            unique.append(line)
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(unique) + "\n")
    with open(arguments.table, "w", encoding="utf-8") as handle:
        handle.write("# Spare mapping, written by eco/spare_map.py\n")
        for line in log:
            handle.write(f"# {line}\n")
        handle.write(f"{'spare':22s} {'reach_um':>8s}  function, then its pins\n")
        for function, spare, connections, reach in rows:
            handle.write(f"{spare:22s} {reach:8.1f}  {function}\n{'':33s}{connections}\n")
        used = sum(1 for spare in spares if spare.used)
        handle.write(f"# spares used {used} of {len(spares)}\n")
    if arguments.registers and not failed:
        with open(arguments.registers, "w", encoding="utf-8") as handle:
            for name, spare, pins, reference in patch.registers:
                handle.write(f"{spare.name} {reference}\n")
    if arguments.used and not failed:
        with open(arguments.used, "w", encoding="utf-8") as handle:
            handle.write("# Spares put to use, written by eco/spare_map.py\n")
            for spare in sorted(spares, key=lambda item: item.name):
                if spare.used:
                    handle.write(f"{spare.name} {spare.used}\n")


KIND_ORDER = {}
PINS = {}
SPARE_PREFIX = "top_spare_"
GROUP_POINTS = []
SLACKS = {}
MAX_FANOUT = 8


def kind_order(spare, design):
    return KIND_ORDER[spare.kind]


def main():
    parser = argparse.ArgumentParser(description="Map a netlist difference onto spare cells.")
    parser.add_argument("--old", required=True, help="netlist of the release, from the layout database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the release's layout")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, repeatable")
    parser.add_argument("--lef", action="append", help="LEF file for black-box pins, repeatable")
    parser.add_argument("--prefix", default="top_spare_", help="name prefix of the spare cells")
    parser.add_argument("--slacks", help="setup slack and arrival of each net of the old netlist, in ns")
    parser.add_argument("--max-fanout", type=int, default=8, help="fanout limit of a driver")
    parser.add_argument("--buffer-span", type=float, default=250.0,
                        help="span in um above which a patch net gets its group's buffer")
    parser.add_argument("--inserted", action="append", help="output ports that the layout adds (scan), repeatable")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--used", help="list of the spares put to use, with their use")
    parser.add_argument("--registers", help="each new register's spare and its reference register")
    parser.add_argument("--table", required=True, help="mapping table")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except EcoError as error:
        sys.exit(f"spare_map.py: error: {error}")


if __name__ == "__main__":
    main()
