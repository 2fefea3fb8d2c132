# Scan chain with one link cut
import re
import sys

LINK = 1000

# Tie the scan input of one flop low, which cuts its chain in two
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SI\(([^()]*)\)", text))
flop = flops[LINK]
start, end = flop.span(2)
with open(target, "w") as handle:
    handle.write(text[:start] + "1'b0" + text[end:])
print(f"damage: scan input of {flop.group(1)} tied low in place of {flop.group(2)}")
