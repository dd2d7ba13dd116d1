#!/usr/bin/env python3
# Copies the routed nets of the ECO's scratch design into the patched DEF, in place of their unrouted entries
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice_routes: {message}")


def net_entries(lines):
    """Start and end line of the NETS section, and each entry's name with its lines."""
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        fail("no NETS section")
    entries, name, body = {}, None, []
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            if name is not None:
                fail(f"entry {name} has no end")
            return start, index, entries
        found = re.match(r"\s*- (\S+)", line)
        if name is None:
            if not found:
                fail(f"line {index + 1} is outside an entry")
            name, body = found.group(1), []
        body.append(line)
        if line.rstrip().endswith(";"):
            entries[name] = body
            name = None
    fail("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    placed = open(args.placed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    start, end, placed_entries = net_entries(placed)
    _, _, routed_entries = net_entries(routed)

    # The scratch design lists every net, and only the ones to route have regular wiring there.
    unescaped = {name.replace("\\", ""): name for name in routed_entries}
    missing = [name for name in wanted if name not in unescaped]
    if missing:
        fail(f"net {missing[0]} is not in {args.routed}")
    for wanted_name in wanted:
        name = unescaped[wanted_name]
        body = routed_entries[name]
        if name not in placed_entries:
            fail(f"net {name} is not in {args.placed}")
        if not any("+ ROUTED" in line for line in body):
            fail(f"net {name} has no wiring")
        if any("+ ROUTED" in line for line in placed_entries[name]):
            fail(f"net {name} is routed in {args.placed} already")
        placed_entries[name] = body
    others = [name for name in routed_entries if unescaped.get(name.replace("\\", "")) and
              name.replace("\\", "") not in set(wanted) and any("+ ROUTED" in line for line in routed_entries[name])]
    if others:
        fail(f"net {others[0]} has regular wiring in {args.routed} but was not to be routed")

    output = placed[:start + 1]
    for body in placed_entries.values():
        output.extend(body)
    output.extend(placed[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice_routes: {len(wanted)} routed nets copied into {args.out}")


if __name__ == "__main__":
    main()
