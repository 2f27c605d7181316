# Layout picture from instance boxes: klayout -zz -r flow/picture.py -rd boxes=FILE -rd image=OUT.png
# Spare cells are drawn on top in black, grown by 1 um so that a single cell
# shows. With -rd marked=FILE (instance names, one a line) those cells are
# drawn in red and grown by 2 um, and with -rd wires=FILE (boxes in nm, one
# "wire x1 y1 x2 y2" a line) those shapes are drawn in red too.
import os
import pya

# unit of a cell, by its instance name; other logic is grey
units = [
    ("u_mult_array", "#d62728"),
    ("u_kernel_unit", "#ff7f0e"),
    ("u_zone_unit", "#bcbd22"),
    ("u_gain_builder", "#2ca02c"),
    ("u_fabric", "#17becf"),
    ("u_command", "#1f77b4"),
    ("u_line_buffers", "#9467bd"),
    ("u_window", "#8c564b"),
    ("u_pixel_input", "#e377c2"),
    ("u_output_fifo", "#7f7f7f"),
    ("u_chain", "#000000"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("czc")
die_layer = layout.layer(1, 0)
sram_layer = layout.layer(2, 0)
logic_layer = layout.layer(3, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
spare_layer = layout.layer(4, 0)
marked_layer = layout.layer(5, 0)
wire_layer = layout.layer(6, 0)
marked_names = set()
if "marked" in globals() and marked:
    with open(marked) as file:
        marked_names = set(line.strip() for line in file if line.strip())

with open(boxes) as file:
    for line in file:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(die_layer).insert(pya.Box(*map(int, fields[1:5])))
            continue
        name, master = fields[0], fields[1]
        box = pya.Box(*map(int, fields[2:6]))
        if master.startswith("fakeram"):
            layer = sram_layer
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            layer = logic_layer
            for index, (prefix, _) in enumerate(units):
                if name.startswith(prefix) or name.startswith("\\" + prefix):
                    layer = unit_layers[index]
                    break
        top.shapes(layer).insert(box)
        if name in marked_names:
            top.shapes(marked_layer).insert(box.enlarged(2000, 2000))
        elif name.startswith("spare_"):
            top.shapes(spare_layer).insert(box.enlarged(1000, 1000))

if "wires" in globals() and wires:
    with open(wires) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "wire":
                top.shapes(wire_layer).insert(pya.Box(*map(int, fields[1:5])).enlarged(150, 150))

layout_file = image + ".gds"
layout.write(layout_file)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, True)
view.max_hier()

# colors by layer number: 1 die, 2 SRAMs, 3 other logic, 4 spare cells,
# 5 marked cells, 6 marked wires, 10 and up the units
colors = {1: ("#000000", 1), 2: ("#4a4a8a", 0), 3: ("#c8c8c8", 0), 4: ("#000000", 0), 5: ("#e41a1c", 0),
          6: ("#e41a1c", 0)}
for number, (_, color) in enumerate(units):
    colors[10 + number] = (color, 0)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    color, dither = colors[node.source_layer]
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(image, 1600, 740)
os.remove(layout_file)
