# RTL with the scale buffer's clock gate on the inverted clock
import os
import re
import sys

SOURCE = "rtl/kva_scale_buffer.sv"

# Find the clock of the gate instance
out, sources = sys.argv[1], sys.argv[2:]
if SOURCE not in sources:
    sys.exit(f"damage: {SOURCE} is not among the sources")
with open(SOURCE) as handle:
    text = handle.read()
pattern = re.compile(r"(kva_clock_gate\s+u_gate\s*\(\s*\.clk\s*\()clk(\))")
damaged, count = pattern.subn(r"\1~clk\2", text, count=1)
if count != 1:
    sys.exit(f"damage: the clock of u_gate not found in {SOURCE}")

# Copy the damaged file and list the sources with the copy in its place
os.makedirs(out, exist_ok=True)
copy = os.path.join(out, os.path.basename(SOURCE))
with open(copy, "w") as handle:
    handle.write(damaged)
with open(os.path.join(out, "rtl.f"), "w") as handle:
    handle.write("\n".join(copy if name == SOURCE else name for name in sources) + "\n")
print(f"damage: u_gate of {SOURCE} clocked by ~clk")
