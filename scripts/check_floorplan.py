"""Usage: openroad -python -exit scripts/check_floorplan.py PLACED_ODB [SYNTH_ODB] [CONFIG]

SYNTH_ODB defaults to 1_synth.odb beside PLACED_ODB, and CONFIG to flow/config.mk. Every miss
is printed, and any miss gives exit status 1.
"""

import csv
import os
import re
import sys

import odb

UTILIZATION = 0.52
ASPECT_RATIO = 1.5
PIN_CHANNEL = 80.0
PAIR_GAP = 40.0
SIDE_HALO = 10.0
PIN_HALO = 4.0
ROW = 3.78
SITE = 0.48
BUFFER_HEIGHT = 219.77
COLUMN_END = 20.0
SPILL = 5.0
BUFFER_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BUFFER_NAME = re.compile(r"^gen_channel\\?\[([0-7])\\?\]\.u_buffer\.u_sram$")
SCAN_CHAINS = {chain: ("clk_evt" if chain < 7 else "clk_link") for chain in range(8)}
CORE_BOX = (10.08, 11.34, 1578.72, 2366.28)
DIE_BOX = (0.0, 0.0, 1588.80, 2377.62)

misses = []


def miss(text):
    misses.append(text)
    print("MISS " + text)


def load(path):
    if not os.path.isfile(path):
        print(f"MISS no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def config_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*)$", line.strip())
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_outline(block, settings):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    for name, box, frozen in (("die", die, DIE_BOX), ("core", core, CORE_BOX)):
        if any(abs(value - target) > 0.005 for value, target in zip(box, frozen)):
            miss(f"{name} box {box} is not the frozen {frozen}")
    for key, frozen in (("DIE_AREA", DIE_BOX), ("CORE_AREA", CORE_BOX)):
        try:
            values = [float(word) for word in settings[key].split()]
        except (KeyError, ValueError):
            miss(f"{key} is missing from the flow settings or is not four numbers")
            continue
        if len(values) != 4 or any(abs(value - target) > 0.005 for value, target in zip(values, frozen)):
            miss(f"{key} = {settings[key]} is not the frozen {frozen}")


def check_utilization(block, synth):
    core = box_microns(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    cell_area = 0.0
    buffer_area = 0.0
    for inst in synth.getInsts():
        master = inst.getMaster()
        area = microns(synth, master.getWidth()) * microns(synth, master.getHeight())
        if master.isBlock():
            buffer_area += area
        elif not re.match(r"sg13g2_(buf|tiehi|tielo)", master.getName()):
            cell_area += area
    utilization = (cell_area + buffer_area) / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, starting utilization {100 * utilization:.2f}%")
    # the outline is frozen, so a grown netlist shows here as a utilization above the plan's
    if utilization > UTILIZATION + 0.005:
        miss(f"starting utilization {100 * utilization:.2f}% is above {100 * UTILIZATION:.0f}%")
    column = 8 * (BUFFER_HEIGHT + ROW) + 4 * PIN_CHANNEL + 3 * PAIR_GAP + 2 * COLUMN_END
    if abs(height / width - ASPECT_RATIO) > 0.01 and not 0 <= height - column < ROW:
        miss(f"core height to width {height / width:.3f}, planned {ASPECT_RATIO} or the column's {column:.2f} um")


def buffers_by_channel(block):
    buffers = {}
    for inst in block.getInsts():
        found = BUFFER_NAME.match(inst.getName())
        if found and inst.getMaster().getName() == BUFFER_MASTER:
            buffers[int(found.group(1))] = inst
    if sorted(buffers) != list(range(8)):
        miss(f"channel buffers found for channels {sorted(buffers)}")
    return buffers


def check_buffers(block, buffers):
    core = box_microns(block, block.getCoreArea())
    boxes = {}
    for channel, inst in sorted(buffers.items()):
        boxes[channel] = box_microns(block, inst.getBBox())
        expected = "MX" if channel % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            miss(f"channel {channel} buffer is {inst.getOrient()}, planned {expected}")
    if len(boxes) != 8:
        return boxes
    if len({round(box[0], 3) for box in boxes.values()}) != 1:
        miss("channel buffers are not in one column")
    middle = (core[0] + core[2]) / 2
    column_middle = (boxes[0][0] + boxes[0][2]) / 2
    if abs(middle - column_middle) > 1.0:
        miss(f"buffer column is {column_middle - middle:.2f} um off the core's middle")
    for channel in range(7):
        space = boxes[channel + 1][1] - boxes[channel][3]
        if channel % 2 == 0 and not PIN_CHANNEL <= space < PIN_CHANNEL + ROW:
            miss(f"pin channel between channels {channel} and {channel + 1} is {space:.2f} um")
        if channel % 2 == 1 and not PAIR_GAP <= space < PAIR_GAP + ROW:
            miss(f"gap between channels {channel} and {channel + 1} is {space:.2f} um")
    return boxes


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def check_keepouts(block, boxes):
    halos = []
    for channel, box in boxes.items():
        halos.append((box[0] - SIDE_HALO, box[1], box[0], box[3]))
        halos.append((box[2], box[1], box[2] + SIDE_HALO, box[3]))
        if channel % 2 == 0:
            halos.append((box[0] - SIDE_HALO, box[3], box[2] + SIDE_HALO, box[3] + PIN_HALO))
        else:
            halos.append((box[0] - SIDE_HALO, box[1] - PIN_HALO, box[2] + SIDE_HALO, box[1]))
    hard = [box_microns(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for halo in halos:
        if not any(all(abs(a - b) < 0.01 for a, b in zip(halo, blocked)) for blocked in hard):
            miss(f"no hard placement blockage over the halo {halo}")
    # global placement leaves cells up to a few um across a blockage's edge, which legalization removes
    core = box_microns(block, block.getCoreArea())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(abs((microns(block, inst.getLocation()[0]) - core[0]) / SITE % 1 - 0.5) > 0.49 for inst in cells)
    spill = 0.0 if legal else SPILL
    if not legal:
        print(f"placement not legalized: cells may reach {SPILL} um into a halo")
    intruders = 0
    for inst in cells:
        box = box_microns(block, inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(inside(centre, (halo[0] + spill, halo[1] + spill, halo[2] - spill, halo[3] - spill)) for halo in halos):
            intruders += 1
            if intruders <= 5:
                miss(f"cell {inst.getName()} is inside a buffer halo")
    if intruders > 5:
        miss(f"{intruders} cells in all are inside buffer halos")


def pin_shape(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        miss(f"port {name} has no pin")
        return None
    shape = bterm.getBPins()[0].getBoxes()[0]
    return shape.getTechLayer().getName(), box_microns(block, shape)


def check_side(block, names, side, layer):
    die = box_microns(block, block.getDieArea())
    places = {}
    for name in names:
        shape = pin_shape(block, name)
        if shape is None:
            continue
        pin_layer, box = shape
        on_edge = {"west": abs(box[0] - die[0]) < 0.01, "east": abs(box[2] - die[2]) < 0.01,
                   "south": abs(box[1] - die[1]) < 0.01}[side]
        if not on_edge or pin_layer != layer:
            miss(f"port {name} is on {pin_layer} away from the {side} edge's {layer}")
        places[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return places


def bus(name, bits):
    return [f"{name}[{bit}]" for bit in bits]


def check_pins(block, boxes):
    die = box_microns(block, block.getDieArea())
    for channel in range(8):
        names = (bus("fe_hit_valid", [channel]) + bus("fe_hit_energy", range(14 * channel, 14 * channel + 14))
                 + bus("fe_hit_fine", range(4 * channel, 4 * channel + 4)) + bus("fe_busy", [channel]))
        places = check_side(block, names, "west", "Metal3")
        if channel in boxes:
            band = boxes[channel]
            outside = [name for name, place in places.items() if not band[1] <= place[1] <= band[3]]
            if outside:
                miss(f"channel {channel} pins outside its band: {outside[:4]}")
    places = check_side(block, ["clk_evt", "rst_evt_n"], "west", "Metal3")
    if 3 in boxes and 4 in boxes:
        for name, place in places.items():
            if not boxes[3][3] <= place[1] <= boxes[4][1]:
                miss(f"{name} is not between channels 3 and 4")
    names = (bus("link_evt_data", range(64)) + ["link_evt_valid", "link_evt_ready"] + bus("cmd_data", range(32))
             + ["cmd_valid", "cmd_ready", "clk_link", "rst_link_n"])
    places = check_side(block, names, "east", "Metal3")
    if places:
        low = min(place[1] for place in places.values())
        high = max(place[1] for place in places.values())
        off = (low + high) / 2 - (die[1] + die[3]) / 2
        if abs(off) > 0.05 * (die[3] - die[1]):
            miss(f"link and command pins are centred {off:.1f} um off the east edge's middle")
    check_side(block, bus("scan_in", range(8)) + bus("scan_out", range(8)) + ["scan_en", "scan_mode"],
               "south", "Metal2")
    expected = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    listed = set(names) | {"clk_evt", "rst_evt_n"} | set(bus("scan_in", range(8))) | set(bus("scan_out", range(8)))
    listed |= {"scan_en", "scan_mode"} | set(bus("fe_hit_valid", range(8))) | set(bus("fe_hit_energy", range(112)))
    listed |= set(bus("fe_hit_fine", range(32))) | set(bus("fe_busy", range(8)))
    if expected != listed:
        miss(f"ports outside the pin plan: {sorted(expected ^ listed)[:6]}")


def check_layers(block, settings):
    if settings.get("MIN_ROUTING_LAYER") != "Metal2" or settings.get("MAX_ROUTING_LAYER") != "Metal5":
        miss(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    tech = block.getDataBase().getTech()
    for setting, getter in (("Metal2", block.getMinRoutingLayer), ("Metal5", block.getMaxRoutingLayer)):
        level = getter()
        if level > 0 and tech.findRoutingLayer(level).getName() != setting:
            miss(f"database routing layer limit {tech.findRoutingLayer(level).getName()}, planned {setting}")


PIN_TABLE_START = ".. the table below is generated by flow/handoff/pin_order.py from the final routed database"
PIN_TABLE_END = ".. end of generated pin order"
PIN_TABLE_HEADER = ["Pin", "Edge", "Layer", "X (um)", "Y (um)", "Width (um)"]
PIN_TOLERANCE = 0.005


def documented_pins(path):
    if not os.path.isfile(path):
        miss(f"no pin table, {path} does not exist")
        return None
    with open(path) as source:
        lines = source.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == PIN_TABLE_START]
    ends = [index for index, line in enumerate(lines) if line.strip() == PIN_TABLE_END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        miss(f"{path} has {len(starts)} start and {len(ends)} end markers of the generated pin order")
        return None
    headings = [lines[index] for index in range(starts[0] - 1)
                if lines[index].strip() and set(lines[index + 1]) in ({"-"}, {"="}, {"~"})]
    if not headings or headings[-1] != "Pin order":
        miss(f"the generated pin order in {path} is not in a section titled Pin order")
        return None
    body = [(number + 1, line.strip()) for number, line in enumerate(lines[starts[0] + 1:ends[0]], starts[0] + 1)
            if line.strip()]
    if len(body) < 3 or body[0][1] != ".. csv-table::" or not body[1][1].startswith(":header:"):
        miss(f"{path}: the generated pin order does not start with a csv-table and its header")
        return None
    header = next(csv.reader([body[1][1][len(":header:"):]], skipinitialspace=True))
    if header != PIN_TABLE_HEADER:
        miss(f"{path}:{body[1][0]}: pin table header {header}")
        return None
    pins = {}
    for number, line in body[2:]:
        fields = next(csv.reader([line], skipinitialspace=True))
        try:
            name, edge, layer = fields[:3]
            place = tuple(float(value) for value in fields[3:])
        except ValueError:
            place = ()
        if len(fields) != 6 or len(place) != 3 or edge not in ("west", "east", "south", "north") or name in pins:
            miss(f"{path}:{number}: unparsed pin table row: {line}")
            return None
        pins[name] = (edge, layer) + place
    return pins


def pin_text(pin):
    return f"on the {pin[0]} edge on {pin[1]} at ({pin[2]:.3f}, {pin[3]:.3f}) width {pin[4]:.3f}"


def check_pin_table(block):
    path = os.environ.get("CEB_PIN_TABLE", "doc/integration.rst")
    documented = documented_pins(path)
    if documented is None:
        return
    die = box_microns(block, block.getDieArea())
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = pin_shape(block, bterm.getName())
        if shape is None:
            continue
        layer, box = shape
        touching = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edges = [edge for edge, distance in touching.items() if abs(distance) < 0.001]
        edge = edges[0] if len(edges) == 1 else "none"
        width = box[3] - box[1] if edge in ("west", "east") else box[2] - box[0]
        placed[bterm.getName()] = (edge, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width)
    if set(placed) != set(documented):
        miss(f"placed pins and the pin table of {path} differ: {sorted(set(placed) ^ set(documented))[:6]}")
    different = 0
    for name in sorted(set(placed) & set(documented)):
        here, there = placed[name], documented[name]
        if here[:2] != there[:2] or any(abs(a - b) > PIN_TOLERANCE for a, b in zip(here[2:], there[2:])):
            different += 1
            if different <= 5:
                miss(f"pin {name} is placed {pin_text(here)}, the pin table of {path} gives {pin_text(there)}")
    if different > 5:
        miss(f"{different} pins in all differ from the pin table of {path}")
    print(f"pin table: {len(placed)} placed pins against {len(documented)} rows of {path}")


def driver(net):
    """The port or register output behind a net, through buffers: ('port', name) or ('inst', inst)."""
    while net is not None:
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return ("port", inputs[0].getName())
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if not drivers:
            return (None, None)
        inst = drivers[0].getInst()
        if not re.match(r"sg13g2_buf_", inst.getMaster().getName()):
            return ("inst", inst)
        net = inst.findITerm("A").getNet()
    return (None, None)


def clock_source(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def check_scan(block):
    registers = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    following = {}
    for inst in registers:
        kind, source = driver(inst.findITerm("SCD").getNet())
        key = source if kind == "port" else source.getName() if kind == "inst" else None
        if key is None:
            continue
        if key in following:
            miss(f"scan data of {source if kind == 'port' else key} forks")
        following[key] = inst
    if not any(f"scan_in[{chain}]" in following for chain in SCAN_CHAINS):
        print(f"scan chains not stitched yet ({len(registers)} scan registers)")
        return
    seen = set()
    for chain, clock in SCAN_CHAINS.items():
        inst = following.get(f"scan_in[{chain}]")
        last = None
        length = 0
        while inst is not None and inst.getName() not in seen:
            seen.add(inst.getName())
            length += 1
            last = inst
            source = clock_source(inst.findITerm("CLK"))
            if source != clock:
                miss(f"chain {chain} register {inst.getName()} is on {source}, planned {clock}")
            kind, enable = driver(inst.findITerm("SCE").getNet())
            if kind != "port" or enable != "scan_en":
                miss(f"register {inst.getName()} scan enable is not scan_en")
            inst = following.get(inst.getName())
        end_kind, end = driver(block.findBTerm(f"scan_out[{chain}]").getNet())
        gated = False
        if end_kind == "inst" and re.match(r"sg13g2_and2_", end.getMaster().getName()):
            gate_inputs = [driver(end.findITerm(pin).getNet()) for pin in ("A", "B")]
            gated = ("port", "scan_mode") in gate_inputs
            end_kind, end = next((item for item in gate_inputs if item != ("port", "scan_mode")), (None, None))
        if last is None or end_kind != "inst" or end.getName() != last.getName():
            miss(f"chain {chain} does not end on scan_out[{chain}]")
        elif not gated:
            miss(f"chain {chain} reaches scan_out[{chain}] without its scan_mode gate")
        if last is not None and "sync_stage1" in last.getName():
            miss(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
        print(f"scan chain {chain}: {length} registers on {clock}")
    if len(seen) != len(registers):
        miss(f"{len(registers) - len(seen)} scan registers are on no chain")


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    placed_path = sys.argv[1]
    synth_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "1_synth.odb")
    config_path = sys.argv[3] if len(sys.argv) > 3 else "flow/config.mk"
    block = load(placed_path)
    settings = config_settings(config_path)
    check_outline(block, settings)
    check_utilization(block, load(synth_path))
    buffers = buffers_by_channel(block)
    boxes = check_buffers(block, buffers)
    check_keepouts(block, boxes)
    check_pins(block, boxes)
    check_pin_table(block)
    check_layers(block, settings)
    # after the tree, scan_en runs through buffers and each chain ends on its scan_mode gate, so
    # the final layout's chains are judged by the scan shift simulation instead
    if os.environ.get("CEB_SCAN_CHECK", "1") == "1":
        check_scan(block)
    else:
        print("scan chains not checked here")
    if misses:
        print(f"floorplan check: {len(misses)} misses")
        sys.exit(1)
    print("floorplan check passed")


main()
