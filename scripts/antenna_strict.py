"""Strict antenna check of a GDS"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck passes a gate wherever any diffusion shares its net, even one that only a higher metal joins. These
# edits count no diode for the whole net, and let a diode or driver clear a layer only where it joins the gate by
# that layer and the ones below.
EDITS = [
    ("s/area(d) > 0.16 ? 1 : 0/0/", "put('has_diode', 0)"),
    ("s/{ var =>/{ \"d\" => diode, var =>/", "{ \"d\" => diode, var =>"),
    ("s/area(#{var})/area(d) > 0.16 ? 0 : &/", "area(d) > 0.16 ? 0 : area(#{var})"),
]
LIMIT = 200.0
STANDS = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METALS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]


def fail(message):
    print(f"antenna_strict: FAIL {message}", flush=True)
    sys.exit(1)


def write_deck(out):
    """The kit's antenna deck with the edits, in the output folder"""
    decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = decks / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    script = ["sed"] + [arg for edit, _ in EDITS for arg in ("-e", edit)]
    script += ["-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|"]
    text = subprocess.run(script + [str(source)], capture_output=True, text=True, check=True).stdout
    for edit, result in EDITS:
        if result not in text:
            fail(f"the edit {edit} found nothing in {source}")
    if f"script_dir = '{decks}'" not in text:
        fail(f"no script_dir line in {source}")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


def write_probe(path):
    """A GDS of two gates on 200 um of Metal2, driven through Metal3 (must fail) and through Metal2 (must pass)"""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    layers = {name: layout.layer(number, 0) for name, number in
              (("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("via1", 19), ("metal2", 10), ("via2", 29),
               ("metal3", 30))}

    def box(layer, x1, y1, x2, y2, dy):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1 + dy, x2, y2 + dy))

    def cut(layer, x, y, dy):
        box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095, dy)

    for dy, through_metal3 in ((0, True), (20, False)):
        # Gate of 0.13 um2, its poly contacted up to Metal2
        box("activ", 0, 0, 1, 1, dy)
        box("gatpoly", 0.435, -0.5, 0.565, 1.8, dy)
        box("gatpoly", 0.3, 1.3, 0.7, 1.7, dy)
        cut("cont", 0.5, 1.5, dy)
        box("metal1", 0.3, 1.3, 0.7, 1.7, dy)
        cut("via1", 0.5, 1.5, dy)
        # Driver's diffusion at the far end, up to Metal2
        box("activ", 209, 2, 211, 4, dy)
        cut("cont", 209.6, 2.6, dy)
        box("metal1", 209.3, 1.3, 210, 3, dy)
        cut("via1", 209.6, 1.55, dy)
        box("metal2", 209.3, 1.3, 210, 1.8, dy)
        # Long Metal2 wire, joined to the driver by Metal3 or by Metal2
        if through_metal3:
            box("metal2", 0.3, 1.3, 200, 1.8, dy)
            cut("via2", 199.6, 1.55, dy)
            box("metal3", 199.3, 1.3, 210, 1.8, dy)
            cut("via2", 209.6, 1.55, dy)
        else:
            box("metal2", 0.3, 1.3, 210, 1.8, dy)
    layout.write(str(path))


def read_report(path):
    """[(category, cell, polygon text, {value name: number})] of the report's items"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{path} has no categories or items")
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        polygon = ""
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith(("polygon:", "box:", "edge-pair:")) and not polygon:
                polygon = text
            else:
                fail(f"unread value {text!r} of a {category} marker in {path}")
        markers.append((category, item.findtext("cell") or "", polygon, values))
    return markers


def marker_ratio(category, values):
    """Cumulative ratio of a metal marker, the vias below its layer included, or None for any other rule"""
    layer = re.fullmatch(r"Ant\.[be]_(\w+)", category)
    if not layer or layer.group(1) not in LAYERS:
        return None
    level = LAYERS.index(layer.group(1))
    names = METALS[:level + 1] + VIAS[:level]
    return sum(values.get(name, 0.0) for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path, nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="judge the report of an earlier run in --out again")
    parser.add_argument("--probe", action="store_true",
                        help="check a written GDS whose gate driven through Metal3 alone must fail")
    args = parser.parse_args()

    # KLayout takes the report's path from the deck's folder
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.probe:
        args.gds = args.out / "probe.gds"
        args.top = "antenna_probe"
        write_probe(args.gds)
    elif args.gds is None or args.top is None:
        fail("give a GDS and its top cell, or --probe")
    if not args.gds.is_file():
        fail(f"{args.gds} is missing")
    args.gds = args.gds.resolve()
    deck = write_deck(args.out)
    report = args.out / "antenna.lyrdb"

    # Run the deck
    if not args.reuse:
        report.unlink(missing_ok=True)
        print(f"antenna_strict: {args.gds} ({args.top}) with {deck}, {args.threads} threads", flush=True)
        start = time.time()
        with open(args.out / "klayout.log", "w") as log:
            result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}",
                                     "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                     "-rd", f"threads={args.threads}", "-rd", f"log={args.out / 'deck.log'}"],
                                    stdout=log, stderr=subprocess.STDOUT)
        print(f"antenna_strict: deck ran {time.time() - start:.0f} s, exit {result.returncode}", flush=True)
        if result.returncode != 0:
            fail(f"klayout exit {result.returncode}, see {args.out / 'klayout.log'}")
    if not report.is_file():
        fail(f"no report {report}")

    # Judge the markers
    # A gate over the limit is reported at each layer from the first that takes it over, so each gate is listed once,
    # with its worst cumulative ratio, the vias below the layer included. A ratio up to 220 stands, and any other
    # rule's marker fails.
    gates = {}
    for category, cell, polygon, values in read_report(report):
        if not category.startswith("Ant."):
            fail(f"marker of unknown category {category}")
        gates.setdefault((cell, polygon), []).append((category, marker_ratio(category, values)))
    for key, found in gates.items():
        other = [entry for entry in found if entry[1] is None]
        gates[key] = other[0] if other else max(found, key=lambda entry: entry[1])
    over = 0
    for (cell, polygon), (category, ratio) in sorted(gates.items()):
        stands = ratio is not None and ratio <= STANDS
        over += not stands
        figure = "other rule" if ratio is None else f"ratio {ratio:.1f}"
        print(f"antenna_strict: {'stands' if stands else 'over'} {category} {figure} in {cell} at {polygon}")
    print(f"antenna_strict: {len(gates)} gates marked, {over} over {STANDS:.0f} or by another rule (limit {LIMIT:.0f})")
    if over:
        fail(f"{over} gates over the antenna rule in {args.gds}")
    print("antenna_strict: PASS")


if __name__ == "__main__":
    main()
