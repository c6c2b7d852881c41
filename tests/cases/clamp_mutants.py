#!/usr/bin/env python3
"""Copies of the row-clamping revision's RTL with faults that the HEIGHT sweep of its bench must catch."""

import argparse
import shutil
import sys
from pathlib import Path

# Each fault is one edit of the patched RTL, and the line that the bench prints when its own checks catch it
MUTANTS = {
    "clean": None,
    # part of HEIGHT loads in the cycle of the write, a cycle early, so a job transferred in the next cycle gets a
    # count from the new height's high bits and the old one's low bits
    "mixed_count": (
        "spce_regs.sv",
        "    end else if (height_strobe) begin\n"
        "      height_q <= wdata_q[12:0];\n"
        "    end\n",
        "    end else if (height_write) begin\n"
        "      height_q[12:7] <= wdata_q[12:7];\n"
        "    end else if (height_strobe) begin\n"
        "      height_q[6:0] <= wdata_q[6:0];\n"
        "    end\n",
        "matches neither height",
    ),
    # job control holds jobs as if HEIGHT were never written
    "no_hold": (
        "spce_job_ctrl.sv",
        "    end else if (accept_q || height_hold) begin\n",
        "    end else if (accept_q) begin\n",
        "no HEIGHT write held back a waiting job",
    ),
}


def prepare(source, out, rtl_files):
    models = sorted((source / "tb" / "models").glob("*.v"))
    if not rtl_files or not models:
        sys.exit("clamp_mutants: no RTL files or no macro models given")
    for name, fault in MUTANTS.items():
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(source / "rtl", folder / "rtl")
        if fault:
            path = folder / "rtl" / fault[0]
            text = path.read_text()
            if text.count(fault[1]) != 1:
                sys.exit(f"clamp_mutants: the text that {name} changes is not in {path} exactly once")
            path.write_text(text.replace(fault[1], fault[2]))
        lines = [str(source / "tb" / "spce_tb.sv")]
        lines += [str(folder / "rtl" / Path(file).name) for file in rtl_files]
        lines += [f"-v {model}" for model in models]
        (folder / "sim.f").write_text("\n".join(lines) + "\n")


def judge(out, names):
    failed = 0
    for name in names:
        folder = out / name
        try:
            status = int((folder / "status").read_text())
            log = (folder / "run.log").read_text()
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: no result ({error})")
            failed += 1
            continue
        verdicts = [line for line in log.splitlines() if line.startswith("BENCH ")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        fault = MUTANTS[name]
        if fault is None:
            good = status == 0 and verdict == "BENCH PASS"
            what = f"exit {status}, {verdict}"
        else:
            caught = fault[3] in log
            good = status != 0 and verdict == "BENCH FAIL" and caught
            what = f"exit {status}, {verdict}, {'caught' if caught else 'not caught'} by the bench: {fault[3]}"
        print(f"{'ok' if good else 'FAIL'} {name}: {what}")
        failed += not good
    print(f"clamp_mutants: {len(names) - failed} of {len(names)} as expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="faults of the row clamp for its bench")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare", help="write a patched copy of the RTL and a file list for each mutant")
    make.add_argument("source", type=Path, help="the revision's patched sources")
    make.add_argument("out", type=Path)
    make.add_argument("rtl_files", nargs="*", help="the revision's RTL files in design order")
    check = commands.add_parser("judge", help="read each copy's exit status and log")
    check.add_argument("out", type=Path)
    check.add_argument("names", nargs="+", choices=list(MUTANTS))
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args.source, args.out, args.rtl_files)
        return 0
    return judge(args.out, args.names)


if __name__ == "__main__":
    sys.exit(main())
