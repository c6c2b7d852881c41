#!/usr/bin/env python3
"""Copy of a netlist with a scan fault, for the scan checks to fail on."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    """Text with one pin of one instance moved to another net ('' leaves it open)."""
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"scan_bad: no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    wire = net + " " if net.startswith("\\") else net
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s*|[^()]*?)\s*\)", f".{pin}({wire})", statement)
    if count != 1:
        raise SystemExit(f"scan_bad: {instance} has no single pin {pin}")
    return text[:start.start()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=("swap", "cut"), required=True,
                        help="swap: two registers of chains 2 and 9 trade SI nets; cut: chain 5 is opened")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist, scan_chains.read_output_pins(arguments.models))
    chains, failures, _ = scan_chains.trace(netlist)
    if failures:
        raise SystemExit("scan_bad: the netlist has scan faults of its own: " + "; ".join(failures))
    text = Path(arguments.netlist).read_text()

    # Middle registers, so that both ends of each chain stay as they were
    if arguments.fault == "swap":
        first = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        second = chains[9]["flops"][len(chains[9]["flops"]) // 3]
        first_net = netlist.instances[first][1]["SI"]
        second_net = netlist.instances[second][1]["SI"]
        text = reconnect(text, first, "SI", second_net)
        text = reconnect(text, second, "SI", first_net)
        print(f"scan_bad: SI of {first} (chain 2) and {second} (chain 9) swapped")
    else:
        cut = chains[5]["flops"][len(chains[5]["flops"]) // 2]
        text = reconnect(text, cut, "SI", "")
        print(f"scan_bad: SI of {cut} (chain 5) left open")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
