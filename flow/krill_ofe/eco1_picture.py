# ============================================================================
# eco1_picture.py
# Picture of the ECO 1 cells on the routed layout
# ============================================================================

# Run as: $PYTHON_EXE flow/krill_ofe/eco1_picture.py FINAL.def OUT.png

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from picture import IMAGE_WIDTH, read_layout  # noqa: E402

# Cells of the ECO: its own names and the registers that it adds
ECO_CELL = re.compile(r"^(eco1_|u_seq\.stall_|u_flow_out\.stall\$)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
MARGIN_UM = 40.0

STYLE = [
    ("20/0",   0xc8c8c8, 0xa0a0a0, 0),
    ("9/0",    0xd8e0f0, 0xd8e0f0, 0),
    ("11/0",   0xf0dcd0, 0xf0dcd0, 0),
    ("13/0",   0xd0e4d0, 0xd0e4d0, 0),
    ("1000/0", 0x7890c8, 0x1e3c78, 0),
    ("1002/0", 0xd02020, 0x801010, 0),
]


def eco_cells(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match and ECO_CELL.match(match.group(1).replace("\\", "")):
            cells.append((match.group(2), int(match.group(3)), int(match.group(4))))
    return units, cells


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    units, cells = eco_cells(def_file)
    if not cells:
        sys.exit("no ECO cell in %s" % def_file)
    layout = read_layout(def_file)
    top = layout.top_cell()
    macros = layout.layer(db.LayerInfo(1000, 0))
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(instance.bbox())
    top.flatten(-1, True)

    # ECO cells as filled boxes of their master's size
    marks = layout.layer(db.LayerInfo(1002, 0))
    scale = layout.dbu * units
    region = db.Box()
    for master, x, y in cells:
        cell = layout.cell(master)
        width, height = (cell.bbox().width(), cell.bbox().height()) if cell else (2000, 3780)
        box = db.Box(int(x / scale), int(y / scale), int(x / scale) + width, int(y / scale) + height)
        top.shapes(marks).insert(box)
        region += box
    margin = int(MARGIN_UM / layout.dbu)
    region = region.enlarged(margin, margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    cell_view = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, fill, frame, dither in STYLE:
        node = lay.LayerPropertiesNode()
        node.source = "%s@%d" % (source, cell_view + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    area = region.to_dtype(layout.dbu)
    height = int(IMAGE_WIDTH * area.height() / area.width())
    view.zoom_box(area)
    view.save_image_with_options(png_file, IMAGE_WIDTH, height, 0, 0, 0, area, False)
    print("%d ECO cells drawn in %.0f x %.0f um" % (len(cells), area.width(), area.height()))


if __name__ == "__main__":
    main()
