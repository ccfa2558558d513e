#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_arcs.py    Port arcs of two Liberty models, corner by corner
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys
from bisect import bisect_right

# A value passes within either bound. Pin loads here are 0.02 to 4.3 fF, so
# the 0.1 fF floor governs them. It moves a BUFx2 driver at SS by under 0.4 ps,
# where 2 % of a 0.3 fF pin would be 0.006 fF, which no driver notices.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
TOLERANCE_FF = 0.1
SHOWN = 20

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
KEY = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")

TIME_LIMITS = ("max_transition", "min_transition")

# The writer's own ways_through attribute holds a count of ways and a delay in
# the library's time unit. Its count is compared exactly and its delay with
# the time tolerance, since the delay moves by a fraction of a ps whenever
# the routing near the feedthrough changes.
WAYS = "ways_through"
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance")
CAPACITANCE_RANGES = ("rise_capacitance_range", "fall_capacitance_range")

# Library attributes that give the arcs their meaning, compared as text
HEADER = ("delay_model", "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
          "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
          "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library",
          "nom_process", "nom_temperature", "nom_voltage")

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    words = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ParseError("file ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            context = " ".join(words[max(0, position - 6):position + 2])
            raise ParseError(f"'{expected}' expected, '{word}' found near: {context}")
        position += 1
        return word

    def peek():
        if position >= len(words):
            raise ParseError("file ends inside a group")
        return words[position]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while peek() != ";":
                    value.append(unquote(take()))
                take(";")
                if name in group.simple:
                    raise ParseError(f"{name} given twice in {group.kind}({', '.join(group.args)})")
                group.simple[name] = " ".join(value)
            elif mark == "(":
                args = []
                while peek() != ")":
                    word = take()
                    if word != ",":
                        args.append(unquote(word))
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ParseError(f"':' or '(' expected after '{name}', '{mark}' found")

    if take() != "library":
        raise ParseError("the file does not begin with a library group")
    take("(")
    name = unquote(take())
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    if position != len(words):
        raise ParseError("text after the library group")
    return library


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

def numbers(text):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"'{text}' is no list of numbers") from None


def units(library):
    if "time_unit" not in library.simple:
        raise ParseError("no time_unit in the library header")
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([a-zA-Z]+)\s*", library.simple["time_unit"])
    if not match or match.group(2).lower() not in TIME_SCALE:
        raise ParseError(f"time_unit '{library.simple['time_unit']}' not understood")
    time = float(match.group(1)) * TIME_SCALE[match.group(2).lower()]
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load) != 1 or len(load[0]) != 2 or load[0][1].lower() not in CAPACITANCE_SCALE:
        raise ParseError(f"capacitive_load_unit {load} not understood")
    capacitance = float(load[0][0]) * CAPACITANCE_SCALE[load[0][1].lower()]
    return time, capacitance


def variable_scale(variable, time, capacitance):
    if "transition" in variable:
        return time
    if "capacitance" in variable:
        return capacitance
    raise ParseError(f"table variable '{variable}' has no known unit")


def read_table(group, templates, time, capacitance):
    template = group.args[0] if group.args else "scalar"
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
    else:
        raise ParseError(f"table template '{template}' is not defined")
    indices = list(indices)
    for number, variable in enumerate(variables):
        own = group.complex.get(f"index_{number + 1}")
        if own:
            indices[number] = numbers(own[0][0])
    indices = [[value * variable_scale(variable, time, capacitance) for value in index]
               for variable, index in zip(variables, indices)]
    if any(low >= high for index in indices for low, high in zip(index, index[1:])):
        raise ParseError(f"{group.kind}({template}) has an index that does not rise")
    rows = [[value * time for value in numbers(row)] for row in group.complex.get("values", [[]])[0]]
    shape = [len(index) for index in indices]
    if len(shape) == 0 and (len(rows) != 1 or len(rows[0]) != 1):
        raise ParseError(f"scalar {group.kind} holds {sum(len(row) for row in rows)} values")
    if len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0]):
        raise ParseError(f"{group.kind}({template}) holds {[len(row) for row in rows]} values for {shape}")
    if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
        raise ParseError(f"{group.kind}({template}) holds {[len(row) for row in rows]} values for {shape}")
    if len(shape) > 2:
        raise ParseError(f"{group.kind}({template}) has {len(shape)} dimensions")
    return {"variables": tuple(variables), "indices": indices, "rows": rows}


def port_group(name):
    return name.split("[", 1)[0]


def read_model(path):
    library = read_liberty(path)
    time, capacitance = units(library)
    model = {"library": library.args[0], "time_unit": library.simple["time_unit"],
             "capacitance_unit": " ".join(library.complex["capacitive_load_unit"][0]),
             "header": {name: library.simple.get(name) for name in HEADER},
             "voltages": sorted(tuple(args) for args in library.complex.get("voltage_map", [])),
             "types": {}, "pins": {}, "buses": {}}

    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.simple[f"variable_{number}"] for number in (1, 2, 3)
                         if f"variable_{number}" in group.simple]
            indices = [numbers(group.complex[f"index_{number + 1}"][0][0]) for number in range(len(variables))]
            templates[group.args[0]] = (variables, indices)
        elif group.kind == "type":
            model["types"][group.args[0]] = dict(group.simple)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells in the library, one expected")
    cell = cells[0]
    model["cell"] = cell.args[0]
    model["area"] = cell.simple.get("area")
    model["cell_attributes"] = {name: value for name, value in cell.simple.items() if name != "area"}

    def add_pin(group, bus):
        for name in group.args:
            if name in model["pins"]:
                raise ParseError(f"pin {name} given twice")
            pin = {"bus": bus, "attributes": {}, "arcs": {}}
            for attribute, value in group.simple.items():
                if attribute in TIME_LIMITS:
                    pin["attributes"][attribute] = ("time", [item * time for item in numbers(value)])
                elif attribute == WAYS:
                    ways = numbers(value)
                    if len(ways) != 2 or ways[0] != int(ways[0]):
                        raise ParseError(f"pin {name}: {WAYS} '{value}' is no count and delay")
                    pin["attributes"][attribute] = ("ways", [ways[0], ways[1] * time])
                elif attribute in CAPACITANCES:
                    pin["attributes"][attribute] = ("capacitance", [item * capacitance for item in numbers(value)])
                else:
                    pin["attributes"][attribute] = ("text", value)
            for attribute, entries in group.complex.items():
                if attribute not in CAPACITANCE_RANGES or len(entries) != 1:
                    raise ParseError(f"pin {name}: {attribute} is not compared")
                pin["attributes"][attribute] = ("capacitance",
                                                [item * capacitance for item in numbers(" ".join(entries[0]))])
            for timing in group.groups:
                if timing.kind != "timing":
                    raise ParseError(f"pin {name}: group {timing.kind} is not compared")
                key = tuple(" ".join(timing.simple.get(item, "").split()) for item in KEY)
                if not key[1]:
                    key = key[:1] + ("combinational",) + key[2:]
                ordinal = 1
                while key + (ordinal,) in pin["arcs"]:
                    ordinal += 1
                arc = {"attributes": {item: value for item, value in timing.simple.items() if item not in KEY},
                       "tables": {}}
                if timing.complex:
                    raise ParseError(f"pin {name}: timing holds {', '.join(timing.complex)}, which is not compared")
                for table in timing.groups:
                    if table.kind not in TABLES:
                        raise ParseError(f"pin {name}: table {table.kind} is not compared")
                    if table.kind in arc["tables"]:
                        raise ParseError(f"pin {name}: {table.kind} given twice in one timing group")
                    arc["tables"][table.kind] = read_table(table, templates, time, capacitance)
                pin["arcs"][key + (ordinal,)] = arc
            model["pins"][name] = pin

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, None)
        elif group.kind == "bus":
            attributes = dict(group.simple)
            if "capacitance" in attributes:
                attributes["capacitance"] = ("capacitance", [item * capacitance
                                                             for item in numbers(attributes["capacitance"])])
            model["buses"][group.args[0]] = attributes
            for member in group.groups:
                if member.kind != "pin":
                    raise ParseError(f"bus {group.args[0]}: group {member.kind} is not compared")
                add_pin(member, group.args[0])
        elif group.kind != "pg_pin":
            raise ParseError(f"cell group {group.kind} is not compared")
    model["pg_pins"] = sorted((group.args[0], tuple(sorted(group.simple.items())))
                              for group in cell.groups if group.kind == "pg_pin")
    if not model["pins"]:
        raise ParseError("the cell has no pins")
    return model


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Share of the allowance that a difference uses: 1 or less passes
def used(kind, reference, revised):
    difference = abs(revised - reference)
    if kind == "time":
        return difference / max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))
    return difference / max(TOLERANCE_FF, TOLERANCE_SHARE * abs(reference))


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    share = (point - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


# The revised table at a point of the reference grid, linear between its
# points and beyond its last ones, as timers read a table
def value_at(table, point):
    rows, indices = table["rows"], table["indices"]
    if len(indices) == 0:
        return rows[0][0]
    if len(indices) == 1:
        return interpolate(indices[0], rows[0], point[0])
    column = [interpolate(indices[1], row, point[1]) for row in rows]
    return interpolate(indices[0], column, point[0])


def grid_point(indices, row, column):
    if len(indices) == 2:
        return [indices[0][row], indices[1][column]]
    if len(indices) == 1:
        return [indices[0][column]]
    return []


def index_kind(variable):
    return "time" if "transition" in variable else "capacitance"


class Ledger:
    def __init__(self, new_pins=()):
        self.misses = []
        self.missed = {}
        self.worst = {}
        self.compared = 0
        self.new_pins = set(new_pins)
        self.new = {}

    # A difference on a listed new pin is kept apart and does not fail.
    def note(self, group, kind, reference, revised, where, pin=None):
        share = used(kind, reference, revised)
        self.compared += 1
        if pin not in self.new_pins:
            entry = self.worst.setdefault((group, kind), [0.0, 0.0, ""])
            if share > entry[1] or not entry[2]:
                entry[:] = [revised - reference, share, where]
        if share > 1.0:
            self.miss(group, f"{where}: {reference:.4g} against {revised:.4g}", pin)

    def miss(self, group, where, pin=None):
        if pin in self.new_pins:
            self.new.setdefault(pin, []).append(where)
            return
        self.missed[group] = self.missed.get(group, 0) + 1
        self.misses.append(where)


def show_key(key):
    related, timing_type, sense, when, condition, ordinal = key
    parts = [f"from {related}" if related else "", timing_type, sense,
             f"when {when}" if when else "", f"sdf_cond {condition}" if condition else "",
             f"#{ordinal}" if ordinal > 1 else ""]
    return " ".join(part for part in parts if part)


def compare_table(ledger, group, where, reference, revised, pin):
    if reference["variables"] != revised["variables"]:
        ledger.miss(group, f"{where}: variables {reference['variables']} against {revised['variables']}", pin)
        return
    for number, (left, right) in enumerate(zip(reference["indices"], revised["indices"])):
        kind = index_kind(reference["variables"][number])
        if len(left) != len(right):
            ledger.miss(group, f"{where}: index_{number + 1} has {len(left)} points against {len(right)}", pin)
            continue
        for point, (before, after) in enumerate(zip(left, right)):
            share = used(kind, before, after)
            if share > 1.0:
                ledger.miss(group, f"{where}: index_{number + 1}[{point}] {before:.4g} against {after:.4g}", pin)
    same_grid = reference["indices"] == revised["indices"]
    for row_number, row in enumerate(reference["rows"]):
        for column_number, value in enumerate(row):
            if same_grid:
                other = revised["rows"][row_number][column_number]
            else:
                other = value_at(revised, grid_point(reference["indices"], row_number, column_number))
            ledger.note(group, "time", value, other, f"{where}[{row_number},{column_number}]", pin)


def compare_models(reference, revised, new_pins=()):
    ledger = Ledger(new_pins)
    general = []
    for label in ("library", "cell", "header", "voltages", "types", "cell_attributes", "pg_pins"):
        if reference[label] != revised[label]:
            general.append(f"{label} differs: {reference[label]} against {revised[label]}")
    for bus in sorted(set(reference["buses"]) | set(revised["buses"])):
        left, right = reference["buses"].get(bus), revised["buses"].get(bus)
        if left is None or right is None:
            ledger.miss(bus, f"bus {bus} only in the {'revised' if left is None else 'reference'} model")
            continue
        for attribute in sorted(set(left) | set(right)):
            before, after = left.get(attribute), right.get(attribute)
            if attribute == "capacitance" and before and after:
                ledger.note(bus, "capacitance", before[1][0], after[1][0], f"bus {bus} capacitance")
            elif before != after:
                ledger.miss(bus, f"bus {bus}: {attribute} {before} against {after}")

    for name in sorted(set(reference["pins"]) | set(revised["pins"])):
        left, right = reference["pins"].get(name), revised["pins"].get(name)
        group = port_group(name)
        if left is None or right is None:
            ledger.miss(group, f"pin {name} only in the {'revised' if left is None else 'reference'} model", name)
            continue
        if left["bus"] != right["bus"]:
            ledger.miss(group, f"pin {name}: bus {left['bus']} against {right['bus']}", name)
        for attribute in sorted(set(left["attributes"]) | set(right["attributes"])):
            before, after = left["attributes"].get(attribute), right["attributes"].get(attribute)
            if before is None or after is None:
                ledger.miss(group, f"pin {name}: {attribute} only in the "
                                   f"{'revised' if before is None else 'reference'} model", name)
            elif before[0] == "text":
                if before != after:
                    ledger.miss(group, f"pin {name}: {attribute} '{before[1]}' against '{after[1]}'", name)
            elif before[0] == "ways":
                if before[1][0] != after[1][0]:
                    ledger.miss(group, f"pin {name}: {attribute} count {before[1][0]:g} against {after[1][0]:g}", name)
                ledger.note(group, "time", before[1][1], after[1][1], f"pin {name} {attribute} delay", name)
            elif len(before[1]) != len(after[1]):
                ledger.miss(group, f"pin {name}: {attribute} {before[1]} against {after[1]}", name)
            else:
                for number, (value, other) in enumerate(zip(before[1], after[1])):
                    suffix = f"[{number}]" if len(before[1]) > 1 else ""
                    ledger.note(group, before[0], value, other, f"pin {name} {attribute}{suffix}", name)
        for key in sorted(set(left["arcs"]) | set(right["arcs"])):
            arc_left, arc_right = left["arcs"].get(key), right["arcs"].get(key)
            where = f"pin {name} arc {show_key(key)}"
            if arc_left is None or arc_right is None:
                ledger.miss(group, f"{where} only in the {'revised' if arc_left is None else 'reference'} model",
                            name)
                continue
            if arc_left["attributes"] != arc_right["attributes"]:
                ledger.miss(group, f"{where}: {arc_left['attributes']} against {arc_right['attributes']}", name)
            for table in TABLES:
                table_left, table_right = arc_left["tables"].get(table), arc_right["tables"].get(table)
                if table_left is None and table_right is None:
                    continue
                if table_left is None or table_right is None:
                    ledger.miss(group, f"{where} {table} only in the "
                                       f"{'revised' if table_left is None else 'reference'} model", name)
                    continue
                compare_table(ledger, group, f"{where} {table}", table_left, table_right, name)
    return general, ledger


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def cell(ledger, group, kind):
    entry = ledger.worst.get((group, kind))
    if entry is None:
        return f"{'-':>8s} {'':>4s}"
    return f"{entry[0]:+8.2f} {100 * entry[1]:3.0f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder of the reference views")
    parser.add_argument("revised", help="folder of the revised views")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--name", default="rbe", help="views are NAME_CORNER.lib")
    parser.add_argument("--new-pin", action="append", default=[], metavar="PIN",
                        help="pin whose arcs and attributes may differ or be new in the revised model, "
                             "such as an input that the reference left unread; a list in one word is split")
    args = parser.parse_args()
    new_pins = sorted({pin for word in args.new_pin for pin in word.split()})

    corners = args.corners.split()
    failed = False
    ledgers = {}
    for corner in corners:
        models = []
        for folder in (args.reference, args.revised):
            path = pathlib.Path(folder) / f"{args.name}_{corner}.lib"
            try:
                models.append(read_model(path))
            except (ParseError, OSError, UnicodeDecodeError, KeyError, IndexError, ValueError) as error:
                print(f"compare-arcs: {corner}: {path} not read: {error}")
                failed = True
        if len(models) != 2:
            continue
        general, ledger = compare_models(*models, new_pins)
        ledgers[corner] = ledger
        arcs = sum(len(pin["arcs"]) for pin in models[0]["pins"].values())
        bare = sorted(name for name, pin in models[0]["pins"].items() if not pin["arcs"])
        print(f"compare-arcs: {corner}: {len(models[0]['pins'])} pins, {arcs} arcs, {ledger.compared} values compared "
              f"(units {models[0]['time_unit']} and {models[0]['capacitance_unit']} against "
              f"{models[1]['time_unit']} and {models[1]['capacitance_unit']}), misses {len(ledger.misses)}")
        print(f"compare-arcs: {corner}: cell area {models[0]['area']} against {models[1]['area']}, not judged")
        print(f"compare-arcs: {corner}: {len(bare)} reference pins have no arc: {' '.join(bare) or 'none'}")
        for line in general:
            print(f"compare-arcs: {corner}: {line}")
        for pin in new_pins:
            differences = ledger.new.get(pin, [])
            print(f"compare-arcs: {corner}: new pin {pin}, {len(differences)} differences"
                  + (f", such as {differences[0]}" if differences else ""))
        for line in ledger.misses[:SHOWN]:
            print(f"  {corner} {line}")
        if len(ledger.misses) > SHOWN:
            print(f"  {corner} and {len(ledger.misses) - SHOWN} more")
        failed |= bool(general or ledger.misses)

    # Worst difference of each port group, revised minus reference, with the
    # share of its allowance that it uses
    groups = sorted({group for ledger in ledgers.values() for group, kind in ledger.worst} |
                    {group for ledger in ledgers.values() for group in ledger.missed})
    if groups:
        print()
        print(f"{'':14s}" + "".join(f"{corner + ' arcs (ps)':>14s}{corner + ' load (fF)':>14s}" for corner in ledgers)
              + f"{'misses':>8s}")
        for group in groups:
            line = f"{group:14s}"
            for ledger in ledgers.values():
                line += f"{cell(ledger, group, 'time'):>14s}{cell(ledger, group, 'capacitance'):>14s}"
            print(line + f"{sum(ledger.missed.get(group, 0) for ledger in ledgers.values()):8d}")
        print()
    if len(ledgers) != len(corners):
        failed = True

    # A listed pin that differs nowhere is a stale listing.
    for pin in new_pins:
        if ledgers and not any(ledger.new.get(pin) for ledger in ledgers.values()):
            print(f"compare-arcs: new pin {pin} does not differ from the reference at {' '.join(ledgers)}, "
                  "so its listing is stale")
            failed = True
    print("compare-arcs: " + ("FAIL" if failed else "PASS") + f" at {' '.join(corners)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
