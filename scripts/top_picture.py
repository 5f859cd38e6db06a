# Top picture by unit

import re
import sys

import klayout.db as db
import klayout.lay as lay


# Take settings from -rd or the command line
def setting(name, position):
    if name in globals():
        return globals()[name]
    return sys.argv[position]


top_definition = setting("top_def", 1)
tile_definition = setting("tile_def", 2)
lef_files = setting("lefs", 3).split()
image_file = setting("image", 4)
image_width = int(globals().get("width", 800))

PARTITION = "cdep_tile"
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}

# Unit colours, first match wins
TOP_UNITS = [
    ("u_router", lambda unit: unit == "u_router", "#d62728"),
    ("u_drain", lambda unit: unit == "u_drain", "#ff7f0e"),
    ("u_ring", lambda unit: unit == "u_ring", "#e6b800"),
    ("top other", lambda unit: True, "#505050"),
]
TILE_UNITS = [
    ("u_queue", lambda unit: unit == "u_queue", "#1f77b4"),
    ("u_split", lambda unit: unit.startswith("u_split"), "#17becf"),
    ("u_flux", lambda unit: unit == "u_flux", "#2ca02c"),
    ("u_pipe_x", lambda unit: unit == "u_pipe_x", "#9467bd"),
    ("u_pipe_y", lambda unit: unit == "u_pipe_y", "#e377c2"),
    ("u_pipe_z", lambda unit: unit == "u_pipe_z", "#8c564b"),
    ("u_accum_*", lambda unit: unit.startswith("u_accum_"), "#a8ad1c"),
    ("tile other", lambda unit: True, "#a0a0a0"),
]
BANK_STYLE = ("#fbe7c0", "#8a5a00")
SEAM_STYLE = ("#cfe6ff", "#1f4e8c")
PARTITION_FRAME = "#202020"
DIE_FRAME = "#000000"


# Read macro sizes and classes from the LEFs
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "class": ""}
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    print(f"read {len(macros)} macros from {len(paths)} LEF files")
    return macros


# Read the die and the placed components, stopping before the wires
def read_components(path):
    scale = 1000.0
    die = None
    components = []
    statement = []
    inside = False
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            component = parse_component(statement, scale)
            if component:
                components.append(component)
            statement = []
    print(f"read {len(components)} placed components from {path}")
    return die, components


# Take name, master, location and orientation of a placed component
def parse_component(words, scale):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            location = db.DPoint(float(words[index + 2]) / scale, float(words[index + 3]) / scale)
            return words[1], words[2], location, words[index + 5]
    return None


# Place a macro as DEF does: orient it, then move its box's lower left onto the location
def placement(size, location, orientation):
    rotation = db.DTrans(ORIENTATIONS[orientation], db.DVector())
    oriented = rotation * db.DBox(0, 0, size[0], size[1])
    return db.DTrans(location - oriented.p1) * rotation


# Anchor a label at one corner
def label_text(text, corner, halign=db.Text.HAlignLeft, valign=db.Text.VAlignCenter):
    shape = db.DText(text, db.DTrans(corner))
    shape.halign = halign
    shape.valign = valign
    return shape


# Find the top-level unit, skipping escaped dividers
def unit_of(component_name):
    return re.split(r"(?<!\\)/", component_name)[0]


# Sort components into macro boxes and unit shapes
def draw_components(cell, layers, components, macros, units, macro_layer):
    counts = {}
    partitions = []
    for name, master, location, orientation in components:
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise SystemExit(f"no LEF size for {master} ({name})")
        if master == PARTITION:
            partitions.append((name, placement(macro["size"], location, orientation)))
            continue
        kind = macro["class"].split()
        if len(kind) > 1 and kind[1] in PHYSICAL_CLASSES:
            continue
        box = placement(macro["size"], location, orientation) * db.DBox(0, 0, *macro["size"])
        if kind and kind[0] == "BLOCK":
            label = macro_layer
        else:
            unit = unit_of(name)
            label = next(label for label, matches, _ in units if matches(unit))
        cell.shapes(layers[label]).insert(box)
        counts[label] = counts.get(label, 0) + 1
    for label, count in counts.items():
        print(f"  {label}: {count}")
    return partitions


# Give each unit and outline its own layer
layout = db.Layout()
layout.dbu = 0.001
styles = {}
for label, _, colour in TOP_UNITS + TILE_UNITS:
    styles[label] = {"fill": colour, "frame": colour, "pattern": 0, "width": 1}
styles["bank"] = {"fill": BANK_STYLE[0], "frame": BANK_STYLE[1], "pattern": 0, "width": 1}
styles["seam buffer"] = {"fill": SEAM_STYLE[0], "frame": SEAM_STYLE[1], "pattern": 0, "width": 1}
styles["partition"] = {"fill": PARTITION_FRAME, "frame": PARTITION_FRAME, "pattern": 1, "width": 3}
styles["die"] = {"fill": DIE_FRAME, "frame": DIE_FRAME, "pattern": 1, "width": 2}
# Paint the text layer white to hide the origin mark under each text; the letters take text-color.
styles["text"] = {"fill": "#ffffff", "frame": "#ffffff", "pattern": 1, "width": 1}
layers = {label: layout.layer(number + 1, 0, label) for number, label in enumerate(styles)}

# Read the abstracts
macros = read_lefs(lef_files)

# Draw one partition in its own frame
# Its content is placed with the abstract's size, as the top's DEF was, so a die that disagrees is only reported.
tile_die, tile_components = read_components(tile_definition)
tile_cell = layout.create_cell(PARTITION)
draw_components(tile_cell, layers, tile_components, macros, TILE_UNITS, "bank")
tile_cell.shapes(layers["partition"]).insert(db.DPolygon(tile_die))
abstract = db.DBox(0, 0, *macros[PARTITION]["size"])
if tile_die != abstract:
    print(f"warning: partition die {tile_die} differs from its abstract {abstract}")

# Draw the top and place the partition four times
top_die, top_components = read_components(top_definition)
top_cell = layout.create_cell("cdep_top")
partitions = draw_components(top_cell, layers, top_components, macros, TOP_UNITS, "seam buffer")
top_cell.shapes(layers["die"]).insert(db.DPolygon(top_die))
for name, transformation in partitions:
    print(f"placing {name} at {transformation}")
    top_cell.insert(db.DCellInstArray(tile_cell.cell_index(), transformation))
    footprint = transformation * abstract
    west = footprint.center().x < top_die.center().x
    south = footprint.center().y < top_die.center().y
    corner = db.DPoint(footprint.left + 2 if west else footprint.right - 2,
                       footprint.top - 2 if south else footprint.bottom + 2)
    top_cell.shapes(layers["text"]).insert(label_text(
        name, corner, db.Text.HAlignLeft if west else db.Text.HAlignRight,
        db.Text.VAlignTop if south else db.Text.VAlignBottom))

# Write the legend below the die, a row a level
legend = [
    ["top"] + [label for label, _, _ in TOP_UNITS] + ["seam buffer"],
    ["partition"] + [label for label, _, _ in TILE_UNITS[:4]],
    [""] + [label for label, _, _ in TILE_UNITS[4:]] + ["bank"],
]
indent = top_die.width() * 0.12
pitch_x = (top_die.width() - indent) / 5
pitch_y = top_die.height() * 0.05
swatch = pitch_y * 0.6
for row, entries in enumerate(legend):
    baseline = top_die.bottom - (row + 1.4) * pitch_y
    top_cell.shapes(layers["text"]).insert(label_text(entries[0], db.DPoint(top_die.left, baseline + swatch / 2)))
    for column, label in enumerate(entries[1:], 1):
        corner = db.DPoint(top_die.left + indent + (column - 1) * pitch_x, baseline)
        top_cell.shapes(layers[label]).insert(db.DBox(corner, corner + db.DVector(swatch * 1.6, swatch)))
        text = "other cells" if label.endswith(" other") else label
        top_cell.shapes(layers["text"]).insert(label_text(text, corner + db.DVector(swatch * 2.0, swatch / 2)))
caption = db.DPoint(top_die.left, top_die.bottom - (len(legend) + 1.2) * pitch_y)
top_cell.shapes(layers["text"]).insert(label_text("power grid, signal wires, taps and fillers not drawn", caption))

# Render with one style a layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("text-point-mode", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top_cell
view.clear_layers()
for label, style in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[label]).layer}/0@1"
    properties.name = label
    properties.fill_color = int(style["fill"][1:], 16)
    properties.frame_color = int(style["frame"][1:], 16)
    properties.dither_pattern = style["pattern"]
    properties.width = style["width"]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Frame the die with the legend and save
frame = top_cell.dbbox().enlarged(top_die.width() * 0.01, top_die.width() * 0.01)
image_height = int(round(image_width * frame.height() / frame.width()))
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, frame, False)
print(f"wrote {image_file} ({image_width} x {image_height} px)")
