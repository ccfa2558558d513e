# ------------------------------------------------------------------------------
# drc_latchup.py    Tap distance of every device, a stricter form of the
#                   kit's latch-up rule ACTIVE.LUP.1
# ------------------------------------------------------------------------------
#
# The kit's deck grows the devices of each type by 30 um, merges them, and
# marks every merged group that holds no well tap, shrunk back by 30 um:
#
#   n devices: active interacting gate, and nselect; taps: active and pselect,
#              outside nwell
#   p devices: active interacting gate, and pselect; taps: active and
#              nselect, inside nwell
#
# Here each merged device is tested alone: it passes when it meets a tap
# grown by a regular 32-gon whose corners lie within 30 um of its centre.
# The kit's sizing by 30 um (mode 2) covers every point within 30 um of the
# device, and the 32-gon lies inside that circle and is symmetric about its
# centre, so a device that meets such a grown tap has a grown shape that
# meets the tap. A group that the deck marks holds only devices whose grown
# shapes meet no tap, so no mark here means no mark of the deck's rule. A
# mark here is a device whose tap, if any, the deck can reach only through
# its neighbours or its square corners; the check cannot tell the deck's
# outcome for it and fails. The layer numbers are read from the deck's own
# input lines.

import argparse
import math
import re
import sys
import time

import klayout.db as db

LAYERS = ("nwell", "gate", "active", "nselect", "pselect")
REACH_UM = 30.0


def deck_layers(path):
    numbers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
            if match and match.group(1) in LAYERS:
                numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in LAYERS if name not in numbers]
    if missing:
        raise ValueError(f"{path}: no input line for {', '.join(missing)}")
    if "ACTIVE.LUP.1" not in open(path).read():
        raise ValueError(f"{path}: no rule ACTIVE.LUP.1")
    return numbers


def flat_region(layout, cell, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# Devices that meet no tap grown by the 32-gon of radius reach (dbu)
def untapped(devices, taps, reach):
    corners = []
    for index in range(32):
        angle = 2 * math.pi * (index + 0.5) / 32
        corners.append(db.Point(int(reach * math.cos(angle)), int(reach * math.sin(angle))))
    grown = taps.minkowski_sum(db.Polygon(corners))
    merged = devices.merged()
    return merged.count(), merged.not_interacting(grown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        numbers = deck_layers(args.deck)
        layout = db.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{args.gds}: {len(tops)} top cells")
        top = tops[0]
        region = {name: flat_region(layout, top, number) for name, number in numbers.items()}
        for name in ("gate", "active", "nselect", "pselect", "nwell"):
            if region[name].is_empty():
                raise ValueError(f"{args.gds}: layer {name} {numbers[name]} is empty")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc-latchup: {error}")
        print("drc-latchup: FAIL")
        return 1

    reach = int(round(REACH_UM / layout.dbu))
    active_gate = region["active"].interacting(region["gate"])
    groups = {
        "n": (active_gate & region["nselect"], (region["active"] & region["pselect"]) - region["nwell"]),
        "p": (active_gate & region["pselect"], region["active"] & region["nselect"] & region["nwell"]),
    }
    lines = []
    marked = 0
    for kind, (devices, taps) in groups.items():
        count, misses = untapped(devices, taps, reach)
        marked += misses.count()
        lines.append(f"drc-latchup: {kind} devices {count}, taps {taps.count()}, "
                     f"without a tap within {REACH_UM:.0f} um: {misses.count()}")
        for polygon in list(misses.each())[:10]:
            box = polygon.bbox()
            lines.append(f"  {kind} device at ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                         f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}) um has no tap within 30 um")
        if count == 0 or taps.count() == 0:
            lines.append(f"drc-latchup: no {kind} devices or no {kind} taps found")
            marked += 1
    lines.append(f"drc-latchup: {time.monotonic() - start:.0f} s")
    lines.append("drc-latchup: " + ("FAIL" if marked else "PASS"))
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Generated by scripts/drc_latchup.py from {args.gds}\n\n")
            handle.write("\n".join(lines) + "\n")
    return 1 if marked else 0


if __name__ == "__main__":
    sys.exit(main())
