#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_in.py: partition abstract and top ports against a release
# ----------------------------------------------------------------------------
import argparse
import collections
import hashlib
import os
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r"[^\s;]+|;")
PLACEMENT = {"PLACED", "FIXED", "COVER"}

# Fields of each kind of row, after level, kind and name
COLUMNS = {
    "macro": "width height origin_x origin_y (um)",
    "pin": "direction use (part), or net special direction use (top)",
    "port": "number status x y orientation",
    "shape": "port layer kind coordinates (part in um, top in database units from the port)",
    "design": "database units per um",
    "die": "outline points",
}


class DropInError(Exception):
    pass


def micron(text):
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise DropInError(f"{text!r} is not a number")


def tokens_of(path):
    if not os.path.exists(path):
        raise DropInError(f"no file {path}")
    with open(path) as channel:
        text = "".join(line.split("#", 1)[0] + "\n" for line in channel)
    return TOKEN.findall(text)


# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------

def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def read_port(tokens, index, pin, port, rows):
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] == ["ITERATE"]:
                raise DropInError(f"pin {pin}: iterated shapes are not handled")
            rows.append(("part", "shape", pin, str(port), layer, words[0]) + tuple(micron(value) for value in values))
        elif words[0] == "VIA":
            rows.append(("part", "shape", pin, str(port), words[-1], "VIA") + tuple(micron(value) for value in words[1:-1]))
    return index + 1


def read_pin(tokens, index, name, rows):
    direction, use = "-", "SIGNAL"
    shapes = []
    port = 0
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        if tokens[index] == "PORT":
            port += 1
            index = read_port(tokens, index + 1, name, port, shapes)
            continue
        words, index = statement(tokens, index)
        if words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "USE":
            use = words[1]
    rows.append(("part", "pin", name, direction, use))
    rows.extend(shapes)
    return index + 2


def read_lef(path):
    try:
        return lef_rows(path, tokens_of(path))
    except (ValueError, IndexError):
        raise DropInError(f"{path}: ends inside a statement or block")


def lef_rows(path, tokens):
    rows = []
    index = 0
    macros = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macros += 1
            name = tokens[index + 1]
            index += 2
            size, origin = None, ("0", "0")
            pins = []
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "PIN":
                    index = read_pin(tokens, index + 2, tokens[index + 1], pins)
                    continue
                if tokens[index] == "OBS":
                    index = tokens.index("END", index) + 1
                    continue
                words, index = statement(tokens, index)
                if words[0] == "SIZE":
                    size = (micron(words[1]), micron(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (micron(words[1]), micron(words[2]))
            if size is None:
                raise DropInError(f"{path}: macro {name} has no SIZE")
            rows.append(("part", "macro", name) + size + origin)
            rows.extend(pins)
            index += 2
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            index = statement(tokens, index)[1]
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            index = tokens.index(token, index + 1) + 1
        elif token == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        else:
            index += 1
    if macros != 1:
        raise DropInError(f"{path}: {macros} macros, one expected")
    return rows


# ----------------------------------------------------------------------------
# Top outline and ports
# ----------------------------------------------------------------------------

def coordinates(words):
    return [word for word in words if word not in ("(", ")")]


def read_def_pin(words, rows):
    name = words[1]
    options = []
    for word in words[2:-1]:
        if word == "+":
            options.append([])
        elif options:
            options[-1].append(word)
    net, special, direction, use = name, "-", "-", "SIGNAL"
    ports = []
    for option in options:
        key = option[0]
        if key == "NET":
            net = option[1]
        elif key == "SPECIAL":
            special = "SPECIAL"
        elif key == "DIRECTION":
            direction = option[1]
        elif key == "USE":
            use = option[1]
        elif key == "PORT":
            ports.append({"place": None, "shapes": []})
        elif key in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append({"place": None, "shapes": []})
            values = option[2:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if values[:1] in (["SPACING"], ["DESIGNRULEWIDTH"]):
                values = values[2:]
            shape = {"LAYER": "RECT", "POLYGON": "POLYGON", "VIA": "VIA"}[key]
            ports[-1]["shapes"].append((option[1], shape) + tuple(coordinates(values)))
        elif key in PLACEMENT:
            if not ports:
                ports.append({"place": None, "shapes": []})
            ports[-1]["place"] = (key,) + tuple(coordinates(option[1:]))
    rows.append(("top", "pin", name, net, special, direction, use))
    for number, port in enumerate(ports, 1):
        place = port["place"] or ("UNPLACED",)
        rows.append(("top", "port", name, str(number)) + place)
        rows.extend(("top", "shape", name, str(number)) + shape for shape in port["shapes"])


def read_def(path):
    if not os.path.exists(path):
        raise DropInError(f"no file {path}")
    rows = []
    design = units = die = None
    pins = None
    body = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if pins is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = words[3]
                elif words[0] == "DIEAREA":
                    die = coordinates(TOKEN.findall(line)[1:-1])
                elif words[0] == "PINS":
                    pins = words[1]
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                body.append(line)
    for key, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pins)):
        if value is None:
            raise DropInError(f"{path}: no {key} statement")
    rows.append(("top", "design", design, units))
    rows.append(("top", "die", design) + tuple(die))
    statements = []
    for token in TOKEN.findall(" ".join(body)):
        if token == "-" and (not statements or statements[-1][-1] == ";"):
            statements.append([token])
        elif statements:
            statements[-1].append(token)
    if len(statements) != int(pins):
        raise DropInError(f"{path}: {len(statements)} pins, the PINS section says {pins}")
    for words in statements:
        if words[-1] != ";":
            raise DropInError(f"{path}: pin {words[1:2]} has no ';'")
        read_def_pin(words, rows)
    return rows


# ----------------------------------------------------------------------------
# Reference table
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_reference(args):
    rows = read_lef(args.lef) + read_def(args.def_file)
    command = "python3 scripts/drop_in/drop_in.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    name = os.path.basename(args.out)
    rule = "# " + "-" * 76
    lines = [
        rule,
        f"# {name}: partition abstract and top ports of release {args.release}",
        rule,
        f"# Generated by {command}",
        f"# from {args.lef} (sha256 {digest(args.lef)})",
        f"#  and {args.def_file} (sha256 {digest(args.def_file)})",
        f"release {args.release}",
        "",
    ]
    lines += [f"# {kind:<7} {fields}" for kind, fields in COLUMNS.items()]
    lines.append("")
    widths = [0] * 3
    for row in rows:
        for column in range(min(len(row), 3)):
            widths[column] = max(widths[column], len(row[column]))
    for row in rows:
        head = "  ".join(value.ljust(widths[column]) for column, value in enumerate(row[:3]))
        lines.append((head + "  " + " ".join(row[3:])).rstrip())
    with open(args.out + ".new", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: {len(rows)} rows from {args.lef} and {args.def_file}")


def read_reference(path):
    if not os.path.exists(path):
        raise DropInError(f"no reference {path}")
    release = None
    rows = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "release":
                release = words[1]
            elif words[0] in ("part", "top") and len(words) >= 3 and words[1] in COLUMNS:
                rows.append(tuple(words))
            else:
                raise DropInError(f"{path}: row {line.strip()!r} is not understood")
    if release is None or not rows:
        raise DropInError(f"{path}: no release line or no rows")
    return release, rows


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def by_pin(rows, level):
    pins = collections.OrderedDict()
    for row in rows:
        if row[0] != level or row[1] not in ("pin", "port", "shape"):
            continue
        entry = pins.setdefault(row[2], {"pin": [], "port": [], "shape": []})
        entry[row[1]].append(row[3:])
    return pins


def single(rows, level, kind):
    found = [row[2:] for row in rows if row[0] == level and row[1] == kind]
    return found[0] if len(found) == 1 else None


def words(values):
    return " ".join(values)


def placed(ports):
    return "; ".join(f"port {port[0]} {port[1]} ( {words(port[2:4])} ) {words(port[4:])}".rstrip()
                     for port in ports)


def compare_pins(level, now, then, release, failures):
    for name, entry in now.items():
        if len(entry["pin"]) != 1:
            failures.append(f"{level} pin {name}: {len(entry['pin'])} pins of this name")
    for name, entry in then.items():
        if name not in now:
            what = words(entry["pin"][0]) if entry["pin"] else ""
            failures.append(f"{level} pin {name}: missing, release {release} has it ({what})")
    for name, entry in now.items():
        if name not in then:
            failures.append(f"{level} pin {name}: not a pin of release {release} ({words(entry['pin'][0])})")
            continue
        old = then[name]
        if entry["pin"][:1] != old["pin"][:1]:
            failures.append(f"{level} pin {name}: {words(entry['pin'][0])}, release {release} {words(old['pin'][0])}")
        if entry["port"] != old["port"]:
            failures.append(f"{level} pin {name}: {placed(entry['port'])}, release {release} {placed(old['port'])}")
        added = collections.Counter(entry["shape"]) - collections.Counter(old["shape"])
        removed = collections.Counter(old["shape"]) - collections.Counter(entry["shape"])
        for shape in sorted(added.elements()):
            failures.append(f"{level} pin {name}: shape {words(shape)} not in release {release}")
        for shape in sorted(removed.elements()):
            failures.append(f"{level} pin {name}: release {release} shape {words(shape)} missing")


def compare_order(level, now, then, release, failures, where=""):
    common = set(now) & set(then)
    ours = [name for name in now if name in common]
    theirs = [name for name in then if name in common]
    for position, (mine, other) in enumerate(zip(ours, theirs), 1):
        if mine != other:
            moved = sum(1 for a, b in zip(ours, theirs) if a != b)
            failures.append(f"{level} pin order{where}: {mine} at position {position}, release {release} has {other}"
                            f" there ({moved} positions differ)")
            return


# Edge of a port from its place in the outline
def edge(port, die):
    x, y = int(port[2]), int(port[3])
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def outline(rows):
    found = single(rows, "top", "die")
    if found is None:
        raise DropInError("no outline")
    points = [int(value) for value in found[1:]]
    return min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])


def side_rows(level_pins, die):
    """Edge, layers and port count of each pin, and the signal pins of each
    edge in order along it."""
    facts = {}
    order = collections.defaultdict(list)
    for name, entry in level_pins.items():
        # Supply straps run the width of the outline, so their ports have no
        # edge of their own and their shapes grow with it.
        supply = bool(entry["pin"]) and entry["pin"][0][3] in ("POWER", "GROUND")
        edges = [] if supply else sorted({edge(port, die) for port in entry["port"] if port[1] in PLACEMENT})
        layers = sorted({shape[1] for shape in entry["shape"]})
        shapes = None if supply else sorted(entry["shape"])
        facts[name] = (entry["pin"][:1], edges, layers, len(entry["port"]), shapes)
        if not supply and len(edges) == 1:
            port = entry["port"][0]
            along = int(port[2]) if edges[0] in ("north", "south") else int(port[3])
            order[edges[0]].append((along, name))
    return facts, {side: [name for _, name in sorted(pins)] for side, pins in order.items()}


def compare_sides(top, reference, release, failures):
    """The outline's height, each pin's edge, layers and shapes, and the pin
    order along each edge, whatever the width."""
    die, old_die = outline(top), outline(reference)
    units, old_units = single(top, "top", "design"), single(reference, "top", "design")
    if units[1:] != old_units[1:]:
        failures.append(f"top units: {units[1]} per um, release {release} {old_units[1]}")
        return
    per_um = Decimal(units[1])
    height, old_height = (micron(Decimal(box[3] - box[1]) / per_um) for box in (die, old_die))
    if height != old_height or die[:2] != old_die[:2]:
        failures.append(f"top height: {height} um, release {release} {old_height} um")
    now, then = side_rows(by_pin(top, "top"), die), side_rows(by_pin(reference, "top"), old_die)
    for name in then[0]:
        if name not in now[0]:
            failures.append(f"top pin {name}: missing, release {release} has it")
    for name, (pin, edges, layers, ports, shapes) in now[0].items():
        if name not in then[0]:
            failures.append(f"top pin {name}: not a pin of release {release}")
            continue
        old_pin, old_edges, old_layers, old_ports, old_shapes = then[0][name]
        if pin != old_pin:
            failures.append(f"top pin {name}: {words(pin[0])}, release {release} {words(old_pin[0])}")
        if edges != old_edges:
            failures.append(f"top pin {name}: {' and '.join(edges) or 'no'} edge, "
                            f"release {release} {' and '.join(old_edges)} edge")
        if layers != old_layers or ports != old_ports:
            failures.append(f"top pin {name}: {ports} ports on {' '.join(layers)}, "
                            f"release {release} {old_ports} on {' '.join(old_layers)}")
        if shapes != old_shapes:
            failures.append(f"top pin {name}: shapes {'; '.join(words(shape) for shape in shapes or [])}, "
                            f"release {release} {'; '.join(words(shape) for shape in old_shapes or [])}")
    for side, names in then[1].items():
        compare_order("top", dict.fromkeys(now[1].get(side, [])), dict.fromkeys(names), release, failures,
                      f" on the {side} edge")
    return die, per_um


def check(args):
    release, reference = read_reference(args.reference)
    failures = []
    lines = []

    # partition abstract
    part = read_lef(args.lef)
    macro, old_macro = single(part, "part", "macro"), single(reference, "part", "macro")
    if macro != old_macro:
        failures.append(f"part macro: {words(macro or ())}, release {release} {words(old_macro or ())}")
    part_now, part_then = by_pin(part, "part"), by_pin(reference, "part")
    compare_pins("part", part_now, part_then, release, failures)
    size = f"{macro[0]} {macro[1]} x {macro[2]} um" if macro else "none"
    lines.append(f"part abstract {args.lef}: macro {size}, {len(part_now)} pins, release {release} {len(part_then)}")

    # top outline and ports
    top = read_def(args.def_file)
    if args.fit == "sides":
        found = compare_sides(top, reference, release, failures)
        if found:
            die, per_um = found
            size = " x ".join(micron(Decimal(value) / per_um) for value in (die[2] - die[0], die[3] - die[1]))
            lines.append(f"top ports {args.def_file}: {single(top, 'top', 'design')[0]} {size} um,"
                         f" {len(by_pin(top, 'top'))} pins, release {release} {len(by_pin(reference, 'top'))}")
        return report(lines, failures, release, "partition abstract, top height, pin sides and pin order")
    for kind, label in (("design", "design and units"), ("die", "outline")):
        mine, theirs = single(top, "top", kind), single(reference, "top", kind)
        if mine != theirs:
            failures.append(f"top {label}: {words(mine or ())}, release {release} {words(theirs or ())}")
    top_now, top_then = by_pin(top, "top"), by_pin(reference, "top")
    compare_pins("top", top_now, top_then, release, failures)
    compare_order("top", top_now, top_then, release, failures)
    lines.append(f"top ports {args.def_file}: outline {words(single(top, 'top', 'die')[1:])},"
                 f" {len(top_now)} pins, release {release} {len(top_then)}")
    return report(lines, failures, release, "partition abstract, top outline and ports")


def report(lines, failures, release, what):
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        count = f"{len(failures)} difference{'s' if len(failures) > 1 else ''}"
        print(f"FAIL drop-in: {count} to release {release}")
        return 1
    print(f"PASS drop-in: {what} as in release {release}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference")
    reference.add_argument("--release", required=True)
    reference.add_argument("--lef", required=True)
    reference.add_argument("--def", dest="def_file", required=True)
    reference.add_argument("--out", required=True)
    compare = commands.add_parser("check")
    compare.add_argument("--reference", required=True)
    compare.add_argument("--lef", required=True)
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--fit", choices=("exact", "sides"), default="exact",
                         help="sides: the top's height, pin sides and pin order, any width")
    args = parser.parse_args()
    try:
        if args.command == "reference":
            write_reference(args)
            return 0
        return check(args)
    except (DropInError, OSError, ValueError, IndexError) as error:
        print(f"FAIL drop-in: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
