#!/usr/bin/env python3
# Scan shift simulation of the lec_core netlist

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_kit
from sim_kit import Failure, Function, ROOT, say

NAME = "scan_shift"
SHIFT_MODE = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "spi_cs_n": 1}
PREFIX = [0, 1, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1]
MAX_CYCLES = 65536


def instance_label(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    name = instance_label(name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Tracer:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.clock_parity = {}

    def cell(self, instance):
        cell_type = self.netlist.instances[instance][0]
        return self.netlist.cells.get(cell_type)

    # Clock of a chain element, as its inversion from tclk
    def trace_clock(self, bit, depth=0):
        if bit in self.clock_parity:
            return self.clock_parity[bit]
        if depth > 200:
            raise Failure(f"clock path longer than 200 cells at {self.netlist.net_name(bit)}")
        driver = self.netlist.driver.get(bit)
        if driver is None:
            raise Failure(f"clock net {self.netlist.net_name(bit)} has no driver")
        if driver[0] == "port":
            if driver[1] != "tclk":
                raise Failure(f"clock net {self.netlist.net_name(bit)} comes from port {driver[1]} in shift mode")
            parity = 0
        else:
            instance = driver[1]
            cell_type, connections = self.netlist.instances[instance]
            cell = self.netlist.cells.get(cell_type)
            if cell is None:
                raise Failure(f"clock net {self.netlist.net_name(bit)} comes from {cell_type} "
                              f"{instance_label(instance)}")
            if cell.clock_gate is not None:
                enables = [pin for pin, direction in cell.directions.items() if direction == "input" and pin != "CLK"]
                if not any(self.netlist.value(self.values, connections[pin][0]) == 1 for pin in enables):
                    raise Failure(f"clock gate {instance_label(instance)} is not held open in shift mode")
                parity = self.trace_clock(connections["CLK"][0], depth + 1)
            elif cell.sequential:
                raise Failure(f"clock net {self.netlist.net_name(bit)} comes from register {instance_label(instance)}")
            else:
                function = cell.functions[driver[2]]
                inputs = {pin: self.netlist.value(self.values, bits[0]) for pin, bits in connections.items()
                          if pin in function.inputs}
                passing = []
                for pin in function.inputs:
                    if inputs.get(pin) is not None:
                        continue
                    trial = {other: value for other, value in inputs.items() if other != pin}
                    low = function.evaluate(dict(trial, **{pin: 0}))
                    high = function.evaluate(dict(trial, **{pin: 1}))
                    if low is not None and high is not None and low != high:
                        passing.append((pin, low))
                if len(passing) != 1:
                    raise Failure(f"clock path through {cell_type} {instance_label(instance)} is not resolved "
                                  f"in shift mode")
                pin, inversion = passing[0]
                parity = inversion ^ self.trace_clock(connections[pin][0], depth + 1)
        self.clock_parity[bit] = parity
        return parity

    # Chain element that an instance forms, with the phase of tclk that moves it
    def element(self, instance):
        cell_type, connections = self.netlist.instances[instance]
        cell = self.cell(instance)
        if cell.ff is not None:
            clocked_on = Function(cell.ff["clocked_on"])
            pin = clocked_on.inputs[0]
            on_rise = clocked_on.evaluate({pin: 1}) == 1
            parity = self.trace_clock(connections[pin][0])
            return "rise" if on_rise == (parity == 0) else "fall"
        enable = Function(cell.latch["enable"])
        pin = enable.inputs[0]
        open_level = 1 if enable.evaluate({pin: 1}) == 1 else 0
        parity = self.trace_clock(connections[pin][0])
        return "high" if open_level ^ parity == 1 else "low"

    def outputs(self, instance):
        cell_type, connections = self.netlist.instances[instance]
        cell = self.cell(instance)
        found = [(connections[pin][0], int(function.text.strip() == "IQN"))
                 for pin, function in cell.functions.items()
                 if function.text.strip() in ("IQ", "IQN") and pin in connections]
        if not found:
            raise Failure(f"{cell_type} {instance_label(instance)} has no connected output")
        return found

    # Chain elements and scan outputs that a net reaches through buffers and inverters
    def successors(self, bit):
        found = []
        frontier = [(bit, 0)]
        seen = {bit}
        while frontier:
            current, parity = frontier.pop()
            for kind, name, pin in self.netlist.loads.get(current, []):
                if kind == "port":
                    if name == "scan_out":
                        found.append(("out", pin, parity))
                    continue
                cell = self.cell(name)
                if cell is None:
                    continue
                if cell.ff is not None and cell.scan_data == pin:
                    found.append(("element", name, parity))
                elif cell.latch is not None and cell.latch.get("data_in") == pin:
                    found.append(("element", name, parity))
                elif not cell.sequential and len(cell.functions) == 1:
                    output, function = next(iter(cell.functions.items()))
                    connections = self.netlist.instances[name][1]
                    if function.inputs == [pin] and output in connections:
                        target = connections[output][0]
                        if target not in seen:
                            seen.add(target)
                            frontier.append((target, parity ^ function.evaluate({pin: 0})))
        return found

    def chain(self, index):
        sources = [(self.netlist.ports["scan_in"][1][index], 0)]
        elements = []
        visited = set()
        where = f"scan_in[{index}]"
        while True:
            found = [(kind, name, parity ^ inversion) for bit, inversion in sources
                     for kind, name, parity in self.successors(bit)]
            if not found:
                raise Failure(f"chain {index} ends after {where} without reaching scan_out")
            if len(found) > 1:
                names = ", ".join(instance_label(str(item[1])) for item in found[:4])
                raise Failure(f"chain {index} forks after {where} to {names}")
            kind, name, parity = found[0]
            if kind == "out":
                if name != index:
                    raise Failure(f"chain {index} reaches scan_out[{name}]")
                return elements, parity
            if name in visited:
                raise Failure(f"chain {index} loops at {instance_label(name)}")
            visited.add(name)
            elements.append({"name": name, "parity": parity, "kind": self.element(name)})
            sources = self.outputs(name)
            where = instance_label(name)


# Symbolic shift of one chain
# Each stored value is the cycle of its scan_in bit with an inversion, or None while unknown. An element's parity
# covers every inverter between it and the stored value before it.
def shift_chain(elements, out_parity, cycles):
    state = [None] * len(elements)
    scan_in = None
    observed = []
    snapshots = []

    def flip(value, parity):
        return None if value is None else (value[0], value[1] ^ parity)

    def input_of(position):
        source = scan_in if position == 0 else state[position - 1]
        return flip(source, elements[position]["parity"])

    def settle(level):
        for position, element in enumerate(elements):
            if element["kind"] == level:
                state[position] = input_of(position)

    def clock(edge, level):
        captured = {position: input_of(position) for position, element in enumerate(elements)
                    if element["kind"] == edge}
        for position, value in captured.items():
            state[position] = value
        settle(level)

    for cycle in range(cycles):
        clock("rise", "high")
        scan_in = (cycle, 0)
        settle("high")
        clock("fall", "low")
        if elements:
            observed.append(flip(state[-1], out_parity))
        else:
            observed.append(flip(scan_in, out_parity))
        snapshots.append(list(state))
    return observed, snapshots


def reset_drivers(netlist):
    """Registers whose outputs reach a clear or preset pin through logic alone."""
    drivers = set()
    seen = set()
    work = []
    for name, (cell_type, connections) in netlist.instances.items():
        cell = netlist.cells.get(cell_type)
        if cell is None:
            continue
        for pin in cell.clear_pins:
            if pin in connections:
                work.append(connections[pin][0])
    while work:
        bit = work.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            continue
        cell_type, connections = netlist.instances[driver[1]]
        cell = netlist.cells.get(cell_type)
        if cell is None:
            continue
        if cell.ff is not None or cell.latch is not None:
            drivers.add(driver[1])
            continue
        for pin, direction in cell.directions.items():
            if direction == "input" and pin in connections:
                work.append(connections[pin][0])
    return drivers


def static_checks(netlist, values, chains):
    problems = []
    unheld = []
    for name, (cell_type, connections) in netlist.instances.items():
        cell = netlist.cells.get(cell_type)
        if cell is None or (cell.ff is None and cell.latch is None):
            continue
        group = cell.ff or cell.latch
        for key in ("clear", "preset"):
            if key in group:
                function = Function(group[key])
                inputs = {pin: netlist.value(values, connections[pin][0]) for pin in function.inputs
                          if pin in connections}
                if function.evaluate(inputs) != 0:
                    unheld.append(instance_label(name))
    if unheld:
        say(NAME, f"{len(unheld)} registers whose reset is not held off in shift mode, e.g. {', '.join(unheld[:5])}")
        problems.append(f"{len(unheld)} reset pins not held off by test_mode and rst_n")
    open_enable = []
    for elements, _ in chains:
        for element in elements:
            cell_type, connections = netlist.instances[element["name"]]
            cell = netlist.cells[cell_type]
            if cell.ff is not None and netlist.value(values, connections[cell.scan_enable][0]) != 1:
                open_enable.append(instance_label(element["name"]))
    if open_enable:
        say(NAME, f"{len(open_enable)} scan flip-flops whose scan enable is not held at 1, e.g. "
                  f"{', '.join(open_enable[:5])}")
        problems.append(f"{len(open_enable)} scan enables not held by scan_en")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a lec_core netlist")
    parser.add_argument("netlist", nargs="?", default="build/lec_core/final.v")
    parser.add_argument("--out", default="build/sim/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--off-chain", default="",
                        help="prefix of the scan flip-flops that must stay off the chains, with scan enable held at 0")
    parser.add_argument("--part", choices=sorted(sim_kit.PARTS), default="kupa_lec",
                        help="part whose partition, bench and SRAM macros the netlist has")
    arguments = parser.parse_args()
    part = sim_kit.PARTS[arguments.part]
    os.chdir(ROOT)
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    problems = []

    # Read the netlist
    say(NAME, f"reading {arguments.netlist}")
    sim_kit.netlist_json(arguments.netlist, part.core, f"{out}/netlist.json", f"{out}/yosys.log", part.macros)
    cells = sim_kit.read_cells()
    netlist = sim_kit.Netlist(f"{out}/netlist.json", part.core, cells, part.macros)
    if netlist.unknown_types:
        raise Failure(f"cells without a Liberty view: {', '.join(sorted(netlist.unknown_types))}")
    for port in ("scan_in", "scan_out", "tclk", *SHIFT_MODE):
        if port not in netlist.ports:
            raise Failure(f"port {port} missing from the netlist")
    say(NAME, f"{len(netlist.instances)} instances")

    # Trace the chains in shift mode
    values = netlist.propagate(SHIFT_MODE)
    tracer = Tracer(netlist, values)
    chain_count = len(netlist.ports["scan_in"][1])
    if len(netlist.ports["scan_out"][1]) != chain_count:
        raise Failure("scan_in and scan_out differ in width")
    chains = []
    for index in range(chain_count):
        elements, out_parity = tracer.chain(index)
        kinds = {}
        for element in elements:
            kinds[element["kind"]] = kinds.get(element["kind"], 0) + 1
        inverting = sum(element["parity"] for element in elements) + out_parity
        say(NAME, f"chain {index}: {len(elements)} elements ("
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                  + f"), {inverting} inversions")
        chains.append((elements, out_parity))

    # Account for every scan register
    on_chain = {element["name"] for elements, _ in chains for element in elements}
    scan_cells = [name for name, (cell_type, _) in netlist.instances.items()
                  if cells.get(cell_type) is not None and cells[cell_type].ff is not None
                  and cells[cell_type].scan_data is not None]
    plain = [name for name, (cell_type, _) in netlist.instances.items()
             if cells.get(cell_type) is not None and cells[cell_type].ff is not None
             and cells[cell_type].scan_data is None]
    missing = [name for name in scan_cells if name not in on_chain]
    say(NAME, f"{len(scan_cells)} scan flip-flops, {len(on_chain)} elements on chains, "
              f"{len(plain)} flip-flops without scan")

    # Hold the spare flip-flops off the chains
    if arguments.off_chain:
        spares = [name for name in scan_cells if instance_label(name).startswith(arguments.off_chain)]
        chained = [name for name in spares if name in on_chain]
        enabled = [name for name in spares
                   if netlist.value(values, netlist.instances[name][1][cells[netlist.instances[name][0]].scan_enable][0])
                   != 0]
        say(NAME, f"{len(spares)} scan flip-flops named {arguments.off_chain}* kept off the chains, "
                  f"{len(chained)} on a chain, {len(enabled)} with scan enable not held at 0")
        if not spares:
            problems.append(f"no scan flip-flop named {arguments.off_chain}*")
        if chained:
            problems.append(f"{len(chained)} of the {arguments.off_chain}* flip-flops on a chain")
        if enabled:
            problems.append(f"{len(enabled)} of the {arguments.off_chain}* flip-flops with scan enable not held at 0")
        missing = [name for name in missing if name not in spares]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain, e.g. {instance_label(missing[0])}")
    if not scan_cells:
        raise Failure("no scan flip-flop in the netlist")
    problems += static_checks(netlist, values, chains)

    # Build the patterns
    drivers = reset_drivers(netlist)
    say(NAME, f"{len(drivers)} registers drive reset logic: "
              + ", ".join(sorted(instance_label(name) for name in drivers)[:12]))
    longest = 0
    plans = []
    for elements, out_parity in chains:
        probe, _ = shift_chain(elements, out_parity, 3 * len(elements) + 4)
        latency = next((cycle - value[0] for cycle, value in enumerate(probe) if value is not None), None)
        if latency is None:
            raise Failure("a chain passes no bit to its scan_out")
        plans.append(latency)
        longest = max(longest, latency)
    cycles = 2 * longest + 4
    if cycles > MAX_CYCLES:
        raise Failure(f"{cycles} shift cycles exceed the bench's {MAX_CYCLES}")
    words = [0] * cycles
    forced = 0
    for index, ((elements, out_parity), latency) in enumerate(zip(chains, plans)):
        generator = random.Random(arguments.seed * 1000 + index)
        pattern = [PREFIX[cycle] if cycle < len(PREFIX) else generator.randint(0, 1) for cycle in range(cycles)]
        observed, snapshots = shift_chain(elements, out_parity, cycles)
        loaded = snapshots[latency - 1] if latency > 0 else []
        for position, element in enumerate(elements):
            if element["name"] in drivers and loaded[position] is not None:
                value = loaded[position]
                pattern[value[0]] = 1 ^ value[1]
                forced += 1
        seen = set()
        for cycle in range(cycles):
            words[cycle] |= pattern[cycle] << (16 + index)
            value = observed[cycle]
            if value is not None:
                words[cycle] |= ((pattern[value[0]] ^ value[1]) << (8 + index)) | (1 << index)
                seen.add(value[0])
        unseen = [cycle for cycle in range(latency) if cycle not in seen]
        if unseen:
            raise Failure(f"chain {index}: {len(unseen)} loaded bits never reach scan_out")
        say(NAME, f"chain {index}: latency {latency} cycles, {len(seen)} bits to compare")
    say(NAME, f"{cycles} shift cycles, {forced} reset-driving registers loaded with 1")
    with open(f"{out}/vectors.hex", "w") as handle:
        handle.write("".join(f"{word:06x}\n" for word in words))

    # Probe the SRAM enables
    macros = [name for name, (cell_type, _) in netlist.instances.items() if cell_type in part.macros]
    if not macros:
        raise Failure("no SRAM macro in the netlist")
    with open(f"{out}/probes.svh", "w") as handle:
        terms = [f"dut.{verilog_name(name)}.A_MEN" for name in macros]
        handle.write(f"localparam int SRAM_COUNT = {len(macros)};\n")
        handle.write("assign sram_enable = {" + (", ".join(terms) if terms else "1'b0") + "};\n")
    say(NAME, f"{len(macros)} SRAM enables probed")

    # Simulate
    models = sim_kit.write_cell_models(f"{out}/models/sg13g2_stdcell.v", 0.1)
    sources = [part.bench_file(f"{part.core}_scan_tb"), os.path.abspath(arguments.netlist)]
    sources += models + sim_kit.sram_models(part.macros)
    say(NAME, "compiling with Icarus")
    compile_time = sim_kit.run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{os.path.abspath(out)}",
                                "-s", f"{part.core}_scan_tb", "-o", f"{out}/scan.vvp", *sources],
                               f"{out}/compile.log", arguments.timeout)
    say(NAME, f"compiled in {compile_time:.0f} s, shifting")
    run_time = sim_kit.run(["vvp", "-n", f"{out}/scan.vvp", f"+vectors={out}/vectors.hex", f"+cycles={cycles}"],
                           f"{out}/sim.log", arguments.timeout)
    with open(f"{out}/sim.log") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("chain", "MISMATCH", "ERROR", "SCAN")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if not verdicts:
        problems.append("the bench gave no verdict")
    elif verdicts[-1] != "SCAN PASS":
        problems.append(verdicts[-1][len("SCAN "):].removeprefix("FAIL: "))
    say(NAME, f"simulated {cycles} cycles in {run_time:.0f} s")
    sim_kit.finish(NAME, problems)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sim_kit.finish(NAME, [str(failure)])
