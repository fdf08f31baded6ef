#!/usr/bin/env python3
"""Antenna ratios of a GDS, with the metal and gates inside macros.

check_antennas reads a macro through its LEF only, and the kit's deck lets a diode or driver protect a gate from the
first layer up, wherever it joins the net. The copy of the deck made here counts a layer's metal until a diode is
joined by that layer, and holds every gate to the ratio without a diode. Exit status 2 means the check did not run.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# text of the kit's deck, its replacement, and how many times each must occur
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
PROPERTY = re.compile(rf"^\[#(\w+)\] float: ({NUMBER})$")


def fail(message):
    print(f"antenna_gds FAIL: {message}")
    sys.exit(2)


def strict_deck(pdk_root, path):
    source = os.path.join(pdk_root, DECK)
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck is missing: {source}")
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's antenna deck has '{old}' {found} times, expected {count}: the strict copy can't be made")
        text = text.replace(old, new)
    # the copy reads the kit's rule values from the kit's folder
    text, found = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(source)}'", text)
    if found != 1:
        fail(f"the kit's antenna deck sets script_dir {found} times, expected 1")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def read_markers(path):
    """Markers of a KLayout report database: category, bounding box (um) and the ratios the deck attached."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {path} can't be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"report {path} has no categories or items section")
    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        points = []
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            ratio = PROPERTY.match(text)
            if shape:
                points += [(float(x), float(y)) for x, y in POINT.findall(shape.group(2))]
            elif ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            else:
                fail(f"unparsed marker value in {path}: {text[:80]}")
        if not category or not points:
            fail(f"marker without category or shape in {path}")
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
               max(y for _, y in points))
        markers.append((category, box, ratios))
    return markers


def by_gate(markers):
    """Each gate's first failing layer and its largest cumulative ratio."""
    gates = {}
    for category, box, ratios in markers:
        key = tuple(round(value, 3) for value in box)
        cumulative = [value for name, value in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
        worst = max(cumulative) if cumulative else 0.0
        if key not in gates:
            gates[key] = [category, worst]
        else:
            gates[key][1] = max(gates[key][1], worst)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--show", type=int, default=40, help="markers listed")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS: {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    strict_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    print("running:", " ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, check=False)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not end within {args.timeout} s")
    with open(os.path.join(args.work, "klayout.out"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"klayout exited with status {result.returncode}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    if "Ant.b" not in result.stdout and "antenna" not in result.stdout.lower():
        fail("klayout's output does not show the antenna rules running")

    markers = read_markers(report)
    counts = collections.Counter(marker[0] for marker in markers)
    gates = by_gate(markers)
    print(f"GDS {args.gds}, top {args.top}: {len(markers)} markers of the strict deck on {len(gates)} gates")
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count}")
    ordered = sorted(gates.items(), key=lambda entry: -entry[1][1])
    for (x1, y1, x2, y2), (category, worst) in ordered[:args.show]:
        print(f"  gate at ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um: first {category}, "
              f"cumulative ratio up to {worst:.1f}")
    if markers:
        print(f"antenna_gds FAIL: {len(markers)} markers")
        return 1
    print("antenna_gds PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
