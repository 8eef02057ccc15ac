#!/usr/bin/env python3
"""Print a cycle table from a full counterexample trace of crossbar_pipe.m."""

import re
import sys


def requests(state, name, slot):
    text = []
    for register in (f"{name}[{slot}]",):
        if state.get(f"{register}.valid") == "true":
            text.append(describe(state, register))
    return " ".join(text) or "-"


def describe(state, register):
    if state.get(f"{register}.write") == "true":
        return "W"
    if state.get(f"{register}.write") == "false":
        return "R"
    return "x"


def queue(state, slot):
    count = int(state.get(f"q_count[{slot}]", "0"))
    return "".join(describe(state, f"q[{slot}][{i}]") for i in range(count)) or "-"


def main():
    states = []
    inputs = []
    current = None
    failure = ""
    for line in open(sys.argv[1]):
        line = line.strip()
        if line.startswith("Assertion failed"):
            failure = line.split(": ")[-1]
        if line.startswith("Startstate") or line.startswith("Rule"):
            if current is not None:
                states.append(current)
            current = {}
            match = re.search(r"kind0: (\w+).*kind1: (\w+).*other: (\w+), out_issue: (\w+)", line)
            inputs.append(match.groups() if match else ("", "", "", ""))
        elif current is not None and ":" in line and not line.startswith("-"):
            key, value = line.split(":", 1)
            current[key] = value
    # the failing rule is printed with the state as it stood when the check failed
    if current is not None:
        states.append(current)
    states.pop()

    print("| cycle | tile 0 | tile 1 | O0 | O1 | T0 | T1 | Q0 | Q1 | D | S | RQ0 | RQ1 |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for cycle, (state, issue) in enumerate(zip(states, inputs[1:])):
        fresh = [state.get(f"t_fresh[{p}]") == "true" for p in (0, 1)]
        tside = [requests(state, "t", p) + ("" if fresh[p] else " (pushed)")
                 if state.get(f"t[{p}].valid") == "true" else "-" for p in (0, 1)]
        print(f"| {cycle} | {issue[0].lower()} | {issue[1].lower()} | {requests(state, 'o', 0)} | "
              f"{requests(state, 'o', 1)} | {tside[0]} | {tside[1]} | {queue(state, 0)} | "
              f"{queue(state, 1)} | {int(state.get('d') == 'true')} | {int(state.get('s') == 'true')} | "
              f"{state.get('rq_count[0]')} | {state.get('rq_count[1]')} |")
    print(f"\nfails at the edge after cycle {len(states) - 1}: {failure}")


if __name__ == "__main__":
    main()
