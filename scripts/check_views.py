#!/usr/bin/env python3
import argparse
import re
import sys

EDGE = 0.001  # um


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_bits(bits, problems, source):
    """{name: direction} of single bits -> {port: (direction, width)}."""
    ports = {}
    indices = {}
    for name, direction in bits.items():
        base, index = bus_name(name)
        if base in ports and ports[base][0] != direction:
            problems.append(f"{source}: bits of {base} differ in direction")
        ports[base] = (direction, 0)
        indices.setdefault(base, set()).add(index)
    for base, found in indices.items():
        if None in found:
            width = 1 if len(found) == 1 else -1
        elif found == set(range(len(found))):
            width = len(found)
        else:
            problems.append(f"{source}: bits of {base} are not 0 to {len(found) - 1}")
            width = -1
        ports[base] = (ports[base][0], width)
    return ports


# READERS
def macro_body(path, macro):
    """The text of a LEF macro and its SIZE."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{macro} has no SIZE")
    return body, (float(size.group(1)), float(size.group(2)))


def read_lef(path, macro):
    body, size = macro_body(path, macro)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        if not direction or not shapes:
            raise ValueError(f"pin {name} has no direction or no shape")
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    return size, pins


def read_netlist(path, module):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
            inside = True
            continue
        if inside and re.match(r"\s*endmodule", line):
            break
        found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line) if inside else None
        if found:
            kind, high, low, name = found.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            if high is not None and min(int(high), int(low)) != 0:
                width = -1
            ports[name] = ({"input": "input", "output": "output", "inout": "inout"}[kind], width)
    if not ports:
        raise ValueError(f"no ports of module {module}")
    return ports


def read_liberty(path, cell):
    """Ports of the cell as {name: (direction, width)}, from its pin and bus groups, and its pg_pins."""
    types = {}
    ports = {}
    supplies = {}
    members = {}
    stack = []
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for line in open(path):
        opened = group_open.match(line)
        if opened:
            stack.append({"kind": opened.group(1), "name": opened.group(2), "attributes": {}})
            continue
        found = attribute.match(line)
        if found and stack:
            stack[-1]["attributes"][found.group(1)] = found.group(2).strip()
            continue
        if line.strip().startswith("}") and stack:
            group = stack.pop()
            parent = [entry["kind"] for entry in stack]
            if group["kind"] == "type":
                types[group["name"]] = int(group["attributes"].get("bit_width", "-1"))
            elif parent[-2:] == ["cell", "bus"] and group["kind"] == "pin":
                members.setdefault(stack[-1]["name"], 0)
                members[stack[-1]["name"]] += 1
            elif parent and parent[-1] == "cell" and stack[-1]["name"] == cell and group["kind"] == "pg_pin":
                supplies[group["name"]] = ("inout", 1)
            elif parent and parent[-1] == "cell" and stack[-1]["name"] == cell and group["kind"] in ("pin", "bus"):
                direction = group["attributes"].get("direction", "")
                if group["kind"] == "pin":
                    ports[group["name"]] = (direction, 1)
                else:
                    width = types.get(group["attributes"].get("bus_type", ""), -1)
                    ports[group["name"]] = (direction, width)
    if stack:
        raise ValueError("unbalanced braces")
    if not ports:
        raise ValueError(f"no pins of cell {cell}")
    notes = [f"bus {name} has {count} pins but {ports[name][1]} bits"
             for name, count in members.items() if name in ports and ports[name][1] != count]
    return ports, supplies, notes


def read_port_groups(path):
    text = open(path).read()
    block = re.search(r"set port_groups \{\n(.*?)\n\}", text, re.S)
    layers = {key: re.search(rf"set {key} \{{([^}}]*)\}}", text) for key in ("pin_layers_horizontal", "pin_layers_vertical")}
    if not block or not all(layers.values()):
        raise ValueError("no port_groups or pin layers")
    groups = []
    for line in block.group(1).splitlines():
        found = re.match(r"\s*(\w+)\s+(\w+)\s+\{([^}]*)\}", line)
        if found:
            groups.append((found.group(1), found.group(2), found.group(3).split()))
    if not groups:
        raise ValueError("port_groups is empty")
    return groups, {key: value.group(1).split() for key, value in layers.items()}


def read_interface(path):
    ports = {}
    table = False
    for line in open(path):
        if re.match(r"^port\s+dir\s+width", line):
            table = True
            continue
        if table and line.startswith("Micro-op formats"):
            break
        found = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)", line) if table else None
        if found:
            name, direction, width = found.group(1), found.group(2) + "put", int(found.group(3))
            for cluster in ("0", "1", "2", "3") if "C" in name else ("",):
                ports[name.replace("C", cluster) if cluster else name] = (direction, width)
    if not ports:
        raise ValueError("no port table")
    return ports


# CHECKS
def compare(reference, label, other, other_label, problems):
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{other_label} lacks port {name} of {label}")
        elif name not in reference:
            problems.append(f"{other_label} has port {name}, which {label} lacks")
        elif reference[name] != other[name]:
            problems.append(f"{name}: {label} says {reference[name][0]} x{reference[name][1]}, "
                            f"{other_label} says {other[name][0]} x{other[name][1]}")


def sides_of(box, size, notch):
    x0, y0, x1, y1 = box
    width, height = size
    notch_x, notch_y = notch
    sides = set()
    if x0 <= EDGE:
        sides.add("west")
    if x1 >= width - EDGE and y1 <= notch_y + EDGE:
        sides.add("east")
    if y0 <= EDGE:
        sides.add("south")
    if y1 >= height - EDGE and x1 <= notch_x + EDGE:
        sides.add("north")
    if abs(y1 - notch_y) <= EDGE and x0 >= notch_x - EDGE:
        sides.add("notch_south")
    if abs(x0 - notch_x) <= EDGE and y0 >= notch_y - EDGE:
        sides.add("notch_west")
    return sides


def check_sides(pins, size, notch, groups, layers, problems):
    vertical_sides = {"north", "south", "notch_south"}
    placed = {}
    for interface, side, patterns in groups:
        names = sorted(name for name in pins
                       if pins[name]["use"] == "SIGNAL"
                       and any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns))
        if not names:
            problems.append(f"interface {interface}: no LEF pin matches {patterns}")
            continue
        wanted = layers["pin_layers_vertical" if side in vertical_sides else "pin_layers_horizontal"]
        wrong_side = []
        wrong_layer = []
        for name in names:
            if name in placed:
                problems.append(f"pin {name} is in interfaces {placed[name][0]} and {interface}")
            layer, box = pins[name]["shapes"][0]
            if side not in sides_of(box, size, notch):
                wrong_side.append(f"{name} at {box}")
            if layer not in wanted:
                wrong_layer.append(f"{name} on {layer}")
            placed[name] = (interface, side, box)
        for text, what in ((wrong_side, f"not on the {side} side"), (wrong_layer, f"not on {'/'.join(wanted)}")):
            if text:
                problems.append(f"interface {interface}: {len(text)} pins {what}: {', '.join(text[:4])}")
        layer_counts = {}
        for name in names:
            layer_counts[pins[name]["shapes"][0][0]] = layer_counts.get(pins[name]["shapes"][0][0], 0) + 1
        print(f"PINS {interface}: {len(names)} on the {side} side, "
              + ", ".join(f"{count} on {layer}" for layer, count in sorted(layer_counts.items())))
    for name in sorted(pins):
        if pins[name]["use"] == "SIGNAL" and name not in placed:
            problems.append(f"pin {name} belongs to no interface of port_groups")

    # Interfaces that share a side follow their order in port_groups, west to east.
    order = [(interface, side) for interface, side, patterns in groups]
    for side in ("south", "north", "notch_south"):
        spans = []
        for interface, interface_side in order:
            xs = [placed[name][2] for name in placed if placed[name][0] == interface]
            if interface_side == side and xs:
                spans.append((interface, min(box[0] for box in xs), max(box[2] for box in xs)))
        for (west, _, west_end), (east, east_start, _) in zip(spans, spans[1:]):
            if west_end >= east_start:
                problems.append(f"{west} reaches x = {west_end} on the {side} side, past the start of {east} at {east_start}")
        if len(spans) > 1:
            print(f"ORDER {side}: " + ", ".join(f"{name} {start:.3f} to {end:.3f}" for name, start, end in spans))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--outline", required=True, help="die, notch and clear lines from flow/handoff_views.tcl")
    parser.add_argument("--top", default="rename_stage")
    args = parser.parse_args()

    problems = []
    try:
        size, pins = read_lef(args.lef, args.top)
        netlist = read_netlist(args.netlist, args.top)
        pg_netlist = read_netlist(args.pg_netlist, args.top)
        libraries = [(path, read_liberty(path, args.top)) for path in args.liberty]
        groups, layers = read_port_groups(args.settings)
        interface = read_interface(args.interface)
        outline = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in open(args.outline) if line.strip()}
        notch = outline["notch"][:2]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL views: cannot read the inputs: {error}")
        return 1

    if [round(value, 3) for value in size] != [round(value, 3) for value in outline["die"][2:]]:
        problems.append(f"LEF SIZE {size} differs from the die {outline['die'][2:]}")

    # NAMES, DIRECTIONS AND WIDTHS
    signal_bits = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supply = {name: (pin["direction"], 1) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    lef_ports = group_bits(signal_bits, problems, "LEF")
    compare(netlist, "netlist", lef_ports, "LEF", problems)
    compare(netlist, "netlist", {name: port for name, port in pg_netlist.items() if name not in supply}, "supply netlist", problems)
    compare(supply, "LEF supplies", {name: port for name, port in pg_netlist.items() if name not in netlist},
            "supply netlist", problems)
    compare(interface, "doc/interface.rst", netlist, "netlist", problems)
    for path, (ports, supplies, notes) in libraries:
        for note in notes:
            problems.append(f"{path}: {note}")
        compare(netlist, "netlist", ports, path, problems)
        compare(supply, "LEF supplies", supplies, f"{path} pg_pins", problems)
    if not supply:
        problems.append("LEF has no supply pins")
    print(f"PORTS {len(netlist)} signal ports ({sum(width for direction, width in netlist.values())} bits), "
          f"supplies {', '.join(sorted(supply))}; {len(libraries)} Liberty views")

    # SIDES, LAYERS AND ORDER
    check_sides(pins, size, notch, groups, layers, problems)

    for line in problems[:40]:
        print(f"FAIL {line}")
    if len(problems) > 40:
        print(f"FAIL ... and {len(problems) - 40} more")
    if problems:
        print(f"FAIL views: {len(problems)} problems")
        return 1
    print("PASS views: LEF, netlists, Liberty views and doc/interface.rst agree, and every pin is on its side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
