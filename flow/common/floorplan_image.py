"""Floorplan picture from a DEF"""
import argparse
import os
import re
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

# Sizes in pixels of the finished picture
TITLE_SIZE = 14
REGION_SIZE = 15
MACRO_SIZE = 14
DETAIL_SIZE = 11
PIN_SIZE = 12
LINE_SPACING = 1.45
# The widest labels of KLayout's sans stroke font advance about 0.9 of the text size per character
CHARACTER_WIDTH = 0.92
BAR_THICKNESS = 5
BAR_LENGTH = 8
BAR_GAP = 4
LEADER_LENGTH = 14
PIN_EDGE_THICKNESS = 4
KEY_SIZE = 12
KEY_SPACING = 1.5
SPARE_SIZE = 7

# Fill, frame and line width of each layer, bottom first
STYLES = {
    "keepout": ("#e2e2e2", "#c8c8c8", 0),
    "free": ("#d5ebcd", "#8dbb82", 1),
    "macro": ("#c3d3e6", "#35557d", 2),
    "pin_edge": ("#35557d", "#35557d", 0),
    "core": (None, "#000000", 2),
    "pin_bar": ("#c0392b", "#c0392b", 0),
    "leader": (None, "#c0392b", 1),
    "region_text": (None, "#2b5a22", 0),
    "macro_text": (None, "#16304f", 0),
    "pin_text": (None, "#8e1b10", 0),
    "text": (None, "#000000", 0),
}

# Layers of the spare grid, drawn above the core only with --spares
SPARE_STYLES = {
    "spare_region": (None, "#e01b1b", 1),
    "spare": ("#e01b1b", "#7a0c0c", 1),
}

# Key
KEY_ENTRIES = [("free", "standard-cell area"), ("keepout", "halo or keep-out"), ("macro", "SRAM macro"),
               ("pin_edge", "SRAM signal pin edge"), ("pin_bar", "pin group")]
SPARE_KEY_ENTRIES = [("spare_region", "spare grid region"), ("spare", "spare group")]

# Stand-ins for the database calls of spare_regions, answered from the macros of the DEF
SPARE_QUERIES = """
namespace eval ord {}
proc ord::get_db_block {} {return picture_block}
proc picture_block {method} {
  switch $method {
    getDbUnitsPerMicron {return 1000}
    getCoreArea {return picture_core}
  }
}
proc picture_box {self x1 y1 x2 y2 method} {
  switch $method {
    getBBox {return $self}
    xMin {return $x1}
    yMin {return $y1}
    xMax {return $x2}
    yMax {return $y2}
  }
}
proc find_macro {pattern} {
  set found {}
  foreach {name command} $::picture_macros {
    if {[string match $pattern $name]} {
      lappend found $command
    }
  }
  return $found
}
proc flow_error {message} {
  error $message
}
"""

# Orientation names by KLayout's rotation and mirror code
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90")


def fail(message):
    print(f"floorplan_image: ERROR {message}")
    sys.exit(1)


# Width of a text line in pixels
def text_width(text, size):
    return len(text) * size * CHARACTER_WIDTH


# Join bus bits with consecutive indices, in the order given
def compress_buses(names):
    runs = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if not match:
            runs.append((name, None, None))
            continue
        base, index = match.group(1), int(match.group(2))
        if runs and runs[-1][0] == base and runs[-1][1] is not None:
            first, last = runs[-1][1], runs[-1][2]
            direction = (last > first) - (last < first)
            if abs(index - last) == 1 and direction in (0, index - last):
                runs[-1] = (base, first, index)
                continue
        runs.append((base, index, index))
    labels = []
    for base, first, last in runs:
        if first is None:
            labels.append(base)
        elif first == last:
            labels.append(f"{base}[{first}]")
        else:
            labels.append(f"{base}[{first}:{last}]")
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("picture")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spares", help="spare settings, to draw the spare groups of the DEF on their grid")
    arguments = parser.parse_args()
    styles = dict(STYLES)
    key_entries = list(KEY_ENTRIES)
    if arguments.spares:
        styles = {}
        for name, style in STYLES.items():
            styles[name] = style
            if name == "core":
                styles.update(SPARE_STYLES)
        key_entries += SPARE_KEY_ENTRIES

    # Read the macro plan and the pin plan
    # The settings are sourced in a Tcl interpreter, so that their lists and patterns read as the flow reads them.
    print(f"floorplan_image: reading {arguments.settings}")
    tcl = tkinter.Tcl()
    tcl.call("source", arguments.settings)
    macro_plan = [tcl.splitlist(entry) for entry in tcl.splitlist(tcl.eval("set floorplan(macros)"))]
    pin_groups = {}
    for key in tcl.splitlist(tcl.eval("array names pins")):
        fields = tcl.splitlist(tcl.eval(f"set pins({key})"))
        if len(fields) % 2 == 0 and "ports" in fields[0::2]:
            group = dict(zip(fields[0::2], fields[1::2]))
            group["ports"] = list(tcl.splitlist(group["ports"]))
            pin_groups[key] = group
    channel_names = {group.get("channel") for group in pin_groups.values()}

    # Read the DEF with the kit's LEF
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(platform, "lef", name + ".lef")
             for name in ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.instance_property_name = "name"
    # Build the macros from their LEF, because the kit gives them a FOREIGN cell that is not read here
    config.macro_resolution_mode = 1
    outline_name = config.cell_outline_layer
    blockage_name = config.placement_blockage_layer
    source = db.Layout()
    print(f"floorplan_image: reading {arguments.definition}")
    # Keep the reader quiet about the routing and vias that are left out
    verbosity = tl.Logger.verbosity
    tl.Logger.set_verbosity(-1)
    source.read(arguments.definition, options)
    tl.Logger.set_verbosity(verbosity)
    top = source.top_cell()
    layers = {source.get_info(index).name: index for index in source.layer_indexes()}

    # Find the core
    core = top.dbbox_per_layer(layers[outline_name])
    side_x = core.width()
    side_y = core.height()
    origin = db.DVector(core.left, core.bottom)

    # Find the macros of the plan
    instances = [(instance.property("name"), instance) for instance in top.each_inst()]
    macros = []
    for pattern, _, column, row in macro_plan:
        found = [(name, instance) for name, instance in instances
                 if name is not None and tcl.call("string", "match", pattern, name)]
        if len(found) != 1:
            fail(f"macro pattern {pattern} matches {len(found)} instances")
        name, instance = found[0]
        cell = instance.cell
        transformation = instance.dcplx_trans
        box = transformation * cell.dbbox_per_layer(layers[outline_name])
        edges = []
        for layer_name, index in layers.items():
            if layer_name.endswith(".PIN") and not cell.bbox_per_layer(index).empty():
                pin_box = transformation * cell.dbbox_per_layer(index)
                edges.append((min(pin_box.width(), pin_box.height()), pin_box))
        size = re.search(r"\d+x\d+", cell.name)
        macros.append({
            "name": name, "box": box.moved(-origin), "column": column, "row": row,
            "orientation": ORIENTATIONS[instance.trans.rot], "size": size.group(0) if size else cell.name,
            "pin_edge": min(edges, key=lambda edge: edge[0])[1].moved(-origin) if edges else None,
        })
    print(f"floorplan_image: {len(macros)} macros")

    # Find the pins of the plan
    pins = {}
    for layer_name, index in layers.items():
        if layer_name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    pins.setdefault(shape.text_string, []).append(db.DPoint(shape.dtext.x, shape.dtext.y) - origin)
    for key, group in pin_groups.items():
        missing = [port for port in group["ports"] if port not in pins]
        if missing:
            fail(f"pin group {key} has no pin in the DEF for {' '.join(missing)}")
        group["positions"] = {port: pins[port][0] for port in group["ports"]}
    print(f"floorplan_image: {sum(len(group['ports']) for group in pin_groups.values())} pins in "
          f"{len(pin_groups)} groups")

    # Find the spare groups on the grid of the spare settings
    # The grid comes from the ECO's own procs, so that the regions are exactly those that it filled.
    spare_groups = []
    spare_regions = {}
    if arguments.spares:
        print(f"floorplan_image: reading {arguments.spares}")
        tcl.call("source", arguments.spares)
        tcl.eval(SPARE_QUERIES)
        tcl.call("set", "picture_macros", "")
        for index, macro in enumerate(macros):
            box = macro["box"].moved(origin)
            command = f"picture_macro_{index}"
            tcl.call("interp", "alias", "", command, "", "picture_box", command,
                     *(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top)))
            tcl.call("lappend", "picture_macros", macro["name"].replace("\\", ""), command)
        tcl.call("interp", "alias", "", "picture_core", "", "picture_box", "picture_core",
                 *(round(value * 1000) for value in (core.left, core.bottom, core.right, core.top)))
        halo = tcl.eval("set floorplan(halo)")
        regions_found = tcl.eval(f"spare_regions {halo}")
        for region, edges in zip(*[iter(tcl.splitlist(regions_found))] * 2):
            x1, y1, x2, y2 = (float(value) for value in tcl.splitlist(edges))
            spare_regions[region] = (db.DBox(x1, y1, x2, y2) & core).moved(-origin)

        # Place each group at the centre of its cells
        centres = {}
        for name, instance in instances:
            if name is not None and name.startswith("spare_"):
                centres.setdefault(name, instance.dbbox().center())
        missing = []
        for point in tcl.splitlist(tcl.eval(f"spare_points {halo}")):
            group, region = tcl.splitlist(point)[:2]
            cells = [centre for name, centre in centres.items() if name.startswith(group + "_")]
            if not cells:
                missing.append(group)
                continue
            x = sum(cell.x for cell in cells) / len(cells)
            y = sum(cell.y for cell in cells) / len(cells)
            spare_groups.append((group, region, db.DPoint(x, y) - origin, len(cells)))
        if missing:
            fail(f"no spare cells in the DEF for {' '.join(missing)}")
        per_region = ", ".join(f"{sum(1 for group in spare_groups if group[1] == region)} in {region}"
                               for region in spare_regions)
        print(f"floorplan_image: {len(spare_groups)} spare groups of "
              f"{sum(group[3] for group in spare_groups)} cells, {per_region}")

    # Work out the free standard-cell area
    dbu = source.dbu
    core_region = db.Region(db.Box(0, 0, round(side_x / dbu), round(side_y / dbu)))
    macro_region = db.Region()
    for macro in macros:
        macro_region.insert(macro["box"].to_itype(dbu))
    blockage_region = db.Region(top.begin_shapes_rec(layers[blockage_name])).moved(-origin.to_itype(dbu))
    free_region = core_region - blockage_region - macro_region
    keepout_region = (blockage_region & core_region) - macro_region
    print(f"floorplan_image: free standard-cell area {free_region.area() * dbu * dbu / 1e6:.3f} mm2")

    # Work out the channels
    west = [macro for macro in macros if macro["column"] == "west"]
    east = [macro for macro in macros if macro["column"] != "west"]
    west_right = max(macro["box"].right for macro in west)
    east_left = min(macro["box"].left for macro in east)

    def row_edge(macros_in_column, row, edge):
        values = [getattr(macro["box"], edge) for macro in macros_in_column if macro["row"] == row]
        return max(values) if edge == "top" else min(values)

    regions = {
        "V": db.DBox(west_right, 0, east_left, side_y),
        "U": db.DBox(east_left, row_edge(east, "middle", "top"), side_x, row_edge(east, "top", "bottom")),
        "L": db.DBox(east_left, row_edge(east, "bottom", "top"), side_x, row_edge(east, "middle", "bottom")),
        "hub": db.DBox(0, row_edge(west, "bottom", "top"), west_right, row_edge(west, "top", "bottom")),
    }

    # Order each group's ports north to south, then west to east
    label_lines = {}
    for key, group in pin_groups.items():
        order = sorted(group["ports"], key=lambda port: (-group["positions"][port].y, group["positions"][port].x))
        label_lines[key] = (group["layer"], compress_buses(order))

    # Set the scale from the label sizes
    sides = {}
    for key, group in pin_groups.items():
        point = next(iter(group["positions"].values()))
        distances = {"west": point.x, "east": side_x - point.x, "south": point.y, "north": side_y - point.y}
        sides[key] = min(distances, key=distances.get)
    margin = {"west": 20.0, "east": 20.0, "south": 20.0, "north": TITLE_SIZE * 2.5}
    for key, side in sides.items():
        header, names = label_lines[key]
        if side in ("west", "east"):
            width = max(text_width(line, PIN_SIZE) for line in [header] + names)
            margin[side] = max(margin[side], BAR_GAP + BAR_THICKNESS + LEADER_LENGTH + width + 12)
        else:
            margin[side] = max(margin[side], BAR_GAP + BAR_THICKNESS + LEADER_LENGTH
                               + 2 * LINE_SPACING * PIN_SIZE + 6)
    margin["south"] = max(margin["south"], KEY_SIZE * KEY_SPACING * len(key_entries) + 16)
    scale = (arguments.width - margin["west"] - margin["east"]) / side_x
    height = round(margin["south"] + margin["north"] + side_y * scale)
    pixel = 1.0 / scale

    # Make the picture's layout
    layout = db.Layout()
    layout.dbu = dbu
    picture = layout.create_cell(top.name + "_floorplan")
    layer = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}

    def add_text(layer_name, text, x, y, size, horizontal="left", vertical="bottom", rotated=False):
        shape = db.DText(text, db.DTrans(1 if rotated else 0, False, db.DVector(x, y)))
        shape.size = size * pixel
        shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[horizontal]
        shape.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[vertical]
        picture.shapes(layer[layer_name]).insert(shape)

        # Draw it again half a pixel along, because the stroke font is thin at this size
        along = db.DVector(0, 0.5 * pixel) if rotated else db.DVector(0.5 * pixel, 0)
        picture.shapes(layer[layer_name]).insert(shape.moved(along))

    # Draw the core, the free area and the macros
    picture.shapes(layer["core"]).insert(db.DBox(0, 0, side_x, side_y))
    picture.shapes(layer["free"]).insert(free_region.merged())
    picture.shapes(layer["keepout"]).insert(keepout_region.merged())
    occupied = []
    for macro in macros:
        box = macro["box"]
        picture.shapes(layer["macro"]).insert(box)

        # Mark the edge that carries the signal pins
        edge = macro["pin_edge"]
        if edge is not None:
            strip = PIN_EDGE_THICKNESS * pixel
            if edge.width() < edge.height():
                left = box.left if abs(edge.center().x - box.left) < abs(edge.center().x - box.right) \
                    else box.right - strip
                edge = db.DBox(left, edge.bottom, left + strip, edge.top)
            else:
                bottom = box.bottom if abs(edge.center().y - box.bottom) < abs(edge.center().y - box.top) \
                    else box.top - strip
                edge = db.DBox(edge.left, bottom, edge.right, bottom + strip)
            picture.shapes(layer["pin_edge"]).insert(edge)

        # Write the instance name, split at its first dot where it does not fit
        rotated = box.width() < box.height() / 2
        room = (box.height() if rotated else box.width()) * scale - 8
        depth = (box.width() if rotated else box.height()) * scale - 8
        name = macro["name"]
        lines = [(name, MACRO_SIZE)]
        if text_width(name, MACRO_SIZE) > room and "." in name:
            head, tail = name.split(".", 1)
            lines = [(head, MACRO_SIZE), ("." + tail, DETAIL_SIZE)]
        lines.append((f"{macro['size']}, {macro['orientation']}", DETAIL_SIZE))
        lines = [(text, min(size, room / (len(text) * CHARACTER_WIDTH))) for text, size in lines]
        total = sum(size * LINE_SPACING for _, size in lines)
        center = box.center()

        # Put the name beside a thin macro, on its pin side
        if total > depth:
            edge = macro["pin_edge"] or box
            if rotated:
                toward = 1 if edge.center().x >= center.x else -1
                across = (box.right if toward > 0 else box.left) + toward * (BAR_GAP * pixel + total * pixel / 2)
                center = db.DPoint(across, center.y)
                occupied.append(db.DBox(across - total * pixel / 2, 0, across + total * pixel / 2, side_y))
            else:
                toward = 1 if edge.center().y >= center.y else -1
                across = (box.top if toward > 0 else box.bottom) + toward * (BAR_GAP * pixel + total * pixel / 2)
                center = db.DPoint(center.x, across)
                occupied.append(db.DBox(0, across - total * pixel / 2, side_x, across + total * pixel / 2))

        offset = total / 2
        for text, size in lines:
            offset -= size * LINE_SPACING / 2
            if rotated:
                add_text("macro_text", text, center.x - offset * pixel, center.y, size, "center", "center",
                         rotated=True)
            else:
                add_text("macro_text", text, center.x, center.y + offset * pixel, size, "center", "center")
            offset -= size * LINE_SPACING / 2

    # Draw the spare regions and a square at each group's centre
    for box in spare_regions.values():
        picture.shapes(layer["spare_region"]).insert(box)
    half = SPARE_SIZE * pixel / 2
    for _, _, centre, _ in spare_groups:
        picture.shapes(layer["spare"]).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half,
                                                      centre.y + half))

    # Name the channels that the pin plan uses
    for name, box in regions.items():
        if name not in channel_names:
            continue
        label = name if len(name) > 1 else f"channel {name}"
        area = free_region & db.Region(box.to_itype(dbu))
        for taken in occupied:
            area -= db.Region(taken.to_itype(dbu))

        # Drop slivers narrower than the text before taking the largest piece
        reach = round(REGION_SIZE * pixel / dbu)
        pieces = list(area.sized(-reach).sized(reach).each_merged())
        center = box.center()
        if pieces:
            center = max(pieces, key=lambda piece: piece.area()).bbox().to_dtype(dbu).center()
        rotated = box.width() < box.height() / 2
        add_text("region_text", label, center.x, center.y, REGION_SIZE, "center", "center", rotated=rotated)

    # Mark each pin group's span and name its ports
    gap = BAR_GAP * pixel
    thickness = BAR_THICKNESS * pixel
    leader = LEADER_LENGTH * pixel
    line = PIN_SIZE * LINE_SPACING * pixel
    for key, group in pin_groups.items():
        header, names = label_lines[key]
        side = sides[key]
        positions = list(group["positions"].values())
        along = [point.y for point in positions] if side in ("west", "east") else [point.x for point in positions]
        low, high = min(along), max(along)
        if (high - low) * scale < BAR_LENGTH:
            middle = (low + high) / 2
            low, high = middle - BAR_LENGTH * pixel / 2, middle + BAR_LENGTH * pixel / 2
        middle = (low + high) / 2
        if side == "west":
            bar = db.DBox(-gap - thickness, low, -gap, high)
            start = db.DPoint(-gap - thickness, middle)
            end = db.DPoint(start.x - leader, middle)
        elif side == "east":
            bar = db.DBox(side_x + gap, low, side_x + gap + thickness, high)
            start = db.DPoint(side_x + gap + thickness, middle)
            end = db.DPoint(start.x + leader, middle)
        elif side == "south":
            bar = db.DBox(low, -gap - thickness, high, -gap)
            start = db.DPoint(middle, -gap - thickness)
            end = db.DPoint(middle, start.y - leader)
        else:
            bar = db.DBox(low, side_y + gap, high, side_y + gap + thickness)
            start = db.DPoint(middle, side_y + gap + thickness)
            end = db.DPoint(middle, start.y + leader)
        picture.shapes(layer["pin_bar"]).insert(bar)
        picture.shapes(layer["leader"]).insert(db.DEdge(start, end))

        # Stack the names beside a west or east group, north first
        if side in ("west", "east"):
            horizontal = "right" if side == "west" else "left"
            x = end.x - 3 * pixel if side == "west" else end.x + 3 * pixel
            lines = [header] + names
            top_y = middle + line * len(lines) / 2
            for index, text in enumerate(lines):
                add_text("pin_text", text, x, top_y - line * (index + 0.5), PIN_SIZE, horizontal, "center")
            continue

        # Write the names of a north or south group on one line, west first
        text = "  ".join(names)
        width = max(text_width(text, PIN_SIZE), text_width(header, PIN_SIZE)) * pixel
        x = min(max(middle, -margin["west"] * pixel + width / 2 + 4 * pixel),
                side_x + margin["east"] * pixel - width / 2 - 4 * pixel)
        if side == "north":
            add_text("pin_text", text, x, end.y + line * 0.5, PIN_SIZE, "center", "center")
            add_text("pin_text", header, x, end.y + line * 1.5, PIN_SIZE, "center", "center")
        else:
            add_text("pin_text", header, x, end.y - line * 0.5, PIN_SIZE, "center", "center")
            add_text("pin_text", text, x, end.y - line * 1.5, PIN_SIZE, "center", "center")

    # Write the title and the key
    add_text("text", f"{top.name}, {side_x:.2f} x {side_y:.2f} um", side_x + margin["east"] * pixel - 8 * pixel,
             side_y + margin["north"] * pixel - 8 * pixel, TITLE_SIZE, "right", "top")
    swatch = KEY_SIZE * pixel
    key_width = max(text_width(text, DETAIL_SIZE) for _, text in key_entries) * pixel + swatch * 2
    key_x = side_x + margin["east"] * pixel - key_width - 8 * pixel
    key_y = -margin["south"] * pixel + 8 * pixel
    for index, (style, text) in enumerate(reversed(key_entries)):
        y = key_y + index * swatch * KEY_SPACING
        picture.shapes(layer[style]).insert(db.DBox(key_x, y, key_x + swatch, y + swatch))
        add_text("text", text, key_x + swatch * 1.5, y + swatch / 2, DETAIL_SIZE, "left", "center")

    # Draw it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    # Take the sans stroke font, which scales with the text size
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = picture.name
    view.clear_layers()
    for number, (fill, frame, width) in enumerate(styles.values()):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(-margin["west"] * pixel, -margin["south"] * pixel, side_x + margin["east"] * pixel,
                     side_y + margin["north"] * pixel)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    view.save_image_with_options(arguments.picture, arguments.width, height, 0, 3, 0, target, False)
    print(f"floorplan_image: wrote {arguments.picture}, {arguments.width} x {height} px, "
          f"{os.path.getsize(arguments.picture) / 1000:.0f} kB")


if __name__ == "__main__":
    main()
