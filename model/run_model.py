#!/usr/bin/env python3
import argparse
import glob
import os
import sys

import case_files
import pyr_model as pm

DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def compare(directory, name):
    superblocks, summary, expected = case_files.run_case(directory, name)
    problems = []

    found = [(s.index, s.frames, s.outcome, s.beats) for s in superblocks]
    if found != summary:
        problems.append("super-blocks differ: model %s, file %s" % (found, summary))

    produced = pm.expected_output(superblocks)
    if len(produced) != len(expected):
        problems.append("model gives %d output beats, file has %d" % (len(produced), len(expected)))
    for number, (mine, theirs) in enumerate(zip(produced, expected)):
        if mine != theirs:
            superblock, beat = divmod(number, pm.SUPERBLOCK_ROWS * 16)
            row, column = divmod(beat, 16)
            problems.append("output beat %d (completed super-block %d, row %d, pixels %d to %d): "
                            "model %032x, file %032x"
                            % (number, superblock, row, 8 * column, 8 * column + 7, mine, theirs))
            break
    return problems


def case_names(directory):
    names = []
    for path in sorted(glob.glob(os.path.join(directory, "*.in.hex"))):
        names.append(os.path.basename(path)[:-len(".in.hex")])
    return names


def main():
    parser = argparse.ArgumentParser(description="run the model on test cases and compare with their expected output")
    parser.add_argument("names", nargs="*", help="cases to check, all by default")
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    arguments = parser.parse_args()

    names = arguments.names or case_names(arguments.directory)
    if not names:
        print("no cases in %s" % arguments.directory)
        return 1
    failed = 0
    for name in names:
        problems = compare(arguments.directory, name)
        print("%-13s %s" % (name, "FAIL" if problems else "pass"))
        for problem in problems:
            print("  " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
