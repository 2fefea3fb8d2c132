# RTL with one control register's reset removed
import os
import sys

# Statement taken out of the reset branch at each level
DAMAGE = {
    "kva_tile": ("rtl/kva_tile_control.sv", "draining <= 1'b0;"),
    "fantail_kva": ("rtl/kva_regs.sv", "s_axi_bvalid <= 1'b0;"),
}

# Copy the damaged file and list the sources with the copy in its place
level, out, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
source, statement = DAMAGE[level]
with open(source) as handle:
    text = handle.read()
if statement not in text:
    sys.exit(f"damage: {statement} not found in {source}")
os.makedirs(out, exist_ok=True)
copy = os.path.join(out, os.path.basename(source))
with open(copy, "w") as handle:
    handle.write(text.replace(statement, "", 1))
if source not in sources:
    sys.exit(f"damage: {source} is not among the sources")
with open(os.path.join(out, "rtl.f"), "w") as handle:
    handle.write("\n".join(copy if name == source else name for name in sources) + "\n")
print(f"damage: first '{statement}' taken out of {source}")
