#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

from check_floorplan import read_settings
from ir_sources import CHIP_FIRST, CHIP_PITCH

PROJECT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Edge of the L for each port group, first match first
SIDES = [("adc_*", {"west"}), ("m_axis_*", {"notch south", "notch west"}), ("s_axil_*", {"south"}),
         ("scan_*", {"south"}), ("clk", {"south"}), ("cfg_clk", {"south"}), ("rst_n", {"south"}),
         ("cfg_rst_n", {"south"})]
MIRRORED = {"west": "east", "east": "west", "notch west": "notch east"}

# The test top holds the two copies side by side with their notches facing,
# this many sites and rows apart and from the die's edges.
SPACING_SITES = 100
SPACING_ROWS = 10



def read_config(path):
    """A sign-off configuration with the lists of the files it includes added in."""
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        part = read_config(PROJECT / name)
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key, []), list):
                config[key] = config.get(key, []) + value
    return config

class ViewError(Exception):
    pass


# LEF
def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


class Abstract:
    def __init__(self, path, design):
        self.units = 1000
        self.pins, self.obstructions = {}, []
        self.size, self.symmetry, self.macro_class = None, set(), None
        tokens = lef_tokens(path)
        stack, macro, pin, layer = [], None, None, None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            context = stack[-1] if stack else None
            if word == "END":
                if context in ("PORT", "OBS"):
                    index += 1
                else:
                    index += 2
                if stack:
                    stack.pop()
                continue
            if word in ("MACRO", "PIN"):
                name = tokens[index + 1]
                stack.append(word)
                if word == "MACRO":
                    macro = name
                elif macro == design:
                    pin = self.pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
                index += 2
                continue
            if word in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS"):
                stack.append(word)
                layer = None
                index += 1
                continue
            end = tokens.index(";", index)
            words = tokens[index:end]
            index = end + 1
            if context == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(float(words[2]))
            if macro != design:
                continue
            if context == "MACRO":
                if words[0] == "SIZE":
                    self.size = (self.dbu(words[1]), self.dbu(words[3]))
                elif words[0] == "SYMMETRY":
                    self.symmetry = set(words[1:])
                elif words[0] == "CLASS":
                    self.macro_class = words[1]
                elif words[0] == "ORIGIN" and (self.dbu(words[1]), self.dbu(words[2])) != (0, 0):
                    raise ViewError("%s: ORIGIN is not 0 0" % path)
            elif context == "PIN" and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif context in ("PORT", "OBS"):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = [self.dbu(v) for v in words[1:] if v != "MASK"][-4:]
                    rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                            max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                    if context == "PORT":
                        pin["shapes"].append((layer, rect))
                    else:
                        self.obstructions.append((layer, rect))
                elif words[0] in ("POLYGON", "VIA", "PATH"):
                    raise ViewError("%s: %s shapes are not read by this check" % (path, words[0]))
        if self.size is None:
            raise ViewError("%s: no MACRO %s with a SIZE" % (path, design))

    def dbu(self, value):
        return round(float(value) * self.units)

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] in ("POWER", "GROUND")}


def read_technology(paths, tracks_tcl, units):
    """Routing grid of each layer, the manufacturing grid and the core site, in database units."""
    layers, grid, site = {}, None, None
    for path in paths:
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        found = re.search(r"^\s*MANUFACTURINGGRID\s+(\S+)\s*;", text, re.M)
        if found:
            grid = round(float(found.group(1)) * units)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", body).group(1)
            pitch = [float(v) for v in re.search(r"\bPITCH\s+([\d.\s]+);", body).group(1).split()]
            offset = re.search(r"\bOFFSET\s+([\d.\s]+);", body)
            offset = [float(v) for v in offset.group(1).split()] if offset else [0.0]
            layers[name] = {"direction": direction, "x": (offset[0], pitch[0]), "y": (offset[-1], pitch[-1])}
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"\bCLASS\s+CORE\b", body) and site is None:
                width, height = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
                site = (round(float(width) * units), round(float(height) * units))
    if grid is None or site is None or not layers:
        raise ViewError("the technology LEF gives no manufacturing grid, core site or routing layers")

    # The flow's own tracks take the place of the kit's.
    text = Path(tracks_tcl).read_text()
    option = r"-{0}_offset\s+(\S+)\s+-{0}_pitch\s+(\S+)"
    calls = [(name, options) for name, options in re.findall(r"make_tracks\s+(\w+)([^\n]*)", text)]
    for variable, names, body in re.findall(r"foreach\s+(\w+)\s+\{([^}]*)\}\s*\{(.*?)\}", text, re.S):
        for options in re.findall(r"make_tracks\s+\$%s([^\n]*)" % variable, body):
            calls += [(name, options) for name in names.split()]
    for name, options in calls:
        if name not in layers:
            raise ViewError("%s: no routing layer %s in the technology LEF" % (tracks_tcl, name))
        for axis in "xy":
            found = re.search(option.format(axis), options)
            if found:
                layers[name][axis] = (float(found.group(1)), float(found.group(2)))
    for layer in layers.values():
        for axis in "xy":
            offset, pitch = layer[axis]
            layer[axis] = (round(offset * units), round(pitch * units))
    return layers, grid, site


def on_track(layer, rect):
    """Whether a pin's centre line lies on a track of its layer's preferred direction."""
    axis = "x" if layer["direction"] == "VERTICAL" else "y"
    offset, pitch = layer[axis]
    low, high = (rect[0], rect[2]) if axis == "x" else (rect[1], rect[3])
    return (low + high - 2 * offset) % (2 * pitch) == 0


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "}":
                stack.pop()
                index += 1
            elif word == ";":
                index += 1
            elif tokens[index + 1] == ":":
                stack[-1].attrs[word] = tokens[index + 2].strip('"')
                index += 3
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
                if tokens[end + 1] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attrs[word] = args
                    index = end + 1
            else:
                raise ViewError("%s: cannot read the statement at '%s'" % (path, " ".join(tokens[index:index + 4])))
    except IndexError:
        raise ViewError("%s: ends inside a group" % path) from None
    if len(stack) != 1 or not root.groups:
        raise ViewError("%s: unbalanced groups" % path)
    return root.groups[0]


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    k = max(1, min(len(xs) - 1, bisect.bisect_right(xs, x)))
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


def lookup(table, templates, point):
    """A table's value at a point given by variable name, interpolated as a timer would."""
    rows = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    template = templates.get(table.args[0] if table.args else "scalar")
    variables = [template.attrs[key] for key in ("variable_1", "variable_2") if key in template.attrs] \
        if template else []
    if not variables:
        return rows[0][0]
    indexes = []
    for number, variable in enumerate(variables, 1):
        if variable not in point:
            raise ViewError("table variable %s is not read by this check" % variable)
        index = table.attrs.get("index_%d" % number) or template.attrs["index_%d" % number]
        indexes.append([float(v) for v in index[0].split(",")])
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[variables[0]])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, point[variables[0]])


class Library:
    def __init__(self, path, design):
        library = read_liberty(path)
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        types = {group.args[0]: group for group in library.find("type")}
        cells = [cell for cell in library.find("cell") if cell.args[0] == design]
        if not cells:
            raise ViewError("%s: no cell %s" % (path, design))
        cell = cells[0]
        self.supplies = {group.args[0] for group in cell.find("pg_pin")}
        self.pins, self.ports = {}, {}
        for group in cell.find("pin"):
            self.add_pin(group.args[0], group, [])
            self.ports[group.args[0]] = (group.attrs.get("direction"), None)
        for bus in cell.find("bus"):
            name = bus.args[0]
            kind = types.get(bus.attrs.get("bus_type"))
            if kind is None:
                raise ViewError("%s: bus %s has no type" % (path, name))
            self.ports[name] = (bus.attrs.get("direction"), (int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"])))
            for group in bus.find("pin"):
                bit = group.args[0] if "[" in group.args[0] else "%s[%s]" % (name, group.args[0])
                self.add_pin(bit, group, bus.find("timing"))

    def add_pin(self, name, group, shared):
        self.pins[name] = {"direction": group.attrs.get("direction"), "clock": group.attrs.get("clock") == "true",
                           "capacitance": float(group.attrs.get("capacitance", "nan")),
                           "timing": shared + group.find("timing")}


def driver_slew(library, cell_name, load):
    """Transition at the output of the budget's driving cell, from a zero input slew."""
    cells = [cell for cell in library.find("cell") if cell.args[0] == cell_name]
    if not cells:
        raise ViewError("no driving cell %s in the cell library" % cell_name)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    slews = []
    for pin in cells[0].find("pin"):
        if pin.attrs.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            for table in timing.find("rise_transition") + timing.find("fall_transition"):
                slews.append(lookup(table, templates, {"input_net_transition": 0.0,
                                                       "total_output_net_capacitance": load}))
    if not slews:
        raise ViewError("driving cell %s has no transition tables" % cell_name)
    return max(slews)


# NETLIST
def read_netlist_ports(path, design):
    text = Path(path).read_text()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(design), text, re.S)
    if not found:
        raise ViewError("%s: no module %s" % (path, design))
    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);"
    for direction, bits, names in re.findall(declaration, found.group(1), re.M):
        width = tuple(int(v) for v in re.findall(r"\d+", bits)) if bits else None
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ViewError("%s: module %s has no ports" % (path, design))
    return ports


def lef_ports(pins):
    directions, bits = {}, {}
    for name, pin in pins.items():
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base = found.group(1) if found else name
        directions.setdefault(base, set()).add((pin["direction"] or "none").lower())
        if found:
            bits.setdefault(base, set()).add(int(found.group(2)))
    ports = {}
    for base, seen in directions.items():
        span = None
        if base in bits:
            span = (max(bits[base]), min(bits[base]))
            if len(bits[base]) != span[0] - span[1] + 1:
                span = ("gaps",) + span
        ports[base] = (seen.pop() if len(seen) == 1 else "mixed", span)
    return ports


def describe(port):
    direction, span = port
    return direction + ("" if span is None else " [%s]" % ":".join(map(str, span)))


# GEOMETRY
def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))) > 0


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def distance(a, b):
    return math.hypot(max(0, b[0] - a[2], a[0] - b[2]), max(0, b[1] - a[3], a[1] - b[3]))


def l_edges(width, height, notch_x, notch_y):
    return {"south": (0, 0, width, 0), "west": (0, 0, 0, height), "north": (0, height, notch_x, height),
            "east": (width, 0, width, notch_y), "notch south": (notch_x, notch_y, width, notch_y),
            "notch west": (notch_x, notch_y, notch_x, height)}


def side_of(name):
    for pattern, sides in SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return sides
    return None


def transform(rect, origin, width, mirrored):
    if not mirrored:
        return (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
    return (origin[0] + width - rect[2], rect[1] + origin[1], origin[0] + width - rect[0], rect[3] + origin[1])


# CHECK
class Check:
    def __init__(self, args):
        self.failures = {}
        self.summary = {}
        self.margins = []
        views = Path(args.views)
        design = args.design
        self.abstract = Abstract(views / (design + ".lef"), design)
        units = self.abstract.units
        self.layers, self.manufacturing, self.site = read_technology(args.tech_lef, args.tracks, units)
        self.libraries = {corner: Library(views / ("%s_%s.lib" % (design, corner)), design) for corner in CORNERS}
        self.netlist = read_netlist_ports(views / (design + ".v"), design)
        self.limits = tomllib.loads(Path(args.limits).read_text())
        self.signoff = read_config(Path(args.signoff))
        held = re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", Path(args.sdc).read_text())
        self.constants = {name for names in held for name in names.split()}
        cell_libraries = dict(item.split("=", 1) for item in args.cell_lib)
        if set(cell_libraries) != set(CORNERS):
            raise ViewError("a cell library is needed for each of %s" % ", ".join(CORNERS))
        self.cell_libraries = {corner: read_liberty(path) for corner, path in cell_libraries.items()}

        # Outline in the specification, in the named section if one is given
        spec = Path(args.spec).read_text()
        if args.spec_section:
            start = spec.find("\n" + args.spec_section)
            if start < 0:
                raise ViewError("%s: no section %s" % (args.spec, args.spec_section))
            spec = spec[start:]
        box = re.search(r"Bounding box\s+([\d,.]+) x ([\d,.]+) um", spec)
        notch = re.search(r"Notch\s+([\d,.]+) x ([\d,.]+) um", spec)
        if not box or not notch:
            raise ViewError("%s: no bounding box or notch in the floorplan table" % args.spec)
        dbu = lambda text: round(float(text.replace(",", "")) * units)
        self.width, self.height = dbu(box.group(1)), dbu(box.group(2))
        self.notch_size = (dbu(notch.group(1)), dbu(notch.group(2)))
        settings = {}
        for path in args.config or [PROJECT / "flow" / "config.mk"]:
            settings.update(read_settings(path))
        self.box_height = dbu(settings["BOX_HEIGHT"])
        self.hold_floor = float(settings["VIEWS_HOLD_MARGIN"])
        self.notch = (self.width - self.notch_size[0], self.height - self.notch_size[1], self.width, self.height)
        self.edges = l_edges(self.width, self.height, *self.notch[:2])

    def fail(self, item, text):
        self.failures.setdefault(item, []).append(text)

    def um(self, value):
        return value / self.abstract.units

    # PINS
    def pins(self):
        sources = {"lef": lef_ports(self.abstract.signal_pins()), "netlist": self.netlist}
        sources.update({corner: library.ports for corner, library in self.libraries.items()})
        names = sorted(set().union(*sources.values()))
        for name in names:
            seen = {source: describe(ports[name]) if name in ports else "missing" for source, ports in sources.items()}
            if len(set(seen.values())) != 1:
                self.fail("pins", "%s differs: %s" % (name, ", ".join("%s %s" % item for item in seen.items())))
        supplies = set(self.abstract.supply_pins())
        for corner, library in self.libraries.items():
            if library.supplies != supplies:
                self.fail("pins", "supply pins %s in the LEF, %s in the %s Liberty"
                          % (sorted(supplies), sorted(library.supplies), corner))
        self.summary["pins"] = "%d ports, %d signal pins, in the LEF, both Liberty files and the netlist" \
            % (len(names), len(self.abstract.signal_pins()))

    # GRID AND SIDES
    def pin_places(self, pins, edges, notch, corner, mirrored, item, label=""):
        """Track, edge and notch of each signal pin, with the edges, notch and inner corner in place."""
        for name, pin in sorted(pins.items()):
            sides = side_of(name)
            if sides is None:
                self.fail(item, "%s%s has no edge in the specification" % (label, name))
                continue
            sides = {MIRRORED.get(side, side) if mirrored else side for side in sides}
            if not pin["shapes"]:
                self.fail(item, "%s%s has no shape" % (label, name))
            for layer_name, rect in pin["shapes"]:
                layer = self.layers.get(layer_name)
                if layer is None or layer_name in (SUPPLY_LAYER, CHIP_LAYER):
                    self.fail(item, "%s%s is on %s, which is no signal layer" % (label, name, layer_name))
                    continue
                if not on_track(layer, rect):
                    axis = "x" if layer["direction"] == "VERTICAL" else "y"
                    centre = (rect[0] + rect[2]) / 2 if axis == "x" else (rect[1] + rect[3]) / 2
                    self.fail(item, "%s%s is off the %s track grid at %s = %.3f um (pitch %.2f, offset %.2f)"
                              % (label, name, layer_name, axis, self.um(centre), self.um(layer[axis][1]),
                                 self.um(layer[axis][0])))
                if overlap(rect, notch):
                    self.fail(item, "%s%s lies in the notch" % (label, name))
                    continue
                reach = max(layer["x"][1], layer["y"][1])
                nearest = min((distance(rect, edge), side) for side, edge in edges.items())
                if nearest[0] > reach or nearest[1] not in sides:
                    self.fail(item, "%s%s is not on the %s edge" % (label, name, " or ".join(sorted(sides))))
                elif nearest[1].startswith("notch"):
                    edge = edges[nearest[1]]
                    along = 0 if edge[1] == edge[3] else 1
                    middle = (edge[along] + edge[along + 2]) / 2
                    if abs((rect[along] + rect[along + 2]) / 2 - corner[along]) > abs(middle - corner[along]):
                        self.fail(item, "%s%s is not in the half of the notch's edge next to the inner corner"
                                  % (label, name))

    def grid(self):
        pins = self.abstract.signal_pins()
        self.pin_places(pins, self.edges, self.notch, self.notch[:2], False, "grid")
        for name, pin in self.abstract.supply_pins().items():
            for layer, rect in pin["shapes"]:
                if overlap(rect, self.notch):
                    self.fail("grid", "%s has a shape in the notch on %s" % (name, layer))
        self.summary["grid"] = "%d signal pins against their tracks, their edges and the notch" % len(pins)

    # OUTLINE
    def outline(self):
        width, height = self.abstract.size
        if (width, height) != (self.width, self.height):
            self.fail("outline", "SIZE %.2f x %.2f um, the specification's box is %.2f x %.2f um"
                      % tuple(map(self.um, (width, height, self.width, self.height))))
        if self.box_height != self.height:
            self.fail("outline", "the box height of the settings, %.2f um, is not the specification's %.2f um"
                      % (self.um(self.box_height), self.um(self.height)))
        if self.notch_size != (self.width // 2, self.height // 2):
            self.fail("outline", "the specification's notch is not the box's northeast quarter")
        if self.abstract.macro_class != "BLOCK":
            self.fail("outline", "CLASS is %s, not BLOCK" % self.abstract.macro_class)
        shapes = [rect for layer, rect in self.abstract.obstructions if layer == "OVERLAP"]
        l_area = self.width * self.height - area(self.notch)
        covered = union_area(shapes)
        inside = all(rect[0] >= 0 and rect[1] >= 0 and rect[2] <= self.width and rect[3] <= self.height
                     for rect in shapes)
        if not shapes:
            self.fail("outline", "no OVERLAP shapes")
        elif not inside or any(overlap(rect, self.notch) for rect in shapes) or covered != l_area:
            self.fail("outline", "the OVERLAP shapes cover %.0f um2 and do not give the L of %.0f um2"
                      % (covered / self.abstract.units ** 2, l_area / self.abstract.units ** 2))
        for layer, rect in self.abstract.obstructions:
            if layer != "OVERLAP" and overlap(rect, self.notch):
                self.fail("outline", "an obstruction on %s reaches into the notch" % layer)
        self.summary["outline"] = "box %.2f x %.2f um, L of %.0f um2, %d OVERLAP shapes" \
            % (self.um(width), self.um(height), l_area / self.abstract.units ** 2, len(shapes))

    # TIMING
    def budget(self, name, key):
        for port in self.limits["timing"]["port"]:
            if "func" in port["modes"] and fnmatch.fnmatchcase(name, port["name"]) and key in port:
                return port
        raise ViewError("no functional %s budget in the limits for %s" % (key, name))

    def clock(self, name):
        for clock in self.limits["timing"]["clock"]:
            if "func" in clock["modes"] and clock["name"] == name:
                return clock
        raise ViewError("no functional clock %s in the limits" % name)

    def exempt(self):
        names = set(self.constants)
        for allow in self.signoff.get("allow", []):
            if allow["what"] in ("unread_input", "constant_output"):
                names.update(allow["names"])
        return names

    def timing(self):
        exempt = self.exempt()
        worst = {}
        for corner, library in self.libraries.items():
            cells = self.cell_libraries[corner]
            slews = {}
            for name, pin in library.pins.items():
                if pin["direction"] == "input":
                    if math.isnan(pin["capacitance"]):
                        raise ViewError("%s: %s has no capacitance" % (corner, name))
                    slews[name] = driver_slew(cells, self.budget(name, "input_ns")["driver"], pin["capacitance"])
            # The port budgets count from the mean clock arrival at the
            # registers, which the chip's tree balances, while the arcs count
            # from the clock port. The clock pin's tree path, midway between
            # its least and greatest delay, links the two.
            insertion = {}
            for name, pin in library.pins.items():
                if not pin["clock"]:
                    continue
                delays = {}
                for arc in pin["timing"]:
                    kind = arc.attrs.get("timing_type")
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        tables = [group for group in arc.groups if group.kind == "cell_rise"]
                        if not tables:
                            raise ViewError("%s: the %s arc of %s has no rising table" % (corner, kind, name))
                        point = {"input_net_transition": slews[name], "related_pin_transition": slews[name]}
                        delays[kind] = lookup(tables[0], library.templates, point)
                if len(delays) != 2:
                    raise ViewError("%s: clock %s lacks its clock tree paths" % (corner, name))
                insertion[name] = (delays["min_clock_tree_path"] + delays["max_clock_tree_path"]) / 2
            failed = {}
            for name, pin in sorted(library.pins.items()):
                kinds = set()
                for arc in pin["timing"]:
                    kind = arc.attrs.get("timing_type", "combinational")
                    kinds.add(kind)
                    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        continue
                    clock_pin = arc.attrs.get("related_pin")
                    if clock_pin not in library.pins or not library.pins[clock_pin]["clock"]:
                        self.fail("timing", "%s: the %s arc of %s is not related to a clock" % (corner, kind, name))
                        continue
                    clock = self.clock(clock_pin)
                    period = clock["period_ns"]
                    hold_uncertainty, setup_uncertainty = clock["uncertainty_ns"]
                    point = {"related_pin_transition": slews[clock_pin], "input_net_transition": slews[clock_pin]}
                    if kind in ("setup_rising", "hold_rising"):
                        point["constrained_pin_transition"] = slews[name]
                    elif kind == "rising_edge":
                        port = self.budget(name, "output_ns")
                        if "load_ff" not in port:
                            raise ViewError("no load in the budget of %s" % name)
                        point["total_output_net_capacitance"] = port["load_ff"] / 1000
                    elif kind not in ("minimum_period", "min_pulse_width"):
                        self.fail("timing", "%s: %s has a %s arc, which this check does not judge"
                                  % (corner, name, kind))
                        continue
                    tables = [group for group in arc.groups if group.kind in
                              ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                    if not tables:
                        raise ViewError("%s: the %s arc of %s has no table" % (corner, kind, name))
                    value = max(lookup(table, library.templates, point) for table in tables)
                    if kind == "minimum_period":
                        label, limit, text = "minimum period", period, "%.3f ns" % value
                    elif kind == "min_pulse_width":
                        label, limit, text = "minimum pulse width", period / 2, "%.3f ns" % value
                    elif kind == "hold_rising":
                        external = self.budget(name, "input_ns")["input_ns"][0]
                        label, limit = "hold", external - hold_uncertainty
                        text = "%.3f - %.3f ns" % (value, insertion[clock_pin])
                        value -= insertion[clock_pin]
                    else:
                        key = "input_ns" if kind == "setup_rising" else "output_ns"
                        external = self.budget(name, key)[key][1]
                        label = "setup" if kind == "setup_rising" else "clock to output"
                        shift = insertion[clock_pin] if kind == "setup_rising" else -insertion[clock_pin]
                        limit = period - setup_uncertainty
                        text = "%.3f %+.3f + %.3f ns" % (value, shift, external)
                        value += shift + external
                    margin = limit - value
                    self.margins.append((margin, corner, label, name, clock_pin))
                    if label == "hold" and 0 <= margin < self.hold_floor:
                        self.fail("timing", "%s: %s hold on %s leaves %.3f ns, less than the %.3f ns that every "
                                  "input keeps" % (corner, name, clock_pin, margin, self.hold_floor))
                    check = label if label in ("hold", "minimum period", "minimum pulse width") else "setup"
                    if margin < worst.get((corner, check), (math.inf,))[0]:
                        worst[(corner, check)] = (margin, name)
                    if margin < 0:
                        bus = re.sub(r"\[\d+\]$", "", name)
                        failed.setdefault((bus, label, clock_pin), []).append((margin, name, text, limit))
                needed = "setup_rising" if pin["direction"] == "input" else "rising_edge"
                if not pin["clock"] and not {name, re.sub(r"\[\d+\]$", "", name)} & exempt and needed not in kinds:
                    self.fail("timing", "%s: %s has no %s arc" % (corner, name, needed))
            for (bus, label, clock_pin), group in sorted(failed.items()):
                margin, name, text, limit = min(group)
                bits = sum(1 for pin in library.pins if re.sub(r"\[\d+\]$", "", pin) == bus)
                self.fail("timing", "%s: %s %s on %s exceeds %.3f ns, worst %s at %s, %d of %d bits"
                          % (corner, bus, label, clock_pin, limit, name, text, len(group), bits))
        self.summary["timing"] = ", ".join("%s %s margin %+.3f ns at %s" % (corner, check, *worst[(corner, check)])
                                           for corner in CORNERS for check in ("setup", "hold")
                                           if (corner, check) in worst)

    # LIBRARIES
    def library_agreement(self):
        slow, fast = (self.libraries[corner] for corner in CORNERS)
        for name in sorted(set(slow.pins) | set(fast.pins)):
            first, second = slow.pins.get(name), fast.pins.get(name)
            if first is None or second is None:
                self.fail("libraries", "%s is in the %s Liberty only" % (name, "slow" if second is None else "fast"))
                continue
            if (first["direction"], first["clock"]) != (second["direction"], second["clock"]):
                self.fail("libraries", "%s is %s%s at slow, %s%s at fast" % (
                    name, first["direction"], " clock" if first["clock"] else "",
                    second["direction"], " clock" if second["clock"] else ""))
            arcs = [{(arc.attrs.get("related_pin"), arc.attrs.get("timing_type")) for arc in pin["timing"]}
                    for pin in (first, second)]
            if arcs[0] != arcs[1]:
                self.fail("libraries", "%s has arcs %s at slow, %s at fast" % (name, sorted(arcs[0] - arcs[1]),
                                                                              sorted(arcs[1] - arcs[0])))
        for name in sorted(set(slow.ports) | set(fast.ports)):
            if slow.ports.get(name) != fast.ports.get(name):
                self.fail("libraries", "%s is %s at slow, %s at fast" % (
                    name, describe(slow.ports[name]) if name in slow.ports else "missing",
                    describe(fast.ports[name]) if name in fast.ports else "missing"))
        clocks = sorted(name for name, pin in slow.pins.items() if pin["clock"])
        self.summary["libraries"] = "%d pins, clocks %s" % (len(slow.pins), ", ".join(clocks))

    # TEST TOP
    def placement(self):
        width, height = self.abstract.size
        site_width, site_height = self.site
        if "Y" not in self.abstract.symmetry:
            self.fail("placement", "SYMMETRY %s does not allow the mirrored copy (MY)"
                      % " ".join(sorted(self.abstract.symmetry)))
        margin = (SPACING_SITES * site_width, SPACING_ROWS * site_height)
        copies = {"A": ((margin[0], margin[1]), False), "B": ((2 * margin[0] + width, margin[1]), True)}
        die = (0, 0, 3 * margin[0] + 2 * width, 2 * margin[1] + height)
        outline = [rect for layer, rect in self.abstract.obstructions if layer == "OVERLAP"] or [(0, 0, width, height)]
        notch_x, notch_y = self.notch[:2]
        formatter = (margin[0] + notch_x, margin[1] + notch_y, 2 * margin[0] + 2 * width - notch_x, margin[1] + height)

        placed, crossings = {}, []
        for copy, (origin, mirrored) in copies.items():
            place = lambda rect: transform(rect, origin, width, mirrored)
            label = "copy %s (%s): " % (copy, "MY" if mirrored else "R0")
            if any(value % self.manufacturing for value in origin) or origin[0] % site_width or origin[1] % site_height:
                self.fail("placement", "%sorigin off the site or manufacturing grid" % label)
            shapes = [place(rect) for rect in outline]
            placed[copy] = shapes
            if any(rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3] for rect in shapes):
                self.fail("placement", "%sreaches outside the test die" % label)
            if any(overlap(rect, formatter) for rect in shapes):
                self.fail("placement", "%soutline reaches into the formatter's area" % label)
            pins = {name: dict(pin, shapes=[(layer, place(rect)) for layer, rect in pin["shapes"]])
                    for name, pin in self.abstract.signal_pins().items()}
            edges = {(MIRRORED.get(side, side) if mirrored else side): place(edge) for side, edge in self.edges.items()}
            corner = place((notch_x, notch_y, notch_x, notch_y))[:2]
            self.pin_places(pins, edges, place(self.notch), corner, mirrored, "placement", label)
            for name, pin in pins.items():
                for layer, rect in pin["shapes"]:
                    if any(value % self.manufacturing for value in rect):
                        self.fail("placement", "%s%s is off the manufacturing grid" % (label, name))
                    reach = max(self.layers[layer]["x"][1], self.layers[layer]["y"][1])
                    if fnmatch.fnmatchcase(name, "m_axis_*") and distance(rect, formatter) > reach:
                        self.fail("placement", "%s%s does not face the formatter's area" % (label, name))
            crossings.append("copy %s %s" % (copy, self.supplies(label, origin, mirrored, width)))
        if any(overlap(a, b) for a in placed["A"] for b in placed["B"]):
            self.fail("placement", "the two copies overlap")
        if any(layer == CHIP_LAYER for layer, rect in self.abstract.obstructions):
            self.fail("placement", "the LEF has obstructions on %s, which is the chip's" % CHIP_LAYER)
        self.symmetry(width)
        self.summary["placement"] = "R0 and MY in a %.2f x %.2f um die, %s crossings of the chip grid" % (
            self.um(die[2]), self.um(die[3]), ", ".join(crossings))

    def supplies(self, label, origin, mirrored, width):
        pitch = round(CHIP_PITCH * self.abstract.units)
        counts = []
        for name, pin in sorted(self.abstract.supply_pins().items()):
            first = round(CHIP_FIRST["VDD" if pin["use"] == "POWER" else "VSS"] * self.abstract.units) + origin[1]
            crossings = 0
            for layer, rect in pin["shapes"]:
                x0, y0, x1, y1 = transform(rect, origin, width, mirrored)
                if layer != SUPPLY_LAYER:
                    self.fail("placement", "%s%s has a shape on %s, not %s" % (label, name, layer, SUPPLY_LAYER))
                    continue
                lines = []
                if x1 - x0 < y1 - y0:
                    lines = range(first + pitch * math.ceil((y0 - first) / pitch), y1 + 1, pitch)
                if not lines:
                    self.fail("placement", "%s%s strap at x = %.2f um, y %.2f to %.2f um, meets no %s strap of its own"
                              % (label, name, self.um((x0 + x1) / 2), self.um(y0), self.um(y1), CHIP_LAYER))
                crossings += len(lines)
            counts.append("%s %d" % (name, crossings))
        return " ".join(counts)

    def symmetry(self, width):
        """Mirrored, each supply's strap lines must fall on the other supply's."""
        lines = {}
        for pin in self.abstract.supply_pins().values():
            lines.setdefault(pin["use"], set()).update(
                (rect[0] + rect[2], rect[2] - rect[0]) for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER)
        power, ground = lines.get("POWER", set()), lines.get("GROUND", set())
        if not power or not ground:
            self.fail("placement", "no %s straps of both supplies" % SUPPLY_LAYER)
            return
        for use, own, other in (("POWER", power, ground), ("GROUND", ground, power)):
            for centre, strap in sorted(own):
                if (2 * width - centre, strap) not in other:
                    self.fail("placement", "%s strap at x = %.3f um, %.2f um wide, mirrors onto no %s strap "
                              "(x = %.3f um)"
                              % ("VDD" if use == "POWER" else "VSS", self.um(centre / 2), self.um(strap),
                                 "VSS" if use == "POWER" else "VDD", self.um(width - centre / 2)))


ITEMS = ["pins", "grid", "outline", "timing", "libraries", "placement"]


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views as the chip team does and checks them.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="blumenau_spec")
    parser.add_argument("--tech-lef", nargs="+", required=True, help="technology LEF, and the LEF with the core site")
    parser.add_argument("--cell-lib", action="append", default=[], help="CORNER=standard cell Liberty")
    parser.add_argument("--tracks", default=PROJECT / "flow" / "tracks.tcl")
    parser.add_argument("--spec", default=PROJECT / "doc" / "spec.rst")
    parser.add_argument("--spec-section", help="start of the heading of the specification's section that holds the outline table")
    parser.add_argument("--config", action="append",
                        help="flow settings, the default flow/config.mk; a later file's setting replaces an earlier one's")
    parser.add_argument("--limits", default=PROJECT / "signoff" / "blumenau_spec.limits.toml")
    parser.add_argument("--signoff", default=PROJECT / "signoff" / "blumenau_spec.toml")
    parser.add_argument("--sdc", default=PROJECT / "constraints" / "func.sdc")
    parser.add_argument("--thinnest", type=int, default=10, help="margins to list, thinnest first")
    args = parser.parse_args()

    try:
        check = Check(args)
    except (OSError, ViewError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print("FAIL read: %s" % error)
        print("VIEWS FAIL")
        return 1
    steps = [check.pins, check.grid, check.outline, check.timing, check.library_agreement, check.placement]
    for item, step in zip(ITEMS, steps):
        try:
            step()
        except (ViewError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            check.fail(item, "could not run: %s" % error)
    for item in ITEMS:
        for text in check.failures.get(item, []):
            print("FAIL %s: %s" % (item, text))
    for item in ITEMS:
        failures = check.failures.get(item, [])
        status = "FAIL %d" % len(failures) if failures else "PASS"
        print("%-10s %-8s %s" % (item, status, check.summary.get(item, "")))
    for margin, corner, label, name, clock_pin in sorted(check.margins)[:args.thinnest]:
        print("thinnest   %-6s %-16s %-20s on %-8s %+.3f ns" % (corner, label, name, clock_pin, margin))
    print("VIEWS FAIL" if check.failures else "VIEWS PASS")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
