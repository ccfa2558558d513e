#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_pins.py    Chain pin pairs and pin edges of the abstract
# ------------------------------------------------------------------------------

import argparse
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "rects": []}
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise ValueError(f"{path}:{number}: unreadable pin shape")
            pins[pin]["rects"].append((layer, *map(float, words[1:5])))
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
            layer = None
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return size, pins


def edge(rect, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    sides = []
    if abs(y1 - height) < 1e-6:
        sides.append("north")
    if abs(y0) < 1e-6:
        sides.append("south")
    if abs(x0) < 1e-6:
        sides.append("west")
    if abs(x1 - width) < 1e-6:
        sides.append("east")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--chain-layer", default="M5")
    parser.add_argument("--west-layer", default="M4")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"check-pins: {error}")
        print("check-pins: FAIL")
        return 1

    faults = []
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            faults.append(f"{name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if {rect[0] for rect in pin["rects"]} != {args.supply_layer}:
                faults.append(f"{name} has shapes off {args.supply_layer}")
            continue
        if len(pin["rects"]) != 1:
            faults.append(f"{name} has {len(pin['rects'])} shapes, not one")
        rect = pin["rects"][0]
        if name.startswith("n_"):
            wanted, layer = "north", args.chain_layer
        elif name.startswith("s_"):
            wanted, layer = "south", args.chain_layer
        else:
            wanted, layer = "west", args.west_layer
        if edge(rect, size) != [wanted]:
            faults.append(f"{name} lies on {' and '.join(edge(rect, size)) or 'no edge'}, not {wanted}")
        if rect[0] != layer:
            faults.append(f"{name} is on {rect[0]}, not {layer}")

    # Every north pin has a south partner at the same x, width and layer
    north = {name[2:]: pins[name]["rects"][0] for name in pins if name.startswith("n_") and pins[name]["rects"]}
    south = {name[2:]: pins[name]["rects"][0] for name in pins if name.startswith("s_") and pins[name]["rects"]}
    if not north:
        faults.append("no north chain pin")
    for base in sorted(set(north) | set(south)):
        if base not in south:
            faults.append(f"n_{base} has no south partner")
            continue
        if base not in north:
            faults.append(f"s_{base} has no north partner")
            continue
        (north_layer, north_x0, _, north_x1, _), (south_layer, south_x0, _, south_x1, _) = north[base], south[base]
        if north_layer != south_layer or abs(north_x0 - south_x0) > 1e-6 or abs(north_x1 - south_x1) > 1e-6:
            faults.append(f"n_{base} at {north_layer} x {north_x0:.3f}-{north_x1:.3f}, "
                          f"s_{base} at {south_layer} x {south_x0:.3f}-{south_x1:.3f}")

    pairs = len(set(north) & set(south))
    print(f"check-pins: {len(pins)} pins, {pairs} north-south pairs, die {size[0]:.3f} x {size[1]:.3f} um")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print("check-pins: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
