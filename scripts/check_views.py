import argparse
import fnmatch
import re
import statistics
import sys


def lef_pins(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    return (macro.group(1) if macro else None), pins


def liberty(path):
    text = open(path).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    untimed = [match.group(1) for match in re.finditer(
        r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*[^;]+;\s*\}', text)]
    # clock to output: the first value of every rising_edge cell_rise table
    delays = []
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", text, re.S):
        delays.append(float(arc.group(2).split(",")[0]))
    return (cell.group(1) if cell else None), pins, delays, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--untimed", action="append", default=[], help="pattern of outputs that may have no arc")
    args = parser.parse_args()

    problems = []
    macro, pins = lef_pins(args.lef)
    if not macro or not pins:
        problems.append(f"{args.lef}: no macro or no pins")

    means = []
    for path in args.lib:
        cell, lib_pins, delays, untimed = liberty(path)
        unexpected = [pin for pin in untimed if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.untimed)]
        if unexpected:
            problems.append(f"{path}: {len(unexpected)} outputs without an arc: {', '.join(unexpected[:5])}")
        if cell != macro:
            problems.append(f"{path}: cell {cell}, LEF macro {macro}")
        if lib_pins != pins:
            problems.append(f"{path}: {len(pins - lib_pins)} LEF pins missing, {len(lib_pins - pins)} pins not in the LEF")
        if not delays:
            problems.append(f"{path}: no clock to output arc")
            means.append(None)
            continue
        means.append(statistics.mean(delays))
        print(f"{path}: {len(lib_pins)} pins, {len(delays)} clock to output arcs, mean {means[-1]:.3f} ns")

    # a model written with other corners loaded takes the slow delays
    if None not in means and not means[0] > means[1] > means[2]:
        problems.append("clock to output does not fall from slow to typical to fast: "
                        + ", ".join(f"{mean:.3f}" for mean in means))

    for problem in problems:
        print(f"FAIL views: {problem}")
    if problems:
        return 1
    print("PASS views: LEF and the three timing models agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
