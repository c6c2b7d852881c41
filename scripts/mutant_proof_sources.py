#!/usr/bin/env python3
"""Copies of the revision's RTL with one of seed 7's surviving mutants written into the source.

Usage: mutant_proof_sources.py RTL_DIR OUT_DIR NUMBER|control

The mutation sits where sign-off's mutant check put it (its mutants.csv gives line, bit and replacement). Mutants 26
and 27 change lane 2 alone, so the copy of spce_lanes passes a parameter to lane 2's interpolator and to no other.
Every edit must match its text exactly once, or the script stops and writes nothing.
"""
import shutil
import sys
from pathlib import Path

LANE_PARAMETER = [
    ("spce_lanes.sv",
     "    spce_lane #(\n      .CHAIN_INVERTED ((l + 1) % 2 == 1)\n    ) u_lane (",
     "    spce_lane #(\n      .CHAIN_INVERTED ((l + 1) % 2 == 1),\n      .MUTANT         (l == 2)\n    ) u_lane ("),
    ("spce_lane.sv",
     "  parameter bit CHAIN_INVERTED = 1'b0\n) (",
     "  parameter bit CHAIN_INVERTED = 1'b0,\n  parameter bit MUTANT = 1'b0\n) ("),
    ("spce_lane.sv",
     "  spce_interp u_interp (",
     "  spce_interp #(\n    .MUTANT (MUTANT)\n  ) u_interp ("),
    ("spce_interp.sv",
     "module spce_interp (",
     "module spce_interp #(\n  parameter bit MUTANT = 1'b0\n) ("),
]

# Mutant 26: spce_interp.sv line 107, early row 5, bit 1 of the 3-bit entry that the comparison reads is inverted
MUTANT_26 = [
    ("spce_interp.sv",
     "      if (EARLY_PICK[option][r] >= 0) begin\n        enables[3*r + EARLY_PICK[option][r]] = 1'b1;",
     "      if ((MUTANT && r == 5) ? ($signed(3'(EARLY_PICK[option][r]) ^ 3'b010) >= 0)\n"
     "                             : (EARLY_PICK[option][r] >= 0)) begin\n"
     "        enables[3*r + EARLY_PICK[option][r]] = 1'b1;"),
]

# Mutant 27: spce_interp.sv line 86, late row 5 of the constant, bit 1 of the shift held at 1 below a shift of 12
MUTANT_27 = [
    ("spce_interp.sv",
     "  function automatic int coefficient(",
     "  function automatic int shift_mutated(input int digit);\n"
     "    int shift;\n"
     "    shift = shift_of(digit);\n"
     "    return shift < 12 ? (shift | 2) : shift;\n"
     "  endfunction\n\n"
     "  function automatic int coefficient("),
    ("spce_interp.sv",
     "        total -= 32767 << shift_of(LATE_DIGIT[r][LATE_PICK[option][r]]);",
     "        total -= 32767 << ((MUTANT && r == 5) ? shift_mutated(LATE_DIGIT[r][LATE_PICK[option][r]])\n"
     "                                              : shift_of(LATE_DIGIT[r][LATE_PICK[option][r]]));"),
]

# Mutant 101: spce_apb.sv line 79, the capture condition of the request's address, write flag and data stuck at 1
MUTANT_101 = [
    ("spce_apb.sv",
     "    if (access && !req) begin\n      req_addr <= apb_paddr[11:2];",
     "    if (1'b1) begin\n      req_addr <= apb_paddr[11:2];"),
]

# Control: mutant 27's change moved to early row 4, whose digit -1 lane 2 takes only at offsets 2 and 3. The constant
# then differs at those offsets, so a proof with lane 2's registers free must fail on it.
CONTROL = [
    MUTANT_27[0],
    ("spce_interp.sv",
     "        total -= 32767 << shift_of(EARLY_DIGIT[r][EARLY_PICK[option][r]]);",
     "        total -= 32767 << ((MUTANT && r == 4) ? shift_mutated(EARLY_DIGIT[r][EARLY_PICK[option][r]])\n"
     "                                              : shift_of(EARLY_DIGIT[r][EARLY_PICK[option][r]]));"),
]

EDITS = {
    "26": LANE_PARAMETER + MUTANT_26,
    "27": LANE_PARAMETER + MUTANT_27,
    "101": MUTANT_101,
    "control": LANE_PARAMETER + CONTROL,
}


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in EDITS:
        sys.exit(__doc__)
    source, out, number = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]

    texts = {}
    for name, old, new in EDITS[number]:
        text = texts.get(name) or (source / name).read_text()
        if text.count(old) != 1:
            sys.exit(f"mutant {number}: {name}: the text to change occurs {text.count(old)} times, not once")
        texts[name] = text.replace(old, new)

    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    for name, text in texts.items():
        (out / name).write_text(text)
    print(f"mutant {number}: {', '.join(sorted(texts))} changed in {out}")


if __name__ == "__main__":
    main()
