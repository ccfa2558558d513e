#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_abstract.py    Two abstract LEF views of a macro, shape by shape
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 20

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class ParseError(Exception):
    pass


def tokens(path):
    words = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if '"' not in line:
                line = line.split("#", 1)[0]
            words.extend((word, number) for word in TOKEN.findall(line))
    return words


def number(word, line):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise ParseError(f"line {line}: '{word}' is no number") from None


# Numbers in a statement are kept in one spelling, so that 0 and 0.000 agree
def plain(words):
    return tuple(format(Decimal(word).normalize(), "f") if NUMBER.fullmatch(word) else word for word in words)


class Reader:
    def __init__(self, path):
        self.words = tokens(path)
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise ParseError(f"file ends early, '{expected}' expected" if expected else "file ends early")
        word, line = self.words[self.index]
        if expected is not None and word != expected:
            raise ParseError(f"line {line}: '{expected}' expected, '{word}' found")
        self.index += 1
        return word

    # Words up to the next semicolon, which is taken as well
    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# A shape is (layer, layer options, kind, numbers). Rectangles are kept by
# their lower-left and upper-right corners, whatever order the file gives.
def geometry(reader, closing):
    shapes = []
    layer, options = None, ()
    while reader.peek() != closing:
        line = reader.line()
        words = reader.statement()
        if not words:
            raise ParseError(f"line {line}: empty statement")
        keyword, rest = words[0], words[1:]
        if keyword == "LAYER":
            if not rest:
                raise ParseError(f"line {line}: LAYER without a name")
            layer, options = rest[0], plain(rest[1:])
            continue
        if keyword in ("RECT", "POLYGON", "PATH", "VIA", "WIDTH"):
            if layer is None and keyword != "VIA":
                raise ParseError(f"line {line}: {keyword} before any LAYER")
            if rest[:1] == ["MASK"]:
                keyword, rest = " ".join([keyword] + rest[:2]), rest[2:]
            labels = tuple(word for word in rest if not NUMBER.fullmatch(word))
            values = tuple(number(word, line) for word in rest if NUMBER.fullmatch(word))
            if keyword == "RECT":
                if len(values) != 4:
                    raise ParseError(f"line {line}: RECT with {len(values)} numbers")
                x0, y0, x1, y1 = values
                values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((layer, options, " ".join((keyword,) + labels), values))
            continue
        shapes.append((layer, options, keyword, plain(rest)))
    reader.take(closing)
    return shapes


def show(shape):
    layer, options, kind, values = shape
    where = f"{layer}{' ' + ' '.join(options) if options else ''}"
    spelled = [format(value, "f") if isinstance(value, Decimal) else value for value in values]
    return f"{kind} on {where} ({' '.join(spelled)})"


# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

def read_macro(reader, name):
    macro = {"name": name, "statements": [], "pins": {}, "pin_order": [], "obstructions": None}
    while True:
        line = reader.line()
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            return macro
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise ParseError(f"line {line}: pin {pin_name} given twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
            macro["pin_order"].append(pin_name)
        elif word == "OBS":
            reader.take()
            if macro["obstructions"] is not None:
                raise ParseError(f"line {line}: second OBS")
            macro["obstructions"] = geometry(reader, "END")
        elif word is None:
            raise ParseError(f"MACRO {name} has no END")
        else:
            macro["statements"].append(plain(reader.statement()))


def read_pin(reader, name):
    pin = {"statements": [], "ports": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            return pin
        if word == "PORT":
            reader.take()
            pin["ports"].append(geometry(reader, "END"))
        elif word is None:
            raise ParseError(f"PIN {name} has no END")
        else:
            pin["statements"].append(plain(reader.statement()))


def read_lef(path):
    reader = Reader(path)
    view = {"statements": [], "macros": {}}
    while reader.peek() is not None:
        line = reader.line()
        word = reader.take()
        if word == "MACRO":
            name = reader.take()
            if name in view["macros"]:
                raise ParseError(f"line {line}: MACRO {name} given twice")
            view["macros"][name] = read_macro(reader, name)
        elif word == "END":
            reader.take("LIBRARY")
            if reader.peek() is not None:
                raise ParseError(f"line {reader.line()}: text after END LIBRARY")
            return view
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            body = []
            while reader.peek() != "END":
                body.append(plain(reader.statement()))
            reader.take("END")
            reader.take(word)
            view["statements"].append((word, tuple(body)))
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING"):
            raise ParseError(f"line {line}: {word} belongs in a technology LEF, not in an abstract")
        else:
            view["statements"].append((word,) + plain(reader.statement()))
    raise ParseError("no END LIBRARY")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def by_keyword(statements):
    table = {}
    for statement in statements:
        table.setdefault(statement[0], []).append(statement)
    return table


def compare_statements(where, reference, revised, differences):
    left, right = by_keyword(reference), by_keyword(revised)
    for keyword in sorted(set(left) | set(right)):
        if left.get(keyword) != right.get(keyword):
            before = "; ".join(" ".join(map(str, item)) for item in left.get(keyword, [])) or "none"
            after = "; ".join(" ".join(map(str, item)) for item in right.get(keyword, [])) or "none"
            differences.append(f"{where}: {keyword} is '{before}' in the reference, '{after}' in the revised view")


# Shapes are compared as lists. Where both hold the same shapes in another
# order, that is named as such, since the writer gives a fixed order.
def compare_shapes(where, reference, revised, differences):
    if reference == revised:
        return
    left, right = list(reference), list(revised)
    if sorted(left, key=repr) == sorted(right, key=repr):
        differences.append(f"{where}: same {len(left)} shapes in another order")
        return
    for shape in left:
        if shape in right:
            right.remove(shape)
        else:
            differences.append(f"{where}: {show(shape)} only in the reference")
    for shape in right:
        differences.append(f"{where}: {show(shape)} only in the revised view")


def compare(reference, revised):
    differences = []
    compare_statements("library", reference["statements"], revised["statements"], differences)
    for name in sorted(set(reference["macros"]) | set(revised["macros"])):
        if name not in revised["macros"]:
            differences.append(f"macro {name} only in the reference")
            continue
        if name not in reference["macros"]:
            differences.append(f"macro {name} only in the revised view")
            continue
        left, right = reference["macros"][name], revised["macros"][name]
        compare_statements(f"macro {name}", left["statements"], right["statements"], differences)

        pins = set(left["pins"]) | set(right["pins"])
        for pin in sorted(pins):
            if pin not in right["pins"]:
                differences.append(f"pin {pin} only in the reference")
                continue
            if pin not in left["pins"]:
                differences.append(f"pin {pin} only in the revised view")
                continue
            compare_statements(f"pin {pin}", left["pins"][pin]["statements"], right["pins"][pin]["statements"],
                               differences)
            ports_left, ports_right = left["pins"][pin]["ports"], right["pins"][pin]["ports"]
            if len(ports_left) != len(ports_right):
                differences.append(f"pin {pin}: {len(ports_left)} ports in the reference, "
                                   f"{len(ports_right)} in the revised view")
            for index, (port_left, port_right) in enumerate(zip(ports_left, ports_right)):
                compare_shapes(f"pin {pin} port {index + 1}", port_left, port_right, differences)
        shared = [pin for pin in left["pin_order"] if pin in right["pins"]]
        if shared != [pin for pin in right["pin_order"] if pin in left["pins"]]:
            differences.append(f"macro {name}: the pins stand in another order")

        if (left["obstructions"] is None) != (right["obstructions"] is None):
            differences.append(f"macro {name}: OBS in one view only")
        else:
            compare_shapes(f"macro {name} OBS", left["obstructions"] or [], right["obstructions"] or [], differences)
    return differences


def summary(view):
    pins = sum(len(macro["pins"]) for macro in view["macros"].values())
    shapes = sum(len(port) for macro in view["macros"].values() for pin in macro["pins"].values()
                 for port in pin["ports"])
    blocked = sum(len(macro["obstructions"] or []) for macro in view["macros"].values())
    return f"{len(view['macros'])} macro, {pins} pins, {shapes} pin shapes, {blocked} obstruction shapes"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revised")
    args = parser.parse_args()

    views = []
    for path in (args.reference, args.revised):
        try:
            views.append(read_lef(path))
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"compare-abstract: FAIL, {path} not read: {error}")
            return 1
    if not views[0]["macros"]:
        print(f"compare-abstract: FAIL, no MACRO in {args.reference}")
        return 1

    differences = compare(*views)
    if differences:
        print(f"compare-abstract: FAIL, {len(differences)} differences ({summary(views[0])} in the reference)")
        for line in differences[:SHOWN]:
            print(f"  {line}")
        if len(differences) > SHOWN:
            print(f"  and {len(differences) - SHOWN} more")
        return 1
    print(f"compare-abstract: PASS, equal ({summary(views[0])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
