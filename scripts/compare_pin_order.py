#!/usr/bin/env python3
"""Usage: compare_pin_order.py DEF_REFERENCE DEF | --places PLACES DEF | --list-places DEF

Fails where a signal pin of either DEF stands on another edge in the other, or
where the order along an edge differs. West and east pins are taken from south
to north, north and south pins from west to east.

With --places, fails where a signal pin of the DEF is missing from the list
of places, is not in the DEF, or has another layer or box than the list
gives. With --list-places, writes that list for one DEF: the name, layer and
box of each signal pin in um.
"""

import re
import sys

SUPPLY = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def statements(text):
    """The statements of the PINS section, each as a list of tokens."""
    match = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not match:
        raise DefError("no PINS section")
    body = [statement.split() for statement in match.group(2).split(";")]
    body = [tokens for tokens in body if tokens]
    if len(body) != int(match.group(1)):
        raise DefError(f"PINS declares {match.group(1)} pins, the section holds {len(body)}")
    return body


def die_box(text):
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        raise DefError("no DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    if len(numbers) < 4 or len(numbers) % 2:
        raise DefError(f"DIEAREA not understood: {match.group(1).strip()}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def point(tokens, index):
    """The point ( x y ) that starts at tokens[index], and the index after it."""
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"point expected at {' '.join(tokens[index:index + 4])}")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(tokens):
    """Name, use and placed points of one pin statement."""
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"pin statement not understood: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "use": "SIGNAL", "places": [], "orients": [], "shapes": []}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin['name']}: '{tokens[index]}' not understood")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = point(tokens, index)
            second, index = point(tokens, index)
            pin["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place, index = point(tokens, index)
            if index >= len(tokens) or tokens[index] not in ORIENTS:
                raise DefError(f"pin {pin['name']}: orientation missing")
            pin["places"].append(place)
            pin["orients"].append(tokens[index])
            index += 1
        else:
            raise DefError(f"pin {pin['name']}: '+ {keyword}' not understood")
    return pin


def edges(path):
    """Signal pins of a DEF by edge, each edge as a list of names in order."""
    with open(path) as stream:
        text = stream.read()
    x1, y1, x2, y2 = die_box(text)
    placed = {"west": [], "east": [], "north": [], "south": []}
    for tokens in statements(text):
        pin = parse_pin(tokens)
        if pin["use"] in SUPPLY:
            continue
        if len(pin["places"]) != 1:
            raise DefError(f"pin {pin['name']} has {len(pin['places'])} placements, not 1")
        x, y = pin["places"][0]
        distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(distance, key=distance.get)
        position = y if edge in ("west", "east") else x
        placed[edge].append((position, pin["name"]))
    result = {}
    for edge, pins in placed.items():
        pins.sort()
        for (position, name), (following, other) in zip(pins, pins[1:]):
            if position == following:
                raise DefError(f"pins {name} and {other} stand at the same place on the {edge} edge")
        result[edge] = [name for _, name in pins]
    return result


def units(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise DefError("no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def places(path):
    """Layer and box in um of each signal pin of a DEF, by name."""
    with open(path) as stream:
        text = stream.read()
    scale = units(text)
    result = {}
    for tokens in statements(text):
        pin = parse_pin(tokens)
        if pin["use"] in SUPPLY:
            continue
        if len(pin["places"]) != 1 or len(pin["shapes"]) != 1:
            raise DefError(f"pin {pin['name']} has {len(pin['places'])} placements and "
                           f"{len(pin['shapes'])} shapes, not 1 and 1")
        if pin["orients"][0] != "N":
            raise DefError(f"pin {pin['name']} has orientation {pin['orients'][0]}, which is not read")
        (x, y), (layer, (ax, ay), (bx, by)) = pin["places"][0], pin["shapes"][0]
        box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
        result[pin["name"]] = (layer,) + tuple(f"{value / scale:.3f}" for value in box)
    return result


def read_places(path):
    result = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                raise DefError(f"{path} line {number} not understood: {line.strip()}")
            for value in fields[2:]:
                float(value)
            if fields[0] in result:
                raise DefError(f"{path} line {number}: pin {fields[0]} listed twice")
            result[fields[0]] = tuple(fields[1:])
    if not result:
        raise DefError(f"{path} lists no pin")
    return result


def write_places(path):
    try:
        placed = places(path)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    print(f"# generated by scripts/compare_pin_order.py --list-places from {path}")
    for name in sorted(placed):
        print(name, *placed[name])
    return 0


def compare_places(list_path, path):
    try:
        listed = read_places(list_path)
        placed = places(path)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    failures = 0
    for name in sorted(set(listed) | set(placed)):
        if name not in placed:
            print(f"FAIL pin {name} is missing from {path}")
        elif name not in listed:
            print(f"FAIL pin {name} is not in {list_path}")
        elif listed[name] != placed[name]:
            print(f"FAIL pin {name} is at {' '.join(placed[name])}, not {' '.join(listed[name])}")
        else:
            continue
        failures += 1
    if failures:
        print(f"pin places: {failures} failures")
        return 1
    print(f"pin places: {len(placed)} signal pins at the places of {list_path}")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--list-places":
        return write_places(sys.argv[2])
    if len(sys.argv) == 4 and sys.argv[1] == "--places":
        return compare_places(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    reference_path, path = sys.argv[1:]
    try:
        reference = edges(reference_path)
        design = edges(path)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    reference_side = {name: edge for edge, names in reference.items() for name in names}
    design_side = {name: edge for edge, names in design.items() for name in names}
    for name in sorted(set(reference_side) | set(design_side)):
        if name not in design_side:
            print(f"FAIL pin {name} is missing from {path}")
        elif name not in reference_side:
            print(f"FAIL pin {name} is not in the reference {reference_path}")
        elif reference_side[name] != design_side[name]:
            print(f"FAIL pin {name} is on the {design_side[name]} edge, not {reference_side[name]}")
        else:
            continue
        failures += 1

    for edge in ("west", "east", "north", "south"):
        names = reference[edge]
        others = design[edge]
        for index, (name, other) in enumerate(zip(names, others)):
            if name != other:
                print(f"FAIL order of the {edge} edge differs at place {index + 1}: {other}, not {name}")
                failures += 1
                break
        print(f"{edge}: {len(others)} pins, reference {len(names)}")

    if failures:
        print(f"pin order: {failures} failures")
        return 1
    print(f"pin order: {sum(len(names) for names in design.values())} pins in the order of {reference_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
