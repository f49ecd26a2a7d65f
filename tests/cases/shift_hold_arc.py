#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 6:
        print("usage: shift_hold_arc.py LIBERTY PIN rise|fall PS BAD_LIBERTY")
        return 2
    path, pin, edge, shift, bad_path = sys.argv[1:]
    liberty = open(path).read()

    # The hold arc sits ahead of the setup arc in a pin group, so the first hold_rising after the pin is its own.
    found = re.search(rf'pin\("{re.escape(pin)}"\) \{{\n\s*direction : input;.*?timing_type : hold_rising;'
                      rf'.*?{edge}_constraint\(scalar\) \{{\s*values\("(-?[\d.]+)"', liberty, re.S)
    if not found or "setup_rising" in found.group(0) or "pin(" in found.group(0)[4:]:
        raise SystemExit(f"shift_hold_arc: no {edge} hold arc on {pin} in {path}")
    moved = float(found.group(1)) + float(shift)
    liberty = liberty[:found.start(1)] + f"{moved:.5f}" + liberty[found.end(1):]

    open(bad_path, "w").write(liberty)
    print(f"{pin} {edge} hold arc moved from {found.group(1)} to {moved:.5f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
