#!/usr/bin/env python3
# Lane netlist with one logic gate's input moved onto scan_in[0]

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(NAND2x\w*_ASAP7_75t_\w+\s+(\S+)\s*\((?:[^;]*?))\.A\(([^()]*)\)", re.S)
gates = list(pattern.finditer(text))
if len(gates) < 10:
    sys.exit(f"{source}: only {len(gates)} NAND2 gates found")
chosen = gates[len(gates) // 2]
text = text[:chosen.start()] + chosen.group(1) + ".A(scan_in[0])" + text[chosen.end():]
open(target, "w").write(text)
print(f"moved input A of {chosen.group(2)} onto scan_in[0] in {target}")
