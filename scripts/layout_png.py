# draws a placed or routed DEF as a PNG of its units, for example
#   klayout -zz -r scripts/layout_png.py -rd layout=build/mud/final.def -rd png=runs/layout.png
import collections
import glob
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macros = ("fakeram_256x64", "fakeregfile_64x64", "fakeram_256x128", "fakeram7_128x64")
lefs += [os.path.join(platform, "lef", name + ".lef") for name in macros]

# unit colours, by the first part of the instance name
units = [
    ("u_ingress", "#1f5fbf"),
    ("u_seq", "#7a3fb0"),
    ("g_lane[0]", "#1b7837"),
    ("g_lane[1]", "#7fbf3f"),
    ("g_lane[2]", "#1a9e9e"),
    ("g_lane[3]", "#7fb8e0"),
    ("u_reduce", "#e0b000"),
    ("u_terms", "#f07f1a"),
    ("u_solver", "#d62f2f"),
    ("u_demap", "#d6409f"),
    ("u_egress", "#8b5a2b"),
    ("u_reset_sync", "#404040"),
]
colours = dict(units)
clock_colour = "#9a9a9a"
macro_colour = "#c8c8d8"
trunk_colour = "#000000"
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
clock_cells = re.compile(r"^(clkbuf|clkload|delaybuf)")

sizes = {}
for name in lefs:
    master = None
    for line in open(name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# components and nets of the DEF
scale = 1000.0
die = None
cells = []
index = {}
nets = []
trunk = []
section = None
net = None
with open(layout) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            master = words[2]
            if physical.match(master):
                continue
            where = words.index("(")
            x, y = float(words[where + 1]) / scale, float(words[where + 2]) / scale
            index[name] = len(cells)
            cells.append([name, master, x, y])
        elif section == "NETS":
            if words[0] == "-":
                net = {"pins": [], "clock": False, "trunk": False}
                nets.append(net)
            if words[0] in ("-", "(") and net is not None:
                net["pins"] += [name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", line)]
                net["clock"] = net["clock"] or "USE CLOCK" in line
                net["trunk"] = net["trunk"] or "NONDEFAULTRULE clock_trunk" in line
            if net is not None and net["trunk"] and words[0] in ("+", "NEW"):
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    trunk.append([float(value) / scale for value in (x0, y0, x1, y1)])

if die is None or not cells:
    raise SystemExit("%s: no die area or no components" % layout)

# Synthesis flattened most of the logic, so only registers and a few named
# cells carry their unit. Every other cell takes the unit that most of its
# neighbours on small signal nets have, repeated until nothing changes.
def unit_of(name):
    for unit, _ in units:
        if name.startswith(unit + ".") or name.startswith(unit + "_"):
            return unit
    return None

label = [unit_of(name) for name, _, _, _ in cells]
neighbours = [[] for _ in cells]
for net in nets:
    members = [index[name] for name in net["pins"] if name in index]
    if net["clock"]:
        for member in members:
            label[member] = label[member] or "clock"
    if net["clock"] or len(members) > 32:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
for member, (name, _, _, _) in enumerate(cells):
    if clock_cells.match(name):
        label[member] = "clock"
changed = True
while changed:
    changed = False
    for member in range(len(cells)):
        if label[member]:
            continue
        votes = collections.Counter(label[other] for other in neighbours[member]
                                    if label[other] and label[other] != "clock")
        if votes:
            label[member] = votes.most_common(1)[0][0]
            changed = True

# one layer a unit, boxes in um
drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("layout")
layers = {}
def layer(key):
    if key not in layers:
        layers[key] = drawing.layer(len(layers) + 1, 0)
    return layers[key]

top.shapes(layer("die")).insert(pya.DBox(*die))
for member, (name, master, x, y) in enumerate(cells):
    width, height = sizes.get(master, (0.0, 0.0))
    box = pya.DBox(x, y, x + width, y + height)
    if master in macros:
        top.shapes(layer("macro")).insert(box)
    else:
        top.shapes(layer(label[member] or "other")).insert(box)
for x0, y0, x1, y1 in trunk:
    half = 0.6
    top.shapes(layer("trunk")).insert(pya.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half))

# legend beside the die
legend = [(unit, unit) for unit, _ in units if unit in layers]
legend += [("clock", "clock tree"), ("macro", "SRAM"), ("trunk", "clock trunk")]
left = die[2] + 8
for row, (key, text) in enumerate(legend):
    y = die[3] - 10 - row * 12
    top.shapes(layer(key)).insert(pya.DBox(left, y, left + 7, y + 7))
    top.shapes(layer("text")).insert(pya.DText(text, pya.DTrans(left + 11, y + 0.5)))
print("cells %d, labelled by name %d, by neighbours %d, none %d" % (
    len(cells), sum(1 for name, _, _, _ in cells if unit_of(name)),
    sum(1 for member, (name, _, _, _) in enumerate(cells) if label[member] and not unit_of(name)),
    sum(1 for value in label if not value)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "7")
view.set_config("text-font", "0")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
fills = dict(colours)
fills.update({"clock": clock_colour, "other": "#d0d0d0", "macro": macro_colour, "trunk": trunk_colour})
for key in ["die", "other", "clock"] + [unit for unit, _ in units] + ["macro", "trunk"]:
    if key not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % drawing.get_info(layers[key]).layer
    if key == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        colour = int(fills[key][1:], 16)
        properties.fill_color = colour
        properties.frame_color = 0x303040 if key == "macro" else colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
text = pya.LayerPropertiesNode()
text.source = "%d/0" % drawing.get_info(layers["text"]).layer
view.insert_layer(view.end_layers(), text)
view.zoom_box(pya.DBox(die[0] - 3, die[1] - 3, die[2] + 70, die[3] + 3))
view.save_image(png, 900, 490)
