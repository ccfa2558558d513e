# ------------------------------------------------------------------------------
# check_seam.py    Two abutted instances checked at their shared edge
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import read_lef  # noqa: E402

OUTLINE = (235, 0)
M5, M5_PIN, M9, M9_PIN = (50, 0), (50, 251), (90, 0), (90, 251)
LABEL_DATATYPE = 2
PIN_DATATYPE = 251

# Metal layers that a cut connects, by cut layer number
CUT_METALS = {18: (19,), 21: (19, 20), 25: (20, 30), 35: (30, 40), 45: (40, 50),
              55: (50, 60), 65: (60, 70), 75: (70, 80), 85: (80, 90), 95: (90,)}
LAYER_NAMES = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
               18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8",
               95: "V9", 235: "DIEAREA"}

BLIND_SPOTS = [
    "What the check cannot see",
    "",
    "  The SRAM macros have no layout in the GDS, so no metal of theirs is listed or checked by the deck.",
    "  Nets come from the release DEF by geometry. The GDS holds none, and the deck knows none, so a short",
    "  between two nets across the seam is found only within the listing window.",
    "  Rules that the deck leaves uncoded (M4 to M7 W.4, AUX.2 and AUX.4) and its grid section, which it",
    "  turns off, are not checked. The deck has no density or antenna rules.",
    "  Effects that reach further than the band, a column of more than two instances, another orientation,",
    "  and the chip's own routing or fill over the column are not covered.",
]

BLACK_BOXES = ("fakeram_256x64", "fakeregfile_64x64")
THRESHOLDS = ("R", "L", "SL")


def layer_name(key):
    name = LAYER_NAMES.get(key[0], str(key[0]))
    return {0: name, PIN_DATATYPE: f"{name}.PIN", LABEL_DATATYPE: f"{name}.LABEL"}.get(key[1], f"{name}/{key[1]}")


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def box_text(box, dbu):
    return f"({microns(box.left, dbu)} {microns(box.bottom, dbu)} {microns(box.right, dbu)} {microns(box.top, dbu)})"


# ------------------------------------------------------------------------------
# Pair and bands
# ------------------------------------------------------------------------------

def die_box(layout, cell):
    outline = layout.find_layer(*OUTLINE)
    if outline is None:
        raise ValueError(f"{cell.name} has no die outline on {OUTLINE[0]}/{OUTLINE[1]}")
    boxes = db.Region(cell.begin_shapes_rec(outline)).merged()
    if boxes.count() != 1 or not boxes.is_box():
        raise ValueError(f"{cell.name} has {boxes.count()} die outline shapes, not one box")
    return boxes.bbox()


# The wire stub of a planted fault extends the M5 wire that ends nearest below
# the north edge, so the stub carries a net of the block but no chain port.
def plant_stub(layout, block, die, gap):
    m5 = layout.find_layer(*M5)
    best = None
    for shape in block.shapes(m5).each():
        box = shape.bbox()
        if box.top < die.top and box.height() >= 200 and box.width() <= 96:
            if best is None or box.top > best.top:
                best = box
    if best is None:
        raise ValueError("no M5 wire below the north edge to extend")
    return db.Box(best.left, best.top - best.width(), best.right, die.top - gap)


def write_cell(layout, cell, path):
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)


def build_pair(args):
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
    block = layout.top_cell()
    dbu = layout.dbu
    die = die_box(layout, block)
    if die.left != 0 or die.bottom != 0:
        raise ValueError(f"{args.gds}: die origin is not at 0 0")

    lower = block
    notes = []
    if args.plant_gap is not None:
        stub = plant_stub(layout, block, die, round(args.plant_gap / dbu))
        lower = layout.create_cell(f"{block.name}_planted")
        lower.insert(db.CellInstArray(block.cell_index(), db.Trans()))
        lower.shapes(layout.layer(*M5)).insert(stub)
        notes.append(f"planted M5 {box_text(stub, dbu)} um in the lower instance, "
                     f"{args.plant_gap:.3f} um inside its north edge")

    step_y = round(args.pitch / dbu) - round(args.overlap / dbu)
    step_x = round(args.shift / dbu)
    if args.overlap:
        notes.append(f"upper instance {args.overlap:.3f} um low, so the outlines overlap")
    if args.shift:
        notes.append(f"upper instance shifted {args.shift:.3f} um east")
    upper_trans = db.Trans(db.Vector(step_x, step_y))

    pair = layout.create_cell(f"{block.name}_pair")
    pair.insert(db.CellInstArray(lower.cell_index(), db.Trans()))
    pair.insert(db.CellInstArray(block.cell_index(), upper_trans))
    alone_lower = layout.create_cell(f"{block.name}_lower")
    alone_lower.insert(db.CellInstArray(lower.cell_index(), db.Trans()))
    alone_upper = layout.create_cell(f"{block.name}_upper")
    alone_upper.insert(db.CellInstArray(block.cell_index(), upper_trans))

    os.makedirs(args.out, exist_ok=True)
    write_cell(layout, pair, os.path.join(args.out, "pair.gds"))

    # The same band, across the nominal seam, out of the pair and each instance alone
    half = round(args.band / dbu)
    band = db.Box(die.left, die.top - half, die.right, die.top + half)
    for name, cell in (("pair", pair), ("lower", alone_lower), ("upper", alone_upper)):
        clipped = layout.cell(layout.clip(cell.cell_index(), band))
        clipped.name = f"band_{name}"
        write_cell(layout, clipped, os.path.join(args.out, f"band_{name}.gds"))

    print(f"check-seam: pair of {block.name} written to {os.path.join(args.out, 'pair.gds')}, "
          f"upper origin at {microns(step_x, dbu)} {microns(step_y, dbu)} um")
    print(f"check-seam: band y {microns(band.bottom, dbu)} to {microns(band.top, dbu)} um "
          f"over x {microns(band.left, dbu)} to {microns(band.right, dbu)} um, cut from the pair and from each instance")
    for note in notes:
        print(f"check-seam: bad input, {note}")
    return 0


# ------------------------------------------------------------------------------
# Nets of the release DEF near the north and south edges
# ------------------------------------------------------------------------------

def read_def_edges(def_file, platform, die, window):
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = ([f"{platform}/lef/asap7_tech_1x_201209.lef"]
                        + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in THRESHOLDS]
                        + [f"{platform}/lef/{name}.lef" for name in BLACK_BOXES])
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # The DEF is read in its own database unit and scaled to that of the GDS
    # Wires that end just outside the window still give their vias a net
    scale = layout.dbu / window["dbu"]
    margin = round(1.0 / window["dbu"])
    shapes = defaultdict(list)
    for edge in ("north", "south"):
        low, high = window[edge]
        region = db.Box(die.left, int((low - margin) / scale), die.right, int((high + margin) / scale))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            iterator = top.begin_shapes_rec_touching(index, region)
            while not iterator.at_end():
                shape = iterator.shape()
                net = shape.property("net") if shape.prop_id else None
                if shape.is_text():
                    text = shape.text.transformed(iterator.trans())
                    point = db.Point(round(text.x * scale), round(text.y * scale))
                    shapes[key].append((db.Box(point, point), text.string, text.string))
                else:
                    box = shape.bbox().transformed(iterator.trans())
                    box = db.Box(round(box.left * scale), round(box.bottom * scale),
                                 round(box.right * scale), round(box.top * scale))
                    shapes[key].append((box, net, None))
                iterator.next()
    shapes["macros"] = read_macros(def_file, platform, window["dbu"])

    for key in shapes:
        if key == "macros":
            continue
        shapes[key] = sorted(set(shapes[key]), key=lambda entry: (entry[0].left, entry[0].bottom, entry[0].right,
                                                                  entry[0].top, str(entry[1]), str(entry[2])))
    return shapes


# Macros without layout, which the GDS holds as empty cells, from their DEF
# placement and LEF size
def read_macros(def_file, platform, dbu):
    sizes = {}
    for name in BLACK_BOXES:
        with open(f"{platform}/lef/{name}.lef") as handle:
            match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read(), re.M)
        if not match:
            raise ValueError(f"{name}.lef: no SIZE")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    units = None
    macros = []
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                macros.append((match.group(1), db.Box(round(x / dbu), round(y / dbu),
                                                      round((x + width) / dbu), round((y + height) / dbu))))
    return macros


def def_net(def_shapes, key, box, text):
    exact = [entry for entry in def_shapes.get(key, []) if entry[0] == box and entry[2] == text]
    if text is not None:
        return bool(exact), {text} if exact else set()
    if key[0] in CUT_METALS:
        sources = [(metal, 0) for metal in CUT_METALS[key[0]]]
    else:
        sources = [key, (key[0], 0), (key[0], PIN_DATATYPE)]
    nets = {net for source in sources for entry_box, net, _ in def_shapes.get(source, [])
            if net and entry_box.touches(box)}
    return bool(exact), nets


# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------

def partner_net(net, side):
    if net in ("VDD", "VSS"):
        return net
    if side == "lower" and net.startswith("n_"):
        return "s_" + net[2:]
    if side == "upper" and net.startswith("s_"):
        return "n_" + net[2:]
    return None


def read_markers(path, dbu):
    if not os.path.isfile(path):
        raise ValueError(f"{path} missing")
    database = rdb.ReportDatabase("")
    database.load(path)
    markers = Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            else:
                raise ValueError(f"{path}: marker of rule {rule} without geometry")
            key = (rule, round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))
            markers[key] += 1
    return markers


def by_rule(markers, rule):
    return sum(count for key, count in markers.items() if key[0] == rule)


def judge(args):
    faults = []
    report = []

    layout = db.Layout()
    layout.read(args.pair)
    dbu = layout.dbu
    top = layout.top_cell()
    instances = sorted(top.each_inst(), key=lambda instance: instance.trans.disp.y)
    if len(instances) != 2:
        raise ValueError(f"{args.pair}: {len(instances)} instances in {top.name}, not two")
    lower, upper = instances

    # Outlines and origins
    pitch = round(args.pitch / dbu)
    boxes = {}
    for side, instance in (("lower", lower), ("upper", upper)):
        if instance.is_complex() or instance.trans.rot != 0 or instance.trans.is_mirror():
            faults.append(f"{side} instance is not in orientation N ({instance.trans})")
        boxes[side] = die_box(layout, instance.cell).transformed(instance.trans)
    step = upper.trans.disp - lower.trans.disp
    overlap = boxes["lower"] & boxes["upper"]
    touching = min(boxes["lower"].right, boxes["upper"].right) - max(boxes["lower"].left, boxes["upper"].left)
    print(f"check-seam: lower origin {microns(lower.trans.disp.x, dbu)} {microns(lower.trans.disp.y, dbu)} um, "
          f"upper origin {microns(upper.trans.disp.x, dbu)} {microns(upper.trans.disp.y, dbu)} um, "
          f"step {microns(step.x, dbu)} {microns(step.y, dbu)} um")
    if step.y != pitch or step.x != 0:
        faults.append(f"origins {microns(step.x, dbu)} um apart in x and {microns(step.y, dbu)} um in y, "
                      f"not 0 and {args.pitch:.3f}")
    if not overlap.empty() and overlap.area() > 0:
        faults.append(f"die outlines overlap over {box_text(overlap, dbu)} um")
    elif boxes["lower"].top != boxes["upper"].bottom or touching <= 0:
        faults.append(f"die outlines do not touch (lower top {microns(boxes['lower'].top, dbu)}, "
                      f"upper bottom {microns(boxes['upper'].bottom, dbu)} um)")
    report.append(f"Lower die {box_text(boxes['lower'], dbu)} um, upper die {box_text(boxes['upper'], dbu)} um, "
                  f"overlap {'none' if overlap.empty() or overlap.area() == 0 else box_text(overlap, dbu)}.")

    # Chain ports and supplies of the abstract
    _, pins, _ = read_lef(args.lef)
    chain = {name for name, pin in pins.items() if name.startswith(("n_", "s_")) and pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Every shape near the seam, in the coordinates of its own instance
    seam = boxes["lower"].top
    reach = round(args.window / dbu)
    window = db.Box(min(boxes["lower"].left, boxes["upper"].left), seam - reach - 1,
                    max(boxes["lower"].right, boxes["upper"].right), seam + reach + 1)
    die = die_box(layout, upper.cell)
    edges = {"dbu": dbu, "north": (die.top - reach - 1, die.top + 1), "south": (die.bottom - 1, die.bottom + reach + 1)}
    def_shapes = read_def_edges(args.def_file, args.platform, die, edges)

    listed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        iterator = top.begin_shapes_rec_touching(index, window)
        while not iterator.at_end():
            shape = iterator.shape()
            path = iterator.path()
            owner = None
            if path:
                first = path[0].inst()
                owner = "lower" if first == lower else "upper" if first == upper else None
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                box = db.Box(text.x, text.y, text.x, text.y)
                string = text.string
            else:
                box = shape.bbox().transformed(iterator.trans())
                string = None
            iterator.next()

            if box.bottom > seam + reach or box.top < seam - reach:
                continue
            if owner is None:
                listed.append({"key": key, "box": box, "side": "top", "local": box, "net": None,
                               "text": string, "exact": False, "nets": set()})
                continue
            trans = (lower if owner == "lower" else upper).trans
            local = box.transformed(trans.inverted())
            exact, nets = def_net(def_shapes, key, local, string)
            listed.append({"key": key, "box": box, "side": owner, "local": local, "text": string,
                           "exact": exact, "nets": nets})

    # Classes and rules of each shape
    for entry in listed:
        key, box, side = entry["key"], entry["box"], entry["side"]
        entry["gap"] = seam - box.top if side in ("lower", "top") else box.bottom - seam
        entry["net"] = next(iter(entry["nets"])) if len(entry["nets"]) == 1 else None
        net = entry["net"]
        reaches = (side == "lower" and box.top >= seam) or (side == "upper" and box.bottom <= seam)
        entry["reaches"] = reaches and entry["text"] is None
        if key == OUTLINE:
            entry["class"] = "outline"
        elif entry["text"] is not None:
            entry["class"] = "label"
        elif key in (M5, M5_PIN) and net in chain and partner_net(net, side):
            entry["class"] = "chain"
        elif key in (M9, M9_PIN) and net in supplies:
            entry["class"] = "strap"
        else:
            entry["class"] = "wire"

        entry["faults"] = []
        where = f"{side} {layer_name(key)} {box_text(box, dbu)} um"
        if side == "top":
            entry["faults"].append(f"{where} lies in neither instance")
            continue
        if not entry["exact"]:
            entry["faults"].append(f"{where} {entry['gap'] * dbu:.3f} um from the seam is not in the release DEF"
                                   + (f" (touches {', '.join(sorted(entry['nets']))})" if entry["nets"] else ""))
        if key != OUTLINE and len(entry["nets"]) != 1:
            entry["faults"].append(f"{where} has {'no net' if not entry['nets'] else 'the nets ' + ', '.join(sorted(entry['nets']))}")
        if entry["reaches"] and entry["class"] not in ("chain", "strap", "outline"):
            entry["faults"].append(f"{where} of net {net} reaches the seam and is no chain pin or supply strap")
        if args.strict and entry["class"] == "wire":
            entry["faults"].append(f"{where} of net {net} lies {entry['gap'] * dbu:.3f} um from the seam "
                                   f"and is no chain pin or supply strap")

    # Partners across the seam, and shorts between nets of the two instances
    by_side = defaultdict(list)
    for entry in listed:
        if entry["text"] is None and entry["key"] != OUTLINE and entry["side"] in ("lower", "upper"):
            by_side[entry["side"]].append(entry)
    for entry in listed:
        if not entry["reaches"] or entry["class"] not in ("chain", "strap"):
            continue
        other = "upper" if entry["side"] == "lower" else "lower"
        wanted = partner_net(entry["net"], entry["side"])
        match = [candidate for candidate in by_side[other] if candidate["reaches"] and candidate["key"] == entry["key"]
                 and candidate["net"] == wanted and candidate["box"].left == entry["box"].left
                 and candidate["box"].right == entry["box"].right]
        entry["partner"] = wanted if match else None
        if not match:
            entry["faults"].append(f"{entry['side']} {layer_name(entry['key'])} {entry['net']} at x "
                                   f"{microns(entry['box'].left, dbu)}-{microns(entry['box'].right, dbu)} um "
                                   f"meets no {wanted} of the same x and width")
    uppers = defaultdict(list)
    for high in by_side["upper"]:
        uppers[high["key"][0]].append(high)
    for low in by_side["lower"]:
        for high in uppers[low["key"][0]]:
            if not low["box"].touches(high["box"]):
                continue
            if low["net"] is None or partner_net(low["net"], "lower") != high["net"]:
                low["faults"].append(f"lower {layer_name(low['key'])} {box_text(low['box'], dbu)} of net {low['net']} "
                                     f"touches upper {box_text(high['box'], dbu)} of net {high['net']}")

    for entry in listed:
        faults += entry["faults"]

    # Listing
    counts = Counter((entry["side"], entry["class"]) for entry in listed)
    layers = Counter((entry["side"], layer_name(entry["key"])) for entry in listed)
    closest = {}
    for entry in listed:
        if entry["class"] == "wire" and entry["side"] in ("lower", "upper"):
            if entry["side"] not in closest or entry["gap"] < closest[entry["side"]]["gap"]:
                closest[entry["side"]] = entry
    print(f"check-seam: {len(listed)} shapes within {args.window:.3f} um of the seam, "
          + ", ".join(f"{side} {kind} {count}" for (side, kind), count in sorted(counts.items())))
    for side in ("lower", "upper"):
        print(f"check-seam: {side} shapes by layer " +
              " ".join(f"{name} {count}" for (where, name), count in sorted(layers.items()) if where == side))
        if side in closest:
            entry = closest[side]
            print(f"check-seam: {side} wire nearest the seam {layer_name(entry['key'])} {box_text(entry['box'], dbu)} um "
                  f"of net {entry['net']}, {entry['gap'] * dbu:.3f} um away")
    pairs = sum(1 for entry in listed if entry.get("partner") and entry["side"] == "lower")
    print(f"check-seam: {pairs} lower shapes reach the seam and meet their partner "
          f"({sum(1 for e in listed if e.get('partner') and e['side'] == 'lower' and e['class'] == 'chain')} chain pin, "
          f"{sum(1 for e in listed if e.get('partner') and e['side'] == 'lower' and e['class'] == 'strap')} strap)")

    report.append("")
    report.append(f"Shapes within {args.window:.3f} um of the seam at y = {microns(seam, dbu)} um (pair coordinates)")
    report.append("")
    report.append(f"{'side':6} {'layer':10} {'box (um)':44} {'gap um':>7}  {'class':10} {'net':24} partner")
    for entry in sorted(listed, key=lambda e: (e["side"], e["key"], e["box"].left, e["box"].bottom)):
        partner = entry.get("partner") or ("-" if not entry["reaches"] else "none")
        name = entry["net"] or (",".join(sorted(entry["nets"])) if entry["nets"] else "?")
        report.append(f"{entry['side']:6} {layer_name(entry['key']):10} {box_text(entry['box'], dbu):44} "
                      f"{entry['gap'] * dbu:7.3f}  {entry['class']:10} {name:24} {partner}")

    # Kit's deck over the band, pair against each instance alone
    if args.markers:
        try:
            merged = read_markers(args.markers[0], dbu)
            lower_markers = read_markers(args.markers[1], dbu)
            upper_markers = read_markers(args.markers[2], dbu)
        except (OSError, ValueError, RuntimeError) as error:
            raise ValueError(f"band markers: {error}")
        alone = lower_markers + upper_markers
        seam_only = Counter({key: count - alone.get(key, 0) for key, count in merged.items() if count > alone.get(key, 0)})
        rules = sorted({key[0] for key in merged} | {key[0] for key in alone})
        print(f"check-seam: band markers, pair {sum(merged.values())}, lower alone {sum(lower_markers.values())}, "
              f"upper alone {sum(upper_markers.values())}, pair only {sum(seam_only.values())}")
        report.append("")
        report.append("Markers of the kit's deck in the band, by rule")
        report.append("")
        report.append(f"{'rule':28} {'pair':>8} {'lower':>8} {'upper':>8} {'pair only':>10}")
        for rule in rules:
            line = (f"{rule:28} {by_rule(merged, rule):8} {by_rule(lower_markers, rule):8} "
                    f"{by_rule(upper_markers, rule):8} {by_rule(seam_only, rule):10}")
            report.append(line)
            print(f"check-seam:   {line}")
        for (rule, x0, y0, x1, y1), count in sorted(seam_only.items()):
            box = db.Box(x0, y0, x1, y1)
            faults.append(f"deck marker {rule} at {box_text(box, dbu)} um only in the pair" + (f" ({count}x)" if count > 1 else ""))
    else:
        faults.append("no band markers given")

    macros = def_shapes["macros"]
    if macros:
        nearest = min(min(die.top - box.top, box.bottom - die.bottom) for _, box in macros)
        print(f"check-seam: {len(macros)} macros without layout, the nearest {nearest * dbu:.3f} um from the north "
              f"or south edge")
        report.append("")
        report.append(f"The {len(macros)} macros without layout ({', '.join(sorted({name for name, _ in macros}))}) "
                      f"are empty cells in the GDS. The nearest lies {nearest * dbu:.3f} um from the north or south "
                      f"edge, outside the band only if that exceeds the band half height.")
    report += ["", *BLIND_SPOTS]

    report.append("")
    report.append("Faults")
    report.append("")
    report += [f"  {fault}" for fault in faults] or ["  none"]
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/check_seam.py from {args.pair}\n\n")
        handle.write("\n".join(report) + "\n")

    # Faults on the terminal by kind, with the first of each
    kinds = {}
    for fault in faults:
        kind = re.sub(r"\([^)]*\)|\[[0-9]+\]|-?[0-9]+\.[0-9]+|_[0-9]+_|net[0-9]+", "#", fault)
        kinds.setdefault(kind, []).append(fault)
    for kind, members in list(kinds.items())[:args.show]:
        print(f"  {members[0]}" + (f" (and {len(members) - 1} more of this kind)" if len(members) > 1 else ""))
    if len(kinds) > args.show:
        print(f"  and {len(kinds) - args.show} more kinds of fault in {args.out}")
    print(f"check-seam: report in {args.out}")
    print("check-seam: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pair = commands.add_parser("pair", help="merge two instances and cut the bands")
    pair.add_argument("gds")
    pair.add_argument("--out", required=True, help="folder of the pair and band GDS files")
    pair.add_argument("--pitch", type=float, default=159.84)
    pair.add_argument("--band", type=float, required=True, help="half height of the band in um")
    pair.add_argument("--overlap", type=float, default=0.0, help="bad input: upper instance lower by this, um")
    pair.add_argument("--shift", type=float, default=0.0, help="bad input: upper instance east by this, um")
    pair.add_argument("--plant-gap", type=float, help="bad input: M5 stub this far inside the lower north edge, um")

    check = commands.add_parser("judge", help="check the pair and compare the band markers")
    check.add_argument("pair")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", required=True, help="abstract of the block")
    check.add_argument("--platform", required=True)
    check.add_argument("--pitch", type=float, default=159.84)
    check.add_argument("--window", type=float, default=1.0, help="listing distance from the seam in um")
    check.add_argument("--strict", action="store_true", help="only chain pins and straps within the window")
    check.add_argument("--markers", nargs=3, metavar=("PAIR", "LOWER", "UPPER"), help="band reports of the deck")
    check.add_argument("--out", required=True)
    check.add_argument("--show", type=int, default=20)
    args = parser.parse_args()

    try:
        return build_pair(args) if args.command == "pair" else judge(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"check-seam: {error}")
        print("check-seam: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
