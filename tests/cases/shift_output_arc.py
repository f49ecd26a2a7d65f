#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 6:
        print("usage: shift_output_arc.py LIBERTY PIN rise|fall PS BAD_LIBERTY")
        return 2
    path, pin, edge, shift, bad_path = sys.argv[1:]
    liberty = open(path).read()

    # An output pin holds one timing group, the rising_edge arc from clk, so its first cell table is that arc's.
    found = re.search(rf'pin\("{re.escape(pin)}"\) \{{\n\s*direction : output;.*?timing_type : rising_edge;'
                      rf'.*?cell_{edge}\(\w+\) \{{\s*index_1\([^)]*\);\s*values\("([^"]+)"', liberty, re.S)
    if not found or "pin(" in found.group(0)[4:]:
        raise SystemExit(f"shift_output_arc: no cell_{edge} table on {pin} in {path}")
    moved = ",".join(f"{float(value) + float(shift):.5f}" for value in found.group(1).split(","))
    liberty = liberty[:found.start(1)] + moved + liberty[found.end(1):]

    open(bad_path, "w").write(liberty)
    print(f"{pin} cell_{edge} moved by {float(shift):+.2f} ps: {found.group(1)} to {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
