"""Picture of an ECO over the routed layout: SRAMs, spare cells, patch gates and rerouted wires."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers of M2 to M9, drawn dim as the background
ROUTING = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# marker layers: GDS number, colour, frame width in pixels, legend text
# The SRAM cells in the GDS are empty, so their outlines come from the markers file.
MARKERS = {
    "macro": (1000, 0x1f4e9c, 3, "SRAM"),
    "spare": (1001, 0x00a040, 1, "spare cells"),
    "wire": (1002, 0xe07000, 1, "rerouted nets"),
    "patch": (1003, 0xd00020, 3, "patch gates"),
}
# Spare cells and patch gates are well under a micron wide, so each is drawn as a square of this
# size in um around its centre.
MARK_SIZE = {"spare": 2.5, "patch": 5.0}
WIRE_BLOAT = 0.3


def read_markers(path):
    shapes = {kind: [] for kind in MARKERS}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "macro" and len(words) == 6:
                kind, corners = "macro", words[2:]
            elif words[0] == "cell" and len(words) == 7 and words[2] in ("patch", "spare"):
                kind, corners = words[2], words[3:]
            elif words[0] == "wire" and len(words) == 7:
                kind, corners = "wire", words[3:]
            else:
                raise ValueError
            shapes[kind].append(db.DBox(*map(float, corners)))
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--markers", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=2000, help="pixels")
    args = parser.parse_args()
    if not args.out.endswith(".png"):
        sys.exit(f"{args.out}: KLayout writes only PNG")
    for path in (args.gds, args.markers):
        if not Path(path).is_file():
            sys.exit(f"{path} not found")

    # routing layers only
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap.from_string("\n".join(f"{n}/0" for n in ROUTING.values()))
    options.create_other_layers = False
    options.text_enabled = False
    layout = db.Layout()
    layout.read(args.gds, options)
    top = layout.top_cell()
    block = top.dbbox()
    if top.bbox().empty():
        sys.exit(f"{args.gds} has no shapes on the routing layers")

    # markers
    shapes = read_markers(args.markers)
    if not shapes["patch"] and not shapes["wire"]:
        sys.exit(f"{args.markers} has no patch gates and no wires")
    region = {kind: db.Region() for kind in MARKERS}
    for kind, boxes in shapes.items():
        for box in boxes:
            if not block.contains(box.center()):
                sys.exit(f"{args.markers}: {kind} at {box} lies outside {top.name} {block}")
            if kind in MARK_SIZE:
                box = db.DBox(box.center(), box.center()).enlarged(MARK_SIZE[kind] / 2)
            elif kind == "wire":
                box = box.enlarged(WIRE_BLOAT)
            region[kind].insert(box.to_itype(layout.dbu))
    for kind, (number, _, _, _) in MARKERS.items():
        # Abutting SRAMs would merge into one outline, so only the other kinds are merged.
        merged = region[kind] if kind == "macro" else region[kind].merged()
        top.shapes(layout.layer(number, 0)).insert(merged)

    # legend under the block
    legend_height = 0.08 * block.height()
    step = block.width() / len(MARKERS)
    font = db.TextGenerator.default_generator()
    for index, (number, _, _, text) in enumerate(MARKERS.values()):
        layer = layout.layer(number, 0)
        x = block.left + index * step
        y = block.bottom - legend_height / 2
        top.shapes(layer).insert(db.DBox(x, y - 2, x + 4, y + 2))
        label = font.text(text, layout.dbu, 3.5).moved(db.DVector(x + 6, y - 1.75).to_itype(layout.dbu))
        top.shapes(layer).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # dim routing, then markers on top
    styles = [(number, 0xeeeeee if name in ("M8", "M9") else 0xc4c4c4, 1) for name, number in ROUTING.items()]
    styles += [(number, colour, width) for number, colour, width, _ in MARKERS.values()]
    for number, colour, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = properties.frame_color = colour
        properties.width = width
        properties.dither_pattern = 1 if number == MARKERS["macro"][0] else 0
        view.insert_layer(view.end_layers(), properties)

    # picture and its JPEG copy
    picture = block.enlarged(0.02 * block.width())
    picture.bottom -= legend_height
    height = round(args.width * picture.height() / picture.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, picture, False)
    if not Path(args.out).is_file() or Path(args.out).stat().st_size == 0:
        sys.exit(f"{args.out} was not written")
    counts = ", ".join(f"{len(boxes)} {kind}" for kind, boxes in shapes.items())
    print(f"{args.out}: {args.width} x {height} pixels, {counts}")


if __name__ == "__main__":
    main()
