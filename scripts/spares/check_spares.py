#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py: spare groups, their ties and their reach
# ----------------------------------------------------------------------------
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"[^\s;]+|;")
location_orient = {}


class SpareError(Exception):
    pass


def tokens_of(path):
    if not os.path.exists(path):
        raise SpareError(f"missing {path}")
    with open(path, errors="replace") as handle:
        return TOKEN.findall(handle.read())


def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        tokens = tokens_of(path)
        index = 0
        macro = None
        pin = None
        while index < len(tokens):
            token = tokens[index]
            if token == "MACRO":
                macro = tokens[index + 1]
                masters[macro] = {"size": None, "class": "", "pins": {}}
                index += 2
                continue
            if macro and token == "CLASS" and pin is None and not masters[macro]["class"]:
                end = tokens.index(";", index)
                masters[macro]["class"] = " ".join(tokens[index + 1:end])
                index = end
            elif macro and token == "SIZE" and pin is None:
                masters[macro]["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 4
                continue
            elif macro and token == "PIN":
                pin = tokens[index + 1]
                masters[macro]["pins"][pin] = "INOUT"
                index += 2
                continue
            elif macro and pin and token == "DIRECTION":
                masters[macro]["pins"][pin] = tokens[index + 1]
            elif macro and token == "END" and index + 1 < len(tokens):
                if pin and tokens[index + 1] == pin:
                    pin = None
                elif tokens[index + 1] == macro:
                    macro = None
                    pin = None
            index += 1
    return masters


def read_def(path):
    """Units, components with lower-left corners and nets with their pins."""
    tokens = tokens_of(path)
    units = None
    components = {}
    nets = {}
    index = 0
    section = None
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            units = float(tokens[index + 3])
        if token == "COMPONENTS" and tokens[index - 1] != "END":
            section = "components"
            index = tokens.index(";", index) + 1
            continue
        if token == "NETS" and tokens[index - 1] != "END":
            section = "nets"
            index = tokens.index(";", index) + 1
            continue
        if token == "END" and tokens[index + 1] in ("COMPONENTS", "NETS"):
            section = None
            index += 2
            continue
        if section == "components" and token == "-":
            end = tokens.index(";", index)
            name, master = tokens[index + 1], tokens[index + 2]
            body = tokens[index + 3:end]
            location = None
            for place in ("PLACED", "FIXED", "FIRM", "COVER"):
                if place in body:
                    at = body.index(place)
                    location = (int(body[at + 2]), int(body[at + 3]))
                    location_orient[name] = body[at + 5]
            components[name] = (master, location)
            index = end + 1
            continue
        if section == "nets" and token == "-":
            end = tokens.index(";", index)
            name = tokens[index + 1]
            pins = []
            body = tokens[index + 2:end]
            at = 0
            while at < len(body) and body[at] == "(":
                pins.append((body[at + 1], body[at + 2]))
                at = body.index(")", at) + 1
            nets[name] = pins
            index = end + 1
            continue
        index += 1
    if units is None:
        raise SpareError(f"{path}: no database units")
    return units, components, nets


def congestion_boxes(path):
    """Boxes of the gcell edges over capacity, in um."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


SETTINGS_SCRIPT = """
source [lindex $argv 0]
set groups 0
foreach {label patterns count} $spare_targets {
  incr groups $count
}
puts "prefix $spare_prefix"
puts "groups $groups"
puts "mix [join [lmap {kind master} $spare_mix {string cat $kind = $master}]]"
puts "tie $spare_tie_cell $spare_tie_pin"
puts "reach $spare_reach $spare_reach_band"
puts "halo [join $spare_band_halo]"
"""


def read_settings(path):
    """The spare plan of a level, from its layout settings."""
    if not os.path.exists(path):
        raise SpareError(f"missing {path}")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_SCRIPT,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise SpareError(f"{path}: {result.stderr.strip()}")
    values = dict(line.split(" ", 1) for line in result.stdout.splitlines() if " " in line)
    try:
        return {
            "prefix": values["prefix"],
            "groups": int(values["groups"]),
            "mix": dict(pair.split("=", 1) for pair in values["mix"].split()),
            "tie": values["tie"].split(),
            "reach": [float(value) for value in values["reach"].split()],
            "halo": [float(value) for value in values["halo"].split()],
        }
    except (KeyError, ValueError) as error:
        raise SpareError(f"{path}: unreadable spare settings ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--band-macros", default="RM_IHPSG13_*", help="masters of the SRAM area")
    parser.add_argument("--congestion", required=True, help="report of the gcell edges over capacity")
    parser.add_argument("--table", help="spare table to write")
    args = parser.parse_args()

    results = []

    def item(good, text):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'}  {text}")

    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lefs)
        units, components, nets = read_def(args.def_file)
    except (SpareError, OSError, ValueError, IndexError, subprocess.SubprocessError) as error:
        print(f"FAIL  inputs: {error}")
        print("spares: FAIL (inputs unreadable)")
        return 1
    args.prefix = settings["prefix"]
    args.groups = settings["groups"]
    args.tie, tie_pin = settings["tie"]
    args.reach, args.band_reach = settings["reach"]
    args.band_halo = settings["halo"]
    mix = settings["mix"]

    def centre(name):
        master, location = components[name]
        if master not in masters or masters[master]["size"] is None or location is None:
            raise SpareError(f"{name}: no size or location of {master}")
        width, height = masters[master]["size"]
        return (location[0] / units + width / 2, location[1] / units + height / 2)

    # Groups and their mix
    spares = {name: master for name, (master, _) in components.items() if name.startswith(args.prefix)}
    groups = collections.defaultdict(dict)
    for name, master in spares.items():
        match = re.fullmatch(re.escape(args.prefix) + r"g(\d+)_(\w+)", name)
        if not match:
            item(False, f"spare name {name} is not {args.prefix}gNN_KIND")
            continue
        groups[int(match.group(1))][match.group(2)] = master
    wanted = dict(mix, tie=args.tie)
    wrong = [index for index, cells in groups.items() if cells != wanted]
    item(len(groups) == args.groups and not wrong,
         f"groups: {len(groups)} of {args.groups}, {len(spares)} cells, "
         + (f"mix differs in groups {sorted(wrong)[:5]}" if wrong else f"each {len(wanted)} cells as planned"))

    # Ties and open outputs
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    faults = []
    for name, master in sorted(spares.items()):
        group = name[:name.rindex("_")]
        tie_net = pin_net.get((f"{group}_tie", tie_pin))
        if master not in masters:
            faults.append(f"{name}: master {master} not in the LEFs")
            continue
        for pin, direction in masters[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            if name.endswith("_tie"):
                if direction == "OUTPUT" and net is None:
                    faults.append(f"{name}/{pin} drives nothing")
            elif direction == "INPUT" and (net is None or net != tie_net):
                faults.append(f"{name}/{pin} on {net}, not the group tie {tie_net}")
            elif direction == "OUTPUT" and net is not None:
                faults.append(f"{name}/{pin} drives {net}")
        if name.endswith("_tie"):
            net = pin_net.get((name, tie_pin))
            others = [instance for instance, _ in nets.get(net, []) if not instance.startswith(group + "_")]
            if others:
                faults.append(f"{net} also reaches {others[0]}")
    item(not faults, "ties: every input on its group's tie, every output open"
         if not faults else f"ties: {len(faults)} faults, such as {faults[0]}")

    # Reach from every logic cell to its nearest group
    try:
        middles = []
        for index in sorted(groups):
            points = [centre(f"{args.prefix}g{index:02d}_{kind}") for kind in groups[index]]
            middles.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
        # The SRAM area is the box around the SRAMs and their halos,
        # channels included, which holds no group.
        band = None
        for name, (master, location) in components.items():
            if fnmatch.fnmatch(master, args.band_macros) and location is not None:
                width, height = masters[master]["size"]
                orient = location_orient.get(name, "N")
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x0, y0 = location[0] / units - args.band_halo[0], location[1] / units - args.band_halo[1]
                x1, y1 = x0 + width + 2 * args.band_halo[0], y0 + height + 2 * args.band_halo[1]
                band = (x0, y0, x1, y1) if band is None else (
                    min(band[0], x0), min(band[1], y0), max(band[2], x1), max(band[3], y1))
        farthest = {True: (0.0, None, 0), False: (0.0, None, 0)}
        for name, (master, location) in components.items():
            if name.startswith(args.prefix) or master not in masters:
                continue
            if masters[master]["class"] != "CORE" or location is None:
                continue
            x, y = centre(name)
            inside = band is not None and band[0] <= x <= band[2] and band[1] <= y <= band[3]
            distance = min(abs(x - gx) + abs(y - gy) for gx, gy in middles) if middles else float("inf")
            worst, cell, count = farthest[inside]
            farthest[inside] = (max(worst, distance), name if distance > worst else cell, count + 1)
        for inside, limit, label in ((False, args.reach, "outside the SRAM area"),
                                     (True, args.band_reach, "inside the SRAM area")):
            worst, cell, count = farthest[inside]
            item(worst <= limit, f"reach {label}: {worst:.1f} um from {cell} over {count} logic cells, "
                 f"limit {limit:.1f} um")
    except SpareError as error:
        item(False, f"reach: {error}")

    # Gcell edges over capacity at the start of detailed routing
    if not os.path.exists(args.congestion):
        item(False, f"congestion: missing {args.congestion}")
    else:
        boxes = congestion_boxes(args.congestion)
        inside = []
        for name in spares:
            x, y = centre(name)
            if any(x0 - 10 <= x <= x1 + 10 and y0 - 10 <= y <= y1 + 10 for x0, y0, x1, y1 in boxes):
                inside.append(name)
        item(not inside, f"congestion: {len(boxes)} edges over capacity, "
             + (f"{len(inside)} spares within 10 um, such as {inside[0]}" if inside else "no spare within 10 um"))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"# Spare cells of {os.path.basename(args.def_file)}, lower-left corners in um\n")
            handle.write(f"{'instance':<28} {'cell':<20} {'x_um':>10} {'y_um':>10}\n")
            for name in sorted(spares):
                master, (x, y) = components[name]
                handle.write(f"{name:<28} {master:<20} {x / units:>10.2f} {y / units:>10.2f}\n")

    good = all(results)
    print(f"spares: {'PASS' if good else 'FAIL'} ({results.count(False)} of {len(results)} items failed)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
