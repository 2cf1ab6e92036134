#!/usr/bin/env python3
"""The frame of a routed layout: outline, macro placements, signal pins and power grid.

  release_frame.py write DEF FRAME     writes the frame of DEF for the flow
  release_frame.py compare REF DEF     fails where DEF's frame differs from REF's,
                                       REF being a DEF or a frame file

The speed grade and the low-power build keep release 1.1's frame, so that the
chip swaps the views without touching its floorplan. 'write' makes the frame
file that their floorplan and pin scripts read; 'compare' is the check on
their layouts. Positions are in database units, as the DEF gives them, and
written in um.

Against a DEF, 'compare' also checks the power grid: the straps of the supply
nets (SPECIALNETS wires of shape STRIPE or RING, on any layer) and the supply
pins (USE POWER or GROUND), shape by shape. Rails (FOLLOWPIN), the DRC fill
patches at the via stacks and the vias themselves are left out. The grid is
made at the floorplan, so a placed DEF holds the same straps as a routed one.
A frame file has no grid, and the summary line then says so.
"""

import argparse
import re
import sys
from collections import Counter

STRAP_SHAPES = {"STRIPE", "RING"}
NAMED = 4  # differences named per net or pin and direction before a count
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_frame(path):
    """Outline, macros and signal pins of a DEF, in database units."""
    text = open(path).read()
    scale_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not scale_match or not die_match:
        raise SystemExit(f"{path}: no UNITS or DIEAREA line")
    outline = tuple(int(value) for value in re.findall(r"-?\d+", die_match.group(1)))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not components or not pins:
        raise SystemExit(f"{path}: no COMPONENTS or PINS section")

    macros = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            name, master, x, y, orient = match.groups()
            macros[name.replace("\\", "")] = (master, int(x), int(y), orient)

    signals = {}
    for statement in pins.group(1).split(";"):
        if not statement.strip().startswith("-"):
            continue
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if len(layers) != 1 or not place or place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is not one shape placed north: {statement.strip()[:120]}")
        layer, x0, y0, x1, y1 = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        signals[name] = (layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
    if not macros or not signals:
        raise SystemExit(f"{path}: no macros or no signal pins found")
    return int(scale_match.group(1)), outline, macros, signals


def read_frame_file(path):
    """The frame that 'write' wrote, in database units of 1 nm."""
    scale, outline, macros, signals = 1000, None, {}, {}
    nm = lambda value: round(float(value) * scale)
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "outline":
            outline = tuple(nm(value) for value in fields[1:])
        elif fields[0] == "macro" and len(fields) == 5:
            macros[fields[1]] = (None, nm(fields[2]), nm(fields[3]), fields[4])
        elif fields[0] == "pin" and len(fields) == 7:
            signals[fields[1]] = (fields[2], *(nm(value) for value in fields[3:]))
        else:
            raise SystemExit(f"{path}: line not understood: {line.strip()}")
    if outline is None or not macros or not signals:
        raise SystemExit(f"{path}: no outline, macros or pins")
    return scale, outline, macros, signals


def read_wire(chunk, net, path):
    """Layer, width, shape and points of one wiring element; no points for a via."""
    tokens = re.findall(r"[()]|[^\s()]+", chunk)
    layer, width, shape = tokens[0], int(tokens[1]), None
    index = 2
    while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3

    points, vias = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            last = points[-1] if points else None
            if "*" in (x, y) and last is None:
                raise SystemExit(f"{path}: net {net} starts a wire with '*': {chunk.strip()[:120]}")
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index = end + 1
        elif token == "MASK":
            index += 2
        elif token == "+":
            break
        else:
            vias += 1
            index += 1

    # A via inside a path would change its layer part way.
    if len(points) > 1 and vias:
        raise SystemExit(f"{path}: net {net} has a via inside a wire: {chunk.strip()[:120]}")
    return layer, width, shape, points if len(points) > 1 else []


def read_supply(path):
    """Supply straps by net and supply pins by name, in database units."""
    text = open(path).read()
    straps = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in special.group(1).split(";") if special else ():
        name = re.match(r"\s*-\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        if not name or not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        net = name.group(1)
        if re.search(r"\+\s*(?:RECT|POLYGON)\s", statement):
            raise SystemExit(f"{path}: net {net} has RECT or POLYGON shapes, which are not compared")
        wires = straps.setdefault(net, Counter())
        for chunk in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s", statement)[1:]:
            layer, width, shape, points = read_wire(chunk, net, path)
            if shape not in STRAP_SHAPES:
                continue
            for start, end in zip(points, points[1:]):
                wires[(layer, width, *min(start, end), *max(start, end))] += 1

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";") if section else ():
        use = re.search(r"\+ USE (POWER|GROUND)\b", statement)
        if not statement.strip().startswith("-") or not use:
            continue
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        if re.search(r"\+ (?:POLYGON|VIA)\b", statement):
            raise SystemExit(f"{path}: supply pin {name} has a polygon or via, which is not compared")
        shapes = Counter()
        ports = statement.split("+ PORT")
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or place.group(3) not in ORIENTATIONS:
                raise SystemExit(f"{path}: supply pin {name} has a port that is not placed: {port.strip()[:120]}")
            x, y = int(place.group(1)), int(place.group(2))
            a, b, c, d = ORIENTATIONS[place.group(3)]
            for layer, *box in layers:
                x0, y0, x1, y1 = map(int, box)
                corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                xs, ys = sorted(corner[0] for corner in corners), sorted(corner[1] for corner in corners)
                shapes[(layer, xs[0], ys[0], xs[1], ys[1])] += 1
        pins[name] = (use.group(1), shapes)
    return straps, pins


def shape_faults(label, ours, theirs, describe):
    """Named differences of two multisets of shapes, then a count of the rest."""
    missing = sorted((theirs - ours).elements())
    extra = sorted((ours - theirs).elements())
    faults = [f"{label} {describe(item)} missing" for item in missing[:NAMED]]
    faults += [f"{label} {describe(item)} not in the release" for item in extra[:NAMED]]
    if len(missing) > NAMED or len(extra) > NAMED:
        faults.append(f"{label}: {len(missing)} missing and {len(extra)} not in the release in all")
    return faults


def supply_faults(design, reference):
    straps, pins = design
    release_straps, release_pins = reference
    wire = lambda item: f"{item[0]} {item[1]} ( {item[2]} {item[3]} ) ( {item[4]} {item[5]} )"
    box = lambda item: f"{item[0]} ( {item[1]} {item[2]} ) ( {item[3]} {item[4]} )"
    faults = []
    for net in sorted(set(straps) | set(release_straps)):
        faults += shape_faults(f"strap {net}", straps.get(net, Counter()), release_straps.get(net, Counter()), wire)
    for name in sorted(set(pins) | set(release_pins)):
        if name not in pins:
            faults.append(f"supply pin {name} missing")
        elif name not in release_pins:
            faults.append(f"supply pin {name} not in the release")
        else:
            if pins[name][0] != release_pins[name][0]:
                faults.append(f"supply pin {name} USE {pins[name][0]}, release {release_pins[name][0]}")
            faults += shape_faults(f"supply pin {name}", pins[name][1], release_pins[name][1], box)
    return faults


def write(arguments):
    scale, outline, macros, signals = read_frame(arguments.def_file)
    um = lambda value: f"{value / scale:.3f}"
    with open(arguments.frame, "w") as out:
        out.write("# Generated by scripts/release_frame.py from release 1.1's routed DEF\n")
        out.write(f"# ({arguments.made_by}); do not edit. Lengths in um.\n")
        out.write("# outline X0 Y0 X1 Y1 ...\n# macro NAME X Y ORIENTATION (DEF orientation of its lower left corner)\n")
        out.write("# pin NAME LAYER X0 Y0 X1 Y1\n")
        out.write("outline " + " ".join(um(value) for value in outline) + "\n")
        for name in sorted(macros):
            master, x, y, orient = macros[name]
            out.write(f"macro {name} {um(x)} {um(y)} {orient}\n")
        for name in sorted(signals):
            layer, *box = signals[name]
            out.write(f"pin {name} {layer} " + " ".join(um(value) for value in box) + "\n")
    print(f"Frame: {len(macros)} macros and {len(signals)} signal pins written to {arguments.frame}")


def compare(arguments):
    design = read_frame(arguments.def_file)
    if arguments.reference.endswith(".def"):
        reference = read_frame(arguments.reference)
    else:
        reference = read_frame_file(arguments.reference)
        if design[0] != reference[0]:
            raise SystemExit(f"{arguments.def_file}: database units {design[0]}, the frame file needs 1000")
        # The frame file does not name the macros' masters.
        design = (design[0], design[1], {name: (None, *place[1:]) for name, place in design[2].items()}, design[3])
    faults = []
    if reference[0] != design[0]:
        faults.append(f"database units {design[0]}, release {reference[0]}")
    if reference[1] != design[1]:
        faults.append(f"outline {design[1]}, release {reference[1]}")
    for kind, index in (("macro", 2), ("pin", 3)):
        ours, theirs = design[index], reference[index]
        for name in sorted(set(ours) | set(theirs)):
            if name not in ours:
                faults.append(f"{kind} {name} missing")
            elif name not in theirs:
                faults.append(f"{kind} {name} not in the release")
            elif ours[name] != theirs[name]:
                faults.append(f"{kind} {name} at {ours[name]}, release {theirs[name]}")

    # POWER GRID
    if arguments.reference.endswith(".def"):
        straps, pins = read_supply(arguments.def_file)
        faults += supply_faults((straps, pins), read_supply(arguments.reference))
        nets = ", ".join(sorted(straps)) or "no supply net"
        grid = f", {sum(sum(wires.values()) for wires in straps.values())} straps ({nets}), {len(pins)} supply pins"
    else:
        grid = "; straps and supply pins not compared, as the frame file has none"

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"Frame of {arguments.def_file} against {arguments.reference}: outline, "
          f"{len(design[2])} macros, {len(design[3])} signal pins{grid}")
    print("FRAME FAIL" if faults else "FRAME PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("def_file")
    writer.add_argument("frame")
    writer.add_argument("--made-by", default="make grade-frame", help="the make target named in the file's header")
    comparer = commands.add_parser("compare")
    comparer.add_argument("reference")
    comparer.add_argument("def_file")
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
