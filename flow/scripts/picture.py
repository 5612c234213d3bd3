# ============================================================================
# picture.py
# Layout picture of a placed or routed DEF with KLayout
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

IMAGE_WIDTH = 1800

# Layers drawn, bottom first: source, fill, frame, dither pattern
STYLE = [
    ("20/0",   0x8c8c8c, 0x8c8c8c, 0),
    ("21/0",   0xe0603c, 0xe0603c, 5),
    ("1000/0", 0x7890c8, 0x1e3c78, 0),
    ("15/0",   0x58a058, 0x58a058, 0),
    ("17/0",   0xc8a030, 0xc8a030, 0),
    ("1001/0", 0xd02020, 0xd02020, 0),
]


# Signal layers of a routed DEF, drawn over the cell outlines
ROUTED_STYLE = [
    ("9/0",    0xb8c8e8, 0xb8c8e8, 0),
    ("11/0",   0xe8c0b0, 0xe8c0b0, 0),
    ("13/0",   0x9cc89c, 0x9cc89c, 0),
]


def read_layout(def_file):
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [
        kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
        kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    ] + [
        kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size
        for size in ("512x64", "256x64", "256x32")
    ]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def mark_macros_and_pins(layout):
    # Macro outlines and signal pins get layers of their own, so that they
    # stand out from the standard-cell outlines.
    top = layout.top_cell()
    macros = layout.layer(db.LayerInfo(1000, 0))
    pins = layout.layer(db.LayerInfo(1001, 0))
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(instance.bbox())
    outline = layout.find_layer(db.LayerInfo(20, 0))
    if outline is not None:
        top.shapes(outline).clear()
    top.flatten(-1, True)
    for info_name in ("Metal2.PIN", "Metal3.PIN"):
        index = layout.find_layer(db.LayerInfo(info_name))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox().enlarged(4000, 4000)
            top.shapes(pins).insert(box)


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
    style = STYLE[:2] + ROUTED_STYLE + STYLE[2:] if routed else STYLE
    layout = read_layout(def_file)
    mark_macros_and_pins(layout)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cell_view = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, fill, frame, dither in style:
        node = lay.LayerPropertiesNode()
        node.source = "%s@%d" % (source, cell_view + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(IMAGE_WIDTH * box.height() / box.width())
    view.save_image_with_options(png_file, IMAGE_WIDTH, height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
