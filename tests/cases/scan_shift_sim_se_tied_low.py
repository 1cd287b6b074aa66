#!/usr/bin/env python3
# Lane netlist with one scan flop's shift enable tied low

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((?:[^;]*?))\.SE\(([^()]*)\)", re.S)
flops = list(pattern.finditer(text))
if len(flops) < 1000:
    sys.exit(f"{source}: only {len(flops)} scan flops found")
chosen = flops[1000]
text = text[:chosen.start()] + chosen.group(1) + ".SE(1'b0)" + text[chosen.end():]
open(target, "w").write(text)
print(f"tied SE of {chosen.group(2)} low in {target}")
