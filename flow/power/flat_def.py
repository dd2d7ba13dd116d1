#!/usr/bin/env python3
# The engine's supply network flat: the top's DEF with each tile instance replaced by the tile's own cells and
# supply wires, moved to its place, for a drop analysis across both levels (review finding S2).
#
# Only what the drop analysis reads is written: vias, the cells that draw power, and the two supply nets. Signal
# nets, pins and rows are left out. Each cell's power comes from its level's own sign-off run
# (power/instances.tsv): the spine's cells and SRAMs from the top's run, with the specification's SRAM power for the
# drop analysis added to each SRAM, and each tile copy's cells from the tile's run, which measured one copy, scaled by
# that copy's test count in the same workload window.
import argparse
import re
import sys
import tomllib
from pathlib import Path

SUPPLIES = ("VDD", "VSS")
# A tile is placed as N or mirrored top to bottom (FS); each cell's own orientation composes with that.
MIRRORED_Y = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def fail(message):
    sys.exit(f"flat_def: {message}")


def section(text, name, path):
    found = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, flags=re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def header_line(text, key, path):
    found = re.search(rf"^{key}\b[^\n]*;", text, flags=re.M)
    if not found:
        fail(f"{path} has no {key} line")
    return found.group(0)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_power(path):
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or lines[0].split("\t")[-1] != "total_w":
        fail(f"{path} does not start with the header instance, cell, ..., total_w")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            fail(f"{path} line {number} has {len(fields)} fields")
        try:
            watts = float(fields[-1])
        except ValueError:
            fail(f"{path} line {number} has a power that is not a number: {fields[-1]}")
        power[fields[0].replace("\\", "")] = watts
    if not power:
        fail(f"{path} holds no instance")
    return power


def components(text, path):
    # Each entry: name, master, status, x, y, orientation
    entries = []
    for chunk in section(text, "COMPONENTS", path).split(";"):
        chunk = " ".join(chunk.split())
        if not chunk:
            continue
        found = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", chunk)
        if not found:
            if re.match(r"- \S+ \S+", chunk) and "UNPLACED" in chunk:
                fail(f"{path}: component {chunk.split()[1]} is not placed")
            fail(f"{path}: cannot read the component '{chunk[:120]}'")
        name, master, status, x, y, orient = found.groups()
        entries.append((name, master, status, int(x), int(y), orient))
    return entries


def vias(text, path):
    found = re.search(r"^VIAS\b[^\n]*\n(.*?)^END VIAS\b", text, flags=re.M | re.S)
    if not found:
        return []
    return [" ".join(chunk.split()) for chunk in found.group(1).split(";") if chunk.strip()]


def via_is_symmetric_in_y(definition):
    # A via moved into a mirrored tile keeps its shape only if it is symmetric about its x axis.
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition)
    if not rects:
        return "+ VIARULE" in definition and "+ OFFSET" not in definition and "+ ORIGIN" not in definition
    shapes = {(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in rects}
    return all((layer, x1, -y2, x2, -y1) in shapes for layer, x1, y1, x2, y2 in shapes)


def supply_wiring(text, path):
    # The routed lines of each supply net, each as 'NEW LAYER WIDTH ...'
    wiring = {}
    body = section(text, "SPECIALNETS", path)
    for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        name = entry.split()[0]
        if name not in SUPPLIES:
            continue
        head, routed, rest = entry.partition("+ ROUTED")
        if not routed or "+ ROUTED" in rest:
            fail(f"{path}: supply net {name} has not one set of routed wires")
        rest = rest.strip()
        if not rest.endswith(";") or "+ " in rest.replace("+ SHAPE", ""):
            fail(f"{path}: supply net {name} has wiring that is not read here")
        lines = [line.strip() for line in rest.rstrip(";").splitlines() if line.strip()]
        wiring[name] = ["NEW " + lines[0]] + lines[1:]
        if not all(line.startswith("NEW ") for line in wiring[name]):
            fail(f"{path}: supply net {name} has a wiring line that does not start a new path")
    for name in SUPPLIES:
        if name not in wiring:
            fail(f"{path} has no supply net {name}")
    return wiring


def move_wiring(lines, place, via_names, prefix):
    # Each '( x y [ext] )' point is moved; '*' keeps the previous value, so it stays. Vias of the tile are renamed.
    moved = []
    point = re.compile(r"\( (\S+) (\S+)((?: \S+)?) \)")

    def move(found):
        x, y, extension = found.groups()
        x = x if x == "*" else str(place(int(x), 0)[0])
        y = y if y == "*" else str(place(0, int(y))[1])
        return f"( {x} {y}{extension} )"

    for line in lines:
        line = point.sub(move, line)
        words = line.split()
        words = [prefix + word if word in via_names else word for word in words]
        moved.append(" ".join(words))
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-master", default="edgecheck_tile")
    parser.add_argument("--top-power", required=True, help="the top run's power/instances.tsv")
    parser.add_argument("--tile-power", required=True, help="the tile run's power/instances.tsv")
    parser.add_argument("--macro-power", nargs="+", required=True,
                        help="TOML files whose [power] macro_mw gives the power added to each instance of a macro")
    parser.add_argument("--sources", required=True, help="TOML with the feed points of each supply under [power]")
    parser.add_argument("--feed-size", type=float, default=1.6,
                        help="side of the square pin at each feed point, in um: the width of the M9 strap under it")
    parser.add_argument("--tile-tests", help="log with a 'TILE-TESTS NAME COUNT' line for each tile copy: each copy's "
                        "cells draw the tile run's power scaled by its own test count over the measured copy's")
    parser.add_argument("--measured-tile", default="u_tile_0", help="the copy whose activity the tile's run measured")
    parser.add_argument("--keep-tiles", action="store_true",
                        help="leave the tiles as macros drawing their macro_mw, as the top's own analysis does")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' and macros' sizes")
    parser.add_argument("--out", required=True, help="flat DEF to write")
    parser.add_argument("--power-out", required=True, help="instance and watts, one a line")
    args = parser.parse_args()

    top_text = Path(args.top_def).read_text()
    tile_text = Path(args.tile_def).read_text()
    sizes = read_sizes(args.lef)
    top_power = read_power(args.top_power)
    tile_power = read_power(args.tile_power)
    macro_mw = {}
    for path in args.macro_power:
        macro_mw.update(tomllib.loads(Path(path).read_text()).get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        fail(f"{' '.join(args.macro_power)} give no macro_mw under [power]")
    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    for net in SUPPLIES:
        if not sources.get(net):
            fail(f"{args.sources} has no feed points for {net}")

    units = header_line(top_text, "UNITS DISTANCE MICRONS", args.top_def)
    if units != header_line(tile_text, "UNITS DISTANCE MICRONS", args.tile_def):
        fail("the two DEFs have different units")
    dbu = int(units.split()[3])
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", tile_text, flags=re.M)
    if not die:
        fail(f"{args.tile_def} has no rectangular die at the origin")
    tile_w, tile_h = int(die.group(1)), int(die.group(2))

    top_cells = components(top_text, args.top_def)
    tiles = [cell for cell in top_cells if cell[1] == args.tile_master]
    if not tiles:
        fail(f"{args.top_def} holds no {args.tile_master}")
    tile_cells = components(tile_text, args.tile_def)
    scale = {name: 1.0 for name, *_ in tiles}
    if args.tile_tests:
        counts = {}
        for line in Path(args.tile_tests).read_text().splitlines():
            if line.startswith("TILE-TESTS"):
                fields = line.split()
                if len(fields) != 3 or not fields[2].isdigit():
                    fail(f"{args.tile_tests}: cannot read '{line}'")
                counts[fields[1]] = int(fields[2])
        missing_counts = sorted(set(scale) - set(counts))
        if missing_counts:
            fail(f"{args.tile_tests} gives no test count for {', '.join(missing_counts)}")
        if counts.get(args.measured_tile, 0) <= 0:
            fail(f"{args.tile_tests} gives no tests for the measured copy {args.measured_tile}")
        scale = {name: counts[name] / counts[args.measured_tile] for name in scale}
        print("tile copies' power scale: " + ", ".join(f"{name} {scale[name]:.4f}" for name in sorted(scale)))

    tile_vias = vias(tile_text, args.tile_def)
    via_names = {definition.split()[1] for definition in tile_vias}
    prefix = "tile_"
    if any(orient != "N" for _, _, _, _, _, orient in tiles):
        asymmetric = [definition.split()[1] for definition in tile_vias if not via_is_symmetric_in_y(definition)]
        if asymmetric:
            fail(f"tile vias not symmetric about their x axis cannot be mirrored: {', '.join(asymmetric)}")

    out_cells, out_power, missing = [], [], 0
    for name, master, status, x, y, orient in top_cells:
        if master == args.tile_master and not args.keep_tiles:
            continue
        watts = top_power.get(name.replace("\\", ""))
        if watts is None:
            missing += 1
            continue
        watts += macro_mw.get(master, 0.0) * 1e-3
        if watts > 0:
            out_cells.append(f"- {name} {master} + FIXED ( {x} {y} ) {orient} ;")
            out_power.append((name.replace("\\", ""), watts))
    if missing:
        fail(f"{missing} cells of {args.top_def} have no power in {args.top_power}")

    wiring = supply_wiring(top_text, args.top_def)
    tile_wiring = supply_wiring(tile_text, args.tile_def)
    tile_total = 0.0
    for tile_name, _, _, ox, oy, tile_orient in [] if args.keep_tiles else tiles:
        if tile_orient == "N":
            def place(x, y, ox=ox, oy=oy):
                return ox + x, oy + y
        elif tile_orient == "FS":
            def place(x, y, ox=ox, oy=oy):
                return ox + x, oy + tile_h - y
        else:
            fail(f"{tile_name} is placed {tile_orient}; only N and FS are handled")
        for name, master, status, x, y, orient in tile_cells:
            watts = tile_power.get(name.replace("\\", ""))
            if watts is None:
                fail(f"cell {name} of {args.tile_def} has no power in {args.tile_power}")
            if watts <= 0:
                continue
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            height = round(sizes[master][1] * dbu)
            if tile_orient == "N":
                nx, ny, norient = ox + x, oy + y, orient
            else:
                if orient not in MIRRORED_Y:
                    fail(f"cell {name} of {args.tile_def} is placed {orient}")
                nx, ny, norient = ox + x, oy + tile_h - y - height, MIRRORED_Y[orient]
            flat = f"{tile_name}/{name}"
            out_cells.append(f"- {flat} {master} + FIXED ( {nx} {ny} ) {norient} ;")
            out_power.append((flat.replace("\\", ""), watts * scale[tile_name]))
            tile_total += watts * scale[tile_name]
        for net in SUPPLIES:
            wiring[net] += move_wiring(tile_wiring[net], place, via_names, prefix)

    top_vias = vias(top_text, args.top_def)
    if {definition.split()[1] for definition in top_vias} & {prefix + name for name in via_names}:
        fail("a tile via's new name is taken in the top")
    all_vias = top_vias + [definition.replace(f"- {definition.split()[1]} ", f"- {prefix}{definition.split()[1]} ", 1)
                           for definition in tile_vias]

    design = header_line(top_text, "DESIGN", args.top_def)
    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/power/flat_def.py from the top's and the tile's final DEFs; do not edit\n")
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        handle.write(f"{design}\n{units}\n{header_line(top_text, 'DIEAREA', args.top_def)}\n")
        handle.write(f"VIAS {len(all_vias)} ;\n")
        for definition in all_vias:
            handle.write(f"    {definition} ;\n")
        handle.write("END VIAS\n")
        handle.write(f"COMPONENTS {len(out_cells)} ;\n")
        for line in out_cells:
            handle.write(f"    {line}\n")
        handle.write("END COMPONENTS\n")
        # Each feed point is a pin of its net, so that the analysis feeds the net there and nowhere else.
        half = round(args.feed_size * dbu / 2)
        pins = [(net, number, point) for net in SUPPLIES for number, point in enumerate(sources[net])]
        handle.write(f"PINS {len(pins)} ;\n")
        for net, number, (layer, x, y) in pins:
            handle.write(f"    - {net}_feed_{number} + NET {net} + SPECIAL + DIRECTION INOUT + USE "
                         f"{'POWER' if net == 'VDD' else 'GROUND'}\n      + PORT + LAYER {layer} ( {-half} {-half} ) "
                         f"( {half} {half} ) + FIXED ( {round(x * dbu)} {round(y * dbu)} ) N ;\n")
        handle.write("END PINS\n")
        handle.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        for net, use in zip(SUPPLIES, ("POWER", "GROUND")):
            paths = [line[len("NEW "):] for line in wiring[net]]
            handle.write(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED " + "\n      NEW ".join(paths) + " ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")

    with open(args.power_out, "w") as handle:
        for name, watts in out_power:
            handle.write(f"{name} {watts:.6e}\n")
    spine_total = sum(watts for _, watts in out_power) - tile_total
    if args.keep_tiles:
        print(f"flat_def: tiles kept as macros; {len(out_cells)} cells and macros that draw power, "
              f"{spine_total * 1e3:.3f} mW in all")
        return
    print(f"flat_def: {len(out_cells)} cells that draw power, {len(tiles)} tiles; "
          f"spine and SRAMs {spine_total * 1e3:.3f} mW, tiles {tile_total * 1e3:.3f} mW "
          f"({tile_total / len(tiles) * 1e3:.3f} mW a copy on average)")


if __name__ == "__main__":
    main()
