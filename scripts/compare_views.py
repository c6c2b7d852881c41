#!/usr/bin/env python3
"""Timing models of the block against sign-off's own port timing."""

import argparse
import math
import os
import re
import subprocess
import sys

# Interfaces, by port prefix
GROUPS = (
    ("job in", ("job_",)),
    ("reference fill", ("ref_",)),
    ("source fill", ("src_",)),
    ("result out", ("res_",)),
    ("APB3", ("apb_",)),
)

# The layout tool's timer, which writes the model, is never more than a few tenths of a ps better off than sign-off's
# on the same extraction, though on some cells it is a few ps worse.
AGREEMENT_PS = 0.5


def fail(message):
    print(f"compare_views: {message}")
    sys.exit(1)


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def model_ports(lib_file):
    """The model's cell name and the direction of each of its pins."""
    if not os.path.isfile(lib_file):
        fail(f"no model {lib_file}")
    text = open(lib_file).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)', text, re.M)
    ports = {}
    for name, direction in re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[name] = direction
    if not cell or not ports:
        fail(f"no cell with pins in {lib_file}")
    return cell.group(1), ports


class Signoff:
    """Sign-off's timing facts of the functional mode at one corner (sta.tsv, in ns), here in ps."""

    def __init__(self, folder, corner):
        self.folder = os.path.join(folder, "timing", "func", corner)
        tsv = os.path.join(self.folder, "sta.tsv")
        if not os.path.isfile(tsv):
            fail(f"no sign-off timing facts {tsv}")
        self.periods = {}
        self.uncertainty = {}
        self.delays = {"set_input_delay": {}, "set_output_delay": {}}
        self.drivers = {}
        self.loads = {}
        self.references = {}
        self.constant = set()
        self.worst = {}
        ended = False
        with open(tsv) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sdc":
                    self.constraint(fields[1:])
                elif fields[0] == "reference":
                    self.references[fields[1]] = (fields[2], float(fields[3]) * 1000)
                elif fields[0] == "slack":
                    self.slack(*fields[1:7])
                elif fields[0] == "port" and (fields[3] == "1" or fields[4] == "1"):
                    self.constant.add(fields[1])
                elif fields[0] == "end":
                    ended = True
        if not ended:
            fail(f"{tsv} stops before its end line, so the sign-off run that wrote it did not finish")
        script = open(os.path.join(self.folder, "sta.tcl")).read()
        listed = re.search(r"set ::so::libs \[list (.*)\]", script)
        self.libraries = re.findall(r'"([^"]+)"', listed.group(1)) if listed else []

    def constraint(self, words):
        command, rest = words[0], words[1:]
        targets = [name.split(":", 1)[1] for name in rest[-1].split()] if rest and ":" in rest[-1] else []
        options = dict(zip(rest, rest[1:]))
        if command == "create_clock":
            self.periods[options["-name"]] = float(options["-period"]) * 1000
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in rest else "hold"
            self.uncertainty[(rest[-1], side)] = float(rest[1]) * 1000
        elif command in self.delays:
            side = "max" if "-max" in rest else "min"
            for port in targets:
                self.delays[command][(port, side)] = (options["-clock"].split(":", 1)[1], float(rest[0]) * 1000)
        elif command == "set_driving_cell":
            for port in targets:
                self.drivers[port] = (options["-lib_cell"], options["-pin"])
        elif command == "set_load":
            for port in targets:
                self.loads[port] = float(options["-pin_load"])

    def slack(self, side, role, at_port, value, end, start):
        """One line per end, with its worst start: a port's figure is the worst of the ends where it is that start."""
        port = end if at_port == "1" else (start if "/" not in start else None)
        if port is None:
            return
        key = (port, "setup" if side == "max" else "hold")
        value = float(value) * 1000
        if key not in self.worst or value < self.worst[key]:
            self.worst[key] = value


def session_facts(path):
    """The report of the session that wrote the model: its own reference registers, the registers near the mean
    clock arrival with their early and late arrivals, and the inputs' worst slack."""
    if not os.path.isfile(path):
        fail(f"no port report {path} beside the model")
    own, near, inputs = {}, {}, {}
    for words in (line.split() for line in open(path)):
        if words and words[0] == "reference":
            own[words[1]] = {"pin": words[2], "early": float(words[3]), "late": float(words[4])}
        elif words and words[0] == "arrival":
            near[(words[1], words[2])] = {"early": float(words[3]), "late": float(words[4])}
        elif words and words[0] == "port":
            for check, value in zip(("setup", "hold"), words[2:4]):
                if value != "-":
                    inputs[(words[1], check)] = float(value)
    return own, near, inputs


def write_harness(work, corner, cell, model_lib, ports, signoff, references):
    buses = {}
    for name, direction in ports.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = found.group(1) if found else name
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if found:
            entry["bits"].append(int(found.group(2)))
    names = sorted(buses)
    netlist = os.path.join(work, f"top_{corner}.v")
    with open(netlist, "w") as stream:
        stream.write(f"module top ({', '.join(names)});\n")
        for base in names:
            bits = buses[base]["bits"]
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            stream.write(f"  {buses[base]['direction']} {width}{base};\n")
        stream.write(f"  {cell} block ({', '.join(f'.{base}({base})' for base in names)});\nendmodule\n")

    # The port drivers' library, from those that sign-off read
    cells = {lib_cell for lib_cell, _ in signoff.drivers.values()}
    libraries = [path for path in signoff.libraries if "INVBUF" in os.path.basename(path)]
    vt = {re.search(r"_ASAP7_75t_(\w+)$", name).group(1) for name in cells if re.search(r"_ASAP7_75t_(\w+)$", name)}
    libraries = [path for path in libraries if any(f"_{'RVT' if v == 'R' else v + 'VT'}_" in path for v in vt)]
    if not libraries:
        fail(f"no library among sign-off's holds the drivers {' '.join(sorted(cells))}")

    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_liberty {model_lib}", f"read_verilog {netlist}", "link_design top"]

    # Clocks from their ports, with the block's uncertainty
    for clock, period in sorted(signoff.periods.items()):
        lines.append(f"create_clock -name {clock} -period {period:.4f} [get_ports {clock}]")
        for side in ("setup", "hold"):
            if (clock, side) in signoff.uncertainty:
                lines.append(f"set_clock_uncertainty -{side} {signoff.uncertainty[(clock, side)]:.4f} [get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")

    # Drivers and loads
    for port, (lib_cell, pin) in sorted(signoff.drivers.items()):
        if port in ports:
            lines.append(f"set_driving_cell -lib_cell {lib_cell} -pin {pin} [get_ports {{{port}}}]")
    for port, load in sorted(signoff.loads.items()):
        if port in ports:
            lines.append(f"set_load -pin_load {load:.4f} [get_ports {{{port}}}]")

    # Budgets counted from the reference register: its late arrival for setup and early one for hold, on inputs and
    # outputs alike, as sign-off takes them
    for command, sign in (("set_input_delay", 1), ("set_output_delay", -1)):
        for (port, side), (clock, budget) in sorted(signoff.delays[command].items()):
            if port in ports:
                arrival = references[clock]["late" if side == "max" else "early"]
                lines.append(f"{command} -clock {clock} -{side} -add_delay {budget + sign * arrival:.4f} "
                             f"[get_ports {{{port}}}]")

    lines += [
        "foreach port [get_ports *] {",
        "  puts \"slack [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]\"",
        "}",
    ]
    script = os.path.join(work, f"top_{corner}.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return script


def time_harness(command, script, log):
    with open(log, "w") as stream:
        status = subprocess.run([command, "-no_init", "-no_splash", "-exit", script], stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        fail(f"the timer stopped on {script}, see {log}")
    slacks = {}
    for name, setup, hold in re.findall(r"^slack (\S+) (\S+) (\S+)$", text, re.M):
        for check, value in (("setup", setup), ("hold", hold)):
            try:
                number = float(value)
            except ValueError:
                continue
            if math.isfinite(number) and abs(number) < 1e9:
                slacks[(name, check)] = number
    if not slacks:
        fail(f"the timer gave no port slack, see {log}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of spce_SS.lib, spce_FF.lib and their port reports")
    parser.add_argument("--signoff", required=True, help="sign-off's folder for the same layout")
    parser.add_argument("--work", required=True, help="folder for the test top and the timer's logs")
    parser.add_argument("--revision", default="base")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--bar", type=float, default=10.0, help="largest optimism allowed (ps)")
    parser.add_argument("--sta", default="sta", help="the timer that reads the models")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    rows = []
    for corner in arguments.corners:
        model_lib = os.path.join(arguments.views, f"spce_{corner}.lib")
        cell, ports = model_ports(model_lib)
        signoff = Signoff(arguments.signoff, corner)
        own, near, session = session_facts(os.path.join(arguments.views, f"timing_func_{corner}_ports.rpt"))

        # The session that wrote the model stands on sign-off's extraction and constraints only if it finds sign-off's
        # reference register at sign-off's mean arrival, and no input that sign-off lists better off than sign-off.
        arrivals = {}
        for clock, (pin, mean) in sorted(signoff.references.items()):
            if (clock, pin) not in near:
                fail(f"{corner}: the port report does not list {pin}, sign-off's reference register of {clock}, near "
                     "the mean clock arrival, so the model's session and sign-off do not time one extraction")
            found = arrivals[clock] = near[(clock, pin)]
            midway = (found["early"] + found["late"]) / 2
            print(f"{corner} {clock}: budgets from {pin}, early {found['early']:.1f} ps, late {found['late']:.1f} ps, "
                  f"midway {midway:.2f} ps (sign-off's mean {mean:.2f} ps)")
            if abs(midway - mean) > AGREEMENT_PS:
                fail(f"{corner}: {clock} reaches {pin} at {midway:.2f} ps in the model's session and at {mean:.2f} ps "
                     "in sign-off's, so they do not time one extraction")

        # The session's input slacks count from its own register: move them to sign-off's.
        for (port, check), value in list(session.items()):
            clock = signoff.delays["set_input_delay"].get((port, "max" if check == "setup" else "min"), (None,))[0]
            if clock in arrivals and clock in own:
                shift = (own[clock]["late"] - arrivals[clock]["late"] if check == "setup"
                         else arrivals[clock]["early"] - own[clock]["early"])
                session[port, check] = value + shift
        for key, value in sorted(signoff.worst.items()):
            if key in session and session[key] > value + AGREEMENT_PS:
                fail(f"{corner}: {key[0]} {key[1]} slack {session[key]:.1f} ps in the model's session and {value:.1f} ps "
                     "in sign-off's")

        script = write_harness(arguments.work, corner, cell, model_lib, ports, signoff, arrivals)
        view = time_harness(arguments.sta, script, os.path.join(arguments.work, f"top_{corner}.log"))

        # Sign-off lists each end with its worst start only, so an input whose every end has a worse start is missing
        # there, and the session that wrote the model gives its slack instead.
        for port, direction in sorted(ports.items()):
            group = group_of(port)
            if group is None or port in signoff.constant:
                continue
            for check in ("setup", "hold"):
                if (port, check) not in view:
                    continue
                if (port, check) in signoff.worst:
                    reference, source = signoff.worst[(port, check)], "sign-off"
                elif direction == "input" and (port, check) in session:
                    reference, source = session[(port, check)], "session"
                else:
                    fail(f"{corner}: no slack of {port} {check} in sign-off's facts or the model's session")
                side = "max" if check == "setup" else "min"
                command = "set_input_delay" if direction == "input" else "set_output_delay"
                budget = signoff.delays[command].get((port, side), (None, float("nan")))[1]
                rows.append((group, corner, arguments.revision, port, check, budget, view[(port, check)], reference, source))

    if not rows:
        fail("no port was compared")

    # A positive difference is the model's optimism.
    print()
    print(f"{'interface':15} {'corner':6} {'revision':8} {'port':16} {'check':5} {'budget':>7} {'model':>9} "
          f"{'sign-off':>9} {'diff':>6}  from")
    failed = 0
    for group, corner, revision, port, check, budget, view, reference, source in rows:
        difference = view - reference
        over = difference > arguments.bar
        failed += over
        print(f"{group:15} {corner:6} {revision:8} {port:16} {check:5} {budget:7.0f} {view:9.1f} {reference:9.1f} "
              f"{difference:6.1f}  {source}{'  FAIL' if over else ''}")

    print()
    print("worst difference by interface, corner and check (ps; positive: the model is optimistic)")
    for name, _ in GROUPS:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                picked = [row for row in rows if row[0] == name and row[1] == corner and row[4] == check]
                if picked:
                    worst = max(picked, key=lambda row: row[6] - row[7])
                    least = min(row[6] - row[7] for row in picked)
                    print(f"summary {arguments.revision} {name:15} {corner} {check:5} {worst[6] - worst[7]:6.1f} at "
                          f"{worst[3]:16} (least {least:6.1f}, {len(picked)} ports)")
    print(f"compare_views: {failed} failed of {len(rows)} arcs, bar {arguments.bar:g} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
