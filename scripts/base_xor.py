"""Base-layer XOR of two releases' GDS"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Metal1 to Metal5 and Via1 to Via4, every datatype: the layers that a metal-only change may touch
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5"}


def fail(message):
    print(f"base_xor: FAIL {message}")
    sys.exit(1)


def move_one_shape(source, target, layer):
    """Write a copy of a GDS with one shape of a base layer moved by 1 um"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    index = layout.find_layer(layer, 0)
    if index is None:
        fail(f"{source} has no layer {layer}/0")
    top = layout.top_cell()
    for cell in [top] + [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]:
        shapes = cell.shapes(index)
        for shape in shapes.each():
            shape.transform(db.Trans(db.Vector(int(1 / layout.dbu), 0)))
            print(f"base_xor: moved one {layer}/0 shape of cell {cell.name} by 1 um in {target}")
            layout.write(str(target))
            return
    fail(f"{source} has no shape on {layer}/0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", type=Path)
    parser.add_argument("old", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--move-shape", type=int, metavar="LAYER",
                        help="compare a copy of OLD with one shape of LAYER moved, which must fail")
    args = parser.parse_args()

    for path in (args.new, args.old):
        if not path.is_file():
            fail(f"{path} is missing")
    args.out.mkdir(parents=True, exist_ok=True)
    new = args.new
    if args.move_shape is not None:
        new = args.out / "moved.gds"
        move_one_shape(args.old, new, args.move_shape)

    # Compare hierarchically
    print(f"base_xor: XOR of {new} against {args.old}")
    result = subprocess.run(["strmxor", "-u", "-n", str(args.threads), str(new), str(args.old),
                             str(args.out / "xor.oas")], capture_output=True, text=True)
    (args.out / "strmxor.log").write_text(result.stdout + result.stderr)
    text = result.stdout
    if result.returncode not in (0, 1) and "Result summary" not in text:
        fail(f"strmxor stopped with status {result.returncode}: {result.stderr.strip()[-300:]}")
    if "Result summary" not in text:
        if result.returncode == 0 and re.search(r"no differences", text, re.I):
            differences = []
        else:
            fail(f"no result summary from strmxor (status {result.returncode})")
    else:
        differences = []
        table = text.split("Result summary", 1)[1]
        for line in table.splitlines():
            match = re.match(r"\s*(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)", line)
            if match:
                differences.append(tuple(int(value) for value in match.groups()))
            elif re.match(r"\s*\d", line):
                fail(f"unparsed line of the strmxor summary: {line.strip()}")
        if not differences and result.returncode != 0:
            fail(f"strmxor reports differences (status {result.returncode}) but none was parsed")

    # Judge each layer
    base = []
    for layer, datatype, hierarchical, flat in differences:
        kind = METAL_LAYERS.get(layer)
        if kind:
            print(f"base_xor: {layer}/{datatype} ({kind}) differs in {flat} shapes, allowed")
        else:
            print(f"base_xor: {layer}/{datatype} differs in {flat} shapes")
            base.append(f"{layer}/{datatype}")
    if base:
        fail(f"{len(base)} layers outside Metal1 to Metal5 and their vias differ: {' '.join(base)}")
    print("base_xor: PASS every layer outside Metal1 to Metal5 and their vias is equal")


if __name__ == "__main__":
    main()
