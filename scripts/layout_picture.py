"""Layout picture of the partition"""
import argparse
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

MACRO = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
FILL = re.compile(r"^sg13g2_(fill|decap)")
VIA = re.compile(r"^VIA_")
BOUNDARY = (189, 4)

# Marker layers, each with its fill, its frame in a close-up and its frame width
STYLES = {
    "fill": ((255, 1), 0xe6ebe1, 0xc2ccb8, 1),
    "logic": ((255, 2), 0x7cb872, 0x2f6b2a, 1),
    "register": ((255, 3), 0x2e7d5b, 0x14402f, 1),
    "macro": ((255, 4), 0xc3d3e6, 0x35557d, 2),
    "outline": ((255, 5), None, 0x000000, 2),
    "detail_a": ((255, 6), None, 0xd35400, 2),
    "detail_b": ((255, 7), None, 0x8e44ad, 2),
}

# Layers of the marked cells and of the frames around their groups, drawn only with --mark-prefix
MARK_STYLES = {
    "marked": ((255, 8), 0xe01b1b, 0x7a0c0c, 1),
    "group": ((255, 9), None, 0xe01b1b, 2),
}

# Sizes in pixels of the finished picture
OVERVIEW = 600
DETAIL = 290
COLUMN_GAP = 10
ROW_GAP = 20
DETAIL_UM = 60.0

# Marked cells closer than twice this margin count as one group, framed this far out from its cells
GROUP_MARGIN_UM = 6.0


def kind_of(name):
    if MACRO.match(name):
        return "macro"
    if FILL.match(name):
        return "fill"
    if REGISTER.match(name):
        return "register"
    return "logic"


def boundary(layout, cell):
    index = layout.find_layer(*BOUNDARY)
    if index is not None and cell.shapes(index).size():
        return cell.bbox(index)
    return cell.bbox()


def refresh(view, nodes):
    iterator = view.begin_layers()
    for kind in nodes:
        view.set_layer_properties(iterator, nodes[kind])
        iterator.next()


def pixels(view, width, height, box):
    buffer = view.get_pixels_with_options(width, height, 1, 1, 0, box)
    data = buffer.to_bytes()
    return numpy.frombuffer(data[8:], dtype=numpy.uint32).reshape(height, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stream")
    parser.add_argument("picture")
    parser.add_argument("--mark-prefix", help="draw the cells whose instance names start with this in red")
    arguments = parser.parse_args()
    styles = dict(STYLES)
    if arguments.mark_prefix:
        styles.update(MARK_STYLES)

    # Read the stream
    print(f"layout_picture: reading {arguments.stream}")
    layout = db.Layout()
    layout.read(arguments.stream)
    top = layout.top_cell()
    dbu = layout.dbu
    markers = {kind: layout.layer(*style[0]) for kind, style in styles.items()}
    top.shapes(markers["outline"]).insert(boundary(layout, top))

    # Replace every cell's drawing by its boundary on the marker of its kind
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if VIA.match(cell.name)])
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        kind = kind_of(cell.name)
        box = boundary(layout, cell)
        if kind == "macro":
            cell.clear()
        cell.shapes(markers[kind]).insert(box)
    for index in layout.layer_indexes():
        if index not in markers.values():
            layout.delete_layer(index)

    # Find the densest square of logic for the first close-up
    step = int(DETAIL_UM / dbu)
    counts = {}
    bins = {}
    macro_boxes = []
    marked_boxes = []
    centres = []
    for instance in top.each_inst():
        kind = kind_of(instance.cell.name)
        counts[kind] = counts.get(kind, 0) + 1
        box = instance.bbox()
        if kind == "macro":
            macro_boxes.append(box)
        elif kind in ("logic", "register"):
            key = (box.center().x // step, box.center().y // step)
            bins[key] = bins.get(key, 0) + 1
            if arguments.mark_prefix:
                centres.append((box.center().x, box.center().y))

        # Keep the marked cells by the instance name that the stream holds as property 1
        if arguments.mark_prefix and kind != "macro":
            if (instance.property(1) or "").startswith(arguments.mark_prefix):
                marked_boxes.append(box)
    if not macro_boxes or not bins:
        print("layout_picture: ERROR no macro or no logic cell found")
        sys.exit(1)
    found = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in ("macro", "register", "logic", "fill"))
    print(f"layout_picture: {found} cells")
    column, row = max(bins, key=bins.get)
    dense = db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
    dense_count = bins[(column, row)]

    # Centre the second close-up on the macro corner nearest the die's centre
    centre = top.bbox().center()
    corners = [db.Point(x, y) for box in macro_boxes for x in (box.left, box.right) for y in (box.bottom, box.top)]
    corner = min(corners, key=lambda point: point.distance(centre))
    half = step // 2
    edge = db.Box(corner.x - half, corner.y - half, corner.x + half, corner.y + half)

    # Frame each group of marked cells
    if arguments.mark_prefix:
        if not marked_boxes:
            print(f"layout_picture: ERROR no cell name starts with {arguments.mark_prefix}")
            sys.exit(1)
        margin = int(GROUP_MARGIN_UM / dbu)
        cells = db.Region()
        for box in marked_boxes:
            cells.insert(box)
            top.shapes(markers["marked"]).insert(box)
        groups = [polygon.bbox() for polygon in cells.sized(margin).merged().each()]
        for box in groups:
            top.shapes(markers["group"]).insert(box)
        print(f"layout_picture: {len(marked_boxes)} cells marked in {len(groups)} groups")

        # Centre the close-ups on the group with the most logic around it and on the group nearest the macro corner
        points = numpy.array(centres, dtype=numpy.int64)

        def neighbours(group):
            near = numpy.abs(points - (group.center().x, group.center().y)) <= half
            return int(numpy.count_nonzero(near.all(axis=1)))

        first = max(groups, key=neighbours)
        others = [group for group in groups if group != first] or groups
        second = min(others, key=lambda group: group.center().distance(corner))
        dense, edge = [db.Box(group.center().x - half, group.center().y - half, group.center().x + half,
                              group.center().y + half) for group in (first, second)]
        dense_count = neighbours(first)
    top.shapes(markers["detail_a"]).insert(dense)
    top.shapes(markers["detail_b"]).insert(edge)
    print(f"layout_picture: close-ups at {dense.to_dtype(dbu)} ({dense_count} cells) and {edge.to_dtype(dbu)}")

    # Set up the view with four drawing threads
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("drawing-workers", "4")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    nodes = {}
    for kind, ((number, datatype), fill, frame, width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.frame_color = frame
        node.width = width
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        nodes[kind] = node
    view.max_hier()

    # Draw the whole partition, the cells without frames
    cell_kinds = [kind for kind in ("fill", "logic", "register", "marked") if kind in nodes]
    for kind in cell_kinds:
        nodes[kind].frame_color = nodes[kind].fill_color
    refresh(view, nodes)
    whole = top.bbox().to_dtype(dbu).enlarged(10.0, 10.0)
    overview = pixels(view, OVERVIEW, OVERVIEW, whole)

    # Draw the close-ups with each cell framed
    for kind in cell_kinds:
        nodes[kind].frame_color = styles[kind][2]
    for kind in ("detail_a", "detail_b", "outline"):
        nodes[kind].visible = False
    refresh(view, nodes)
    close_ups = [pixels(view, DETAIL, DETAIL, box.to_dtype(dbu)) for box in (dense, edge)]

    # Put the pictures side by side, each close-up framed in its marker's colour
    width = OVERVIEW + COLUMN_GAP + DETAIL
    canvas = numpy.full((OVERVIEW, width), 0xffffffff, dtype=numpy.uint32)
    canvas[:, :OVERVIEW] = overview
    for place, (image, kind) in enumerate(zip(close_ups, ("detail_a", "detail_b"))):
        top_row = place * (DETAIL + ROW_GAP)
        left = OVERVIEW + COLUMN_GAP
        frame = numpy.uint32(0xff000000 | STYLES[kind][2])
        canvas[top_row:top_row + DETAIL, left:] = image
        canvas[top_row:top_row + 2, left:] = frame
        canvas[top_row + DETAIL - 2:top_row + DETAIL, left:] = frame
        canvas[top_row:top_row + DETAIL, left:left + 2] = frame
        canvas[top_row:top_row + DETAIL, width - 2:] = frame
    header = numpy.array([width, OVERVIEW], dtype=numpy.uint32).tobytes()
    picture = lay.PixelBuffer.from_bytes(header + canvas.tobytes())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    picture.write_png(arguments.picture)
    print(f"layout_picture: wrote {arguments.picture}, {width} x {OVERVIEW}")


if __name__ == "__main__":
    main()
