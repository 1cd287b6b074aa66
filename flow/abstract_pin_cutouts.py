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
#
# The lane keeps its cuts clear only outside its pins' corridors (a pitch to each side of a pin, where its pin wires
# run: flow/common.tcl, keep_pin_cutouts_clear). On M6 the pins stand two tracks apart, so the corridors cover the
# whole strip, and the lane may run a pin's wire in front of another pin: in run 39 its cu_record[30] jogged on M6
# on the track between the pins cu_record[58] and [56] of u_lane1, 0.04 to 0.13 um inside the edge, the cut showed
# that track free, and the top's cu_record[112] jogged onto it: one LVS short. So, given the lane's routed DEF,
# every lane shape on a cut layer that lies in the cut of a pin of another net goes back into the obstruction,
# clipped to that cut: the abstract then shows the lane's metal where it is.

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


def read_tech(path, layers):
    """Default wire widths of the layers, and each default via's rectangles on them, in um."""
    text = open(path).read()
    widths = {}
    for layer in layers:
        match = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}$", text, re.S | re.M)
        width = match and re.search(r"^\s*WIDTH (\S+) ;", match.group(1), re.M)
        if not width:
            sys.exit(f"{path}: no WIDTH for {layer}")
        widths[layer] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1$", text, re.S | re.M):
        vias[match.group(1)] = via_rects(match.group(2), layers, 1.0)
    return widths, vias


def via_rects(body, layers, scale):
    """The rectangles of a via body (LEF or DEF RECT form) on the given layers."""
    rects = {}
    layer = None
    for token in re.finditer(r"LAYER (\S+) ;|RECT\s+(\S+)\s+\(?\s*(\S+) (\S+) \)?\s*\(?\s*(\S+) (\S+)", body):
        if token.group(1):
            layer = token.group(1)
            continue
        # LEF: "RECT x1 y1 x2 y2" after LAYER; DEF: "RECT M2 ( x1 y1 ) ( x2 y2 )"
        first = token.group(2)
        if re.match(r"^-?[0-9.]+$", first):
            values = [first, token.group(3), token.group(4), token.group(5)]
            on = layer
        else:
            values = [token.group(3), token.group(4), token.group(5), token.group(6)]
            on = first
        if on in layers:
            x1, y1, x2, y2 = (float(value.strip("()")) * scale for value in values)
            rects.setdefault(on, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def read_def_shapes(path, layers, widths, tech_vias):
    """Every routed shape of the DEF on the given layers, as {layer: [(rect, pins of its net)]}, in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"{path}: no UNITS")
    dbu = float(units.group(1))
    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1) if section else "", re.S | re.M):
        name, body = match.groups()
        if "+ VIARULE" in body:
            vias[name] = rule_via_rects(body, layers, dbu)
        else:
            vias[name] = via_rects(body, layers, 1 / dbu)
    shapes = {}
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;\n(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            sys.exit(f"{path}: no {section_name} section")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            body = match.group(2)
            net_pins = frozenset(re.findall(r"\( PIN (\S+) \)", body))
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
                for rect, layer in statement_shapes(statement, layers, widths, vias, dbu):
                    shapes.setdefault(layer, []).append((rect, net_pins))
    return shapes


def rule_via_rects(body, layers, dbu):
    """The metal rectangles of a DEF via given by a via rule."""
    def numbers(key, count):
        match = re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", body)
        if not match:
            sys.exit(f"via rule without {key}: {body}")
        return [int(value) for value in match.group(1).split()]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, cols = numbers("ROWCOL", 2)
    bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
    half_x = (cols * cut_x + (cols - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    rects = {}
    for layer, ex, ey in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
        if layer in layers:
            rects[layer] = [(-(half_x + ex) / dbu, -(half_y + ey) / dbu, (half_x + ex) / dbu, (half_y + ey) / dbu)]
    return rects


def statement_shapes(statement, layers, widths, vias, dbu):
    """The shapes of one routing statement: a wire path, a via, a RECT or a special wire of given width."""
    header = re.match(r"\s*(\S+)\s*(\d+)?", statement)
    layer = header.group(1)
    special_width = header.group(2)
    points = []
    last = [None, None]
    for x, y, ext in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)", statement.split("RECT")[0]):
        last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
        points.append((last[0], last[1], None if ext == "" else int(ext)))
    result = []
    if layer in layers and len(points) >= 2:
        width = int(special_width) if special_width else round(widths[layer] * dbu)
        for (ax, ay, aext), (bx, by, bext) in zip(points, points[1:]):
            half = width / 2
            start = half if aext is None else aext
            end = half if bext is None else bext
            if ay == by:
                x1, x2 = (ax - start, bx + end) if ax <= bx else (bx - end, ax + start)
                rect = (x1, ay - half, x2, ay + half)
            else:
                y1, y2 = (ay - start, by + end) if ay <= by else (by - end, ay + start)
                rect = (ax - half, y1, ax + half, y2)
            result.append((tuple(value / dbu for value in rect), layer))
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    if rect and layer in layers and points:
        x, y = points[-1][:2]
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        result.append((((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu), layer))
    via = re.search(r"\)\s*([A-Za-z]\w*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$", statement.split("RECT")[0].strip())
    if via and via.group(1) not in ("RECT", "MASK") and points:
        name = via.group(1)
        if name not in vias:
            sys.exit(f"via {name} is defined neither in the DEF nor in the technology LEF")
        x, y = points[-1][:2]
        for on, rects in vias[name].items():
            for x1, y1, x2, y2 in rects:
                result.append(((x / dbu + x1, y / dbu + y1, x / dbu + x2, y / dbu + y2), on))
    return result


def foreign_shapes(shapes, cuts, names, cover):
    """The parts of shapes, outside the cuts of their own net's pins, that lie in the cut of a pin of another net."""
    kept = set()
    for rect, net_pins in shapes:
        pieces = [rect]
        for cut, name in zip(cuts, names):
            if name in net_pins:
                pieces = [piece for part in pieces for piece in subtract(part, cut)]
        for cut, name in zip(cuts, names):
            if name in net_pins:
                continue
            for piece in pieces:
                x1, y1 = max(piece[0], cut[0], cover[0]), max(piece[1], cut[1], cover[1])
                x2, y2 = min(piece[2], cut[2], cover[2]), min(piece[3], cut[3], cover[3])
                if x1 < x2 and y1 < y2:
                    kept.add((round(x1, 4), round(y1, 4), round(x2, 4), round(y2, 4)))
    return sorted(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file",
                        help="the lane's routed DEF; its shapes in other pins' cuts stay in the obstruction")
    parser.add_argument("--tech-lef", help="the technology LEF, for wire widths and default vias (with --def)")
    args = parser.parse_args()
    if args.def_file and not args.tech_lef:
        sys.exit("--def needs --tech-lef")
    text = open(args.lef).read()

    # Collect the signal pins' shapes by layer
    pins = {}
    pin_names = {}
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
                pin_names.setdefault(layer, []).append(match.group(1))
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
    shapes = None
    if args.def_file:
        widths, vias = read_tech(args.tech_lef, set(pins))
        shapes = read_def_shapes(args.def_file, set(pins), widths, vias)
    for layer, cover in covers.items():
        pieces = [cover]
        pitch = PITCH_UM[layer]
        depth = DEPTH_PITCHES.get(layer, 3) * pitch
        cuts = []
        for x1, y1, x2, y2 in pins[layer]:
            cut = (x1 - depth, y1 - 2 * pitch, x2 + depth, y2 + 2 * pitch)
            cuts.append(cut)
            pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
        if shapes is not None:
            kept = foreign_shapes(shapes.get(layer, []), cuts, pin_names[layer], cover)
            print(f"{layer}: {len(kept)} lane shapes in other pins' cuts stay in the obstruction")
            pieces += kept
        rects = "\n".join(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in pieces)
        lines[lines.index(f"@{layer}")] = rects
        print(f"cut {len(pins[layer])} pins out of the {layer} obstruction, {len(pieces)} rectangles")
    text = text[:obstruction.start(1)] + "\n".join(lines) + text[obstruction.end(1):]
    open(args.lef, "w").write(text)
    print(f"wrote {args.lef}")


if __name__ == "__main__":
    main()
