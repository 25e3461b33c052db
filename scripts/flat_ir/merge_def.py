#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_def.py: flat supply grid of the top and its partitions
# ----------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys
import tomllib

SECTION = re.compile(r"^\s*([A-Z]+)\s+(\d+)\s*;\s*$")
PARSED = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "SCANCHAINS"}
DROPPED = {"NETS", "SCANCHAINS"}
NET_OPTIONS = {"USE", "ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA", "SOURCE",
               "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER"}
SHAPES = {"RECT", "POLYGON", "VIA"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
TOKEN = re.compile(r"[^\s;]+|;")


class MergeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.sections = {}
        self.header = {}
        current = None
        body = []
        with open(path) as channel:
            for line in channel:
                if current is None:
                    match = SECTION.match(line)
                    if match and match.group(1) in PARSED:
                        current = match.group(1)
                        body = []
                        self.items.append(("section", current))
                        continue
                    self.items.append(("line", line))
                    words = line.split()
                    if words and words[0] in ("DESIGN", "UNITS", "DIEAREA", "DIVIDERCHAR"):
                        self.header[words[0]] = words
                elif line.strip() == f"END {current}":
                    if current not in DROPPED:
                        self.sections[current] = statements(body)
                    current = None
                elif current not in DROPPED:
                    body.append(line)
        if current is not None:
            raise MergeError(f"{path}: section {current} has no END")
        for key in ("DESIGN", "UNITS", "DIEAREA"):
            if key not in self.header:
                raise MergeError(f"{path}: no {key} statement")
        self.design = self.header["DESIGN"][1]
        self.units = int(self.header["UNITS"][3])
        divider = self.header.get("DIVIDERCHAR", ["DIVIDERCHAR", '"/"'])[1]
        self.divider = divider.strip('"')
        points = [int(word) for word in self.header["DIEAREA"][1:] if re.fullmatch(r"-?\d+", word)]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    def section(self, name):
        return self.sections.get(name, [])


def statements(lines):
    tokens = TOKEN.findall(" ".join(lines))
    result = []
    current = None
    for token in tokens:
        if current is None:
            if token != "-":
                raise MergeError(f"statement starts with {token!r}, not '-'")
            current = [token]
        else:
            current.append(token)
            if token == ";":
                result.append(current)
                current = None
    if current is not None:
        raise MergeError(f"statement {' '.join(current[:3])} has no ';'")
    return result


# options of a statement, split at each '+' that opens one
def groups(tokens):
    head = []
    parts = []
    for index, token in enumerate(tokens):
        opens = token == "+" and index + 1 < len(tokens) and tokens[index + 1] in NET_OPTIONS
        if opens:
            parts.append([])
        if token == ";":
            continue
        (parts[-1] if parts else head).append(token)
    return head, parts


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# points moved by (dx, dy), vias renamed
def shift(tokens, dx, dy, vias):
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            point = tokens[index + 1:end]
            if len(point) < 2:
                raise MergeError(f"point ( {' '.join(point)} ) is short")
            x = point[0] if point[0] == "*" else str(int(point[0]) + dx)
            y = point[1] if point[1] == "*" else str(int(point[1]) + dy)
            out += ["(", x, y] + point[2:] + [")"]
            index = end + 1
            continue
        out.append(vias.get(token, token))
        index += 1
    return out


# boxes of the straight paths and rectangles of a net
def path_boxes(parts):
    boxes = []
    for part in parts:
        if part[1] in WIRING:
            segments = [[]]
            for token in part[2:]:
                if token == "NEW":
                    segments.append([])
                else:
                    segments[-1].append(token)
            for segment in segments:
                if len(segment) < 2:
                    continue
                layer, width = segment[0], int(segment[1])
                points = []
                index = 2
                while index < len(segment):
                    if segment[index] == "(":
                        x = segment[index + 1]
                        y = segment[index + 2]
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        index = segment.index(")", index) + 1
                    else:
                        index += 1
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width // 2
                    if y0 == y1:
                        boxes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
                    elif x0 == x1:
                        boxes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif part[1] == "RECT":
            values = [int(word) for word in part[3:] if re.fullmatch(r"-?\d+", word)]
            boxes.append((part[2], min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    return boxes


# placed port boxes of the supply pins, by net
def supply_pins(pins, nets):
    result = {net: [] for net in nets}
    for tokens in pins:
        if "NET" not in tokens:
            continue
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        ports = [[]]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" and tokens[index - 1] == "+":
                if ports[-1]:
                    ports.append([])
            elif token in ("POLYGON", "VIA") and tokens[index - 1] == "+":
                raise MergeError(f"pin {tokens[1]}: {token} ports are not handled")
            elif token == "LAYER" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                start = tokens.index("(", index)
                values = [int(tokens[start + 1]), int(tokens[start + 2]), int(tokens[start + 5]), int(tokens[start + 6])]
                ports[-1].append(("box", layer, values))
                index = start + 7
                continue
            elif token in PLACEMENT and tokens[index - 1] == "+":
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orient != "N":
                    raise MergeError(f"pin {tokens[1]} is placed {orient}; only N pins are handled")
                ports[-1].append(("at", x, y))
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "at"]
            if not places:
                continue
            _, x, y = places[-1]
            for item in port:
                if item[0] == "box":
                    _, layer, (x0, y0, x1, y1) = item
                    result[net].append((layer, x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1)))
    return result


def covered(box, boxes):
    layer, x0, y0, x1, y1 = box
    return any(other[0] == layer and other[1] <= x0 and other[2] <= y0 and other[3] >= x1 and other[4] >= y1
               for other in boxes)


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------

def read_power(path):
    if not os.path.exists(path):
        raise MergeError(f"no power report {path}")
    table = {}
    with open(path) as channel:
        reader = csv.DictReader(channel, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                raise MergeError(f"{path}: no column {field}")
        for row in reader:
            table[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not table:
        raise MergeError(f"{path}: no instances")
    return table


# period of a clock in the mode file that the power run left beside its table
def power_period(path, clock):
    sdc = os.path.join(os.path.dirname(path), "mode.sdc")
    if not os.path.exists(sdc):
        return ""
    with open(sdc) as channel:
        for line in channel:
            words = line.split()
            if words[:1] != ["create_clock"] or "-name" not in words or "-period" not in words:
                continue
            if words[words.index("-name") + 1] == clock:
                return f"{float(words[words.index('-period') + 1]):.3f}"
    return ""


# power by component and what did not match
def match_power(components, table, skip):
    drawing = {cell for cell, watts in table.values() if watts > 0}
    names = set()
    found = {}
    missing = []
    differs = []
    for name, master in components:
        key = unescape(name)
        names.add(key)
        if key in table:
            cell, watts = table[key]
            found[name] = watts
            if cell != master and (watts > 0 or master in drawing):
                differs.append(key)
        else:
            found[name] = 0.0
            if master in drawing:
                missing.append(key)
    orphans = [name for name, (cell, watts) in table.items()
               if name not in names and name not in skip and watts > 0]
    return found, missing, orphans, differs


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# name, master, status, x, y and orientation
def component_parts(tokens):
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens) - 5):
        if tokens[index] in PLACEMENT and tokens[index - 1] == "+" and tokens[index + 1] == "(":
            return name, master, tokens[index], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return name, master, None, None, None, None


def moved_component(tokens, prefix, dx, dy):
    out = ["-", prefix + tokens[1], tokens[2]]
    index = 3
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] == "REGION":
            index += 3
            continue
        if token in PLACEMENT and tokens[index - 1] == "+" and tokens[index + 1] == "(":
            out += [token, "(", str(int(tokens[index + 2]) + dx), str(int(tokens[index + 3]) + dy), ")"]
            index += 5
            continue
        out.append(token)
        index += 1
    return out


def merge(args):
    top = Def(args.top)
    part = Def(args.part)
    if top.units != part.units:
        raise MergeError(f"units differ: {top.units} and {part.units} per micron")
    facts = {"top_def": args.top, "part_def": args.part, "part_design": part.design,
             "top_design": top.design, "divider": top.divider}

    # copies of the partition
    copies = []
    for tokens in top.section("COMPONENTS"):
        name, master, status, x, y, orient = component_parts(tokens)
        if master != part.design:
            continue
        if status is None:
            raise MergeError(f"{name} is not placed")
        if orient != "N":
            raise MergeError(f"{name} is placed {orient}; every copy must be R0 (N) to be merged")
        copies.append((name, x - part.die[0], y - part.die[1]))
    if not copies:
        raise MergeError(f"{args.top} holds no instance of {part.design}")
    copy_names = {name for name, _, _ in copies}

    # vias under new names
    top_vias = {tokens[1] for tokens in top.section("VIAS")}
    vias = {}
    for tokens in part.section("VIAS"):
        new = f"{part.design}_{tokens[1]}"
        if new in top_vias:
            raise MergeError(f"via name {new} is taken in the top")
        vias[tokens[1]] = new
    via_lines = [" ".join(tokens) for tokens in top.section("VIAS")]
    via_lines += [" ".join(["-", vias[tokens[1]]] + tokens[2:]) for tokens in part.section("VIAS")]

    # components
    top_components = top.section("COMPONENTS")
    part_components = part.section("COMPONENTS")
    lines = []
    kept = []
    for tokens in top_components:
        if tokens[2] == part.design:
            continue
        lines.append(" ".join(tokens))
        kept.append((tokens[1], tokens[2]))
    for copy, dx, dy in copies:
        prefix = copy + top.divider
        for tokens in part_components:
            lines.append(" ".join(moved_component(tokens, prefix, dx, dy)))
    expected = len(top_components) - len(copies) + len(copies) * len(part_components)
    if len(lines) != expected:
        raise MergeError(f"{len(lines)} components written, {expected} expected")
    facts.update(top_components=len(top_components), part_components=len(part_components),
                 copies=len(copies), flat_components=len(lines), expected_components=expected)

    # special nets
    top_nets = {tokens[1]: groups(tokens) for tokens in top.section("SPECIALNETS")}
    part_nets = {tokens[1]: groups(tokens) for tokens in part.section("SPECIALNETS")}
    for net in part_nets:
        if net not in top_nets:
            raise MergeError(f"partition supply net {net} is not a special net of the top")
    top_pins = supply_pins(top.section("PINS"), set(top_nets))
    part_pins = supply_pins(part.section("PINS"), set(part_nets))

    net_lines = []
    for net, (head, parts) in top_nets.items():
        connections = []
        index = 2
        while index < len(head):
            end = head.index(")", index)
            connection = head[index:end + 1]
            if connection[1] not in ("PIN", *copy_names) and connection not in connections:
                connections.append(connection)
            index = end + 1
        part_head, part_parts = part_nets.get(net, ([], []))
        index = 2
        while index < len(part_head):
            end = part_head.index(")", index)
            connection = part_head[index:end + 1]
            if connection[1] == "*":
                if connection not in connections:
                    connections.append(connection)
            elif connection[1] != "PIN":
                for copy, _, _ in copies:
                    connections.append(["(", copy + top.divider + connection[1], connection[2], ")"])
            index = end + 1

        wiring = [list(p) for p in parts if p[1] in WIRING]
        others = [list(p) for p in parts if p[1] not in WIRING and p[1] not in SHAPES]
        shapes = [list(p) for p in parts if p[1] in SHAPES]
        if not wiring:
            wiring = [["+", "ROUTED"]]
        opened = len(wiring[-1]) > 2
        own = path_boxes(parts)
        added = 0
        for copy, dx, dy in copies:
            for part_tokens in part_parts:
                if part_tokens[1] in WIRING:
                    wiring[-1] += (["NEW"] if opened else []) + shift(part_tokens[2:], dx, dy, vias)
                    opened = True
                    added += 1
                elif part_tokens[1] in SHAPES:
                    shapes.append(shift(part_tokens, dx, dy, vias))
                    added += 1
                elif part_tokens[1] == "SHIELD":
                    raise MergeError(f"partition net {net} has shield wiring")

        # Supply pins become plain metal where no wire of their own net
        # covers them, so that the taps alone feed the grid.
        pin_boxes = list(top_pins.get(net, []))
        part_boxes = path_boxes(part_parts)
        for layer, x0, y0, x1, y1 in part_pins.get(net, []):
            if covered((layer, x0, y0, x1, y1), part_boxes):
                continue
            for copy, dx, dy in copies:
                pin_boxes.append((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy))
        converted = 0
        for box in pin_boxes:
            if not covered(box, own):
                layer, x0, y0, x1, y1 = box
                shapes.append(["+", "RECT", layer, "(", str(x0), str(y0), ")", "(", str(x1), str(y1), ")"])
                converted += 1
        use = [part[2] for part in parts if part[1] == "USE"]
        facts[f"{net}_use"] = use[0] if use else "POWER"
        facts[f"{net}_part_wiring_groups"] = added
        facts[f"{net}_pin_boxes"] = len(pin_boxes)
        facts[f"{net}_pin_boxes_as_wire"] = converted

        text = ["    - " + net + " " + " ".join(" ".join(c) for c in connections)]
        for group in others + wiring + shapes:
            words = []
            for token in group:
                if token == "NEW" and words:
                    text.append("      " + " ".join(words))
                    words = []
                words.append(token)
            text.append("      " + " ".join(words))
        text[-1] += " ;"
        net_lines.append("\n".join(text))

    # probe points along the partition's supply pins
    probes = []
    for net, boxes in part_pins.items():
        for layer, x0, y0, x1, y1 in boxes:
            along_x = (x1 - x0) >= (y1 - y0)
            start, stop = (x0, x1) if along_x else (y0, y1)
            middle = (y0 + y1) // 2 if along_x else (x0 + x1) // 2
            pitch = int(args.probe_pitch * top.units)
            count = max(1, (stop - start) // pitch)
            step = (stop - start) / count
            for copy, dx, dy in copies:
                for number in range(count):
                    position = int(start + step * (number + 0.5))
                    x, y = (position, middle) if along_x else (middle, position)
                    probes.append((copy, net, layer, x + dx, y + dy))
    facts["probes"] = len(probes)

    # write the flat DEF
    os.makedirs(args.out, exist_ok=True)
    flat = os.path.join(args.out, "flat.def")
    items = list(top.items)
    if ("section", "VIAS") not in items:
        items.insert(items.index(("section", "COMPONENTS")), ("section", "VIAS"))
    with open(flat + ".new", "w") as channel:
        for kind, item in items:
            if kind == "line":
                channel.write(item)
                continue
            if item == "VIAS":
                channel.write(f"VIAS {len(via_lines)} ;\n")
                channel.writelines(f"    {line}\n" for line in via_lines)
                channel.write("END VIAS\n")
            elif item == "COMPONENTS":
                channel.write(f"COMPONENTS {len(lines)} ;\n")
                channel.writelines(f"    {line}\n" for line in lines)
                channel.write("END COMPONENTS\n")
            elif item == "SPECIALNETS":
                channel.write(f"SPECIALNETS {len(net_lines)} ;\n")
                channel.writelines(f"{line}\n" for line in net_lines)
                channel.write("END SPECIALNETS\n")
    os.replace(flat + ".new", flat)

    # powers
    top_power = read_power(args.top_power)
    part_power = read_power(args.part_power)
    top_found, top_missing, top_orphans, top_differs = match_power(kept, top_power, copy_names)
    part_found, part_missing, part_orphans, part_differs = match_power(
        [(tokens[1], tokens[2]) for tokens in part_components], part_power, set())
    with open(os.path.join(args.out, "power.tsv"), "w") as channel:
        channel.write("instance\tregion\twatts\n")
        for name, watts in top_found.items():
            channel.write(f"{name}\ttop\t{watts * args.factor:.6e}\n")
        for copy, _, _ in copies:
            for name, watts in part_found.items():
                channel.write(f"{copy}{top.divider}{name}\t{copy}\t{watts * args.factor:.6e}\n")
    with open(os.path.join(args.out, "unmatched.txt"), "w") as channel:
        for level, found in (("top", (top_missing, top_orphans, top_differs)),
                             ("part", (part_missing, part_orphans, part_differs))):
            for kind, names in zip(("no_power", "not_placed", "cell_differs"), found):
                channel.writelines(f"{level}\t{kind}\t{name}\n" for name in names)
    facts.update(top_power=args.top_power, part_power=args.part_power, factor=args.factor,
                 clock=args.clock, top_period_ns=power_period(args.top_power, args.clock),
                 part_period_ns=power_period(args.part_power, args.clock),
                 top_watts=sum(top_found.values()), part_watts=sum(part_found.values()),
                 top_no_power=len(top_missing), top_not_placed=len(top_orphans),
                 top_cell_differs=len(top_differs), part_no_power=len(part_missing),
                 part_not_placed=len(part_orphans), part_cell_differs=len(part_differs))

    # copies, probes and taps for the solve
    with open(os.path.join(args.out, "copies.tsv"), "w") as channel:
        channel.write("copy\tx0\ty0\tx1\ty1\n")
        for copy, dx, dy in copies:
            x0, y0, x1, y1 = part.die
            channel.write(f"{copy}\t{x0 + dx}\t{y0 + dy}\t{x1 + dx}\t{y1 + dy}\n")
    with open(os.path.join(args.out, "probes.tsv"), "w") as channel:
        channel.write("name\tcopy\tnet\tlayer\tx\ty\n")
        for number, (copy, net, layer, x, y) in enumerate(probes):
            channel.write(f"flat_ir_probe_{number}\t{copy}\t{net}\t{layer}\t{x}\t{y}\n")
    layers = sorted({layer for _, _, layer, _, _ in probes})
    uses = {}
    for net, (_, parts) in part_nets.items():
        words = [part[2] for part in parts if part[1] == "USE"]
        uses[net] = words[0] if words else "POWER"
    with open(os.path.join(args.out, "probe.lef"), "w") as channel:
        size = args.probe_size
        channel.write("VERSION 5.8 ;\n\n")
        for net in part_pins:
            channel.write(f"MACRO flat_ir_probe_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                          f"  SIZE {size} BY {size} ;\n  PIN {net}\n    DIRECTION INOUT ;\n"
                          f"    USE {uses[net]} ;\n    PORT\n")
            for layer in layers:
                channel.write(f"      LAYER {layer} ;\n        RECT 0 0 {size} {size} ;\n")
            channel.write(f"    END\n  END {net}\nEND flat_ir_probe_{net}\n\n")
        channel.write("END LIBRARY\n")

    config = read_config(args.config)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise MergeError(f"{args.config}: no [power] sources")
    with open(os.path.join(args.out, "taps.tsv"), "w") as channel:
        channel.write("net\tlayer\tx\ty\n")
        for net, taps in sources.items():
            if net not in top_nets:
                raise MergeError(f"{args.config}: source net {net} is not a special net of the top")
            for layer, x, y in taps:
                channel.write(f"{net}\t{layer}\t{x}\t{y}\n")
            facts[f"{net}_taps"] = len(taps)
    facts["rails"] = " ".join(sources)
    facts["supply_v"] = nominal_voltage(args.liberty)

    with open(os.path.join(args.out, "merge.txt"), "w") as channel:
        for key, value in facts.items():
            channel.write(f"{key}\t{value}\n")
    return facts


# A configuration takes the tables of its includes, which it overrides.
def read_config(path):
    with open(path, "rb") as channel:
        own = tomllib.load(channel)
    config = {}
    for include in own.pop("include", []):
        if not os.path.exists(include):
            raise MergeError(f"{path}: no include {include}")
        overlay(config, read_config(include))
    overlay(config, own)
    return config


def overlay(base, top):
    for key, value in top.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            overlay(base[key], value)
        else:
            base[key] = value


def nominal_voltage(path):
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise MergeError(f"{path}: no nom_voltage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--part-power", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--probe-pitch", type=float, default=20.0)
    parser.add_argument("--probe-size", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in (args.top, args.part, args.config, args.liberty):
            if not os.path.exists(path):
                raise MergeError(f"no input {path}")
        facts = merge(args)
    except (MergeError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "summary.txt"), "w") as channel:
            channel.write(f"FAIL merge: {error}\n")
        print(f"FAIL merge: {error}")
        sys.exit(1)
    print(f"merge: {facts['flat_components']} components ({facts['top_components']} - {facts['copies']}"
          f" + {facts['copies']} x {facts['part_components']}), {facts['probes']} probes")


if __name__ == "__main__":
    main()
