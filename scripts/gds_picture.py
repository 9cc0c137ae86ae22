import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, pins_png_path, *lef_paths = sys.argv[1:]
top_name = "toyon_tld"
supplies = {"VDD", "VSS"}
failures = []


def fail(name, text):
    failures.append(name)
    print(f"FAIL {name}: {text}")


# STREAM
if not os.path.isfile(gds_path) or os.path.getsize(gds_path) == 0:
    print(f"FAIL gds: {gds_path} is missing or empty")
    sys.exit(1)
source = db.Layout()
source.read(gds_path)
top = source.cell(top_name)
if top is None:
    print(f"FAIL gds: no cell {top_name} in {gds_path}")
    sys.exit(1)


# TOP-LEVEL WIRING BY NET
# The DEF reader names each wire's net in GDS property 1. Supply and signal
# wiring share layers, so they are told apart by that name.
net_names = {}


def net_of(shape):
    if shape.prop_id not in net_names:
        values = dict(source.properties(shape.prop_id)) if shape.prop_id else {}
        net_names[shape.prop_id] = str(values.get(1, ""))
    return net_names[shape.prop_id]


def wiring(number, datatype, supply):
    region = db.Region()
    index = source.find_layer(number, datatype)
    if index is None:
        return region
    for shape in top.shapes(index).each():
        if (net_of(shape) in supplies) == supply:
            region.insert(shape.polygon)
    return region


# STANDARD CELLS
# Library cells carry their outline on 100/0 and are drawn only as that
# outline, because their own M1 and M2 would cover the rows.
cells = db.Region()
boundary = source.find_layer(100, 0)
if boundary is not None:
    cells = db.Region(top.begin_shapes_rec(boundary)).merged()

# MACRO OUTLINES
# The register file's GDS is an empty cell, so its outline is taken from the
# SIZE in its LEF and placed by the instance's transformation.
sizes = {}
for lef_path in lef_paths:
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))

macros = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.is_empty():
        continue
    if cell.name not in sizes:
        fail("macros", f"empty cell {cell.name} has no SIZE in the LEF files given")
        continue
    macro_width, macro_height = sizes[cell.name]
    outline = db.DBox(0, 0, macro_width, macro_height)
    macros.insert((instance.dcplx_trans * outline).to_itype(source.dbu))

# PICTURE LAYERS
# Listed bottom first: name, shapes, fill colour, frame colour, fill pattern
# and whether the layer must have shapes. Signal routing starts at M2, so
# M1 may be empty.
styles = [
    ("cells", cells, 0xe6e6e6, 0xe6e6e6, "solid", True),
    ("macros", macros, 0xa0a0a0, 0x202020, "dense", True),
    ("M1", wiring(19, 0, False), 0xc4d4ea, 0xc4d4ea, "solid", False),
    ("M2", wiring(20, 0, False), 0xc4d4ea, 0xc4d4ea, "solid", True),
    ("M3", wiring(30, 0, False), 0xb4d2b0, 0xb4d2b0, "solid", True),
    ("M4", wiring(40, 0, False), 0xb4d2b0, 0xb4d2b0, "solid", True),
    ("M5", wiring(50, 0, False), 0xe2c89c, 0xe2c89c, "solid", True),
    ("M6", wiring(60, 0, False), 0xd4bcdc, 0xd4bcdc, "solid", True),
    ("M7", wiring(70, 0, False), 0xd4bcdc, 0xd4bcdc, "solid", True),
    ("M8 mesh", wiring(80, 0, True), 0x2060c0, 0x2060c0, "falling", True),
    ("M9 mesh", wiring(90, 0, True), 0xc03020, 0xc03020, "rising", True),
    ("M5 pins", wiring(50, 251, False), 0xe07000, 0xe07000, "solid", True),
    ("M7 pins", wiring(70, 251, False), 0x6a00a0, 0x6a00a0, "solid", True),
    ("outline", wiring(235, 0, False), 0xffffff, 0x000000, "hollow", True),
]

picture = db.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell(top_name)
for number, (name, region, fill, frame, pattern, required) in enumerate(styles):
    count = region.count()
    print(f"{name:8} {count:9d} shapes")
    if count == 0 and required:
        fail(name.replace(" ", "_"), f"no shapes in {gds_path}")
    picture_top.shapes(picture.layer(number + 1, 0)).insert(region)

die = top.dbbox()
if die.empty() or die.width() <= 0 or die.height() <= 0:
    print(f"FAIL outline: {top_name} has no shapes")
    sys.exit(1)
print(f"block    {die.width():.2f} x {die.height():.2f} um")

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

# FILL PATTERNS
diagonal = [["."] * 8 for _ in range(8)]
for i in range(8):
    diagonal[i][i] = "*"
patterns = {
    "solid": 0,
    "falling": view.add_stipple("falling", "\n".join("".join(row) for row in diagonal)),
    "rising": view.add_stipple("rising", "\n".join("".join(row[::-1]) for row in diagonal)),
    "dense": view.add_stipple("dense", "*...\n.*..\n..*.\n...*"),
    "hollow": view.add_stipple("hollow", "....\n...."),
}

for number, (name, region, fill, frame, pattern, required) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = patterns[pattern]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()


def save(path, box, image_width):
    image_height = round(image_width * box.height() / box.width())
    view.zoom_box(box)
    pixels = view.get_pixels_with_options(image_width, image_height, 1, 1, 0.0, box)
    drawn = 0
    samples = 0
    for y in range(0, image_height, 4):
        for x in range(0, image_width, 4):
            samples += 1
            if pixels.pixel(x, y) & 0xffffff != 0xffffff:
                drawn += 1
    share = drawn / samples
    print(f"{path}: {image_width} x {image_height} px, {100 * share:.0f}% drawn")
    if share < 0.1:
        fail("render", f"{path} is {100 * share:.0f}% drawn")
    pixels.write_png(path)


# WHOLE BLOCK AND NORTH EDGE
save(png_path, die.enlarged(1.0, 1.0), 1400)
centre = die.center().x
save(pins_png_path, db.DBox(centre - 5.0, die.top - 5.0, centre + 5.0, die.top + 0.3), 1000)

if failures:
    print("FAIL picture: " + " ".join(failures))
    sys.exit(1)
print("PASS picture")
