#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
CLOCK_PORTS = ("clk", "pclk")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class Netlist:
    """Instances, their pin connections and the driver of every net, for one flat module."""

    def __init__(self, path, output_pins):
        self.instances = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not start:
            raise SystemExit(f"scan_chains: no module in {path}")
        self.top = start.group(1)
        header_end = text.index(";", start.end())
        body = text[header_end + 1:text.rindex("endmodule")]

        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare_port(words[0], words[1])
                continue
            if words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise SystemExit(f"scan_chains: assign statements are not handled ({statement[:60]})")
                continue
            self.add_instance(words[0], words[1], output_pins)

    def declare_port(self, direction, text):
        match = re.match(r"(?:\[(\d+):(\d+)\])?\s*(.+)$", text.strip(), re.S)
        high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def add_instance(self, cell, rest, output_pins):
        if rest.startswith("\\"):
            name, _, connections = rest[1:].partition(" ")
            name = "\\" + name
        else:
            match = re.match(r"(\S+?)\s*(\(.*)$", rest, re.S)
            name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        self.instances[name] = (cell, pins)
        outputs = output_pins.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
        if outputs is None:
            raise SystemExit(f"scan_chains: no model gives the pins of {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs and net:
                self.drivers[net] = (name, pin)

    def driver(self, net):
        """('port', name), ('cell', instance, pin), ('constant', text) or ('none', net)."""
        if net in self.inputs:
            return ("port", net)
        if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+|\d+", net or ""):
            return ("constant", net)
        if net in self.drivers:
            return ("cell",) + self.drivers[net]
        return ("none", net)


def read_output_pins(paths):
    """Output pins of each module in the given model files or folders."""
    files = []
    for path in map(Path, paths):
        files.extend(sorted(path.glob("*.v")) + sorted(path.glob("*.sv")) if path.is_dir() else [path])
    pins = {}
    for file in files:
        text = re.sub(r"//[^\n]*", "", file.read_text(errors="replace"))
        for name, module in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", module):
                for piece in declaration.split(","):
                    if re.search(r"\b(input|inout)\b", piece):
                        break
                    piece = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", piece)
                    words = re.findall(r"[A-Za-z_]\w*", piece)
                    if words:
                        outputs.add(words[-1])
            pins[name] = outputs
    return pins


def through_buffers(netlist, net):
    """Follow a net back through buffers and inverters: (driver, inverter count, cells passed)."""
    inverters = 0
    passed = 0
    while True:
        source = netlist.driver(net)
        if source[0] != "cell":
            return source, inverters, passed
        cell, pins = netlist.instances[source[1]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            inverters += 1 if INVERTER.match(cell) else 0
            passed += 1
            net = pins.get("A")
            if passed > 10000:
                return ("loop", source[1]), inverters, passed
            continue
        return source, inverters, passed


def clock_root(netlist, net):
    """Port at the root of a clock net, through buffers, inverters and clock gates, or a description of the fault."""
    for _ in range(1000):
        source, inverters, _ = through_buffers(netlist, net)
        if inverters % 2:
            return f"inverted clock at {describe(source)}"
        if source[0] == "port":
            return source[1]
        if source[0] == "cell" and CLOCK_GATE.match(netlist.instances[source[1]][0]) and source[2] == "GCLK":
            net = netlist.instances[source[1]][1].get("CLK")
            continue
        return f"clock from {describe(source)}"
    return "clock loop"


def describe(source):
    kind = source[0]
    if kind == "cell":
        return f"{source[1]}.{source[2]}"
    if kind == "none":
        return f"undriven net {source[1]}" if source[1] else "nothing (open pin)"
    return f"{kind} {source[1]}"


def trace(netlist):
    """Trace all chains. Returns (chains, failures), each chain a dict, failures a list of lines."""
    failures = []
    flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    owner = {}
    chains = []

    for index in range(CHAIN_COUNT):
        chain = {"index": index, "flops": [], "inverters": 0, "buffers": 0, "clock": None, "fault": None}
        chains.append(chain)
        port = f"scan_out[{index}]"
        if port not in netlist.outputs:
            chain["fault"] = f"no port {port}"
            continue

        # From scan_out back to scan_in
        net = port
        while True:
            source, inverters, passed = through_buffers(netlist, net)
            chain["inverters"] += inverters
            chain["buffers"] += passed - inverters
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    chain["fault"] = f"starts at {source[1]}, not scan_in[{index}]"
                break
            if source[0] != "cell" or source[1] not in flops or source[2] != "QN":
                where = chain["flops"][0] + ".SI" if chain["flops"] else port
                chain["fault"] = f"broken: {where} is driven by {describe(source)}"
                break
            flop = source[1]
            if owner.get(flop) == index:
                chain["fault"] = f"loops back to {flop}"
                break
            if flop in owner:
                chain["fault"] = f"merges with chain {owner[flop]} at {flop}"
                break
            owner[flop] = index
            chain["flops"].insert(0, flop)
            net = netlist.instances[flop][1].get("SI")

        if not chain["flops"] and not chain["fault"]:
            chain["fault"] = "empty: scan_in reaches scan_out with no register"

        # One clock for the chain
        roots = {}
        for flop in chain["flops"]:
            root = clock_root(netlist, netlist.instances[flop][1].get("CLK"))
            roots.setdefault(root, []).append(flop)
        if len(roots) == 1:
            chain["clock"] = next(iter(roots))
        if chain["flops"] and (len(roots) != 1 or chain["clock"] not in CLOCK_PORTS):
            found = ", ".join(f"{len(members)} on {root}" for root, members in roots.items())
            chain["fault"] = chain["fault"] or f"registers on more than one clock or off the clock ports ({found})"

        if chain["fault"]:
            failures.append(f"chain {index}: {chain['fault']}")

    # Every register in a chain, every enable on scan_en
    unchained = sorted(flops - set(owner))
    if unchained:
        failures.append(f"{len(unchained)} scan flops in no chain, for example {', '.join(unchained[:3])}")
    for kind, pattern in (("scan flops", SCAN_FLOP), ("clock gates", CLOCK_GATE)):
        off = []
        for name, (cell, pins) in netlist.instances.items():
            if pattern.match(cell):
                source, inverters, _ = through_buffers(netlist, pins.get("SE"))
                if source != ("port", "scan_en") or inverters % 2:
                    off.append(name)
        if off:
            failures.append(f"{len(off)} {kind} with SE off scan_en, for example {', '.join(sorted(off)[:3])}")
    return chains, failures, len(flops)


def write_description(chains, path, netlist_path):
    """Three words a chain for the bench's $readmemh: length, inversion (1 when scan_out is ~scan_in), clock."""
    lines = [f"// Generated by scripts/scan_chains.py from {netlist_path}"]
    for chain in chains:
        length = len(chain["flops"])
        inverts = (length + chain["inverters"]) % 2
        clock = CLOCK_PORTS.index(chain["clock"])
        lines.append(f"{length:08x} {inverts:08x} {clock:08x} // chain {chain['index']}: {length} registers, "
                     f"{chain['inverters']} inverters, {chain['buffers']} buffers, {chain['clock']}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files or folders")
    parser.add_argument("--out", help="chain description for the scan bench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, read_output_pins(arguments.models))
    chains, failures, flop_count = trace(netlist)

    for chain in chains:
        length = len(chain["flops"])
        status = "FAIL" if chain["fault"] else "ok"
        detail = chain["fault"] or (f"{length} registers on {chain['clock']}, {chain['inverters']} inverters, "
                                    f"{'inverting' if (length + chain['inverters']) % 2 else 'not inverting'}")
        print(f"{status:4} chain {chain['index']:2}  {detail}")
    for line in failures:
        if not line.startswith("chain "):
            print(f"FAIL {line}")

    chained = sum(len(chain["flops"]) for chain in chains)
    if failures:
        print(f"scan_chains: {len(failures)} failed ({chained} of {flop_count} scan flops traced)")
        sys.exit(1)
    if arguments.out:
        write_description(chains, arguments.out, arguments.netlist)
    print(f"scan_chains: 0 failed, {len(chains)} chains, {chained} scan flops")


if __name__ == "__main__":
    main()
