#!/usr/bin/env python3
import argparse
import re
import sys

SOUTH_PORTS = ("s_axil_", "scan_", "clk", "cfg_clk", "rst_n", "cfg_rst_n")
STREAM_REACH = 300.0
UTILIZATION_TOLERANCE = 5.0
BAND_TOLERANCE = 5.0
# Repair may put buffers or inverter pairs into a chain.
REPEATERS = {"sg13g2_buf_": "X", "sg13g2_dlygate": "X", "sg13g2_inv_": "Y"}
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


# DEF orientation as a map of a shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.width, self.height = die[2] - die[0], die[3] - die[1]
        self.notch = (self.width / 2, self.height / 2, self.width, self.height)
        self.components = self.read_components(self.section(text, "COMPONENTS"), sizes)
        self.pins = self.read_pins(self.section(text, "PINS"))
        self.blockages = self.read_blockages(self.section(text, "BLOCKAGES"))
        self.nets, self.wires = self.read_nets(self.section(text, "NETS"))
        _, self.supply_wires = self.read_nets(self.section(text, "SPECIALNETS"), special=True)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def read_components(self, section, sizes):
        components = {}
        for statement in statements(section):
            words = statement.split()
            name, master = plain(words[1]), words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if not place or master not in sizes:
                continue
            width, height, block = sizes[master]
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(place.group(2)) / self.scale, float(place.group(3)) / self.scale
            components[name] = {"master": master, "box": (x, y, x + width, y + height),
                                "orient": place.group(4), "block": block}
        return components

    def read_pins(self, section):
        pins = {}
        for statement in statements(section):
            name = plain(statement.split()[1])
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
            shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if not place or not shape:
                continue
            x, y = float(place.group(1)) / self.scale, float(place.group(2)) / self.scale
            x0, y0, x1, y1 = [float(v) / self.scale for v in shape.groups()[1:]]
            turn = ORIENTATIONS[place.group(3)]
            corners = [turn(x0, y0), turn(x1, y1)]
            xs, ys = [x + c[0] for c in corners], [y + c[1] for c in corners]
            pins[name] = {"layer": shape.group(1), "box": (min(xs), min(ys), max(xs), max(ys))}
        return pins

    def read_blockages(self, section):
        hard = []
        for statement in section.split(";"):
            if "- PLACEMENT" in statement and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                    hard.append(tuple(float(v) / self.scale for v in rect))
        return hard

    # Special wires end at their points; regular ones reach half their width past them.
    def read_nets(self, section, special=False):
        nets, wires = {}, []
        for statement in statements(section):
            name = plain(statement.split()[1])
            head = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)", statement)[0]
            nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            # A net can hold several wires, each opened by its own status keyword.
            for route in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\S+) (\d*)\s*(.*?)"
                                    r"(?=\bNEW\b|\+ (?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT)\b|$)",
                                    statement, re.S):
                layer, width = route[0], float(route[1] or 0) / self.scale
                points, last = [], None
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route[2]):
                    px = last[0] if x == "*" else float(x) / self.scale
                    py = last[1] if y == "*" else float(y) / self.scale
                    last = (px, py)
                    points.append(last)
                for start, end in zip(points, points[1:] or points):
                    extend_x = 0 if special and start[1] == end[1] and start[0] != end[0] else width / 2
                    extend_y = 0 if special and start[0] == end[0] and start[1] != end[1] else width / 2
                    wires.append((name, layer, (min(start[0], end[0]) - extend_x, min(start[1], end[1]) - extend_y,
                                                max(start[0], end[0]) + extend_x, max(start[1], end[1]) + extend_y)))
        return nets, wires


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def near(a, b, tolerance=0.5):
    return abs(a - b) <= tolerance


class Check:
    def __init__(self, design, settings):
        self.design = design
        self.settings = settings
        self.failures = []

    def fail(self, text):
        self.failures.append(text)

    def utilization(self):
        area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in self.design.components.values())
        l_area = 0.75 * self.design.width * self.design.height
        utilization = 100 * area / l_area
        # A speed grade in a fixed outline names its own bound; the block
        # is held to the utilization its outline was sized for.
        target = float(self.settings.get("FLOORPLAN_UTILIZATION", self.settings["BOX_UTILIZATION"]))
        print("utilization over the L: %.1f%% (cells and macros %.0f um2, L %.0f um2, target %.0f%%)"
              % (utilization, area, l_area, target))
        if abs(self.design.width / self.design.height - 1.4) > 0.005:
            self.fail("outline: box %.2f x %.2f um is not 1.4:1" % (self.design.width, self.design.height))
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.fail("utilization: %.1f%% over the L is more than %.0f points off %.0f%%"
                      % (utilization, UTILIZATION_TOLERANCE, target))

    def notch(self):
        notch = self.design.notch
        for name, component in self.design.components.items():
            if overlaps(component["box"], notch):
                self.fail("notch: %s is placed in it" % name)
        for name, pin in self.design.pins.items():
            if overlaps(pin["box"], notch):
                self.fail("notch: pin %s lies in it" % name)
        for net, layer, box in self.design.wires + self.design.supply_wires:
            if overlaps(box, notch):
                self.fail("notch: %s is routed in it on %s" % (net, layer))

    def keepouts(self):
        macros = [c["box"] for c in self.design.components.values() if c["block"]]
        for name, component in self.design.components.items():
            if component["block"]:
                continue
            for box in self.design.blockages + macros:
                if overlaps(component["box"], box):
                    self.fail("keep-out: %s overlaps a macro or a hard blockage" % name)
                    break

    def pin_sides(self):
        notch_x, notch_y = self.design.notch[:2]
        strips = [c["box"] for c in self.design.components.values() if c["block"] and c["box"][0] < notch_x]
        for name, pin in sorted(self.design.pins.items()):
            x0, y0, x1, y1 = pin["box"]
            if name.startswith("adc_"):
                if not near(x0, 0) or any(y1 > s[1] and y0 < s[3] for s in strips):
                    self.fail("pins: %s is not on the west edge clear of the strips" % name)
            elif name.startswith("m_axis_"):
                on_west_edge = near(x1, notch_x, 1.0) and y0 >= notch_y and y0 - notch_y < STREAM_REACH
                on_south_edge = near(y1, notch_y, 1.0) and x0 >= notch_x and x0 - notch_x < STREAM_REACH
                if not (on_west_edge or on_south_edge):
                    self.fail("pins: %s is not on the notch's edges near the inner corner" % name)
            elif name.startswith(SOUTH_PORTS):
                if not near(y0, 0):
                    self.fail("pins: %s is not on the south edge" % name)

    def macros(self):
        edge = float(self.settings["STRIP_EDGE"])
        spacing = float(self.settings["STRIP_SPACING"])
        channel = float(self.settings["STRIP_CHANNEL"])
        width, height = self.design.width, self.design.height
        found = {}
        for name, component in self.design.components.items():
            match = re.match(r"u_(window|engine|bank)\[(\d+)\]\.", name)
            if component["block"] and match:
                found[(match.group(1), int(match.group(2)))] = component
        windows = sorted(index for role, index in found if role == "window")
        expected = {("window", w) for w in range(max(3, len(windows)))} | \
            {("engine", 0), ("engine", 1), ("bank", 0), ("bank", 1)}
        if set(found) != expected or len(windows) > 4:
            self.fail("macros: found %s, expected %s" % (sorted(found), sorted(expected)))
            return
        for (role, index), component in found.items():
            box = component["box"]
            orient = "FS" if role == "engine" or (role, index) == ("bank", 1) else "N"
            if component["orient"] != orient:
                self.fail("macros: %s %d is %s, not %s" % (role, index, component["orient"], orient))
            if role == "window" and index < 2 and not near(box[3], height - edge):
                self.fail("macros: window %d is not in row A, %.0f um under the north edge" % (index, edge))
            if role == "engine" and not near(box[1], edge):
                self.fail("macros: engine %d is not in row F, %.0f um over the south edge" % (index, edge))
            if role == "bank" and (not near(box[2], width - edge) or box[3] > height / 2):
                self.fail("macros: bank %d is not at the foot's east edge" % index)
        rows = [("windows", ("window", 0), ("window", 1)), ("windows", ("window", 2), ("window", 3)),
                ("engines", ("engine", 0), ("engine", 1))]
        for label, west, east in rows:
            a = found[west]["box"]
            if not near(a[0], edge):
                self.fail("macros: %s %d is not at the west edge" % (west[0], west[1]))
            if east in found:
                b = found[east]["box"]
                if not near(b[0] - a[2], channel) or not near(a[1], b[1]):
                    self.fail("macros: %s %d and %d do not leave a %.0f um channel" % (label, west[1], east[1], channel))
        row_b = found[("window", 2)]["box"]
        if not (found[("engine", 0)]["box"][3] < row_b[1] and row_b[3] < found[("window", 0)]["box"][1]):
            self.fail("macros: row B is not between rows F and A")
        bank_0, bank_1 = found[("bank", 0)]["box"], found[("bank", 1)]["box"]
        if not near(bank_1[1] - bank_0[3], spacing):
            self.fail("macros: banks are not back to back %.0f um apart" % spacing)

    # Cell fill of the arm's two bands: the upper one between row B's back
    # and row A's pins, the lower one between row F's pins and row B's pins.
    # Row B's height is set so that the two come out equally full.
    def bands(self):
        windows = {int(m.group(1)): c["box"] for name, c in self.design.components.items()
                   if c["block"] and (m := re.match(r"u_window\[(\d+)\]\.", name))}
        engines = [c["box"] for name, c in self.design.components.items()
                   if c["block"] and name.startswith("u_engine[")]
        if not {0, 2} <= set(windows) or not engines:
            self.fail("bands: rows A, B and F are not all placed")
            return
        arm = self.design.notch[0]
        keepout = 5.0
        back = float(self.settings["STRIP_SPACING"]) / 2
        row_a, row_b = windows[0][1], windows[2]
        row_f = max(box[3] for box in engines)
        bands = {"upper": (0.0, row_b[3] + back, arm, row_a - keepout),
                 "lower": (0.0, row_f + keepout, arm, row_b[1] - keepout)}
        macros = [c["box"] for c in self.design.components.values() if c["block"]]
        fill = {}
        for label, band in bands.items():
            free = (band[2] - band[0]) * (band[3] - band[1])
            for box in macros:
                width = min(band[2], box[2]) - max(band[0], box[0])
                height = min(band[3], box[3]) - max(band[1], box[1])
                if width > 0 and height > 0:
                    free -= width * height
            cells = 0.0
            for component in self.design.components.values():
                x0, y0, x1, y1 = component["box"]
                if not component["block"] and band[0] <= (x0 + x1) / 2 < band[2] and band[1] <= (y0 + y1) / 2 < band[3]:
                    cells += (x1 - x0) * (y1 - y0)
            fill[label] = 100 * cells / free
            print("%s band: y %.0f to %.0f um, cells %.0f um2 in %.0f um2, %.1f%% full"
                  % (label, band[1], band[3], cells, free, fill[label]))
        if abs(fill["upper"] - fill["lower"]) > BAND_TOLERANCE:
            self.fail("bands: upper band %.1f%% full, lower band %.1f%%, more than %.0f points apart"
                      % (fill["upper"], fill["lower"], BAND_TOLERANCE))

    def scan_chains(self):
        nets = self.design.nets
        components = self.design.components
        net_of = {}
        loads = {}
        drivers = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    continue
                if pin in ("Q", "X", "Y", "L_HI", "L_LO"):
                    drivers[net] = inst
                else:
                    loads.setdefault(net, []).append((inst, pin))

        # The next flop of a chain, or its scan output, behind any repeaters.
        def next_hop(net, scan_out):
            queue, seen = [net], set()
            while queue:
                net = queue.pop(0)
                if net is None or net in seen:
                    continue
                seen.add(net)
                if ("PIN", scan_out) in nets[net]:
                    return "end"
                for inst, pin in loads.get(net, []):
                    if pin == "SCD":
                        return inst
                for inst, pin in loads.get(net, []):
                    master = components.get(inst, {}).get("master", "")
                    for prefix, output in REPEATERS.items():
                        if pin == "A" and master.startswith(prefix):
                            queue.append(net_of.get((inst, output)))
            return None

        chains = 0
        expected = int(self.settings["SCAN_CHAINS"])
        for index in range(expected):
            scan_out = "scan_out[%d]" % index
            hop = next_hop(net_of.get(("PIN", "scan_in[%d]" % index)), scan_out)
            flops = []
            while hop not in (None, "end") and hop not in flops:
                flops.append(hop)
                hop = next_hop(net_of.get((hop, "Q")), scan_out)
            if hop != "end" or not flops:
                self.fail("scan: chain %d does not run from scan_in[%d] to scan_out[%d]" % (index, index, index))
                continue
            data = net_of.get((flops[-1], "D"))
            if components.get(drivers.get(data), {}).get("master", "").startswith("sg13g2_tiehi"):
                self.fail("scan: chain %d ends on a synchronizer's first stage, %s" % (index, flops[-1]))
            chains += 1
            print("scan chain %d: %d flops" % (index, len(flops)))
        if chains != expected:
            self.fail("scan: %d whole chains, not %d" % (chains, expected))

    def routing_layers(self):
        if self.settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
            self.fail("routing: signals start on %s" % self.settings.get("MIN_ROUTING_LAYER"))
        if self.settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
            self.fail("routing: signals may reach %s, not %s" % (self.settings.get("MAX_ROUTING_LAYER"), TOP_SIGNAL_LAYER))
        for net, layer, box in self.design.wires:
            if layer.startswith("TopMetal"):
                self.fail("routing: signal net %s is routed on %s" % (net, layer))
                break
        for net, layer, box in self.design.supply_wires:
            if layer == CHIP_LAYER:
                self.fail("routing: %s has a wire on %s, which is the chip's" % (net, CHIP_LAYER))
                break


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a later file's setting replaces an earlier one's")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Check(Design(args.def_file, read_lef_sizes(args.lef)), {key: value for path in args.config for key, value in read_settings(path).items()})
    check.utilization()
    check.notch()
    check.keepouts()
    check.pin_sides()
    check.macros()
    check.bands()
    check.scan_chains()
    check.routing_layers()

    for failure in check.failures:
        print("FAIL " + failure)
    print("%s: %d failures" % ("floorplan check failed" if check.failures else "floorplan check passed", len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
