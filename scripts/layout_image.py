# Layout picture with the standard cells coloured by unit (layout_image.py DEF PNG [BASE_DEF])
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

def_path, png_path = sys.argv[1], sys.argv[2]
base_path = sys.argv[3] if len(sys.argv) > 3 else None
width_px = 800

# Cell sizes from the kit
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for lef_name in sorted(os.listdir(lef_dir)):
    if not lef_name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, lef_name)) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed components
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
components = []
regions = []
section = None
with open(def_path) as design:
    for line in design:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            def_units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[:1] == ["REGIONS"]:
            section = "regions"
        elif words[:2] == ["END", "REGIONS"]:
            section = None
        elif section == "regions" and words[:1] == ["-"]:
            regions.append(db.Box(*(int(words[k]) for k in (3, 4, 7, 8))))
        elif words[:1] == ["COMPONENTS"]:
            break
    statement = ""
    for line in design:
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if not statement.rstrip().endswith(";"):
            continue
        match = component_pattern.search(statement)
        statement = ""
        if match:
            name, cell, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), cell, int(x), int(y), orient))
if not components:
    sys.exit(f"{def_path}: no placed components")

# Cells that the revision added, by name against the base's layout, so that the picture counts them as sign-off does
base_names = set()
if base_path:
    with open(base_path) as base:
        for line in base:
            if line.startswith("COMPONENTS"):
                break
        for line in base:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                base_names.add(words[1].replace("\\", ""))
    if not base_names:
        sys.exit(f"{base_path}: no components")

# Units and their colours
# The flat netlist keeps a module name only in register and macro names.
units = [
    ("lanes", "#2f6fd0", r"u_lanes\.g_lane\["),
    ("filter banks", "#2e9e44", r"u_lanes\.g_bank\["),
    ("shared lane logic", "#7fd3d8", r"u_lanes\."),
    ("window address", "#c020c0", r"u_window_addr\."),
    ("cost unit", "#f39c12", r"u_cost\."),
    ("selector", "#a0522d", r"u_select\."),
    ("source loader", "#e8d020", r"u_src_buffer\."),
    ("reference buffer", "#9575cd", r"u_ref_buffer\."),
    ("register file, APB", "#f48fb1", r"u_regs\.|u_apb"),
    ("job control", "#505050", r"u_job_ctrl\.|u_core_reset"),
    ("other", "#bdbdbd", r""),
]
unit_patterns = [re.compile(pattern) for _, _, pattern in units]


def unit_of(name):
    return next(index for index, pattern in enumerate(unit_patterns) if pattern.match(name))


def box_of(cell, x, y, orient):
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * def_units), y + round(height * def_units))


# Fill, decap and tap cells are not drawn, so the rows stay white where no logic stands.
macros = []
named = []
unnamed = []
revision = []
for name, cell, x, y, orient in components:
    if cell.startswith("fakeram"):
        macros.append((name, box_of(cell, x, y, orient)))
    elif re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        continue
    elif base_names and name not in base_names:
        revision.append(box_of(cell, x, y, orient))
    elif name.startswith("u_"):
        named.append((name, box_of(cell, x, y, orient)))
    else:
        unnamed.append((name, box_of(cell, x, y, orient)))

# Combinational, buffer and clock cells keep no module name, so each takes the unit of its nearest register.
seed_units = numpy.array([unit_of(name) for name, _ in named])
seed_points = numpy.array([(box.center().x, box.center().y) for _, box in named], dtype=numpy.float32)
cell_points = numpy.array([(box.center().x, box.center().y) for _, box in unnamed], dtype=numpy.float32)
cell_units = numpy.empty(len(unnamed), dtype=int)
for start in range(0, len(unnamed), 256):
    chunk = cell_points[start:start + 256]
    distance = (chunk[:, None, 0] - seed_points[None, :, 0]) ** 2 + (chunk[:, None, 1] - seed_points[None, :, 1]) ** 2
    cell_units[start:start + 256] = seed_units[distance.argmin(axis=1)]

# Layout with a layer for each unit
layout = db.Layout()
layout.dbu = 1.0 / def_units
top = layout.create_cell("picture")
unit_layers = [layout.layer(index + 10, 0) for index in range(len(units))]
revision_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
outline_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)
region_layer = layout.layer(6, 0)

for (name, box), unit in list(zip(named, seed_units)) + list(zip(unnamed, cell_units)):
    top.shapes(unit_layers[unit]).insert(box)
for box in revision:
    top.shapes(revision_layer).insert(box)
revision_count = len(revision)
for region in regions:
    top.shapes(region_layer).insert(region)
top.shapes(outline_layer).insert(die)


def label(layer, text, x, y, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
    shape = db.Text(text, db.Trans(db.Vector(round(x), round(y))))
    shape.halign = halign
    shape.valign = valign
    top.shapes(layer).insert(shape)


# Macros and their names
# A bank is two stacked halves, so its name stands once, on the upper half.
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    bank = re.match(r"u_ref_buffer\.g_bank\[(\d+)\]\.g_half\[1\]", name)
    if bank:
        label(text_layer, f"bank {bank.group(1)}", box.center().x, box.center().y)
    elif ".u_ctu." in name:
        label(text_layer, "CTU", box.center().x, box.center().y)
    elif ".u_sums." in name:
        label(text_layer, "sums", box.center().x, box.center().y)
    elif ".u_lambda." in name:
        label(text_layer, "lambda", box.left - 1 * def_units, box.center().y, db.HAlign.HAlignRight)

# Legend below the die
um = def_units
unit_counts = numpy.bincount(numpy.concatenate([seed_units, cell_units]), minlength=len(units))
legend = [(unit[0], layer) for unit, layer, count in zip(units, unit_layers, unit_counts) if count]
legend.append(("SRAM macro", macro_layer))
legend.append(("placement region", region_layer))
if revision_count:
    legend.append((f"row-clamping revision, {revision_count} cells added", revision_layer))
columns = 4
column_width = die.width() / columns
row_height = 6 * um
swatch_size = 2.6 * um
for index, (text, layer) in enumerate(legend):
    x = die.left + (index % columns) * column_width
    y = die.bottom - (index // columns + 1) * row_height
    swatch = db.Box(round(x), round(y - swatch_size / 2), round(x + swatch_size), round(y + swatch_size / 2))
    top.shapes(layer).insert(swatch)
    label(text_layer, text, x + swatch_size + 1.2 * um, y, db.HAlign.HAlignLeft)
legend_rows = (len(legend) + columns - 1) // columns

# Drawing
view = lay.LayoutView()
settings = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "true",
    "text-font": "0",
    "default-font-size": "0",
    "drawing-workers": "2",
}
for key, value in settings.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(layer, fill, frame=None, width=0):
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16) if fill else 0
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(outline_layer, None, "#404040", 1)
# Units with fewer cells are drawn last, so that the small ones stay visible.
for index in numpy.argsort(-unit_counts, kind="stable"):
    show(unit_layers[index], units[index][1])
show(revision_layer, "#ff0000", "#ff0000", 1)
show(macro_layer, "#e4e4e4", "#303030", 1)
show(region_layer, None, "#303030", 1)
show(text_layer, None, "#000000")

margin = 2 * um
area = db.Box(die.left - margin, die.bottom - (legend_rows + 0.5) * row_height - margin, die.right + margin, die.top + margin)
height_px = round(width_px * area.height() / area.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 1, 0, area.to_dtype(layout.dbu), False)
print(f"{png_path}: {width_px} x {height_px} px, {len(named)} named cells, {len(unnamed)} other cells, "
      f"{len(macros)} macros, {revision_count} revision cells")
