"""ECO close-up picture"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BOUNDARY = (189, 4)
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Draw the layout faint, each layer with fill and frame
BACKGROUND = {
    "Metal1": ((8, 0), 0xe4ebf5, 0xe4ebf5),
    "Metal2": ((10, 0), 0xe2efe2, 0xe2efe2),
    "Metal3": ((30, 0), 0xf5ecdf, 0xf5ecdf),
    "Metal4": ((50, 0), 0xede5f3, 0xede5f3),
    "Metal5": ((67, 0), 0xdff1f3, 0xdff1f3),
    "Via1": ((19, 0), 0xd0d0d0, 0xd0d0d0),
    "Via2": ((29, 0), 0xd0d0d0, 0xd0d0d0),
    "Via3": ((49, 0), 0xd0d0d0, 0xd0d0d0),
    "Via4": ((66, 0), 0xd0d0d0, 0xd0d0d0),
    "boundary": (BOUNDARY, None, 0xbdbdbd),
}

# Mark the ECO strongly, each layer with fill, frame and frame width in pixels
MARKERS = {
    "cells": ((255, 20), 0xf7b2b2, 0xd40000, 2),
    "Metal1": ((255, 21), 0x1f4fff, 0x1f4fff, 2),
    "Metal2": ((255, 22), 0x00a030, 0x00a030, 2),
    "Metal3": ((255, 23), 0xff8800, 0xff8800, 2),
    "Metal4": ((255, 24), 0xa020f0, 0xa020f0, 2),
    "Metal5": ((255, 25), 0x00a8c0, 0x00a8c0, 2),
    "vias": ((255, 26), 0x000000, 0x000000, 1),
}

# Take the LEF default widths in microns and a via square
WIDTHS = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}
VIA_UM = 0.36

# Fall back to the cells alone beyond this window
LARGEST_UM = 400.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def matches(name, prefixes):
    plain = unescape(name)
    return any(plain.startswith(prefix) for prefix in prefixes)


# Split a section into token lists, one a statement
def statements(lines):
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[0] == "END":
            yield tokens
            return
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


# Pass on only the statements whose names are kept
def skip_or_keep(lines, keep):
    taking = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            yield line
            return
        if words[0] == "-" and len(words) > 1:
            taking = keep(words[1])
        if taking:
            yield line
        if words[-1] == ";":
            taking = False


def via_layers(tokens):
    found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", " ".join(tokens))
    return (found.group(1), found.group(2)) if found else None


def standard_via_layers(name):
    found = re.match(r"^[Vv]ia(\d)", name)
    if not found:
        return None
    level = int(found.group(1))
    return (f"Metal{level}", f"Metal{level + 1}")


def point(tokens, index, previous):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


# Collect wires, patches and via points of one net
def wiring(tokens, vias):
    wires, patches, cuts = [], [], []
    index = 0
    while index < len(tokens) and not (tokens[index] in ROUTING and tokens[index - 1] == "+"):
        index += 1
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING or token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "TAPER" or token in ORIENTATIONS:
            index += 1
        elif token == "(":
            current, index = point(tokens, index, previous or (0, 0))
            if previous is not None:
                wires.append((layer, previous, current))
            previous = current
        elif token == "VIRTUAL":
            previous, index = point(tokens, index + 1, previous or (0, 0))
        elif token == "RECT":
            close = tokens.index(")", index + 2)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            patches.append((layer, (previous[0] + left, previous[1] + bottom,
                                    previous[0] + right, previous[1] + top)))
            index = close + 1
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ROUTING:
            break
        elif token in ("+", ";"):
            index += 1
        else:
            cuts.append(previous)
            bottom, top = vias.get(token) or standard_via_layers(token) or (layer, layer)
            layer = top if layer == bottom else bottom
            index += 1
    return wires, patches, cuts


def read_def(path, cell_prefixes, net_prefixes):
    units = 1000
    vias = {}
    placed = []
    nets = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue

            # Read units and via definitions
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(stream):
                    if tokens[0] == "-":
                        pair = via_layers(tokens)
                        if pair:
                            vias[tokens[1]] = pair

            # Keep the placed cells of the ECO
            elif words[0] == "COMPONENTS":
                chosen = skip_or_keep(stream, lambda name: matches(name, cell_prefixes))
                for tokens in statements(chosen):
                    if tokens[0] != "-":
                        continue
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            location = (int(tokens[at + 2]), int(tokens[at + 3]))
                            placed.append((unescape(tokens[1]), tokens[2], location, tokens[at + 5]))
                print(f"eco_picture: {len(placed)} placed cells match {' '.join(cell_prefixes)}")

            # Keep the wiring of the ECO nets
            elif words[0] == "NETS":
                chosen = skip_or_keep(stream, lambda name: matches(name, net_prefixes))
                for tokens in statements(chosen):
                    if tokens[0] == "-":
                        nets[unescape(tokens[1])] = wiring(tokens, vias)
                print(f"eco_picture: {len(nets)} nets match {' '.join(net_prefixes)}")
                break
    return units, placed, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("stream", metavar="GDS")
    parser.add_argument("picture", metavar="PICTURE")
    parser.add_argument("--cells", nargs="+", required=True, metavar="PREFIX")
    parser.add_argument("--nets", nargs="+", required=True, metavar="PREFIX")
    parser.add_argument("--margin", type=float, default=15.0, metavar="UM")
    parser.add_argument("--width", type=int, default=800, metavar="PX")
    arguments = parser.parse_args()
    cell_prefixes = [unescape(prefix) for prefix in arguments.cells]
    net_prefixes = [unescape(prefix) for prefix in arguments.nets]

    # Read the cells and nets of the ECO
    print(f"eco_picture: reading {arguments.def_file}")
    units, placed, nets = read_def(arguments.def_file, cell_prefixes, net_prefixes)
    if not placed:
        print(f"eco_picture: ERROR no placed cell starts with {' '.join(arguments.cells)}")
        sys.exit(1)
    if not nets:
        print(f"eco_picture: ERROR no net starts with {' '.join(arguments.nets)}")
        sys.exit(1)

    # Read the stream
    print(f"eco_picture: reading {arguments.stream}")
    layout = db.Layout()
    layout.read(arguments.stream)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    markers = {kind: layout.layer(*style[0]) for kind, style in MARKERS.items()}

    def convert(value):
        return int(round(value * scale))

    # Outline the cells from their masters' boundaries
    boundary_layer = layout.find_layer(*BOUNDARY)
    cell_boxes = db.Box()
    for name, master, (x, y), orientation in placed:
        cell = layout.cell(master)
        if cell is None:
            print(f"eco_picture: no master {master} in the stream for {name}, skipped")
            continue
        size = cell.bbox(boundary_layer) if boundary_layer is not None else cell.bbox()
        if size.empty():
            size = cell.bbox()
        width, height = size.width(), size.height()
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(convert(x), convert(y), convert(x) + width, convert(y) + height)
        top.shapes(markers["cells"]).insert(box)
        cell_boxes += box

    # Insert the wires, patches and vias of the nets
    half_via = int(round(VIA_UM / layout.dbu / 2))
    wire_boxes = []
    via_boxes = []
    patch_count = 0
    for wires, patches, cuts in nets.values():
        for layer, start, end in wires:
            if layer not in markers:
                continue
            half = int(round(WIDTHS[layer] / layout.dbu / 2))
            box = db.Box(convert(min(start[0], end[0])) - half, convert(min(start[1], end[1])) - half,
                         convert(max(start[0], end[0])) + half, convert(max(start[1], end[1])) + half)
            top.shapes(markers[layer]).insert(box)
            wire_boxes.append(box)
        for layer, (left, bottom, right, upper) in patches:
            if layer in markers:
                top.shapes(markers[layer]).insert(db.Box(convert(left), convert(bottom),
                                                         convert(right), convert(upper)))
                patch_count += 1
        for x, y in (cut for cut in cuts if cut is not None):
            box = db.Box(convert(x) - half_via, convert(y) - half_via, convert(x) + half_via, convert(y) + half_via)
            top.shapes(markers["vias"]).insert(box)
            via_boxes.append(box)
    print(f"eco_picture: {len(wire_boxes)} wire segments, {patch_count} patches and {len(via_boxes)} vias on "
          f"{len(nets)} nets")

    # Choose the window, falling back to the cells when the wiring spreads too far
    margin = int(round(arguments.margin / layout.dbu))
    window = cell_boxes
    for box in wire_boxes + via_boxes:
        window = window + box
    window = window.enlarged(margin, margin)
    largest = LARGEST_UM / layout.dbu
    if window.width() > largest or window.height() > largest:
        print(f"eco_picture: wiring spans {window.to_dtype(layout.dbu)}, too large for a close-up")
        window = cell_boxes.enlarged(margin, margin)
    window_um = window.to_dtype(layout.dbu)
    print(f"eco_picture: window {window_um} ({window_um.width():.1f} x {window_um.height():.1f} um)")
    print("eco_picture: cells red, Metal1 blue, Metal2 green, Metal3 orange, Metal4 purple, Metal5 teal, vias black")

    # Count what the window shows
    shown_cells = sum(1 for shape in top.shapes(markers["cells"]).each() if shape.bbox().overlaps(window))
    shown_wires = sum(1 for box in wire_boxes if box.overlaps(window))
    shown_vias = sum(1 for box in via_boxes if box.overlaps(window))

    # Set up the view, listing the ECO last so that it is drawn over the layout
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("cell-box-visible", "false"), ("drawing-workers", "4")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for (number, datatype), fill, frame in BACKGROUND.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.frame_color = frame
        node.width = 1
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for kind in ["cells"] + METALS + ["vias"]:
        (number, datatype), fill, frame, width = MARKERS[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Draw the window without antialiasing to keep the file small
    width = arguments.width
    height = max(1, int(round(width * window.height() / window.width())))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    view.save_image_with_options(arguments.picture, width, height, 1, 1, 1, window_um, False)
    size = os.path.getsize(arguments.picture)
    print(f"eco_picture: wrote {arguments.picture}, {width} x {height}, {size // 1024} kB")
    print(f"eco_picture: drew {shown_cells} of {len(placed)} cells, {shown_wires} of {len(wire_boxes)} wire segments "
          f"and {shown_vias} of {len(via_boxes)} vias")


if __name__ == "__main__":
    main()
