# Layout stream

import os
import re
import sys

import klayout.db as db

# arguments from the make file
design = os.environ["STREAM_DESIGN"]
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
macro_gds_file = os.environ["STREAM_MACRO_GDS"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_lefs = os.environ["STREAM_MACRO_LEFS"].split()
block_lefs = os.environ.get("STREAM_BLOCK_LEFS", "").split()
block_gds = os.environ.get("STREAM_BLOCK_GDS", "").split()
metal_layers = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN = 0
PIN = 251
PIN_NAME = "pin"
INSTANCE_NAME = "instance"

# End spacing on the memories' pin layer (M4), from the flow's DRC deck:
# 40 nm between facing ends (M4.S.2), counted also between shapes up to
# 96 nm apart across the tracks (M4.S.3, both shapes grown by 48 nm).
END_SPACE = {40: 0.040}
END_REACH = {40: 0.096}

# Least length of a horizontal M4 shape (M4.W.5); the abstracts' pins are
# 24 or 36 nm long.
MIN_LENGTH = {40: 0.044}


# reader options from the kit's technology file
# LEF paths are given in full, since the technology file counts its own
# from the folder of the DEF.
def reader_options(lefs, pin_names=False, instance_names=False):
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = lefs
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".PIN"
    config.lef_pins_datatype = PIN
    config.produce_obstructions = False
    if pin_names:
        config.pin_property_name = PIN_NAME
    if instance_names:
        config.instance_property_name = INSTANCE_NAME
    options.lefdef_config = config
    return options


# GDS without time stamps, so that a rebuild gives the same bytes
def save_options():
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    return options


# copy pin shapes onto the drawn metal
# The kit's map writes pins on datatype 251 only. A pin that is not also
# drawn leaves the wires that meet it from outside without metal to land on.
def draw_pins(layout, cell):
    copied = 0
    for layer in metal_layers:
        pin_index = layout.find_layer(layer, PIN)
        if pin_index is None:
            continue
        drawn_index = layout.layer(layer, DRAWN)
        for shape in cell.shapes(pin_index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawn_index).insert(shape)
                copied += 1
    return copied


# supply pins of the given abstracts, by their USE
def supply_pins(lefs):
    names = set()
    for lef in lefs:
        pin = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and pin is not None:
                    names.add(pin)
    return names


# Pull back the supply bars from the signal pins.
# The abstract of fakeram_256x128 (and of fakeram7_2048x39) ends its M4
# supply bars 24 nm from the signal pins on the pin edge, and the deck
# wants 40. As they are, the bars break M4.S.2 at every pin in line with
# a bar. Sign-off counts pin shapes as metal, so the bars are shortened
# before they are drawn, and both copies keep the spacing. The grid's M4
# to M5 vias lie farther in.
def pull_back_supplies(layout, cell, supplies):
    pulled = 0
    for layer in END_SPACE:
        pin_index = layout.find_layer(layer, PIN)
        if pin_index is None:
            continue
        space = round(END_SPACE[layer] / layout.dbu)
        reach = round(END_REACH[layer] / layout.dbu)
        bars = []
        pins = []
        for shape in cell.shapes(pin_index).each():
            if not shape.is_box():
                continue
            if shape.property(PIN_NAME) in supplies:
                bars.append(shape)
            else:
                pins.append(shape.box)
        for bar in bars:
            box = bar.box
            left = box.left
            right = box.right
            for pin in pins:
                if max(pin.bottom - box.top, box.bottom - pin.top) >= reach:
                    continue
                if pin.right <= box.left and box.left - pin.right < space:
                    left = max(left, pin.right + space)
                if pin.left >= box.right and pin.left - box.right < space:
                    right = min(right, pin.left - space)
            if left != box.left or right != box.right:
                bar.box = db.Box(left, box.bottom, right, box.top)
                pulled += 1
    return pulled


# drop the pin names used above, so that the cells stream as before
def drop_properties(layout, cell):
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each():
            if shape.prop_id != 0:
                shape.prop_id = 0


# memory pins that no wire reaches
# A net with one pin gets no wire, so the pin keeps its drawn length. The
# DEF's nets give, for each memory instance, the pins on such nets.
def unrouted_pins(def_path, masters):
    with open(def_path) as channel:
        text = channel.read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    memories = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        if match.group(2) in masters:
            memories[match.group(1).replace("\\", "")] = match.group(2)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    found = {}
    for net in re.split(r"\n\s*-\s+", nets)[1:]:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+ ROUTED")[0])
        if len(pins) == 1 and pins[0][0].replace("\\", "") in memories:
            found.setdefault(pins[0][0].replace("\\", ""), set()).add(pins[0][1])
    return found


# pin boxes of each memory cell on the pin layers, by pin name
def pin_boxes(layout, cell, supplies):
    boxes = {}
    for layer in MIN_LENGTH:
        pin_index = layout.find_layer(layer, PIN)
        if pin_index is None:
            continue
        for shape in cell.shapes(pin_index).each():
            name = shape.property(PIN_NAME)
            if shape.is_box() and name not in supplies:
                boxes.setdefault(name, []).append((layer, shape.dbox))
    return boxes


# Lengthen unrouted memory pins outward.
# The memories' signal pins are shorter than M4.W.5 allows; a routed pin is
# covered by its wire, an unrouted one is drawn out past the macro's edge
# to the least length in the level's own cell. Inward, it would come too
# near the supply bars in line with it.
def lengthen_unrouted(layout, top, cells, boxes, unrouted):
    lengthened = 0
    for instance in top.each_inst():
        master = instance.cell.name
        name = str(instance.property(INSTANCE_NAME) or "").replace("\\", "")
        if master not in boxes or name not in unrouted:
            continue
        outline = cells[master]
        for pin in sorted(unrouted[name]):
            if pin not in boxes[master]:
                sys.exit(f"stream: FAIL no shape for pin {pin} of {name}")
            for layer, box in boxes[master][pin]:
                length = MIN_LENGTH[layer]
                if box.width() >= length - 1e-6:
                    continue
                if abs(box.left - outline.left) < 1e-6:
                    patch = db.DBox(box.right - length, box.bottom, box.right, box.top)
                elif abs(box.right - outline.right) < 1e-6:
                    patch = db.DBox(box.left, box.bottom, box.left + length, box.top)
                else:
                    sys.exit(f"stream: FAIL pin {pin} of {name} is not on the west or east edge")
                top.shapes(layout.layer(layer, DRAWN)).insert(patch.transformed(instance.dcplx_trans))
                lengthened += 1
    for instance in top.each_inst():
        instance.prop_id = 0
    return lengthened


technology_lef = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Memories: the kit ships no layout for them, so their cells are made from
# their abstracts (outline and pins, drawn and marked as pins). Their
# obstructions are left out: drawn, they would join every pin on M4.
macros = db.Layout()
for lef in macro_lefs:
    macros.read(lef, reader_options([technology_lef], pin_names=True))
supplies = supply_pins(macro_lefs)
memory_pins = {}
memory_outlines = {}
for cell in macros.each_cell():
    if not cell.name.startswith("VIA"):
        memory_pins[cell.name] = pin_boxes(macros, cell, supplies)
        memory_outlines[cell.name] = cell.dbbox()
        print(f"stream: memory {cell.name}, {pull_back_supplies(macros, cell, supplies)} supply bar ends pulled back")
        print(f"stream: memory {cell.name}, {draw_pins(macros, cell)} pin shapes drawn")
        drop_properties(macros, cell)
macros.write(macro_gds_file, save_options())
print(f"stream: wrote {macro_gds_file}")

# read the routed design
layout = db.Layout()
layout.read(def_file, reader_options([technology_lef] + cell_lefs + macro_lefs + block_lefs, instance_names=True))
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: FAIL no cell {design} in {def_file}")
unrouted = unrouted_pins(def_file, set(memory_pins))
print(f"stream: {lengthen_unrouted(layout, top, memory_outlines, memory_pins, unrouted)} unrouted memory pins lengthened in {design}")

# Replace every cell's abstract by its layout: empty the cells, then read
# the kit's cell layouts and the memories' into the same library. Via
# cells stay, since the DEF's vias are made there.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cell_gds + [macro_gds_file]:
    layout.read(gds)

# Hardened blocks: their own final layouts. Cells that the block shares
# with this level (kit cells, vias) keep the copy read above; only the
# block's emptied cell takes the new content, so nothing is drawn twice.
block_names = set()
for lef in block_lefs:
    with open(lef) as channel:
        block_names.update(re.findall(r"^MACRO\s+(\S+)", channel.read(), re.M))
for cell in layout.each_cell():
    if cell.name in block_names:
        cell.ghost_cell = True
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in block_gds:
    layout.read(gds, block_options)
    print(f"stream: block layout {gds} read")

# partition pins drawn as metal
print(f"stream: {draw_pins(layout, top)} pin shapes of {design} drawn")

# keep only the design's tree
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# every cell has a layout, and none is left over
failures = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"stream: FAIL cell {cell.name} has no layout")
        failures += 1
    elif cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: FAIL cell {cell.name} is not placed")
        failures += 1
if failures:
    sys.exit(1)

# write
# The file is written beside its name and moved there, so that a reader
# never sees half of it.
result.write(gds_file + ".part", save_options())
os.replace(gds_file + ".part", gds_file)
print(f"stream: wrote {gds_file} with {result.cells()} cells")
