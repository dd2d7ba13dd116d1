"""Reading of the timing reports that flow/check/flat_timing.tcl writes, line by line."""

import re
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"{NUMBER}|-?INF"

GROUP_ROW = re.compile(rf"^(.+?)\s+({NUMBER}|-)\s+({NUMBER}|-)\s+(\d+|-)\s+({NUMBER}|-)\s+({NUMBER}|-)\s+(\d+|-)$")
INTERFACE = re.compile(rf"^interface (.+) (in|out) (setup|hold) slack ({NUMBER}|-) budget ({NUMBER}|-) from (\S+) to (\S+)$")
SUMMARY = re.compile(rf"^(flat|edgecheck_tile|edgecheck) (func|shift) (SS|TT|FF) setup {NUMBER} hold {NUMBER}$")
PIN = re.compile(rf"^pin (\S+) (input|output) setup ({SLACK}) hold ({SLACK})$")


class ReportError(Exception):
    pass


def sections(lines):
    """The report's sections by title, each a list of lines."""
    found = {}
    title = None
    for line in lines:
        if line.startswith("== "):
            title = line[3:]
            found[title] = []
        elif title is not None and line.strip():
            found[title].append(line)
    return found


def section(found, title, path):
    if title not in found or not found[title]:
        raise ReportError(f"{path}: no section '{title}'")
    if any(line.startswith("FAIL") for line in found[title]):
        raise ReportError(f"{path}: section '{title}' failed")
    return found[title]


def number(text):
    return None if text == "-" else float(text)


def slack(text):
    return None if text.endswith("INF") else float(text)


def read(path, tile_pins):
    """Totals, interface paths and, where a level holds tiles, the slack through each tile pin."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: no report")
    lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or not SUMMARY.match(lines[-1]):
        raise ReportError(f"{path}: the report has no closing summary line")
    found = sections(lines[:-1])

    rows = section(found, "slack by path group", path)
    if not rows[0].startswith("group"):
        raise ReportError(f"{path}: unknown heading '{rows[0]}'")
    totals = None
    for line in rows[1:]:
        match = GROUP_ROW.match(line)
        if not match:
            raise ReportError(f"{path}: unreadable slack line '{line}'")
        if match[1] == "all":
            values = match.groups()[1:]
            if "-" in values:
                raise ReportError(f"{path}: no totals in '{line}'")
            totals = {"setup": (number(values[0]), number(values[1]), int(values[2])),
                      "hold": (number(values[3]), number(values[4]), int(values[5]))}
    if totals is None:
        raise ReportError(f"{path}: no line for all path groups")

    interfaces = []
    for line in section(found, "interface paths", path):
        match = INTERFACE.match(line)
        if not match:
            raise ReportError(f"{path}: unreadable interface line '{line}'")
        name, direction, check, value, budget, start, end = match.groups()
        interfaces.append({"name": name, "direction": direction, "check": check, "slack": number(value),
                           "budget": number(budget), "from": start, "to": end})

    pins = {}
    if tile_pins:
        for line in section(found, "tile pin slacks", path):
            match = PIN.match(line)
            if not match:
                raise ReportError(f"{path}: unreadable tile pin line '{line}'")
            pins[match[1]] = {"direction": match[2], "setup": slack(match[3]), "hold": slack(match[4])}

    return {"totals": totals, "interfaces": interfaces, "pins": pins}


def read_level(folder, level):
    """Every mode and corner of one level: {(mode, corner): report}."""
    return {(mode, corner): read(Path(folder) / level / f"timing_{mode}_{corner}.txt", level != "edgecheck_tile")
            for mode in MODES for corner in CORNERS}
