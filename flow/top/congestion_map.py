"""Congestion map of a top stage: the gcell edges over capacity from global routing, over the tiles and macros."""

import argparse
import collections
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    blocks = []
    in_components = False
    for line in open(path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((found.group(1), found.group(2), int(found.group(3)) / units,
                               int(found.group(4)) / units, width, height))
    if die is None:
        raise SystemExit(f"congestion_map: no DIEAREA in {path}")
    return die, blocks


def read_report(path):
    edges = []
    sources = []
    for line in open(path):
        found = re.search(r"srcs: (.*)", line)
        if found:
            sources = found.group(1).split()
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            edges.append(([float(value) for value in found.groups()], capacity, usage, sources))
    return edges


def bus_name(source):
    name = source.split(":", 1)[-1].replace("\\", "")
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, lef_sizes(args.lef))
    edges = read_report(args.report)

    figure, axes = plt.subplots(figsize=(9, 9 * (die[3] - die[1]) / (die[2] - die[0]) + 0.6))
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, color="black"))
    for name, master, x, y, width, height in blocks:
        tile = master.startswith("edgecheck_tile")
        axes.add_patch(Rectangle((x, y), width, height, color="#c8d8e8" if tile else "#b8e0a0", alpha=0.8))
        owner = {"u_edge_queue": "queue", "u_vertex_table": "vertex", "u_tree": "tree"}.get(name.split(".")[0], "")
        index = re.findall(r"\[(\d+)\\?\]", name)
        label = name if tile else f"{owner} {index[0] if index else ''}"
        axes.text(x + width / 2, y + height / 2, label, ha="center", va="center", fontsize=6,
                  rotation=0 if tile else 90)

    overflow = 0
    worst = max([usage - capacity for _, capacity, usage, _ in edges] or [1])
    buses = collections.Counter()
    for (x0, y0, x1, y1), capacity, usage, sources in edges:
        over = usage - capacity
        overflow += over
        pad = 1.5
        axes.add_patch(Rectangle((x0 - pad, y0 - pad), x1 - x0 + 2 * pad, y1 - y0 + 2 * pad,
                                 color=plt.cm.autumn_r(0.3 + 0.7 * over / worst), linewidth=0))
        for source in sources:
            buses[bus_name(source)] += 1

    axes.set_xlim(die[0] - 5, die[2] + 5)
    axes.set_ylim(die[1] - 5, die[3] + 5)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.title} {len(edges)} gcell edges over capacity by {overflow} tracks".strip(), fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)

    print(f"congestion_map: {len(edges)} gcell edges over capacity by {overflow} tracks")
    for bus, count in buses.most_common(12):
        print(f"  {count:5d}  {bus}")


if __name__ == "__main__":
    main()
