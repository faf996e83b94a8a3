#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Pin order of each die edge, from a DEF
# ==============================================================================
"""Print the pin order of every edge as reStructuredText tables: runs of
consecutive bits of one port, in order along the edge, with their layers
and span. West and east run south to north, south and north west to east.
Usage: pin_table.py DEF"""

import re
import sys

EDGES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_pins(path):
    units = None
    die = None
    section = []
    inside = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    if units is None or die is None or not section:
        sys.exit("pin_table: no units, die area or pins in " + path)

    pins = []
    for entry in re.split(r"^\s*- ", "".join(section), flags=re.M)[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and place):
            sys.exit("pin_table: pin %s has no direction, layer or place" % name)
        x, y = (int(value) for value in place.groups())
        gaps = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > units:
            sys.exit("pin_table: pin %s stands more than 1 um off every edge" % name)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along / units, name, DIRECTIONS[direction.group(1)], layer.group(1)))
    return pins


def split_name(name):
    bit = re.match(r"^(.*)\[(\d+)\]$", name)
    if bit:
        return bit.group(1), int(bit.group(2))
    return name, None


# Runs of one port whose bits follow each other along the edge
def runs(pins):
    found = []
    for edge, along, name, direction, layer in pins:
        base, index = split_name(name)
        last = found[-1] if found else None
        if (last and last["base"] == base and index is not None and last["last"] is not None
                and index == last["last"] + 1 and last["direction"] == direction):
            last["last"] = index
            last["to"] = along
            last["layers"].add(layer)
            last["count"] += 1
        else:
            found.append({"base": base, "first": index, "last": index, "direction": direction,
                          "layers": {layer}, "from": along, "to": along, "count": 1})
    return found


def label(run):
    if run["first"] is None:
        return "``%s``" % run["base"]
    if run["first"] == run["last"]:
        return "``%s[%d]``" % (run["base"], run["first"])
    return "``%s[%d]`` to ``[%d]``" % (run["base"], run["first"], run["last"])


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    pins = read_pins(sys.argv[1])
    for edge in EDGES:
        members = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[1])
        if not members:
            continue
        rows = [("Order", "Pins", "Dir", "Layers", "From (um)", "To (um)", "Count")]
        for number, run in enumerate(runs(members), 1):
            rows.append((str(number), label(run), run["direction"], ", ".join(sorted(run["layers"])),
                         "%.3f" % run["from"], "%.3f" % run["to"], str(run["count"])))
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        print("%s edge, %d pins:\n" % (edge.capitalize(), len(members)))
        print(table(rows, widths))
        print()


if __name__ == "__main__":
    main()
