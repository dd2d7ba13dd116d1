"""Compare two GDS files on the layers that a metal-only ECO must leave alone."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers of the cells below M1, with their names in the kit's layer properties
BASE_LAYERS = [
    ("well", 1, 0),
    ("well pin", 1, 251),
    ("fin", 2, 0),
    ("P_SUB pin", 3, 251),
    ("Gate", 7, 0),
    ("Dummy", 8, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0),
    ("LISD", 17, 0),
    ("V0", 18, 0),
    ("SDT", 88, 0),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("SRAMDRC", 99, 0),
    ("BOUNDARY", 100, 0),
    ("SRAMVT", 110, 0),
]

# The die outline from the DEF, which the technology's DEF map puts on 235/0
OUTLINE_LAYERS = [("DIEAREA", 235, 0)]

# Wires and vias from M1 up, with their pins and labels, which the ECO may change
METAL_NUMBERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIA_NUMBERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}
METAL_LAYERS = [(f"{name}{suffix}", number, datatype)
                for name, number in METAL_NUMBERS.items()
                for suffix, datatype in (("", 0), (" label", 2), (" pin", 251))]
METAL_LAYERS += [(name, number, 0) for name, number in VIA_NUMBERS.items()]


class CheckFailed(Exception):
    pass


def kit_layer_names(lyp_path):
    """(layer, datatype) to name, from the kit's KLayout layer properties."""
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"cannot read the layer properties {lyp_path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source = node.findtext("source", "")
        name = node.findtext("name", "")
        if "/" not in source:
            continue
        layer, rest = source.split("/", 1)
        datatype = rest.split("@", 1)[0]
        # A name reads like "17   / 0     LISD drawing": the part after the numbers
        label = name.split("/", 1)[-1].strip().split(None, 1)[-1] if "/" in name else name
        names[(int(layer), int(datatype))] = label
    return names


def check_base_names(lyp_path):
    names = kit_layer_names(lyp_path)
    for name, layer, datatype in BASE_LAYERS:
        kit_name = names.get((layer, datatype))
        if kit_name is None:
            raise CheckFailed(f"base layer {name} {layer}/{datatype} is not in the layer properties {lyp_path}")
        if kit_name.lower() != name.lower() and not kit_name.lower().startswith(name.lower() + " "):
            raise CheckFailed(f"layer {layer}/{datatype} is {kit_name!r} in {lyp_path}, not {name}")


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    return layout


def design_top(layout, path, wanted):
    """The design's top cell: the named one, or else the only top cell with instances."""
    if wanted:
        cell = layout.cell(wanted)
        if cell is None:
            raise CheckFailed(f"{path} has no cell {wanted}")
        if not cell.is_top():
            raise CheckFailed(f"{wanted} is not a top cell of {path}")
        return cell
    # Every kit cell that the design does not use stands as a top cell of its own.
    tops = [cell for cell in layout.top_cells() if cell.child_cells() > 0]
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells with instances, "
                          f"{' '.join(sorted(cell.name for cell in tops)) or 'none'}")
    return tops[0]


def layers_present(layout):
    present = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            present.add((info.layer, info.datatype))
    return present


def region_text(box, dbu):
    return (f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) - "
            f"({box.right * dbu:.3f} {box.top * dbu:.3f}) um")


def compare(reference_path, candidate_path, top_name, lyp_path, threads, shown):
    check_base_names(lyp_path)
    start = time.time()
    reference = read_layout(reference_path)
    candidate = read_layout(candidate_path)
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        raise CheckFailed(f"database units differ: {reference.dbu} and {candidate.dbu}")
    reference_top = design_top(reference, reference_path, top_name)
    candidate_top = design_top(candidate, candidate_path, top_name)
    if reference_top.name != candidate_top.name:
        raise CheckFailed(f"top cells differ: {reference_top.name} in {reference_path}, "
                          f"{candidate_top.name} in {candidate_path}")

    compared = BASE_LAYERS + OUTLINE_LAYERS
    known = {(layer, datatype) for _, layer, datatype in compared + METAL_LAYERS}
    for path, layout in ((reference_path, reference), (candidate_path, candidate)):
        unknown = sorted(layers_present(layout) - known)
        if unknown:
            listed = " ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
            raise CheckFailed(f"{path} has layers that the layer list does not map: {listed}")

    # Deep mode keeps the cell hierarchy, so each tile and kit cell is compared once per context.
    store = db.DeepShapeStore()
    store.threads = threads
    dbu = reference.dbu
    failures = 0
    for name, layer, datatype in compared:
        regions = []
        for layout, top in ((reference, reference_top), (candidate, candidate_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        failures += 1
        boxes = []
        for polygon in difference.each():
            boxes.append(polygon.bbox())
            if len(boxes) == shown:
                break
        print(f"FAIL {name} {layer}/{datatype}: {difference.count()} regions differ")
        for box in boxes:
            print(f"  {region_text(box, dbu)}")

    seconds = time.time() - start
    if failures:
        print(f"base layers: {failures} of {len(compared)} layers differ in {reference_top.name} ({seconds:.1f} s)")
        return 1
    print(f"base layers: {len(compared)} layers equal in {reference_top.name} ({seconds:.1f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS as released")
    parser.add_argument("candidate", help="GDS after the ECO")
    parser.add_argument("--top", help="design top cell (default: the only top cell with instances)")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=5, help="differing regions to print for each layer")
    args = parser.parse_args()
    try:
        status = compare(args.reference, args.candidate, args.top, args.lyp, args.threads, args.show)
    except CheckFailed as error:
        print(f"FAIL base layers: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
