"""Copy of a netlist whose cost-unit clock gate is held open: its ENA pin is tied high (gate_bad.py NETLIST OUT)."""
import re
import sys

netlist_path, out_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

# The gate cell keeps its flat name in every netlist, whatever size the layout gave it.
cell = re.search(r"ICGx\w+\s+\\u_cost\.u_gate\.u_icg\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit(f"{netlist_path}: no cell u_cost.u_gate.u_icg")
ports, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", cell.group(1))
if count != 1:
    sys.exit(f"{netlist_path}: u_cost.u_gate.u_icg has {count} ENA connections")
open(out_path, "w").write(text[:cell.start(1)] + ports + text[cell.end(1):])
print(f"gate_bad: ENA of u_cost.u_gate.u_icg tied high in {out_path}")
