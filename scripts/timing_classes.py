#!/usr/bin/env python3
"""Failing setup endpoints by register class, from the end report of scripts/timing_classes.tcl.

Usage: timing_classes.py ENDS.txt [LIMIT_NS]
A class is the endpoint's name with indices and the register suffix removed; clock gates count as one class per
module. The asynchronous group is left out. Each line gives the worst slack, the number of endpoints below LIMIT_NS
(default 0), their summed slack and the class.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    classes = collections.defaultdict(list)
    group = None
    rows = 0
    for line in open(sys.argv[1]):
        match = re.match(r"max_delay/setup group (\S+)", line)
        if match:
            group = match.group(1)
            continue
        fields = line.split()
        if len(fields) < 5 or fields[-1] not in ("(VIOLATED)", "(MET)"):
            continue
        rows += 1
        if group == "asynchronous":
            continue
        name = re.sub(r"\[\d+\]", "[]", fields[0])
        name = re.sub(r"\$.*", "", name)
        name = re.sub(r"/_\d+_/.*", "/clock_gate", name)
        classes[name].append(float(fields[-2]))
    if rows == 0:
        sys.exit(f"no endpoints read from {sys.argv[1]}")
    for name, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        failing = [slack for slack in slacks if slack < limit]
        if failing:
            print(f"{min(slacks):7.3f} {len(failing):5d} {sum(failing):9.1f} {name}")


if __name__ == "__main__":
    main()
