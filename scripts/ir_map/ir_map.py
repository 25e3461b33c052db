#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py: static IR drop maps and local peaks per rail
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.patheffects as effects
import matplotlib.pyplot as plt
import numpy as np
import pandas as pd
from matplotlib.patches import Rectangle

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
SEPARATOR = "/"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path}: missing or empty")
    design = None
    units = None
    die = None
    components = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = [float(number) for number in numbers]
            elif line.startswith("COMPONENTS"):
                statement = ""
                for line in channel:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if ";" not in line:
                        continue
                    fields = statement.split()
                    statement = ""
                    if len(fields) < 3 or fields[0] != "-":
                        raise InputError(f"{path}: component line not understood: {line.strip()}")
                    place = None
                    for index, word in enumerate(fields):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (float(fields[index + 2]), float(fields[index + 3]), fields[index + 5])
                            break
                    components[fields[1]] = (fields[2], place)
                else:
                    raise InputError(f"{path}: COMPONENTS has no end")
                break
    if units is None or die is None or not components:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    die = [value / units for value in die]
    placed = {}
    for name, (master, place) in components.items():
        if place is not None:
            place = (place[0] / units, place[1] / units, place[2])
        placed[name] = (master, place)
    return {"design": design, "die": die, "components": placed, "path": path}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        macro = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_box(place, size):
    x, y, orient = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layout_outlines(top, part, sizes):
    copies = []
    macros = []
    if part is not None:
        part_size = (part["die"][2] - part["die"][0], part["die"][3] - part["die"][1])
        inner = [(name, master, placed_box(place, sizes[master]))
                 for name, (master, place) in part["components"].items()
                 if master in sizes and place is not None]
    for name, (master, place) in top["components"].items():
        if place is None:
            continue
        if part is not None and master == part["design"]:
            if place[2] != "N":
                raise InputError(f"{top['path']}: copy {name} is placed {place[2]}, only N is drawn")
            box = placed_box(place, part_size)
            copies.append((name, box))
            for inner_name, inner_master, inner_box in inner:
                shifted = (inner_box[0] + box[0], inner_box[1] + box[1], inner_box[2] + box[0], inner_box[3] + box[1])
                macros.append((f"{name}{SEPARATOR}{inner_name}", inner_master, shifted))
        elif master in sizes:
            macros.append((name, master, placed_box(place, sizes[master])))
    copies.sort(key=lambda copy: copy[1][0])
    return copies, macros


# The layout's instances that must have a row in every rail's file
def expected_instances(top, part, flat):
    names = {}
    for name, (master, _) in top["components"].items():
        if flat and part is not None and master == part["design"]:
            for inner_name, (inner_master, _) in part["components"].items():
                names[f"{name}{SEPARATOR}{inner_name}"] = inner_master
        else:
            names[name] = master
    return names


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------

def read_voltages(path, rail, supply, die, ignore):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    with open(path, "rb") as channel:
        channel.seek(-1, os.SEEK_END)
        if channel.read(1) != b"\n":
            raise InputError(f"{path}: last line is cut off (no line end)")
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split(",")
    if header != HEADER:
        raise InputError(f"{path}: header is {','.join(header)}, expected {','.join(HEADER)}")

    try:
        table = pd.read_csv(path, header=None, skiprows=1, names=HEADER, dtype=str,
                            keep_default_na=False, skip_blank_lines=False, engine="c")
    except pd.errors.ParserError as error:
        found = re.search(r"Expected (\d+) fields in line (\d+), saw (\d+)", str(error))
        if found:
            raise InputError(f"{path}: line {found[2]}: {found[3]} fields, {found[1]} expected")
        raise InputError(f"{path}: {str(error).strip()}")
    if table.empty:
        raise InputError(f"{path}: no rows below the header")

    numbers = {}
    for column in HEADER[3:]:
        values = pd.to_numeric(table[column], errors="coerce")
        bad = ~np.isfinite(values.to_numpy(dtype=float))
        if bad.any():
            row = int(np.flatnonzero(bad)[0])
            raise InputError(f"{path}: line {row + 2}: {column} '{table[column].iloc[row]}' is not a number"
                             f" ({int(bad.sum())} such lines)")
        numbers[column] = values.to_numpy(dtype=float)
    empty = (table["Instance"] == "") | (table["Terminal"] == "")
    if empty.any():
        row = int(np.flatnonzero(empty.to_numpy())[0])
        raise InputError(f"{path}: line {row + 2}: no instance or terminal")
    wrong = ~table["Terminal"].str.startswith(rail)
    if wrong.any():
        row = int(np.flatnonzero(wrong.to_numpy())[0])
        raise InputError(f"{path}: line {row + 2}: terminal {table['Terminal'].iloc[row]} is not a {rail} pin")

    # Allow solver round-off of 10 uV past either rail.
    voltage = numbers["Voltage"]
    drop = (supply - voltage) if rail == "VDD" else voltage
    beyond = (voltage < -1e-5) | (voltage > supply + 1e-5)
    if beyond.any():
        row = int(np.flatnonzero(beyond)[0])
        raise InputError(f"{path}: line {row + 2}: {voltage[row]} V lies outside the 0 to {supply:g} V supply")
    x = numbers["X location"]
    y = numbers["Y location"]
    outside = (x < die[0]) | (x > die[2]) | (y < die[1]) | (y > die[3])
    if outside.any():
        row = int(np.flatnonzero(outside)[0])
        raise InputError(f"{path}: line {row + 2}: ({x[row]}, {y[row]}) lies outside the die")

    rows = pd.DataFrame({"instance": table["Instance"], "x": x, "y": y, "drop_mv": drop * 1e3})
    skipped = np.zeros(len(rows), dtype=bool)
    for prefix in ignore:
        skipped |= rows["instance"].str.startswith(prefix).to_numpy()
    rows = rows[~skipped]

    # worst pin of each instance
    rows = rows.sort_values("drop_mv", ascending=False, kind="stable")
    worst = rows.drop_duplicates("instance").set_index("instance")
    return worst, {"rows": len(table), "ignored": int(skipped.sum())}


# ----------------------------------------------------------------------------
# Tiles and peaks
# ----------------------------------------------------------------------------

def tile_grid(instances, active, die, tile):
    columns = max(1, math.ceil((die[2] - die[0]) / tile))
    rows = max(1, math.ceil((die[3] - die[1]) / tile))
    column = np.minimum(((instances["x"].to_numpy() - die[0]) // tile).astype(int), columns - 1)
    row = np.minimum(((instances["y"].to_numpy() - die[1]) // tile).astype(int), rows - 1)
    flat_index = row * columns + column
    drop = np.full(rows * columns, -np.inf)
    count = np.zeros(rows * columns, dtype=int)
    np.maximum.at(drop, flat_index, instances["drop_mv"].to_numpy())
    np.add.at(count, flat_index, 1)

    # worst instance of each tile, a passive one only where the tile has no other
    order = np.argsort(-instances["drop_mv"].to_numpy(), kind="stable")
    owner = np.full(rows * columns, -1)
    for chosen in (order, order[active[order]]):
        tiles, first = np.unique(flat_index[chosen], return_index=True)
        owner[tiles] = chosen[first]
    return {"drop": drop.reshape(rows, columns), "count": count.reshape(rows, columns),
            "owner": owner.reshape(rows, columns), "tile": tile, "origin": (die[0], die[1])}


def disk_offsets(inner, outer):
    reach = int(math.floor(outer))
    offsets = []
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            distance = math.hypot(dx, dy)
            if inner < distance <= outer or (inner < 0 and distance <= outer):
                offsets.append((dy, dx))
    return offsets


def shifted(values, dy, dx, fill):
    out = np.full_like(values, fill)
    rows, columns = values.shape
    out[max(0, -dy):rows - max(0, dy), max(0, -dx):columns - max(0, dx)] = \
        values[max(0, dy):rows - max(0, -dy), max(0, dx):columns - max(0, -dx)]
    return out


def local_peaks(grid, radius_um, margin_mv, limit):
    drop = grid["drop"]
    valid = grid["count"] > 0
    reach = radius_um / grid["tile"]
    highest = np.full_like(drop, -np.inf)
    for dy, dx in disk_offsets(-1, reach):
        highest = np.maximum(highest, shifted(drop, dy, dx, -np.inf))
    candidates = np.argwhere(valid & (drop >= highest))

    ring = np.array(disk_offsets(reach, 2 * reach))
    rows, columns = drop.shape
    found = []
    for row, column in candidates:
        ring_rows = row + ring[:, 0]
        ring_columns = column + ring[:, 1]
        inside = (ring_rows >= 0) & (ring_rows < rows) & (ring_columns >= 0) & (ring_columns < columns)
        values = drop[ring_rows[inside], ring_columns[inside]]
        values = values[np.isfinite(values)]
        if values.size == 0:
            continue
        median = float(np.median(values))
        if drop[row, column] - median > margin_mv:
            found.append((float(drop[row, column]), median, int(row), int(column)))

    # one peak for each plateau of equal maxima
    found.sort(key=lambda peak: -peak[0])
    kept = []
    for peak in found:
        if all(math.hypot(peak[2] - other[2], peak[3] - other[3]) > reach for other in kept):
            kept.append(peak)
        if len(kept) == limit:
            break
    return kept


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(x, y, copies, level):
    if not copies:
        return level
    for name, box in copies:
        if inside(box, x, y):
            return name
    if y > max(box[3] for _, box in copies):
        return "north strip"
    if y < min(box[1] for _, box in copies):
        return "south band"
    gaps = [(copies[index + 1][1][0] - copies[index][1][2], index) for index in range(len(copies) - 1)]
    widest = max(gaps)[1] if gaps else None
    for _, index in gaps:
        if copies[index][1][2] < x < copies[index + 1][1][0]:
            return "centre region" if index == widest else "channel"
    return "edge"


# Unit of an instance name, after the prefix of the top's units and a
# partition copy's name
def module_of(name, prefix=""):
    name = name[len(prefix):] if prefix and name.startswith(prefix) else name
    name = name.split(SEPARATOR, 1)[1] if re.match(r"u_part\d+/", name) else name
    return name.split(".", 1)[0] if "." in name else "-"


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

def draw(path, rail, grid, instances, peaks, worst_name, die, copies, macros, taps, title):
    width = die[2] - die[0]
    height = die[3] - die[1]
    if width / height > 2:
        figure, axes = plt.subplots(figsize=(17, 4.4))
    else:
        figure, axes = plt.subplots(figsize=(8.4, 7.4))
    axes.set_facecolor("#c8c8c8")
    values = np.ma.masked_invalid(np.where(grid["count"] > 0, grid["drop"], np.nan))
    image = axes.imshow(values, origin="lower", cmap="inferno", interpolation="nearest",
                        extent=(die[0], die[0] + grid["tile"] * values.shape[1],
                                die[1], die[1] + grid["tile"] * values.shape[0]),
                        vmin=0.0, vmax=float(values.max()))
    bar = figure.colorbar(image, ax=axes, fraction=0.025 if width / height > 2 else 0.045, pad=0.01)
    bar.set_label(f"{rail} drop (mV)")

    # outlines
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, edgecolor="black", linewidth=1.0))
    for name, box in copies:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False,
                                 edgecolor="#3fb7ff", linewidth=1.2))
        axes.text(box[0] + 8, box[3] - 8, name, color="#3fb7ff", fontsize=8, va="top")
    for name, master, box in macros:
        axes.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False,
                                 edgecolor="white", linewidth=0.8, linestyle="--"))

    # taps, peaks and the worst instance
    rail_taps = [tap for tap in taps if tap[0] == rail]
    if rail_taps:
        axes.plot([tap[1] for tap in rail_taps], [tap[2] for tap in rail_taps], "^", color="#00e5ff",
                  markeredgecolor="black", markersize=8, linestyle="none", label=f"{rail} tap")
    outline = [effects.withStroke(linewidth=2, foreground="black")]
    for rank, peak in enumerate(peaks, 1):
        axes.annotate(str(rank), (peak["tile_x_um"], peak["tile_y_um"]), color="white", fontsize=7,
                      xytext=(3, 3), textcoords="offset points", path_effects=outline)
        axes.plot(peak["tile_x_um"], peak["tile_y_um"], "o", markersize=3, color="white",
                  markeredgecolor="black", markeredgewidth=0.5)
    worst = instances.loc[worst_name]
    axes.plot(worst["x"], worst["y"], "x", color="#00ff66", markersize=10, markeredgewidth=2,
              label=f"worst instance {clean(worst_name)}, {worst['drop_mv']:.2f} mV")
    axes.annotate(clean(worst_name), (worst["x"], worst["y"]), color="white", fontsize=7,
                  xytext=(-6, -12), textcoords="offset points", ha="right", path_effects=outline)
    axes.legend(loc="upper right", bbox_to_anchor=(1.0, -0.09), ncol=2, fontsize=8, frameon=False)

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=10)
    figure.tight_layout()
    figure.savefig(path, dpi=110)
    plt.close(figure)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def peak_rows(rail, peaks, grids, instances, masters, copies, level, prefix=""):
    grid = grids[rail]
    origin = grid["origin"]
    tile = grid["tile"]
    names = instances[rail].index
    rows = []
    for drop, median, row, column in peaks:
        name = names[grid["owner"][row, column]]
        entry = instances[rail].loc[name]
        rows.append({
            "rank": len(rows) + 1,
            "drop_mv": round(drop, 4),
            "ring_median_mv": round(median, 4),
            "vdd_mv": round(float(instances["VDD"]["drop_mv"].get(name, np.nan)), 4),
            "vss_mv": round(float(instances["VSS"]["drop_mv"].get(name, np.nan)), 4),
            "tile_x_um": round(origin[0] + (column + 0.5) * tile, 3),
            "tile_y_um": round(origin[1] + (row + 0.5) * tile, 3),
            "instances": int(grid["count"][row, column]),
            "x_um": round(float(entry["x"]), 3),
            "y_um": round(float(entry["y"]), 3),
            "region": region_of(entry["x"], entry["y"], copies, level),
            "module": module_of(name, prefix),
            "master": masters.get(name, "?"),
            "instance": clean(name),
        })
    return rows


def format_table(rows, columns):
    heads = [head for head, _, _ in columns]
    cells = [[style.format(row[key]) for _, key, style in columns] for row in rows]
    widths = [max([len(head)] + [len(line[index]) for line in cells]) for index, head in enumerate(heads)]
    numeric = [not style.endswith("s}") for _, _, style in columns]

    def line(values):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(values, widths, numeric)).rstrip()

    return [line(heads), line(["-" * width for width in widths])] + [line(values) for values in cells]


PEAK_COLUMNS = [
    ("#", "rank", "{:d}"),
    ("drop mV", "drop_mv", "{:.3f}"),
    ("ring mV", "ring_median_mv", "{:.3f}"),
    ("VDD mV", "vdd_mv", "{:.3f}"),
    ("VSS mV", "vss_mv", "{:.3f}"),
    ("x um", "x_um", "{:.1f}"),
    ("y um", "y_um", "{:.1f}"),
    ("cells", "instances", "{:d}"),
    ("region", "region", "{:s}"),
    ("master", "master", "{:s}"),
    ("instance", "instance", "{:s}"),
]


def centre_rows(instances, copies, level, die, radius):
    boxes = copies if copies else [(level, die)]
    rows = []
    for name, box in boxes:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        row = {"region": name, "x_um": centre[0], "y_um": centre[1]}
        for rail in RAILS:
            table = instances[rail]
            near = np.hypot(table["x"] - centre[0], table["y"] - centre[1]) <= radius
            row[f"{rail}_cells"] = int(near.sum())
            row[f"{rail}_worst"] = float(table["drop_mv"][near].max()) if near.any() else float("nan")
            row[f"{rail}_mean"] = float(table["drop_mv"][near].mean()) if near.any() else float("nan")
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--part-def")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--flat", action="store_true")
    parser.add_argument("--taps")
    parser.add_argument("--case", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--radius", type=float, default=100.0)
    parser.add_argument("--margin", type=float, default=0.02)
    parser.add_argument("--centre-radius", type=float, default=50.0)
    parser.add_argument("--peaks", type=int, default=10)
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--passive", default=r"fill|decap|antenna")
    parser.add_argument("--missing-limit", type=int, default=0)
    parser.add_argument("--instance-prefix", default="", help="prefix of the top's units, such as u_top.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = run(args)
    except InputError as error:
        print(f"FAIL ir_map: {error}")
        sys.exit(1)
    print("\n".join(report))


def run(args):
    top = read_def(args.def_path)
    part = read_def(args.part_def) if args.part_def else None
    sizes = read_lef_sizes(args.lef)
    copies, macros = layout_outlines(top, part, sizes)
    level = top["design"]
    die = top["die"]
    masters = expected_instances(top, part, args.flat)
    taps = []
    if args.taps:
        if not os.path.isfile(args.taps) or os.path.getsize(args.taps) == 0:
            raise InputError(f"{args.taps}: missing or empty")
        with open(args.taps) as channel:
            head = channel.readline().split()
            if head != ["net", "layer", "x", "y"]:
                raise InputError(f"{args.taps}: header is {' '.join(head)}, expected net layer x y")
            for number, line in enumerate(channel, 2):
                fields = line.split()
                try:
                    taps.append((fields[0], float(fields[2]), float(fields[3])))
                except (IndexError, ValueError):
                    raise InputError(f"{args.taps}: line {number} not understood: {line.strip()}")

    # rails
    instances = {}
    counts = {}
    for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
        instances[rail], counts[rail] = read_voltages(path, rail, args.supply, die, args.ignore)
        names = set(instances[rail].index)
        missing = len(masters.keys() - names)
        extra = names - masters.keys()
        if extra:
            raise InputError(f"{path}: {len(extra)} instances are not in the layout,"
                             f" such as {clean(sorted(extra)[0])}")
        if missing > args.missing_limit:
            raise InputError(f"{path}: {missing} of {len(masters)} layout instances have no row"
                             f" (at most {args.missing_limit} allowed)")
        counts[rail]["missing"] = missing

    # Place each instance midway between its VDD and VSS pins. The pins of
    # one rail lie on every other row edge, 7.56 um apart, which would leave
    # empty rows of 5 um tiles and put the two rails of a cell in two tiles.
    middle = (instances["VDD"][["x", "y"]] + instances["VSS"][["x", "y"]].reindex(instances["VDD"].index)) / 2
    for rail in RAILS:
        instances[rail][["x", "y"]] = middle.reindex(instances[rail].index)
    os.makedirs(args.out, exist_ok=True)

    passive = re.compile(args.passive)
    grids = {}
    for rail in RAILS:
        active = np.array([not passive.search(masters.get(name, "")) for name in instances[rail].index])
        grids[rail] = tile_grid(instances[rail], active, die, args.tile)
    report = [
        f"Static IR drop of {level}, {args.case}",
        "=" * (len(level) + len(args.case) + 19),
        "",
        f"  VDD file        {args.vdd}",
        f"  VSS file        {args.vss}",
        f"  layout          {args.def_path}" + (f", {args.part_def}" if args.part_def else ""),
        f"  supply          {args.supply:.3f} V",
        f"  tiles           {args.tile:g} um, value is the worst instance drop of the tile",
        f"  peaks           maximum within {args.radius:g} um, above the median of the"
        f" {args.radius:g} to {2 * args.radius:g} um ring by more than {args.margin:g} mV",
        "  places          midway between an instance's VDD and VSS pins",
        "  peak instance   worst cell of the peak's tile other than fill, decap and antenna cells,"
        " with its own drop on both rails",
    ]
    for rail in RAILS:
        report.append(f"  {rail} rows        {counts[rail]['rows']} read, {counts[rail]['ignored']} ignored,"
                      f" {len(instances[rail])} instances, {counts[rail]['missing']} layout instances without a row")

    # worst and regions
    report += ["", "Worst drop by rail", ""]
    worst_rows = []
    for rail in RAILS:
        name = instances[rail]["drop_mv"].idxmax()
        entry = instances[rail].loc[name]
        worst_rows.append({"rail": rail, "drop": entry["drop_mv"], "pct": entry["drop_mv"] / args.supply / 10,
                           "mean": instances[rail]["drop_mv"].mean(), "x": entry["x"], "y": entry["y"],
                           "region": region_of(entry["x"], entry["y"], copies, level),
                           "master": masters.get(name, "?"), "instance": clean(name), "key": name})
    report += format_table(worst_rows, [
        ("rail", "rail", "{:s}"), ("mV", "drop", "{:.3f}"), ("%", "pct", "{:.3f}"), ("mean mV", "mean", "{:.3f}"),
        ("x um", "x", "{:.1f}"), ("y um", "y", "{:.1f}"), ("region", "region", "{:s}"),
        ("master", "master", "{:s}"), ("instance", "instance", "{:s}")])

    region_table = []
    labels = {}
    for rail in RAILS:
        table = instances[rail]
        labels[rail] = [region_of(x, y, copies, level) for x, y in zip(table["x"], table["y"])]
    for region in dict.fromkeys(labels["VDD"]):
        row = {"region": region}
        for rail in RAILS:
            mask = np.array(labels[rail]) == region
            row[f"{rail}_worst"] = float(instances[rail]["drop_mv"][mask].max())
            row[f"{rail}_mean"] = float(instances[rail]["drop_mv"][mask].mean())
            row["cells"] = int(mask.sum())
        region_table.append(row)
    region_table.sort(key=lambda row: -row["VDD_worst"])
    report += ["", "Drop by region (mV)", ""]
    report += format_table(region_table, [
        ("region", "region", "{:s}"), ("cells", "cells", "{:d}"),
        ("VDD worst", "VDD_worst", "{:.3f}"), ("VDD mean", "VDD_mean", "{:.3f}"),
        ("VSS worst", "VSS_worst", "{:.3f}"), ("VSS mean", "VSS_mean", "{:.3f}")])

    centres = centre_rows(instances, copies, level, die, args.centre_radius)
    if any(row["VDD_cells"] > 1 for row in centres):
        report += ["", f"Drop within {args.centre_radius:g} um of each partition centre (mV)", ""]
        report += format_table(centres, [
            ("partition", "region", "{:s}"), ("x um", "x_um", "{:.1f}"), ("y um", "y_um", "{:.1f}"),
            ("cells", "VDD_cells", "{:d}"), ("VDD worst", "VDD_worst", "{:.3f}"),
            ("VDD mean", "VDD_mean", "{:.3f}"), ("VSS worst", "VSS_worst", "{:.3f}"),
            ("VSS mean", "VSS_mean", "{:.3f}")])

    # maps, tiles and peaks of each rail
    for rail, worst in zip(RAILS, worst_rows):
        grid = grids[rail]
        filled = np.argwhere(grid["count"] > 0)
        tiles = pd.DataFrame({
            "x_um": np.round(grid["origin"][0] + (filled[:, 1] + 0.5) * args.tile, 3),
            "y_um": np.round(grid["origin"][1] + (filled[:, 0] + 0.5) * args.tile, 3),
            "drop_mv": np.round(grid["drop"][filled[:, 0], filled[:, 1]], 4),
            "instances": grid["count"][filled[:, 0], filled[:, 1]],
        })
        tiles.to_csv(os.path.join(args.out, f"{rail}.tiles.csv"), index=False)

        peaks = peak_rows(rail, local_peaks(grid, args.radius, args.margin, args.peaks),
                          grids, instances, masters, copies, level, args.instance_prefix)
        pd.DataFrame(peaks, columns=[key for key in
                                     ("rank", "drop_mv", "ring_median_mv", "vdd_mv", "vss_mv", "tile_x_um",
                                      "tile_y_um", "instances", "x_um", "y_um", "region", "module",
                                      "master", "instance")]).to_csv(
            os.path.join(args.out, f"{rail}.peaks.csv"), index=False)
        report += ["", f"Local peaks of {rail}", ""]
        report += format_table(peaks, PEAK_COLUMNS) if peaks else ["  none"]

        title = (f"{level} {rail} static IR drop, {args.case}: worst {worst['drop']:.2f} mV"
                 f" ({worst['pct']:.3f}% of {args.supply:g} V) at {worst['instance']}")
        picture = os.path.join(args.out, f"{rail}.png")
        draw(picture, rail, grid, instances[rail], peaks, worst["key"], die, copies, macros, taps, title)
        report.append(f"  picture {picture}, {os.path.getsize(picture) / 1024:.0f} kB")

    with open(os.path.join(args.out, "peaks.txt"), "w") as channel:
        channel.write("\n".join(report) + "\n")
    return report


if __name__ == "__main__":
    main()
