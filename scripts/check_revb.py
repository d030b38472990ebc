#!/usr/bin/env python3
"""Holds revision B's layout to its pin plan against revision A's layout."""

import argparse
import re
import sys

AGG_PATTERN = re.compile(r"agg_")
RESERVED_SPAN_X = 330.0


def read_def(path):
    """Pins (layer, box, placement) and macro placements of a DEF."""
    pins = {}
    macros = {}
    units = None
    die = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                section = "pins"
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "COMPONENTS"):
                section = None
            elif section == "pins":
                if words[0] == "-":
                    current = {"name": words[1]}
                    pins[words[1]] = current
                if "LAYER" in words:
                    at = words.index("LAYER")
                    current["layer"] = words[at + 1]
                    current["box"] = tuple(float(word) for word in words[at + 3:at + 5] + words[at + 7:at + 9])
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        current["at"] = (float(words[at + 2]), float(words[at + 3]))
                        current["orient"] = words[at + 5]
            elif section == "components" and words[0] == "-" and words[2].startswith("fakeram"):
                for status in ("PLACED", "FIXED"):
                    if status in words:
                        at = words.index(status)
                        macros[words[1]] = (words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
    if units is None or die is None or not pins or not macros:
        raise SystemExit(f"check_revb: {path} lacks units, die area, pins or macros")
    return units, die, pins, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    args = parser.parse_args()

    units_a, die_a, pins_a, macros_a = read_def(args.revision_a)
    units_b, die_b, pins_b, macros_b = read_def(args.revision_b)
    failures = []

    def check(condition, message):
        print(("PASS " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    check(units_a == units_b and die_a == die_b, "outline unchanged")
    check(set(pins_a) == set(pins_b), f"same {len(pins_b)} ports")
    check(macros_a == macros_b, f"all {len(macros_b)} macros in place")

    width = (die_b[2] - die_b[0]) / units_b
    east_third = die_b[0] / units_b + 2.0 * width / 3.0
    agg = sorted(name for name in pins_b if AGG_PATTERN.match(name))
    check(len(agg) == 68, f"68 agg_* ports ({len(agg)})")
    outside = []
    for name in agg:
        pin = pins_b[name]
        x = pin["at"][0] / units_b
        y = (pin["at"][1] + pin["box"][1]) / units_b
        if abs(y - die_b[1] / units_b) > 1e-3 or x < max(east_third, RESERVED_SPAN_X) or pin["layer"] != "M5":
            outside.append(f"{name} at ({x:.2f}, {y:.2f}) on {pin['layer']}")
    check(not outside, f"agg_* pins on M5 at the south edge, east of {max(east_third, RESERVED_SPAN_X):.1f} um "
          f"{outside[:3]}")
    xs = sorted(pins_b[name]["at"][0] / units_b for name in agg)
    if xs:
        print(f"agg_* pins from x = {xs[0]:.2f} to {xs[-1]:.2f} um")
    moved = [name for name in pins_a if not AGG_PATTERN.match(name) and pins_a[name] != pins_b.get(name)]
    check(not moved, f"every other pin unchanged {moved[:3]}")

    print("REVB CHECK " + ("PASS" if not failures else f"FAIL: {len(failures)} failures"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
