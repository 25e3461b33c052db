# ----------------------------------------------------------------------------
# congestion_map.py: macros, cell density and overflowed gcell edges
# ----------------------------------------------------------------------------

import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt

def_file, report_file, png_file, *lef_files = sys.argv[1:]

# Macro sizes
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(
            r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

macros = []
cells_x = []
cells_y = []
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(
        r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
        components, re.M):
    x = float(x) / units
    y = float(y) / units
    width, height = sizes.get(master, (0.0, 0.0))
    if width > 100.0:
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((master, x, y, width, height))
    else:
        cells_x.append(x)
        cells_y.append(y)

edges = [tuple(float(v) for v in box) for box in re.findall(
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_file).read())]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

scale = 14.0 / (die[2] - die[0])
figure, axes = plt.subplots(figsize=(14.0, (die[3] - die[1]) * scale + 0.8))
axes.hexbin(cells_x, cells_y, gridsize=(int((die[2] - die[0]) / 20), int((die[3] - die[1]) / 35)),
            cmap="Greys", mincnt=1, extent=(die[0], die[2], die[1], die[3]))
for master, x, y, width, height in macros:
    colour = "tab:grey" if master == "vgm_part" else "tab:blue"
    axes.add_patch(patches.Rectangle((x, y), width, height, fill=False, edgecolor=colour, linewidth=1.0))
for x0, y0, x1, y1 in edges:
    axes.add_patch(patches.Circle(((x0 + x1) / 2, (y0 + y1) / 2), 12.0, color="red", alpha=0.6))
axes.add_patch(patches.Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1],
                                 fill=False, edgecolor="black", linewidth=1.0))
axes.set_xlim(die[0], die[2])
axes.set_ylim(die[1], die[3])
axes.set_aspect("equal")
axes.set_title(f"{len(edges)} gcell edges over the adjusted capacity (red), "
               f"cell density (grey), SRAMs (blue), partitions (grey outline)", fontsize=10)
axes.set_xlabel("x (um)")
figure.tight_layout()
figure.savefig(png_file, dpi=110)
print(f"congestion map: {len(edges)} edges, {len(macros)} macros, {len(cells_x)} cells in {png_file}")
