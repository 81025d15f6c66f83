import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# the units view colours the cells, the routing view the wires by layer
routing_view = os.environ.get("FLOW_PICTURE_VIEW", "units") == "routing"

units = [
    ("u_command", "command unit", "#3b6fb6"),
    ("u_reorder", "reorder buffer", "#e8892b"),
    ("u_realigner", "realigner", "#3a9a4a"),
    ("u_packer", "packer", "#d2424b"),
    ("u_control", "control and APB", "#9b63b8"),
]
neutrals = [
    ("buffers", "hold and repair buffers", "#bdbdbd"),
    ("taps", "taps", "#e2e2e2"),
    ("clock", "clock tree", "#111111"),
    ("spares", "spare cells", "#00a5b5"),
]
wire_layers = [
    ("M1", "#d9d9d9"),
    ("M2", "#b7d3ea"),
    ("M3", "#b9deb0"),
    ("M4", "#8fbfe0"),
    ("M5", "#f6bf8c"),
    ("M6", "#c9b8de"),
    ("M7", "#e79a9a"),
]
repair_names = re.compile(r"^(hold|rebuffer|load_slew|input|output|wire|split|max_length)\d")

# macro groups by master and unit, as the floorplan finds them
macro_groups = [
    ("fakeram7_128x64", "u_command", "command"),
    ("fakeram_256x128", "u_reorder", "reorder buffer data"),
    ("fakeram7_64x256", "u_reorder", "reorder PI"),
    ("fakeram_256x128", "u_packer", "packer data"),
    ("fakeram7_64x256", "u_packer", "packer PI"),
]

# masters: class and size
masters = {}
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    name = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


# the DEF, one statement at a time
def statements(path):
    section = None
    buffer = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and not buffer:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], words
                continue
            buffer.extend(words)
            if words[-1] == ";":
                yield section, buffer
                buffer = []


def orient_size(orient, width, height):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


scale = 1000.0
die = None
instances = {}
pins = []
net_members = {}
clock_nets = set()
routes = {}
for section, words in statements(os.environ["FLOW_DEF"]):
    if section == "UNITS":
        scale = float(words[3])
    elif section == "DIEAREA":
        numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
        die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
    elif section == "COMPONENTS":
        name = words[1].replace("\\", "")
        master = words[2]
        if "(" not in words:
            continue
        at = words.index("(")
        x = float(words[at + 1]) / scale
        y = float(words[at + 2]) / scale
        width, height = orient_size(words[at + 4], *masters[master]["size"])
        instances[name] = {"master": master, "box": db.DBox(x, y, x + width, y + height)}
    elif section == "PINS":
        if "SPECIAL" in words:
            continue
        name = words[1]
        net = words[words.index("NET") + 1]
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            pins.append((name, net, float(words[at + 2]) / scale, float(words[at + 3]) / scale))
    elif section == "NETS":
        name = words[1]
        members = []
        position = 2
        while position < len(words) and words[position] == "(":
            if words[position + 1] != "PIN":
                members.append(words[position + 1].replace("\\", ""))
            position += 4
        net_members[name] = members
        clock = "USE" in words and words[words.index("USE") + 1] == "CLOCK"
        if clock:
            clock_nets.add(name)
        if not clock and not routing_view:
            continue
        segments = routes[name] = []
        points = []
        for word_index in range(position, len(words)):
            word = words[word_index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[word_index + 1]
                points = []
            elif word == "(" and words[word_index - 1] != "RECT":
                x = words[word_index + 1]
                y = words[word_index + 2]
                last = points[-1] if points else (0.0, 0.0)
                point = (last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale)
                if points:
                    segments.append((layer, points[-1], point))
                points.append(point)

# nets of every instance
instance_nets = collections.defaultdict(list)
for name, members in net_members.items():
    for member in members:
        instance_nets[member].append(name)

# classes by name and master; logic without a unit name is sorted in later
unit_names = [unit for unit, _, _ in units]
kind = {}
for name, instance in instances.items():
    master_class = masters[instance["master"]]["class"]
    prefix = re.split(r"[./\[]", name)[0]
    if master_class.startswith("CORE SPACER"):
        kind[name] = "fill"
    elif master_class.startswith("CORE WELLTAP"):
        kind[name] = "taps"
    elif master_class.startswith("BLOCK"):
        kind[name] = "macro"
    elif name.startswith("spare_"):
        kind[name] = "spares"
    elif instance_nets[name] and all(net in clock_nets for net in instance_nets[name]):
        kind[name] = "clock"
    elif repair_names.match(name):
        kind[name] = "buffers"
    elif prefix in unit_names:
        kind[name] = prefix
    else:
        kind[name] = None

# Synthesis flattened the design and names only registers by unit, so each unnamed cell takes the unit that
# most of its labelled neighbors have, wave by wave outwards. Wide nets (reset, scan enable) join every unit and
# are left out.
wide_net = 24
label = {name: unit for name, unit in kind.items() if unit in unit_names}
frontier = list(label)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for net in instance_nets[name]:
            if net in clock_nets or len(net_members[net]) > wide_net:
                continue
            for neighbor in net_members[net]:
                if neighbor not in label and kind.get(neighbor, "fill") in (None, "buffers"):
                    votes[neighbor][label[name]] += 1
    frontier = []
    for name, counter in votes.items():
        label[name] = counter.most_common(1)[0][0]
        frontier.append(name)
unlabelled = [name for name, unit in kind.items() if unit is None and name not in label]
for name in unlabelled:
    kind[name] = "buffers"
missing = [unit for unit in unit_names if unit not in kind.values()]
if missing:
    sys.exit("picture_placed: no cells named for %s" % " ".join(missing))
by_connection = 0
for name, unit in label.items():
    if kind[name] is None:
        kind[name] = unit
        by_connection += 1

# drawing layers, first drawn first
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview_index = view.create_layout(True)
layout = view.cellview(cellview_index).layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def add_layer(key, fill, frame, width=0, hollow=False):
    index = layout.layer(len(layers) + 1, 0)
    layers[key] = index
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (len(layers))
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


def mix(color, other, share):
    channels = [int(color[position:position + 2], 16) for position in (1, 3, 5)]
    others = [int(other[position:position + 2], 16) for position in (1, 3, 5)]
    return "#" + "".join("%02x" % round(a + (b - a) * share) for a, b in zip(channels, others))


add_layer("die", "#fafafa", "#555555", 1)
for key, _, color in neutrals[:2][::-1]:
    add_layer(key, color, color)
for unit, _, color in units:
    add_layer("macro " + unit, mix(color, "#ffffff", 0.78), mix(color, "#000000", 0.1), 1)
for unit, _, color in units:
    add_layer(unit, color, color)
add_layer("spares", neutrals[3][2], neutrals[3][2])
for key, color in wire_layers:
    add_layer(key, color, color)
add_layer("macro frames", "#ffffff", "#6b6b6b", 1, hollow=True)
add_layer("clock wires", "#111111", "#111111")
add_layer("clock", "#111111", "#111111")
add_layer("pins", "#555555", "#555555")
add_layer("clock pins", "#111111", "#111111")
add_layer("text", "#222222", "#222222")
for unit, _, color in units:
    add_layer("plate " + unit, mix(color, "#ffffff", 0.78), mix(color, "#ffffff", 0.78))
for unit, _, color in units:
    add_layer("text " + unit, mix(color, "#000000", 0.45), mix(color, "#000000", 0.45))
view.add_missing_layers()


def shape(key, item):
    top.shapes(layers[key]).insert(item)


# text as polygons, centered on a point or starting at it
text_generator = db.TextGenerator.default_generator()
text_height = 4.0


def text(key, string, center, vertical=False, left=False):
    region = text_generator.text(string, layout.dbu, text_height / 0.7)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    origin = db.Point(box.left, box.center().y) if left else box.center()
    region.move(db.Point(round(center.x / layout.dbu), round(center.y / layout.dbu)) - origin)
    top.shapes(layers[key]).insert(region)
    return db.DBox(region.bbox()) * layout.dbu


def text_size(string):
    return db.DBox(text_generator.text(string, layout.dbu, text_height / 0.7).bbox()) * layout.dbu


shape("die", die)

# standard cells by unit and class
counts = collections.Counter()
for name, instance in instances.items():
    group = kind[name]
    counts[group] += 1
    if group in ("fill", "macro") or (routing_view and group != "clock"):
        continue
    box = instance["box"]
    if group == "clock":
        box = db.DBox(box.center(), box.center()).enlarged(0.5, 0.5)
    shape(group, box)

# wires by layer, and the clock nets between buffers on top; the leaf nets to the registers would cover the logic
layer_names = [key for key, _ in wire_layers]
for net, segments in routes.items():
    trunk = net in clock_nets and all(kind.get(member) == "clock" for member in net_members[net])
    if not trunk and not routing_view:
        continue
    for layer, start, end in segments:
        if trunk or layer in layer_names:
            shape("clock wires" if trunk else layer, db.DBox(db.DPoint(*start), db.DPoint(*end)).enlarged(0.12, 0.12))

# macros, tinted and labelled by unit, each label on a plate above the clock wires
for master, unit, title in macro_groups:
    boxes = [instance["box"] for name, instance in instances.items()
             if instance["master"] == master and name.startswith(unit + ".")]
    if not boxes:
        sys.exit("picture_placed: no %s macros of %s" % (master, unit))
    group_box = db.DBox()
    for box in boxes:
        shape("macro " + unit, box)
        shape("macro frames", box)
        group_box += box
    vertical = text_size(title).width() > group_box.width() - 2.0
    label_box = text("text " + unit, title, group_box.center(), vertical=vertical)
    shape("plate " + unit, label_box.enlarged(1.0, 1.0))

# pins as ticks outside the die
tick = 2.5
interfaces = collections.defaultdict(list)
for name, net, x, y in pins:
    if x <= die.left + 0.5:
        item, side = db.DBox(die.left - tick, y - 0.15, die.left, y + 0.15), "west"
    elif x >= die.right - 0.5:
        item, side = db.DBox(die.right, y - 0.15, die.right + tick, y + 0.15), "east"
    elif y <= die.bottom + 0.5:
        item, side = db.DBox(x - 0.35, die.bottom - tick, x + 0.35, die.bottom), "south"
    else:
        item, side = db.DBox(x - 0.35, die.top, x + 0.35, die.top + tick), "north"
    clock = net in clock_nets
    shape("clock pins" if clock else "pins", item)
    interfaces[(side, "clocks" if clock else name.split("_")[0])].append(db.DPoint(x, y))

# pin labels by interface, of four pins or more, and the clocks; the short ends list theirs in one label
edges = collections.defaultdict(list)
for (side, interface), points in interfaces.items():
    if len(points) < 4 and interface != "clocks":
        continue
    span = db.DBox()
    for point in points:
        span += point
    if side in ("north", "south"):
        offset = tick + 1.0 + text_height / 2
        y = die.top + offset if side == "north" else die.bottom - offset
        text("text", interface, db.DPoint(span.center().x, y))
    elif interface != "clocks":
        edges[side].append((interface, span))
for side, items in edges.items():
    span = db.DBox()
    for _, part in items:
        span += part
    string = " and ".join(sorted(interface for interface, _ in items))
    half = text_size(string).width() / 2
    y = min(max(span.center().y, die.bottom + half), die.top - half)
    offset = tick + 1.0 + text_height / 2
    text("text", string, db.DPoint(die.left - offset if side == "west" else die.right + offset, y), vertical=True)

# legend below the die
legend_y = die.bottom - tick - 2.0 - text_height - 6.0
x = die.left
entries = [(unit, title) for unit, title, _ in units] + [(key, title) for key, title, _ in neutrals]
if routing_view:
    entries = [(key, key) for key in layer_names] + [("clock", "clock tree")]
for key, title in entries:
    if key not in layer_names and counts[key] == 0:
        continue
    shape(key, db.DBox(x, legend_y - 1.8, x + 3.6, legend_y + 1.8))
    x = text("text", title, db.DPoint(x + 5.0, legend_y), left=True).right + 8.0

# whole die with its pins and the legend
pixels = int(os.environ.get("FLOW_PNG_WIDTH", "1200"))
margin = tick + 2.0 + text_height
target = db.DBox(die.left - margin, legend_y - 4.0, die.right + margin, die.top + margin)
height = round(pixels * target.height() / target.width())
view.select_cell(top.cell_index(), cellview_index)
view.max_hier()
view.save_image_with_options(os.environ["FLOW_PNG"], pixels, height, 0, 2, 0, target, False)
summary = ", ".join("%s %d" % (key, counts[key]) for key in unit_names + ["buffers", "spares", "taps", "clock", "macro"])
print("picture_placed: %s, %d x %d pixels" % (os.environ["FLOW_PNG"], pixels, height))
print("picture_placed: cells %s" % summary)
print("picture_placed: %d cells by connection, %d with no unit, %d clock nets" % (by_connection, len(unlabelled),
                                                                                 len(clock_nets)))
