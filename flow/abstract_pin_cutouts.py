#!/usr/bin/env python3
"""Abstract pin cutouts"""

# write_abstract_lef -bloat_occupied_layers covers each occupied layer with one obstruction over the whole block,
# its own pins included, and the top's pin access then finds no access point for some of them (DRT-0073). This
# rewrites the LEF in place with each signal pin cut out of its layer's obstruction, two track pitches to each
# side and, past the pin's inner end, three pitches on M4 and one on M6. A cut of one pitch all round still left the
# M4 pins without an access point, since M4's end-of-line keep-out reaches past it. On M6 the pins stand 0.128 um
# apart, so their cuts merge into one strip along the edge, and three pitches past the pins left a strip 0.192 um
# wide behind them, where the top's router ran other nets' wires: a cu_record wire there kept a spacing marker
# against u_lane2 through the hold change's routing (runs 31 and 34). One pitch leaves no room for a wire there.

import argparse
import re
import sys

PITCH_UM = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
# Track pitches cut past a pin's inner end, by layer
DEPTH_PITCHES = {"M6": 1}


def subtract(rect, cut):
    """Split rect into the pieces outside cut."""
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    pieces = []
    if cy1 > y1:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2:
        pieces.append((x1, cy2, x2, y2))
    top, bottom = max(y1, cy1), min(y2, cy2)
    if cx1 > x1:
        pieces.append((x1, top, cx1, bottom))
    if cx2 < x2:
        pieces.append((cx2, top, x2, bottom))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    args = parser.parse_args()
    text = open(args.lef).read()

    # Collect the signal pins' shapes by layer
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect_match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect_match and layer in PITCH_UM:
                pins.setdefault(layer, []).append(tuple(float(value) for value in rect_match.groups()))
    count = sum(len(shapes) for shapes in pins.values())
    print(f"found {count} signal pin shapes on {', '.join(sorted(pins))}")
    if not count:
        sys.exit("no signal pin shapes found")

    # Cut the pins out of each layer's obstruction
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obstruction:
        sys.exit("the LEF has no OBS section")
    lines = []
    layer = None
    covers = {}
    for line in obstruction.group(1).splitlines():
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        rect_match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
            lines.append(line)
        elif rect_match and layer in pins:
            if layer in covers:
                sys.exit(f"the {layer} obstruction is not one cover rectangle; was the LEF cut already?")
            covers[layer] = tuple(float(value) for value in rect_match.groups())
            lines.append(f"@{layer}")
        else:
            lines.append(line)
    if set(covers) != set(pins):
        sys.exit(f"pins on {sorted(pins)} but cover obstructions on {sorted(covers)}")
    for layer, cover in covers.items():
        pieces = [cover]
        pitch = PITCH_UM[layer]
        depth = DEPTH_PITCHES.get(layer, 3) * pitch
        for x1, y1, x2, y2 in pins[layer]:
            cut = (x1 - depth, y1 - 2 * pitch, x2 + depth, y2 + 2 * pitch)
            pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
        rects = "\n".join(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in pieces)
        lines[lines.index(f"@{layer}")] = rects
        print(f"cut {len(pins[layer])} pins out of the {layer} obstruction, {len(pieces)} rectangles")
    text = text[:obstruction.start(1)] + "\n".join(lines) + text[obstruction.end(1):]
    open(args.lef, "w").write(text)
    print(f"wrote {args.lef}")


if __name__ == "__main__":
    main()
