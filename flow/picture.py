#!/usr/bin/env python3
"""Layout picture of the floorplan"""

import argparse
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

SUPPLY_NETS = {"VDD", "VSS"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}

# units in legend order, with their instance prefix and colour
# Engines are added between the sample buffer and the smoother, one per g_engine index.
UNITS_BEFORE_ENGINES = [
    ("ingest", "u_ingest.", "#9467bd"),
    ("sample buffer", "u_sample_buffer.", "#1f77b4"),
]
ENGINE_COLOURS = ["#ff7f0e", "#2ca02c", "#d62728", "#8c6d31", "#393b79"]
UNITS_AFTER_ENGINES = [
    ("smoother", "u_offset_smoother.", "#17becf"),
    ("LLR store", "u_llr_store.", "#e377c2"),
    ("output stage", "u_output_stage.", "#8c564b"),
    ("write-back stages", "u_wb_pipe.", "#bcbd22"),
]
OTHER_COLOUR = "#b0b0b0"
MARK_COLOURS = ["#000000", "#ff00ff", "#00d000"]
MACRO_FILL = "#f2f2f2"
INK = "#202020"


def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def read_regions(path):
    """Return the placement regions of a DEF as {name: [DBox]}."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if not units or not section:
        return {}
    scale = float(units.group(1))
    regions = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        regions[match.group(1)] = [
            db.DBox(*(int(value) / scale for value in rect))
            for rect in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--mark", action="append", default=[],
                        help="file of instance names, one a line, to draw over the rest; may be repeated")
    parser.add_argument("--mark-label", action="append", default=[], help="legend entry of each --mark")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the cell and memory sizes
    macros = read_macros(args.lef)
    print(f"picture: {len(macros)} masters in {len(args.lef)} LEF files", flush=True)

    # read placement and pins only
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_pins = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    design = db.Layout()
    print(f"picture: reading {args.def_file}", flush=True)
    design.read(args.def_file, options)
    top = design.top_cell()
    dbu = design.dbu
    die = top.dbbox()
    if die.empty():
        sys.exit("picture: the DEF has no die area")

    # sort the placed cells into units by instance name
    cells = []
    memories = []
    engines = set()
    for inst in top.each_inst():
        master = macros.get(inst.cell.name)
        if master is None or master["class"] in PHYSICAL_CLASSES:
            continue
        if master["size"] is None:
            sys.exit(f"picture: no size for {inst.cell.name}")
        width, height = master["size"]
        box = inst.dcplx_trans * db.DBox(0, 0, width, height)
        name = str(inst.property("name")).replace("\\", "")
        match = re.match(r"g_engine\[(\d+)\]\.", name)
        if match:
            engines.add(int(match.group(1)))
        if master["class"] == "BLOCK":
            memories.append((name, inst.cell.name, box))
        else:
            cells.append((name, box))
    print(f"picture: {len(cells)} cells, {len(memories)} memories, {len(engines)} engines")
    if not memories or not engines:
        sys.exit("picture: no memories or no engines found")
    if max(engines) >= len(ENGINE_COLOURS):
        sys.exit("picture: more engines than colours")

    units = list(UNITS_BEFORE_ENGINES)
    for engine in sorted(engines):
        units.append((f"engine {engine}", f"g_engine[{engine}].", ENGINE_COLOURS[engine]))
    units += UNITS_AFTER_ENGINES

    # build the picture, one layer per colour
    picture = db.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell("picture")
    styles = []

    def add_layer(fill, frame, width=1):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, width))
        return canvas.shapes(index)

    # draw the unit cells over the leftover buffers
    other = add_layer(OTHER_COLOUR, OTHER_COLOUR)
    unit_shapes = [add_layer(colour, colour) for _, _, colour in units]
    unit_counts = [0] * len(units)
    for name, box in cells:
        for index, (_, prefix, _) in enumerate(units):
            if name.startswith(prefix):
                unit_shapes[index].insert(box)
                unit_counts[index] += 1
                break
        else:
            other.insert(box)
    for (label, _, _), count in zip(units, unit_counts):
        print(f"picture: {label:18s} {count:6d} cells")
        if count == 0:
            sys.exit(f"picture: no cells for {label}")
    print(f"picture: {'other':18s} {other.size():6d} cells")

    # outline the placement regions
    regions = read_regions(args.def_file)
    region_frames = add_layer(None, INK, width=2)
    for name, boxes in sorted(regions.items()):
        for box in boxes:
            region_frames.insert(box)
            print(f"picture: region {name} at {box.left:.1f} {box.bottom:.1f} {box.right:.1f} {box.top:.1f}")

    # outline and name the memories in the colour of their unit
    # Each name runs up the memory, on one line or a word a line, whichever gives
    # the larger letters inside the outline.
    text = db.TextGenerator.default_generator()
    labels = db.Region()
    memory_fill = add_layer(MACRO_FILL, MACRO_FILL)
    memory_frames = {}
    for name, master, box in memories:
        unit = next((u for u in units if name.startswith(u[1])), None)
        colour = unit[2] if unit else INK
        if colour not in memory_frames:
            memory_frames[colour] = add_layer(None, colour, width=2)
        memory_fill.insert(box)
        memory_frames[colour].insert(box)
        label = name.split(".")[-1].removeprefix("u_").replace("_", " ")
        label = re.sub(r"(?<=[a-z]{2})(?=\d)", " ", label)
        scale = 0.0
        for lines in ([label], label.split()):
            trial = db.Region()
            for row, line in enumerate(lines):
                words = text.text(line, dbu, 1.0)
                shift = db.Vector(-words.bbox().width() // 2, round(-row * 1.1 / dbu))
                trial.insert(words.moved(shift))
            size = trial.bbox()
            fit = min(12.0, 0.8 * box.height() / (size.width() * dbu),
                      0.5 * box.width() / (size.height() * dbu))
            if fit > scale:
                scale, glyphs = fit, trial
        size = glyphs.bbox()
        centre = size.center()
        place = db.DCplxTrans(1.0, 90, False, box.center().x, box.center().y) * db.DCplxTrans(scale)
        labels.insert(glyphs.transformed(
            place.to_itrans(dbu) * db.ICplxTrans(1.0, 0, False, -centre.x, -centre.y)))
        print(f"picture: memory {name} ({master}) at {box.left:.1f} {box.bottom:.1f}")

    # outline the die
    add_layer(None, INK).insert(die)

    # mark the signal pins on the die edge
    pins = add_layer(INK, INK)
    pin_count = 0
    tick = 3.0
    for layer in design.layer_indexes():
        if not design.get_info(layer).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer).each():
            if shape.property("pin") in SUPPLY_NETS:
                continue
            centre = shape.dbbox().center()
            if centre.x <= die.left + tick:
                mark = db.DBox(die.left - tick, centre.y - 0.4, die.left, centre.y + 0.4)
            elif centre.x >= die.right - tick:
                mark = db.DBox(die.right, centre.y - 0.4, die.right + tick, centre.y + 0.4)
            elif centre.y <= die.bottom + tick:
                mark = db.DBox(centre.x - 0.4, die.bottom - tick, centre.x + 0.4, die.bottom)
            else:
                mark = db.DBox(centre.x - 0.4, die.top, centre.x + 0.4, die.top + tick)
            pins.insert(mark)
            pin_count += 1
    print(f"picture: {pin_count} signal pins")
    if pin_count == 0:
        sys.exit("picture: no signal pins found")

    # draw the marked cells large enough to see, over every unit
    entries = [(label, colour) for label, _, colour in units]
    if len(args.mark_label) != len(args.mark):
        sys.exit("picture: each --mark needs its --mark-label")
    if len(args.mark) > len(MARK_COLOURS):
        sys.exit(f"picture: {len(args.mark)} marks, but only {len(MARK_COLOURS)} colours")
    for mark, label, colour in zip(args.mark, args.mark_label, MARK_COLOURS):
        wanted = {line.split()[0].replace("\\", "") for line in open(mark) if line.strip()}
        marks = add_layer(colour, INK)
        found = 0
        for name, box in cells:
            if name in wanted:
                marks.insert(box.enlarged(1.5, 1.5))
                found += 1
        print(f"picture: {found} of {len(wanted)} cells of {mark} marked as {label}")
        if found != len(wanted) or found == 0:
            sys.exit(f"picture: a cell of {mark} is not in the DEF")
        entries.append((label, colour))

    # write the legend below the die
    entries += [("other cells", OTHER_COLOUR), ("signal pins", INK)]
    if regions:
        entries.append(("placement regions", None))
    columns = 2
    row_height = 17.0
    column_width = die.width() / columns
    rows = -(-len(entries) // columns)
    for index, (label, colour) in enumerate(entries):
        x = die.left + (index // rows) * column_width
        y = die.bottom - 10.0 - (index % rows + 1) * row_height
        if colour:
            add_layer(colour, colour).insert(db.DBox(x, y, x + 9.0, y + 9.0))
        else:
            region_frames.insert(db.DBox(x, y, x + 9.0, y + 9.0))
        glyphs = text.text(label, dbu, 11.0)
        labels.insert(glyphs.transformed(db.DCplxTrans(1.0, 0, False, x + 13.0, y + 0.5).to_itrans(dbu)))
    legend_bottom = die.bottom - 10.0 - rows * row_height - 6.0

    # draw every name over the rest
    add_layer(INK, INK).insert(labels)

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, width in styles:
        info = picture.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.frame_color = int(frame[1:], 16)
        if fill:
            props.fill_color = int(fill[1:], 16)
            props.dither_pattern = 0
        else:
            props.dither_pattern = 1
        props.width = width
        view.insert_layer(view.end_layers(), props)
    margin = 7.0
    frame = db.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame, False)

    # note the generator in a text chunk after the header
    with open(args.out, "rb") as png:
        image = png.read()
    source = "/".join(args.def_file.split("/")[-2:]) if args.mark else args.def_file.split("/")[-1]
    note = b"Comment\0Generated by flow/picture.py from " + source.encode()
    chunk = len(note).to_bytes(4, "big") + b"tEXt" + note
    chunk += zlib.crc32(b"tEXt" + note).to_bytes(4, "big")
    header_end = 8 + 25
    with open(args.out, "wb") as png:
        png.write(image[:header_end] + chunk + image[header_end:])
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
