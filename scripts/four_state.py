#!/usr/bin/env python3
# Four-state simulation of the chip after reset

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_kit
from sim_kit import Failure, ROOT, say

NAME = "four_state"


def rtl_files(design_json):
    with open(os.path.join(ROOT, design_json)) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of kupa_lec is unknown after reset")
    parser.add_argument("--chip", default="build/kupa_lec/synth.v", help="chip netlist, or rtl")
    parser.add_argument("--core", default="build/lec_core/final.v", help="lec_core netlist, or rtl")
    parser.add_argument("--after-us", type=float, default=6.0)
    parser.add_argument("--out", default="build/sim/four_state")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--part", choices=sorted(sim_kit.PARTS), default="kupa_lec",
                        help="part whose chip, partition, bench and SRAM macros are simulated")
    arguments = parser.parse_args()
    part = sim_kit.PARTS[arguments.part]
    os.chdir(ROOT)
    out = arguments.out
    os.makedirs(out, exist_ok=True)

    # Collect the chip and core sources
    core_rtl = rtl_files(part.core_design) if "rtl" in (arguments.chip, arguments.core) else []
    sources = []
    if arguments.chip == "rtl":
        sources += [path for path in rtl_files(part.chip_design) if path not in core_rtl]
        say(NAME, "chip level from RTL")
    else:
        sources.append(os.path.abspath(sim_kit.need_file(arguments.chip, "chip netlist")))
        say(NAME, f"chip level from {arguments.chip}")
    if arguments.core == "rtl":
        sources += core_rtl
        say(NAME, f"{part.core} from RTL")
    else:
        sources.append(os.path.abspath(sim_kit.need_file(arguments.core, f"{part.core} netlist")))
        say(NAME, f"{part.core} from {arguments.core}")

    # Output pads with an enable would need their enables watched too
    pad_types = set()
    for path in sources:
        with open(path) as handle:
            pad_types |= set(re.findall(r"\b(sg13g2_IOPad\w+)\s", handle.read()))
    enabled = sorted(kind for kind in pad_types if "Tri" in kind or "InOut" in kind)
    if enabled:
        raise Failure(f"pads with an output enable ({', '.join(enabled)}) are not watched by the bench")
    say(NAME, f"pad cells: {', '.join(sorted(pad_types))}; no output pad has an enable")

    # Simulate with Icarus
    models = sim_kit.write_cell_models(f"{out}/models/sg13g2_stdcell.v", 0.1)
    models += sim_kit.pad_models(f"{out}/models/sg13g2_io.v")
    files = [part.bench_file(f"{part.chip}_xcheck_tb")] + sources + models + sim_kit.sram_models(part.macros)
    say(NAME, "compiling with Icarus")
    compile_time = sim_kit.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DSYNTHESIS", "-s", f"{part.chip}_xcheck_tb",
                                "-o", f"{out}/xcheck.vvp", *files], f"{out}/compile.log", arguments.timeout)
    say(NAME, f"compiled in {compile_time:.0f} s, simulating")
    run_time = sim_kit.run(["vvp", "-n", f"{out}/xcheck.vvp", f"+after_us={arguments.after_us}"],
                           f"{out}/sim.log", arguments.timeout)
    with open(f"{out}/sim.log") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("xcheck", "ERROR", "XCHECK")):
            print(line, flush=True)
    say(NAME, f"simulated in {run_time:.0f} s")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if not verdicts:
        sim_kit.finish(NAME, ["the bench gave no verdict"])
    if verdicts[-1] != "XCHECK PASS":
        sim_kit.finish(NAME, [verdicts[-1].removeprefix("XCHECK FAIL: ")])
    sim_kit.finish(NAME, [])


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sim_kit.finish(NAME, [str(failure)])
