#!/usr/bin/env python3
# ==============================================================================
# check_views_lef.py
# LEF view against the final DEF
# ==============================================================================

import re
import sys

EDGES = ("west", "east", "south", "north")


class Unread(Exception):
    pass


def verdict(target, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {target:<22} {detail}")
    return passed


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_statements(file_name):
    """Statements as (line number, words), split at line ends and semicolons"""
    with open(file_name) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            for part in line.split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_lef(file_name, dbu):
    """Outline, pins and obstructions of the one macro, in DEF units"""
    def scaled(words, number):
        try:
            return tuple(round(float(word) * dbu) for word in words)
        except ValueError:
            raise Unread(f"{file_name}: line {number} not read: {' '.join(words)}")

    macro = None
    ended = False
    pins = {}
    obstructions = {}
    statements = lef_statements(file_name)
    for number, words in statements:
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if key == "UNITS":
            for number, words in statements:
                if words == ["END", "UNITS"]:
                    break
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    continue
                raise Unread(f"{file_name}: line {number} not read: {' '.join(words)}")
            continue
        if key == "END" and words[1:] == ["LIBRARY"]:
            ended = True
            break
        if key != "MACRO" or len(words) != 2 or macro is not None:
            raise Unread(f"{file_name}: line {number} not read: {' '.join(words)}")

        macro = {"name": words[1], "origin": (0, 0)}
        for number, words in statements:
            key = words[0]
            if words == ["END", macro["name"]]:
                break
            if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                macro[key.lower()] = words[1:]
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = scaled(words[1:], number)
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = scaled([words[1], words[3]], number)
            elif key == "PIN" and len(words) == 2:
                name = words[1]
                if name in pins:
                    raise Unread(f"{file_name}: pin {name} given twice")
                pin = {"direction": None, "use": None, "shapes": []}
                layer = None
                for number, words in statements:
                    if words == ["END", name]:
                        break
                    if words[0] == "DIRECTION" and len(words) == 2:
                        pin["direction"] = words[1]
                    elif words[0] == "USE" and len(words) == 2:
                        pin["use"] = words[1]
                    elif words[0] == "SHAPE" and len(words) == 2:
                        continue
                    elif words == ["PORT"] or words == ["END"]:
                        layer = None
                    elif words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5 and layer:
                        pin["shapes"].append((layer,) + scaled(words[1:], number))
                    else:
                        raise Unread(f"{file_name}: line {number} not read in pin {name}: {' '.join(words)}")
                pins[name] = pin
            elif words == ["OBS"]:
                layer = None
                for number, words in statements:
                    if words == ["END"]:
                        break
                    if words[0] == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "RECT" and len(words) == 5 and layer:
                        obstructions.setdefault(layer, []).append(scaled(words[1:], number))
                    else:
                        raise Unread(f"{file_name}: line {number} not read in the obstructions: {' '.join(words)}")
            else:
                raise Unread(f"{file_name}: line {number} not read in macro {macro['name']}: {' '.join(words)}")
        else:
            raise Unread(f"{file_name}: macro {macro['name']} not ended")
    if macro is None or "size" not in macro or not ended:
        raise Unread(f"{file_name}: no macro with a size, or no END LIBRARY")

    # Shapes move by the origin, so that they count from the outline's corner
    ox, oy = macro["origin"]
    for pin in pins.values():
        pin["shapes"] = sorted((layer, x1 + ox, y1 + oy, x2 + ox, y2 + oy) for layer, x1, y1, x2, y2 in pin["shapes"])
    for layer in obstructions:
        obstructions[layer] = [(x1 + ox, y1 + oy, x2 + ox, y2 + oy) for x1, y1, x2, y2 in obstructions[layer]]
    return macro, pins, obstructions


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

# Pin shapes by orientation; the rotated ones are not read
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def def_pin(text, file_name, origin):
    """Name, direction, use and shapes of one pin statement of the DEF"""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise Unread(f"{file_name}: pin {name} not read at '{word}'")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index]
            index += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            ports.append({"layers": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[index]
            index += 1
            if words[index] != "(" or words[index + 4] != "(" or words[index + 3] != ")" or words[index + 7] != ")":
                raise Unread(f"{file_name}: pin {name}: layer {layer} has no rectangle")
            x1, y1, x2, y2 = (int(words[index + k]) for k in (1, 2, 5, 6))
            ports[-1]["layers"].append((layer, x1, y1, x2, y2))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise Unread(f"{file_name}: pin {name}: placement not read")
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            if orientation not in ORIENTATIONS:
                raise Unread(f"{file_name}: pin {name}: orientation {orientation} not read")
            ports[-1]["place"] = (x, y, orientation)
            index += 5
        else:
            raise Unread(f"{file_name}: pin {name}: '+ {key}' not read")
    for port in ports:
        if port["place"] is None:
            raise Unread(f"{file_name}: pin {name} has a port that is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["layers"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, min(ax, bx) + x - origin[0], min(ay, by) + y - origin[1],
                                  max(ax, bx) + x - origin[0], max(ay, by) + y - origin[1]))
    pin["shapes"].sort()
    return name, pin


def read_def(file_name):
    """Design name, units, die, pins and the extent of the shapes on each
    layer, wires and pins together"""
    design = None
    dbu = None
    die = None
    pins = {}
    extent = {}

    def widen(layer, x, y):
        box = extent.get(layer)
        if box is None:
            extent[layer] = [x, y, x, y]
        else:
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)

    section = None
    held = ""
    segment_starts = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
    with open(file_name) as lines:
        for line in lines:
            # Outside the pins and the wiring, only the header is read
            if section is None:
                if line[0] == " ":
                    continue
                stripped = line.strip()
                if stripped.startswith("DESIGN "):
                    design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(int(a), int(b)) for a, b in POINT.findall(stripped)]
                    if len(points) != 2:
                        raise Unread(f"{file_name}: the die area is not one rectangle: {stripped}")
                    die = points[0] + points[1]
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith(("NETS ", "SPECIALNETS ")):
                    section = "NETS"
                continue
            if line[0] == "E":
                if line.startswith(("END PINS", "END NETS", "END SPECIALNETS")):
                    section = None
                    continue
                raise Unread(f"{file_name}: {line.strip()[:60]} inside {section}")

            if section == "PINS":
                held += " " + line.strip()
                if held.endswith(";"):
                    if die is None:
                        raise Unread(f"{file_name}: pins come before the die area")
                    name, pin = def_pin(held.strip().rstrip(";"), file_name, die[:2])
                    pins[name] = pin
                    held = ""
                continue

            # A wire or via point lies on the layer that its segment names
            words = line.split()
            if not words:
                continue
            first = words[0]
            absolute = False
            if first == "NEW":
                layer = words[1]
            elif first == "+" and len(words) > 2 and words[1] in segment_starts:
                layer = words[2]
            elif first == "+" and len(words) > 2 and words[1] in ("RECT", "POLYGON"):
                layer = words[2]
                absolute = True
            elif first == "+" and len(words) > 1 and words[1] in ("SHIELD", "VIA"):
                raise Unread(f"{file_name}: wiring not read: {line.strip()[:60]}")
            elif first in ("-", "+", "("):
                continue
            else:
                raise Unread(f"{file_name}: wiring not read: {line.strip()[:60]}")
            x = y = None
            xs, ys = [], []
            for index, word in enumerate(words):
                if word != "(" or words[index - 1] == "RECT":
                    continue
                a, b = words[index + 1], words[index + 2]
                if a == "*" or b == "*":
                    if x is None:
                        raise Unread(f"{file_name}: a wire starts with '*': {line.strip()[:60]}")
                if a != "*":
                    x = int(a)
                if b != "*":
                    y = int(b)
                xs.append(x)
                ys.append(y)
            if "RECT" in words and not absolute:
                if words.count("RECT") > 1 or x is None:
                    raise Unread(f"{file_name}: wiring not read: {line.strip()[:60]}")
                at = words.index("RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[at + 2:at + 6])
                xs += [x + dx1, x + dx2]
                ys += [y + dy1, y + dy2]
            if xs:
                widen(layer, min(xs) - die[0], min(ys) - die[1])
                widen(layer, max(xs) - die[0], max(ys) - die[1])

    if design is None or dbu is None or die is None:
        raise Unread(f"{file_name}: no design name, units or die area")
    for pin in pins.values():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            widen(layer, x1, y1)
            widen(layer, x2, y2)
    return design, dbu, die, pins, extent


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def edges(shapes, width, height):
    """The die edges that a pin's shapes touch"""
    touched = set()
    for _, x1, y1, x2, y2 in shapes:
        for edge, on in zip(EDGES, (x1 <= 0, x2 >= width, y1 <= 0, y2 >= height)):
            if on:
                touched.add(edge)
    return ",".join(edge for edge in EDGES if edge in touched) or "inside"


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def shape_text(shape, dbu):
    layer, *corners = shape
    return f"{layer} ({' '.join(microns(value, dbu) for value in corners)})"


def main(lef_file, def_file):
    try:
        design, dbu, die, def_pins, extent = read_def(def_file)
        macro, lef_pins, obstructions = read_lef(lef_file, dbu)
    except (OSError, Unread, ValueError, IndexError) as error:
        verdict("views/lef", False, f"not read: {error}")
        return 1
    results = []
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    lef_width, lef_height = macro["size"]
    faults = []
    if macro["name"] != design:
        faults.append(f"macro {macro['name']} for design {design}")
    if macro.get("class", [None])[0] != "BLOCK":
        faults.append(f"class {' '.join(macro.get('class', ['none']))}, not BLOCK")
    if (lef_width, lef_height) != (width, height):
        faults.append(f"{microns(lef_width, dbu)} x {microns(lef_height, dbu)} um in the LEF, "
                      f"{microns(width, dbu)} x {microns(height, dbu)} um in the DEF")
    results.append(verdict("views/lef/outline", not faults, "; ".join(faults) if faults else
                           f"{microns(width, dbu)} x {microns(height, dbu)} um, block {design}, as the DEF's die area"))

    # Pins: name, direction, layer, shape and edge
    faults = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} not in the DEF")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        want, have = def_pins[name], lef_pins[name]
        want_edge = edges(want["shapes"], width, height)
        have_edge = edges(have["shapes"], lef_width, lef_height)
        sides[want_edge] = sides.get(want_edge, 0) + 1
        if want_edge != have_edge:
            faults.append(f"{name} on the {have_edge} edge in the LEF, {want_edge} in the DEF")
        if want["shapes"] != have["shapes"]:
            only_lef = sorted(set(have["shapes"]) - set(want["shapes"]))
            only_def = sorted(set(want["shapes"]) - set(have["shapes"]))
            shown = lambda shapes: shape_text(shapes[0], dbu) if shapes else "nothing more"
            faults.append(f"{name} has {shown(only_lef)} in the LEF, {shown(only_def)} in the DEF "
                          f"({len(have['shapes'])} and {len(want['shapes'])} shapes)")
        if want["direction"] != have["direction"] or want["use"] != have["use"]:
            faults.append(f"{name} is {have['direction']} {have['use']} in the LEF, {want['direction']} {want['use']} in the DEF")
    if not def_pins:
        faults.append("the DEF has no pins")
    count = sum(len(pin["shapes"]) for pin in def_pins.values())
    summary = ", ".join(f"{number} {edge}" for edge, number in sorted(sides.items()))
    results.append(verdict("views/lef/pins", not faults,
                           f"{len(faults)} faults of {len(def_pins)} pins in the DEF: " + "; ".join(faults[:4]) if faults else
                           f"{len(def_pins)} pins, {count} shapes, as in the DEF ({summary})"))

    # Obstructions over every layer that the DEF's wires and pins take
    faults = []
    for layer in sorted(extent):
        x1, y1, x2, y2 = extent[layer]
        if not any(a <= x1 and b <= y1 and c >= x2 and d >= y2 for a, b, c, d in obstructions.get(layer, [])):
            faults.append(f"{layer} shapes of the DEF span ({microns(x1, dbu)} {microns(y1, dbu)}) "
                          f"({microns(x2, dbu)} {microns(y2, dbu)}) um, and no obstruction in the LEF covers them")
    for layer, rects in sorted(obstructions.items()):
        for a, b, c, d in rects:
            if a < 0 or b < 0 or c > lef_width or d > lef_height:
                faults.append(f"{layer} obstruction in the LEF beyond its outline")
                break
    whole = [layer for layer in sorted(extent) if (0, 0, width, height) in obstructions.get(layer, [])]
    others = sorted(set(obstructions) - set(extent))
    detail = f"{len(extent)} layers of the DEF covered, {len(whole)} of them over the whole die"
    if others:
        detail += f"; {len(others)} more obstructed that the DEF's wires do not hold ({' '.join(others)})"
    results.append(verdict("views/lef/obstructions", not faults, "; ".join(faults[:4]) if faults else detail))

    passed = sum(results)
    print(f"views/lef: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    if len(sys.argv) != 3:
        verdict("views/lef", False, "arguments are the LEF and the final DEF")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
