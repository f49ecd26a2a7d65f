#!/usr/bin/env python3
import argparse
import re
import sys


class Unparsed(Exception):
    pass


def section(lines, begin, end):
    try:
        start = lines.index(begin)
        stop = lines.index(end, start)
    except ValueError:
        raise Unparsed(f"no '{begin}' ... '{end}' section") from None
    return lines[start + 1:stop]


def find(lines, pattern, what):
    for line in lines:
        match = re.match(pattern, line)
        if match:
            return match
    raise Unparsed(f"no {what}")


def codes(lines, tool):
    found = []
    for line in lines:
        match = re.match(rf"\[(?:WARNING|ERROR) ({tool}-\d+)\]", line)
        if match and match.group(1) not in found:
            found.append(match.group(1))
    return found


# ONE PLACEMENT
def placement(lines, label):
    result = {}
    begin = f"TRIAL {label} check_placement begin"
    if begin not in lines:
        raise Unparsed(f"no '{begin}' line")
    after = lines[lines.index(begin) + 1:]
    status = find(after, rf"TRIAL {label} check_placement (pass|fail.*)$", f"check_placement result of {label}")
    if status.group(1) == "pass":
        result["placement"] = "passes"
    else:
        messages = codes(after[:after.index(status.group(0))], "DPL")
        result["placement"] = f"fails ({', '.join(messages) or status.group(1)[5:]})"
    result["outline"] = float(find(lines, rf"TRIAL {label} outline overlap (\S+) um2$", f"outline overlap of {label}").group(1))
    match = find(lines, rf"TRIAL {label} obstruction overlap (\S+) um2 on \{{(.*)\}}$", f"obstruction overlap of {label}")
    result["obstruction"] = (float(match.group(1)), match.group(2).split())
    match = find(lines, rf"TRIAL {label} pins (\d+) under block obstruction (\d+) connected by abutment (\d+) "
                 r"bridge obstructed (\d+)$", f"pin line of {label}")
    result["pins"], result["covered"], result["abutted"], result["bridged"] = (int(value) for value in match.groups())
    return result


def routed(lines, label):
    route = section(lines, f"TRIAL {label} global_route begin", f"TRIAL {label} global_route end")
    errors = codes(route, "GRT")
    report = section(route + ["END"], "[INFO GRT-0096] Final congestion report:", "END")
    total = find(report, r"Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", f"GRT-0096 total of {label}")
    nets = find(route, r"\[INFO GRT-0014\] Routed nets: (\d+)$", f"GRT-0014 line of {label}")
    reach = find(lines, rf"TRIAL {label} guides reach (\d+) of (\d+) nets$", f"guide line of {label}")
    return {"overflow": int(total.group(1)), "routed": int(nets.group(1)), "reached": int(reach.group(1)),
            "nets": int(reach.group(2)), "warnings": [code for code in errors if code != "GRT-0300"]}


def over_block(lines, label):
    match = find(lines, rf"TRIAL {label} guides over the L (\d+) nets (\S+) um2 on \{{(.*)\}}, beyond the block "
                 r"pins' gcells (\d+) nets (\S+) um2$", f"guides over the L line of {label}")
    return {"nets": int(match.group(1)), "area": float(match.group(2)), "layers": match.group(3).split(),
            "beyond_nets": int(match.group(4)), "beyond_area": float(match.group(5))}


def layer_span(layers):
    return f"{layers[0]} to {layers[-1]}" if len(layers) > 1 else layers[0]


# ONE TECHNOLOGY LEF
def summarize(tech, path, setback, inset):
    lines = [line.rstrip("\n") for line in open(path)]
    if "TRIAL done" not in lines or any(line.startswith("Error:") for line in lines):
        error = next((line for line in lines if line.startswith("Error:")), "no 'TRIAL done' line")
        raise Unparsed(f"the trial did not finish: {error}")
    read = section(lines, "TRIAL read rename_stage begin", "TRIAL read rename_stage end")
    lost = "ODB-0176" in codes(read, "ODB")
    footprint = find(lines, r"TRIAL footprint (L|bounding box)", "footprint line").group(1)
    notch, control = placement(lines, "notch"), placement(lines, "control")
    route = routed(lines, "notch")

    head = f"PARENT {tech} tech:"
    found = []
    outline = "the L" if footprint == "L" else "its bounding box, the OVERLAP footprint dropped" + (" (ODB-0176)" if lost else "")
    found.append(f"{head} the block's outline is {outline}, and the branch unit in the notch overlaps it by "
                 f"{notch['outline']:.1f} um2")
    found.append(f"{head} check_placement {notch['placement']} in the notch and {control['placement']} with the "
                 f"branch unit over the L ({control['outline']:.1f} um2 of overlap)")
    area, layers = notch["obstruction"]
    if layers:
        found.append(f"{head} the branch unit lies on the block's obstructions on {layer_span(layers)} ({area:.1f} um2 "
                     f"a layer), {notch['covered']} of {notch['pins']} of its pins under them")
    else:
        found.append(f"{head} the branch unit clears the block's obstructions, {notch['covered']} of {notch['pins']} "
                     f"of its pins under them")
    found.append(f"{head} global route overflow {route['overflow']}, {route['routed']} of {notch['pins']} nets routed, "
                 f"{notch['abutted']} connected by abutment, guides reach both pins of {route['reached']}"
                 + (f", {' '.join(route['warnings'])}" if route["warnings"] else ""))

    if "TRIAL setback none" in lines:
        found.append(f"{head} no set-back placement, the obstructions stop at the notch's edges")
    else:
        shifted, route = placement(lines, "setback"), routed(lines, "setback")
        found.append(f"{head} set back {setback}: check_placement {shifted['placement']}, global route overflow "
                     f"{route['overflow']}, {route['routed']} of {shifted['pins']} nets routed, guides reach both pins "
                     f"of {route['reached']}, {shifted['bridged']} of {shifted['pins']} bridges under the block's "
                     f"obstruction")

    shifted, route, over = placement(lines, "inset"), routed(lines, "inset"), over_block(lines, "inset")
    area, layers = shifted["obstruction"]
    lying = f"on the block's obstructions on {layer_span(layers)}" if layers else "clear of the block's obstructions"
    found.append(f"{head} pins inset {inset}: check_placement {shifted['placement']}, the branch unit {lying}, "
                 f"global route overflow {route['overflow']}, {route['routed']} of {shifted['pins']} nets routed, "
                 f"{shifted['abutted']} connected by abutment, guides reach both pins of {route['reached']}, "
                 f"{shifted['bridged']} of {shifted['pins']} channels under the block's obstruction"
                 + (f", {' '.join(route['warnings'])}" if route["warnings"] else ""))
    if not over["nets"]:
        where = "no guide over the L"
    else:
        where = (f"guides over the L for {over['nets']} nets ({over['area']:.2f} um2 on {layer_span(over['layers'])}), "
                 + (f"{over['beyond_nets']} of them beyond the block pins' gcells ({over['beyond_area']:.2f} um2)"
                    if over["beyond_nets"] else "all inside the block pins' gcells"))
    found.append(f"{head} pins inset {inset}: {where}")
    return found


# THE VIEWS AS MAX AND MIN LIBRARIES
def timing(path):
    lines = [line.rstrip("\n") for line in open(path)]
    if "TRIAL timing done" not in lines or any(line.startswith("Error:") for line in lines):
        error = next((line for line in lines if line.startswith("Error:")), "no 'TRIAL timing done' line")
        raise Unparsed(f"the timing session did not finish: {error}")
    libraries = find(lines, r"TRIAL timing libraries max (\S+) min (\S+)$", "library line of the timing session")
    edges = []
    for edge in ("rise", "fall"):
        match = find(lines, rf"TRIAL timing (\S+) {edge} at (\S+) fF max (-?[\d.]+) ps min (-?[\d.]+) ps$",
                     f"{edge} arrival line of the timing session")
        pin, load, late, early = match.group(1), float(match.group(2)), float(match.group(3)), float(match.group(4))
        # The same figure both ways means that OpenSTA did not take the early view as the min library.
        if early >= late:
            raise Unparsed(f"{pin} {edge}: min arrival {early:.2f} ps is not below max {late:.2f} ps")
        edges.append(f"{edge} {late:.2f} ps max, {early:.2f} ps min")
    return (f"PARENT timing: {libraries.group(1)} as max and {libraries.group(2)} as min library, clock-to-output of "
            f"{pin} at {load:g} fF: " + "; ".join(edges))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="log of scripts/parent_views.py")
    parser.add_argument("--log", action="append", required=True, metavar="TECH=LOG")
    parser.add_argument("--timing", required=True, help="log of flow/parent_timing.tcl")
    args = parser.parse_args()

    try:
        views = [line.rstrip("\n") for line in open(args.views)]
        unit = find(views, r"VIEWS branch unit (.*)$", "branch unit line in the views log").group(1)
        setback = find(views, r"VIEWS clear corner \S+ \S+, set back by (\S+ x \S+ um)$", "set-back line").group(1)
        inset = find(views, r"VIEWS inset pins (\S+ um) inside the south edge", "inset line in the views log").group(1)
        found = [f"PARENT branch unit {unit}"]
        for entry in args.log:
            tech, _, path = entry.partition("=")
            found.extend(summarize(tech, path, setback, inset))
        found.append(timing(args.timing))
    except (OSError, Unparsed) as error:
        print(f"FAIL parent trial: {error}")
        return 1
    print("\n".join(found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
