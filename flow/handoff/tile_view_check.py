#!/usr/bin/env python3
"""Compare the tile's timing view with its own netlist inside the flat engine.

For every pin of every tile, the worst slack through the pin with the tile as its timing view (the top's own
session) is set against the worst slack through the same pin flat, in mission mode at each corner. Both sessions
share the top's netlist, parasitics and clock tree, so the difference is that of the view's arc or check against
the tile's own path from the pin to its first register, or from its last register to the pin.
"""

import argparse
import sys

from timing_reports import CORNERS, ReportError, read

# A tile's scan inputs come straight from the top's ports, whose budget counts from a reference register that
# moves once the tiles' flops are timed too, so their slack differs by more than the view.
SKIPPED = ("/scan_in[",)


def compare(folder):
    """{corner: {"pins": count, "setup": (difference, pin), "hold": (difference, pin)}}"""
    result = {}
    for corner in CORNERS:
        view = read(f"{folder}/edgecheck/timing_func_{corner}.txt", True)["pins"]
        flat = read(f"{folder}/flat/timing_func_{corner}.txt", True)["pins"]
        if not view or set(view) != set(flat):
            raise ReportError(f"{corner}: the two sessions list different tile pins")
        figures = {"pins": 0, "setup": (0.0, "-"), "hold": (0.0, "-")}
        for pin in sorted(view):
            if any(part in pin for part in SKIPPED):
                continue
            counted = False
            for check in ("setup", "hold"):
                ours, theirs = view[pin][check], flat[pin][check]
                if (ours is None) != (theirs is None):
                    raise ReportError(f"{corner}: {pin} has a {check} path in one session only")
                if ours is None:
                    continue
                counted = True
                difference = ours - theirs
                if abs(difference) > abs(figures[check][0]):
                    figures[check] = (difference, pin)
            figures["pins"] += counted
        if not figures["pins"]:
            raise ReportError(f"{corner}: no tile pin has a path")
        result[corner] = figures
    return result


def table(result):
    lines = [f"{'corner':8}{'pins':>6}  {'setup':>7}  {'at':34}{'hold':>7}  at"]
    for corner, figures in result.items():
        setup, hold = figures["setup"], figures["hold"]
        lines.append(f"{corner:8}{figures['pins']:6d}  {setup[0]:+7.1f}  {setup[1]:34}{hold[0]:+7.1f}  {hold[1]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="folder of the hand-off timing reports")
    arguments = parser.parse_args()
    try:
        result = compare(arguments.timing)
    except (ReportError, OSError) as error:
        print(f"FAIL tile view check: {error}")
        return 1
    print("\n".join(table(result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
