"""Antenna areas on a block abstract"""
import argparse
import re
import sys

SUPPLY = ("POWER", "GROUND")
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bBhHdDoO][\w]+|\d+|[(){},;.=\[\]:]|\S")


def fail(message):
    sys.stdout.flush()
    sys.exit(f"lef_antenna: ERROR {message}")


def read_cells(paths):
    """{cell: {"class": text, "pins": {pin: {"direction", "use", "gate", "diff"}}}} from cell and macro LEFs"""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"class": "", "pins": {}, "name": words[1]})
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = cell["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "gate": 0.0, "diff": 0.0, "name": words[1]})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and words[1:] == [cell["name"]]:
                cell = pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            # Keep the largest area over the layers, as OpenROAD's checker does
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                pin[kind] = max(pin[kind], float(words[1]))
    return cells


def read_netlist(path, cells):
    """(ports {bit: direction}, connections {net: [(instance, cell, pin)]}) of a flat gate-level netlist"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports, connections = {}, {}
    position = 0

    def statement():
        nonlocal position
        if tokens[position] == "endmodule":
            position += 1
            return ["endmodule"]
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            fail(f"unterminated statement {' '.join(tokens[position:position + 8])} in {path}")
        words = tokens[position:end]
        position = end + 1
        return words

    def nets(words, where):
        # Expand a net, a constant or a concatenation, most significant bit first
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                fail(f"unclosed concatenation at {where}")
            items, depth, current = [], 0, []
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    items.append(current)
                    current = []
                    continue
                depth += (word == "{") - (word == "}")
                current.append(word)
            items.append(current)
            return [bit for item in items for bit in nets(item, where)]
        if len(words) != 1:
            fail(f"unsupported expression {' '.join(words)} at {where}")
        word = words[0]
        if re.fullmatch(r"\d+'[bBhHdDoO]\w+", word):
            return [None] * int(word.split("'")[0])
        if ":" in word:
            fail(f"unsupported part select {word} at {where}")
        return [re.sub(r"\s+", "", word)]

    while position < len(tokens):
        words = statement()
        head = words[0] if words else ""
        if head == "endmodule":
            break
        if head == "module":
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?", head)
        if declaration:
            kind, high, low = declaration.groups()
            if len(words) != 2:
                fail(f"unsupported declaration {' '.join(words)}")
            if kind == "wire":
                continue
            if high is None:
                ports[words[1]] = kind
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else []:
                ports[f"{words[1]}[{bit}]"] = kind
            continue
        if head == "assign":
            fail(f"assign statements are not supported ({' '.join(words)})")
        cell, instance = head, words[1]
        if cell not in cells:
            fail(f"no LEF gives the cell {cell} of {instance}")
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                fail(f"only named connections are supported, at {instance}")
            pin, depth, start = words[index + 1], 0, index + 3
            index = start
            while True:
                depth += (words[index] == "(") - (words[index] == ")")
                if depth < 0:
                    break
                index += 1
            bits = nets(words[start:index], f"{instance}/{pin}")
            index += 1
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{bit}]" for bit in reversed(range(len(bits)))]
            for name, net in zip(names, bits):
                if net is not None:
                    connections.setdefault(net, []).append((instance, cell, name))
    if not ports:
        fail(f"no module ports in {path}")
    return ports, connections


def sum_areas(pin, direction, loads, cells):
    """(gate area, diffusion area, gate count, diode count) on the net of one block pin"""
    gate = diff = 0.0
    gates = diodes = 0
    for instance, cell, name in loads:
        master = cells[cell]
        if name not in master["pins"]:
            fail(f"the LEF of {cell} has no pin {name} ({instance}, on {pin})")
        term = master["pins"][name]
        if term["direction"] == "INPUT" and "ANTENNACELL" in master["class"]:
            if term["diff"] <= 0:
                fail(f"the antenna cell {cell} has no ANTENNADIFFAREA on {name}")
            diff += term["diff"]
            diodes += 1
        elif term["direction"] == "INPUT":
            if term["gate"] <= 0:
                fail(f"{cell}/{name} has no ANTENNAGATEAREA ({instance}, on {pin})")
            gate += term["gate"]
            gates += 1
        else:
            diff += term["diff"]
            gate += term["gate"]
    if direction == "input" and gates == 0:
        fail(f"input {pin} reaches no gate")
    return gate, diff, gates, diodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="clipped abstract LEF")
    parser.add_argument("netlist", help="flat netlist of the routed block")
    parser.add_argument("output", help="abstract with antenna areas")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeat)")
    args = parser.parse_args()

    cells = read_cells(args.lef)
    print(f"lef_antenna: {len(cells)} cells and macros from {len(args.lef)} LEFs")
    ports, connections = read_netlist(args.netlist, cells)
    print(f"lef_antenna: {len(ports)} port bits, {len(connections)} nets in {args.netlist}")

    # Sum the areas behind each signal pin
    lines = open(args.abstract).read().split("\n")
    block = pin = None
    use = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            block = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and pin:
            use[pin] = words[1]
    if block is None:
        fail(f"no MACRO in {args.abstract}")
    signals = [name for name, kind in use.items() if kind not in SUPPLY]
    missing = sorted(set(ports) - set(signals))
    if missing:
        fail(f"ports missing from {args.abstract}: {' '.join(missing)}")
    areas = {}
    for name in signals:
        if name not in ports:
            fail(f"pin {name} of {args.abstract} is no port of {args.netlist}")
        if name not in connections:
            fail(f"pin {name} is on no cell in {args.netlist}")
        areas[name] = sum_areas(name, ports[name], connections[name], cells)

    # Write the areas below each pin's USE
    # Areas already in the abstract are dropped, so a rerun gives the same file.
    out, pin = [], None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if words[:1] and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            continue
        out.append(line)
        if words[:1] == ["USE"] and pin in areas:
            indent = line[:len(line) - len(line.lstrip())]
            gate, diff = areas[pin][:2]
            if diff > 0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0:
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                out.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} ;")
    open(args.output, "w").write("\n".join(out))

    # Report each pin
    print(f"lef_antenna: {'pin':<14} {'direction':<9} {'gates':>5} {'gate um2':>9} {'diodes':>6} {'diff um2':>9}")
    for name in signals:
        gate, diff, gates, diodes = areas[name]
        print(f"lef_antenna: {name:<14} {ports[name]:<9} {gates:>5} {gate:>9.4f} {diodes:>6} {diff:>9.4f}")
    protected = sum(1 for name in signals if areas[name][1] > 0)
    print(f"lef_antenna: wrote {args.output}, {len(signals)} pins, {protected} with diffusion area")


if __name__ == "__main__":
    main()
