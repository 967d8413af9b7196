#!/usr/bin/env python3
# Bond diagram of the chip

import argparse
import math
import os
import re
import struct
import sys
import zlib
from pathlib import Path

# Lead frames of the 56-lead QFN, in um from the package centre
# Kupa-LEC uses the 8 x 8 mm body at 0.5 mm pitch. Kupa-LEC-64's smaller die goes into the 7 x 7 mm body at 0.4 mm
# pitch, because its corner wires to the 8 x 8 mm leads would be longer than 3 mm.
FRAMES = {
    "8x8": {"body": 8000.0, "pitch": 500.0, "lead_width": 250.0, "lead_length": 400.0, "die_attach_pad": 4500.0},
    "7x7": {"body": 7000.0, "pitch": 400.0, "lead_width": 200.0, "lead_length": 400.0, "die_attach_pad": 5100.0},
}
LEADS_PER_SIDE = 14

# Wire limits
MAX_LENGTH = 3000.0
MAX_ANGLE = 45.0

# Chips, each with its frame, its generated block of the pad document and the make target that builds its DEF
CHIPS = {
    "kupa_lec": {"frame": "8x8", "block": "Bond table", "target": "chip"},
    "kupa_lec64": {"frame": "7x7", "block": "Kupa-LEC-64 bond table", "target": "chip64"},
}

SIDES = ("west", "south", "east", "north")


def fail(message):
    print(f"bond_diagram: ERROR {message}")
    sys.exit(1)


# Find one statement or section of a DEF
def find(pattern, text, what):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {what}")
    return match


# Read the bond pads from the chip's DEF
def read_def(path, bond_size):
    text = path.read_text()
    units = float(find(r"^UNITS DISTANCE MICRONS (\d+) ;", text, "UNITS").group(1))
    corners = find(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, "DIEAREA").groups()
    die = [float(value) / units for value in corners]

    components = find(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, "COMPONENTS").group(1)
    cells = {}
    bonds = {}
    placements = re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components, re.M)
    for name, cell, x, y in placements:
        cells[name] = cell
        if name.startswith("IO_BOND_"):
            bonds[name] = (float(x) / units + bond_size / 2, float(y) / units + bond_size / 2)

    special = find(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, "SPECIALNETS").group(1)
    signals = {}
    for statement in re.split(r"\n\s*- ", special):
        net = statement.split()[0] if statement.strip() else ""
        port = re.search(r"\( PIN (\S+) \)", statement)
        for bond in re.findall(r"\( (IO_BOND_\S+) pad \)", statement):
            signals[bond] = port.group(1) if port else net

    pads = []
    for bond, (x, y) in bonds.items():
        instance = bond[len("IO_BOND_"):]
        if instance not in cells:
            fail(f"bond pad {bond} has no pad cell {instance}")
        if bond not in signals:
            fail(f"bond pad {bond} is on no net")
        pads.append({"instance": instance.split(".")[0], "cell": cells[instance], "signal": signals[bond],
                     "x": x, "y": y})
    return die, pads


# Read the bond pad's size from its LEF
def bond_pad_size(path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text())
    if not match or match.group(1) != match.group(2):
        fail(f"no square SIZE in {path}")
    return float(match.group(1))


# Number the pads counterclockwise from the north end of the west side
def number_pads(die, pads):
    x_low, y_low, x_high, y_high = die
    for pad in pads:
        distances = {"west": pad["x"] - x_low, "south": pad["y"] - y_low, "east": x_high - pad["x"],
                     "north": y_high - pad["y"]}
        pad["side"] = min(distances, key=distances.get)
    order = {"west": lambda pad: -pad["y"], "south": lambda pad: pad["x"], "east": lambda pad: pad["y"],
             "north": lambda pad: -pad["x"]}
    numbered = []
    for index, side in enumerate(SIDES):
        row = sorted((pad for pad in pads if pad["side"] == side), key=order[side])
        if len(row) != LEADS_PER_SIDE:
            fail(f"{side} side has {len(row)} bond pads, the package has {LEADS_PER_SIDE} leads a side")
        for position, pad in enumerate(row):
            pad["pin"] = index * LEADS_PER_SIDE + position + 1
            pad["slot"] = position
            numbered.append(pad)
    return numbered


# Give the lead-tip line's distance from the package centre
def lead_tip(frame):
    return frame["body"] / 2 - frame["lead_length"]


# Find each lead's tip and the wire to it
def bond_wires(die, pads, frame):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    tip_line = lead_tip(frame)
    for pad in pads:
        offset = (pad["slot"] - (LEADS_PER_SIDE - 1) / 2) * frame["pitch"]
        tip = {"west": (-tip_line, -offset), "south": (offset, -tip_line), "east": (tip_line, offset),
               "north": (-offset, tip_line)}[pad["side"]]
        pad["pad"] = (pad["x"] - centre_x, pad["y"] - centre_y)
        pad["tip"] = tip
        across_x = pad["side"] in ("west", "east")
        dx = tip[0] - pad["pad"][0]
        dy = tip[1] - pad["pad"][1]
        across, along = (dx, dy) if across_x else (dy, dx)
        pad["length"] = math.hypot(dx, dy)
        pad["angle"] = math.degrees(math.atan2(abs(along), abs(across)))
        pad["ok"] = pad["length"] <= MAX_LENGTH and pad["angle"] <= MAX_ANGLE
    return pads


# Give a pad cell's direction
def direction(cell):
    if "IOPadIn" in cell:
        return "in"
    if "IOPadOut" in cell:
        return "out"
    return "supply"


# Give the markers of a generated block
def markers(name):
    return f".. {name} begins here.", f".. {name} ends here."


# Write the generated block of the pad document
def table_block(pads, frame, chip):
    begin, end = markers(chip["block"])
    lines = [
        begin,
        "",
        "This block is generated by ``scripts/bond_diagram.py`` from the chip's final DEF, written by "
        f"``make {chip['target']}``.",
        "Coordinates are in um from the die centre, which is also the package centre, with x to the east and y to the",
        "north.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Lead frame and limit",
        "     - Value",
    ]
    rows = [
        ("Package", f"QFN, {frame['body'] / 1000:.1f} x {frame['body'] / 1000:.1f} mm body, "
                    f"{4 * LEADS_PER_SIDE} leads"),
        ("Leads", f"{LEADS_PER_SIDE} a side at {frame['pitch'] / 1000:.2f} mm pitch, "
                  f"{frame['lead_width'] / 1000:.2f} mm wide, {frame['lead_length'] / 1000:.2f} mm long"),
        ("Lead-tip line", f"{lead_tip(frame) / 1000:.2f} mm from the package centre"),
        ("Die-attach pad", f"{frame['die_attach_pad'] / 1000:.1f} x {frame['die_attach_pad'] / 1000:.1f} mm"),
        ("Wire length", f"at most {MAX_LENGTH / 1000:.1f} mm"),
        ("Wire angle from the die edge's perpendicular", f"at most {MAX_ANGLE:.0f} degrees"),
        ("Longest wire", f"{max(pad['length'] for pad in pads) / 1000:.3f} mm"),
        ("Steepest wire", f"{max(pad['angle'] for pad in pads):.1f} degrees"),
    ]
    for item, value in rows:
        lines += [f"   * - {item}", f"     - {value}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Side",
        "     - Instance",
        "     - Cell (``sg13g2_``)",
        "     - Signal",
        "     - Direction",
        "     - Bond pad (um)",
        "     - Lead tip (um)",
        "     - Wire (um)",
        "     - Angle (deg)",
    ]
    for pad in pads:
        signal = pad["signal"] if direction(pad["cell"]) == "supply" else f"``{pad['signal']}``"
        lines += [
            f"   * - {pad['pin']}",
            f"     - {pad['side']}",
            f"     - ``{pad['instance']}``",
            f"     - {pad['cell'].replace('sg13g2_', '')}",
            f"     - {signal}",
            f"     - {direction(pad['cell'])}",
            f"     - {pad['pad'][0]:.0f}, {pad['pad'][1]:.0f}",
            f"     - {pad['tip'][0]:.0f}, {pad['tip'][1]:.0f}",
            f"     - {pad['length']:.0f}",
            f"     - {pad['angle']:.1f}",
        ]
    lines += ["", end]
    return "\n".join(lines)


# Digits of 3 by 5 pixels for the lead numbers
DIGITS = {
    "0": ("111", "101", "101", "101", "111"), "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"), "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"), "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"), "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"), "9": ("111", "101", "111", "001", "111"),
}


class Picture:
    def __init__(self, size, span):
        self.size = size
        self.scale = size / span
        self.pixels = bytearray(b"\xff" * (size * size * 3))

    def point(self, x, y):
        return int(round(self.size / 2 + x * self.scale)), int(round(self.size / 2 - y * self.scale))

    def dot(self, column, row, colour):
        if 0 <= column < self.size and 0 <= row < self.size:
            index = (row * self.size + column) * 3
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x1, y1, x2, y2, colour, fill=True):
        left, top = self.point(min(x1, x2), max(y1, y2))
        right, bottom = self.point(max(x1, x2), min(y1, y2))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                if fill or row in (top, bottom) or column in (left, right):
                    self.dot(column, row, colour)

    def line(self, x1, y1, x2, y2, colour):
        start = self.point(x1, y1)
        stop = self.point(x2, y2)
        steps = max(abs(stop[0] - start[0]), abs(stop[1] - start[1]), 1)
        for step in range(steps + 1):
            column = start[0] + (stop[0] - start[0]) * step / steps
            row = start[1] + (stop[1] - start[1]) * step / steps
            self.dot(int(round(column)), int(round(row)), colour)

    def text(self, x, y, string, colour, zoom=2):
        column, row = self.point(x, y)
        column -= len(string) * 4 * zoom // 2
        row -= 5 * zoom // 2
        for character in string:
            for line_index, bits in enumerate(DIGITS[character]):
                for bit_index, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(zoom):
                            for dx in range(zoom):
                                self.dot(column + bit_index * zoom + dx, row + line_index * zoom + dy, colour)
            column += 4 * zoom

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.size * 3:(row + 1) * self.size * 3])
                        for row in range(self.size))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        header = struct.pack(">IIBBBBB", self.size, self.size, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                         + chunk(b"IEND", b""))


# Draw the package, die, pads and wires
def draw(die, pads, frame, path, size):
    picture = Picture(size, frame["body"] + 1400)
    half = frame["body"] / 2
    picture.box(-half, -half, half, half, (120, 120, 120), fill=False)
    half_pad = frame["die_attach_pad"] / 2
    picture.box(-half_pad, -half_pad, half_pad, half_pad, (225, 225, 225))
    half_die = (die[2] - die[0]) / 2
    picture.box(-half_die, -half_die, half_die, half_die, (170, 200, 230))
    for pad in pads:
        tip_x, tip_y = pad["tip"]
        width = frame["lead_width"] / 2
        if pad["side"] in ("west", "east"):
            outer = tip_x + math.copysign(frame["lead_length"], tip_x)
            picture.box(tip_x, tip_y - width, outer, tip_y + width, (190, 160, 60))
            label = (outer + math.copysign(260, tip_x), tip_y)
        else:
            outer = tip_y + math.copysign(frame["lead_length"], tip_y)
            picture.box(tip_x - width, tip_y, tip_x + width, outer, (190, 160, 60))
            label = (tip_x, outer + math.copysign(260, tip_y))
        picture.text(*label, str(pad["pin"]), (0, 0, 0))
        pad_x, pad_y = pad["pad"]
        picture.box(pad_x - 35, pad_y - 35, pad_x + 35, pad_y + 35, (60, 60, 160))
        colour = (0, 140, 0) if pad["ok"] else (220, 0, 0)
        picture.line(pad_x, pad_y, tip_x, tip_y, colour)
    picture.write(path)


def main():
    parser = argparse.ArgumentParser(description="Bond table and diagram of the chip")
    parser.add_argument("--chip", choices=sorted(CHIPS), default="kupa_lec",
                        help="chip, which sets the defaults of the DEF, frame, picture and generated block")
    parser.add_argument("--frame", choices=sorted(FRAMES), help="lead frame, in place of the chip's own")
    parser.add_argument("--def", dest="def_file", help="chip's final DEF")
    parser.add_argument("--bond-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                           "lef", "bondpad_70x70.lef"))
    parser.add_argument("--doc", default="doc/pads.rst", help="document whose generated block is rewritten")
    parser.add_argument("--png")
    parser.add_argument("--size", type=int, default=640, help="picture size in pixels")
    args = parser.parse_args()
    chip = CHIPS[args.chip]
    frame_name = args.frame or chip["frame"]
    frame = FRAMES[frame_name]
    args.def_file = args.def_file or f"build/{args.chip}/final.def"
    args.png = args.png or f"runs/{args.chip}_bond.png"

    # Read the chip
    def_path = Path(args.def_file)
    lef_path = Path(args.bond_lef)
    doc_path = Path(args.doc)
    for path in (def_path, lef_path, doc_path):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    print(f"bond_diagram: reading {def_path}")
    if args.chip != "kupa_lec" or args.frame:
        print(f"bond_diagram: {args.chip} on the {frame_name} mm frame, lead tips {lead_tip(frame):.0f} um from the "
              f"centre at {frame['pitch']:.0f} um pitch")
    die, pads = read_def(def_path, bond_pad_size(lef_path))
    if len(pads) != 4 * LEADS_PER_SIDE:
        fail(f"{len(pads)} bond pads, the package has {4 * LEADS_PER_SIDE} leads")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 0.001:
        fail("the die is not square")
    pads = bond_wires(die, number_pads(die, pads), frame)

    # Report every wire
    for pad in pads:
        mark = "" if pad["ok"] else "  OVER LIMIT"
        print(f"bond_diagram: pin {pad['pin']:2d} {pad['side']:5s} {pad['signal']:12s} "
              f"{pad['length']:6.0f} um {pad['angle']:5.1f} deg{mark}")
    longest = max(pads, key=lambda pad: pad["length"])
    steepest = max(pads, key=lambda pad: pad["angle"])
    print(f"bond_diagram: longest wire {longest['length']:.0f} um (pin {longest['pin']}), limit {MAX_LENGTH:.0f} um")
    print(f"bond_diagram: steepest wire {steepest['angle']:.1f} deg (pin {steepest['pin']}), limit {MAX_ANGLE:.0f} deg")

    # Draw the diagram
    png_path = Path(args.png)
    png_path.parent.mkdir(parents=True, exist_ok=True)
    draw(die, pads, frame, png_path, args.size)
    print(f"bond_diagram: wrote {png_path} ({png_path.stat().st_size} bytes)")

    bad = [pad for pad in pads if not pad["ok"]]
    if bad:
        fail(f"{len(bad)} wires over the limits (pins {', '.join(str(pad['pin']) for pad in bad)}), "
             f"{args.doc} left as it was")

    # Rewrite the generated block
    begin, end = markers(chip["block"])
    text = doc_path.read_text()
    if text.count(begin) != 1 or text.count(end) != 1:
        fail(f"{doc_path} has no single generated block")
    head, rest = text.split(begin)
    tail = rest.split(end)[1]
    doc_path.write_text(head + table_block(pads, frame, chip) + tail)
    print(f"bond_diagram: wrote the bond table into {doc_path}")
    print(f"bond_diagram: PASS {len(pads)} wires within limits")


if __name__ == "__main__":
    main()
