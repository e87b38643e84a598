import argparse
import csv
import heapq
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = "flow/integration/clock_power.py"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

CLOCKS = ("clk_evt", "clk_link")
CORNERS = {
    "typical": ("typ_1p20V_25C", "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
    "slow": ("slow_1p08V_125C", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
}
GATE_MASTER = "sg13g2_slgcp_"
POWER_MATCH = 1e-3
WIRE_MATCH = 1e-3
PIN_REACH = 1.0
LONGEST = 10


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} {path} is missing or empty")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def inputs(build, flow_home, pdk_root):
    signoff = build / "signoff/ceb"
    stdcell = Path(flow_home) / "platforms/ihp-sg13g2/lib"
    sram = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = {
        "instances": need(signoff / "power/instances.tsv", "instance power table"),
        "groups": need(signoff / "power/clocks.log", "power group log"),
        "report": need(signoff / "report.json", "signoff report"),
        "activity": need(signoff / "activity/activity.tcl", "workload activity"),
        "ports": need(signoff / "power/ports.sdc", "port conditions of the power run"),
        "odb": need(signoff / "layout/final.odb", "final database"),
        "constraints": need(ROOT / "constraints/ceb_func.sdc", "functional constraints"),
    }
    for role, (corner, sram_view) in CORNERS.items():
        files[f"spef_{role}"] = need(signoff / f"parasitics/{corner}.spef", "signoff SPEF")
        files[f"liberty_{role}"] = [need(stdcell / f"sg13g2_stdcell_{corner}.lib", "cell Liberty"),
                                    need(sram / sram_view, "SRAM Liberty")]
    return files


def sessions(files, work):
    common = dict(os.environ, CEB_ODB=str(files["odb"]))
    jobs = {
        "typical": dict(common, CEB_LIBERTY=" ".join(map(str, files["liberty_typical"])),
                        CEB_SPEF=str(files["spef_typical"]), CEB_ACTIVITY=str(files["activity"]), CEB_PORTS=str(files["ports"]),
                        CEB_TREE=str(work / "tree_typical.txt")),
        "slow": dict(common, CEB_LIBERTY=" ".join(map(str, files["liberty_slow"])),
                     CEB_SPEF=str(files["spef_slow"]), CEB_SDC=str(files["constraints"]),
                     CEB_TREE=str(work / "tree_slow.txt")),
    }
    running = []
    for name, environment in jobs.items():
        Path(environment["CEB_TREE"]).unlink(missing_ok=True)
        log = open(work / f"{name}.log", "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "clock_power.tcl")]
        running.append((name, log, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    for name, log, process in running:
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.close()
        print(f"openroad session {name}: exit {status}, log {work / (name + '.log')}")
        if status != 0:
            failed.append(name)
    if failed:
        for name in failed:
            print("\n".join((work / f"{name}.log").read_text().splitlines()[-5:]), file=sys.stderr)
        raise Failure(f"openroad sessions failed: {' '.join(failed)}")


def read_tree(path):
    tree = {
        "ports": {}, "loads": defaultdict(list), "cells": {}, "macros": {}, "nets": {}, "drivers": {},
        "pin_caps": {}, "power": {}, "enables": {}, "segments": defaultdict(list), "vias": defaultdict(list),
        "arrivals": {},
    }
    fields_of = {"port": 8, "load": 10, "cell": 10, "macro": 7, "driver": 8, "net": 9, "pin_cap": 3,
                 "power": 6, "enable": 5, "seg": 7, "via": 6, "arrival": 4, "end": 1}
    lines = need(path, "session result").read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end line")
    for count, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{count}"
        if not fields or fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
            raise Failure(f"{where}: line can't be read: {line}")
        kind, rest = fields[0], fields[1:]
        if kind == "port":
            clock, net, layer, *box = rest
            tree["ports"][clock] = (net, layer, tuple(number(value, where) for value in box))
        elif kind == "load":
            net, pin, master, role, layers, *box = rest
            if role not in ("tree", "cell", "macro"):
                raise Failure(f"{where}: load kind '{role}' is unknown")
            tree["loads"][net].append((pin, master, role, layers.split(","), tuple(number(value, where) for value in box)))
        elif kind == "cell":
            name, master, clock, input_net, output_net, *box = rest
            box = tuple(number(value, where) for value in box)
            tree["cells"][name] = dict(master=master, clock=clock, input=input_net,
                                       output=None if output_net == "-" else output_net, box=box,
                                       x=(box[0] + box[2]) / 2, y=(box[1] + box[3]) / 2)
        elif kind == "macro":
            name, master, *box = rest
            tree["macros"][name] = tuple(number(value, where) for value in box)
        elif kind == "driver":
            net, pin, layers, *box = rest
            tree["drivers"][net] = (pin, layers.split(","), tuple(number(value, where) for value in box))
        elif kind == "net":
            name, driver, clock, density, duty, origin, pin_cap, wire_cap = rest
            if origin != "user":
                raise Failure(f"{where}: activity of {driver} on {name} is '{origin}', not the workload's")
            tree["nets"][name] = dict(driver=driver, clock=clock, density=number(density, where), duty=number(duty, where),
                                      pin_cap=number(pin_cap, where), wire_cap=number(wire_cap, where))
        elif kind == "pin_cap":
            tree["pin_caps"][rest[0]] = number(rest[1], where)
        elif kind == "power":
            tree["power"][rest[0]] = tuple(number(value, where) for value in rest[1:])
        elif kind == "enable":
            name, density, duty, origin = rest
            if origin != "user":
                raise Failure(f"{where}: activity of {name}/GATE is '{origin}', not the workload's")
            tree["enables"][name] = (number(density, where), number(duty, where))
        elif kind == "seg":
            net, layer, *points = rest
            tree["segments"][net].append((layer, *(number(value, where) for value in points)))
        elif kind == "via":
            net, x, y, bottom, top = rest
            tree["vias"][net].append((number(x, where), number(y, where), bottom, top))
        elif kind == "arrival":
            tree["arrivals"][rest[0]] = (number(rest[1], where), number(rest[2], where))
    for clock in CLOCKS:
        if clock not in tree["ports"]:
            raise Failure(f"{path} has no port line for {clock}")
    return tree


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path} does not start with the expected header")
    rows = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{count}: line can't be read: {line}")
        rows[fields[0]] = (fields[1], *(number(value, f"{path}:{count}") for value in fields[2:]))
    return rows


def read_groups(path):
    groups = defaultdict(set)
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
        elif (len(fields) == 4 and fields[0] == "CLOCK") or line == "SCRIPT FINISHED" or re.match(r"\[(INFO|WARNING) ", line):
            continue
        else:
            raise Failure(f"{path}:{count}: line can't be read: {line}")
    if not groups["clock"]:
        raise Failure(f"{path} names no instance of the clock group")
    return groups


def read_spef(path, nets):
    unit = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("*C_UNIT"):
                scale = {"PF": 1e-12, "FF": 1e-15}.get(fields[2].upper()) if len(fields) == 3 else None
                if scale is None:
                    raise Failure(f"{path}:{count}: C_UNIT line can't be read: {line.strip()}")
                unit = number(fields[1], f"{path}:{count}") * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                if len(fields) != 2:
                    raise Failure(f"{path}:{count}: name map line can't be read: {line.strip()}")
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                if len(fields) != 3:
                    raise Failure(f"{path}:{count}: D_NET line can't be read: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in nets:
                    totals[name] = number(fields[2], f"{path}:{count}")
            elif in_map and line.strip():
                in_map = False
    if unit is None:
        raise Failure(f"{path} has no C_UNIT line")
    missing = sorted(set(nets) - set(totals))
    if missing:
        raise Failure(f"{path} has no D_NET for {len(missing)} clock nets, first {missing[0]}")
    return {name: total * unit for name, total in totals.items()}


def nominal_voltage(liberty):
    found = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", liberty.read_text(errors="replace"), re.M)
    if not found:
        raise Failure(f"{liberty} has no nom_voltage")
    return float(found.group(1))


def unit_of(name):
    parts = name.split(".")
    if parts[-1] == "u_gate" and len(parts) >= 2:
        parts = parts[:-2]
    else:
        parts = parts[:-1]
    modules = [index for index, part in enumerate(parts) if part.startswith("u_")]
    return ".".join(parts[:modules[-1] + 1]) if modules else "ceb"


def starred(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# tree structure, levels and the sinks of every cell
def build_tree(tree):
    cells = tree["cells"]
    nets = tree["nets"]
    for name, net in nets.items():
        driver = net["driver"]
        if driver.startswith("port:"):
            net["level"] = 0
        elif driver in cells:
            net["level"] = None
        else:
            raise Failure(f"net {name} is driven by {driver}, which is not a tree cell")
    for name, cell in cells.items():
        if cell["input"] not in nets:
            raise Failure(f"tree cell {name} sits on {cell['input']}, which is not a tree net")
        if cell["output"] is not None and nets.get(cell["output"], {}).get("driver") != name:
            raise Failure(f"tree cell {name} drives {cell['output']}, which the session did not list")
    order = [name for name, net in nets.items() if net["level"] == 0]
    parent = {}
    for net_name in order:
        for pin, master, role, _, _ in tree["loads"][net_name]:
            if role == "tree":
                cell_name = pin.rsplit("/", 1)[0]
                cell = cells[cell_name]
                cell["level"] = nets[net_name]["level"]
                parent[cell_name] = nets[net_name]["driver"]
                if cell["output"] is not None:
                    nets[cell["output"]]["level"] = cell["level"] + 1
                    order.append(cell["output"])
    unreached = [name for name, cell in cells.items() if "level" not in cell]
    if unreached:
        raise Failure(f"{len(unreached)} tree cells are not reached from a port, first {unreached[0]}")

    sinks = []
    for net_name, loads in tree["loads"].items():
        for pin, master, role, layers, box in loads:
            if role == "tree":
                continue
            instance, port = pin.rsplit("/", 1)
            kind = "sram" if role == "macro" else "register" if port == "CLK" else "other"
            sinks.append(dict(pin=pin, instance=instance, master=master, kind=kind, net=net_name,
                              clock=nets[net_name]["clock"], depth=nets[net_name]["level"],
                              x=(box[0] + box[2]) / 2, y=(box[1] + box[3]) / 2))

    # nearest gate above every cell and sink
    def gate_above(driver):
        while not driver.startswith("port:"):
            if cells[driver]["master"].startswith(GATE_MASTER):
                return driver
            driver = parent[driver]
        return None

    for name, cell in cells.items():
        cell["gate"] = gate_above(name)
        cell["parent"] = parent[name]
    for sink in sinks:
        sink["gate"] = gate_above(nets[sink["net"]]["driver"])
    return sinks


# routed length from the driver pin to every load pin of one net
def net_distances(tree, net_name, pins):
    nodes = defaultdict(set)
    edges = defaultdict(list)

    def key(layer, x, y):
        return (layer, round(x * 1000), round(y * 1000))

    segments = tree["segments"].get(net_name, [])
    for layer, x0, y0, x1, y1 in segments:
        nodes[layer].update({key(layer, x0, y0), key(layer, x1, y1)})
    for x, y, bottom, top in tree["vias"].get(net_name, []):
        nodes[bottom].add(key(bottom, x, y))
        nodes[top].add(key(top, x, y))
        edges[key(bottom, x, y)].append((key(top, x, y), 0.0))
        edges[key(top, x, y)].append((key(bottom, x, y), 0.0))
    for layer, x0, y0, x1, y1 in segments:
        a, b = key(layer, x0, y0), key(layer, x1, y1)
        if a[1] != b[1] and a[2] != b[2]:
            raise Failure(f"net {net_name} has a diagonal segment on {layer}")
        low_x, high_x = sorted((a[1], b[1]))
        low_y, high_y = sorted((a[2], b[2]))
        on = sorted(node for node in nodes[layer] if low_x <= node[1] <= high_x and low_y <= node[2] <= high_y)
        for first, second in zip(on, on[1:]):
            length = (abs(first[1] - second[1]) + abs(first[2] - second[2])) / 1000
            edges[first].append((second, length))
            edges[second].append((first, length))
    every = [node for layer in nodes.values() for node in layer]
    if not every:
        raise Failure(f"net {net_name} has no routed wire")

    def attach(layers, box):
        x0, y0, x1, y1 = (round(value * 1000) for value in box)
        inside = [node for node in every if node[0] in layers and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
        if inside:
            return [(node, 0.0) for node in inside]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        nearest = min(every, key=lambda node: abs(node[1] - centre[0]) + abs(node[2] - centre[1]))
        gap = max(0, abs(nearest[1] - centre[0]) - (x1 - x0) / 2) + max(0, abs(nearest[2] - centre[1]) - (y1 - y0) / 2)
        if gap / 1000 > PIN_REACH:
            raise Failure(f"net {net_name}: no wire reaches a pin at {box}, nearest {gap / 1000:.2f} um away")
        return [(nearest, gap / 1000)]

    # a pin shape conducts, so the router may pass through one pin on its way to another
    source = ("pin", "driver", 0)
    terminals = [(source, *pins["driver"])] + [(("pin", pin, 0), layers, box) for pin, layers, box in pins["loads"]]
    for terminal, layers, box in terminals:
        for node, offset in attach(layers, box):
            edges[terminal].append((node, offset))
            edges[node].append((terminal, offset))

    distance = {source: 0.0}
    previous = {}
    queue = [(0.0, source)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance.get(node, float("inf")):
            continue
        for neighbour, step in edges[node]:
            if length + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = length + step
                previous[neighbour] = node
                heapq.heappush(queue, (length + step, neighbour))

    found = {}
    for pin, layers, box in pins["loads"]:
        terminal = ("pin", pin, 0)
        if terminal not in distance:
            raise Failure(f"net {net_name}: the wire does not connect {pin} to its driver")
        route = [terminal]
        while route[-1] in previous:
            route.append(previous[route[-1]])
        found[pin] = (distance[terminal], [(layer, x / 1000, y / 1000) for layer, x, y in reversed(route) if layer != "pin"])
    return found


def routes(tree, sinks):
    cells = tree["cells"]
    lengths = {}
    for net_name, loads in tree["loads"].items():
        driver = tree["nets"][net_name]["driver"]
        if driver.startswith("port:"):
            _, layer, box = tree["ports"][driver[5:]]
            source = ([layer], box)
        else:
            if net_name not in tree["drivers"]:
                raise Failure(f"net {net_name} has no driver pin")
            _, layers, box = tree["drivers"][net_name]
            source = (layers, box)
        pins = {"driver": source, "loads": [(pin, layers, box) for pin, _, _, layers, box in loads]}
        for pin, found in net_distances(tree, net_name, pins).items():
            lengths[pin] = found
    for sink in sinks:
        length, polyline = lengths[sink["pin"]]
        chain = [sink["pin"]]
        driver = tree["nets"][sink["net"]]["driver"]
        while not driver.startswith("port:"):
            chain.append(cells[driver]["input_pin"])
            driver = cells[driver]["parent"]
        sink["route"] = sum(lengths[pin][0] for pin in chain)
        sink["polyline"] = [point for pin in reversed(chain) for point in lengths[pin][1]]


def column_passages(polyline, column, macros):
    x_low, x_high = column
    rows = sorted(macros.values(), key=lambda box: box[1])

    def place(y):
        for index, box in enumerate(rows):
            if box[1] <= y <= box[3]:
                return f"over macro {index}"
            if index + 1 < len(rows) and box[3] < y < rows[index + 1][1]:
                return f"channel {index}/{index + 1}"
        return "beyond the macro rows"

    passages = []
    side = None
    entry = None
    for layer, x, y in polyline:
        now = "west" if x < x_low else "east" if x > x_high else "inside"
        if now == "inside":
            if entry is None:
                entry = (side or "start", y, layer)
            continue
        if entry is not None:
            origin, entry_y, entry_layer = entry
            passages.append(f"{origin} to {now}, in at y {entry_y:.1f} ({entry_layer}, {place(entry_y)}), "
                            f"out at y {y:.1f} ({layer}, {place(y)})")
            entry = None
        side = now
    if entry is not None:
        origin, entry_y, entry_layer = entry
        passages.append(f"{origin} to the pin, in at y {entry_y:.1f} ({entry_layer}, {place(entry_y)}), "
                        f"ends at y {polyline[-1][2]:.1f} ({place(polyline[-1][2])})")
    return passages


def collect(tree, sinks, instances, groups, voltage, spef_caps):
    cells = tree["cells"]
    nets = tree["nets"]
    energy = 0.5 * voltage ** 2
    tree["voltage"] = voltage
    problems = []

    # session against signoff's table, wire capacitance against the SPEF
    for name, cell in cells.items():
        if name not in instances:
            raise Failure(f"tree cell {name} is not in the instance power table")
        if name not in tree["power"]:
            raise Failure(f"the session gave no power for {name}")
        signoff_total = instances[name][4]
        session_total = tree["power"][name][3]
        if abs(signoff_total - session_total) > POWER_MATCH * max(signoff_total, 1e-9):
            raise Failure(f"{name}: {session_total:.4e} W in the session, {signoff_total:.4e} W in the instance table")
    for name, net in nets.items():
        if abs(net["wire_cap"] - spef_caps[name]) > WIRE_MATCH * max(spef_caps[name], 1e-18):
            raise Failure(f"net {name}: wire {net['wire_cap']:.4e} F in the session, {spef_caps[name]:.4e} F in the SPEF")
    clock_group = groups["clock"]
    outside = sorted(clock_group - set(cells))
    extra = sorted(set(cells) - clock_group)
    if outside or extra:
        problems.append(f"clock group and tree differ: {len(outside)} only in the group, {len(extra)} only in the tree")

    # net switching split into wire, register and SRAM pins, and tree cell inputs
    pin_power = {}
    for name, net in nets.items():
        split = {"wire": energy * net["wire_cap"] * net["density"], "sink": 0.0, "input": 0.0}
        total_pin = 0.0
        for pin, master, role, _, _ in tree["loads"][name]:
            if pin not in tree["pin_caps"]:
                raise Failure(f"the session gave no capacitance for {pin}")
            cap = tree["pin_caps"][pin]
            total_pin += cap
            share = "sink" if role == "macro" or (role == "cell" and pin.endswith("/CLK")) else "input"
            split[share] += energy * cap * net["density"]
        if abs(total_pin - net["pin_cap"]) > 1e-3 * max(net["pin_cap"], 1e-18):
            problems.append(f"net {name}: pin capacitances sum to {total_pin:.4e} F against {net['pin_cap']:.4e} F")
        net["split"] = split
        net["length"] = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in tree["segments"].get(name, []))
        for pin, _, _, _, _ in tree["loads"][name]:
            pin_power[pin] = energy * tree["pin_caps"][pin] * net["density"]
        net["switching"] = split["wire"] + split["sink"] + split["input"]

    for sink in sinks:
        sink["pin_power"] = pin_power[sink["pin"]]
    for name, cell in cells.items():
        _, internal, switching, leakage, total = instances[name]
        cell["internal"] = internal + leakage
        cell["switching_signoff"] = switching
        cell["net_switching"] = nets[cell["output"]]["switching"] if cell["output"] else 0.0
        cell["input_pin"] = next(pin for pin, _, role, _, _ in tree["loads"][cell["input"]] if pin.rsplit("/", 1)[0] == name)
        cell["role"] = ("gate" if cell["master"].startswith(GATE_MASTER)
                        else "dummy" if cell["output"] is None else "buffer")
    return problems


def level_rows(tree, sinks, clock):
    cells = tree["cells"]
    nets = tree["nets"]
    levels = defaultdict(lambda: defaultdict(float))
    for name, cell in cells.items():
        if cell["clock"] != clock:
            continue
        row = levels[cell["level"]]
        row[cell["role"]] += 1
        row["buffer_internal" if cell["role"] != "gate" else "gate_internal"] += cell["internal"]
        if cell["output"]:
            split = nets[cell["output"]]["split"]
            for part in ("wire", "sink", "input"):
                row[part] += split[part]
        row["signoff"] += cell["internal"] + cell["switching_signoff"]
    for sink in sinks:
        if sink["clock"] == clock and sink["kind"] != "other":
            levels[sink["depth"] - 1]["pins"] += 1
    return levels


# the part of the tree that a cell belongs to, and the sinks or gates that its power is shared over
def parts(tree, sinks):
    cells = tree["cells"]
    nets = tree["nets"]
    below = defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "other":
            continue
        driver = nets[sink["net"]]["driver"]
        while not driver.startswith("port:"):
            below[driver].append(("gated", sink["gate"]) if sink["gate"] else (sink["kind"], sink["pin"]))
            driver = cells[driver]["parent"]
    for name, cell in cells.items():
        if cell["role"] == "gate":
            driver = cell["parent"]
            while not driver.startswith("port:"):
                below[driver].append(("gate", name))
                driver = cells[driver]["parent"]

    for name, cell in cells.items():
        owner = name if cell["role"] != "dummy" or cell["parent"].startswith("port:") else cell["parent"]
        kinds = {kind for kind, _ in below[owner]}
        if cell["gate"]:
            cell["part"], cell["shared_over"] = "behind the clock gates", [cell["gate"]]
        elif kinds and kinds <= {"gate", "gated"}:
            cell["part"], cell["shared_over"] = "tree to the clock gates", sorted({item for kind, item in below[owner] if kind == "gate"})
        elif kinds == {"register"}:
            cell["part"], cell["shared_over"] = "tree to ungated registers", [item for _, item in below[owner]]
        elif kinds == {"sram"}:
            cell["part"], cell["shared_over"] = "SRAM clock branch", [item for _, item in below[owner]]
        else:
            cell["part"], cell["shared_over"] = "shared trunk", []

    share = defaultdict(float)
    for name, cell in cells.items():
        power = cell["internal"] + cell["net_switching"]
        for item in cell["shared_over"]:
            share[item] += power / len(cell["shared_over"])
    return share


def gate_table(tree, sinks, share):
    cells = tree["cells"]
    nets = tree["nets"]
    branch = defaultdict(float)
    buffers = defaultdict(int)
    for name, cell in cells.items():
        if cell["gate"]:
            branch[cell["gate"]] += cell["internal"] + cell["net_switching"]
            if cell["role"] != "gate":
                buffers[cell["gate"]] += 1
    registers = defaultdict(list)
    for sink in sinks:
        if sink["gate"] and sink["kind"] != "other":
            registers[sink["gate"]].append(sink)
    rows = []
    for name, cell in sorted(cells.items()):
        if cell["role"] != "gate":
            continue
        clock_density = nets[tree["ports"][cell["clock"]][0]]["density"]
        gclk = nets[cell["output"]]
        points = registers[name]
        if not points:
            raise Failure(f"clock gate {name} has no register behind it")
        xs = [sink["x"] for sink in points]
        ys = [sink["y"] for sink in points]
        unit = unit_of(name)
        rows.append(dict(
            gate=name, gclk_net=cell["output"], clock=cell["clock"], unit=unit,
            group=starred(unit) + "." + starred(name[len(unit) + 1:].rsplit(".", 1)[0]),
            x=cell["x"], y=cell["y"], level=cell["level"],
            gate_toggle_rate=tree["enables"][name][0], gate_duty=tree["enables"][name][1],
            gclk_toggle_rate=gclk["density"], enabled_fraction=gclk["density"] / clock_density,
            registers=len(points), centroid_x=sum(xs) / len(xs), centroid_y=sum(ys) / len(ys),
            bbox=(min(xs), min(ys), max(xs), max(ys)),
            farthest=max(abs(sink["x"] - cell["x"]) + abs(sink["y"] - cell["y"]) for sink in points),
            buffers=buffers[name], branch_power=branch[name], share_above=share[name] - branch[name]))
    return rows


GATE_FIELDS = ["gate", "gclk_net", "clock", "unit", "level", "x_um", "y_um", "gate_toggle_rate_per_s", "gate_duty",
               "gclk_toggle_rate_per_s", "enabled_fraction", "registers", "centroid_x_um", "centroid_y_um",
               "bbox_x0_um", "bbox_y0_um", "bbox_x1_um", "bbox_y1_um", "farthest_register_um", "branch_buffers",
               "branch_power_uw", "tree_above_share_uw"]


def write_gates(path, rows, comment=None):
    with open(path, "w", newline="") as handle:
        if comment:
            handle.write(f"# {comment}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(GATE_FIELDS)
        for row in rows:
            writer.writerow([row["gate"], row["gclk_net"], row["clock"], row["unit"], row["level"],
                             f"{row['x']:.2f}", f"{row['y']:.2f}", f"{row['gate_toggle_rate']:.6g}", f"{row['gate_duty']:.4f}",
                             f"{row['gclk_toggle_rate']:.6g}", f"{row['enabled_fraction']:.4f}", row["registers"],
                             f"{row['centroid_x']:.2f}", f"{row['centroid_y']:.2f}",
                             *(f"{value:.2f}" for value in row["bbox"]), f"{row['farthest']:.1f}", row["buffers"],
                             f"{row['branch_power'] * 1e6:.2f}", f"{row['share_above'] * 1e6:.2f}"])


def table(caption, header, rows):
    def quoted(cells):
        return ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in cells)

    return [f".. csv-table:: {caption}", f"   :header: {quoted(header)}", ""] + [f"   {quoted(row)}" for row in rows] + [""]


def mw(value):
    return f"{value * 1e3:.3f}"


def report(tree, sinks, gates, share, run, figures, problems, column):
    figure = figures["clock_power_mw"]
    cells = tree["cells"]
    nets = tree["nets"]
    lines = []
    grand = 0.0
    grand_signoff = 0.0
    for clock in CLOCKS:
        levels = level_rows(tree, sinks, clock)
        rows = []
        sums = defaultdict(float)
        keys = ("buffer", "gate", "dummy", "pins", "buffer_internal", "gate_internal", "wire", "sink", "input")
        for level in sorted(levels):
            if level < 0:
                continue
            row = levels[level]
            row["total"] = sum(row[key] for key in ("buffer_internal", "gate_internal", "wire", "sink", "input"))
            for key in keys + ("signoff", "total"):
                sums[key] += row[key]
            rows.append([str(level)] + [f"{int(row[key])}" for key in keys[:4]] + [mw(row[key]) for key in keys[4:]] + [mw(row["total"])])
        rows.append(["all"] + [f"{int(sums[key])}" for key in keys[:4]] + [mw(sums[key]) for key in keys[4:]] + [mw(sums["total"])])
        header = ["Level", "Buffers", "Gates", "Dummy loads", "Clock pins driven", "Buffer internal (mW)",
                  "Gate internal (mW)", "Wire (mW)", "Register and SRAM pins (mW)", "Cell inputs and diodes (mW)", "Total (mW)"]
        lines += table(f"{clock} clock network power by level, run {run}", header, rows)
        port_net = nets[tree["ports"][clock][0]]
        lines.append(f"{clock} port net: {port_net['wire_cap'] * 1e15:.1f} fF wire, {port_net['pin_cap'] * 1e15:.1f} fF pins, "
                     f"{mw(port_net['switching'])} mW, not counted by the power check (no driving instance)")
        lines.append("")
        grand += sums["total"]
        grand_signoff += sums["signoff"]
    lines.append(f"sum over both trees {grand * 1e3:.4f} mW, the cells' own figures {grand_signoff * 1e3:.4f} mW, "
                 f"signoff clock_power_mw {figure:.4f} mW, difference {(grand * 1e3 - figure) * 1e3:+.2f} uW")
    dummies = [cell for cell in cells.values() if cell["role"] == "dummy"]
    dummy_inputs = sum(nets[cell["input"]]["density"] * 0.5 * tree["voltage"] ** 2 * tree["pin_caps"][cell["input_pin"]] for cell in dummies)
    lines.append(f"dummy loads: {len(dummies)} cells, {mw(sum(cell['internal'] for cell in dummies))} mW internal, "
                 f"{mw(dummy_inputs)} mW on their input pins")
    lines.append("")

    rows = []
    for clock in CLOCKS:
        totals = defaultdict(lambda: defaultdict(float))
        for name, cell in cells.items():
            if cell["clock"] != clock:
                continue
            row = totals[cell["part"]]
            row["cells"] += 1
            row["internal"] += cell["internal"]
            row["switching"] += cell["net_switching"]
            if cell["output"]:
                row["sink"] += nets[cell["output"]]["split"]["sink"]
                row["length"] += nets[cell["output"]]["length"]
        for name, row in sorted(totals.items(), key=lambda item: -item[1]["internal"] - item[1]["switching"]):
            pins = sum(1 for sink in sinks if sink["clock"] == clock and sink["kind"] != "other" and
                       cells[nets[sink["net"]]["driver"]]["part"] == name) if name != "shared trunk" else 0
            rows.append([clock, name, str(int(row["cells"])), str(pins), f"{row['length'] / 1000:.1f}", mw(row["internal"]),
                         mw(row["switching"]), mw(row["sink"]), mw(row["internal"] + row["switching"])])
    lines += table(f"Clock power by part of the tree, run {run}",
                   ["Clock", "Part", "Cells", "Clock pins", "Wire (mm)", "Internal (mW)", "Switching (mW)",
                    "of which register and SRAM pins (mW)", "Total (mW)"], rows)

    groups = defaultdict(list)
    for gate in gates:
        groups[gate["group"]].append(gate)
    rows = []
    for name, members in sorted(groups.items(), key=lambda item: -sum(gate["branch_power"] for gate in item[1])):
        fractions = [gate["enabled_fraction"] for gate in members]
        spread = f"{min(fractions):.3f}" if max(fractions) - min(fractions) < 5e-4 else f"{min(fractions):.3f} to {max(fractions):.3f}"
        rows.append([name, str(len(members)), f"{sum(gate['registers'] for gate in members):,}", spread,
                     f"{max(gate['farthest'] for gate in members):.0f}",
                     f"{max(gate['bbox'][2] - gate['bbox'][0] for gate in members):.0f} x {max(gate['bbox'][3] - gate['bbox'][1] for gate in members):.0f}",
                     mw(sum(gate["branch_power"] for gate in members)), mw(sum(gate["share_above"] for gate in members))])
    lines += table(f"Clock gates by RTL unit, run {run}",
                   ["Gates", "Count", "Registers", "Enabled cycles", "Farthest register (um)", "Largest bounding box (um)",
                    "Branch (mW)", "Share of the tree above (mW)"], rows)

    rows = []
    for low, high in ((0.0, 0.01), (0.01, 0.06), (0.06, 0.3), (0.3, 1.0)):
        members = [gate for gate in gates if low <= gate["enabled_fraction"] < high or (high == 1.0 and gate["enabled_fraction"] >= high)]
        rows.append([f"{low:g} to {high:g}", str(len(members)), f"{sum(gate['registers'] for gate in members):,}",
                     mw(sum(gate["branch_power"] for gate in members)), mw(sum(gate["share_above"] for gate in members))])
    lines += table(f"Clock gates by enabled fraction of cycles, run {run}",
                   ["Enabled cycles", "Gates", "Registers", "Branches (mW)", "Share of the tree above (mW)"], rows)
    lines.append(f"largest difference between GATE duty and enabled cycles: "
                 f"{max(abs(gate['gate_duty'] - gate['enabled_fraction']) for gate in gates):.4f}")
    lines.append("")

    ungated = defaultdict(lambda: defaultdict(float))
    for sink in sinks:
        if sink["gate"] is None and sink["kind"] != "other":
            unit = "SRAM macros (A_CLK, B_CLK)" if sink["kind"] == "sram" else starred(unit_of(sink["instance"]))
            row = ungated[(sink["clock"], unit)]
            row["count"] += 1
            row["pin"] += sink["pin_power"]
            row["share"] += share[sink["pin"]]
    rows = [[clock, unit, f"{int(row['count'])}", mw(row["pin"]), mw(row["share"])]
            for (clock, unit), row in sorted(ungated.items(), key=lambda item: -item[1]["share"])]
    rows.append(["both", "all", f"{int(sum(row['count'] for row in ungated.values())):,}",
                 mw(sum(row["pin"] for row in ungated.values())), mw(sum(row["share"] for row in ungated.values()))])
    lines += table(f"Ungated clock pins by RTL unit, run {run}",
                   ["Clock", "Unit", "Clock pins", "Pin switching (mW)", "Share of their own tree (mW)"], rows)

    kinds = defaultdict(lambda: defaultdict(float))
    for name, cell in cells.items():
        prefix = re.match(r"(clkbuf|delaybuf|clkload|sram_clock_buffer)", name)
        kind = "clock gate" if cell["role"] == "gate" else prefix.group(1) if prefix else "other"
        row = kinds[(cell["clock"], kind, cell["master"])]
        row["count"] += 1
        row["internal"] += cell["internal"]
        row["switching"] += cell["net_switching"]
    rows = [[clock, kind, master, f"{int(row['count']):,}", mw(row["internal"]), mw(row["switching"]),
             mw(row["internal"] + row["switching"])]
            for (clock, kind, master), row in sorted(kinds.items(), key=lambda item: -item[1]["internal"] - item[1]["switching"])]
    lines += table(f"Clock tree cells by kind, run {run}",
                   ["Clock", "Kind", "Master", "Cells", "Internal (mW)", "Output net switching (mW)", "Total (mW)"], rows)

    ranked = sorted((cell for cell in cells.values() if cell["output"]), key=lambda cell: -nets[cell["output"]]["wire_cap"])[:8]
    rows = [[cell["output"], cell["master"], str(cell["level"]), cell["part"], str(len(tree["loads"][cell["output"]])),
             f"{nets[cell['output']]['length']:.0f}", f"{nets[cell['output']]['wire_cap'] * 1e15:.1f}",
             mw(cell["internal"] + cell["net_switching"])] for cell in ranked]
    lines += table(f"Clock nets with the most wire, run {run}",
                   ["Net", "Driver", "Level", "Part", "Loads", "Wire (um)", "Wire (fF)", "Driver and net (mW)"], rows)

    for clock in CLOCKS:
        registers = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] == "register"]
        midway = sum(sink["arrival"] + sink["arrival_early"] for sink in registers) / 2 / len(registers)
        key = f"clock_arrival_{clock}_func_slow_1p08V_125C_ns"
        known = f"{figures[key]:.4f} ns" if key in figures else "not reported"
        lines.append(f"{clock} registers at slow: late arrival {min(sink['arrival'] for sink in registers):.3f} to "
                     f"{max(sink['arrival'] for sink in registers):.3f} ns, mean of early and late {midway:.4f} ns, signoff {key} {known}")
    lines.append("")

    evt = [sink for sink in sinks if sink["clock"] == "clk_evt" and sink["kind"] != "other"]
    lines.append(f"SRAM column x {column[0]:.2f} to {column[1]:.2f} um")
    lines.append("")
    for title, key in (("routed length", "route"), ("late arrival at slow", "arrival")):
        rows = []
        for sink in sorted(evt, key=lambda sink: -sink[key])[:LONGEST]:
            passages = column_passages(sink["polyline"], column, tree["macros"])
            rows.append([sink["pin"], str(sink["depth"]), f"{sink['route']:.0f}", f"{sink['arrival']:.3f}",
                         f"{sink['x']:.0f}, {sink['y']:.0f}", "; ".join(passages) or "none"])
        lines += table(f"Longest clk_evt clock routes by {title}, run {run}",
                       ["Clock pin", "Depth", "Routed length (um)", "Late arrival at slow (ns)", "Pin x, y (um)", "Through the SRAM column"], rows)
    longest = {}
    for sink in evt:
        unit = "SRAM macros" if sink["kind"] == "sram" else starred(unit_of(sink["instance"]))
        if unit not in longest or sink["route"] > longest[unit]["route"]:
            longest[unit] = sink
    rows = [[unit, sink["pin"], str(sink["depth"]), f"{sink['route']:.0f}", f"{sink['arrival']:.3f}",
             "; ".join(column_passages(sink["polyline"], column, tree["macros"])) or "none"]
            for unit, sink in sorted(longest.items(), key=lambda item: -item[1]["route"])]
    lines += table(f"Longest clk_evt clock route of each RTL unit, run {run}",
                   ["Unit", "Clock pin", "Depth", "Routed length (um)", "Late arrival at slow (ns)", "Through the SRAM column"], rows)
    lines += problems
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build", type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", arguments.run):
        raise Failure(f"run name '{arguments.run}' is empty or not one word")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise Failure(f"{name} is not set")
    build = arguments.build.resolve()
    files = inputs(build, os.environ["FLOW_HOME"], os.environ["PDK_ROOT"])
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        report_json = json.loads(files["report"].read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{files['report']} can't be read: {error}")
    if "clock_power_mw" not in report_json.get("figures", {}):
        raise Failure("signoff report has no clock_power_mw figure")
    instances = read_instances(files["instances"])
    groups = read_groups(files["groups"])
    voltage = nominal_voltage(files["liberty_typical"][0])

    sessions(files, work)
    tree = read_tree(work / "tree_typical.txt")
    slow = read_tree(work / "tree_slow.txt")
    if set(tree["cells"]) != set(slow["cells"]):
        raise Failure("the typical and slow sessions found different clock trees")
    spef_caps = read_spef(files["spef_typical"], tree["nets"])

    sinks = build_tree(tree)
    problems = collect(tree, sinks, instances, groups, voltage, spef_caps)
    for sink in sinks:
        if sink["pin"] not in slow["arrivals"]:
            raise Failure(f"the slow session gave no arrival at {sink['pin']}")
        sink["arrival"], sink["arrival_early"] = slow["arrivals"][sink["pin"]]
    routes(tree, sinks)
    share = parts(tree, sinks)
    gates = gate_table(tree, sinks, share)

    boxes = list(tree["macros"].values())
    if not boxes:
        raise Failure("the database has no macro")
    column = (min(box[0] for box in boxes), max(box[2] for box in boxes))
    lines = report(tree, sinks, gates, share, arguments.run, report_json["figures"], problems, column)

    write_gates(work / "gates.csv", gates)
    write_gates(work / "clock_gates.csv", gates, f"generated by {SCRIPT} from run {arguments.run}")
    with open(work / "sinks.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "clock", "kind", "gate", "depth", "x_um", "y_um", "route_um", "late_arrival_slow_ns", "early_arrival_slow_ns"])
        for sink in sorted(sinks, key=lambda sink: sink["pin"]):
            writer.writerow([sink["pin"], sink["clock"], sink["kind"], sink["gate"] or "", sink["depth"],
                             f"{sink['x']:.2f}", f"{sink['y']:.2f}", f"{sink['route']:.1f}", f"{sink['arrival']:.4f}", f"{sink['arrival_early']:.4f}"])
    heading = f".. generated by {SCRIPT} from run {arguments.run}"
    (work / "clock_power.rst").write_text(heading + "\n\n" + "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock power of run {arguments.run}: {len(tree['cells'])} tree cells, {len(sinks)} clock pins, "
          f"{len(gates)} clock gates, written to {work}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"clock power: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
