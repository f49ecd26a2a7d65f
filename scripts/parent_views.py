#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from check_views import macro_body

EDGE = 0.001  # um
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
PIN_CLEARANCE = 0.27  # um of the south edge left free on the pins' layers
INSET = 0.5  # um from the south edge to the inset variant's pins


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return "RECT " + " ".join(number(value) for value in box) + " ;"


# BLOCK ABSTRACT
def read_block(path, macro):
    body, size = macro_body(path, macro)
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    layer = None
    for line in (section.group(1) if section else "").splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    footprint = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]+);", body)
    if not footprint:
        raise ValueError(f"{macro} has no OVERLAP footprint")
    values = [float(value) for value in footprint.group(1).split()]
    points = list(zip(values[0::2], values[1::2]))

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", block)
        layer = re.search(r"^\s*LAYER (\S+) ;", block, re.M)
        shapes = re.findall(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block, re.M)
        if not direction or not layer or len(shapes) != 1:
            continue
        pins[name] = {"direction": direction.group(1), "layer": layer.group(1),
                      "box": tuple(float(value) for value in shapes[0])}
    return size, points, pins, obstructions


def notch_of(size, points):
    """The notch is the box between the footprint's one inner corner and the northeast corner."""
    width, height = size
    inner = [(x, y) for x, y in points if EDGE < x < width - EDGE and EDGE < y < height - EDGE]
    if len(inner) != 1 or len(points) != 6:
        raise ValueError(f"the footprint {points} is not an L with one inner corner")
    x, y = inner[0]
    if (width, height) in points:
        raise ValueError("the footprint covers the northeast corner, so the notch is not there")
    return (x, y, width, height)


def clear_corner(notch, boxes):
    """Southwest corner of the part of the notch that no obstruction on the pins' layer enters."""
    x0, y0, x1, y1 = notch
    clear_x, clear_y = x0, y0
    for left, bottom, right, top in boxes:
        if right <= x0 + EDGE or top <= y0 + EDGE:
            continue
        if right >= x1 - EDGE:
            clear_y = max(clear_y, top)
        elif top >= y1 - EDGE:
            clear_x = max(clear_x, right)
        else:
            raise ValueError(f"obstruction {(left, bottom, right, top)} stands inside the notch")
    return clear_x, clear_y


# BRANCH UNIT AND PARENT NETLIST
def branch_lef(name, box, pins, source, inset=0.0):
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    opposite = {"INPUT": "OUTPUT", "OUTPUT": "INPUT", "INOUT": "INOUT"}
    lines = [f"# Written by scripts/parent_views.py from {source}\n",
             "VERSION 5.8 ;\n", 'BUSBITCHARS "[]" ;\n', 'DIVIDERCHAR "/" ;\n\n',
             f"MACRO {name}\n", "  CLASS BLOCK ;\n", f"  FOREIGN {name} 0 0 ;\n", "  ORIGIN 0 0 ;\n",
             f"  SIZE {number(width)} BY {number(height)} ;\n", "  SYMMETRY X Y ;\n"]
    pin_layers = set()
    for pin, data in sorted(pins.items()):
        left, bottom, right, top = data["box"]
        length = top - bottom
        pin_layers.add(data["layer"])
        lines += [f"  PIN {pin}\n", f"    DIRECTION {opposite[data['direction']]} ;\n", "    USE SIGNAL ;\n",
                  "    PORT\n", f"      LAYER {data['layer']} ;\n",
                  f"        {rect((left - x0, inset, right - x0, inset + length))}\n", "    END\n", f"  END {pin}\n"]

    # The body is obstructed on every signal layer. On the pins' layers a strip along the south edge
    # stays free, because a wire that reaches a pin from the south must land on it there. Inset pins
    # keep the same clearance above their foot, so the strip also holds the channel below them.
    lines.append("  OBS\n")
    for layer in OBSTRUCTED:
        bottom = inset + PIN_CLEARANCE if layer in pin_layers else 0
        lines += [f"    LAYER {layer} ;\n", f"      {rect((0, bottom, width, height))}\n"]
    lines += ["  END\n", f"END {name}\n\n", "END LIBRARY\n"]
    return "".join(lines)


def bus_groups(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    return groups


def parent_netlist(top, block, block_inst, branch, branch_inst, pins, source):
    groups = bus_groups(pins)
    lines = [f"// Written by scripts/parent_views.py from {source}\n", f"module {top} ();\n"]
    for base, indices in sorted(groups.items()):
        if indices == [None]:
            lines.append(f"  wire {base};\n")
        elif sorted(indices) == list(range(len(indices))):
            lines.append(f"  wire [{len(indices) - 1}:0] {base};\n")
        else:
            raise ValueError(f"bits of {base} are not 0 to {len(indices) - 1}")
    for master, inst in ((block, block_inst), (branch, branch_inst)):
        connections = ",\n".join(f"    .{base}({base})" for base in sorted(groups))
        lines.append(f"\n  {master} {inst} (\n{connections}\n  );\n")
    lines.append("endmodule\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block_lef")
    parser.add_argument("branch_lef")
    parser.add_argument("netlist")
    parser.add_argument("--ports", nargs="+", required=True, help="patterns of the block's branch-unit pins")
    parser.add_argument("--setback-lef", help="a branch unit cut back to the notch's clear corner")
    parser.add_argument("--inset-lef", help="a branch unit the notch's size with its pins inside its south edge")
    parser.add_argument("--block", default="rename_stage")
    parser.add_argument("--branch", default="branch_unit")
    parser.add_argument("--top", default="parent")
    args = parser.parse_args()

    try:
        size, points, pins, obstructions = read_block(args.block_lef, args.block)
        notch = notch_of(size, points)
        chosen = {name: data for name, data in pins.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.ports)}
        if not chosen:
            raise ValueError(f"no pin of {args.block} matches {' '.join(args.ports)}")
        for name, data in sorted(chosen.items()):
            left, bottom, right, top = data["box"]
            if abs(top - notch[1]) > EDGE or left < notch[0] - EDGE or right > notch[2] + EDGE:
                raise ValueError(f"pin {name} at {data['box']} does not end on the notch's south edge y = {notch[1]}")
        layers = sorted({data["layer"] for data in chosen.values()})
        if not all(layer in obstructions for layer in layers):
            raise ValueError(f"{args.block} has no obstruction on {', '.join(layers)}")
        corners = [clear_corner(notch, obstructions[layer]) for layer in layers]
        clear = (max(x for x, y in corners), max(y for x, y in corners))
        source = args.block_lef.rsplit("/", 1)[-1]
        lef = branch_lef(args.branch, notch, chosen, source)
        setback = branch_lef(f"{args.branch}_setback", (*clear, notch[2], notch[3]), chosen, source)
        inset = branch_lef(f"{args.branch}_inset", notch, chosen, source, INSET)
        netlist = parent_netlist(args.top, args.block, "u_block", args.branch, "u_branch", sorted(chosen), source)
    except (OSError, ValueError) as error:
        print(f"FAIL parent views: {error}")
        return 1

    with open(args.branch_lef, "w") as handle:
        handle.write(lef)
    if args.setback_lef:
        with open(args.setback_lef, "w") as handle:
            handle.write(setback)
    if args.inset_lef:
        with open(args.inset_lef, "w") as handle:
            handle.write(inset)
    with open(args.netlist, "w") as handle:
        handle.write(netlist)
    print(f"VIEWS branch unit for {source}, {number(notch[2] - notch[0])} x {number(notch[3] - notch[1])} um "
          f"at {number(notch[0])} {number(notch[1])}, {len(chosen)} pins on {', '.join(layers)}")
    print(f"VIEWS clear corner {number(clear[0])} {number(clear[1])}, set back by "
          f"{number(clear[0] - notch[0])} x {number(clear[1] - notch[1])} um")
    if args.inset_lef:
        print(f"VIEWS inset pins {number(INSET)} um inside the south edge, {', '.join(layers)} open up to "
              f"{number(INSET + PIN_CLEARANCE)} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
