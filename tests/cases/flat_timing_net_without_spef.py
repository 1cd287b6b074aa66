#!/usr/bin/env python3
# Top parasitics with one loaded net left out

import re
import sys

source, target = sys.argv[1], sys.argv[2]
names = {}
removed = None
with open(source) as spef:
    text = spef.read()

# Read the name map
for index, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*D_NET", 1)[0], flags=re.MULTILINE):
    names[f"*{index}"] = name

# Drop the first net with a cell driver and a cell load
blocks = re.split(r"(?m)^(?=\*D_NET )", text)
for number, block in enumerate(blocks):
    if not block.startswith("*D_NET ") or removed is not None:
        continue
    connections = block.split("*CONN", 1)[-1].split("*CAP", 1)[0]
    if re.search(r"^\*I \S+ O\b", connections, flags=re.MULTILINE) and \
            re.search(r"^\*I \S+ I\b", connections, flags=re.MULTILINE):
        net = block.split()[1]
        removed = names.get(net, net)
        blocks[number] = ""
if removed is None:
    sys.exit(f"{source}: no net with a cell driver and a cell load")

with open(target, "w") as output:
    output.write("".join(blocks))
print(f"removed net {removed} from {target}")
