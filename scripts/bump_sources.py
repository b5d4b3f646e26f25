#!/usr/bin/env python3
"""The top's supply feed points, on each M9 strap under each bump, from the top's floorplan DEF.

    bump_sources.py FLOORPLAN.def [WIDTH HEIGHT]      print them as TOML for the sign-off configuration
    bump_sources.py --check CONFIG.toml FLOORPLAN.def  compare them with the configuration's [power] sources

The die's size comes from the DEF's DIEAREA unless it is given. --check prints PASS or FAIL with the
points that differ, and exits 1 on a difference, a missing [power] table or an unread file.
"""
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
ORIGINS = {"VDD": (0.0, 0.0), "VSS": (25.0, 25.0)}

def read_def(def_path):
    found = {"VDD": [], "VSS": []}
    net = None
    units = 1000.0
    die = None
    with open(def_path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (float(value) / units for value in match.groups())
                die = (x2 - x1, y2 - y1)
            match = re.match(r"\s*- (VDD|VSS) ", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                width, x1, y1, x2, y2 = (float(value) / units for value in match.groups())
                if x1 == x2:
                    found[net].append((x1, width, min(y1, y2), max(y1, y2)))
    return found, die

def feed_points(found, die_width, die_height):
    result = {}
    for net, (x0, y0) in ORIGINS.items():
        points = []
        for x, width, low, high in sorted(found[net]):
            # A strap is under a bump when it lies wholly within the pad of a bump column of its rail.
            column = x0 + PITCH * round((x - x0) / PITCH)
            if abs(x - column) + width / 2 > PAD / 2 + 1e-6:
                continue
            if column - PAD / 2 < 0 or column + PAD / 2 > die_width:
                continue
            y = y0
            while y + PAD / 2 <= die_height:
                if y - PAD / 2 >= 0:
                    for offset in (-6.0, 0.0, 6.0):
                        point = (x, round(min(max(y + offset, low + 0.5), high - 0.5), 2))
                        if low <= point[1] <= high and abs(point[1] - y) <= PAD / 2 and point not in points:
                            points.append(point)
                y += PITCH
        if not points:
            sys.exit(f"no {net} strap on M9 lies under a bump")
        result[net] = points
    return result

def as_toml(result):
    text = []
    for net, points in result.items():
        text.append(f"sources.{net} = [")
        for index in range(0, len(points), 6):
            text.append("  " + ", ".join(f'["M9", {x:.1f}, {y:.2f}]' for x, y in points[index:index + 6]) + ",")
        text.append("]")
    return "\n".join(text)

def check(config_path, result):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    sources = config.get("power", {}).get("sources")
    if not sources:
        print(f"FAIL feed points: {config_path} has no [power] sources")
        return 1
    failed = 0
    for net, points in result.items():
        given = {(round(float(x), 2), round(float(y), 2)) for layer, x, y in sources.get(net, []) if layer == "M9"}
        others = [entry for entry in sources.get(net, []) if entry[0] != "M9"]
        wanted = {(round(x, 2), round(y, 2)) for x, y in points}
        missing = sorted(wanted - given)
        extra = sorted(given - wanted)
        if missing or extra or others:
            failed += 1
            print(f"FAIL feed points {net}: {len(wanted)} under the bumps, {len(given)} in {config_path}; "
                  f"missing {len(missing)} (first {missing[:3]}), not under a bump {len(extra)} (first {extra[:3]}), "
                  f"off M9 {len(others)}")
        else:
            print(f"PASS feed points {net}: the {len(wanted)} points under the bumps, and no others")
    return 1 if failed else 0

def main(argv):
    if argv and argv[0] == "--check":
        if len(argv) != 3:
            sys.exit(__doc__)
        found, die = read_def(argv[2])
        if die is None:
            sys.exit(f"FAIL feed points: {argv[2]} has no DIEAREA")
        return check(argv[1], feed_points(found, *die))
    if len(argv) not in (1, 3):
        sys.exit(__doc__)
    found, die = read_def(argv[0])
    if len(argv) == 3:
        die = (float(argv[1]), float(argv[2]))
    if die is None:
        sys.exit(f"{argv[0]} has no DIEAREA")
    print(as_toml(feed_points(found, *die)))
    return 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
