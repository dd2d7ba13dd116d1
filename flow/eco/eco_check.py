"""Hold a metal-only ECO's netlist to its change file and to the nearest free spares."""

import argparse
import re
import sys

FLOP_CLOCK = "CLK"


class CheckFailed(Exception):
    pass


def clean(name):
    """One spelling for a name from Verilog (escaped) or DEF (backslashes before brackets)."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def function_of(master):
    match = re.match(r"([A-Z0-9]+)x", master)
    return match.group(1) if match else ""


def read_change(path):
    gates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckFailed(f"cannot read the change file {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        keyword = words[0]
        if keyword == "gate" and len(words) >= 3:
            inputs = {}
            output = f"eco_{words[1]}"
            for word in words[3:]:
                pin, _, net = word.partition("=")
                if pin == "out":
                    output = net
                elif pin != "clock":
                    inputs[pin] = net
            gates[words[1]] = {"function": words[2], "inputs": inputs, "output": output, "loads": []}
        elif keyword == "load" and len(words) >= 3 and words[1] in gates:
            gates[words[1]]["loads"] += words[2:]
        elif keyword == "insert" and len(words) == 4 and "/" not in words[3]:
            gates[words[1]] = {"function": words[2], "inputs": {"A": f"eco_{words[1]}"},
                               "output": words[3], "loads": [], "port": words[3]}
        elif keyword == "insert" and len(words) == 4:
            gates[words[1]] = {"function": words[2], "inputs": {"A": "@" + words[3]},
                               "output": f"eco_{words[1]}", "loads": [words[3]]}
        else:
            raise CheckFailed(f"{where}: cannot read {line.strip()!r}")
    if not gates:
        raise CheckFailed(f"{path} holds no change")
    return gates


def read_verilog(path):
    """Instances as name: (master, {pin: net or None}), and the other statements as a set."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckFailed(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    others = set()
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        stripped = " ".join(statement.split())
        if not stripped:
            continue
        first = stripped.split()[0]
        if first in ("module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"):
            if first not in ("wire", "endmodule"):
                others.add(stripped)
            continue
        match = instance.match(statement)
        if not match:
            raise CheckFailed(f"{path}: cannot read the statement {stripped[:80]!r}")
        master, name, body = match.groups()
        pins = {pin: (clean(net) or None) for pin, net in connection.findall(body)}
        instances[clean(name)] = (master, pins)
    if not instances:
        raise CheckFailed(f"{path} holds no instances")
    return instances, others


def read_placement(path):
    placement = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units:
        raise CheckFailed(f"{path} has no UNITS line")
    if not section:
        raise CheckFailed(f"{path} has no COMPONENTS section")
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
        placement[clean(name)] = (int(x), int(y))
    return placement, int(units.group(1))


def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckFailed(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


class Netlist:
    def __init__(self, instances, directions):
        self.instances = instances
        self.directions = directions
        self.drivers = {}
        self.sinks = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get((master, pin))
                if direction is None:
                    raise CheckFailed(f"no direction for pin {pin} of {master}")
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append(name)
                elif direction == "INPUT":
                    self.sinks.setdefault(net, []).append((name, pin))

    def direction(self, name, pin):
        return self.directions.get((self.instances[name][0], pin))

    def pins_of(self, name, direction):
        master, pins = self.instances[name]
        return [pin for (cell, pin), kind in self.directions.items() if cell == master and kind == direction]

    def is_tie(self, net):
        return any(function_of(self.instances[driver][0]) in ("TIELO", "TIEHI")
                   for driver in self.drivers.get(net, []))

    def is_free_spare(self, name):
        pins = self.instances[name][1]
        for pin in self.pins_of(name, "INPUT"):
            if pin != FLOP_CLOCK and not self.is_tie(pins.get(pin)):
                return False
        for pin in self.pins_of(name, "OUTPUT"):
            net = pins.get(pin)
            if net is not None and (self.sinks.get(net) or len(self.drivers.get(net, [])) > 1):
                return False
        return True


def split_target(target):
    instance, _, pin = target.rpartition("/")
    return instance, pin


def check(args):
    directions = read_directions(args.lef)
    before_instances, before_others = read_verilog(args.before)
    after_instances, after_others = read_verilog(args.after)
    placement, def_units = read_placement(args.def_file)
    gates = read_change(args.change)
    before = Netlist(before_instances, directions)
    after = Netlist(after_instances, directions)
    failures = []

    # Cells and module statements
    if set(before_instances) != set(after_instances):
        added = sorted(set(after_instances) - set(before_instances))
        removed = sorted(set(before_instances) - set(after_instances))
        raise CheckFailed(f"instances differ: {len(added)} added ({' '.join(added[:3])}), "
                          f"{len(removed)} removed ({' '.join(removed[:3])})")
    for name, (master, _) in before_instances.items():
        if after_instances[name][0] != master:
            failures.append(f"{name} changed from {master} to {after_instances[name][0]}")
    if before_others != after_others:
        failures.append(f"ports or assignments differ: {len(before_others ^ after_others)} statements")

    # Used spares, found by the net that each gate's output drives after the change
    used = {}
    for name, gate in gates.items():
        drivers = [driver for driver in after.drivers.get(gate["output"], []) if driver.startswith("spare_")]
        if len(drivers) != 1:
            raise CheckFailed(f"gate {name}: {len(drivers)} spares drive {gate['output']} after the change")
        used[name] = drivers[0]
        if function_of(after_instances[drivers[0]][0]) != gate["function"]:
            failures.append(f"gate {name} is on {drivers[0]}, not a {gate['function']}")

    # Expected pins: the used spares' named inputs and outputs, a flop's clock, and the loads
    expected = {}
    clock_pins = set()
    for name, gate in gates.items():
        spare = used[name]
        for pin, net in gate["inputs"].items():
            if net.startswith("@"):
                instance, target_pin = split_target(net[1:])
                net = before_instances[instance][1].get(target_pin)
            expected[(spare, pin)] = net
        for pin in before.pins_of(spare, "OUTPUT"):
            expected[(spare, pin)] = gate["output"]
        if FLOP_CLOCK in before.pins_of(spare, "INPUT") and FLOP_CLOCK not in gate["inputs"]:
            clock_pins.add((spare, FLOP_CLOCK))
        for target in gate["loads"]:
            expected[split_target(target)] = gate["output"]
        # In front of a port, every pin that was on the port's net moves to eco_NAME.
        if "port" in gate:
            for driver in before.drivers.get(gate["output"], []):
                for pin in before.pins_of(driver, "OUTPUT"):
                    if before_instances[driver][1].get(pin) == gate["output"]:
                        expected[(driver, pin)] = f"eco_{name}"
            for sink in before.sinks.get(gate["output"], []):
                expected[sink] = f"eco_{name}"

    changed = 0
    for name, (master, pins) in after_instances.items():
        before_pins = before_instances[name][1]
        for pin in set(pins) | set(before_pins):
            old, new = before_pins.get(pin), pins.get(pin)
            key = (name, pin)
            if key in clock_pins:
                leaf_sinks = [sink for sink in before.sinks.get(new, []) if sink[1] == FLOP_CLOCK]
                if not leaf_sinks:
                    failures.append(f"{name}/{pin} is on {new}, which clocks no register")
                changed += old != new
            elif key in expected:
                if new != expected[key]:
                    failures.append(f"{name}/{pin} is on {new}, not on {expected[key]}")
                changed += old != new
            elif old != new:
                failures.append(f"{name}/{pin} moved from {old} to {new}, which the change does not ask for")
    for key in expected:
        if key[0] not in after_instances or key[1] not in after_instances[key[0]][1]:
            failures.append(f"{key[0]}/{key[1]} is not in the netlist after the change")

    # Nearest free spare, gate by gate in the order of the file
    free = {}
    for name in before_instances:
        if name.startswith("spare_") and before.is_free_spare(name):
            free.setdefault(function_of(before_instances[name][0]), []).append(name)
    chosen = {}
    for name, gate in gates.items():
        points = []
        for net in gate["inputs"].values():
            if net.startswith("@"):
                instance, target_pin = split_target(net[1:])
                net = before_instances[instance][1].get(target_pin)
            sources = [chosen[other] for other, other_gate in gates.items()
                       if other in chosen and other_gate["output"] == net]
            sources = sources or before.drivers.get(net, [])
            points += [placement[source] for source in sources]
        points += [placement[split_target(target)[0]] for target in gate["loads"]]
        if "port" in gate:
            points += [placement[driver] for driver in before.drivers.get(gate["output"], [])]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = sorted(free.get(gate["function"], []),
                            key=lambda spare: (abs(placement[spare][0] - x) + abs(placement[spare][1] - y), spare))
        if not candidates:
            failures.append(f"gate {name}: no free {gate['function']} spare before the change")
            continue
        nearest = candidates[0]
        free[gate["function"]].remove(nearest)
        chosen[name] = nearest
        distance = (abs(placement[nearest][0] - x) + abs(placement[nearest][1] - y)) / def_units
        if used[name] != nearest:
            failures.append(f"gate {name} is on {used[name]}, but the nearest free {gate['function']} is {nearest}")
        else:
            print(f"eco check: gate {name} on {nearest}, the nearest free {gate['function']} "
                  f"({distance:.3f} um from its pins)")

    for failure in failures:
        print(f"FAIL eco check: {failure}")
    if failures:
        return 1
    print(f"eco check: {changed} pin connections differ, all of them asked for by {args.change}; "
          f"{len(after_instances)} instances and their masters unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--before", required=True, help="netlist before the ECO")
    parser.add_argument("--after", required=True, help="netlist after the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF before the ECO, for the cells' places")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pins' directions")
    args = parser.parse_args()
    try:
        status = check(args)
    except (CheckFailed, KeyError) as error:
        print(f"FAIL eco check: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
