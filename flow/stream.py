# klayout -zz -r flow/stream.py -rd design=DEF -rd gds=... -rd top=... -rd tech=... -rd lefs="..." -rd cells="..." -rd empty=REGEX
#
# The LEF paths are given whole: those in the kit's .lyt count from the
# DEF's folder, and a DEF streamed from elsewhere would lose its vias.
#
# KLayout's DEF reader joins a wire whose first or last segment is shorter
# than the wire is wide, and the join drops that segment's end (r11: 23 M2
# stubs of 3 nm with no extension, each the last 6 nm of a pad, missing from
# the GDS, with a 'Joining path' warning each). Every segment of such a wire
# is therefore also given to the reader as a rectangle (NEW layer ( x y )
# RECT ...) in a copy of the DEF, the shape that the database holds for it.
# On r11's final DEF this added 44,016 rectangles, of which only the 27
# stubs were new metal (a KLayout comparison of both DEFs' wires).

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

def lef_layers(lef_paths):
    """Default widths of routing layers, and the metal layers of each via, from the LEFs."""
    widths, vias = {}, {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            vias[name] = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M) if layer in widths]
    return widths, vias


def def_tables(text, vias):
    """Block vias' metal layers and the non-default rules' widths, from the DEF."""
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        vias[name] = list(layers.groups()) if layers else list(dict.fromkeys(re.findall(r"\+\s*RECT\s+(M\d+)", body)))
    rules = {}
    section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END\s+NONDEFAULTRULES", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    return units, rules


def run_boxes(points, half):
    """Boxes of a wire's segments on one layer, each end extended by half the
    width, or by its own extension at the wire's two ends, as the database
    holds them."""
    boxes = []
    last = len(points) - 1
    for i in range(last):
        (x0, y0, e0), (x1, y1, e1) = points[i], points[i + 1]
        if (x0, y0) == (x1, y1) or (x0 != x1 and y0 != y1):
            continue
        b = e0 if i == 0 and e0 is not None else half
        f = e1 if i + 1 == last and e1 is not None else half
        if y0 == y1:
            lo, hi = (x0 - b, x1 + f) if x1 > x0 else (x1 - f, x0 + b)
            boxes.append((x0, y0, lo - x0, -half, hi - x0, half))
        else:
            lo, hi = (y0 - b, y1 + f) if y1 > y0 else (y1 - f, y0 + b)
            boxes.append((x0, y0, -half, lo - y0, half, hi - y0))
    return boxes


def short_run(points, width):
    """A wire with a segment shorter than its width, or a repeated point,
    is one that KLayout's DEF reader may join and cut short."""
    for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
        if abs(x1 - x0) + abs(y1 - y0) < width:
            return True
    return False


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def patch_net(statement, widths, vias, rules, units):
    """Rectangles for the segments of a net's short wires, as NEW ... RECT
    entries to add at the end of its routing."""
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    rule = rules.get(rule.group(1), {}) if rule else {}
    routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", statement)
    if not routed:
        return []
    tokens = TOKEN.findall(statement[routed.end():])
    extra = []
    layer, width, point, run = None, 0, None, []

    def flush():
        if layer and len(run) > 1 and short_run(run, width):
            extra.extend((layer, box) for box in run_boxes(run, width // 2))
        run.clear()

    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in (";", "+"):
            if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                raise ValueError(f"stream: more than one routing clause in {statement[:80]!r}")
            if token == "+":
                raise ValueError(f"stream: a clause after the routing in {statement[:80]!r}")
            break
        if token == "NEW":
            flush()
            i += 1
            continue
        if re.fullmatch(r"M\d+|Pad", token) and (i == 0 or tokens[i - 1] == "NEW"):
            layer = token
            taper = i + 1 < len(tokens) and tokens[i + 1] in ("TAPER", "TAPERRULE")
            width = widths[layer] if taper or layer not in rule else rule[layer]
            if tokens[i + 1] == "TAPER":
                i += 1
            elif tokens[i + 1] == "TAPERRULE":
                raise ValueError("stream: TAPERRULE is not handled")
            point = None
            i += 1
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if run and (run[-1][0], run[-1][1]) == (x, y):
                run[-1] = (x, y, ext if ext is not None else run[-1][2])
            else:
                run.append((x, y, ext))
            point = (x, y)
            i = close + 1
            continue
        if token == "RECT":
            i = tokens.index(")", i) + 1
            continue
        if token == "VIRTUAL":
            flush()
            close = tokens.index(")", i)
            values = tokens[i + 2:close]
            point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
            run.append((point[0], point[1], None))
            i = close + 1
            continue
        if token == "MASK":
            i += 2
            continue
        if token in vias:
            flush()
            pair = vias[token]
            if layer not in pair or len(pair) != 2:
                raise ValueError(f"stream: via {token} does not leave {layer}")
            layer = pair[1] if pair[0] == layer else pair[0]
            width = widths[layer] if layer not in rule else rule[layer]
            run.append((point[0], point[1], None))
            i += 1
            if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1
            continue
        raise ValueError(f"stream: unread token {token!r} in {statement[:80]!r}")
    flush()
    return extra


def patch_def(text, lef_paths):
    """The DEF with NEW ... RECT entries added for every segment of the
    wires that KLayout's reader would join; returns it and the count."""
    widths_um, vias = lef_layers(lef_paths)
    units, rules = def_tables(text, vias)
    widths = {layer: round(width * units) for layer, width in widths_um.items()}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head, nets, tail = text[:start], text[start:end], text[end:]
    out, count = [], 0
    position = 0
    for match in re.finditer(r"^\s*-\s.*?;\s*$", nets, re.S | re.M):
        statement = match.group(0)
        extra = patch_net(statement, widths, vias, rules, units)
        if extra:
            body = statement.rstrip()
            assert body.endswith(";")
            added = "".join(f"\n      NEW {layer} ( {x} {y} ) RECT ( {a} {b} {c} {d} )" for layer, (x, y, a, b, c, d) in extra)
            out.append(nets[position:match.start()])
            out.append(body[:-1].rstrip() + added + " ;\n")
            position = match.end()
            count += len(extra)
    out.append(nets[position:])
    return head + "".join(out) + tail, count


patched = gds + ".def"
with open(design) as source:
    text, rectangles = patch_def(source.read(), options.lefdef_config.lef_files)
with open(patched, "w") as target:
    target.write(text)
print(f"stream: {rectangles} segments of short wires also given as rectangles")
layout = pya.Layout()
layout.read(patched, options)
os.remove(patched)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# the cells keep their place as instances and take their layout from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

stream.write(gds)
print(f"stream: wrote {gds} with {stream.cells()} cells")
