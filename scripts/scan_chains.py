#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Repair may put buffers, delay cells or inverter pairs into a chain or a clock.
REPEATERS = {"sg13g2_buf_": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False),
             "sg13g2_inv_": ("A", "Y", True)}
CLOCK_GATES = {"sg13g2_slgcp_": ("CLK", "GCLK"), "sg13g2_lgcp_": ("CLK", "GCLK")}
CLOCK_PORTS = ("clk", "cfg_clk")
RESET_PORTS = ("rst_n", "cfg_rst_n")


class ScanError(Exception):
    pass


def read_cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\[[^\]]*\]", "", declaration)
                declaration = re.sub(r"\b(reg|wire|logic)\b", "", declaration)
                names.update(word.strip() for word in declaration.split(",") if word.strip())
            outputs[name] = names
    return outputs


def split_connections(text):
    """Pairs of pin name and a list of the raw net expressions on it."""
    connections = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return connections
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        cursor = start + match.end()
        depth, expression = 1, []
        while depth:
            char = text[cursor]
            if char == "\\":
                end = cursor
                while not text[end].isspace():
                    end += 1
                expression.append(text[cursor:end + 1])
                cursor = end + 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if not depth:
                    break
            expression.append(char)
            cursor += 1
        body = "".join(expression).strip()
        if body.startswith("{"):
            parts = split_concatenation(body[1:-1])
        else:
            parts = [body] if body else []
        connections.append((match.group(1), parts))
        position = cursor + 1


def split_concatenation(text):
    parts, current, cursor = [], "", 0
    while cursor < len(text):
        char = text[cursor]
        if char == "\\":
            end = cursor
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[cursor:end + 1]
            cursor = end + 1
            continue
        if char == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += char
        cursor += 1
    if current.strip():
        parts.append(current.strip())
    return parts


def net_name(raw):
    raw = raw.strip()
    return raw[1:].strip() if raw.startswith("\\") else raw


class Netlist:
    def __init__(self, path, cell_outputs):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.raw = {}
        self.unknown_masters = set()
        self.read(cell_outputs)

    def read(self, cell_outputs):
        body = re.sub(r"//[^\n]*", "", self.text)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body, re.M):
            for name in (word.strip() for word in names.split(",")):
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))

        instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
        for statement in body.split(";"):
            match = instance.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            master, name = match.group(1), net_name(match.group(2))
            if master not in cell_outputs:
                self.unknown_masters.add(master)
            outputs = cell_outputs.get(master, set())
            self.cells[name] = master
            pins = {}
            for pin, parts in split_connections(match.group(3)):
                nets = [net_name(part) for part in parts]
                for raw in parts:
                    self.raw.setdefault(net_name(raw), raw.strip())
                pins[pin] = nets[0] if len(nets) == 1 else nets
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def net(self, cell, pin):
        return self.pins.get(cell, {}).get(pin)

    def repeater(self, cell):
        master = self.cells.get(cell, "")
        for prefix, arc in REPEATERS.items():
            if master.startswith(prefix):
                return arc
        return None

    def scan_flops(self):
        return sorted(cell for cell, pins in self.pins.items() if "SCD" in pins)

    def registers(self):
        return sorted(cell for cell, pins in self.pins.items() if "CLK" in pins and ("Q" in pins or "Q_N" in pins))

    def source(self, net):
        """The cell and pin behind a net's repeaters, and whether it arrives inverted."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, None, inverted
            arc = self.repeater(driver[0])
            if arc is None:
                return driver[0], driver[1], inverted
            inverted ^= arc[2]
            net = self.net(driver[0], arc[0])
        raise ScanError("loop of repeaters at net %s" % net)

    def clock_root(self, net, cache):
        """The clock port that drives a net through repeaters and clock gates."""
        trail = []
        while net not in cache:
            trail.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                root = ("undriven", net)
                break
            cell, pin = driver
            if cell == "PORT":
                root = ("port", pin)
                break
            master = self.cells[cell]
            arc = self.repeater(cell)
            gate = next((arc for prefix, arc in CLOCK_GATES.items() if master.startswith(prefix)), None)
            if arc:
                net = self.net(cell, arc[0])
            elif gate and pin == gate[1]:
                net = self.net(cell, gate[0])
            else:
                root = ("cell", "%s (%s)" % (cell, master))
                break
            if net in trail:
                raise ScanError("clock loop at net %s" % net)
        else:
            root = cache[net]
        for visited in trail:
            cache[visited] = root
        return root

    def next_hops(self, net):
        """Scan inputs and output ports that a net reaches through repeaters, with their polarity."""
        hops = []
        queue, seen = [(net, False)], set()
        while queue:
            net, inverted = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell == "PORT":
                    hops.append(("PORT", pin, inverted))
                elif pin == "SCD":
                    hops.append((cell, pin, inverted))
                else:
                    arc = self.repeater(cell)
                    if arc and pin == arc[0]:
                        queue.append((self.net(cell, arc[1]), inverted ^ arc[2]))
        return hops

    def is_first_stage(self, flop):
        """A synchronizer's first stage: data from a tie cell, reset from a reset port."""
        data_cell, _, _ = self.source(self.net(flop, "D"))
        reset_cell, reset_pin, _ = self.source(self.net(flop, "RESET_B"))
        tied = data_cell is not None and self.cells.get(data_cell, "").startswith("sg13g2_tie")
        return tied and reset_cell == "PORT" and reset_pin in RESET_PORTS


def trace_chains(netlist):
    """Each chain as a dict of flops, polarity and clock, and a list of faults."""
    faults = []
    chains = []
    count = sum(1 for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    if count == 0:
        raise ScanError("the netlist has no scan_in port")
    clock_cache = {}
    for index in range(count):
        scan_in, scan_out = "scan_in[%d]" % index, "scan_out[%d]" % index
        flops, inverted = [], False
        hops = netlist.next_hops(scan_in)
        ended = False
        while True:
            flop_hops = [hop for hop in hops if hop[0] != "PORT"]
            port_hops = [hop for hop in hops if hop[0] == "PORT" and hop[1].startswith("scan_out")]
            if len(flop_hops) > 1:
                faults.append("chain %d forks after %s into %s" % (
                    index, flops[-1] if flops else scan_in, ", ".join(hop[0] for hop in flop_hops)))
                break
            if flop_hops and port_hops:
                faults.append("chain %d reaches both %s and the flop %s" % (index, port_hops[0][1], flop_hops[0][0]))
                break
            if port_hops:
                if len(port_hops) > 1 or port_hops[0][1] != scan_out:
                    faults.append("chain %d ends on %s, not on %s" % (
                        index, ", ".join(hop[1] for hop in port_hops), scan_out))
                    break
                inverted ^= port_hops[0][2]
                ended = True
                break
            if not flop_hops:
                faults.append("chain %d stops at %s and never reaches %s" % (
                    index, flops[-1] if flops else scan_in, scan_out))
                break
            flop, _, hop_inverted = flop_hops[0]
            if flop in flops:
                faults.append("chain %d loops back to %s" % (index, flop))
                break
            flops.append(flop)
            inverted ^= hop_inverted
            hops = netlist.next_hops(netlist.net(flop, "Q")) if netlist.net(flop, "Q") else []
            if netlist.net(flop, "Q_N"):
                hops += [(cell, pin, not polarity) for cell, pin, polarity in netlist.next_hops(netlist.net(flop, "Q_N"))]

        clocks = {}
        for flop in flops:
            kind, root = netlist.clock_root(netlist.net(flop, "CLK"), clock_cache)
            clocks.setdefault(root if kind == "port" else "%s %s" % (kind, root), []).append(flop)
        chain = {"index": index, "flops": flops, "inverted": inverted, "complete": ended,
                 "clocks": sorted(clocks)}
        chains.append(chain)
        if not ended:
            continue
        if not flops:
            faults.append("chain %d has no flop" % index)
            continue
        if len(clocks) > 1:
            faults.append("chain %d mixes clocks: %s" % (
                index, ", ".join("%s (%d flops)" % (clock, len(members)) for clock, members in sorted(clocks.items()))))
        elif chain["clocks"][0] not in CLOCK_PORTS:
            faults.append("chain %d is clocked from %s" % (index, chain["clocks"][0]))
        if netlist.is_first_stage(flops[-1]):
            faults.append("chain %d ends on a synchronizer's first stage, %s" % (index, flops[-1]))

    stitched = {flop for chain in chains for flop in chain["flops"]}
    loose = [cell for cell in netlist.registers() if cell not in stitched]
    if loose:
        faults.append("%d registers are in no chain, among them %s" % (len(loose), ", ".join(loose[:5])))
    return chains, faults


def write_table(chains, path):
    with open(path, "w") as table:
        table.write("// length, clock (0 clk, 1 cfg_clk) and inversion of each chain\n")
        for chain in chains:
            clock = CLOCK_PORTS.index(chain["clocks"][0])
            table.write("%08x %x %x\n" % (len(chain["flops"]), clock, int(chain["inverted"])))


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes their lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--table", required=True, help="lengths for $readmemh")
    parser.add_argument("--report", help="chains with their first and last flops")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_cell_outputs(args.models))
    if netlist.unknown_masters:
        print("FAIL cells without a model: %s" % ", ".join(sorted(netlist.unknown_masters)))
        return 1
    try:
        chains, faults = trace_chains(netlist)
    except ScanError as error:
        print("FAIL %s" % error)
        return 1

    lines = ["%-6s %-8s %6s %-9s %-60s %s" % ("chain", "clock", "flops", "polarity", "first flop", "last flop")]
    for chain in chains:
        flops = chain["flops"]
        lines.append("%-6d %-8s %6d %-9s %-60s %s" % (
            chain["index"], "/".join(chain["clocks"]) or "-", len(flops),
            "inverted" if chain["inverted"] else "true", flops[0] if flops else "-", flops[-1] if flops else "-"))
    lines.append("%d chains, %d flops in them, %d registers in the netlist" % (
        len(chains), sum(len(chain["flops"]) for chain in chains), len(netlist.registers())))
    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines + ["FAIL " + fault for fault in faults]) + "\n")

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("scan chains: %d faults" % len(faults))
        return 1
    write_table(chains, args.table)
    print("scan chains: %d whole chains, table in %s" % (len(chains), args.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
