import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, png = sys.argv[1], sys.argv[2]
title = sys.argv[3] if len(sys.argv) > 3 else ""

# classes in legend order: name, colour, instance prefixes
classes = [
    ("ingest", 0x1f77b4, ["u_ingest"]),
    ("row reader", 0xff7f0e, ["u_reader"]),
    ("lanes", 0x2ca02c, ["u_lanes"]),
    ("packer", 0xd62728, ["u_packer"]),
    ("length tracker", 0x9467bd, ["u_length"]),
    ("record buffer", 0xbcbd22, ["u_record_buffer"]),
    ("aligner", 0x17becf, ["u_aligner"]),
    ("output slice", 0xe377c2, ["u_out_slice"]),
    ("ring and registers", 0x8c564b, ["u_ring", "u_regs", "u_main_reset", "u_ring_reset"]),
    ("clock tree", 0x000000, []),
    ("buffers and ties", 0x7f7f7f, []),
]
unit_of_prefix = {prefix: name for name, _, prefixes in classes for prefix in prefixes}
clock_name = re.compile(r"clkbuf|clkload|delaybuf|.*clk_buffer")
generated = re.compile(r"_\d+_$")


def unit_of(name):
    return unit_of_prefix.get(re.split(r"[.\\]", name)[0])


# read cells, straps and nets
cells = {}
macros = []
straps = []
drivers = {}
sinks = collections.defaultdict(list)
for line in open(cells_file):
    fields = line.split()
    if fields[0] == "die":
        dbu = int(fields[1])
        die = db.Box(*map(int, fields[2:6]))
    elif fields[0] == "strap":
        straps.append(db.Box(*map(int, fields[2:6])))
    elif fields[0] == "BLOCK":
        macros.append((fields[1], fields[2], db.Box(*map(int, fields[3:7]))))
    else:
        name = fields[1]
        pins = fields[7:]
        cells[name] = {"box": db.Box(*map(int, fields[3:7])), "pins": pins}
        for pin in pins:
            if pin[0] == ">":
                drivers[pin[1:]] = name
            else:
                sinks[pin[1:]].append(name)

# named cells: unit prefix, clock tree, ties; then generated logic by the name of a net it drives
label = {}
for name, cell in cells.items():
    if clock_name.match(name):
        label[name] = "clock tree"
    elif unit_of(name):
        label[name] = unit_of(name)
    elif name.startswith("g_bank"):
        label[name] = "buffers and ties"
    elif generated.match(name):
        units = {unit_of(pin[1:]) for pin in cell["pins"] if pin[0] == ">"} - {None}
        if len(units) == 1:
            label[name] = units.pop()

# repair buffers and the like (hold*, place*, input* ...) are looked through to the logic they connect
repair = {name for name in cells if name not in label and not generated.match(name)}


def loads(name):
    found = []
    for pin in cells[name]["pins"]:
        if pin[0] == ">":
            for sink in sinks.get(pin[1:], ()):
                found += loads(sink) if sink in repair else [sink]
    return found


def sources(name):
    found = []
    for pin in cells[name]["pins"]:
        source = drivers.get(pin[1:]) if pin[0] == "<" else None
        while source in repair:
            source = next((drivers.get(p[1:]) for p in cells[source]["pins"] if p[0] == "<"), None)
        if source:
            found.append(source)
    return found


def vote(neighbours):
    votes = collections.Counter(label.get(cell) for cell in neighbours)
    votes = [(count, unit) for unit, count in votes.items() if unit in unit_of_prefix.values()]
    return max(votes)[1] if votes else None


# remaining generated logic takes the unit most of its neighbours have, round by round
neighbours = {name: loads(name) + sources(name) for name in cells if name not in label and name not in repair}
while True:
    found = {name: vote(cells_near) for name, cells_near in neighbours.items() if name not in label}
    found = {name: unit for name, unit in found.items() if unit}
    if not found:
        break
    label.update(found)

# a repair buffer goes with the unit of the logic it drives; one that drives only macros or ports stays grey
for name in repair:
    label[name] = vote(loads(name)) or "buffers and ties"
for name in cells:
    label.setdefault(name, "buffers and ties")

# shares
counts = collections.Counter(label.values())
total = sum(counts.values())
for name, _, _ in classes:
    print(f"{name:20} {counts[name]:7} {100 * counts[name] / total:5.1f}%")
print(f"{'cells':20} {total:7}")

# layout: one layer per class, then straps, macros, die and text
layout = db.Layout()
layout.dbu = 1 / dbu
top = layout.create_cell("wfe")
layer_of = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(classes)}
for name, cell in cells.items():
    top.shapes(layer_of[label[name]]).insert(cell["box"])

strap_layer = layout.layer(100, 0)
for box in straps:
    top.shapes(strap_layer).insert(box)

macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
die_layer = layout.layer(103, 0)
font = db.TextGenerator.default_generator()
um = dbu


def write(text, x, y, height, rotate=False):
    region = font.text(text, 1 / dbu, height)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(x, y)
    top.shapes(text_layer).insert(region)


for name, master, box in macros:
    top.shapes(macro_layer).insert(box)
    index = re.search(r"(\d+)", name).group(1)
    label_text = f"bank {index}" if master.startswith("fakeregfile") else f"record buffer {index}"
    write(label_text, box.center().x + 2 * um, box.bottom + 3 * um, 4, rotate=True)
top.shapes(die_layer).insert(die)

# legend east of the die, with the share of cells
x = die.right + 8 * um
y = die.top - 8 * um
for name, colour, _ in classes:
    top.shapes(layer_of[name]).insert(db.Box(x, y, x + 6 * um, y + 4 * um))
    write(f"{name} {100 * counts[name] / total:.1f}%", x + 9 * um, y, 4)
    y -= 8 * um
top.shapes(strap_layer).insert(db.Box(x, y + 1 * um, x + 6 * um, y + 3 * um))
write("M6, M7 supply", x + 9 * um, y, 4)
y -= 8 * um
top.shapes(macro_layer).insert(db.Box(x, y, x + 6 * um, y + 4 * um))
write("macro", x + 9 * um, y, 4)
if title:
    write(title, die.left, die.top + 4 * um, 5)

# render: straps under the cells, macros blank
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()


def show(layer, fill, frame=None, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 0 if fill is not None else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# the last layer in the list is drawn on top
show(strap_layer, 0xdddddd)
for name, colour, _ in classes:
    show(layer_of[name], colour)
show(macro_layer, 0xffffff, frame=0x000000, width=2)
show(die_layer, None, frame=0x000000, width=2)
show(text_layer, 0x000000)
view.max_hier()
view.zoom_box(db.DBox(die.left / dbu - 3, die.bottom / dbu - 3, die.right / dbu + 84, die.top / dbu + 12))
view.save_image(png, 1000, 506)
