#!/usr/bin/env python3
"""Marks the global router's congested gcells on a picture of the whole die.

Reads a congestion report of the global router (entries of "violation type", "comment: capacity:C
usage:U congestion:N" and "bbox = (x0, y0) - (x1, y1)"), and writes ImageMagick draw commands: a box
round each congested gcell, orange for one track over and red for more. The picture must cover the
die exactly, from (0, 0) at the lower left, at the given um per pixel. A report with an entry that
cannot be read fails; a report with no entries draws nothing and says so.
"""
import argparse
import re
import sys

BOX = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_report(path):
    entries = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                if current is not None:
                    sys.exit(f"{path}:{number}: entry without a bbox")
                current = {"type": text.split(":", 1)[1].strip()}
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                match = COMMENT.match(text)
                if current is None or not match:
                    sys.exit(f"{path}:{number}: cannot read {text!r}")
                current["over"] = int(match.group(2)) - int(match.group(1))
            elif text.startswith("bbox"):
                match = BOX.match(text)
                if current is None or not match or "over" not in current:
                    sys.exit(f"{path}:{number}: cannot read {text!r}")
                current["box"] = tuple(float(value) for value in match.groups())
                entries.append(current)
                current = None
            elif text:
                sys.exit(f"{path}:{number}: cannot read {text!r}")
    if current is not None:
        sys.exit(f"{path}: last entry without a bbox")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--die-height", type=float, required=True, help="um")
    parser.add_argument("--least", type=float, default=3.0, help="um: smaller boxes are drawn this wide")
    arguments = parser.parse_args()

    entries = read_report(arguments.report)
    scale = 1.0 / arguments.resolution
    print("fill none stroke-width 3")
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        grow = max(0.0, (arguments.least - (x1 - x0)) / 2)
        colour = "orange" if entry["over"] <= 1 else "red"
        print("stroke %s rectangle %.0f,%.0f %.0f,%.0f" % (
            colour, (x0 - grow) * scale, (arguments.die_height - y1 - grow) * scale,
            (x1 + grow) * scale, (arguments.die_height - y0 + grow) * scale))
    over = sum(1 for entry in entries if entry["over"] > 1)
    print(f"{len(entries)} congested gcell edges marked, {over} of them over by more than one track",
          file=sys.stderr)


if __name__ == "__main__":
    main()
