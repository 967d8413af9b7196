# Kit views and netlist reading for the simulations

import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_VERILOG = os.path.join(PDK, "libs.ref", "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(PDK, "libs.ref", "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PAD_VERILOG = os.path.join(PDK, "libs.ref", "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_VERILOG = os.path.join(PDK, "libs.ref", "sg13g2_sram", "verilog")
CELL_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACROS = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


# Names of each part
# Every bench file of a part follows its partition's or chip's name, e.g. tb64/kupa_lec64_xcheck_tb.sv.
class Part:
    def __init__(self, core, chip, rtl, bench, core_design, chip_design, macros):
        self.core = core
        self.chip = chip
        self.rtl = rtl
        self.bench = bench
        self.core_design = core_design
        self.chip_design = chip_design
        self.macros = macros

    def bench_file(self, name):
        return os.path.join(ROOT, self.bench, f"{name}.sv")


PARTS = {
    "kupa_lec": Part("lec_core", "kupa_lec", "rtl", "tb", "designs/lec_core.json", "design.json", MACROS),
    "kupa_lec64": Part("lec_core64", "kupa_lec64", "rtl64", "tb64", "designs/lec_core64.json",
                       "designs/kupa_lec64.json",
                       ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]),
}


class Failure(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def finish(name, reasons):
    if reasons:
        print(f"{name}: FAIL {'; '.join(reasons)}", flush=True)
        sys.exit(1)
    print(f"{name}: PASS", flush=True)
    sys.exit(0)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"{what} {os.path.relpath(path, ROOT)} not found")
    return path


def need_tool(tool):
    path = shutil.which(tool)
    if path is None:
        raise Failure(f"{tool} not found")
    return path


def run(command, log_path, timeout, cwd=ROOT, env=None):
    need_tool(command[0])
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")
    return time.time() - started


# Cell models for event-driven simulation
# The kit's models carry specify blocks that Icarus cannot parse, and their functional primitives read the
# delayed_* copies of the inputs, which only a timing check drives. The run-time copy drops the specify blocks,
# drives each delayed_* net from its pin, and gives the outputs of flip-flops and latches a small delay, so that
# a register behind a deeper clock branch still samples the old value of its neighbour.
def write_cell_models(path, output_delay_ns):
    with open(need_file(CELL_VERILOG, "cell models")) as source:
        text = source.read()
    counts = {"modules": 0, "sequential": 0}

    def patch(match):
        body = match.group(0)
        counts["modules"] += 1
        body = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", body, flags=re.S)
        names = []
        for declaration in re.findall(r"wire\s+([^;]*delayed_[^;]*);", body):
            names += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        if output_delay_ns > 0 and re.search(r"\bihp_(dff|latch)\w*\s*\(", body) and "GCLK" not in body:
            body, found = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", rf"\1 #({output_delay_ns}) (\2,", body)
            if found:
                counts["sequential"] += 1
        return body.replace("endmodule", assigns + "endmodule")

    text = re.sub(r"^module\b.*?^endmodule", patch, text, flags=re.S | re.M)
    if counts["modules"] < 50 or "specify" in re.sub(r"//.*", "", text):
        raise Failure(f"cell models: unexpected layout of {CELL_VERILOG}")
    if output_delay_ns > 0 and counts["sequential"] < 10:
        raise Failure("cell models: no flip-flop output found to delay")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as target:
        target.write(text)
    return [path, CELL_PRIMITIVES]


def pad_models(path):
    with open(need_file(PAD_VERILOG, "pad models")) as source:
        text = source.read()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    with open(path, "w") as target:
        target.write(text)
    return [path]


def sram_models(macros=MACROS):
    files = [need_file(os.path.join(SRAM_VERILOG, f"{macro}.v"), "SRAM model") for macro in macros]
    files.append(need_file(os.path.join(SRAM_VERILOG, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    return files


# Liberty functions
class Function:
    """A Liberty Boolean expression, evaluated over 0, 1 and None (unknown)."""

    token_re = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.token_re.match(text, position)
            if not match:
                raise Failure(f"Liberty function {text!r} not understood")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Failure(f"Liberty function {text!r} not understood")
        self.inputs = sorted({token for token in self.tokens if token[0].isalpha()})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and (self.peek()[0].isalnum()
                                                                          or self.peek() in ("!", "("))):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise Failure(f"Liberty function {self.text!r} not understood")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token[0].isalpha():
            node = ("pin", token)
        else:
            raise Failure(f"Liberty function {self.text!r} not understood")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return values.get(node[1])
        if kind == "not":
            value = self.evaluate(values, node[1])
            return None if value is None else 1 - value
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            if left == 0 or right == 0:
                return 0
            return None if left is None or right is None else 1
        if kind == "or":
            if left == 1 or right == 1:
                return 1
            return None if left is None or right is None else 0
        return None if left is None or right is None else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.scan_data = None
        self.scan_enable = None

    @property
    def sequential(self):
        return self.ff is not None or self.latch is not None or self.clock_gate is not None

    @property
    def clear_pins(self):
        group = self.ff or self.latch or {}
        pins = set()
        for key in ("clear", "preset"):
            if key in group:
                pins |= set(Function(group[key]).inputs)
        return pins


def read_liberty(path):
    """Cells of a Liberty file: pin directions, output functions and sequential groups."""
    with open(need_file(path, "Liberty")) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    token_re = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\}))')
    cells = {}
    stack = []
    position = 0
    while True:
        match = token_re.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
            continue
        if match.group(3):
            if stack:
                stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
            continue
        if not stack:
            continue
        group, argument, attributes = stack.pop()
        outer = [entry[0] for entry in stack]
        if outer == ["library"] and group == "cell":
            cell = cells.setdefault(argument, Cell(argument))
            cell.clock_gate = attributes.get("clock_gating_integrated_cell")
            continue
        if len(outer) < 2 or outer[:2] != ["library", "cell"]:
            continue
        cell = cells.setdefault(stack[1][1], Cell(stack[1][1]))
        if outer == ["library", "cell"] and group == "pin":
            for pin in argument.split(","):
                pin = pin.strip()
                cell.directions[pin] = attributes.get("direction", "internal")
                if "function" in attributes and cell.directions[pin] == "output":
                    cell.functions[pin] = Function(attributes["function"])
        elif outer == ["library", "cell"] and group == "ff":
            cell.ff = attributes
        elif outer == ["library", "cell"] and group == "latch":
            cell.latch = attributes
        elif outer == ["library", "cell", "test_cell"] and group == "pin":
            if attributes.get("signal_type") == "test_scan_in":
                cell.scan_data = argument
            if attributes.get("signal_type") == "test_scan_enable":
                cell.scan_enable = argument
    if not cells:
        raise Failure(f"no cell read from {path}")
    return cells


def read_cells():
    cells = read_liberty(CELL_LIBERTY)
    if not any(cell.scan_data for cell in cells.values()):
        raise Failure(f"no scan flip-flop found in {CELL_LIBERTY}")
    return cells


# Netlist in Yosys's JSON form
def netlist_json(netlist, top, json_path, log_path, macros=MACROS):
    need_file(netlist, "netlist")
    commands = [f"read_liberty -lib -overwrite {CELL_LIBERTY}"]
    for macro in macros:
        commands.append(f"read_liberty -lib -overwrite {os.path.join(PLATFORM, 'lib', macro + '_typ_1p20V_25C.lib')}")
    commands += [f"read_verilog -defer {netlist}", f"hierarchy -check -top {top}", "flatten", f"write_json {json_path}"]
    script = json_path + ".ys"
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", script], log_path, 900)


class Netlist:
    def __init__(self, json_path, top, cells, macros=MACROS):
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.hidden = {}
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], port["bits"])
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, net in module["netnames"].items():
            hidden = net.get("hide_name", 0)
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int) or (hidden and bit in self.names):
                    continue
                if bit not in self.names or self.hidden.get(bit, 1):
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.hidden[bit] = hidden
        unknown = set()
        for name, instance in module["cells"].items():
            cell_type = instance["type"]
            connections = {pin: bits for pin, bits in instance["connections"].items()}
            self.instances[name] = (cell_type, connections)
            library_cell = cells.get(cell_type)
            if library_cell is None and cell_type not in macros:
                unknown.add(cell_type)
            directions = instance.get("port_directions", {})
            for pin, bits in connections.items():
                direction = directions.get(pin) or (library_cell.directions.get(pin) if library_cell else None)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))
        self.unknown_types = unknown

    def pin_bit(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def propagate(self, seeds):
        """Constant values of nets, from port values and tie cells, through combinational cells."""
        values = {}
        work = []
        for name, value in seeds.items():
            for bit in self.ports[name][1]:
                values[bit] = value
                work.append(bit)
        for name, (cell_type, connections) in self.instances.items():
            cell = self.cells.get(cell_type)
            if cell is None or cell.sequential:
                continue
            for pin, function in cell.functions.items():
                if not function.inputs and pin in connections:
                    for bit in connections[pin]:
                        values[bit] = function.evaluate({})
                        work.append(bit)
        while work:
            bit = work.pop()
            for kind, name, pin in self.loads.get(bit, []):
                if kind != "cell":
                    continue
                cell_type, connections = self.instances[name]
                cell = self.cells.get(cell_type)
                if cell is None or cell.sequential:
                    continue
                inputs = {p: self.value(values, bits[0]) for p, bits in connections.items() if len(bits) == 1}
                for output, function in cell.functions.items():
                    if output not in connections:
                        continue
                    result = function.evaluate(inputs)
                    target = connections[output][0]
                    if result is not None and values.get(target) is None:
                        values[target] = result
                        work.append(target)
        return values

    @staticmethod
    def value(values, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        return values.get(bit)
