"""Picture of a placed layout with the cells and SRAMs coloured by unit.

usage: unit_picture.py DEF PNG LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow, each with its colour
UNITS = [
    ("u_input", 0x1f77b4),
    ("u_fft", 0xff7f0e),
    ("u_spectrum", 0x8c564b),
    ("u_weight", 0x2ca02c),
    ("u_ifft", 0xd62728),
    ("u_reorder", 0x9467bd),
    ("u_timing", 0xe377c2),
    ("u_packer", 0xe377c2),
    ("u_regs", 0x17becf),
    ("u_clocks", 0xbcbd22),
]
OTHER = 0xb0b0b0


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_components(def_file):
    units_per_micron = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units_per_micron = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit("no DIEAREA in " + def_file)
    die = [float(value) / units_per_micron for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        found = pattern.search(statement)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, float(x) / units_per_micron, float(y) / units_per_micron, orient))
    return die, components


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = macro_sizes(lef_files)
    die, components = placed_components(def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chan")
    layer_of = {}
    for index, (unit, colour) in enumerate(UNITS + [("other", OTHER), ("outline", 0x000000)]):
        layer_of[unit] = (layout.layer(index + 1, 0), colour)

    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = name.split(".")[0]
        layer = layer_of.get(unit, layer_of["other"])[0]
        top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)))
    frame = layer_of["outline"][0]
    left, bottom, right, top_edge = die
    for box in ((left, bottom, right, bottom + 0.5), (left, top_edge - 0.5, right, top_edge),
                (left, bottom, left + 0.5, top_edge), (right - 0.5, bottom, right, top_edge)):
        top.shapes(frame).insert(db.DBox(*box))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for unit, (layer, colour) in layer_of.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1200, 820)


if __name__ == "__main__":
    main()
