#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py ir_sources.txt signoff/NAME.toml")
    sources_path, config_path = sys.argv[1:]

    points = {"VDD": [], "VSS": []}
    with open(sources_path) as handle:
        for line in handle:
            match = re.fullmatch(r'(VDD|VSS) = \["(M\d)", ([-\d.]+), ([-\d.]+)\]\s*', line)
            if not match:
                sys.exit(f"FAIL unread line in {sources_path}: {line.rstrip()}")
            net, layer, x, y = match.groups()
            points[net].append(f'["{layer}", {x}, {y}]')
    for net, found in points.items():
        if not found:
            sys.exit(f"FAIL no {net} feed points in {sources_path}")

    with open(config_path) as handle:
        lines = handle.read().split("\n")
    replaced = set()
    for index, line in enumerate(lines):
        for net, found in points.items():
            if line.startswith(f"sources.{net} = "):
                lines[index] = f"sources.{net} = [{', '.join(found)}]"
                replaced.add(net)
    if replaced != set(points):
        sys.exit(f"FAIL {config_path} has no sources line for {sorted(set(points) - replaced)}")
    with open(config_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"PASS {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points written to {config_path}")


main()
