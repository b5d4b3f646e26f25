#!/usr/bin/env python3
"""Block a hardened partition's interior in its exact abstract, and keep its true shapes along the edges.

write_abstract_lef without bloating lists every shape of the routed partition as an obstruction. The top's
router may then thread wires through gaps deep inside the partition, where the abstract has no cuts, so on
each routing layer below the partition's top layer this script replaces the shapes that lie wholly inside
an inner rectangle (the block less a rim) by that rectangle. Within the rim the exact shapes stay, so wires
reach the edge pins with the clearances that the real layout has. With the partition blocked whole and
notches cut around its pins, the top's router left about 11,000 markers at the pin edges; with these
shapes, 48 at six pins of each partition, and notches cut into them as well made 7,194 (runs, record r12).
Implant layers, which the router does not read, are left out, and every shape is clipped to the block.
An obstruction that is a pin's own wire (inside the pin, or in line with it and touching it) joins the pin.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="exact abstract from write_abstract_lef")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--rim", type=float, default=1.0, help="width of the edge band that keeps exact shapes, um")
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5", help="layers whose interior is blocked")
    parser.add_argument("--supply-segment", type=float, default=1.08,
                        help="length of the pieces added along each supply strap, um (0 adds none)")
    options = parser.parse_args()
    blocked = options.layers.split(",")
    text = open(options.lef).read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{options.lef}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    rim = options.rim
    if not 0 < rim < min(width, height) / 2:
        sys.exit(f"{options.lef}: a rim of {rim} um does not fit a {width} x {height} um block")
    inner = (rim, rim, width - rim, height - rim)

    # The pins' shapes, by layer, as lists that the merge below may widen.
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                pins.setdefault(layer, []).append([pin.group(1), pin.start(2), list(map(float, rect)), list(map(float, rect))])

    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        sys.exit(f"{options.lef}: no OBS")
    indent = obs.group(1)
    lines = [f"{indent}OBS"]
    kept = merged = joined = 0
    seen = set()
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obs.group(2)):
        if not re.fullmatch(r"(M|V)\d", layer):
            continue
        seen.add(layer)
        lines.append(f"{indent}  LAYER {layer} ;")
        if layer in blocked:
            lines.append(f"{indent}   RECT {inner[0]:.3f} {inner[1]:.3f} {inner[2]:.3f} {inner[3]:.3f} ;")
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            x1, y1, x2, y2 = map(float, rect)
            x1, y1, x2, y2 = max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)
            if x2 <= x1 or y2 <= y1:
                continue
            if layer in blocked and x1 >= inner[0] and y1 >= inner[1] and x2 <= inner[2] and y2 <= inner[3]:
                merged += 1
                continue
            if join_pin(pins.get(layer, []), (x1, y1, x2, y2)):
                joined += 1
                continue
            kept += 1
            lines.append(f"{indent}   RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    lines.append(f"{indent}END")
    missing = [layer for layer in blocked if layer not in seen]
    if missing:
        sys.exit(f"{options.lef}: no obstruction on {', '.join(missing)}")
    # Widened pin shapes are written back from the last pin to the first, each within its own PIN block.
    head = text[:obs.start()]
    grown_shapes = sorted((shape for shapes in pins.values() for shape in shapes if shape[3] != shape[2]),
                          key=lambda shape: shape[1], reverse=True)
    for name, start, original, grown in grown_shapes:
        pattern = r"RECT\s+" + r"\s+".join(re.escape(f"{v:g}") for v in original) + r"\s*;"
        found = re.compile(pattern).search(head, start)
        end = re.compile(r"^\s*END " + re.escape(name) + r"\s*$", re.M).search(head, start)
        if not found or not end or found.start() > end.start():
            sys.exit(f"{options.lef}: pin {name}: shape {' '.join(f'{v:g}' for v in original)} not found")
        head = head[:found.start()] + "RECT  " + " ".join(f"{v:.3f}" for v in grown) + " ;" + head[found.end():]
    head, pieces = split_supply_pins(head, options.supply_segment)
    result = head + "\n".join(lines) + "\n" + text[obs.end():].lstrip("\n")
    header = (f"# Generated by flow/common/partition_lef.py from {options.lef}: interior blocked on "
              f"{', '.join(blocked)} beyond a {rim} um rim\n")
    open(options.output, "w").write(header + result)
    print(f"{options.output}: {merged} inner shapes replaced by the interior on {', '.join(blocked)}, "
          f"{joined} shapes of the pins' own wires joined to the pins, {kept} edge shapes kept, "
          f"{pieces} pieces added along the supply straps")


def split_supply_pins(text, length):
    """Add to each supply strap of a pin abutting pieces of the given length; the metal stays the same.

    The static drop analysis joins a block's current to the centre of each of its supply pin shapes. A strap
    given whole takes the partition's current in at its middle, up to 6 um from the top's nearest M7 strap
    along a 32 nm wire (runs, record r16); with the pieces, the current enters along the strap, as the
    partition draws it through its own grid. The whole strap stays as the first shape, because the grid
    builder cuts a via at a piece's end down to the piece (seven cuts became five)."""
    if length <= 0:
        return text, 0
    count = 0

    def split_pin(pin):
        nonlocal count
        if not re.search(r"^\s*USE (POWER|GROUND) ;", pin.group(0), re.M):
            return pin.group(0)

        def split_rect(rect):
            nonlocal count
            x1, y1, x2, y2 = map(float, rect.groups()[1:])
            along_x = x2 - x1 >= y2 - y1
            span = (x2 - x1) if along_x else (y2 - y1)
            steps = max(1, round(span / length))
            edges = [(x1 if along_x else y1) + span * step / steps for step in range(steps + 1)]
            count += steps
            shapes = [rect.group(0)]
            for start, end in zip(edges, edges[1:]):
                box = (start, y1, end, y2) if along_x else (x1, start, x2, end)
                shapes.append(rect.group(1) + "RECT  " + " ".join(f"{v:.3f}" for v in box) + " ;")
            return "\n".join(shapes)

        return re.sub(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", split_rect,
                      pin.group(0), flags=re.M)

    text = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$", split_pin, text, flags=re.M | re.S)
    return text, count


def join_pin(shapes, rect):
    """Join an obstruction to a pin when it is the pin's own wire: inside the pin, or in line with it and touching it.

    The partition's wire to a pin overlaps the pin and may run a little past its inner end. Left as an obstruction,
    it stands as a foreign shape against the top's wire on the pin, and the router's checker reports end-of-line
    keep-out at the pin's end (runs, record r15). Merged, the pin covers the metal that is really of its net."""
    x1, y1, x2, y2 = rect
    for shape in shapes:
        px1, py1, px2, py2 = shape[3]
        if x1 >= px1 and y1 >= py1 and x2 <= px2 and y2 <= py2:
            return True
        upright = px2 - px1 < py2 - py1
        if upright and (x1, x2) == (px1, px2) and y1 <= py2 and y2 >= py1:
            shape[3] = [px1, min(py1, y1), px2, max(py2, y2)]
            return True
        if not upright and (y1, y2) == (py1, py2) and x1 <= px2 and x2 >= px1:
            shape[3] = [min(px1, x1), py1, max(px2, x2), py2]
            return True
    return False


if __name__ == "__main__":
    main()
