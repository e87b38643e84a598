#!/usr/bin/env python3
"""Compares the link word streams of two bench logs word for word.

The logs come from runs with +trace, whose lines '<time> link word <16 hex digits>'
give every word that the link took. Any other line that mentions a link word is
an error, as are a missing or empty stream and any difference in the words.
"""

import re
import sys
from pathlib import Path

WORD = re.compile(r"^(\d+(?:\.\d+)?) link word ([0-9a-f]{16})$")


def stream(path):
    if not path.is_file():
        sys.exit(f"FAIL {path}: missing")
    words = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if "link word" not in line:
            continue
        found = WORD.match(line.strip())
        if not found:
            sys.exit(f"FAIL {path}:{number}: unparsable word line: {line.strip()}")
        words.append((found.group(1), found.group(2)))
    if not words:
        sys.exit(f"FAIL {path}: no link words")
    return words


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_streams.py FIRST_LOG SECOND_LOG")
    first_path, second_path = Path(sys.argv[1]), Path(sys.argv[2])
    first = stream(first_path)
    second = stream(second_path)
    print(f"{first_path}: {len(first)} words")
    print(f"{second_path}: {len(second)} words")

    differences = [index for index, (a, b) in enumerate(zip(first, second)) if a[1] != b[1]]
    for index in differences[:10]:
        print(f"word {index}: {first[index][1]} at {first[index][0]} against {second[index][1]} at {second[index][0]}")
    if differences or len(first) != len(second):
        print(f"FAIL {len(differences)} of the first {min(len(first), len(second))} words differ, "
              f"and the streams hold {len(first)} and {len(second)} words")
        sys.exit(1)

    # arrival times are reported, not judged: they depend on the clocks of the two runs
    moved = sum(1 for a, b in zip(first, second) if a[0] != b[0])
    print(f"{moved} words arrived at a different time")
    print(f"PASS {len(first)} words equal")


if __name__ == "__main__":
    main()
