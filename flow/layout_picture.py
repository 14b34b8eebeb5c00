# cal_tracker layout picture

import re

import pya

# Read the placement alone, without wires or pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "inst"
config.produce_cell_outlines = True
for kind in ("routing", "special_routing", "pins", "lef_pins", "obstructions", "blockages",
             "placement_blockages", "via_geometry", "fills"):
    setattr(config, "produce_" + kind, False)
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
die = top.dbbox()
print(f"picture: read {def_file}, die {die.width():.2f} x {die.height():.2f} um")

# Colour the cells by unit, from the instance name
units = {
    "u_corr_engine": ("correlator", 0x4e79a7),
    "u_ekf_engine": ("filter", 0xf28e2b),
    "u_ring_node": ("configuration ring", 0x59a14f),
    "u_cap_write": ("capture write", 0xe15759),
    "u_cap_read": ("capture read", 0x76b7b2),
    "u_corr_out": ("correction output", 0xb07aa1),
    "u_cap_ram": ("capture RAM wrapper", 0xedc948),
    "u_reset": ("reset synchronizers", 0xff9da7),
}
colours = {unit: colour for unit, (_, colour) in units.items()}
colours.update(top=0xbab0ac, eco=0xd62790, spare=0x17becf, clock=0x000000, macro=0xf0f0f0, die=0x000000, label=0x000000)
physical_only = re.compile(r"(FILLER|TAPCELL|DECAP)")
clock_buffer = re.compile(r"(clkbuf_|sram_clock_)")
eco_cell = re.compile(r"eco_")
spare_cell = re.compile(r"spare_")
macro_masters = macros.split()

picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
numbers = {group: number for number, group in enumerate(colours)}
layers = {group: picture.layer(number, 0) for group, number in numbers.items()}
counts = dict.fromkeys(colours, 0)
placed_macros = []
for inst in top.each_inst():
    name = inst.property("inst")
    if name is None or physical_only.match(inst.cell.name):
        continue
    if inst.cell.name in macro_masters:
        placed_macros.append((name, inst.bbox()))
        continue
    unit = name.split(".")[0]
    if clock_buffer.match(name):
        group = "clock"
    elif eco_cell.match(name):
        group = "eco"
    elif spare_cell.match(name):
        group = "spare"
    else:
        group = unit if unit in units else "top"
    canvas.shapes(layers[group]).insert(inst.bbox())
    counts[group] += 1
print(f"picture: {sum(counts.values())} cells, {len(placed_macros)} macros")
if not sum(counts.values()) or not placed_macros:
    raise RuntimeError(f"picture: {def_file} holds no placed cells or no macros of {macros}")

# Outline and label the macros
def write_text(text, x, y, height, vertical=False):
    rotation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    label = pya.DText(text, pya.DTrans(rotation, pya.DVector(x, y)))
    label.size = height
    label.halign = pya.HAlign.HAlignCenter if vertical else pya.HAlign.HAlignLeft
    label.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["label"]).insert(label)

for name, box in placed_macros:
    canvas.shapes(layers["macro"]).insert(box)
    outline = box.to_dtype(picture.dbu)
    capture = re.match(r"u_cap_ram\.g_slot\[(\d)\]\.g_half\[(\d)\]\.(u_\w+)", name)
    if capture:
        slot, half, port = capture.groups()
        write_text(f"{port} slot {slot} half {half}", outline.center().x, outline.center().y, 1.9, True)
    else:
        hierarchy, _, leaf = name.rpartition(".")
        write_text(hierarchy, outline.left + 2.0, outline.top - 4.0, 2.4)
        write_text(leaf, outline.left + 2.0, outline.top - 8.0, 2.4)

# Draw the die and the legend below it
canvas.shapes(layers["die"]).insert(pya.DBox(die).to_itype(picture.dbu))
entries = [(unit, f"{unit}, {purpose} ({counts[unit]:,})") for unit, (purpose, _) in units.items()]
entries.append(("top", f"top level and repair buffers ({counts['top']:,})"))
entries.append(("clock", f"clock tree buffers ({counts['clock']:,})"))
if counts["eco"]:
    entries.append(("eco", f"functional ECO's copied logic ({counts['eco']:,})"))
if counts["spare"]:
    entries.append(("spare", f"spare cells ({counts['spare']:,})"))
entries.append(("macro", f"SRAM macros ({len(placed_macros)})"))
columns = 3
column_width = die.width() / columns
for position, (group, text) in enumerate(entries):
    x = die.left + (position % columns) * column_width
    y = die.bottom - 7.0 - (position // columns) * 5.5
    canvas.shapes(layers[group]).insert(pya.DBox(x, y, x + 3.0, y + 3.0).to_itype(picture.dbu))
    write_text(text, x + 4.5, y + 1.5, 1.9)
rows = (len(entries) + columns - 1) // columns
write_text(f"{top.name}, die {die.width():.2f} x {die.height():.2f} um", die.left, die.bottom - 5.5 - rows * 5.5, 1.9)

# Render, the last layer on top
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
for group in [*units, "top", "eco", "spare", "macro", "clock", "die", "label"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[group]}/0@1"
    properties.fill_color = colours[group]
    properties.frame_color = 0x000000 if group == "macro" else colours[group]
    properties.dither_pattern = 1 if group == "die" else 0
    properties.width = 2 if group in ("macro", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = canvas.dbbox().enlarged(3.0, 3.0)
width = int(picture_width)
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"picture: wrote {out}, {width} x {height} px")
