#!/usr/bin/env python3
# Top parasitics with every capacitance twenty times too large

import sys

source, target = sys.argv[1], sys.argv[2]
section = None
scaled = 0
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * 20:g}\n"
        elif section == "*CAP" and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * 20:g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        output.write(line)
if scaled == 0:
    sys.exit(f"{source}: no capacitance found")
print(f"scaled {scaled} capacitances in {target}")
