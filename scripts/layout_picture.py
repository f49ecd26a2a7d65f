import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

# Layers missing from the kit's map are numbered by the DEF reader when the GDS is streamed, and the
# placement blockage that marks the notch of a rectangular die comes out as 31/0.
NOTCH_LAYER = db.LayerInfo(31, 0)
MACRO_LAYER = db.LayerInfo(1000, 0)
OUTLINE_LAYER = db.LayerInfo(1001, 0)
TEXT_LAYER = db.LayerInfo(1002, 0)
TEXT_SIZE = 2.8


def kit_layers(tech_path):
    root = ElementTree.parse(tech_path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    layers = {name: db.LayerInfo(int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    missing = [name for name in ("BOUNDARY", "M8", "M9", "DIEAREA") if name not in layers]
    if missing:
        print(f"FAIL {tech_path} maps no layer for {' '.join(missing)}")
        return None
    return layers


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def add_text(cell, layer, string, x, y, valign, size=TEXT_SIZE):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.size = size
    text.valign = valign
    cell.shapes(layer).insert(text)


def main():
    parser = argparse.ArgumentParser(description="Draw the final layout from its GDS.")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--top", default="rename_stage")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs that give the size of cells streamed without layout")
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    parser.add_argument("--caption", help="text under the legend, by default the top cell and the GDS path")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        print(f"FAIL {args.gds} does not exist")
        return 1
    layers = kit_layers(args.tech)
    if layers is None:
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {args.gds} has no cell {args.top}")
        return 1

    # OUTLINE
    die_layer = layout.find_layer(layers["DIEAREA"])
    notch_layer = layout.find_layer(NOTCH_LAYER)
    if die_layer is None or top.shapes(die_layer).is_empty():
        print(f"FAIL {args.top} has no die area on {layers['DIEAREA']}")
        return 1
    die = db.Region(top.shapes(die_layer))

    # An L-shaped die is its own outline, and the notch is drawn as the bounding box less the die.
    # A rectangular die needs the notch's placement blockage.
    if not die.is_box():
        notch = db.Region(die.bbox()) - die
        top.shapes(layout.layer(NOTCH_LAYER)).insert(notch)
    elif notch_layer is None or top.shapes(notch_layer).is_empty():
        print(f"FAIL {args.top} has no notch on {NOTCH_LAYER}")
        return 1
    else:
        notch = db.Region(top.shapes(notch_layer))
    top.shapes(layout.layer(OUTLINE_LAYER)).insert(die - notch)
    die_box = die.bbox().to_dtype(layout.dbu)

    # MACROS
    # Macros stream as empty cells, so their footprints are drawn from the LEF sizes.
    sizes = macro_sizes(args.lef)
    macro_layer = layout.layer(MACRO_LAYER)
    macros = 0
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.is_empty():
            continue
        if cell.name not in sizes:
            print(f"FAIL {cell.name} has no layout and no SIZE in the LEFs given")
            return 1
        width, height = sizes[cell.name]
        top.shapes(macro_layer).insert(db.DBox(0, 0, width, height).transformed(instance.dcplx_trans))
        macros += 1

    # FILLERS
    # Fill covers every free site, so it is removed to leave the logic cells as the texture.
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("FILLER")])
    cells = sum(instance.size() for instance in top.each_inst()
                if not instance.cell.is_empty() and not instance.cell.name.startswith("VIA"))

    # STYLES
    # Drawn bottom first. The straps are drawn transparent, so the cells and macros under them show
    # through, and the macros get white edges to keep abutting ones apart.
    styles = [
        (NOTCH_LAYER, "#a0a0a0", "#a0a0a0", 5, False, "notch"),
        (layers["BOUNDARY"], "#dccba0", "#e6d8b4", 0, False, "standard cells"),
        (MACRO_LAYER, "#ffffff", "#3b67a8", 0, False, "SRAM macros"),
        (layers["M8"], "#80e0e0", "#80e0e0", 0, True, "M8 straps"),
        (layers["M9"], "#f0a0f0", "#f0a0f0", 0, True, "M9 straps"),
        (OUTLINE_LAYER, "#000000", "#000000", 1, False, None),
        (TEXT_LAYER, "#000000", "#000000", 0, False, None),
    ]
    view.clear_layers()
    for source, frame, fill, dither, transparent, _ in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{source.layer}/{source.datatype}@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = dither
        node.transparent = transparent
        node.width = 2 if source == OUTLINE_LAYER else 1
        view.insert_layer(view.end_layers(), node)

    # LEGEND
    # The view does not measure text, so a character is taken as 0.9 text heights wide.
    text_layer = layout.layer(TEXT_LAYER)
    swatch = 3.5
    x = die_box.left
    y = die_box.bottom - 3.0 - swatch
    for source, _, _, _, _, label in styles:
        if label:
            top.shapes(layout.layer(source)).insert(db.DBox(x, y, x + swatch, y + swatch))
            add_text(top, text_layer, label, x + swatch + 1.2, y + swatch / 2, db.VAlign.VAlignCenter)
            x += swatch + 1.2 + 0.9 * TEXT_SIZE * len(label) + 4.0
    caption = args.caption or f"{args.top}, {args.gds}"
    size = min(TEXT_SIZE, die_box.width() / (0.9 * len(caption)))
    add_text(top, text_layer, caption, die_box.left, y - 2.0, db.VAlign.VAlignTop, size)

    # PICTURE
    view.max_hier()
    box = db.DBox(die_box.left, y - 2.0 - 1.5 * TEXT_SIZE, die_box.right, die_box.top).enlarged(2.0, 2.0)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
    print(f"PICTURE {args.png}: {macros} macros, {cells} cells without fill, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
