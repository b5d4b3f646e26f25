import argparse
import os
import subprocess
import sys

KINDS = {
    ".gds": "layout (GDS)",
    ".lef": "abstract (LEF)",
    ".lib": "timing (Liberty)",
    ".v": "netlist",
    ".spef": "parasitics (SPEF)",
    ".sdc": "constraints (SDC)",
}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")


def describe(name):
    stem, extension = os.path.splitext(name)
    if extension not in KINDS:
        sys.exit(f"views_table.py: no kind of view for {name}")
    words = stem.split("_")
    corner = next((CORNERS[word] for word in words if word in CORNERS), "all")
    mode = next((word for word in words if word in MODES), "all")
    # The partition's timing view holds the shift mode's scan_clk arcs beside the functional ones.
    if extension == ".lib":
        mode = "func and shift"
    return KINDS[extension], corner, mode


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "FILE"))
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# A file handed off with both levels, such as the partition's netlist, gets one row naming both.
levels = {}
for level, *files in arguments.level:
    for path in files:
        levels.setdefault(path, []).append(level)

rows = [("file", "level", "view", "corner", "mode", "bytes")]
for path, owners in levels.items():
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"views_table.py: {path} is missing or empty")
    name = os.path.basename(path)
    rows.append((f"``{name}``", ", ".join(owners), *describe(name), f"{os.path.getsize(path):,}"))

commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
source = f"commit {commit}{' with local changes' if changed else ''}" if commit else "a tree outside git"

text = [
    "Hand-off views",
    "==============",
    "",
    f"Built by ``make views`` from {source}.",
    "",
    *table(rows),
    "",
    "The three SPEF files of a level come from the same ASAP7 extraction rules,",
    "which have a single model, so they hold the same parasitics. The SDC files",
    "source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so the",
    "reading tool needs that file at the same path.",
    "",
]
with open(arguments.output, "w") as output:
    output.write("\n".join(text))
print(f"{arguments.output}: {len(rows) - 1} views")
