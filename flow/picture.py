#!/usr/bin/env python3
import argparse
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

SOLID = 0


def new_view():
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    return view


def note_generator(image, text):
    # A tEXt chunk after the header says which make target wrote the file.
    data = open(image, "rb").read()
    body = b"Comment\x00" + text.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    open(image, "wb").write(data[:header_end] + chunk + data[header_end:])


# LAYOUT MODE
# Cell outlines, the top straps and the pins of a DEF, and with --routed the signal wiring too.
def layout_picture(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pin_names = False
    config.macro_resolution_mode = 1

    view = new_view()
    view.set_config("text-visible", "false")
    view.load_layout(arguments.definition, options, True)
    view.max_hier()

    colours = {"OUTLINE": 0x3060c0, "M9": 0xe0a020, "M5.PIN": 0xd02020, "M4.PIN": 0xd02020}
    if arguments.window:
        # A close-up: cell outlines as frames, and the wiring from M1 to M4 over them.
        colours = {"OUTLINE": 0x3060c0, "M1": 0xc0c0c0, "M2": 0x40a040, "M3": 0x4040d0, "M4": 0xb060b0}
    elif arguments.routed:
        # Filler cells cover every row of a routed layout, so the outlines would hide the wiring.
        del colours["OUTLINE"]
        colours.update({"M2": 0x90c090, "M3": 0x9090d0, "M4": 0xc0a0c0, "M5": 0xd0b080, "M6": 0x80c0c0,
                        "M7": 0xc08080})
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        info = view.cellview(0).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        key = info.name if info else ""
        properties.visible = key in colours
        if key in colours:
            properties.fill_color = colours[key]
            properties.frame_color = colours[key]
            properties.dither_pattern = 1 if key == "OUTLINE" else 5
        view.set_layer_properties(layer, properties)
        layer.next()

    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        view.save_image(arguments.image, 1600, round(1600 * (y1 - y0) / (x1 - x0)))
    else:
        view.zoom_fit()
        view.save_image(arguments.image, 1600, 840)
    if arguments.generator:
        note_generator(arguments.image, arguments.generator)


# UNITS MODE
# The unit map of flow/unit_map.py: each unit's cells in a colour of its own, the macros, the pins
# by stream and the M8 and M9 straps.
UNIT_COLOURS = (
    ("u_sequencer", "sequencer", 0x4e79a7),
    ("u_sample_mem", "sample_mem", 0x76b7b2),
    ("u_lane0", "lane0", 0xe15759),
    ("u_slicer0", "slicer0", 0x9c1f2e),
    ("u_lane1", "lane1", 0xff9da7),
    ("u_slicer1", "slicer1", 0xc4568a),
    ("u_reestimator", "reestimator", 0x59a14f),
    ("u_coef_gen", "coef_gen", 0xf28e2b),
    ("u_egress", "egress", 0xb07aa1),
    ("u_regbank", "regbank", 0xedc948),
    ("u_config_cdc", "config_cdc", 0x9c755f),
)
OTHER_COLOUR = 0xbbbbbb
MACRO_COLOUR = 0xe8e8e8
STREAM_COLOURS = (("ms_", 0xd62728), ("fc_", 0x2ca02c), ("dec_", 0x1f5fb4), ("rc_", 0xff7f0e))
PIN_COLOUR = 0x000000
M8_COLOUR = 0x6b2a00
M9_COLOUR = 0x1a1a5e
PIN_LENGTH = 5.0
PIN_WIDTH = 0.3
CLOSING = 0.5
FRAME = 0.3
STRAP_LINE = 0.4
TEXT_SIZE = 6.0
MACRO_TEXT_SIZE = 4.0
TEXT_FONT = 2
LABEL_WIDTH = 0.42
MACRO_LABELS = {"u_coef_mem.u_macro": "coef", "u_dec_mem.u_macro": "dec"}
MACRO_LABELS.update({f"u_sample_mem.g_bank[{bank}].g_half[{half}].u_sram.u_macro": f"{bank}.{half}"
                     for bank in range(4) for half in range(2)})


def units_picture(arguments):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("che")
    layers = {}

    def layer_of(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(x0, y0, x1, y1):
        return db.DBox(float(x0), float(y0), float(x1), float(y1))

    cells = {}
    macros = []
    pins = []
    straps = []
    die = None
    for line in open(arguments.map):
        fields = line.split()
        if fields[0] == "die":
            die = box(*fields[1:5])
        elif fields[0] == "cell":
            cells.setdefault(fields[1], []).append(box(*fields[2:6]))
        elif fields[0] == "macro":
            macros.append((fields[1], box(*fields[2:6])))
        elif fields[0] == "pin":
            pins.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "strap":
            straps.append((fields[1], box(*fields[3:7])))
    if die is None or not cells or not macros:
        raise SystemExit(f"picture: {arguments.map} lacks the die, the cells or the macros")

    # CELLS AND LABELS
    known = {key for key, _, _ in UNIT_COLOURS}
    labels = []
    # Each unit is drawn as its cells closed over gaps of 1 um, so that a unit reads as an area.
    regions = {}
    for key, cell_boxes in cells.items():
        target = key if key in known else "other"
        region = regions.setdefault(target, db.Region())
        for cell_box in cell_boxes:
            region.insert(cell_box.to_itype(layout.dbu))
    closing = round(CLOSING / layout.dbu)
    for target, region in regions.items():
        top.shapes(layer_of(target)).insert(region.sized(closing).merged().sized(-closing))
    for key, label, _ in UNIT_COLOURS:
        if label and key in cells:
            x = sorted(cell_box.center().x for cell_box in cells[key])[len(cells[key]) // 2]
            y = sorted(cell_box.center().y for cell_box in cells[key])[len(cells[key]) // 2]
            # A label is kept inside the die.
            half_width = LABEL_WIDTH * TEXT_SIZE * len(label)
            x = min(max(x, die.left + half_width + 2), die.right - half_width - 2)
            labels.append((label, x, y, TEXT_SIZE))

    # MACROS
    for name, macro_box in macros:
        top.shapes(layer_of("macro")).insert(macro_box)
        labels.append((MACRO_LABELS.get(name, ""), macro_box.center().x, macro_box.center().y, MACRO_TEXT_SIZE))

    # PINS
    for name, x, y in pins:
        colour = next((key for key, _ in STREAM_COLOURS if name.startswith(key)), "pin")
        if abs(y - die.top) < 1:
            mark = db.DBox(x - PIN_WIDTH, die.top + 0.5, x + PIN_WIDTH, die.top + 0.5 + PIN_LENGTH)
        elif abs(y - die.bottom) < 1:
            mark = db.DBox(x - PIN_WIDTH, die.bottom - 0.5 - PIN_LENGTH, x + PIN_WIDTH, die.bottom - 0.5)
        elif abs(x - die.left) < 1:
            mark = db.DBox(die.left - 0.5 - PIN_LENGTH, y - PIN_WIDTH, die.left - 0.5, y + PIN_WIDTH)
        else:
            mark = db.DBox(die.right + 0.5, y - PIN_WIDTH, die.right + 0.5 + PIN_LENGTH, y + PIN_WIDTH)
        top.shapes(layer_of(colour)).insert(mark)

    # STRAPS AND OUTLINE
    # Each strap is drawn as its centre line, so that the units show between the straps. KLayout's
    # patterns have no hollow fill, so the outline is drawn as a frame.
    for strap_layer, strap_box in straps:
        centre = strap_box.center()
        if strap_box.width() > strap_box.height():
            line = db.DBox(strap_box.left, centre.y - STRAP_LINE / 2, strap_box.right, centre.y + STRAP_LINE / 2)
        else:
            line = db.DBox(centre.x - STRAP_LINE / 2, strap_box.bottom, centre.x + STRAP_LINE / 2, strap_box.top)
        top.shapes(layer_of(strap_layer)).insert(line)
    whole = db.Region(die.to_itype(layout.dbu))
    top.shapes(layer_of("die")).insert(whole - whole.sized(-round(FRAME / layout.dbu)))

    # LABELS
    for label, x, y, size in labels:
        if label:
            half_width = LABEL_WIDTH * size * len(label)
            top.shapes(layer_of("label")).insert(db.DBox(x - half_width, y - 0.6 * size, x + half_width, y + 0.6 * size))
            text = db.DText(label, db.DTrans(db.DVector(x, y)))
            text.size = size
            text.font = TEXT_FONT
            text.halign = db.DText.HAlignCenter
            text.valign = db.DText.VAlignCenter
            top.shapes(layer_of("text")).insert(text)

    # DRAWING ORDER
    # Styles run from the top of the picture down. KLayout paints the last entry of its list on top,
    # so they are inserted in reverse.
    view = new_view()
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    index = view.show_layout(layout, False)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    styles = [("text", 0x000000, 0x000000), ("label", 0xffffff, 0xffffff), ("die", 0x000000, 0x000000),
              ("M9", M9_COLOUR, M9_COLOUR), ("M8", M8_COLOUR, M8_COLOUR)]
    styles += [(key, colour, colour) for key, colour in STREAM_COLOURS]
    styles += [("pin", PIN_COLOUR, PIN_COLOUR), ("macro", MACRO_COLOUR, 0x000000)]
    styles += [(key, colour, colour) for key, _, colour in UNIT_COLOURS]
    styles += [("other", OTHER_COLOUR, OTHER_COLOUR)]
    for key, fill, outline in reversed(styles):
        if key not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = outline
        properties.dither_pattern = SOLID
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(die.left - 8, die.bottom - 8, die.right + 8, die.top + 8))
    view.save_image(arguments.image, arguments.width, round(arguments.width * (die.height() + 16) / (die.width() + 16)))


def main():
    parser = argparse.ArgumentParser(prog="picture")
    modes = parser.add_subparsers(dest="mode", required=True)
    layout_mode = modes.add_parser("layout")
    layout_mode.add_argument("definition")
    layout_mode.add_argument("image")
    layout_mode.add_argument("lefs", nargs="+")
    layout_mode.add_argument("--routed", action="store_true")
    layout_mode.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                             help="a close-up of this box in um, with the wiring from M1 to M4")
    layout_mode.add_argument("--generator", default="")
    units_mode = modes.add_parser("units")
    units_mode.add_argument("map")
    units_mode.add_argument("image")
    units_mode.add_argument("--width", type=int, default=1200)
    units_mode.add_argument("--generator", default="")
    arguments = parser.parse_args()
    if arguments.mode == "layout":
        layout_picture(arguments)
    else:
        units_picture(arguments)
        if arguments.generator:
            note_generator(arguments.image, arguments.generator)
    print(f"picture: {arguments.image}")


if __name__ == "__main__":
    main()
