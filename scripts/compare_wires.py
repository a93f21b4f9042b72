#!/usr/bin/env python3
# ============================================================================
# compare_wires.py: routed wires of two DEF files, net by net
# ============================================================================

import argparse
import re
import sys


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(2)


def read_nets(path, section):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(f"{path}: {error.strerror}")

    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\s*$", text, re.S | re.M)
    if not match:
        cannot_run(f"{path} has no {section} section")

    nets = {}
    for entry in match.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            cannot_run(f"{path}: unparsed {section} entry '{entry[:60]}'")
        words = entry.split()
        nets[words[1]] = " ".join(words[2:])
    if len(nets) != int(match.group(1)):
        cannot_run(f"{path}: {section} declares {match.group(1)} nets, {len(nets)} read")
    return nets


def wiring(entry):
    # Connections come first, then the routing from + ROUTED on
    position = entry.find("+ ROUTED")
    return entry[position:] if position >= 0 else ""


def points(entry):
    # The same path with TAPER marks a wire of a non-default rule net drawn at
    # the default rule, whose widths are equal in this kit.
    return wiring(entry).replace(" TAPER", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", default="", help="file with the names of the nets that the ECO changed")
    parser.add_argument("--list", type=int, default=20, help="names to print of each group")
    arguments = parser.parse_args()

    changed = set()
    if arguments.changed:
        try:
            with open(arguments.changed) as handle:
                changed = set(handle.read().split())
        except OSError as error:
            cannot_run(f"{arguments.changed}: {error.strerror}")

    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(arguments.before, section)
        after = read_nets(arguments.after, section)
        common = sorted(set(before) & set(after))
        same = [name for name in common if wiring(before[name]) == wiring(after[name])]
        rewired = [name for name in common if wiring(before[name]) != wiring(after[name])]
        retagged = [name for name in rewired if points(before[name]) == points(after[name])]
        untouched_rewired = [name for name in rewired if name not in changed and name not in retagged]
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))

        print(f"{section}: {len(before)} before, {len(after)} after")
        print(f"  wires unchanged        {len(same)}")
        print(f"  wires changed          {len(rewired)}")
        print(f"    same path, TAPER     {len(retagged)}")
        if arguments.changed:
            print(f"    not edited, new path {len(untouched_rewired)}")
        print(f"  new                    {len(added)}")
        print(f"  removed                {len(removed)}")
        for label, names in (("changed", rewired), ("not edited, new path", untouched_rewired),
                             ("new", added), ("removed", removed)):
            if names:
                shown = " ".join(names[:arguments.list])
                more = f" and {len(names) - arguments.list} more" if len(names) > arguments.list else ""
                print(f"  {label}: {shown}{more}")


if __name__ == "__main__":
    main()
