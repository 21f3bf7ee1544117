# Layout picture of a level, from its GDS

import re

import pya

# The GDS and the picture come from klayout -rd gds=FILE -rd picture=FILE;
# -rd size=WIDTHxHEIGHT sets the picture's pixels (the tile's by default)
gds_file, png_file = gds, picture  # noqa: F821
width, height = (int(n) for n in globals().get("size", "380x790").split("x"))

# Routing layers from M2 to M7, drawn solid, lowest first. The tile has
# nothing on M7; the top routes its vertical signals there.
layers = [
    (20, "#c8c8c8"),
    (30, "#7fa7d6"),
    (40, "#7cc47f"),
    (50, "#e0b050"),
    (60, "#d0605a"),
    (70, "#9a6fc0"),
]

# Draw the placement instead with -rd small=1: partitions, standard cells,
# fill and macros, without routing or power grid, so that the picture still
# reads at a few hundred pixels. The bank macros have empty GDS cells, so
# -rd lef=FILES gives their outlines.
small = globals().get("small", "0") == "1"
lef_files = globals().get("lef", "").split()


def outlines(lef_names):
    sizes = {}
    for lef_name in lef_names:
        with open(lef_name) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    return sizes


def placement(layout, sizes):
    # Find the die and cell boundary layers of ASAP7
    top = layout.top_cell()
    boundary = layout.find_layer(235, 0)
    cell_boundary = layout.find_layer(100, 0)
    if boundary is None or cell_boundary is None:
        raise RuntimeError(f"picture_gds.py: {gds_file} has no boundary layers 235/0 and 100/0")
    kinds = {kind: pya.Region() for kind in ("partition", "fill", "cell", "macro")}
    kinds["die"] = pya.Region(top.shapes(boundary))

    # Visit macros, standard cells and partitions only, not the via cells
    found = pya.RecursiveInstanceIterator(layout, top)
    found.targets = [
        cell.cell_index() for cell in layout.each_cell()
        if cell.is_empty() or re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell.name)
        or not cell.bbox_per_layer(boundary).empty()
    ]
    while not found.at_end():
        cell = found.inst_cell()
        place = found.trans() * found.inst_trans()
        name = cell.name
        if cell.is_empty():
            if name not in sizes:
                raise RuntimeError(f"picture_gds.py: no outline for the empty cell {name}; give its LEF with -rd lef=")
            kinds["macro"].insert(place * sizes[name].to_itype(layout.dbu))
        elif re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", name):
            kind = "fill" if re.match(r"(FILLER|DECAP|TAPCELL)", name) else "cell"
            kinds[kind].insert(place * cell.bbox_per_layer(cell_boundary))
        elif not cell.bbox_per_layer(boundary).empty():
            kinds["partition"].insert(place * cell.bbox_per_layer(boundary))
        found.next()
    print("picture_gds.py:", ", ".join(f"{kind} {region.count()}" for kind, region in kinds.items()))
    return kinds


view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

if small:
    # Collect the placement into a layout of its own, one layer a kind
    source = pya.Layout()
    source.read(gds_file)
    kinds = placement(source, outlines(lef_files))
    layout = pya.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(source.top_cell().name)
    colours = {
        "die": "#f4f4f4",
        "partition": "#e2e6ec",
        "fill": "#c9ced6",
        "cell": "#4f6f95",
        "macro": "#c0392b",
    }
    frames = {"die": 0x000000, "partition": 0x7a8494}
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, colour) in enumerate(colours.items(), 1):
        index = layout.layer(number, 0)
        top.shapes(index).insert(kinds[kind].merged())
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = frames.get(kind, properties.fill_color)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
else:
    view.load_layout(gds_file, False)
    view.clear_layers()
    layout = view.cellview(0).layout()
    for number, colour in layers:
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layout.layer(number, 0)
        properties.source_cellview = 0
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = properties.frame_color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
print("picture_gds.py: wrote", png_file)
