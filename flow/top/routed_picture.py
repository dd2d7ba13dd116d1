"""Picture of a routed level: tiles, SRAMs, standard cells and spare groups, with the upper routing drawn over them."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.collections import LineCollection
from matplotlib.patches import Rectangle
import numpy


def fail(message):
    print(f"routed_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    units = None
    die = None
    blocks = []
    cells = []
    spares = {}
    wires = {layer: [] for layer in args.layers}
    section = None
    layer = None
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else "special"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = component.match(line)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    fail(f"no LEF size for {master}")
                if master.startswith(("edgecheck_tile", "fakeram")):
                    blocks.append((name, master, float(x), float(y), orient))
                elif name.startswith("spare_"):
                    group = name.split("_")[1]
                    cell_width, cell_height = sizes[master]
                    spares.setdefault(group, []).append((float(x), float(y), cell_width, cell_height))
                elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    cells.append((float(x), float(y)))
            elif section == "nets":
                words = line.split()
                if "ROUTED" in words or (words and words[0] == "NEW"):
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    layer = words[start]
                    if layer not in wires:
                        continue
                    ends = point.findall(line)
                    if len(ends) >= 2:
                        (x0, y0), (x1, y1) = ends[0], ends[1]
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires[layer].append(((float(x0), float(y0)), (float(x1), float(y1))))
    if units is None or die is None:
        fail("the DEF has no UNITS or DIEAREA line")
    if not cells:
        fail("no standard cells found")

    scale = 1.0 / units
    width, height = die[2] * scale, die[3] * scale
    figure, axes = plt.subplots(figsize=(8, 8 * height / width), dpi=110)
    axes.set_facecolor("black")
    axes.add_patch(Rectangle((0, 0), width, height, fill=False, edgecolor="white", linewidth=0.8))

    positions = numpy.array(cells) * scale
    density, xs, ys = numpy.histogram2d(positions[:, 0], positions[:, 1], bins=(int(width / 2), int(height / 2)),
                                        range=((0, width), (0, height)))
    axes.imshow(numpy.ma.masked_equal(density.T, 0), origin="lower", extent=(0, width, 0, height), cmap="Greys_r",
                alpha=0.9, interpolation="nearest")

    for name, master, x, y, orient in blocks:
        block_width, block_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        tile = master.startswith("edgecheck_tile")
        axes.add_patch(Rectangle((x * scale, y * scale), block_width, block_height,
                                 facecolor="#3b6ea5" if tile else "#c8782a", edgecolor="white", linewidth=0.5,
                                 alpha=0.85))
        if tile:
            axes.text(x * scale + block_width / 2, y * scale + block_height / 2, name, color="white", ha="center",
                      va="center", fontsize=8)

    # Spare groups: each group's outline, so that one stands out however small
    for group, members in spares.items():
        left = min(x for x, y, w, h in members) * scale
        bottom = min(y for x, y, w, h in members) * scale
        right = max(x * scale + w for x, y, w, h in members)
        top = max(y * scale + h for x, y, w, h in members)
        axes.add_patch(Rectangle((left - 1, bottom - 1), right - left + 2, top - bottom + 2, fill=False,
                                 edgecolor="#7CFC00", linewidth=1.0))

    colours = {"M5": "#f2c14e", "M6": "#e05a8a", "M7": "#63d2ff"}
    for layer, segments in wires.items():
        if segments:
            lines = numpy.array(segments) * scale
            axes.add_collection(LineCollection(lines, colors=colours.get(layer, "yellow"), linewidths=0.15,
                                               alpha=0.35, label=layer))

    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect("equal")
    axes.set_xlabel("um")
    title = args.title or "tiles (blue), SRAMs (orange), spine cells (grey)"
    axes.set_title(f"{title}, spare groups (green), {' and '.join(args.layers)} wires", fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"routed_picture: {len(blocks)} macros, {len(cells)} cells, {len(spares)} spare groups, "
          + ", ".join(f"{len(segments)} {layer} segments" for layer, segments in wires.items()) + f" into {args.out}")


if __name__ == "__main__":
    main()
