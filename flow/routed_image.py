# Routed layout picture

import os
import re
import sys
import numpy as np
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import lef_sizes, read_def, render

build = os.environ["FLOW_BUILD"]
def_path = os.path.join(build, "final.def")

# Scan rows, placements and clock nets
rows = []
placements = []
clock_nets = {}
masters = {}
section = None
header = None
with open(def_path) as text:
    for line in text:
        if line.startswith("END "):
            section = None
        elif line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS "):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA "):
            die = db.Box(*[int(number) for number in re.findall(r"-?\d+", line)[:4]])
        elif line.startswith("ROW "):
            fields = line.split()
            rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]) * int(fields[11])))
        elif section == "COMPONENTS":
            placed = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                instance, master, x, y, orient = placed.groups()
                masters[instance] = master
                placements.append((master, int(x), int(y), orient))
        elif section == "NETS":
            start = line.lstrip()
            if start.startswith("- "):
                header = [start]
            elif header is not None:
                header.append(start)
            else:
                continue
            if "+ ROUTED" in start or start.rstrip().endswith(";"):
                statement = " ".join(header).split("+ ROUTED")[0]
                header = None
                if "+ USE CLOCK" in statement:
                    clock_nets[statement.split()[1].replace("\\", "")] = re.findall(r"\( (\S+) (\S+) \)", statement)
print(f"flow: {len(placements)} components, {len(clock_nets)} clock nets in {def_path}")

routed = read_def(def_path, net_names=True)
top = routed.top_cell()
sizes = lef_sizes(routed)

# Stop on a DEF whose units differ from the layout's, since rows and placements are kept in DEF units
if round(units * routed.dbu, 9) != 1:
    sys.exit(f"flow: {def_path} has {units} units per um, the layout reader {1 / routed.dbu:g}")

# Follow each clock tree from its port
# Instance "PIN" stands for the top-level ports in the DEF and is skipped, or both trees would join through it.
nets_of = {}
for net, pins in clock_nets.items():
    for instance, pin in pins:
        if instance != "PIN":
            nets_of.setdefault(instance, []).append(net)
tree_of = {}
parent_of = {}
order = []
for port in ("l2_clk", "cfg_clk"):
    queue = [net for net, pins in clock_nets.items() if ("PIN", port) in pins]
    parent_of.update({net: None for net in queue})
    while queue:
        net = queue.pop(0)
        tree_of[net] = port
        order.append(net)
        for instance, pin in clock_nets[net]:
            for child in nets_of.get(instance, []):
                if child not in parent_of:
                    parent_of[child] = net
                    queue.append(child)

# Grade nets by the registers they clock
# Trunk nets carry the clock to 256 registers or more, branch nets to 32 or more, and the rest are leaves.
sequential = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|fakeram|fakeregfile)")
sinks = {net: sum(bool(sequential.match(masters.get(instance, ""))) for instance, pin in clock_nets[net])
         for net in order}
for net in reversed(order):
    if parent_of[net]:
        sinks[parent_of[net]] += sinks[net]
tier_of = {net: "trunk" if count >= 256 else "branch" if count >= 32 else "leaf" for net, count in sinks.items()}
for port in ("l2_clk", "cfg_clk"):
    graded = [tier_of[net] for net in order if tree_of[net] == port]
    print(f"flow: {port} tree of {len(graded)} nets, {graded.count('trunk')} trunk and {graded.count('branch')} branch")

# Set up the picture layers, lower first
picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell(design)
levels = 8
tiers = ("leaf", "branch", "trunk")
names = ["die"] + [f"density {level}" for level in range(levels)] + ["macro", "macro label"] + \
        [f"{port} {tier}" for port in ("cfg_clk", "l2_clk") for tier in tiers] + ["text"]
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(names)}
canvas.shapes(layers["die"]).insert(die)

# Sort macros from standard cells
macros = []
standard = []
for master, x, y, orient in placements:
    if master not in sizes:
        continue
    width, height = sizes[master].width(), sizes[master].height()
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith(("fakeram", "fakeregfile")):
        macros.append((master, db.Box(x, y, x + width, y + height)))
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        standard.append((x + width / 2, y + height / 2, width * height))

# Outline and label the macros
# Labels give the macro's words and bits, turned along narrow macros.
font = db.TextGenerator.default_generator()
for master, box in macros:
    canvas.shapes(layers["macro"]).insert(box)
    label = font.text(re.search(r"\d+x\d+", master).group(0), routed.dbu, 2.5)
    if label.bbox().width() > box.width() - round(2.0 / routed.dbu):
        label = label.transformed(db.Trans(db.Trans.R90))
    canvas.shapes(layers["macro label"]).insert(label.moved(box.center() - label.bbox().center()))

# Bin the standard-cell area against the row area
# Density is taken against the rows in each bin rather than the bin's area, so that bins along macro edges
# and the core boundary read true. Bins less than a quarter covered by rows are left blank.
bin_size = round(3.24 / routed.dbu)
columns = -(-die.width() // bin_size)
lines = -(-die.height() // bin_size)
x_edges = die.left + bin_size * np.arange(columns + 1)
y_edges = die.bottom + bin_size * np.arange(lines + 1)
cells = np.array(standard)
cell_area, _, _ = np.histogram2d(cells[:, 1], cells[:, 0], bins=(y_edges, x_edges), weights=cells[:, 2])
row_x = np.array([(x, x + length) for site, x, y, length in rows], dtype=float)
row_y = np.array([(y, y + sizes[site].height()) for site, x, y, length in rows], dtype=float)
overlap_x = np.clip(np.minimum(row_x[:, 1:2], x_edges[1:]) - np.maximum(row_x[:, 0:1], x_edges[:-1]), 0, None)
overlap_y = np.clip(np.minimum(row_y[:, 1:2], y_edges[1:]) - np.maximum(row_y[:, 0:1], y_edges[:-1]), 0, None)
row_area = overlap_y.T @ overlap_x
density = np.where(row_area > 0, cell_area / np.maximum(row_area, 1), 0)
density_level = np.minimum((density * levels).astype(int), levels - 1)
for line, column in zip(*np.nonzero(row_area >= 0.25 * bin_size * bin_size)):
    box = db.Box(int(x_edges[column]), int(y_edges[line]), int(x_edges[column + 1]), int(y_edges[line + 1]))
    canvas.shapes(layers[f"density {density_level[line, column]}"]).insert(box & die)
print(f"flow: standard-cell density {cell_area.sum() / row_area.sum():.1%} over the rows, "
      f"{density.max():.0%} in the fullest {bin_size * routed.dbu:.2f} um bin")

# Copy the clock wires, widened to show
# The wires are redrawn at 1.0, 0.5 and 0.25 um by tier, because their own widths are below a pixel here.
drawn_width = {"trunk": round(1.0 / routed.dbu), "branch": round(0.5 / routed.dbu), "leaf": round(0.25 / routed.dbu)}
clock_layer = {}
wire_count = 0
for index in routed.layer_indexes():
    if not re.fullmatch(r"M\d", routed.get_info(index).name or ""):
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id not in clock_layer:
            net = str(shape.property("net") or "").replace("\\", "")
            clock_layer[shape.prop_id] = (f"{tree_of[net]} {tier_of[net]}", drawn_width[tier_of[net]]) \
                if net in tree_of else None
        target = clock_layer[shape.prop_id]
        if target is None or not shape.is_path():
            continue
        path = shape.path
        path.width = target[1]
        path.bgn_ext = path.end_ext = target[1] // 2
        canvas.shapes(layers[target[0]]).insert(path)
        wire_count += 1
print(f"flow: {wire_count} clock wire segments")

# Write the title and legend
text_size = 3.0
swatch = round(2.4 / routed.dbu)
title = font.text(f"{design} routed: clock nets over standard-cell density (power straps and signal wires "
                  "not drawn)", routed.dbu, text_size)
canvas.shapes(layers["text"]).insert(title.moved(die.left, die.top + swatch))
legend_y = die.bottom - 2 * swatch
x = die.left
entries = [("l2_clk trunk", "l2_clk trunk"), ("l2_clk branch", "branch"), ("l2_clk leaf", "leaf"),
           ("cfg_clk branch", "cfg_clk tree"), ("macro", "SRAM macro")]
for layer, label in entries:
    canvas.shapes(layers[layer]).insert(db.Box(x, legend_y, x + swatch, legend_y + swatch))
    words = font.text(label, routed.dbu, text_size).moved(x + 3 * swatch // 2, legend_y)
    canvas.shapes(layers["text"]).insert(words)
    x = words.bbox().right + 2 * swatch
for level in range(levels):
    canvas.shapes(layers[f"density {level}"]).insert(db.Box(x, legend_y, x + swatch, legend_y + swatch))
    x += swatch
words = font.text(f"cell area per row area, 0 to 100% in {bin_size * routed.dbu:.2f} um bins", routed.dbu,
                  text_size)
canvas.shapes(layers["text"]).insert(words.moved(x + swatch // 2, legend_y))

# Render
ramp = [0xf7fbff, 0xdeebf7, 0xc6dbef, 0x9ecae1, 0x6baed6, 0x4292c6, 0x2171b5, 0x084594]
colours = {"die": 0x000000, "macro": 0xd9d9d9, "macro label": 0x606060, "text": 0x000000,
           "cfg_clk leaf": 0x9e9ac8, "cfg_clk branch": 0x6a51a3, "cfg_clk trunk": 0x3f007d,
           "l2_clk leaf": 0xfcae91, "l2_clk branch": 0xf03b20, "l2_clk trunk": 0x8b0000}
colours.update({f"density {level}": colour for level, colour in enumerate(ramp)})
render(picture, layers, colours, ("die",), os.path.join(build, "routed.png"),
       frames={"macro": 0x000000}, widths={"die": 2, "macro": 3})
