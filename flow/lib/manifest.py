#!/usr/bin/env python3
"""Manifest of a level's hand-off files: size, hash and make target of each, and what they rest on."""

import argparse
import hashlib
import os
import subprocess


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--notes", required=True, help="what the files rest on, one item a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="FILE:TARGET")
    args = parser.parse_args()

    # the commit line is the only one that changes without a change of the files
    revision = git("rev-parse", "HEAD")
    if revision:
        state = "dirty" if git("status", "--porcelain", "--untracked-files=no") else "clean"
        commit = f"commit {git('describe', '--always', '--abbrev=12')} {revision} {state}"
    else:
        commit = "commit unknown, not built from a git checkout"

    rows = []
    for item in args.files:
        path, target = item.rsplit(":", 1)
        rows.append((os.path.basename(path), str(os.path.getsize(path)), sha256(path), target))
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256", "target")])
              for column in range(4)]

    lines = [f"{args.level} hand-off", commit, ""]
    for row in [("file", "bytes", "sha256", "target")] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", "rests on"]
    for note in open(args.notes).read().splitlines():
        if note.strip():
            lines.append(f"- {note.strip()}")

    text = "\n".join(lines) + "\n"
    if not os.path.exists(args.out) or open(args.out).read() != text:
        with open(args.out + ".new", "w") as out:
            out.write(text)
        os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
