#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("south", "east", "north", "west")
SHOWN = 10


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unparsed(f"{where}: {text} is not a number") from None


def plain(value):
    return format(value.normalize(), "f")


def read_lef(path):
    """Outline and pins of the one macro of an abstract. Every statement must be known, so that a shape
    written some other way fails instead of going unseen."""
    macro = None
    origin = (Decimal(0), Decimal(0))
    size = None
    pins = []
    pin = None
    section = None
    with open(path) as lef:
        lines = lef.read().splitlines()
    for index, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path} line {index}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        ended = words[-1] == ";"
        if section == "units":
            if words == ["END", "UNITS"]:
                section = None
            elif keyword != "DATABASE" or not ended:
                raise Unparsed(f"{where}: {line.strip()}")
            continue
        if section == "obs":
            if words == ["END"]:
                section = "macro"
            elif keyword not in ("LAYER", "RECT") or not ended:
                raise Unparsed(f"{where}: {line.strip()}")
            continue
        if section == "port":
            if words == ["END"]:
                section = "pin"
            elif keyword == "LAYER" and len(words) == 3 and ended:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and ended and layer is not None:
                pin["shapes"].append((layer,) + tuple(number(word, where) for word in words[1:5]))
            else:
                raise Unparsed(f"{where}: {line.strip()}")
            continue
        if section == "pin":
            if words == ["END", pin["name"]]:
                pins.append(pin)
                section = "macro"
            elif keyword == "DIRECTION" and len(words) == 3 and ended:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 3 and ended:
                pin["use"] = words[1]
            elif keyword.startswith("ANTENNA") and ended:
                pass
            elif words == ["PORT"]:
                section = "port"
                layer = None
            else:
                raise Unparsed(f"{where}: {line.strip()}")
            continue
        if section == "macro":
            if words == ["END", macro]:
                section = None
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and ended:
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "ORIGIN" and len(words) == 4 and ended:
                origin = (number(words[1], where), number(words[2], where))
            elif keyword in ("FOREIGN", "CLASS", "SITE", "SYMMETRY") and ended:
                pass
            elif words == ["OBS"]:
                section = "obs"
            else:
                raise Unparsed(f"{where}: {line.strip()}")
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and ended:
            continue
        if words == ["UNITS"]:
            section = "units"
        elif keyword == "MACRO" and len(words) == 2 and macro is None:
            macro = words[1]
            section = "macro"
        elif words == ["END", "LIBRARY"]:
            break
        else:
            raise Unparsed(f"{where}: {line.strip()}")
    if section is not None:
        raise Unparsed(f"{path}: ends inside {section}")
    if macro is None or size is None or not pins:
        raise Unparsed(f"{path}: no macro with a SIZE and pins")
    for pin in pins:
        if pin["direction"] is None or not pin["shapes"]:
            raise Unparsed(f"{path}: pin {pin['name']} has no direction or no shape")
    return {"origin": origin, "size": size, "pins": pins}


def edge_order(size, pins):
    """Pins on each edge of the outline, west to east on the south and north edges and south to north on
    the east and west ones. Supply stripes touch no edge."""
    width, height = size
    order = {edge: [] for edge in EDGES}
    for pin in pins:
        for _layer, left, bottom, right, top in pin["shapes"]:
            touches = {"south": bottom == 0, "east": right == width, "north": top == height, "west": left == 0}
            edge = next((edge for edge in EDGES if touches[edge]), None)
            if edge is not None:
                place = left if edge in ("south", "north") else bottom
                order[edge].append((place, pin["name"]))
                break
    return {edge: [name for _place, name in sorted(places)] for edge, places in order.items()}


def rows(abstract):
    yield ("size",) + tuple(plain(value) for value in abstract["size"])
    yield ("origin",) + tuple(plain(value) for value in abstract["origin"])
    for pin in abstract["pins"]:
        yield ("pin", pin["name"], pin["direction"], pin["use"] or "")
        for layer, *box in pin["shapes"]:
            yield ("rect", pin["name"], layer) + tuple(plain(value) for value in box)
    for edge, names in edge_order(abstract["size"], abstract["pins"]).items():
        for position, name in enumerate(names, 1):
            yield ("edge", edge, str(position), name)


def read_table(path):
    """The table back into the form of read_lef, with its own edge rows."""
    fields = {"size": 3, "origin": 3, "pin": 4, "rect": 7, "edge": 4}
    abstract = {"origin": None, "size": None, "pins": []}
    edges = {edge: [] for edge in EDGES}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        raise Unparsed(f"{path} line 1: not a generated pin table")
    for index, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        where = f"{path} line {index}"
        if fields.get(row[0]) != len(row):
            raise Unparsed(f"{where}: {line}")
        if row[0] in ("size", "origin"):
            abstract[row[0]] = (number(row[1], where), number(row[2], where))
        elif row[0] == "pin":
            abstract["pins"].append({"name": row[1], "direction": row[2], "use": row[3] or None, "shapes": []})
        elif row[0] == "rect":
            if not abstract["pins"] or abstract["pins"][-1]["name"] != row[1]:
                raise Unparsed(f"{where}: shape of {row[1]} outside its pin")
            abstract["pins"][-1]["shapes"].append((row[2],) + tuple(number(value, where) for value in row[3:]))
        else:
            if row[1] not in edges or row[2] != str(len(edges[row[1]]) + 1):
                raise Unparsed(f"{where}: {line}")
            edges[row[1]].append(row[3])
    if abstract["size"] is None or abstract["origin"] is None or not abstract["pins"]:
        raise Unparsed(f"{path}: no size, origin or pins")
    return abstract, edges


def shape_text(shapes):
    return ", ".join(f"{layer} {' '.join(plain(value) for value in box)}" for layer, *box in shapes) or "none"


def differences(found, expected, expected_edges):
    for key in ("size", "origin"):
        if found[key] != expected[key]:
            yield (f"{key} {' '.join(plain(value) for value in found[key])} in the abstract, "
                   f"{' '.join(plain(value) for value in expected[key])} in the table")
    found_pins = {pin["name"]: pin for pin in found["pins"]}
    expected_pins = {pin["name"]: pin for pin in expected["pins"]}
    for name in expected_pins:
        if name not in found_pins:
            yield f"pin {name} missing from the abstract"
    for name in found_pins:
        if name not in expected_pins:
            yield f"pin {name} not in the table"
    for name, pin in expected_pins.items():
        other = found_pins.get(name)
        if other is None:
            continue
        for key in ("direction", "use"):
            if other[key] != pin[key]:
                yield f"pin {name} {key} {other[key]} in the abstract, {pin[key]} in the table"
        if sorted(other["shapes"]) != sorted(pin["shapes"]):
            yield f"pin {name} at {shape_text(other['shapes'])} in the abstract, {shape_text(pin['shapes'])} in the table"
    for edge, names in edge_order(found["size"], found["pins"]).items():
        table = expected_edges[edge]
        if names == table:
            continue
        position = next((index for index, pair in enumerate(zip(names, table)) if pair[0] != pair[1]),
                        min(len(names), len(table)))
        here = names[position] if position < len(names) else "nothing"
        there = table[position] if position < len(table) else "nothing"
        yield (f"{edge} edge, place {position + 1}: {here} in the abstract, {there} in the table "
               f"({len(names)} and {len(table)} pins on the edge)")


def write(arguments):
    abstract = read_lef(arguments.lef)
    lines = [f"# generated by scripts/handoff/pin_table.py (make release-pin-table) from {arguments.source}"]
    lines += ["\t".join(row) for row in rows(abstract)]
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    edges = edge_order(abstract["size"], abstract["pins"])
    print(f"{arguments.out}: {len(abstract['pins'])} pins, " + ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGES))


def compare(arguments):
    expected, expected_edges = read_table(arguments.table)
    found = read_lef(arguments.lef)
    problems = list(differences(found, expected, expected_edges))
    for problem in problems[:SHOWN]:
        print(f"ABSTRACT FAIL {problem}")
    if problems:
        more = f", first {SHOWN} shown" if len(problems) > SHOWN else ""
        print(f"ABSTRACT FAIL {len(problems)} difference{'s' if len(problems) > 1 else ''} from {arguments.table}{more}")
        return 1
    edges = edge_order(found["size"], found["pins"])
    print(f"outline {' by '.join(plain(value) for value in found['size'])} um, {len(found['pins'])} pins, "
          + ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGES))
    print("ABSTRACT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="pin table of an abstract")
    writer.add_argument("lef")
    writer.add_argument("--out", required=True)
    writer.add_argument("--source", required=True, help="the abstract's release and run, for the first line")
    comparer = modes.add_parser("compare", help="an abstract against a pin table")
    comparer.add_argument("lef", nargs="?", default="build/handoff/xpc.lef")
    comparer.add_argument("--table", default="doc/generated/release_1_4_pins.tsv")
    arguments = parser.parse_args()
    try:
        sys.exit(write(arguments) if arguments.mode == "write" else compare(arguments))
    except (OSError, Unparsed) as error:
        print(f"{'PIN TABLE' if arguments.mode == 'write' else 'ABSTRACT'} FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
