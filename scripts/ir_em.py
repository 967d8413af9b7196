#!/usr/bin/env python3
# Static drop and current density of the supply nets

import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SUPPLY_V = 1.2
BUCKET_UM = 25.0
TOLERANCE_UM = 0.002
# The solver splits a via array wider than its node pitch (10 um at most) into cuts and merges each cut's nodes
# with grid nodes up to that pitch away, so a via segment's ends can lie that far from the array.
VIA_REACH_UM = 10.0

DUMP = r"""
read_db $::env(IR_EM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IR_EM_SHAPES) w]
proc um {value} { format %.4f [expr {$value / $::dbu}] }
proc rect {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  puts $out [join [list net $name [$net getSigType]] \t]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[rect $box]] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts 0
      set layer ""
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getType] ne "CUT"} continue
        set layer [[$cut getTechLayer] getName]
        incr cuts
      }
      puts $out [join [list via $name $layer [um $x] [um $y] $cuts {*}[rect $box]] \t]
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[rect $box]] \t]
      }
    }
  }
  foreach term [$net getITerms] {
    set kind [expr {[[[$term getInst] getMaster] isBlock] ? "wire" : "cellpin"}]
    foreach shape [$term getGeometries] {
      lassign $shape layer box
      puts $out [join [list $kind $name [$layer getName] {*}[rect $box]] \t]
    }
  }
}
close $out
puts "ir_em: shapes written"
"""

ANALYSE = r"""
read_db $::env(IR_EM_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the kit's resistances
foreach {layer ohms} $::env(IR_EM_OHMS) { [$tech findLayer $layer] setResistance $ohms }

# Check the feed points
# The analysis feeds each net at its block pins, which must all stand on pad cells.
foreach name $::env(IR_EM_NETS) {
  set net [$block findNet $name]
  set count 0
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { foreach box [$pin getBoxes] {
    set on_pad 0
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[string match PAD* [[$inst getMaster] getType]] && [$cell xMin] <= [$box xMin] && [$cell yMin] <= [$box yMin]
          && [$cell xMax] >= [$box xMax] && [$cell yMax] >= [$box yMax]} { set on_pad 1 }
    }
    if {!$on_pad} { error "a pin of $name at [$box xMin] [$box yMin] stands on no pad" }
    incr count
  } } }
  if {$count == 0} { error "$name has no pins on pads to feed it" }
  puts "ir_em: $name fed at $count pad pins"
  set_pdnsim_net_voltage -net $name -voltage [expr {[$net getSigType] eq "POWER" ? $::env(IR_EM_VOLTS) : 0}]
}

# Load the instances
# Pad cells are left out, as the sign-off analysis leaves out their own current.
set loads [dict create {*}$::env(IR_EM_LOADS)]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $loads $name]} continue
  set watts [dict get $loads $name]
  dict unset loads $name
  if {[string match PAD* [[$inst getMaster] getType]] || $watts == 0} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
if {[dict size $loads]} { error "no instances [dict keys $loads]" }
puts "ir_em: load [format %.6g $total] W"

# Solve each net
foreach name $::env(IR_EM_NETS) {
  analyze_power_grid -net $name -voltage_file $::env(IR_EM_DIR)/$name.voltage.csv -enable_em \
    -em_outfile $::env(IR_EM_DIR)/$name.current.csv
}
puts "ir_em: grid analysed"
"""


def fail(reason):
    print(f"ir_em: FAIL {reason}")
    sys.exit(1)


def pairs(values, what):
    """LEVEL=VALUE arguments as a dict."""
    found = {}
    for value in values or []:
        if "=" not in value:
            fail(f"{what} takes LEVEL=VALUE, not {value}")
        level, text = value.split("=", 1)
        found[level] = text
    return found


def read_lef_limits(path):
    """Layer order, kind, DC current density limit and resistance of the technology LEF."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind:
            fail(f"{path}: layer {name} has no TYPE")
        limit = None
        for line in re.findall(r"^\s*DCCURRENTDENSITY\b.*$", body, re.M):
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;\s*", line)
            if not match:
                fail(f"{path}: unparsed line '{line.strip()}' in layer {name}")
            limit = float(match[1])
        ohms = None
        for line in re.findall(r"^\s*RESISTANCE\b.*$", body, re.M):
            match = re.fullmatch(r"\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;\s*", line)
            if not match:
                fail(f"{path}: unparsed line '{line.strip()}' in layer {name}")
            ohms = float(match[1])
        layers.append((name, kind[1], limit, ohms))
    if not layers:
        fail(f"{path} holds no layers")
    return layers


def bucket_keys(x1, y1, x2, y2):
    for i in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
        for j in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
            yield i, j


def inside(x, y, rect):
    return rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM


def read_shapes(path):
    """Wires and vias of each supply net, indexed by layer and place."""
    wires = defaultdict(lambda: defaultdict(list))
    pins = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    arrays = []
    kinds = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != {"net": 3, "wire": 7, "cellpin": 7, "via": 10}.get(fields[0]):
                    raise ValueError
                if fields[0] == "net":
                    kinds[fields[1]] = fields[2]
                elif fields[0] in ("wire", "cellpin"):
                    rect = tuple(map(float, fields[3:7]))
                    index = wires if fields[0] == "wire" else pins
                    for key in bucket_keys(*rect):
                        index[(fields[1], fields[2])][key].append(rect)
                elif fields[0] == "via":
                    x, y, cuts = float(fields[3]), float(fields[4]), int(fields[5])
                    rect = tuple(map(float, fields[6:10]))
                    if cuts == 0:
                        fail(f"{path}:{number}: a via of {fields[1]} has no cut")
                    arrays.append((fields[2], x, y, cuts, rect))
                    for key in bucket_keys(*rect):
                        vias[(fields[1], fields[2])][key].append(len(arrays) - 1)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    return kinds, wires, pins, vias, arrays


def worst_drop(path, kind):
    """The largest drop on a net's cell and macro terminals, in volts, with the row."""
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    need = {"Instance", "Voltage", "X location", "Y location"}
    if not rows or not need <= rows[0].keys():
        fail(f"{path} has no rows with the columns {sorted(need)}")
    worst = None
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except ValueError:
            fail(f"{path}: unparsed voltage '{row['Voltage']}'")
        drop = SUPPLY_V - volts if kind == "POWER" else volts
        if volts > SUPPLY_V + 0.001 or volts < -0.001:
            fail(f"{path}: {volts} V at {row['Instance']} lies outside 0 to {SUPPLY_V} V")
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    return worst


def on_shape(index, x, y):
    return any(inside(x, y, rect) for rect in index[(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))])


def current_density(path, net, wires, pins, vias, arrays, cut_between, limits):
    """Each segment's current against its layer's limit: (ratio, text) items, the largest current inside the
    cells' own pins, and the count of segments on no shape."""
    items = []
    in_cells = 0.0
    unmatched = defaultdict(int)
    on_array = defaultdict(list)
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or header[6].strip() != "Current":
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            try:
                low, x0, y0, high, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line {row}")
            milliamperes = abs(amperes) * 1e3
            key = (math.floor((x0 + x1) / 2 / BUCKET_UM), math.floor((y0 + y1) / 2 / BUCKET_UM))

            # Wire: current per um of width
            # Where shapes overlap, or a segment crosses from one shape to the next, the narrowest is taken.
            if low == high:
                # A diagonal segment, which the solver draws across a wide shape, takes the shape's smaller side.
                def width(rect):
                    if abs(y0 - y1) < TOLERANCE_UM:
                        return rect[3] - rect[1]
                    if abs(x0 - x1) < TOLERANCE_UM:
                        return rect[2] - rect[0]
                    return min(rect[2] - rect[0], rect[3] - rect[1])
                candidates = wires[(net, low)][key]
                widths = [width(rect) for rect in candidates if inside(x0, y0, rect) and inside(x1, y1, rect)]
                if not widths and on_shape(wires[(net, low)], x0, y0) and on_shape(wires[(net, low)], x1, y1):
                    widths = [width(rect) for x, y in ((x0, y0), (x1, y1))
                              for rect in wires[(net, low)][(math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))]
                              if inside(x, y, rect)]
                # A segment that leaves the grid for a cell's supply pin is the cell's own metal, which the
                # library rates, so it is only reported.
                if not widths:
                    if on_shape(pins[(net, low)], x0, y0) or on_shape(pins[(net, low)], x1, y1):
                        in_cells = max(in_cells, milliamperes)
                    else:
                        unmatched[f"{low} wire"] += 1
                    continue
                narrowest = min(widths)
                limit = limits.get(low)
                if limit is None:
                    fail(f"the technology LEF gives {low} no DCCURRENTDENSITY")
                items.append((milliamperes / narrowest / limit, low, f"{net} {low} wire {narrowest:g} um wide at ({x0:g}, {y0:g})-({x1:g}, {y1:g}): "
                              f"{milliamperes:.4g} mA, {milliamperes / narrowest:.4g} mA/um against {limit:g}"))
                continue

            # Via: find its array
            # The array whose shape holds either end is taken, else the nearest within reach.
            cut = cut_between.get((low, high)) or cut_between.get((high, low))
            if cut is None:
                fail(f"{path}: no cut layer joins {low} and {high}")
            found = []
            for x, y in ((x0, y0), (x1, y1)):
                for i in (-1, 0, 1):
                    for j in (-1, 0, 1):
                        for index in vias[(net, cut)][(math.floor(x / BUCKET_UM) + i, math.floor(y / BUCKET_UM) + j)]:
                            _, via_x, via_y, _, rect = arrays[index]
                            outside = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                            found.append((outside, math.hypot(via_x - x, via_y - y), index))
            if not found or min(found)[0] > VIA_REACH_UM:
                unmatched[f"{cut} via"] += 1
                continue
            on_array[min(found)[2]].append((milliamperes, x0, y0))

    # Via: current per cut
    # The kit's cut-layer figures are its per-via limits (0.4 mA for a 0.19 um Via1 cut matches a minimum Metal2
    # wire at 2 mA/um), so they are applied per cut, not per um2 of cut as LEF defines them. An array that the
    # solver kept whole has one segment. A split array has several, each standing for one or more of its cuts in
    # an unknown share, so each is counted as a single cut, which bounds the current per cut from above.
    for index, segments in on_array.items():
        cut, _, _, cuts, _ = arrays[index]
        limit = limits.get(cut)
        if limit is None:
            fail(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
        share = cuts if len(segments) == 1 else 1
        for milliamperes, x0, y0 in segments:
            where = f"array of {cuts} cuts" if len(segments) == 1 else f"one of {len(segments)} segments of an array of {cuts} cuts"
            items.append((milliamperes / share / limit, cut, f"{net} {cut} {where} at ({x0:g}, {y0:g}): "
                          f"{milliamperes:.4g} mA, {milliamperes / share:.4g} mA per cut against {limit:g}"))
    return items, in_cells, unmatched


def full_load(run, configuration, runs):
    """Each instance's power in the run, with a hardened partition raised to its own sign-off figure, and a note
    for each partition that the run gave less."""
    names = [macro.get("name", "") for macro in configuration.get("macro", [])]
    partitions = [name for name in names if Path(f"signoff/{name}.toml").is_file()]
    if not partitions:
        return {}, []
    own = {}
    for partition in partitions:
        report = Path(runs.get(partition, f"build/signoff/{partition}")) / "report.json"
        try:
            summary = json.loads(report.read_text())
            if summary["checks"]["power"]["status"] != "pass":
                fail(f"{report}: the power check of {partition} did not pass")
            own[partition] = summary["figures"]["power_mw"] / 1e3
        except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
            fail(f"{report} gives no sign-off power of {partition} ({error})")

    table = run / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} is missing")
    with open(table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= rows[0].keys():
        fail(f"{table} has no rows with instance, cell and total_w")
    loads, short, placed = {}, [], set()
    for row in rows:
        try:
            watts = float(row["total_w"])
        except ValueError:
            fail(f"{table}: unparsed power '{row['total_w']}' of {row['instance']}")
        partition = row["cell"]
        if partition in own:
            placed.add(partition)
            if watts < 0.99 * own[partition]:
                short.append(f"{row['instance']} {watts * 1e3:.3g} mW against {own[partition] * 1e3:.4g} mW of {partition}'s own run")
                watts = own[partition]
        loads[row["instance"]] = watts
    if placed != set(own):
        fail(f"{table} lists no instance of {', '.join(sorted(set(own) - placed))}")
    return loads, short


def analyse(level, odb, out, nets, loads, ohms):
    """Static analysis of the nets at the given instance powers, fed at the pads; the voltage files it writes."""
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    files = [folder / f"{net}.{kind}.csv" for net in nets for kind in ("voltage", "current")]
    for path in files:
        path.unlink(missing_ok=True)
    script = out / "analyse.tcl"
    script.write_text(ANALYSE)
    environment = dict(os.environ, IR_EM_ODB=str(odb), IR_EM_DIR=str(folder), IR_EM_NETS=" ".join(nets),
                       IR_EM_VOLTS=str(SUPPLY_V), IR_EM_OHMS=" ".join(f"{name} {value}" for name, value in ohms.items()),
                       IR_EM_LOADS=" ".join(f"{name} {watts!r}" for name, watts in loads.items()), TMPDIR="/tmp")
    done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                          env=environment, capture_output=True, text=True)
    if done.returncode or "ir_em: grid analysed" not in done.stdout:
        print(done.stdout[-2000:], done.stderr[-2000:])
        fail(f"{level}: the grid of {odb} could not be analysed")
    for line in done.stdout.splitlines():
        if line.startswith("ir_em:"):
            print(f"ir_em: {level}: {line[7:]}")

    # Check that the solver took the load
    applied = float(re.search(r"^ir_em: load (\S+) W$", done.stdout, re.M)[1])
    solved = [float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W$", done.stdout, re.M)]
    if len(solved) != len(nets) or any(abs(value - applied) > 0.01 * applied for value in solved):
        fail(f"{level}: the solver took {solved} W against the {applied:.4g} W applied")
    for path in files:
        if not path.is_file():
            fail(f"{level}: the analysis wrote no {path}")
    return files[::2]


def main():
    parser = argparse.ArgumentParser(description="static drop share and supply current density of sign-off runs")
    parser.add_argument("levels", nargs="*", default=["lec_core", "kupa_lec"])
    parser.add_argument("--run", action="append", help="LEVEL=FOLDER of the sign-off run (default build/signoff/LEVEL)")
    parser.add_argument("--odb", action="append", help="LEVEL=DATABASE (default: files.odb of signoff/LEVEL.toml)")
    parser.add_argument("--drop-pct", action="append", help="LEVEL=PERCENT, tighter than the locked share")
    parser.add_argument("--out", default="build/ir_em")
    args = parser.parse_args()
    runs, odbs, drops = pairs(args.run, "--run"), pairs(args.odb, "--odb"), pairs(args.drop_pct, "--drop-pct")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if not shutil.which("openroad"):
        fail("openroad is not on the PATH")

    # Read the technology's current limits
    lef = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    if not lef.is_file():
        fail(f"{lef} is missing")
    layers = read_lef_limits(lef)
    limits = {name: limit for name, kind, limit, _ in layers if limit is not None}
    routing = [(index, name) for index, (name, kind, _, _) in enumerate(layers) if kind == "ROUTING"]
    cut_between = {}
    for (low_index, low), (high_index, high) in zip(routing, routing[1:]):
        cuts = [name for name, kind, _, _ in layers[low_index + 1:high_index] if kind == "CUT"]
        if len(cuts) != 1:
            fail(f"{lef}: {len(cuts)} cut layers between {low} and {high}")
        cut_between[(low, high)] = cuts[0]
    ohms = {name: value for name, kind, _, value in layers if kind == "ROUTING" or name in cut_between.values()}
    if None in ohms.values():
        fail(f"{lef} gives no RESISTANCE to {', '.join(name for name, value in ohms.items() if value is None)}")
    print("ir_em: limits from " + str(lef) + ": " + ", ".join(f"{name} {limit:g}" for name, limit in limits.items()))

    failures = []
    for level in args.levels:
        run = Path(runs.get(level, f"build/signoff/{level}"))
        configuration = Path(f"signoff/{level}.toml")
        locked = Path(f"signoff/{level}.limits.toml")
        for path in (configuration, locked):
            if not path.is_file():
                fail(f"{path} is missing")
        try:
            share = tomllib.loads(locked.read_text())["limits"]["ir_drop_pct"]
            settings = tomllib.loads(configuration.read_text())
            odb = odbs.get(level) or settings["files"]["odb"]
            for name, value in settings.get("vars", {}).items():
                odb = odb.replace(f"${name}", value)
            odb = Path(odb)
        except (KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"{level}: no ir_drop_pct in {locked} or files.odb in {configuration} ({error})")
        if level in drops:
            if not re.fullmatch(r"[\d.]+", drops[level]) or float(drops[level]) > share:
                fail(f"--drop-pct {level}={drops[level]} is not a number at most the locked {share}%")
            share = float(drops[level])

        # Find the run's files
        voltage_files = sorted((run / "ir").glob("*.voltage.csv"))
        if not voltage_files:
            fail(f"{run}/ir holds no voltage files")
        if not odb.is_file():
            fail(f"{odb} is missing")
        print(f"ir_em: {level}: run {run}, layout {odb}, drop share {share:g}% of {SUPPLY_V:g} V")

        # Dump the supply shapes
        shapes = out / f"{level}.shapes.tsv"
        environment = dict(os.environ, IR_EM_ODB=str(odb), IR_EM_SHAPES=str(shapes), TMPDIR="/tmp")
        script = out / "dump_shapes.tcl"
        script.write_text(DUMP)
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                              env=environment, capture_output=True, text=True)
        if done.returncode or "ir_em: shapes written" not in done.stdout:
            print(done.stdout[-2000:], done.stderr[-2000:])
            fail(f"{level}: the shapes of {odb} could not be read")
        kinds, wires, pins, vias, arrays = read_shapes(shapes)

        # Check the partitions' load
        # A chip run that gave a partition less than its own sign-off power has ir files without its current, so
        # the grid is analysed here with the partition's figure, spread by the solver over its supply pins.
        loads, short = full_load(run, settings, runs)
        if short:
            print(f"ir_em: {level}: the run's power table gives {'; '.join(short)}, so its ir files lack that current; "
                  f"analysing the grid from the pads at full load")
            nets = [path.name[:-len(".voltage.csv")] for path in voltage_files]
            voltage_files = analyse(level, odb, out, nets, loads, ohms)

        # Judge each analysed net
        kinds_seen = set()
        for voltage_file in voltage_files:
            net = voltage_file.name[:-len(".voltage.csv")]
            if net not in kinds:
                fail(f"{voltage_file} names {net}, which is no supply net of {odb}")
            kinds_seen.add(kinds[net])
            drop, row = worst_drop(voltage_file, kinds[net])
            percent = 100 * drop / SUPPLY_V
            verdict = "ok" if percent <= share else "FAIL"
            print(f"ir_em: {level} {net}: worst drop {drop * 1e3:.2f} mV ({percent:.3f}%) at {row['Instance']} "
                  f"({row['X location']}, {row['Y location']}), share {share:g}%: {verdict}")
            if verdict == "FAIL":
                failures.append(f"{level} {net} drop {percent:.3f}% over {share:g}%")

            current_file = voltage_file.with_name(f"{net}.current.csv")
            if not current_file.is_file():
                fail(f"{current_file} is missing")
            items, in_cells, unmatched = current_density(current_file, net, wires, pins, vias, arrays, cut_between, limits)
            if unmatched:
                fail(f"{level} {net}: segments of {current_file} on no shape of {odb}: "
                     + ", ".join(f"{count} {what}" for what, count in sorted(unmatched.items())))
            if not items:
                fail(f"{current_file} holds no segment")
            items.sort(reverse=True)
            print(f"ir_em: {level} {net}: {len(items)} wire and via segments, worst at {100 * items[0][0]:.1f}% of the limit; "
                  f"at most {in_cells:.3g} mA inside a cell's own pin")
            worst_on = {}
            for ratio, layer, text in items:
                worst_on.setdefault(layer, (ratio, text))
            for layer, (ratio, text) in worst_on.items():
                print(f"ir_em:   {100 * ratio:6.1f}%  {text}")
            over = [text for ratio, layer, text in items if ratio > 1.0]
            if over:
                failures.append(f"{level} {net}: {len(over)} segments over the DC current limit, worst {over[0]}")
        if kinds_seen != {"POWER", "GROUND"}:
            fail(f"{level}: the run analysed {sorted(kinds_seen)} nets, not a power and a ground net")

    if failures:
        fail("; ".join(failures[:4]) + (f"; and {len(failures) - 4} more" if len(failures) > 4 else ""))
    print("ir_em: PASS")


if __name__ == "__main__":
    main()
