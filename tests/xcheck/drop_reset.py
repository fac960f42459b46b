#!/usr/bin/env python3
"""Copies an RTL file without one statement of its reset branch, for the x check's own test."""

import pathlib
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py SOURCE STATEMENT OUTPUT")
    source, statement, output = sys.argv[1:]
    lines = pathlib.Path(source).read_text().splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip() == statement]
    if len(found) != 1:
        sys.exit(f"drop_reset: {source} holds '{statement}' {len(found)} times, not once")
    del lines[found[0]]
    path = pathlib.Path(output)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(lines))
    print(f"drop_reset: {source} line {found[0] + 1} left out of {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
