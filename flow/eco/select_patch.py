#!/usr/bin/env python3
# Finds where the node buffer's fetch select reads an entry for a tag past 11, and writes the ECO's patch points
#
# The select of word bit i is the net whose fan-in, cut at registers, is exactly the twelve entries' bit i and the
# fetch tag; each is simulated against the select it stands for. Its tag-only inputs are decode lines, traced back
# through buffers and inverters to the gate that decodes them. A decode gate that picks one entry for a tag up to 11
# and again for the same tag plus 8 is a patch point: the ECO turns it off for tags 12 to 15. The patched
# netlist is simulated before the points are written, and must read zero at every select output for tags 12 to 15.
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

ENTRIES = 12
TAG_BITS = 4
SELECTS = (("fetch_word", "word_value", 111), ("fetch_level", "level_value", 4))
ENTRY_REGISTER = "\\u_walk.u_node_buffer.g_tag[{entry}].{field}[{bit}]$_DFF_P_"
TAG_REGISTER = "\\u_tests.fetch_tag[{bit}]$_DFF_P_"


def fail(message):
    sys.exit(f"select_patch: {message}")


def read_directions(lefs):
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_functions(libs):
    functions = {}
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = pin = None
        with opener(lib, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return compile(re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text).strip(), function, "eval")


def read_netlist(path, directions):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    cells, drivers, loads = {}, {}, defaultdict(list)
    for found in instance.finditer(text):
        master, name, body = found.groups()
        if master not in directions:
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    return cells, drivers, loads


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC"))


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        self.cells, self.drivers, self.loads = read_netlist(path, directions)
        self.cones = {}
        self.compiled = {}

    def inputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"]

    def cone(self, net, limit=40):
        if net in self.cones:
            return self.cones[net]
        driver = self.drivers.get(net)
        if driver is None:
            result = frozenset([("port", net)])
        elif is_register(self.cells[driver[0]][0]):
            result = frozenset([driver[0]])
        else:
            sources = set()
            for source in self.inputs(driver[0]):
                sources |= self.cone(source)
                if len(sources) > limit:
                    break
            result = frozenset(sources) if len(sources) <= limit else frozenset(["too wide"])
        self.cones[net] = result
        return result

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "OUTPUT"]

    def evaluate(self, net, registers, memo):
        if net in memo:
            return memo[net]
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if name in registers:
            value = registers[name]
        else:
            key = (master, pin)
            if key not in self.functions:
                fail(f"no function for {master} {pin}")
            if key not in self.compiled:
                self.compiled[key] = python_expression(self.functions[key])
            values = {input_pin: self.evaluate(pins[input_pin], registers, memo)
                      for input_pin, direction in self.directions[master].items()
                      if direction == "INPUT" and input_pin in pins}
            value = bool(eval(self.compiled[key], {}, {"v": values}))
        memo[net] = value
        return value


def find_points(netlist, field, bit, tags):
    entries = {ENTRY_REGISTER.format(entry=entry, field=field, bit=bit) for entry in range(ENTRIES)}
    missing = [name for name in entries if name not in netlist.cells]
    if missing:
        fail(f"no register {missing[0]}")
    allowed = entries | tags
    full, seen = set(), set()
    frontier = [net for name in entries for net in netlist.output_nets(name)]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        sources = netlist.cone(net)
        if not sources <= allowed:
            continue
        if entries <= sources:
            full.add(net)
        for name, _ in netlist.loads.get(net, []):
            if not is_register(netlist.cells[name][0]):
                frontier.extend(netlist.output_nets(name))
    roots = [net for net in full if not set(netlist.inputs(netlist.drivers[net][0])) & full]
    return entries, roots


def tag_values(tag_registers, tag):
    # A register's QN gives the complement of the value that it holds.
    return {name: not bool(tag >> bit & 1) for bit, name in enumerate(tag_registers)}


def fan_in(netlist, nets, stop):
    """The gates behind the nets up to registers, and the nets where stop(net) ended the search."""
    cells, stopped, seen = set(), set(), set()
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        name, _ = netlist.drivers[net]
        if is_register(netlist.cells[name][0]):
            continue
        if stop(net):
            stopped.add(net)
            continue
        cells.add(name)
        frontier.extend(netlist.inputs(name))
    return cells, stopped


def decode_root(netlist, net):
    """The gate behind a decode line's buffers and inverters."""
    while True:
        name, _ = netlist.drivers[net]
        master = netlist.cells[name][0]
        if not master.startswith(("BUF", "INV", "HB")):
            return net
        net = netlist.inputs(name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--trials", type=int, default=64)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.lef), read_functions(args.lib))
    tag_registers = [TAG_REGISTER.format(bit=bit) for bit in range(TAG_BITS)]
    for name in tag_registers:
        if name not in netlist.cells:
            fail(f"no register {name}")
    tags = set(tag_registers)

    # Select outputs
    random.seed(1)
    outputs = []
    for select, field, width in SELECTS:
        for bit in range(width):
            entries, roots = find_points(netlist, field, bit, tags)
            if len(roots) != 1:
                fail(f"{select}[{bit}]: {len(roots)} nets select the twelve entries, not one")
            order = sorted(entries, key=lambda name: int(re.search(r"g_tag\[(\d+)\]", name).group(1)))
            polarity = None
            for trial in range(args.trials):
                tag = trial % ENTRIES
                stored = [random.random() < 0.5 for _ in order]
                registers = {name: not value for name, value in zip(order, stored)}
                registers.update(tag_values(tag_registers, tag))
                seen = "true" if netlist.evaluate(roots[0], registers, {}) == stored[tag] else "inverted"
                if polarity is None:
                    polarity = seen
                elif seen != polarity:
                    fail(f"{select}[{bit}]: net {roots[0]} is not the select of tag {tag}")
            outputs.append((f"{select}[{bit}]", roots[0], order, polarity))

    # Decode lines and their gates
    select_nets = [net for _, net, _, _ in outputs]
    _, lines = fan_in(netlist, select_nets, lambda net: netlist.cone(net) <= tags)
    decoders = {}
    for line in lines:
        root = decode_root(netlist, line)
        if root in decoders or is_register(netlist.cells[netlist.drivers[root][0]][0]):
            continue
        table = [netlist.evaluate(root, tag_values(tag_registers, tag), {}) for tag in range(16)]
        active = min((True, False), key=table.count)
        picked = {tag for tag in range(16) if table[tag] == active}
        past_end = {tag for tag in picked if tag >= ENTRIES}
        if past_end and past_end <= {tag + 8 for tag in picked if tag < ENTRIES}:
            decoders[root] = "high" if active else "low"

    # The patched netlist
    # A patched decoder reads its idle value whenever tag bits 3 and 2 are both set.
    def patched(tag, chosen):
        return {root: decoders[root] == "low" for root in chosen} if tag >= ENTRIES else {}

    def past_end_zero(chosen):
        """Outputs that read zero for tags past 11, or None where the patch changes a tag up to 11."""
        rng = random.Random(2)
        zero_count = 0
        for trial in range(args.trials):
            tag = ENTRIES + trial % (16 - ENTRIES)
            registers = {entry: rng.random() < 0.5 for _, _, order, _ in outputs for entry in order}
            registers.update(tag_values(tag_registers, tag))
            memo = patched(tag, chosen)
            for name, net, _, polarity in outputs:
                zero_count += netlist.evaluate(net, registers, memo) == (polarity == "inverted")
        for tag in range(ENTRIES):
            registers = {entry: rng.random() < 0.5 for _, _, order, _ in outputs for entry in order}
            registers.update(tag_values(tag_registers, tag))
            for name, net, _, _ in outputs:
                if netlist.evaluate(net, registers, {}) != netlist.evaluate(net, registers, patched(tag, chosen)):
                    return None
        return zero_count

    total = args.trials * len(outputs)
    before = past_end_zero([])
    chosen = sorted(decoders)
    found = past_end_zero(chosen)
    if found != total:
        print(f"select_patch: {found} of {total} outputs read zero with {chosen}")
        fail(f"the {len(chosen)} shadowed decoders do not make every output read zero for tags past 11")

    # Decoders that the others make redundant are left alone.
    for root in list(chosen):
        trial_set = [other for other in chosen if other != root]
        if past_end_zero(trial_set) == total:
            chosen = trial_set

    # Loads outside the select stay on the unpatched decoder, so that only the select changes.
    select_cells, _ = fan_in(netlist, select_nets, lambda net: False)
    kept = {}
    for root in chosen:
        kept[root] = [(name, pin) for name, pin in netlist.loads[root] if name not in select_cells]

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/eco/select_patch.py from {args.netlist}\n")
        handle.write("set select_tag_registers {" + " ".join("{" + name.lstrip("\\") + "}" for name in tag_registers) + "}\n")
        handle.write("# decoder net, its driver and pin, the level that picks an entry, and the loads outside the select\n")
        handle.write("set select_decoders {\n")
        for root in chosen:
            driver, pin = netlist.drivers[root]
            loads = " ".join(f"{{{{{name.lstrip(chr(92))}}} {load_pin}}}" for name, load_pin in kept[root])
            handle.write(f"  {{{{{root}}} {{{driver.lstrip(chr(92))}}} {pin} {decoders[root]} {{{loads}}}}}\n")
        handle.write("}\n")
    print(f"select_patch: {len(outputs)} select outputs, {len(lines)} decode lines from {len(set(map(decode_root, [netlist] * len(lines), lines)))} gates")
    print(f"select_patch: {len(decoders)} decoders pick an entry again for a tag past 11, {len(chosen)} patched: "
          + " ".join(chosen))
    print(f"select_patch: tags 12 to 15 read zero at {before} of {total} outputs before the patch and at all after it")


if __name__ == "__main__":
    main()
