#!/usr/bin/env python3
"""Compare the port slacks of the hand-off constraints with those of the project's own, case by case."""

import argparse
import os
import re
import sys


def read_table(path):
    ports = {}
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            direction, port, setup, hold = line.rstrip("\n").split("\t")
            ports[(direction, port)] = (slack(setup), slack(hold))
    if not ports:
        raise ValueError(f"{path} holds no port")
    return ports


def slack(text):
    return None if text == "none" else float(text)


def show(value):
    return "none" if value is None else f"{value:.1f}"


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare(case, handoff, project, tolerance):
    """Return the group rows, the largest difference and the misses of one case."""
    misses = []
    if set(handoff) != set(project):
        only = sorted(set(handoff) ^ set(project))
        misses.append(f"{case}: ports differ between the sessions, first {only[0][1]}")
        return [], None, misses

    groups = {}
    largest = 0.0
    for key in sorted(handoff):
        direction, port = key
        group = groups.setdefault((direction, group_of(port)), {"ports": 0, "pairs": [], "difference": 0.0})
        group["ports"] += 1
        group["pairs"].append((handoff[key], project[key]))
        for check, ours, theirs in zip(("setup", "hold"), handoff[key], project[key]):
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                misses.append(f"{case}: {port} {check} {show(ours)} against {show(theirs)} ps")
                continue
            difference = abs(ours - theirs)
            group["difference"] = max(group["difference"], difference)
            largest = max(largest, difference)
            if difference > tolerance:
                misses.append(f"{case}: {port} {check} {ours:.3f} against {theirs:.3f} ps, "
                              f"{difference:.3f} ps apart")

    rows = []
    for (direction, name), group in sorted(groups.items()):
        pairs = group["pairs"]
        rows.append((direction, name, group["ports"],
                     worst(pair[0][0] for pair in pairs), worst(pair[1][0] for pair in pairs),
                     worst(pair[0][1] for pair in pairs), worst(pair[1][1] for pair in pairs),
                     group["difference"]))
    return rows, largest, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the tables, CASE.handoff.tsv and CASE.project.tsv")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("cases", nargs="+", help="LEVEL-MODE-CORNER")
    args = parser.parse_args()

    misses = []
    largest = 0.0
    for case in args.cases:
        label = " ".join(case.split("-"))
        tables = [os.path.join(args.dir, f"{case}.{side}.tsv") for side in ("handoff", "project")]
        try:
            handoff, project = (read_table(path) for path in tables)
        except (OSError, ValueError) as error:
            misses.append(f"{label}: no table to compare ({error}), see the session logs in {args.dir}")
            print(f"handoff-sdc: {label}: not compared, {error}")
            continue

        rows, difference, case_misses = compare(label, handoff, project, args.tolerance)
        misses += case_misses
        if difference is not None:
            largest = max(largest, difference)
        print(f"handoff-sdc: {label}: {len(handoff)} ports, largest difference "
              f"{'-' if difference is None else f'{difference:.3f}'} ps")
        print(f"  {'group':<22} {'ports':>5}  {'setup hand-off':>14} {'project':>8}  "
              f"{'hold hand-off':>13} {'project':>8}  {'apart':>6}")
        for direction, name, count, setup_ours, setup_theirs, hold_ours, hold_theirs, apart in rows:
            print(f"  {direction + ' ' + name:<22} {count:>5}  {show(setup_ours):>14} {show(setup_theirs):>8}  "
                  f"{show(hold_ours):>13} {show(hold_theirs):>8}  {apart:>6.3f}")

    for miss in misses[:20]:
        print(f"handoff-sdc: {miss}")
    if misses:
        print(f"HANDOFF-SDC FAIL {len(misses)} misses over {len(args.cases)} cases; first: {misses[0]}")
        sys.exit(1)
    print(f"HANDOFF-SDC PASS {len(args.cases)} cases, every port's worst setup and hold slack within "
          f"{args.tolerance} ps of the project's constraints (largest difference {largest:.3f} ps)")


if __name__ == "__main__":
    main()
