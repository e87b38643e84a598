"""Scan chain lengths and inversions of a flat gate-level netlist of ceb, for the shift bench."""

import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk_evt"] * 7 + ["clk_link"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token in (";", "endmodule"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def net_name(items):
    """Name of a one-bit connection, or None for a constant or a concatenation."""
    if not items or items[0] == "{" or "'" in items[0]:
        return None
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0]}[{items[2]}]"
    return items[0] if len(items) == 1 else None


def parse_pins(items):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] != ".":
            position += 1
            continue
        pin = items[position + 1]
        depth = 0
        start = position + 3
        end = start
        while end < len(items):
            if items[end] == "(":
                depth += 1
            elif items[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = net_name(items[start:end])
        position = end + 1
    return pins


class Netlist:
    def __init__(self, path):
        self.modules = 0
        self.instances = {}
        self.sinks = {}
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            if statement and statement[0] == "module":
                self.modules += 1
            if not statement or statement[0] in ("module", "input", "output", "inout", "wire"):
                continue
            if statement[0] == "assign":
                equal = statement.index("=")
                target = net_name(statement[1:equal])
                source = net_name(statement[equal + 1:])
                if target and source:
                    self.sinks.setdefault(source, []).append(("assign", target, "A"))
                    self.drivers[target] = ("assign", source)
                continue
            cell, name = statement[0], statement[1]
            pins = parse_pins(statement[2:])
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append(("cell", name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def stage(self, kind, name):
        """Output net and inversion of a buffer, inverter or assign, else None."""
        if kind == "assign":
            return name, 0
        cell = self.cell(name)
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            return self.pin(name, "X"), 0
        if re.match(r"sg13g2_inv", cell):
            return self.pin(name, "Y"), 1
        # the gate in front of a scan_out port, opened by scan_mode in test
        if re.match(r"sg13g2_and2_", cell):
            for pin in ("A", "B"):
                if self.port_behind(self.pin(name, pin)) == "scan_mode":
                    return self.pin(name, "X"), 0
        return None

    def port_behind(self, net):
        """Input port that drives a net through buffers and assigns, else None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return net
            name, pin = driver
            if name == "assign":
                net = pin
            elif re.match(r"sg13g2_(buf|dlygate)", self.cell(name)):
                net = self.pin(name, "A")
            else:
                return None
        return None

    def scan_endpoints(self, net):
        """Scan inputs and scan_out ports reached from a net, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                found.append(("port", int(port.group(1)), inversion))
            for kind, name, pin in self.sinks.get(net, []):
                if kind == "cell" and pin == "SCD":
                    found.append(("register", name, inversion))
                    continue
                stage = self.stage(kind, name)
                if stage and stage[0]:
                    pending.append((stage[0], inversion ^ stage[1]))
        return found

    def clock_source(self, net):
        """Clock port behind a net, through clock gates, buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in ("clk_evt", "clk_link"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            if cell.startswith("sg13g2_slgcp") and pin == "GCLK":
                net = self.pin(name, "CLK")
            elif self.stage("cell", name):
                net = self.pin(name, "A")
            else:
                return f"{cell} {name}"
        return f"a loop at {net}"


def main():
    if len(sys.argv) != 3:
        print("FAIL usage: scan_chains.py NETLIST CHAIN_FILE")
        return 1
    netlist = Netlist(sys.argv[1])
    if netlist.modules != 1:
        print(f"FAIL the netlist holds {netlist.modules} modules, not one flat ceb")
        return 1
    registers = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    print(f"scan registers in the netlist: {len(registers)}")

    failures = []
    lines = []
    stitched = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        while True:
            found = netlist.scan_endpoints(net)
            if len(found) != 1:
                where = ", ".join(str(item[1]) for item in found) or "nothing"
                failures.append(f"chain {chain}: net {net} after {length} registers reaches {where}")
                break
            kind, name, step = found[0]
            inversion ^= step
            if kind == "port":
                if name != chain:
                    failures.append(f"chain {chain}: ends at scan_out[{name}] after {length} registers")
                break
            if name in stitched:
                failures.append(f"chain {chain}: register {name} is reached twice")
                break
            stitched.add(name)
            length += 1
            source = netlist.clock_source(netlist.pin(name, "CLK"))
            if source != CHAIN_CLOCKS[chain]:
                failures.append(f"chain {chain}: register {name} is clocked from {source}")
            net = netlist.pin(name, "Q")
            if net is None:
                failures.append(f"chain {chain}: register {name} has no Q net")
                break
        if length == 0:
            failures.append(f"chain {chain}: no registers")
        print(f"scan chain {chain}: {length} registers, {'inverting' if inversion else 'not inverting'}")
        lines.append(f"{chain} {length} {inversion}")

    left_out = sorted(registers - stitched)
    if left_out:
        failures.append(f"{len(left_out)} scan registers on no chain, first {left_out[0]}")
    print(f"scan registers on the chains: {len(stitched)}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
