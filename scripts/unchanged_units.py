# Units of the top level whose RTL a patch leaves alone (unchanged_units.py PATCH TOP_RTL), as a comma list
import re
import sys

patch_path, top_path = sys.argv[1], sys.argv[2]
changed = set(re.findall(r"^\+\+\+ \S*?/rtl/(\w+)\.sv", open(patch_path).read(), re.M))
if not changed:
    sys.exit(f"{patch_path}: no RTL file changed")
units = re.findall(r"^\s*(spce_\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(", open(top_path).read(), re.M | re.S)
if not units:
    sys.exit(f"{top_path}: no unit instances")
print(",".join(sorted(name for module, name in units if module not in changed)))
