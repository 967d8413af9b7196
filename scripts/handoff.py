#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LIB_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
MODES = ("func", "shift")

# Build and sign-off folders of each level in each release
RELEASES = {"1.0": {"lec_core": "lec_core", "kupa_lec": "kupa_lec"},
            "1.1": {"lec_core": "lec_core_bypass", "kupa_lec": "kupa_lec_bypass"},
            "1.2": {"lec_core": "lec_core_spares", "kupa_lec": "kupa_lec_spares"},
            "1.3": {"lec_core": "lec_core_overrun", "kupa_lec": "kupa_lec_overrun"},
            "1.4": {"lec_core": "lec_core_reframe", "kupa_lec": "kupa_lec_reframe"},
            "1.5": {"lec_core": "lec_core_select", "kupa_lec": "kupa_lec_select"}}

# A netlist written more than this long apart from its database comes from another run of the final stage
NETLIST_SKEW_S = 120.0


def log(message):
    print(f"handoff: {message}", flush=True)


def fail(message):
    print(f"handoff: ERROR {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


# List the views of each level
# Each entry is (view, corner, mode, source, name in the hand-off folder).
def view_list(build, folders):
    core = build / folders["lec_core"]
    chip = build / folders["kupa_lec"]
    core_signoff = build / "signoff" / folders["lec_core"]
    chip_signoff = build / "signoff" / folders["kupa_lec"]
    views = {"lec_core": [], "kupa_lec": []}

    views["lec_core"].append(("gds", "-", "-", core / "final.gds", "lec_core.gds"))
    views["lec_core"].append(("lef", "-", "-", core / "views" / "lec_core_abstract.lef", "lec_core.lef"))
    for corner, short in LIB_CORNERS.items():
        views["lec_core"].append(("liberty", corner, "both", core / "views" / f"lec_core_{short}.lib",
                                  f"lec_core_{short}.lib"))
        for mode in MODES:
            views["lec_core"].append(("liberty", corner, mode, core / "views" / "modes" /
                                      f"lec_core_{short}_{mode}.lib", f"lec_core_{short}_{mode}.lib"))
    views["lec_core"].append(("netlist", "-", "-", core / "final.v", "lec_core.v"))
    views["lec_core"].append(("netlist with supplies", "-", "-", core / "final_pg.v", "lec_core_pg.v"))
    for corner, name in CORNERS.items():
        views["lec_core"].append(("spef", corner, "-", core_signoff / "parasitics" / f"{name}.spef",
                                  f"lec_core_{LIB_CORNERS[corner]}.spef"))
    for mode in MODES:
        sdc = Path("constraints") / f"lec_core_{mode}.sdc"
        views["lec_core"].append(("sdc", "-", mode, sdc, sdc.name))

    views["kupa_lec"].append(("gds", "-", "-", chip / "final.gds", "kupa_lec.gds"))
    views["kupa_lec"].append(("netlist", "-", "-", chip / "final.v", "kupa_lec.v"))
    for corner, name in CORNERS.items():
        views["kupa_lec"].append(("spef", corner, "-", chip_signoff / "parasitics" / f"{name}.spef",
                                  f"kupa_lec_{LIB_CORNERS[corner]}.spef"))
    for mode in MODES:
        sdc = Path("constraints") / f"kupa_lec_{mode}.sdc"
        views["kupa_lec"].append(("sdc", "-", mode, sdc, sdc.name))
    return views


# Read a level's sign-off record
def signoff_record(build, folder):
    path = build / "signoff" / folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off record {path}, run make signoff-{folder}-run first")
    record = json.loads(path.read_text())
    if "inputs" not in record or "verdict" not in record:
        fail(f"{path} has no inputs or verdict")
    return record


# Find the signed-off copy of a committed file
# The working copy is used when it is the one signed off, else the committed one, else the view fails.
def committed_content(path, wanted):
    if sha256(path) == wanted:
        return None
    committed = git("show", f"HEAD:{path.as_posix()}")
    if hashlib.sha256(committed).hexdigest() == wanted:
        log(f"{path} differs from the signed-off copy, taking it from HEAD")
        return committed
    fail(f"{path} matches neither the signed-off copy nor HEAD")


# Check the chip's stream in KLayout
def check_chip_gds(path, pad_count):
    try:
        import klayout.db as db
    except ImportError:
        fail("no klayout.db module, run this script with the kit's Python ($PYTHON_EXE)")
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    log(f"reading {path} in KLayout")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "kupa_lec":
        fail(f"{path}: top cells {[cell.name for cell in tops]}, expected kupa_lec alone")
    top = tops[0]
    children = {}
    for instance in top.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.size()
    pads = sum(count for name, count in children.items() if name.startswith("sg13g2_IOPad"))
    bonds = children.get("bondpad_70x70", 0)
    partition = children.get("lec_core", 0)
    if partition != 1 or layout.cell("lec_core").is_empty():
        fail(f"{path}: {partition} instances of lec_core, or an empty one")
    if pads != pad_count or bonds != pad_count:
        fail(f"{path}: {pads} pad cells and {bonds} bond pads, expected {pad_count} each")

    # Find the seal ring, flat in the top cell on EdgeSeal
    seal = db.Region(top.shapes(layout.layer(39, 0)))
    die = top.dbbox()
    ring = seal.bbox().to_dtype(layout.dbu)
    if seal.is_empty() or ring.width() < 0.97 * die.width() or seal.area() > 0.1 * seal.bbox().area():
        fail(f"{path}: no seal ring on EdgeSeal (39/0) around the die")
    log(f"chip GDS: one top cell kupa_lec, 1 lec_core, {pads} pad cells, {bonds} bond pads, "
        f"seal ring {ring.width():.1f} um across a {die.width():.1f} um die")


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views")
    parser.add_argument("--build", default="build", help="build folder to take the views from")
    parser.add_argument("--out", default="build/handoff", help="hand-off folder, emptied first")
    parser.add_argument("--release", default="1.0", choices=sorted(RELEASES), help="release whose views to collect")
    parser.add_argument("--check-gds", help="only check that this chip stream reads in KLayout")
    args = parser.parse_args()
    if args.check_gds:
        check_chip_gds(Path(args.check_gds), 56)
        return
    build = Path(args.build)
    out = Path(args.out)
    folders = RELEASES[args.release]
    log(f"release {args.release}: {', '.join(folders.values())}")

    # Find every view
    views = view_list(build, folders)
    missing = []
    for level, entries in views.items():
        for view, corner, mode, source, _ in entries:
            if not source.is_file() or source.stat().st_size == 0:
                missing.append(f"{level} {view} {corner} {mode}: {source}")
    for item in missing:
        log(f"missing or empty {item}")
    if missing:
        fail(f"{len(missing)} views missing or empty")
    log(f"found {sum(len(entries) for entries in views.values())} views")

    # Hold the build to the sign-off records
    # Every build file that a sign-off read must be unchanged since, so its parasitics belong to this database.
    head = git("rev-parse", "HEAD").decode().strip()
    records = {}
    commits = {}
    contents = {}
    for level, entries in views.items():
        record = signoff_record(build, folders[level])
        records[level] = record
        if f"build/{folders[level]}/final.odb" not in record["inputs"]:
            fail(f"the sign-off of {level} did not read build/{folders[level]}/final.odb")
        for name, digest in record["inputs"].items():
            if not name.startswith("build/"):
                continue
            path = build / Path(name).relative_to("build")
            if not path.is_file() or sha256(path) != digest:
                fail(f"{path} changed after the sign-off of {level}, run make signoff-{folders[level]}-run again")
        database = build / folders[level] / "final.odb"
        for view, corner, mode, source, _ in entries:
            if view.startswith("netlist") and abs(source.stat().st_mtime - database.stat().st_mtime) > NETLIST_SKEW_S:
                fail(f"{source} was not written with {database}")
            if view == "liberty" and source.stat().st_mtime < database.stat().st_mtime:
                fail(f"{source} is older than {database}")
            if view == "sdc":
                if source.as_posix() not in record["inputs"]:
                    fail(f"the sign-off of {level} did not read {source}")
                contents[source] = committed_content(source, record["inputs"][source.as_posix()])

        # Find the commit of the signed-off sources
        changed = []
        for name, digest in record["inputs"].items():
            if name.startswith("build/"):
                continue
            committed = subprocess.run(["git", "show", f"HEAD:{name}"], capture_output=True)
            if committed.returncode != 0 or hashlib.sha256(committed.stdout).hexdigest() != digest:
                changed.append(name)
        commits[level] = head if not changed else f"{head}-dirty"
        for name in changed:
            log(f"{level}: signed-off {name} differs from HEAD")
        log(f"{level}: build matches its sign-off, {record['verdict']}, sources at {commits[level]}")
        if record["verdict"] != "PASS":
            log(f"{level}: the sign-off did not pass, so these views are not signed off")

    # Check the chip's stream
    check_chip_gds(build / folders["kupa_lec"] / "final.gds", 56)

    # Copy the views
    if out.exists():
        shutil.rmtree(out)
    rows = []
    for level, entries in views.items():
        (out / level).mkdir(parents=True)
        for view, corner, mode, source, name in entries:
            target = out / level / name
            if contents.get(source) is None:
                shutil.copyfile(source, target)
            else:
                target.write_bytes(contents[source])
            rows.append({"file": target.relative_to(out).as_posix(), "release": args.release, "level": level,
                         "view": view, "corner": corner, "mode": mode, "source": source.as_posix(),
                         "bytes": target.stat().st_size,
                         "sha256": sha256(target), "commit": commits[level], "signoff": records[level]["verdict"]})
            log(f"{level} {view:21s} {corner:7s} {mode:5s} {target}")

    # Write the manifest
    manifest = out / "manifest.csv"
    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    log(f"wrote {manifest} with {len(rows)} files")
    log("the chip needs no LEF or Liberty of its own, because no design instantiates it")
    verdicts = ", ".join(f"{level} {record['verdict']}" for level, record in records.items())
    log(f"collected {len(rows)} views (sign-off: {verdicts})")


if __name__ == "__main__":
    main()
