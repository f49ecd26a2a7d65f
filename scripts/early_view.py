#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from check_liberty_arcs import clock_arcs, group_text, read_flat


def moved_table(arc, name, shift):
    """The arc's text with every value of its named table less shift."""
    found = re.search(rf"{name}\(\w+\)\s*\{{", arc)
    if not found:
        raise ValueError(f"no {name} table")
    opening = found.end() - 1
    table = group_text(arc, opening)
    values = re.search(r"values\(([^)]*)\)", table)
    if not values:
        raise ValueError(f"{name} has no values")
    moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) - shift:.5f}",
                   values.group(1))
    return arc[:opening] + table[:values.start(1)] + moved + table[values.end(1):] + arc[opening + len(table):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the view, with its supplies")
    parser.add_argument("--flat", required=True, help="log of scripts/flat_arcs.tcl for the view's corner and mode")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = open(args.liberty).read()
        (mode, corner), _, figures = read_flat(args.flat)
    except (OSError, ValueError) as error:
        print(f"FAIL early view: {error}")
        return 1
    name = f"rename_stage_{mode}_{corner}"
    header = re.match(rf"\s*library\s*\(\s*{name}\s*\)", text)
    if not header:
        print(f"FAIL early view: {args.liberty} is not the view {name} of the flat run")
        return 1

    # Each clock-to-output table moves down by the flat run's latest less earliest arrival at the SDC's
    # load, the same at every index of the load.
    edits = []
    shifts = []
    problems = []
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        body = group_text(text, pin.start())
        arcs = clock_arcs(body, "clock_to_output")
        if not arcs:
            continue
        if len(arcs) > 1:
            problems.append(f"{pin.group(1)}: {len(arcs)} clock-to-output arcs")
            continue
        arc = arcs[0]
        moved = arc
        for edge in ("rise", "fall"):
            late = figures.get(("clock_to_output", pin.group(1), edge), (None, None))[0]
            early = figures.get(("early_clock_to_output", pin.group(1), edge), (None, None))[0]
            if late is None or early is None:
                problems.append(f"{pin.group(1)} {edge}: no latest or no earliest arrival in the flat run")
                continue
            if early > late:
                problems.append(f"{pin.group(1)} {edge}: earliest {early:.2f} ps after latest {late:.2f} ps")
                continue
            try:
                moved = moved_table(moved, f"cell_{edge}", late - early)
            except ValueError as error:
                problems.append(f"{pin.group(1)} {edge}: {error}")
                continue
            shifts.append((late - early, pin.group(1), edge))
        start = text.index("{", pin.start()) + body.index(arc)
        edits.append((start, start + len(arc), moved))

    for line in problems[:20]:
        print(f"FAIL {line}")
    if problems or not edits:
        print(f"FAIL early view {mode} {corner}: {len(problems)} problems, {len(edits)} pins")
        return 1

    for start, end, moved in reversed(edits):
        text = text[:start] + moved + text[end:]
    text = text[:header.start()] + re.sub(name, f"{name}_early", header.group(0)) + text[header.end():]
    open(args.output, "w").write(text)

    low, high = min(shifts), max(shifts)
    print(f"EARLY {mode} {corner}: {len(shifts)} clock-to-output tables of {len(edits)} pins moved, latest less "
          f"earliest {low[0]:.2f} ps ({low[1]} {low[2]}) to {high[0]:.2f} ps ({high[1]} {high[2]}), "
          f"median {statistics.median(shift for shift, _, _ in shifts):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
