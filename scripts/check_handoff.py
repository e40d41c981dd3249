#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP = "balloch_dsf"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "power", "VSS": "ground"}
DIRECTIONS = {"in": "input", "out": "output", "inout": "inout", "input": "input", "output": "output"}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def bits_to_ports(bits, view):
    # per-bit names and directions grouped into buses, each bus numbered from 0 without gaps
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, {"dirs": set(), "indices": []})
        entry["dirs"].add(direction)
        entry["indices"].append(index)
    result = {}
    for base, entry in ports.items():
        indices = entry["indices"]
        if len(entry["dirs"]) > 1:
            miss(f"ports: {view} gives {base} mixed directions {sorted(entry['dirs'])}")
        if None in indices:
            width = 1 if len(indices) == 1 else -1
        else:
            width = len(indices) if sorted(indices) == list(range(len(indices))) else -1
        if width < 0:
            miss(f"ports: {view} has bits of {base} that are not numbered 0 to n-1")
        result[base] = (entry["dirs"].pop(), width)
    return result


def interface_ports(path):
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        miss(f"interface: no Ports section in {path}")
        return {}
    rows = []
    for line in section.group(1).splitlines():
        if re.match(r"\s*\* -(\s|$)", line):
            rows.append([line.strip()[3:].strip()])
        elif re.match(r"\s+-(\s|$)", line) and rows:
            rows[-1].append(line.strip()[1:].strip())
        elif line.strip() and rows and not line.lstrip().startswith((".. ", ":")):
            rows[-1][-1] += " " + line.strip()
    header = [cell.lower() for cell in rows[0]] if rows else []
    if header[:3] != ["port", "dir", "width"]:
        miss(f"interface: the port table does not start with Port, Dir and Width columns in {path}")
        return {}
    ports = {}
    for row in rows[1:]:
        names = re.findall(r"``(\w+)``", row[0])
        dirs = [part.strip() for part in row[1].split(",")]
        each = row[2].endswith(" each")
        widths = [part.strip() for part in row[2].replace(" each", "").split(",")]
        if len(dirs) == 1:
            dirs *= len(names)
        if len(widths) == 1 and (each or len(names) == 1):
            widths *= len(names)
        if len(dirs) != len(names) or len(widths) != len(names):
            miss(f"interface: cannot pair names, directions and widths in the row of {', '.join(names)}")
            continue
        for name, direction, width in zip(names, dirs, widths):
            if direction not in DIRECTIONS or not width.isdigit():
                miss(f"interface: {name} has direction '{direction}' and width '{width}'")
                continue
            ports[name] = (DIRECTIONS[direction], int(width))
    return ports


def touches_edge(rect, width, height):
    left, bottom, right, top = (float(value) for value in rect.split())
    return min(left, bottom) <= 0.0005 or right >= width - 0.0005 or top >= height - 0.0005


def lef_view(path, die):
    text = open(path).read()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.S | re.M)
    if not macro:
        miss(f"lef: no MACRO {TOP} in {path}")
        return {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    width, height = die
    if not size:
        miss(f"lef size: no SIZE in {path}")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
            miss(f"lef size: {width:.3f} x {height:.3f} um in {path}, the frozen die is {die[0]:.3f} x {die[1]:.3f} um")
    bits = {}
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        use = use.group(1).lower() if use else "signal"
        if not re.search(r"^\s*LAYER \S+", pin, re.M):
            miss(f"lef: pin {name} has no shape")
        if use in ("power", "ground"):
            supplies[name] = use
            continue
        if not any(touches_edge(rect, width, height) for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin)):
            miss(f"lef: pin {name} does not reach the block's edge")
        bits[name] = direction.group(1).lower() if direction else "none"
    for name, use in SUPPLIES.items():
        if supplies.get(name) != use:
            miss(f"lef: no {use} pin {name}")
    for name in set(supplies) - set(SUPPLIES):
        miss(f"lef: supply pin {name} is not one of {', '.join(SUPPLIES)}")
    return bits_to_ports(bits, "lef")


def liberty_view(path):
    text = open(path).read()
    cell = re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)\s*{{', text, re.M)
    if not cell:
        miss(f"liberty: no cell {TOP} in {path}")
        return {}
    widths = {name: int(width) for name, width in
              re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*{[^}]*?bit_width\s*:\s*(\d+)', text)}
    # top-level groups of the cell, found by brace depth
    ports = {}
    depth = 0
    position = cell.end()
    pattern = re.compile(r'(\b(pin|bus|pg_pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{)|{|}')
    for match in pattern.finditer(text, position):
        token = match.group(0)
        if match.group(1):
            if depth == 0:
                kind, name = match.group(2), match.group(3)
                head = text[match.end():match.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", head)
                direction = direction.group(1) if direction else "none"
                if kind == "bus":
                    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', head)
                    width = widths.get(bus_type.group(1), -1) if bus_type else -1
                    ports[name] = (direction, width)
                elif kind == "pin":
                    ports[name] = (direction, 1)
            depth += 1
        elif token == "{":
            depth += 1
        else:
            if depth == 0:
                break
            depth -= 1
    return ports


def netlist_view(path, supplies_allowed):
    ports = {}
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"\s*module\s+{TOP}\b", line):
                inside = True
                continue
            if not inside:
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                if high is not None and min(int(high), int(low)) != 0:
                    miss(f"netlist: {name} in {path} is not numbered from 0")
                ports[name] = (direction, width)
            elif re.match(r"\s*(wire|endmodule)\b|\s*\w+\s+\S+\s*\(", line):
                break
    for name in SUPPLIES:
        if name in ports:
            if not supplies_allowed:
                miss(f"netlist: supply {name} is a port of {path}")
            del ports[name]
        elif supplies_allowed:
            miss(f"netlist: supply {name} is not a port of {path}")
    if not ports:
        miss(f"netlist: no ports of module {TOP} in {path}")
    return ports


def compare(reference, view, name):
    for port in sorted(set(reference) | set(view)):
        if port not in view:
            miss(f"ports: {port} of the interface specification is missing from {name}")
        elif port not in reference:
            miss(f"ports: {name} has {port}, which the interface specification does not name")
        elif view[port] != reference[port]:
            miss(f"ports: {port} is {view[port][0]} [{view[port][1]}] in {name}, "
                 f"{reference[port][0]} [{reference[port][1]}] in the interface specification")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", help="abstract to check in place of the folder's")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    options = parser.parse_args()

    lef = options.lef or os.path.join(options.views, f"{TOP}.lef")
    views = {
        "database": os.path.join(options.views, f"{TOP}.odb"),
        "def": os.path.join(options.views, f"{TOP}.def"),
        "gds": os.path.join(options.views, f"{TOP}.gds"),
        "lef": lef,
        "netlist": os.path.join(options.views, f"{TOP}.v"),
        "netlist with supplies": os.path.join(options.views, f"{TOP}.pg.v"),
    }
    for corner in CORNERS:
        views[f"liberty {corner}"] = os.path.join(options.views, f"{TOP}_{corner}.lib")
        views[f"spef {corner}"] = os.path.join(options.views, f"{TOP}_{corner}.spef")
    for mode in MODES:
        views[f"sdc {mode}"] = os.path.join(options.views, f"{TOP}_{mode}.sdc")

    # every view present
    present = {}
    for name, path in views.items():
        present[name] = os.path.isfile(path) and os.path.getsize(path) > 0
        if not present[name]:
            miss(f"view: {name} ({path}) is missing or empty")

    # ports of each view against the interface specification
    reference = interface_ports(options.interface)
    if present["lef"]:
        compare(reference, lef_view(lef, options.die), "the LEF")
    for corner in CORNERS:
        if present[f"liberty {corner}"]:
            compare(reference, liberty_view(views[f"liberty {corner}"]), f"the {corner} Liberty")
    if present["netlist"]:
        compare(reference, netlist_view(views["netlist"], False), "the netlist")
    if present["netlist with supplies"]:
        compare(reference, netlist_view(views["netlist with supplies"], True), "the netlist with supplies")

    if misses:
        print(f"handoff check: {len(misses)} misses")
        return 1
    print(f"PASS handoff: {len(views)} views, {len(reference)} ports alike in the LEF, the {', '.join(CORNERS)} Liberty, "
          f"both netlists and the interface specification, LEF size {options.die[0]:.3f} x {options.die[1]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
