#!/usr/bin/env python3
"""Copy of a netlist in which the register behind one control output loses its reset."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains  # noqa: E402
from scan_bad import reconnect  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", default="apb_pslverr", help="control output whose register is spoiled")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist, scan_chains.read_output_pins(arguments.models))
    source, _, _ = scan_chains.through_buffers(netlist, arguments.output)
    if source[0] != "cell" or not scan_chains.SCAN_FLOP.match(netlist.instances[source[1]][0]):
        raise SystemExit(f"reset_bad: {arguments.output} is not driven by a register through buffers "
                         f"({scan_chains.describe(source)})")

    # D from the register's own QN: it toggles on every edge, so an unknown start stays unknown through reset
    register = source[1]
    own_output = netlist.instances[register][1]["QN"]
    text = reconnect(Path(arguments.netlist).read_text(), register, "D", own_output)
    Path(arguments.out).write_text(text)
    print(f"reset_bad: D of {register}, which drives {arguments.output}, taken from its own QN")


if __name__ == "__main__":
    main()
