"""kupa_lec GDS assembly"""
import argparse
import os
import sys
import time

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Fill patterns by layer: tile size, pitch, offset, spacing kept to drawn shapes, and whether the layer is a
# device layer, which may not reach over any cell. Each GatPoly tile lies across the middle of an Activ tile and
# overhangs it by 0.8 um at both ends, because a GatPoly tile that ends on an Activ tile breaks the end-cap rule.
# Metal2 is also filled inside the pad ring cells ("pads"), which hold almost none of their own, because the chip
# stays under the 35% global Metal2 density otherwise.
FILL = [
    {"name": "Activ", "layer": 1, "size": (3.4, 3.4), "pitch": (5.9, 5.0), "space": 1.5, "device": True,
     "offset": (0.8, 0.8)},
    {"name": "GatPoly", "layer": 5, "size": (5.0, 1.4), "pitch": (5.9, 5.0), "space": 1.5, "device": True,
     "offset": (0.0, 1.8)},
    {"name": "Metal1", "layer": 8, "size": (4.0, 4.0), "pitch": (6.0, 6.0), "space": 1.0, "fine": True},
    {"name": "Metal2", "layer": 10, "size": (4.0, 4.0), "pitch": (6.0, 6.0), "space": 1.0, "fine": True,
     "pads": True},
    {"name": "Metal3", "layer": 30, "size": (4.0, 4.0), "pitch": (6.0, 6.0), "space": 1.0, "fine": True},
    {"name": "Metal4", "layer": 50, "size": (4.0, 4.0), "pitch": (6.0, 6.0), "space": 1.0, "fine": True},
    {"name": "Metal5", "layer": 67, "size": (4.0, 4.0), "pitch": (6.0, 6.0), "space": 1.0, "fine": True},
    {"name": "TopMetal1", "layer": 126, "size": (10.0, 10.0), "pitch": (14.0, 14.0), "space": 4.0},
    {"name": "TopMetal2", "layer": 134, "size": (10.0, 10.0), "pitch": (14.0, 14.0), "space": 4.0},
]
# Second pass on the metals inside the hardened blocks, where the large tiles find little room between the
# blocks' own wires. The free room is cut on a grid of cells, and only parts a full width across are kept. The pass
# keeps 0.6 um from wires rather than the kit's 0.42 um to limit the coupling that it adds to signal routes, and
# the large tiles' own spacing from them, so that open areas keep the large tiles' density.
FINE = {"cell": 4.0, "gap": 0.6, "space": 0.6, "width": 1.0}

FILLER_DATATYPE = 22
NOFILL_DATATYPE = 23

# Layers whose shapes a device-layer fill must keep clear of, besides its own
DEVICE_NEIGHBOURS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (31, 0), (32, 0), (46, 21)]

# Smallest area of a macro inside a hardened block, in um2
MACRO_AREA = 10000.0

# Spacing of any fill to the seal ring, and of the fill area to the die edge
SEAL_SPACE = 3.0
SEAL_INSET = 40.0


def log(message):
    print(f"assemble: {message}", flush=True)


def read_def(definition, lefs, top):
    """Read the DEF with the kit's layer map and return the layout"""
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(definition, options)
    if not layout.has_cell(top):
        sys.exit(f"assemble: ERROR no cell {top} in {definition}")
    return layout


def merge_cells(layout, top, streams, blocks):
    """Replace the LEF views by the cells' GDS and return a layout of the top cell's tree alone"""
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in streams:
        log(f"reading {stream}")
        layout.read(stream)

    # Copy each hardened block's tree under its own cell
    # A block's stream holds via and cell names of its own flow, so it is not read into the chip's layout, where
    # cells of the same name would merge.
    for block in blocks:
        name, stream = block.split("=", 1)
        log(f"reading {stream} for {name}")
        source = db.Layout()
        source.read(stream)
        if not source.has_cell(name):
            sys.exit(f"assemble: ERROR no cell {name} in {stream}")
        if not layout.has_cell(name):
            sys.exit(f"assemble: ERROR no instance of {name} in the layout")
        layout.cell(name).copy_tree(source.cell(name))
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    top_cell = result.cell(top)
    empty = [result.cell(index).name for index in top_cell.each_child_cell() if result.cell(index).is_empty()]
    if empty:
        sys.exit(f"assemble: ERROR cells without layout: {' '.join(sorted(empty))}")
    return result


def add_seal_ring(layout, top, seal):
    """Copy the seal ring's shapes flat into the top cell and return their outline"""
    source = db.Layout()
    source.read(seal)
    source_top = source.top_cells()[0]
    outline = db.Region()
    for index in source.layer_indexes():
        info = source.get_info(index)
        region = db.Region(source_top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        top.shapes(layout.layer(info.layer, info.datatype)).insert(region)
        if info.datatype == 0:
            outline += region
    log(f"seal ring: {outline.count()} shapes")
    return outline.merged()


def macro_cells(layout, top, blocks):
    """Return the indexes of the macros inside the hardened blocks, which fill treats as solid boxes"""
    macros = set()
    for name in blocks:
        block = layout.cell(name)
        for index in block.each_child_cell():
            box = layout.cell(index).dbbox()
            if box.width() * box.height() > MACRO_AREA:
                macros.add(index)
    return macros


def shapes(layout, top, layer, datatype, tree=True, macros=()):
    """Return the shapes of one layer, over the whole tree or in the top cell alone

    Inside a macro the layer's extent stands for its shapes, since flattening an SRAM's arrays costs minutes a
    layer and leaves no room for fill anyway."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if not tree:
        return db.Region(top.shapes(index))
    shapes_iterator = top.begin_shapes_rec(index)
    if macros:
        shapes_iterator.unselect_cells(list(macros))
    region = db.Region(shapes_iterator)
    for block in top.each_inst():
        for instance in block.cell.each_inst():
            if instance.cell_index in macros:
                extent = instance.cell.bbox_per_layer(index)
                if not extent.empty():
                    region.insert(extent.transformed(block.cplx_trans * instance.cplx_trans))
    return region


def grown_clear(tiles_region, blockers, space):
    """Keep the tiles that, grown by a spacing, touch no blocker"""
    grown = tiles_region.dup()
    grown.merged_semantics = False
    grown = grown.sized(space)
    grown.merged_semantics = False
    kept = grown.not_interacting(blockers)
    kept.merged_semantics = False
    result = kept.sized(-space)
    result.merged_semantics = False
    return result


def tiles(die, size, pitch, offset):
    """Return fill tiles on a grid over the die, offset from its corner"""
    dbu_size = [round(value * 1000) for value in size]
    dbu_pitch = [round(value * 1000) for value in pitch]
    dbu_offset = [round(value * 1000) for value in offset]
    region = db.Region()
    for y in range(die.bottom + dbu_offset[1], die.top, dbu_pitch[1]):
        for x in range(die.left + dbu_offset[0], die.right, dbu_pitch[0]):
            region.insert(db.Box(x, y, x + dbu_size[0], y + dbu_size[1]))
    return region


def room_fill(room, dbu):
    """Cut free room into fill shapes of the fine pass"""
    half = round(FINE["width"] / 2 / dbu)

    # Keep the parts of the room that a full-width shape fits in
    room = room.sized(-half).sized(half)

    # Cut them on the grid of cells and drop the slivers that the cuts leave
    cell = FINE["cell"]
    pitch = cell + FINE["gap"]
    pieces = room & tiles(room.bbox(), (cell, cell), (pitch, pitch), (0.0, 0.0))
    pieces = pieces.sized(-half).sized(half)

    # Drop the pieces that still break the width or spacing rule
    # Two full-width squares that meet corner to corner leave a narrow neck, and a neck that the sizing removes
    # can leave two parts nearer than the spacing rule allows. Both are rare, so such pieces are left out.
    markers = pieces.width_check(2 * half).polygons(1)
    markers += pieces.space_check(round(FINE["space"] / dbu)).polygons(1)
    return pieces.not_interacting(markers)


def add_fill(layout, top, die, seal, blocks):
    """Fill each layer clear of every shape and of the seal ring"""
    dbu = layout.dbu
    macros = macro_cells(layout, top, blocks)

    # Outline the cells
    ring_cells = db.Region()
    all_cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        box = instance.bbox()
        all_cells.insert(box)
        if not instance.cell.name.startswith("lec_core"):
            ring_cells.insert(box)
    block_area = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            block_area.insert(instance.bbox())
    sealed = db.Region(die).sized(-round(SEAL_INSET / dbu)) - seal.sized(round(SEAL_SPACE / dbu))
    inside = sealed - ring_cells.sized(round(1.0 / dbu))

    # Drop the tiles that would come too near a shape
    # Each tile is grown by its spacing and kept only where it then touches nothing, which avoids merging the
    # partition's millions of shapes into one fill area.
    for spec in FILL:
        start = time.time()
        layer = spec["layer"]
        space = round(spec["space"] / dbu)
        device = spec.get("device", False)
        fill = tiles(die, spec["size"], spec["pitch"], spec.get("offset", (0.0, 0.0)))
        fill.merged_semantics = False
        fill = fill.inside(sealed if spec.get("pads") else inside)
        fill.merged_semantics = False
        if device:
            fill = fill.not_interacting(all_cells.sized(round(2.0 / dbu)))
            fill.merged_semantics = False

        # Device layers stay outside every cell, so only the top cell's own shapes can come near them.
        blockers = db.Region()
        for datatype in (0, 2, FILLER_DATATYPE, NOFILL_DATATYPE):
            blockers += shapes(layout, top, layer, datatype, not device, macros)
        fill = grown_clear(fill, blockers, space)
        if device:
            neighbours = db.Region()
            for neighbour in DEVICE_NEIGHBOURS:
                neighbours += shapes(layout, top, neighbour[0], neighbour[1], False)
            fill = grown_clear(fill, neighbours, round(1.5 / dbu))
        if spec.get("fine") and blocks:
            room = block_area - blockers.sized(round(FINE["space"] / dbu)) - fill.sized(space)
            fill += room_fill(room, dbu)
        top.shapes(layout.layer(layer, FILLER_DATATYPE)).insert(fill)
        log(f"fill {spec['name']}: {fill.count()} tiles, {fill.area() * dbu * dbu / 1e6:.3f} mm2 "
            f"in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="a hardened block as NAME=GDS")
    parser.add_argument("--seal", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()

    # Stream the database and its cells
    layout = read_def(arguments.definition, arguments.lef, arguments.top)
    layout = merge_cells(layout, arguments.top, arguments.gds, arguments.block)
    top = layout.cell(arguments.top)
    die = top.bbox()
    boundary = layout.find_layer(189, 4)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = top.bbox_per_layer(boundary)
    log(f"die {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um")

    # Add the seal ring and the fill
    seal = add_seal_ring(layout, top, arguments.seal)
    add_fill(layout, top, die, seal, [block.split("=", 1)[0] for block in arguments.block])

    # Write the stream
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(arguments.out + ".tmp", options)
    os.replace(arguments.out + ".tmp", arguments.out)
    log(f"wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
