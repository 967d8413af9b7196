#!/usr/bin/env python3
# Idle power of lec_core against full load

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_kit
from sim_kit import Failure, ROOT, say

NAME = "idle_power"
LIMIT = 0.15
CORE_CLOCK_NS = 11.0973
net_re = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")

# Netlist and placement parasitics of a stage database at the typical corner
EXPORT = r"""
source $::env(POWER_SETTINGS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(POWER_MACROS) {
  read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $route(clock_wire_layer)
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
write_verilog $::env(POWER_NETLIST)
puts "idle_power: exported [llength [get_cells *]] instances"
"""


# Gate-level model of the chip bench around the partition's netlist
def build_model(part, netlist, out, timeout):
    chip_rtl = [os.path.join(ROOT, part.rtl, name) for name in
                ("lec_pad_in.sv", "lec_pad_out.sv", "lec_pad_supply.sv", f"{part.chip}.sv")]
    models = sim_kit.write_cell_models(f"{out}/models/sg13g2_stdcell.v", 0.1)
    models += sim_kit.pad_models(f"{out}/models/sg13g2_io.v")
    sources = [part.bench_file(f"{part.chip}_activity_tb"), part.bench_file(f"{part.chip}_tb")]
    sources += chip_rtl + [os.path.abspath(netlist)] + [os.path.abspath(path) for path in models]
    sources += sim_kit.sram_models(part.macros)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--top-module", f"{part.chip}_activity_tb", "-j", "3", "--threads", "1",
               "-O1", "--Mdir", os.path.abspath(f"{out}/obj"), "-o", "activity", *sources]
    return sim_kit.run(command, f"{out}/build.log", timeout)


# Runs of one case: the whole case for its verdict and window, then one stopped at each end of the window
def run_case(out, case, timeout, extra):
    binary = os.path.abspath(f"{out}/obj/activity")
    log = f"{out}/{case}_full.log"
    started = time.time()
    sim_kit.run([binary, f"+test={case}", f"+period_ns={CORE_CLOCK_NS}", *extra], log, timeout)
    with open(log) as handle:
        text = handle.read()
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise Failure(f"the {case} run fails on the netlist ({verdicts[-1] if verdicts else 'no verdict'}), "
                      f"see {log}")
    say(NAME, f"{case}: bench passes on the netlist in {time.time() - started:.0f} s")
    if case == "idle":
        start = re.search(r"^FIGURE idle_start_ns (\d+)$", text, re.M)
        end = re.search(r"^FIGURE idle_end_ns (\d+)$", text, re.M)
        if not start or not end:
            raise Failure(f"the idle run printed no idle window, see {log}")
        window = (float(start.group(1)), float(end.group(1)))
    else:
        frames = re.search(r"^throughput window: frame (\d+) to frame (\d+)", text, re.M)
        origin = re.search(r"^framing: frame 0 starts at ([0-9.]+) ns", text, re.M)
        bclk = re.search(r"BCLK ([0-9.]+) ns", text)
        if not frames or not origin or not bclk:
            raise Failure(f"the workload run printed no throughput window, see {log}")
        frame_ns = 256 * float(bclk.group(1))
        window = (float(origin.group(1)) + int(frames.group(1)) * frame_ns,
                  float(origin.group(1)) + int(frames.group(2)) * frame_ns)
    say(NAME, f"{case}: window {window[0] / 1000:.1f} to {window[1] / 1000:.1f} us")

    # Stop two more runs at the window's ends, side by side
    jobs = []
    for edge, stop_ns in zip(("from", "to"), window):
        activity = f"{out}/{case}_{edge}.saif"
        log_path = f"{out}/{case}_{edge}.log"
        handle = open(log_path, "w")
        command = [binary, f"+test={case}", f"+period_ns={CORE_CLOCK_NS}", *extra, f"+activity={activity}",
                   f"+stop_ns={stop_ns:.3f}"]
        jobs.append((subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT), handle,
                     log_path, activity))
    for process, handle, log_path, activity in jobs:
        try:
            code = process.wait(timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"{log_path}: timed out")
        handle.close()
        with open(log_path) as reader:
            text = reader.read()
        if code != 0 or "activity: stopped at" not in text or re.search(r"^(ERROR|MISMATCH|BENCH FAIL)", text, re.M):
            raise Failure(f"the stopped {case} run did not end cleanly, see {log_path}")
    return window


def read_saif(path, scope):
    """Per-pin T1 and TC under the partition's instance, with the run's duration in ps."""
    scale = None
    duration = None
    stack = []
    in_net = False
    values = {}
    depth = len(scope)
    with open(sim_kit.need_file(path, "activity file")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = net_re.match(line)
            if match:
                if in_net and tuple(stack[:depth]) == scope and len(stack) > depth:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    values[(stack[depth], name)] = (int(match.group(3)), int(match.group(7)))
                continue
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif text.startswith("(TIMESCALE "):
                scale = text
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME", "(DIVIDER",
                                  "(DESIGN", "(DATE", "(VENDOR", "(VERSION")):
                continue
            else:
                raise Failure(f"{path}:{number}: line not understood")
    if scale != "(TIMESCALE 1ps)" or duration is None:
        raise Failure(f"{path}: timescale or duration missing")
    if not values:
        raise Failure(f"{path}: nothing under {'/'.join(scope)}")
    return values, duration


def write_activity(case, out, window, pins, scope):
    first, start_ps = read_saif(f"{out}/{case}_from.saif", scope)
    last, end_ps = read_saif(f"{out}/{case}_to.saif", scope)
    for edge, ps, wanted in (("from", start_ps, window[0]), ("to", end_ps, window[1])):
        if abs(ps / 1000.0 - wanted) > 1.0:
            raise Failure(f"{case}_{edge}.saif ends at {ps / 1000.0:.1f} ns, not {wanted:.1f} ns")
    span_ps = end_ps - start_ps
    annotated = 0
    missing = []
    path = f"{out}/{case}_activity.tcl"
    with open(path, "w") as handle:
        for instance, pin in pins:
            if (instance, pin) not in last:
                missing.append(f"{instance}/{pin}")
                continue
            high_ps = last[(instance, pin)][0] - first.get((instance, pin), (0, 0))[0]
            toggles = last[(instance, pin)][1] - first.get((instance, pin), (0, 0))[1]
            density = toggles / (span_ps * 1e-3)
            handle.write(f"{{{instance}}} {{{pin}}} {density:.6g} {max(0.0, min(1.0, high_ps / span_ps)):.6f}\n")
            annotated += 1
    share = annotated / len(pins) if pins else 0.0
    say(NAME, f"{case}: {annotated} of {len(pins)} cell and macro pins annotated ({100 * share:.2f}%) "
              f"over {span_ps / 1e6:.1f} us")
    if share < 0.999:
        raise Failure(f"{case}: only {100 * share:.2f}% of pins have activity, e.g. {', '.join(missing[:3])}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a partition, idle against full load")
    parser.add_argument("--netlist", default="build/signoff/lec_core/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/lec_core/parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--odb", help="stage database whose netlist and placement parasitics are used instead, "
                                      "for an estimate before routing")
    parser.add_argument("--part", choices=sorted(sim_kit.PARTS), default="kupa_lec",
                        help="part whose chip, partition, bench and SRAM macros are simulated")
    parser.add_argument("--cases", help="case folder for the bench, in place of its own")
    parser.add_argument("--trigger", type=float,
                        help="ratio in percent, below the limit, above which the figure fails")
    parser.add_argument("--out", default="build/sim/idle_power")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    part = sim_kit.PARTS[arguments.part]
    os.chdir(ROOT)
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    limit = LIMIT
    if arguments.trigger is not None:
        if not 0.0 < arguments.trigger <= 100 * LIMIT:
            raise Failure(f"--trigger {arguments.trigger:g} is not a percentage above 0 and at most {100 * LIMIT:.0f}")
        limit = arguments.trigger / 100.0
    for tool in ("verilator", "sta", "yosys", *(["openroad"] if arguments.odb else [])):
        sim_kit.need_tool(tool)
    sdc = f"constraints/{part.core}_func.sdc"

    # Export the netlist and placement parasitics of a stage database
    # Wires are estimated from placement, so the figure is an estimate of what the routed database will give.
    if arguments.odb:
        sim_kit.need_file(arguments.odb, "stage database")
        arguments.netlist = f"{out}/stage.v"
        arguments.spef = f"{out}/stage_typ.spef"
        for path in (arguments.netlist, arguments.spef):
            if os.path.exists(path):
                os.remove(path)
        with open(f"{out}/export.tcl", "w") as handle:
            handle.write(EXPORT)
        environment = dict(os.environ, POWER_SETTINGS=f"flow/{part.core}/settings.tcl",
                           POWER_MACROS=" ".join(part.macros), POWER_ODB=arguments.odb, POWER_SDC=sdc,
                           POWER_SPEF=arguments.spef, POWER_NETLIST=arguments.netlist)
        say(NAME, f"exporting the netlist and placement parasitics of {arguments.odb}")
        sim_kit.run(["openroad", "-exit", "-no_init", "-threads", "1", f"{out}/export.tcl"], f"{out}/export.log",
                    arguments.timeout, env=environment)
        with open(f"{out}/export.log") as handle:
            exported = re.search(r"^idle_power: exported (\d+) instances$", handle.read(), re.M)
        if not exported:
            raise Failure(f"the export of {arguments.odb} did not finish, see {out}/export.log")
    sim_kit.need_file(arguments.netlist, f"{part.core} netlist")
    sim_kit.need_file(arguments.spef, "parasitics")

    # Read the netlist's cells
    say(NAME, f"netlist {arguments.netlist}, parasitics {arguments.spef}")
    sim_kit.netlist_json(arguments.netlist, part.core, f"{out}/netlist.json", f"{out}/yosys.log", part.macros)
    cells = sim_kit.read_cells()
    netlist = sim_kit.Netlist(f"{out}/netlist.json", part.core, cells, part.macros)
    pins = []
    macros = 0
    for name, (cell_type, connections) in netlist.instances.items():
        if cell_type in cells:
            pins += [(name, pin) for pin, direction in sorted(cells[cell_type].directions.items())
                     if direction in ("input", "output")]
        elif cell_type in part.macros:
            macros += 1
            for port, bits in sorted(connections.items()):
                pins += [(name, f"{port}[{index}]" if len(bits) > 1 else port) for index in range(len(bits))]
        else:
            raise Failure(f"{cell_type} {name} has no Liberty view")
    say(NAME, f"{len(netlist.instances) - macros} standard cells, {macros} SRAM macros, {len(pins)} pins")

    # Simulate the netlist in the chip bench
    say(NAME, "building the gate-level bench with Verilator")
    build_time = build_model(part, arguments.netlist, out, arguments.timeout)
    say(NAME, f"built in {build_time:.0f} s")
    extra = [f"+cases={arguments.cases}"] if arguments.cases else []
    windows = {}
    for case in ("idle", "workload"):
        windows[case] = run_case(out, case, arguments.timeout, extra)

    # Turn the window's toggles into pin activity
    scope = (f"{part.chip}_activity_tb", "bench", "dut", "u_core")
    activity = {case: write_activity(case, out, windows[case], pins, scope) for case in windows}

    # Report power with the parasitics
    environment = dict(os.environ, POWER_NETLIST=os.path.abspath(arguments.netlist),
                       POWER_SPEF=os.path.abspath(arguments.spef), POWER_IDLE=os.path.abspath(activity["idle"]),
                       POWER_WORKLOAD=os.path.abspath(activity["workload"]), POWER_OUT=os.path.abspath(out),
                       POWER_TOP=part.core, POWER_SDC=sdc, POWER_MACROS=" ".join(part.macros))
    say(NAME, "reporting power in sta at the typical corner")
    sim_kit.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                 os.path.join(ROOT, "scripts", "idle_power.tcl")], f"{out}/sta.log", arguments.timeout,
                env=environment)
    with open(f"{out}/sta.log") as handle:
        text = handle.read()
    figures = {}
    for case in windows:
        row = {}
        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            match = re.search(rf"^power {case} {group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
            if not match:
                raise Failure(f"sta.log has no {group} row for {case}")
            row[group] = float(match.group(4))
        row["cells"] = row["Total"] - row["Macro"] - row["Pad"]
        figures[case] = row
        say(NAME, f"{case}: standard cells {row['cells'] * 1e3:.3f} mW (sequential {row['Sequential'] * 1e3:.3f}, "
                  f"combinational {row['Combinational'] * 1e3:.3f}, clock {row['Clock'] * 1e3:.3f}), "
                  f"SRAM macros {row['Macro'] * 1e3:.3f} mW excluded")
    origins = re.findall(r"^origin (\w+) (\S+) (\d+)$", text, re.M)
    for case, origin, count in origins:
        say(NAME, f"{case}: {count} pins with activity from {origin}")
    say(NAME, "activity is counted per pin in a zero-delay gate-level run of this netlist, so glitches are left out; "
              "pins that sta leaves unknown (internal nodes, loads of SRAM outputs) count as idle")
    if figures["workload"]["cells"] <= 0.0:
        raise Failure("full-load power is zero")
    ratio = figures["idle"]["cells"] / figures["workload"]["cells"]
    bound = f"limit {100 * LIMIT:.0f}%" if limit == LIMIT else f"trigger {100 * limit:g}%, limit {100 * LIMIT:.0f}%"
    estimate = f", an estimate on the placement parasitics of {arguments.odb}" if arguments.odb else ""
    say(NAME, f"idle / full load = {figures['idle']['cells'] * 1e3:.3f} / {figures['workload']['cells'] * 1e3:.3f} mW"
              f" = {100 * ratio:.1f}% ({bound}){estimate}")
    sim_kit.finish(NAME, [] if ratio <= limit else [f"idle power is {100 * ratio:.1f}% of full load"])


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sim_kit.finish(NAME, [str(failure)])
