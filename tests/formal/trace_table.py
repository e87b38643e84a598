#!/usr/bin/env python3
"""Print chosen signals of an SBY trace, one line per solver step."""

import re
import sys


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
    steps.append(dict(values))
    return steps


def main():
    steps = read_vcd(sys.argv[1])
    patterns = sys.argv[2:]
    columns = []
    for pattern in patterns:
        matched = sorted(n for n in steps[-1] if re.fullmatch(pattern, n))
        columns.extend(m for m in matched if m not in columns)
    widths = [max(len(name.split(".")[-1]), len(steps[-1][name])) for name in columns]
    print("step " + " ".join(name.split(".")[-1].rjust(width) for name, width in zip(columns, widths)))
    # the trace holds two time points per solver step
    for step, values in enumerate(steps[::2]):
        cells = [values.get(name, "?").rjust(width) for name, width in zip(columns, widths)]
        print(f"{step:4d} " + " ".join(cells))


if __name__ == "__main__":
    main()
