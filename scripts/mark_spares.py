#!/usr/bin/env python3
"""Marks the spare cell clusters on a picture of the whole die.

Reads a spare cell list (instance cell x_um y_um orientation tie_net), groups it by cluster and writes
ImageMagick draw commands: a ring round each cluster and its number, and a red box on each spare whose
tie net reads "used". The picture must cover the die exactly, from (0, 0) at the lower left, at the
given um per pixel.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="spare cell list")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel of the picture")
    parser.add_argument("--die-height", type=float, required=True, help="um")
    parser.add_argument("--ring", type=float, default=4.0, help="ring radius in um")
    parser.add_argument("--prefix", default="spare_")
    arguments = parser.parse_args()

    clusters = {}
    used = []
    with open(arguments.spares) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            match = re.match(re.escape(arguments.prefix) + r"c(\d+)_", fields[0]) if len(fields) == 6 else None
            if not match:
                sys.exit(f"{arguments.spares}:{number}: cannot read {line.strip()!r}")
            x, y = float(fields[2]), float(fields[3])
            clusters.setdefault(int(match.group(1)), []).append((x, y))
            if fields[5] == "used":
                used.append((x, y))
    if not clusters:
        sys.exit(f"{arguments.spares}: no spare cells")

    scale = 1.0 / arguments.resolution
    ring = arguments.ring * scale
    print("fill none stroke yellow stroke-width %.0f" % max(2.0, ring / 6))
    for cluster, places in sorted(clusters.items()):
        # The midpoint of the lower-left corners, moved by half the narrowest cell towards the row's end.
        x = ((min(p[0] for p in places) + max(p[0] for p in places)) / 2 + 0.3) * scale
        y = (arguments.die_height - (sum(p[1] for p in places) / len(places) + 0.135)) * scale
        print("circle %.0f,%.0f %.0f,%.0f" % (x, y, x + ring, y))
    print("fill yellow stroke none font DejaVu-Sans font-size %.0f" % (ring * 1.2))
    for cluster, places in sorted(clusters.items()):
        x = (min(p[0] for p in places) + ring / scale * 1.2) * scale
        y = (arguments.die_height - sum(p[1] for p in places) / len(places)) * scale - ring
        print("text %.0f,%.0f '%d'" % (x, y, cluster))
    if used:
        # A box one row high from each used cell's lower-left corner.
        print("fill none stroke red stroke-width %.0f" % max(2.0, ring / 8))
        for x, y in used:
            print("rectangle %.0f,%.0f %.0f,%.0f" % (x * scale, (arguments.die_height - y - 0.27) * scale,
                                                    (x + 0.5) * scale, (arguments.die_height - y) * scale))
    print(f"{len(clusters)} clusters marked, {len(used)} used spares", file=sys.stderr)


if __name__ == "__main__":
    main()
