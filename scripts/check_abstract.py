#!/usr/bin/env python3
# Abstract LEF of oxt_ntt against the final DEF
import argparse
import os
import re
import sys

CHECK = "check_abstract"
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
ABOVE_TOP = {"V7", "M8", "V8", "M9", "V9", "Pad"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"


def fail(reason):
    print(f"FAIL {CHECK}: {reason}")
    sys.exit(1)


# die, database units, tracks and pins with their layers from the DEF, read up to END PINS
def read_def(path):
    dbu = die = None
    tracks = {}
    pins = {}
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                if not match:
                    fail(f"unparsed UNITS line in {path}: {line.strip()}")
                dbu = int(match.group(1))
            elif words[0] == "DIEAREA":
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not match:
                    fail(f"unparsed or non-rectangular DIEAREA in {path}: {line.strip()}")
                die = tuple(int(value) for value in match.groups())
            elif words[0] == "TRACKS":
                match = re.fullmatch(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line.strip())
                if not match:
                    fail(f"unparsed TRACKS line in {path}: {line.strip()}")
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = words[1]
                pins[pin] = set()
            elif in_pins and pin and words[:2] == ["+", "LAYER"] and len(words) > 2:
                pins[pin].add(words[2])
    if dbu is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not tracks:
        fail(f"no TRACKS in {path}")
    if not pins:
        fail(f"no PINS section in {path}")
    return dbu, die, tracks, pins


# pins with their shapes, OBS shapes and SIZE from the abstract, every line accounted for
def read_lef(path, dbu):
    def to_dbu(text, line):
        value = float(text) * dbu
        if abs(value - round(value)) > 1e-6:
            fail(f"coordinate {text} is off the {dbu} units grid: {line}")
        return round(value)

    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        where = f"{path}:{number}: {raw.strip()}"
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE"):
                if keyword == "DATABASE" and int(float(words[2])) != dbu:
                    fail(f"the abstract has {words[2]} units a micron and the DEF {dbu}")
            elif line in ("END UNITS", "END LIBRARY"):
                pass
            else:
                fail(f"unparsed line {where}")
            continue
        if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        if keyword == "ORIGIN":
            if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                fail(f"origin is not 0 0: {where}")
        elif keyword == "SIZE":
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if not match:
                fail(f"unparsed line {where}")
            size = (to_dbu(match.group(1), where), to_dbu(match.group(2), where))
        elif keyword == "PIN" and pin is None and section is None:
            pin = words[1]
            pins[pin] = {"use": None, "shapes": []}
        elif keyword in ("DIRECTION", "SHAPE") and pin:
            pass
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1].rstrip(";")
        elif keyword == "PORT" and pin:
            section = "port"
            layer = None
        elif keyword == "OBS" and pin is None:
            section = "obs"
            layer = None
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section and layer:
            match = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if not match:
                fail(f"unparsed line {where}")
            values = [to_dbu(value, where) for value in match.groups()]
            rect = (min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            if section == "port":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.append((layer, rect))
        elif keyword == "END" and len(words) == 1 and section:
            section = None
            layer = None
        elif keyword == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif keyword == "END" and words[1:2] == [macro]:
            macro = "done"
        elif macro == "done" and line == "END LIBRARY":
            pass
        else:
            fail(f"unparsed or unsupported line {where}")
    if macro is None:
        fail(f"no MACRO in {path}")
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins, obstructions


def on_track(position, tracks):
    return any(position >= start and (position - start) % step == 0 and (position - start) // step < count
               for start, count, step in tracks)


def covered_area(rects, die):
    x0, y0, x1, y1 = die
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        length, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += (right - left) * length
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="?", default="build/oxt_ntt/views/oxt_ntt.lef")
    parser.add_argument("def_file", nargs="?", default="build/oxt_ntt/6_final.def")
    args = parser.parse_args()
    for path in (args.lef, args.def_file):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    dbu, die, tracks, def_pins = read_def(args.def_file)
    size, pins, obstructions = read_lef(args.lef, dbu)
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    print(f"die {width / dbu:g} x {height / dbu:g} um from {args.def_file}, abstract SIZE "
          f"{size[0] / dbu:g} x {size[1] / dbu:g} um from {args.lef}")
    faults = []
    if (x0, y0) != (0, 0):
        faults.append(f"die origin is ({x0}, {y0}), not (0, 0)")
    if size != (width, height):
        faults.append(f"SIZE {size[0] / dbu:g} x {size[1] / dbu:g} um is not the die {width / dbu:g} x {height / dbu:g} um")

    # pins: the same set as the DEF's
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    if missing:
        faults.append(f"{len(missing)} DEF pins have no abstract pin ({', '.join(missing[:5])})")
    if extra:
        faults.append(f"{len(extra)} abstract pins are not in the DEF ({', '.join(extra[:5])})")

    # signal pins: south or west edge, on their layer's track
    edges = {"south": 0, "west": 0}
    off_edge, off_track = [], []
    for name, pin in sorted(pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        for layer, (a, b, c, d) in pin["shapes"]:
            if layer in ABOVE_TOP:
                faults.append(f"pin {name} has a shape on {layer}")
            if a < 0 or b < 0 or c > width or d > height:
                faults.append(f"pin {name} on {layer} lies outside the die")
            if name in def_pins and layer not in def_pins[name]:
                faults.append(f"pin {name} has a shape on {layer}, and the DEF has it on {', '.join(sorted(def_pins[name]))}")
            if name in SUPPLIES:
                continue
            if d >= height or c >= width or (b > 0 and a > 0):
                off_edge.append(f"{name} ({layer} {a / dbu:g},{b / dbu:g} {c / dbu:g},{d / dbu:g})")
                continue
            if b == 0:
                edge, axis, position = "south", "X", (a + c) // 2
            else:
                edge, axis, position = "west", "Y", (b + d) // 2
            edges[edge] += 1
            if (layer, axis) not in tracks:
                off_track.append(f"{name} ({layer} has no {axis} tracks in the DEF)")
            elif (a + c) % 2 if axis == "X" else (b + d) % 2:
                off_track.append(f"{name} ({layer} centre off the grid)")
            elif not on_track(position, tracks[(layer, axis)]):
                off_track.append(f"{name} ({layer} {axis}={position / dbu:g})")
    if off_edge:
        faults.append(f"{len(off_edge)} signal pin shapes are not on the south or west edge, or touch the north "
                      f"or east edge: {', '.join(off_edge[:4])}")
    if off_track:
        faults.append(f"{len(off_track)} signal pins are off their layer's tracks: {', '.join(off_track[:4])}")
    print(f"signal pin shapes: {edges['south']} on the south edge, {edges['west']} on the west edge, "
          f"{len(off_edge)} elsewhere, {len(off_track)} off track")

    # supply pins on M7
    for name, use in SUPPLIES.items():
        if name not in pins:
            faults.append(f"no supply pin {name}")
            continue
        layers = sorted({layer for layer, _ in pins[name]["shapes"]})
        print(f"{name}: USE {pins[name]['use']}, {len(pins[name]['shapes'])} shapes on {', '.join(layers) or 'no layer'}")
        if pins[name]["use"] != use:
            faults.append(f"{name} has USE {pins[name]['use']}, not {use}")
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name} has shapes on {', '.join(layers)}, not only {SUPPLY_LAYER}")

    # obstructions: every layer M1 to M7 covers the die, nothing above M7
    for layer in sorted({layer for layer, _ in obstructions} & ABOVE_TOP):
        faults.append(f"OBS on {layer}, above M7")
    for layer in OBSTRUCTED:
        rects = [rect for name, rect in obstructions if name == layer]
        share = 100.0 * covered_area(rects, die) / (width * height)
        print(f"OBS {layer}: {len(rects)} rectangles, {share:.2f}% of the die")
        if share < 100.0:
            faults.append(f"OBS on {layer} covers {share:.2f}% of the die")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"{faults[0]} ({len(faults)} faults)")
    print(f"PASS {CHECK}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
