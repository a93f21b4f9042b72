#!/usr/bin/env python3
# ============================================================================
# views_readback.py: port timing by the views against flat timing
# ============================================================================

import argparse
import csv
import sys

GROUPS = ["axi_in", "axi_out", "stream_in", "stream_out", "pass_in", "pass_out",
          "scan_in", "scan_out", "ring_in", "ring_out"]
RESET_BOUNDS = {"rst_n": 937.5, "ring_rst_n": 4000.0}

# With the sign-off derates no port may be optimistic by more than this, in
# ps. The chip's timing lumps each pin's wire into its capacitance, which
# alone gives a few ps either way, and about 6 ps on the longest input wire.
OPTIMISM_LIMIT_PS = 7.0


def read_rows(paths):
    rows = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["role"], row["corner"], row["derate"], row["side"], row["port"])
                rows[key] = row
    return rows


def slack_difference(view, flat):
    return float(view["slack_ps"]) - float(flat["slack_ps"])


def signed(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="port timing of views_readback.tcl")
    arguments = parser.parse_args()

    rows = read_rows(arguments.tables)
    corners = sorted({key[1] for key in rows}, key=lambda corner: ["SS", "FF"].index(corner))
    if not corners:
        sys.exit("views_readback: no port timing read")
    failures = []
    optimistic = []

    # Ports that one side times and the other does not
    for (role, corner, derate, side, port), row in rows.items():
        if role != "flat" or side not in ("max", "min") or row["group"] == "reset":
            continue
        if ("macro", corner, derate, side, port) not in rows:
            failures.append(f"{port} is timed flat but not by the views ({corner}, {side})")
    for (role, corner, derate, side, port), row in rows.items():
        if role == "macro" and row["group"] != "reset" and ("flat", corner, derate, side, port) not in rows:
            failures.append(f"{port} is timed by the views but not flat ({corner}, {side})")

    for derate in ("signoff", "none"):
        title = "with the sign-off derates" if derate == "signoff" else "without derates"
        extremes = []
        print(f"Slack by the views less flat slack, {title}, in ps (positive: the views are optimistic)")
        print()
        header = ["Group", "Ports"]
        for corner in corners:
            header += [f"{corner} setup", f"{corner} hold"]
        print("\t".join(header))
        for group in GROUPS:
            cells = [group]
            ports = set()
            for corner in corners:
                for side in ("max", "min"):
                    differences = []
                    for (role, row_corner, row_derate, row_side, port), row in rows.items():
                        if (role, row_corner, row_derate, row_side) != ("flat", corner, derate, side):
                            continue
                        if row["group"] != group:
                            continue
                        view = rows.get(("macro", corner, derate, side, port))
                        if view is None:
                            continue
                        ports.add(port)
                        difference = slack_difference(view, row)
                        differences.append(difference)
                        extremes.append((difference, port, corner, "setup" if side == "max" else "hold"))
                        if derate == "signoff" and difference > OPTIMISM_LIMIT_PS:
                            optimistic.append(extremes[-1])
                    if differences:
                        cells.append(f"{signed(min(differences))} to {signed(max(differences))}")
                    else:
                        cells.append("none")
            cells.insert(1, str(len(ports)))
            print("\t".join(cells))
        print()
        if not extremes:
            failures.append(f"no port timed both ways {title}")
            continue
        for label, (difference, port, corner, check) in (("Most optimistic", max(extremes)),
                                                         ("Most pessimistic", min(extremes))):
            print(f"{label}: {signed(difference)} ps, {port} ({corner} {check})")
        print()
    if optimistic:
        difference, port, corner, check = max(optimistic)
        failures.append(f"{len(optimistic)} port checks are optimistic by more than {OPTIMISM_LIMIT_PS} ps "
                        f"with the sign-off derates, up to {difference:.1f} ps at {port} ({corner} {check})")

    print("Mean clock arrival at the registers, flat, in ps")
    for corner in corners:
        for clock in ("core_clk", "ring_clk"):
            for derate in ("signoff", "none"):
                row = rows.get(("flat", corner, derate, "mean", clock))
                if row is None:
                    failures.append(f"no mean arrival of {clock} at {corner}")
                    continue
                print(f"{corner}\t{clock}\t{derate}\t{float(row['arrival_ps']):.1f}")
    print()

    print("Reset wire to the first synchronizer stage, flat, in ps")
    for corner in corners:
        for port, bound in RESET_BOUNDS.items():
            row = rows.get(("flat", corner, "signoff", "max", port))
            if row is None:
                failures.append(f"no flat path from {port} at {corner}")
                continue
            print(f"{corner}\t{port}\t{bound - float(row['required_ps']):.1f}")

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
