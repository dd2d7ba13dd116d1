#!/usr/bin/env python3
# Lists what an ECO changed between two DEFs of a design: cells added, removed, resized or moved, and nets whose
# connections or wiring differ, with the layers of their new wiring
import argparse
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"compare_def: {message}")


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return lines[start + 1:end]


def statements(lines):
    """Each entry of a section as its name and its text, whitespace made single."""
    entries, name, body = {}, None, []
    for line in lines:
        found = re.match(r"\s*- (\S+)", line)
        if name is None:
            if not found:
                fail(f"unexpected line: {line.strip()}")
            name, body = found.group(1), []
        body.append(line.strip())
        if line.rstrip().endswith(";"):
            entries[name] = " ".join(body)
            name = None
    return entries


def read(path):
    lines = open(path).read().split("\n")
    components = {}
    for name, text in statements(section(lines, "COMPONENTS")).items():
        found = re.match(r"- \S+ (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not found:
            fail(f"component {name} has no place")
        components[name] = (found.group(1), int(found.group(3)), int(found.group(4)), found.group(5))
    nets = {}
    for name, text in statements(section(lines, "NETS")).items():
        connections, _, wiring = text.partition("+ ROUTED")
        nets[name] = (connections.split("+ USE")[0], wiring)
    supplies = {name: text.partition("+ ROUTED")[2] for name, text in statements(section(lines, "SPECIALNETS")).items()}
    return components, nets, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--fill", nargs="*", default=["FILLER", "DECAP", "ECO_FILL_"],
                        help="name or cell prefixes of fill, counted apart")
    args = parser.parse_args()

    before_cells, before_nets, before_supplies = read(args.before)
    after_cells, after_nets, after_supplies = read(args.after)

    def is_fill(name, master):
        return any(name.startswith(prefix) or master.startswith(prefix) for prefix in args.fill)

    added = sorted(name for name in after_cells if name not in before_cells)
    removed = sorted(name for name in before_cells if name not in after_cells)
    resized = sorted(name for name in after_cells
                     if name in before_cells and after_cells[name][0] != before_cells[name][0])
    moved = sorted(name for name in after_cells
                   if name in before_cells and after_cells[name][1:] != before_cells[name][1:])
    logic = lambda names, cells: [name for name in names if not is_fill(name, cells[name][0])]

    print(f"cells before {len(before_cells)}, after {len(after_cells)}")
    for label, names, cells in (("added", added, after_cells), ("removed", removed, before_cells),
                                ("resized", resized, after_cells), ("moved", moved, after_cells)):
        kept = logic(names, cells)
        print(f"cells {label}: {len(names)}, of which fill {len(names) - len(kept)}")
        for name in kept:
            master, x, y, orient = cells[name]
            print(f"  {name} {master} ( {x / 1000:.3f} {y / 1000:.3f} ) {orient}")

    new_nets = sorted(name for name in after_nets if name not in before_nets)
    gone_nets = sorted(name for name in before_nets if name not in after_nets)
    reconnected = sorted(name for name in after_nets
                         if name in before_nets and after_nets[name][0] != before_nets[name][0])
    rerouted = sorted(name for name in after_nets
                      if name in before_nets and after_nets[name][1] != before_nets[name][1])
    print(f"nets before {len(before_nets)}, after {len(after_nets)}")
    print(f"nets added: {len(new_nets)}; removed: {len(gone_nets)}; "
          f"with other connections: {len(reconnected)}; with other wiring: {len(rerouted)}")
    for name in new_nets + gone_nets + sorted(set(reconnected) | set(rerouted)):
        wiring = after_nets[name][1] if name in after_nets else ""
        layers = Counter(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))
        status = "added" if name in new_nets else "removed" if name in gone_nets else (
            "reconnected and rerouted" if name in reconnected and name in rerouted else
            "reconnected" if name in reconnected else "rerouted")
        print(f"  {name} {status}; wiring on " + (" ".join(sorted(layers)) if layers else "none"))
    unchanged = len([name for name in after_nets if name in before_nets and name not in reconnected
                     and name not in rerouted])
    print(f"nets unchanged: {unchanged}")
    for name in sorted(set(before_supplies) | set(after_supplies)):
        same = before_supplies.get(name) == after_supplies.get(name)
        print(f"special net {name}: wiring {'unchanged' if same else 'changed'}")


if __name__ == "__main__":
    main()
