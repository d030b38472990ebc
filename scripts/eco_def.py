#!/usr/bin/env python3
"""DEF steps of a metal-only change.

layers  lists the metal and cut layers that the given nets use in a DEF.
hold    writes a copy of a DEF in which every net but the given ones is special wiring, so that
        the router keeps it as it is.
splice  puts the given nets of a routed copy into the DEF they came from, and fails if their new
        wiring reaches a held layer. It can also write that wiring a step a line, for the database.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"eco_def: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# LEF AND DEF TABLES

def lef_tables(lef_path):
    """Default wire widths in um, and the layers of each via."""
    widths = {}
    vias = {}
    layer = None
    via = None
    routing = False
    with open(lef_path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer is not None:
                routing = words[1].rstrip(";") == "ROUTING"
            elif words[0] == "WIDTH" and layer is not None and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                via = None
                layer = None
    return widths, vias


def split_sections(lines):
    """Line ranges of the NETS, SPECIALNETS, VIAS and NONDEFAULTRULES sections."""
    sections = {}
    start = None
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and name is None:
            name = words[0]
            start = number
        elif name is not None and words[:2] == ["END", name]:
            sections[name] = (start, number)
            name = None
    if "NETS" not in sections:
        fail("no NETS section")
    return sections


def entries(lines, first, last):
    """Each net entry of a section as (name, list of lines)."""
    found = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                fail(f"cannot read the line '{stripped[:60]}'")
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            found.append((current[0].split()[1], current))
            current = None
    if current is not None:
        fail("a net entry does not end")
    return found


def def_tables(lines, sections):
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail("no UNITS line")
    rules = {}
    if "NONDEFAULTRULES" in sections:
        first, last = sections["NONDEFAULTRULES"]
        rule = None
        for line in lines[first + 1:last]:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                rules[rule] = {}
            elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    vias = {}
    if "VIAS" in sections:
        first, last = sections["VIAS"]
        text = " ".join(lines[first + 1:last])
        for chunk in text.split(";"):
            words = chunk.split()
            if words[:1] != ["-"]:
                continue
            layers = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers = words[index + 1:index + 4]
                elif word == "RECT" and words[index + 1] not in layers:
                    layers.append(words[index + 1])
            vias[words[1]] = layers
    return units, rules, vias


# WIRING

def statements(entry):
    """The wiring statements of a net entry: (layer, rest of the words)."""
    text = " ".join(line.strip() for line in entry).rstrip(";")
    header, _, wiring = text.partition("+ ROUTED")
    result = []
    if wiring:
        for part in re.split(r"\bNEW\b", wiring):
            words = part.split()
            if words:
                result.append((words[0], words[1:]))
    return header, result


def shapes(entry, widths, rules, vias, units):
    """Rectangles (layer, x0, y0, x1, y1) and vias (name, x, y) of a regular net entry."""
    header, parts = statements(entry)
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    if match:
        rule = rules.get(match.group(1))
    rects = []
    cuts = []
    for layer, words in parts:
        taper = False
        while words and words[0] in ("TAPER", "TAPERRULE", "MASK", "STYLE"):
            if words[0] == "TAPER":
                taper = True
                words = words[1:]
            else:
                if words[0] == "TAPERRULE":
                    taper = True
                words = words[2:]
        width = round(widths[layer] * units)
        if rule and not taper and layer in rule:
            width = rule[layer]
        text = " ".join(words)
        tokens = re.findall(r"\([^)]*\)|RECT|[^\s()]+", text)
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                coordinates = token.strip("()").split()
                if len(coordinates) != 2:
                    fail(f"a point with an extension is not handled: {token}")
                x = point[0] if coordinates[0] == "*" else int(coordinates[0])
                y = point[1] if coordinates[1] == "*" else int(coordinates[1])
                if point is not None and tokens[index - 1].startswith("("):
                    half = width // 2
                    if width % 2:
                        fail(f"odd width {width} on {layer}")
                    x0, x1 = sorted((point[0], x))
                    y0, y1 = sorted((point[1], y))
                    rects.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
                point = (x, y)
            elif token == "RECT":
                offsets = [int(value) for value in tokens[index + 1].strip("()").split()]
                rects.append((layer, point[0] + offsets[0], point[1] + offsets[1],
                              point[0] + offsets[2], point[1] + offsets[3]))
                index += 1
            else:
                if token not in vias:
                    fail(f"unknown via {token}")
                cuts.append((token, point[0], point[1]))
            index += 1
    return header, rects, cuts


def special_entry(name, header, rects, cuts):
    """A special net entry that draws exactly the given rectangles and vias."""
    lines = []
    for layer, x0, y0, x1, y1 in rects:
        width = x1 - x0
        height = y1 - y0
        if height <= width and height % 2 == 0:
            middle = (y0 + y1) // 2
            lines.append(f"{layer} {height} ( {x0} {middle} ) ( {x1} {middle} )")
        elif width % 2 == 0:
            middle = (x0 + x1) // 2
            lines.append(f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )")
        elif height % 2 == 0:
            middle = (y0 + y1) // 2
            lines.append(f"{layer} {height} ( {x0} {middle} ) ( {x1} {middle} )")
        else:
            fail(f"{name}: a {width} by {height} rectangle on {layer} has no centre line")
    for via, x, y in cuts:
        lines.append(f"{VIA_BOTTOM[via]} 0 ( {x} {y} ) {via}")
    connections = header.strip()
    connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).rstrip()
    text = [f"    {connections}"]
    for number, line in enumerate(lines):
        text.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {line}")
    text[-1] += " ;"
    return text


VIA_BOTTOM = {}


def used_layers(entry, vias):
    header, parts = statements(entry)
    layers = set()
    for layer, words in parts:
        layers.add(layer)
        for word in words:
            if word in vias:
                layers.update(vias[word])
    return layers


def load(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    return lines, split_sections(lines)


def via_table(arguments, lines, sections):
    widths, lef_vias = lef_tables(arguments.lef)
    units, rules, def_vias = def_tables(lines, sections)
    vias = dict(lef_vias)
    vias.update(def_vias)
    for name, layers in vias.items():
        metals = [layer for layer in layers if layer in widths]
        if metals:
            VIA_BOTTOM[name] = min(metals, key=lambda layer: int(layer.lstrip("M")) if layer[1:].isdigit() else 0)
    return widths, units, rules, vias


# COMMANDS

def command_layers(arguments):
    lines, sections = load(arguments.def_file)
    _, _, _, vias = via_table(arguments, lines, sections)
    wanted = read_names(arguments.nets)
    found = {}
    for name, entry in entries(lines, *sections["NETS"]):
        if name in wanted:
            for layer in used_layers(entry, vias):
                found.setdefault(layer, []).append(name)
    for layer in sorted(found, key=lambda text: (text[0], int(text[1:]) if text[1:].isdigit() else 0)):
        print(f"{layer} {len(found[layer])} nets")

    # The route may use the metals up to the highest one that the nets used. Every layer that they
    # did not use is held, but for M1 and V1, where each used spare's pin gains a via.
    widths, _ = lef_tables(arguments.lef)
    metals = sorted((int(layer[1:]) for layer in widths if re.fullmatch(r"M\d+", layer)))
    top = max(int(layer[1:]) for layer in found if re.fullmatch(r"M\d+", layer))
    stack = []
    for level in metals:
        stack.append(f"M{level}")
        if level != metals[-1]:
            stack.append(f"V{level}")
    held = [layer for layer in stack if layer not in found and layer not in ("M1", "V1")]
    print(f"route M2-M{top}")
    print(f"held {','.join(held)}")
    return 0


def command_hold(arguments):
    lines, sections = load(arguments.def_file)
    widths, units, rules, vias = via_table(arguments, lines, sections)
    changed = read_names(arguments.nets)
    kept = []
    held = []
    for name, entry in entries(lines, *sections["NETS"]):
        if name in changed:
            kept.append(entry)
            continue
        header, rects, cuts = shapes(entry, widths, rules, vias, units)
        if rects or cuts:
            held.append(special_entry(name, header, rects, cuts))
        else:
            held.append([f"    {re.sub(r'[+] NONDEFAULTRULE [^ ]+', '', header).strip()} ;"])
    if "SPECIALNETS" not in sections:
        fail("no SPECIALNETS section")
    special_first, special_last = sections["SPECIALNETS"]
    nets_first, nets_last = sections["NETS"]
    count = int(lines[special_first].split()[1])
    output = lines[:special_first]
    output.append(f"SPECIALNETS {count + len(held)} ;")
    output.extend(lines[special_first + 1:special_last])
    for entry in held:
        output.extend(entry)
    output.extend(lines[special_last:nets_first])
    output.append(f"NETS {len(kept)} ;")
    for entry in kept:
        output.extend(entry)
    output.extend(lines[nets_last:])
    if special_first > nets_first:
        fail("SPECIALNETS is expected ahead of NETS")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_def: {len(held)} nets held as special wiring, {len(kept)} left to route")
    return 0


def wiring_steps(entry, vias):
    """The wiring of a regular net entry as the steps that write it again: path, point, via, rect."""
    header, parts = statements(entry)
    if re.search(r"[+] NONDEFAULTRULE", header):
        fail("a changed net with a non-default rule is not handled")
    steps = []
    for layer, words in parts:
        if words and words[0] in ("TAPERRULE", "MASK", "STYLE"):
            fail(f"{words[0]} in a changed net is not handled")
        if words and words[0] == "TAPER":
            words = words[1:]
        steps.append(f"path {layer}")
        point = None
        tokens = re.findall(r"\([^)]*\)|RECT|[^\s()]+", " ".join(words))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                coordinates = token.strip("()").split()
                if len(coordinates) != 2:
                    fail(f"a point with an extension is not handled: {token}")
                x = point[0] if coordinates[0] == "*" else int(coordinates[0])
                y = point[1] if coordinates[1] == "*" else int(coordinates[1])
                point = (x, y)
                steps.append(f"point {x} {y}")
            elif token == "RECT":
                steps.append("rect " + " ".join(tokens[index + 1].strip("()").split()))
                index += 1
            else:
                if token not in vias:
                    fail(f"unknown via {token}")
                steps.append(f"via {token}")
            index += 1
    return steps


def command_splice(arguments):
    lines, sections = load(arguments.def_file)
    routed_lines, routed_sections = load(arguments.routed)
    _, _, _, vias = via_table(arguments, routed_lines, routed_sections)
    changed = read_names(arguments.nets)
    held = set(arguments.held.split(","))
    routed = dict(entries(routed_lines, *routed_sections["NETS"]))
    missing = sorted(changed - set(routed))
    if missing:
        fail(f"nets not in the routed DEF: {missing[:10]}")
    output = lines[:sections["NETS"][0] + 1]
    wiring = []
    replaced = 0
    layers = set()
    for name, entry in entries(lines, *sections["NETS"]):
        if name in changed:
            entry = routed[name]
            used = used_layers(entry, vias)
            if used & held:
                fail(f"net {name} uses the held layers {sorted(used & held)}")
            if not used and len([word for word in entry[0].split() if word == "("]) > 1:
                fail(f"net {name} has no wiring")
            layers |= used
            replaced += 1
            wiring.append(f"net {name}")
            wiring.extend(wiring_steps(entry, vias))
        output.extend(entry)
    output.extend(lines[sections["NETS"][1]:])
    if replaced != len(changed):
        fail(f"{replaced} nets replaced, {len(changed)} expected")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    if arguments.wiring:
        with open(arguments.wiring, "w") as handle:
            handle.write("\n".join(wiring) + "\n")
    print(f"eco_def: {replaced} nets spliced, on {' '.join(sorted(layers))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["layers", "hold", "splice"])
    parser.add_argument("def_file", help="the DEF to read")
    parser.add_argument("--lef", required=True, help="technology LEF, for wire widths and vias")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--routed", help="splice: the routed copy")
    parser.add_argument("--held", default="", help="splice: comma-separated layers that must not change")
    parser.add_argument("--out", help="hold and splice: the DEF to write")
    parser.add_argument("--wiring", help="splice: where to write the spliced nets' wiring, a step a line")
    arguments = parser.parse_args()
    return {"layers": command_layers, "hold": command_hold, "splice": command_splice}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
