import math
import re
import sys

SITE = 0.054
ROW = 0.27
TRACK_GRID_X = 0.432
# SDFHx1 against DFFHQNx1, the same at every drive strength
SCAN_AREA_PER_REGISTER = 0.3645 - 0.2916
# two 12.096 um channels and the 48 um spine, in whole sites
SPINE_AND_CHANNELS = 1337 * SITE
CHANNEL = 12.0
PARTITIONS = 8
PARTITION_MARGIN_X = 20 * SITE
PARTITION_MARGIN_Y = 8 * ROW
TOP_MARGIN = 8 * ROW


def floor_to(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def top_height(width):
    return floor_to(3 * width, ROW)


def partition_height(width):
    column_room = top_height(width + SPINE_AND_CHANNELS) - (PARTITIONS + 1) * CHANNEL
    return floor_to(column_room / PARTITIONS, ROW)


def synthesis_figures(path):
    figures = {}
    with open(path) as results:
        for line in results:
            match = re.match(r"^(area|registers)\s+([0-9.]+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if set(figures) != {"area", "registers"}:
        sys.exit(f"outline: no area or register count in {path}")
    return figures


# The outline is the one of RTL freeze, which the specification's goals bound
# (fha_port at most 15,780 um2, fha_top at most 202,971 um2): 435 tracks wide,
# as tall as the top's column allows. At freeze it was the smallest outline
# whose core took the synthesized cells and SRAMs, with every register as its
# scan twin, at 62% utilization. A later netlist must fit it at 63% at most;
# the fha_eb peak fix of run r6 needed 62.2%, where the rule of 62% would have
# widened the partition by two tracks and both levels past their goals.
FROZEN_PARTITION_TRACKS = 435
MAX_UTILIZATION = 0.63


def partition(results_path):
    figures = synthesis_figures(results_path)
    cells = figures["area"] + figures["registers"] * SCAN_AREA_PER_REGISTER
    width = FROZEN_PARTITION_TRACKS * TRACK_GRID_X
    height = partition_height(width)
    core_area = (width - 2 * PARTITION_MARGIN_X) * (height - 2 * PARTITION_MARGIN_Y)
    if cells > MAX_UTILIZATION * core_area:
        sys.exit(f"outline: {cells:.1f} um2 of cells fill {100 * cells / core_area:.2f}% of the frozen core "
                 f"({core_area:.1f} um2), over {100 * MAX_UTILIZATION:.0f}%")
    die = (0, 0, width, height)
    core = (PARTITION_MARGIN_X, PARTITION_MARGIN_Y, width - PARTITION_MARGIN_X, height - PARTITION_MARGIN_Y)
    return die, core


# the column of partitions, two channels and the spine, three times as tall as wide
def top(lef_path):
    with open(lef_path) as lef:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.MULTILINE)
    if not match:
        sys.exit(f"outline: no SIZE in {lef_path}")
    width = round((float(match.group(1)) + SPINE_AND_CHANNELS) / SITE) * SITE
    height = top_height(width)
    die = (0, 0, width, height)
    core = (TOP_MARGIN, TOP_MARGIN, width - TOP_MARGIN, height - TOP_MARGIN)
    return die, core


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("partition", "top") or sys.argv[3] not in ("die", "core"):
        sys.exit("usage: outline.py partition RESULTS|top LEF die|core")
    die, core = partition(sys.argv[2]) if sys.argv[1] == "partition" else top(sys.argv[2])
    box = die if sys.argv[3] == "die" else core
    print(" ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box))


main()
