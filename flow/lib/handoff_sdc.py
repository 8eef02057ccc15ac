#!/usr/bin/env python3
"""Write a level's constraints for the chip at one corner, with the port budgets counted from the
clock arrivals that flow/lib/arrivals.tcl measured on the routed level, so that no helper is needed."""

import argparse
import os
import re
import sys

GUARD = re.compile(r"if \{!\[info exists ::(\w+)\] \|\| !\$::\1\} \{$")
HELPER = re.compile(r"source\s+\S*/sdc\.tcl$")
REFERENCE = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
BUDGET = re.compile(r"(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$")
UNLATENT = re.compile(r"set_max_delay (\S+) -ignore_clock_latency (-from .+?)(?: -to \[get_clocks (\w+)\])?$")
LEFTOVERS = re.compile(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s|::|info exists|"
                       r"(^|[\s\"{])/(opt|var|work|home|tmp|usr|root)/")


class SdcError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        clock, pin, early, late = line.rstrip("\n").split("\t")
        arrivals[clock] = (pin, float(early), float(late))
    if not arrivals:
        raise SdcError(f"{path} holds no arrival")
    return arrivals


def is_label(line):
    text = line.strip().lstrip("#").strip()
    return len(text.split()) <= 5 and not re.search(r"[,;.:]", text)


def open_guards(lines):
    """Sign-off reads the constraints with no flow variable set, so each guard's body stands alone."""
    out = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not GUARD.match(line):
            out.append(line)
            index += 1
            continue

        # the comments above a guard explain the guard, except a section label that opens them
        comments = []
        while out and out[-1].lstrip().startswith("#"):
            comments.insert(0, out.pop())
        if comments and (not out or not out[-1].strip()) and is_label(comments[0]):
            out.append(comments[0])

        depth = line.count("{") - line.count("}")
        index += 1
        while index < len(lines):
            body = lines[index]
            depth += body.count("{") - body.count("}")
            index += 1
            if depth == 0:
                break
            out.append(body[2:] if body.startswith("  ") else body)
        if depth != 0:
            raise SdcError(f"guard on ::{GUARD.match(line).group(1)} is not closed")
    return out


def figure(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def write(sdc_path, arrivals, level, corner):
    lines = open_guards(open(sdc_path).read().splitlines())
    references = {}
    outputs = []
    unlatent = []
    out = []
    for number, line in enumerate(lines, 1):
        if HELPER.match(line.strip()):
            # the budgets hold for the routed tree
            out.append("set_propagated_clock [all_clocks]")
            continue

        match = REFERENCE.match(line.strip())
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"{sdc_path}: no arrival of {clock} was measured")
            pin, early, late = arrivals[clock]
            references[variable] = clock
            out.append(f"# {clock} arrives {figure(early)} ps early and {figure(late)} ps late at the register "
                       f"nearest its mean arrival,")
            out.append(f"# {pin}")
            continue

        match = BUDGET.match(line)
        if match:
            indent, direction, variable, side, value, ports = match.groups()
            if variable not in references:
                raise SdcError(f"{sdc_path}:{number}: ${variable} is no at_mean_arrival result")
            try:
                budget = float(value)
            except ValueError:
                raise SdcError(f"{sdc_path}:{number}: budget {value} is not a number")
            clock = references[variable]
            _, early, late = arrivals[clock]
            arrival = late if side == "max" else early
            total = budget + arrival if direction == "input" else budget - arrival
            out.append(f"{indent}set_{direction}_delay -clock {clock} -{side} {figure(total)} {ports}")
            if direction == "output" and side == "max":
                outputs.append((clock, ports))
            continue

        match = UNLATENT.match(line.strip())
        if match:
            unlatent.append(match.groups())
        elif "-ignore_clock_latency" in line and not line.lstrip().startswith("#"):
            raise SdcError(f"{sdc_path}:{number}: a bound without clock latency of this form is not handled")

        if LEFTOVERS.search(line) and not line.lstrip().startswith("#"):
            raise SdcError(f"{sdc_path}:{number}: cannot be written without the helper: {line.strip()}")
        out.append(line)

    # A bound that ignores clock latency also drops the reference pin's arrival from an output
    # budget, which the figures above hold. Each such bound therefore gets one of its own for
    # every output budget it reaches, less that arrival, which takes precedence for those ports.
    bounds = []
    for value, start, capture in unlatent:
        for clock, ports in outputs:
            if capture and capture != clock:
                continue
            bound = float(value) - arrivals[clock][2]
            bounds.append(f"set_max_delay {figure(bound)} -ignore_clock_latency {start} -to {ports}")
    if bounds:
        out += ["", "# bounds without clock latency to the outputs, less the late arrival of the output's clock"]
        out += bounds

    while out and not out[0].strip():
        out.pop(0)
    header = [
        f"# generated by flow/lib/handoff_sdc.py from {sdc_path} and the clock arrivals",
        f"# of the routed {level} at {corner} (flow/lib/arrivals.tcl); make handoff writes it again",
        "# The port budgets count from the rising clock at the register nearest the mean arrival of the",
        "# tree. Input delays add that arrival and output delays take it off, the late arrival for -max",
        "# and the early one for -min, as a reference pin of the register would.",
        "",
    ]
    return "\n".join(header + out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the project's constraints of one level and mode")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = write(args.sdc, read_arrivals(args.arrivals), args.level, args.corner.upper())
    except (SdcError, OSError, ValueError) as error:
        sys.exit(f"handoff-sdc: {error}")
    with open(args.out + ".new", "w") as out:
        out.write(text)
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
