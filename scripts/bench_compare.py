#!/usr/bin/env python3
"""Compare two sign-off runs of the source checks (bench, coverage, mutants) of one level.

Reads report.json and mutants/mutants.csv of each run folder and prints reStructuredText for a run
record: the verdict of each bench run, the bench figures, line and branch coverage, the mutant
scores, and every mutant with its verdict in both runs, marking those that changed.

    scripts/bench_compare.py OLD_FOLDER NEW_FOLDER [--title TEXT]

A missing report, check or mutant list is an error, not an empty table.
"""

import argparse
import csv
import json
import sys
from pathlib import Path


def load(folder):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        sys.exit(f"no report in {folder}")
    report = json.loads(report_path.read_text())
    checks = report.get("checks", {})
    for name in ("bench", "coverage", "mutants"):
        if name not in checks:
            sys.exit(f"{report_path}: no {name} check")
    table = folder / "mutants" / "mutants.csv"
    if not table.is_file():
        sys.exit(f"no mutant list in {folder}")
    with table.open() as handle:
        mutants = list(csv.DictReader(handle))
    if not mutants:
        sys.exit(f"{table}: no mutants")
    return report, mutants


def items(report, check):
    return {item["name"]: item for item in report["checks"][check]["items"]}


def rows(header, body):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    (old, old_mutants), (new, new_mutants) = load(args.old), load(args.new)
    if old.get("name") != new.get("name"):
        sys.exit(f"runs of different levels: {old.get('name')} and {new.get('name')}")

    print(f"Level ``{new['name']}``: old bench in ``{Path(args.old).name}``, new bench in "
          f"``{Path(args.new).name}``.\n")
    body = []
    old_bench, new_bench = items(old, "bench"), items(new, "bench")
    if set(old_bench) != set(new_bench):
        sys.exit("the two runs name different bench runs")
    for name in old_bench:
        body.append([f"bench ``{name}``", old_bench[name]["status"], new_bench[name]["status"]])
    figures = sorted(k for k in set(old["figures"]) | set(new["figures"]) if k.startswith("bench_"))
    for name in figures:
        body.append([f"figure ``{name}``", old["figures"].get(name, "missing"),
                     new["figures"].get(name, "missing")])
    for check in ("coverage", "mutants"):
        old_items, new_items = items(old, check), items(new, check)
        for name in old_items:
            if name not in new_items:
                sys.exit(f"{check} item {name} missing from the new run")
            body.append([f"{check} ``{name}``", old_items[name]["text"].split(";")[0],
                         new_items[name]["text"].split(";")[0]])
    print(rows(["item", "old bench", "new bench"], body))

    old_by_key = {(m["number"], m["change"]): m for m in old_mutants}
    new_by_key = {(m["number"], m["change"]): m for m in new_mutants}
    if set(old_by_key) != set(new_by_key):
        only_old = len(set(old_by_key) - set(new_by_key))
        only_new = len(set(new_by_key) - set(old_by_key))
        print(f"The draws differ: {only_old} mutants only in the old run, {only_new} only in the new.\n")
    body = []
    changed = 0
    for key in sorted(set(old_by_key) | set(new_by_key), key=lambda k: int(k[0])):
        before, after = old_by_key.get(key), new_by_key.get(key)
        verdict_old = f"{before['verdict']} ({before['run']})" if before else "not drawn"
        verdict_new = f"{after['verdict']} ({after['run']})" if after else "not drawn"
        moved = (before or {}).get("verdict") != (after or {}).get("verdict")
        changed += moved
        draw = (after or before)["draw"]
        body.append([key[0], draw, key[1].replace("`", "'"), verdict_old, verdict_new,
                     "**changed**" if moved else ""])
    print(f"{len(body)} mutants, {changed} with a changed verdict.\n")
    print(rows(["number", "draw", "mutant", "old bench: verdict (run)", "new bench: verdict (run)", ""], body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
