"""Merge a block's per-mode timing views"""
import re
import sys


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.head.strip().startswith(kind)]

    def attributes(self):
        return [item.strip() for item in self.items if isinstance(item, str) and item.strip() != "}"]

    def lines(self):
        found = [] if self.head is None else [self.head]
        for item in self.items:
            found += item.lines() if isinstance(item, Group) else [item]
        return found


def read_library(path):
    root = Group(None)
    stack = [root]
    for line in open(path).read().split("\n"):
        if line.rstrip().endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif line.strip() == "}":
            stack[-1].items.append(line)
            stack.pop()
            if not stack:
                sys.exit(f"merge_views: unbalanced braces in {path}")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"merge_views: unbalanced braces in {path}")
    return root


def pins(group, path=""):
    """{bus/pin path: pin group} of a cell"""
    found = {}
    for item in group.items:
        if not isinstance(item, Group):
            continue
        head = item.head.strip()
        if head.startswith(("pin(", "bus(")):
            name = path + head.split("{")[0].strip()
            if head.startswith("pin("):
                found[name] = item
            found.update(pins(item, name + "/"))
    return found


def arc_key(timing):
    attributes = dict(re.match(r"(\w+)\s*:\s*(.*?);?$", line).groups() for line in timing.attributes() if ":" in line)
    return attributes.get("related_pin", ""), attributes.get("timing_type", ""), attributes.get("timing_sense", "")


def main():
    target, base_path, other_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    base = read_library(base_path)
    base_text = open(base_path).read()
    base_pins = pins(base.groups("library")[0].groups("cell")[0])

    for other_path in other_paths:
        # Require the same library header and pins
        other_text = open(other_path).read()
        if other_text.split("cell (")[0] != base_text.split("cell (")[0]:
            sys.exit(f"merge_views: {other_path} has another library header or table templates than {base_path}")
        other = read_library(other_path)
        other_pins = pins(other.groups("library")[0].groups("cell")[0])
        if other_pins.keys() != base_pins.keys():
            sys.exit(f"merge_views: {other_path} and {base_path} have different pins")

        # Add the other mode's arcs to each pin
        added = 0
        for name, pin in other_pins.items():
            into = base_pins[name]
            extra = [line for line in pin.attributes() if line not in into.attributes()]
            if any(line != "clock : true;" for line in extra):
                sys.exit(f"merge_views: {name} differs in {other_path}: {extra}")
            if extra and "clock : true;" not in into.attributes():
                indent = re.match(r"\s*", into.items[0]).group(0)
                into.items.insert(1, indent + "clock : true;")
            known = {arc_key(timing) for timing in into.groups("timing(")}
            for timing in pin.groups("timing("):
                if arc_key(timing) in known:
                    sys.exit(f"merge_views: {name} has the arc {arc_key(timing)} in both {base_path} and {other_path}")
                into.items.insert(len(into.items) - 1, timing)
                added += 1
        print(f"merge_views: {added} arcs added from {other_path}")

    with open(target, "w") as out:
        out.write("\n".join(base.lines()))
    print(f"merge_views: wrote {target}")


if __name__ == "__main__":
    main()
