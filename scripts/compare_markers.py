#!/usr/bin/env python3
# ============================================================================
# compare_markers.py: router markers of an ECO database against its start
# ============================================================================
"""Compare two marker reports of the router's own check (drt::check_drc),
one of the frozen start database and one of the ECO database, each over the
whole die. Every marker of the ECO report must be in the start report, by
its type, sources, box and layer: the ECO may add no violation.

Usage: compare_markers.py START_REPORT ECO_REPORT [--log LOG ...]

Each --log is a log of eco/router_check.tcl that must hold its closing line,
so a check that did not finish is not read as an empty report.

Exit 0 when the ECO adds no marker, 1 when it does, 2 when a report cannot
be read (missing file, unparsed line, missing log line)."""

import collections
import re
import sys

BOX = re.compile(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")


class CannotRun(Exception):
    pass


def read_markers(path):
    """Markers as (type, sources, x1, y1, x2, y2, layer), with their counts"""
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    markers = collections.Counter()
    index = 0
    while index < len(lines):
        if not lines[index].startswith("violation type:") or index + 2 >= len(lines):
            raise CannotRun(f"{path}: unparsed line {lines[index]!r}")
        kind = lines[index][len("violation type:"):].strip()
        sources = lines[index + 1]
        match = BOX.fullmatch(lines[index + 2])
        if not sources.startswith("srcs:") or match is None:
            raise CannotRun(f"{path}: unparsed marker at {lines[index]!r}")
        names = " ".join(sorted(sources[len("srcs:"):].split()))
        markers[(kind, names, *match.groups())] += 1
        index += 3
    return markers


def by_type(markers):
    counts = collections.Counter()
    for key, count in markers.items():
        counts[key[0]] += count
    return counts


def main(argv):
    args = argv[1:]
    logs = []
    while "--log" in args:
        at = args.index("--log")
        if at + 1 >= len(args):
            raise CannotRun("--log needs a file")
        logs.append(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        raise CannotRun("usage: compare_markers.py START_REPORT ECO_REPORT [--log LOG ...]")
    for log in logs:
        try:
            with open(log) as stream:
                text = stream.read()
        except OSError as error:
            raise CannotRun(f"cannot read {log}: {error}")
        if not re.search(r"^ROUTER_CHECK: whole die of .* checked", text, re.M):
            raise CannotRun(f"{log}: the router's check did not finish")
    start = read_markers(args[0])
    eco = read_markers(args[1])
    added = eco - start
    gone = start - eco
    print(f"{'type':<28} {'start':>7} {'ECO':>7}")
    start_types, eco_types = by_type(start), by_type(eco)
    for kind in sorted(set(start_types) | set(eco_types)):
        print(f"{kind:<28} {start_types[kind]:>7} {eco_types[kind]:>7}")
    print(f"{'all':<28} {sum(start.values()):>7} {sum(eco.values()):>7}")
    print(f"markers gone with the ECO: {sum(gone.values())}")
    for key in sorted(added):
        kind, names, x1, y1, x2, y2, layer = key
        print(f"  new: {kind} on {layer} ({x1}, {y1}) - ({x2}, {y2}): {names}")
    if added:
        print(f"ROUTER_MARKERS FAIL: the ECO adds {sum(added.values())} markers")
        return 1
    print("ROUTER_MARKERS PASS: the ECO adds no marker to the start database's")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except CannotRun as error:
        print(f"cannot run: {error}", file=sys.stderr)
        print("ROUTER_MARKERS FAIL: cannot run")
        sys.exit(2)
