#!/usr/bin/env python3
import argparse
import re
import sys

FLAT = re.compile(r"^FLAT (\S+) (\S+) (\w+) (setup|hold|clock_to_output|early_clock_to_output) (\S+) (rise|fall) "
                  r"(?:(-?[\d.]+) ps(?: at ([\d.]+) fF)?|none)$")
FLAT_DONE = re.compile(r"^FLAT (\S+) (\S+) done: (\d+) figures")


def group_text(text, start):
    """The text of the group whose opening brace follows start, braces balanced."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.sub(r'[\s"]', "", text).split(",") if value]


def table(group, name):
    found = re.search(rf"{name}\((\w+)\)\s*\{{(.*?)\}}", group, re.S)
    if not found:
        raise ValueError(f"no {name} table")
    index = re.search(r"index_1\(([^)]*)\)", found.group(2))
    values = re.search(r"values\(([^)]*)\)", found.group(2))
    if not values:
        raise ValueError(f"{name} has no values")
    return (numbers(index.group(1)) if index else None), numbers(values.group(1))


def interpolate(index, values, load):
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table index and values differ in length")
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


ARC_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


def pin_bodies(text):
    """Every pin group of the view by name."""
    return {found.group(1): group_text(text, found.start())
            for found in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M)}


def clock_arcs(body, kind):
    """The arcs of one kind from clk in a pin group."""
    arcs = []
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        group = group_text(body, timing.start())
        if (re.search(rf"timing_type\s*:\s*{ARC_TYPES[kind]}\s*;", group)
                and re.search(r'related_pin\s*:\s*"clk"', group)):
            arcs.append(group)
    return arcs


def liberty_figure(arc, kind, edge, load):
    name = f"cell_{edge}" if kind == "clock_to_output" else f"{edge}_constraint"
    index, values = table(arc, name)
    return interpolate(index, values, load if load is not None else 0.0)


def matches(name, pattern):
    """Glob match where only * and ? are wild, so that bus brackets stand for themselves."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def missing_arcs(text, exempt):
    """Input pins without a setup or hold arc and output pins without a clock-to-output arc."""
    missing = []
    count = 0
    for name, body in pin_bodies(text).items():
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction or any(matches(name, pattern) for pattern in exempt):
            continue
        count += 1
        wanted = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}.get(direction.group(1), ())
        if any(not re.search(rf"timing_type\s*:\s*{kind}\s*;", body) for kind in wanted):
            missing.append(name)
    return count, missing


def read_flat(path):
    """Figures of one flat run by (kind, pin, edge), with its mode, corner and the groups of the pins."""
    figures = {}
    groups = {}
    runs = set()
    done = None
    for number, line in enumerate(open(path), 1):
        if not line.startswith("FLAT "):
            continue
        found = FLAT.match(line.rstrip("\n"))
        finished = FLAT_DONE.match(line)
        if finished:
            runs.add(finished.group(1, 2))
            done = int(finished.group(3))
        elif found:
            mode, corner, group, kind, pin, edge, value, load = found.groups()
            runs.add((mode, corner))
            groups[pin] = group
            figures[(kind, pin, edge)] = (float(value) if value else None, float(load) if load else None)
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if done is None:
        raise ValueError(f"{path}: the flat run did not finish")
    if done != len(figures) or not figures:
        raise ValueError(f"{path}: {len(figures)} figures, the run counted {done}")
    if len(runs) != 1:
        raise ValueError(f"{path}: figures of {len(runs)} runs")
    return runs.pop(), groups, figures


def compare(text, flat_path, tolerance, early=False):
    """Every arc of the view against its flat figure. Returns the number of failures."""
    library = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", text)
    (mode, corner), groups, figures = read_flat(flat_path)
    view = f"{mode} {corner}" + (" early" if early else "")
    failures = 0
    if not library or library.group(1) != f"rename_stage_{mode}_{corner}" + ("_early" if early else ""):
        print(f"FAIL arcs {view}: the view is {library.group(1) if library else 'unnamed'}, the flat run {mode} {corner}")
        return 1

    # An early view's clock-to-output arcs stand for the earliest arrival, the other arcs are the view's own.
    wanted = "early_clock_to_output" if early else "clock_to_output"
    figures = {("clock_to_output" if kind == wanted else kind, pin, edge): figure
               for (kind, pin, edge), figure in figures.items()
               if kind in ("setup", "hold", wanted)}
    if early and not any(kind == "clock_to_output" for kind, _, _ in figures):
        print(f"FAIL arcs {view}: {flat_path} has no earliest clock-to-output figures")
        return 1
    pins = pin_bodies(text)

    # A view arc that the flat run never looked at is a failure too, and so is an arc of another type.
    for pin, body in pins.items():
        for kind in ARC_TYPES:
            if clock_arcs(body, kind) and (kind, pin, "rise") not in figures:
                print(f"FAIL {kind} {pin}: arc in the view, not in the flat run")
                failures += 1
        others = [kind for kind in re.findall(r"timing_type\s*:\s*(\w+)\s*;", body) if kind not in ARC_TYPES.values()]
        if pin != "clk" and others:
            print(f"FAIL {pin}: {', '.join(others)} arcs in the view, which the flat run does not compare")
            failures += 1

    compared = {kind: 0 for kind in ARC_TYPES}
    untimed = 0
    worst = None
    worst_of_group = {}
    for (kind, pin, edge), (value, load) in sorted(figures.items()):
        if pin not in pins:
            print(f"FAIL {kind} {pin} {edge}: no pin in the view")
            failures += 1
            continue
        arcs = clock_arcs(pins[pin], kind)
        if len(arcs) > 1:
            print(f"FAIL {kind} {pin} {edge}: {len(arcs)} arcs in the view")
            failures += 1
            continue
        if value is None:
            if arcs:
                print(f"FAIL {kind} {pin} {edge}: arc in the view, no path in flat timing")
                failures += 1
            else:
                untimed += 1
            continue
        if not arcs:
            print(f"FAIL {kind} {pin} {edge}: flat {value:.2f} ps, no {ARC_TYPES[kind]} arc from clk in the view")
            failures += 1
            continue
        try:
            # A timer adds the output pin's capacitance, the wire inside the block, to the parent's load
            # before it reads the table, so the flat run's load alone would miss that wire's delay.
            if kind == "clock_to_output":
                capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)\s*;", pins[pin], re.M)
                if not capacitance:
                    raise ValueError("no capacitance on the pin")
                load += float(capacitance.group(1))
            model = liberty_figure(arcs[0], kind, edge, load)
        except ValueError as error:
            print(f"FAIL {kind} {pin} {edge}: {error}")
            failures += 1
            continue
        difference = round(model - value, 2) + 0.0
        compared[kind] += 1
        at = f" at {load:.2f} fF" if load is not None else ""
        verdict = "ARC" if abs(difference) <= tolerance else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {kind} {pin} {edge}{at}: Liberty {model:.2f} ps, flat {value:.2f} ps, "
              f"difference {difference:+.2f} ps")
        entry = (abs(difference), difference, kind, pin, edge)
        key = (groups[pin], kind)
        worst = max(worst, entry) if worst else entry
        worst_of_group[key] = max(worst_of_group[key], entry) if key in worst_of_group else entry

    for (group, kind), (_, difference, _, pin, edge) in sorted(worst_of_group.items()):
        print(f"GROUP {view} {group} {kind}: largest difference {difference:+.2f} ps ({pin} {edge})")
    total = sum(compared.values())
    counts = ", ".join(f"{compared[kind]} {kind.replace('_', '-')}" for kind in ARC_TYPES)
    largest = f"largest difference {worst[1]:+.2f} ps ({worst[2]} {worst[3]} {worst[4]})" if worst else "none compared"
    if failures or not total:
        print(f"FAIL arcs {view}: {failures} failures in {total} arcs compared ({counts}), {largest}, limit {tolerance:g} ps")
        return max(failures, 1)
    print(f"PASS arcs {view}: {total} arcs within {tolerance:g} ps of flat timing ({counts}), {largest}; "
          f"{untimed} figures without a path in either")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", help="log of scripts/flat_arcs.tcl for the view's corner and mode")
    parser.add_argument("--tolerance", type=float, help="ps")
    parser.add_argument("--early", action="store_true",
                        help="the view is an early view, whose clock-to-output arcs are the earliest arrivals")
    parser.add_argument("--complete", action="store_true",
                        help="every input pin needs setup and hold arcs and every output pin a clock-to-output arc")
    parser.add_argument("--except", dest="exempt", nargs="*", default=[], help="pins left out of --complete")
    args = parser.parse_args()
    if not args.complete and not args.flat:
        parser.error("give --complete or --flat")
    if args.flat and args.tolerance is None:
        parser.error("--flat needs --tolerance")

    try:
        text = open(args.liberty).read()
    except OSError as error:
        print(f"FAIL arcs: {error}")
        return 1

    failures = 0
    if args.complete:
        try:
            count, missing = missing_arcs(text, args.exempt)
        except ValueError as error:
            print(f"FAIL arcs: {args.liberty}: {error}")
            return 1
        if missing or not count:
            print(f"FAIL arcs: {len(missing)} of {count} pins of {args.liberty} lack their arcs: {', '.join(missing[:8])}")
            failures += max(len(missing), 1)
        else:
            print(f"PASS arcs: every one of {count} pins of {args.liberty} has its arcs ({len(args.exempt)} patterns left out)")

    if args.flat:
        try:
            failures += compare(text, args.flat, args.tolerance, args.early)
        except (OSError, ValueError) as error:
            print(f"FAIL arcs: {error}")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
