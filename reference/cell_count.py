#!/usr/bin/env python3
"""Counts the cells of a mapped netlist as logic cells, buffers, ties and macros.

A buffer is a cell with one input whose only output repeats it, a tie is a cell
without inputs, and a macro is an instance of a cell that the standard-cell
Liberty does not hold. Everything else is a logic cell.
"""

import argparse
import re
import sys
from collections import Counter


def liberty_cells(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.split("/*")[0]
            cell_match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            pin_match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if cell_match:
                name = cell_match.group(1)
                cells[name] = {"pins": {}, "register": False}
                cell_depth = depth
            elif re.match(r"\s*ff\s*\(", text) and name is not None:
                cells[name]["register"] = True
            elif pin_match and name is not None:
                pin = pin_match.group(1)
                cells[name]["pins"][pin] = {"direction": None, "function": None}
                pin_depth = depth
            elif pin is not None:
                direction = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                function = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                if direction:
                    cells[name]["pins"][pin]["direction"] = direction.group(1)
                if function:
                    cells[name]["pins"][pin]["function"] = function.group(1).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if name is not None and depth <= cell_depth:
                name = None
    return cells


def classify(pins):
    inputs = [pin for pin, item in pins.items() if item["direction"] == "input"]
    outputs = [item for item in pins.values() if item["direction"] == "output"]
    if not outputs:
        return "other"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = (outputs[0]["function"] or "").strip("() ")
        if function == inputs[0]:
            return "buffer"
    return "logic"


def netlist_cells(path):
    counts = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    modules = set()
    with open(path) as handle:
        for line in handle:
            declared = re.match(r"^\s*module\s+([\w$]+)", line)
            if declared:
                modules.add(declared.group(1))
                continue
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                counts[found.group(1)] += 1
    if len(modules) != 1:
        sys.exit(f"{path}: expected one flat module, found {len(modules)}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", help="standard-cell Liberty of the kit")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro")
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    if not cells:
        sys.exit(f"{arguments.liberty}: no cells read")
    counts = netlist_cells(arguments.netlist)
    if not counts:
        sys.exit(f"{arguments.netlist}: no instances read")

    totals = Counter()
    for cell, count in counts.items():
        if cell in cells:
            totals[classify(cells[cell]["pins"])] += count
        elif cell in arguments.macro:
            totals["macro"] += count
        else:
            sys.exit(f"{arguments.netlist}: cell {cell} is neither in the Liberty nor a listed macro")

    registers = sum(count for cell, count in counts.items() if cell in cells and cells[cell]["register"])
    print(f"all_cells {sum(counts.values())}")
    print(f"logic_cells {totals['logic']}")
    print(f"buffers {totals['buffer']}")
    print(f"ties {totals['tie']}")
    print(f"macros {totals['macro']}")
    print(f"other {totals['other']}")
    print(f"flip_flops {registers}")


if __name__ == "__main__":
    main()
