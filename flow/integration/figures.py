import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = "flow/integration/figures.py"
HERE = Path(__file__).resolve().parent

# the kit's fast SRAM view is at -55 C, and signoff pairs it with the -40 C cells
CORNERS = {
    "slow_1p08V_125C": ("slow", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
    "typ_1p20V_25C": ("typical", "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
    "fast_1p32V_m40C": ("fast", "RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"),
}
CLOCKS = ("clk_evt", "clk_link")
RAILS = ("VDD", "VSS")
SUPPLY_LAYER = "TopMetal1"
SCAN_CHAINS = 8
MATCH_PS = 1.0


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} {path} is missing or empty")
    return path


def signoff_report(build):
    path = need(build / "signoff/ceb/report.json", "signoff report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} can't be read: {error}")
    for key in ("checks", "figures", "inputs"):
        if key not in report:
            raise Failure(f"signoff report has no '{key}' section")
    print(f"signoff report: verdict {report.get('verdict')}")
    return report


def final_database(build, report):
    odbs = [path for path in report["inputs"] if path.endswith(".odb")]
    if len(odbs) != 1:
        raise Failure(f"signoff report names {len(odbs)} databases, not one: {odbs}")
    if not odbs[0].startswith("build/"):
        raise Failure(f"signoff database {odbs[0]} is not under build/")
    odb = need(build / odbs[0][len("build/"):], "final database")
    digest = hashlib.sha256()
    with open(odb, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != report["inputs"][odbs[0]]:
        raise Failure(f"{odb} is not the database that the signoff report was made from")
    return odb


def ir_drops(report):
    ir = report["checks"].get("ir")
    if not ir or not ir.get("items"):
        raise Failure("signoff report has no ir check")
    drops = {}
    for item in ir["items"]:
        found = re.match(r"drop/(\S+)$", item["name"])
        if not found:
            continue
        values = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if not values:
            raise Failure(f"ir item {item['name']} can't be read: {item['text']}")
        drops[found.group(1)] = tuple(float(value) for value in values.groups())
    for rail in RAILS:
        if rail not in drops:
            raise Failure(f"signoff report has no IR drop figure for {rail}")
    worst = report["figures"].get("ir_drop_pct")
    if worst is None:
        raise Failure("signoff report has no ir_drop_pct figure")
    if abs(worst - max(drop for drop, _, _ in drops.values())) > 1e-3:
        raise Failure(f"ir_drop_pct {worst} is not the worst rail's drop {drops}")
    return ir.get("notes", []), drops


def scan_chains(build, odb):
    log = need(build / "signoff_all/scan_shift.log", "scan shift log").read_text()
    netlist = re.search(r"^scan-shift on (\S+)", log, re.M)
    verdict = re.search(r"^scan-shift PASS, .*chain lengths ([\d ]+),", log, re.M)
    if not netlist or not verdict:
        raise Failure("scan shift log has no netlist line or no PASS line")
    if Path(netlist.group(1)).parent.name != odb.parent.name:
        raise Failure(f"scan shift ran on {netlist.group(1)}, not on the layout of {odb}")
    lengths = {int(chain): int(count) for chain, count in re.findall(r"^scan chain (\d+): (\d+) registers", log, re.M)}
    if sorted(lengths) != list(range(SCAN_CHAINS)):
        raise Failure(f"scan shift log gives chains {sorted(lengths)}, not 0 to {SCAN_CHAINS - 1}")
    if [lengths[chain] for chain in sorted(lengths)] != [int(count) for count in verdict.group(1).split()]:
        raise Failure("scan shift log's chain lengths disagree with its PASS line")
    return lengths


def sessions(build, odb, work, flow_home, pdk_root):
    jobs = []
    stdcell = Path(flow_home) / "platforms/ihp-sg13g2/lib"
    sram = Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    for corner, (_, sram_view) in CORNERS.items():
        libraries = [need(stdcell / f"sg13g2_stdcell_{corner}.lib", "cell Liberty"), need(sram / sram_view, "SRAM Liberty")]
        environment = dict(
            os.environ,
            CEB_LIBERTY=" ".join(str(library) for library in libraries),
            CEB_ODB=str(odb),
            CEB_SPEF=str(need(build / f"signoff/ceb/parasitics/{corner}.spef", "signoff SPEF")),
            CEB_SDC=str(need(HERE.parents[1] / "constraints/ceb_func.sdc", "constraints")),
            CEB_LATENCY=str(work / f"latency_{corner}.txt"),
        )
        jobs.append((corner, "clock_latency.tcl", environment))
    jobs.append(("layout", "layout_facts.tcl", dict(os.environ, CEB_ODB=str(odb), CEB_FACTS=str(work / "layout.txt"))))

    running = []
    for name, script, environment in jobs:
        log = open(work / f"{name}.log", "w")
        command = ["openroad", "-no_init", "-exit", str(HERE / script)]
        running.append((name, log, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    failed = []
    for name, log, process in running:
        try:
            status = process.wait(timeout=900)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.close()
        print(f"openroad session {name}: exit {status}, log {work / (name + '.log')}")
        if status != 0:
            failed.append(name)
    if failed:
        for name in failed:
            lines = (work / f"{name}.log").read_text().splitlines()
            print("\n".join(lines[-5:]), file=sys.stderr)
        raise Failure(f"openroad sessions failed: {' '.join(failed)}")


def latencies(work, report):
    found = {}
    chain_clocks = {}
    for corner in CORNERS:
        text = need(work / f"latency_{corner}.txt", "latency result").read_text()
        for clock in CLOCKS:
            line = re.search(rf"^clock {clock} registers (\d+) minimum (\S+) mean (\S+) maximum (\S+) all_registers_mean (\S+)$", text, re.M)
            if not line:
                raise Failure(f"no latency of {clock} at {corner}")
            count, *times = line.groups()
            found[clock, corner] = (int(count), *(float(time) for time in times))
            signoff_mean = report["figures"].get(f"clock_arrival_{clock}_func_{corner}_ns")
            if signoff_mean is None:
                raise Failure(f"signoff report has no clock_arrival_{clock}_func_{corner}_ns")
            if abs(signoff_mean - found[clock, corner][4]) * 1000 > MATCH_PS:
                raise Failure(f"mean arrival of {clock} at {corner} is {found[clock, corner][4]:.4f} ns here and {signoff_mean:.4f} ns in signoff")
        chains = dict((int(chain), clock) for chain, clock in re.findall(r"^chain scan_in\[(\d+)\] (\S+)$", text, re.M))
        if sorted(chains) != list(range(SCAN_CHAINS)):
            raise Failure(f"scan chain clocks at {corner} cover chains {sorted(chains)}")
        if chain_clocks and chains != chain_clocks:
            raise Failure(f"scan chain clocks differ between corners: {chains} and {chain_clocks}")
        chain_clocks = chains
    return found, chain_clocks


def layout_facts(work):
    text = need(work / "layout.txt", "layout facts").read_text()
    pins = {rail: [] for rail in RAILS}
    ties = {}
    macros = set()
    for line in text.splitlines():
        fields = line.split()
        if fields[0] == "pin":
            rail, layer, *box = fields[1:]
            if layer != SUPPLY_LAYER:
                raise Failure(f"{rail} has a pin on {layer}, not on {SUPPLY_LAYER}")
            pins[rail].append(tuple(float(value) for value in box))
        elif fields[0] == "macro_pin":
            instance, master, pin, value = fields[1:]
            macros.add(instance)
            bus = re.match(r"([AB])_(\w+?)(?:\[(\d+)\])?$", pin)
            if not bus:
                raise Failure(f"macro pin {pin} can't be read")
            port, name, bit = bus.groups()
            ties.setdefault((master, name), {}).setdefault(port, {}).setdefault(value, set()).add((instance, bit))
        elif fields[0] != "die":
            raise Failure(f"layout facts line can't be read: {line}")
    for rail in RAILS:
        if not pins[rail]:
            raise Failure(f"no {SUPPLY_LAYER} pin on {rail}")
    if not ties:
        raise Failure("no macro pin found")
    return pins, ties, macros


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def latency_table(run, found):
    rows = []
    for clock in CLOCKS:
        for corner, (role, _) in CORNERS.items():
            count, minimum, mean, maximum, all_mean = found[clock, corner]
            rows.append([clock, f"{role} ({corner})", str(count), f"{minimum:.3f}", f"{mean:.3f}", f"{maximum:.3f}", f"{all_mean:.3f}"])
    header = ["Clock", "Corner", "Port registers", "Minimum (ns)", "Mean (ns)", "Maximum (ns)", "Mean of all registers (ns)"]
    return table(f"Clock insertion delay, run {run}", header, rows)


def supply_table(run, pins):
    rows = []
    for rail in RAILS:
        widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in pins[rail]})
        if any(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in pins[rail]):
            raise Failure(f"{rail} has a {SUPPLY_LAYER} pin that is not vertical")
        centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in pins[rail])
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = "" if not steps else f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}"
        bottom = min(y0 for _, y0, _, _ in pins[rail])
        top = max(y1 for _, _, _, y1 in pins[rail])
        rows.append([rail, str(len(centres)), " or ".join(f"{width:.2f}" for width in widths),
                     f"{centres[0]:.2f}", f"{centres[-1]:.2f}", pitch, f"{bottom:.2f} to {top:.2f}"])
    header = ["Net", "Stripes", "Width (um)", "First centre x (um)", "Last centre x (um)", "Pitch (um)", "y (um)"]
    return table(f"{SUPPLY_LAYER} supply pins, run {run}", header, rows)


def drop_table(run, drops):
    rows = []
    for rail in RAILS:
        drop, limit, millivolts = drops[rail]
        if drop > limit:
            raise Failure(f"{rail} drops {drop}%, over its limit of {limit}%")
        rows.append([rail, f"{drop:.2f}", f"{millivolts:.2f}", f"{limit:g}", f"{limit - drop:.2f}"])
    header = ["Rail", "Block's drop (%)", "Block's drop (mV)", "Limit (%)", "Left for the chip's grid (%)"]
    return table(f"Static IR drop, run {run}", header, rows)


def scan_table(run, lengths, clocks):
    rows = [[str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", clocks[chain], f"{lengths[chain]:,}"] for chain in range(SCAN_CHAINS)]
    return table(f"Scan chains, run {run}", ["Chain", "Input", "Output", "Clock", "Registers"], rows)


def tie_table(run, ties, macros):
    rows = []
    for (master, name), ports in sorted(ties.items(), key=lambda entry: (("BIST" in entry[0][1]), entry[0][1])):
        cells = []
        for port in "AB":
            values = ports.get(port, {})
            if set(values) - {"driven"} and len(values) > 1:
                raise Failure(f"{port}_{name} of {master} is tied on some bits or macros and not on others: {sorted(values)}")
            value = next(iter(values), "none")
            if value in ("0", "1"):
                bits = {bit for _, bit in values[value]}
                if len({instance for instance, _ in values[value]}) != len(macros):
                    raise Failure(f"{port}_{name} is tied on only some of the {len(macros)} macros")
                value = f"{value} on every bit" if bits != {None} else value
            cells.append(value)
        if all(cell in ("driven", "none") for cell in cells):
            continue
        width = max(len({bit for _, bit in entries}) for port in ports.values() for entries in port.values())
        label = f"{name}[{width - 1}:0]" if width > 1 else name
        rows.append([label] + ["driven by the logic" if cell == "driven" else cell for cell in cells])
    if not any("BIST" in row[0] for row in rows):
        raise Failure("no BIST pin is tied off")
    return table(f"Tied-off SRAM pins, run {run}", ["Pin", "Port A", "Port B"], rows)


def write_blocks(doc, blocks):
    text = doc.read_text()
    for key, lines in blocks.items():
        begin = f".. begin {key}, generated by {SCRIPT}\n"
        end = f".. end {key}\n"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise Failure(f"{doc} needs exactly one pair of markers '{begin.strip()}' and '{end.strip()}'")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail
    doc.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--doc", required=True, type=Path)
    arguments = parser.parse_args()
    if not re.fullmatch(r"[\w.-]+", arguments.run):
        raise Failure(f"run name '{arguments.run}' is empty or not one word")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise Failure(f"{name} is not set")
    build = arguments.build.resolve()
    arguments.work.mkdir(parents=True, exist_ok=True)

    report = signoff_report(build)
    odb = final_database(build, report)
    notes, drops = ir_drops(report)
    lengths = scan_chains(build, odb)
    print(f"database {odb}")
    sessions(build, odb, arguments.work, os.environ["FLOW_HOME"], os.environ["PDK_ROOT"])
    found, chain_clocks = latencies(arguments.work, report)
    pins, ties, macros = layout_facts(arguments.work)

    blocks = {
        "insertion delay": latency_table(arguments.run, found),
        "supply pins": supply_table(arguments.run, pins),
        "IR drop": drop_table(arguments.run, drops),
        "scan chains": scan_table(arguments.run, lengths, chain_clocks),
        "SRAM tie-off": tie_table(arguments.run, ties, macros),
    }
    write_blocks(arguments.doc, blocks)
    for note in notes:
        print(f"ir: {note}")
    print(f"{arguments.doc}: {len(blocks)} blocks written from run {arguments.run}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"integration figures: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
