#!/usr/bin/env python3
"""The clock figures that doc/integration.rst gives for the parent, read from the hand-off folder.

For each corner: the mean register arrival in func mode from the CLOCK lines of the views' summary
(both with a sharp edge at clk and behind the SDC's driver), and from the func Liberty view the
insertion delay for a rising edge (min_clock_tree_path to max_clock_tree_path) and the clk pin's
capacitance. A missing line, pin or table is an error, never a blank figure.
"""
import argparse
import re
import sys

from check_liberty_arcs import group_text, table

CORNERS = ("SS", "TT", "FF")
ARRIVAL = re.compile(r"^CLOCK func (SS|TT|FF) core_clk mean register arrival (-?[\d.]+) ps "
                     r"(with a sharp edge at clk|behind the SDC's driver on clk)$")


def arrivals(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = ARRIVAL.match(line.strip())
            if match:
                edge = "sharp" if match.group(3).startswith("with") else "driver"
                found[(match.group(1), edge)] = float(match.group(2))
    for corner in CORNERS:
        for edge in ("sharp", "driver"):
            if (corner, edge) not in found:
                raise ValueError(f"{path}: no func {corner} mean arrival ({edge})")
    return found


def clock_pin(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r'^\s*pin\("clk"\)\s*\{', text, re.M)
    if not found:
        raise ValueError(f"{path}: no pin clk")
    body = group_text(text, found.start())
    capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", body, re.M)
    if not capacitance:
        raise ValueError(f"{path}: clk has no capacitance")
    paths = {}
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        group = group_text(body, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            paths[kind.group(1)] = table(group, "cell_rise")[1][0]
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in paths:
            raise ValueError(f"{path}: clk has no {kind}")
    return float(capacitance.group(1)), paths["min_clock_tree_path"], paths["max_clock_tree_path"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="views.txt of the hand-off work folder")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    args = parser.parse_args()
    try:
        means = arrivals(args.summary)
        for corner in CORNERS:
            capacitance, low, high = clock_pin(f"{args.handoff}/rename_stage_func_{corner}.lib")
            print(f"VIEW {corner} mean arrival {means[(corner, 'driver')]:.1f} ps behind BUFx2, "
                  f"{means[(corner, 'sharp')]:.1f} ps with a sharp edge; insertion {low:.1f} to {high:.1f} ps "
                  f"(rise); clk {capacitance:.1f} fF")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
