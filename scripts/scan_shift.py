#!/usr/bin/env python3

import re
import os
import sys
from collections import defaultdict

USAGE = """usage: scan_shift.py trace NETLIST TABLE
       scan_shift.py damage NETLIST OUT rewire|open CHAIN POSITION
       scan_shift.py damage NETLIST OUT bypass FLOP"""

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST READER
def net_name(tokens, index):
    name = tokens[index].lstrip("\\")
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def parse(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    aliases = {}
    modules = 0
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("input", "output", "inout"):
            direction = word
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            name = tokens[index].lstrip("\\")
            if width:
                for bit in range(min(width), max(width) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            index += 2
        elif word == "assign":
            left, index = net_name(tokens, index + 1)
            right, index = net_name(tokens, index + 1)
            aliases[left] = right
            index += 1
        elif word in ("module", "wire"):
            modules += word == "module"
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word == "endmodule":
            index += 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell = word
            name = tokens[index + 1].lstrip("\\")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"cannot read the connections of {name}")
                pin = tokens[index + 1]
                index += 3
                nets = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = net_name(tokens, index)
                        nets.append(net)
                    index += 1
                elif tokens[index] != ")":
                    net, index = net_name(tokens, index)
                    nets.append(net)
                index += 1
                pins[pin] = nets
            instances[name] = (cell, pins)
            index += 2
        else:
            fail(f"cannot read the netlist near '{' '.join(tokens[index:index + 6])}'")
    if modules != 1:
        fail(f"expected one flat module, found {modules}")
    return ports, instances, aliases


class Netlist:
    def __init__(self, text):
        self.ports, self.instances, aliases = parse(text)

        # An output port joined by assign is known by the net that drives it
        self.port_of = defaultdict(list)
        for port, net in aliases.items():
            self.port_of[net].append(port)
        for port in self.ports:
            if port not in aliases:
                self.port_of[port].append(port)

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None


def is_buffer(cell):
    return re.match(r"(BUF|HB|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# TRACING
def source_port(netlist, net, through_gates):
    """The port behind a net, with "~" in front when an odd number of inverters lies between."""
    inversions = 0
    for _ in range(64):
        if net in netlist.ports:
            return "~" * (inversions % 2) + net
        if net not in netlist.driver:
            return None
        name, _pin = netlist.driver[net]
        cell = netlist.cell(name)
        if is_buffer(cell) or is_inverter(cell):
            inversions += is_inverter(cell)
            net = netlist.pin_net(name, "A")
        elif through_gates and cell.startswith("ICG"):
            net = netlist.pin_net(name, "CLK")
        else:
            return None
    return None


def next_links(netlist, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if netlist.ports.get(port) == "output":
                found.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = netlist.pin_net(name, "Y")
                if output:
                    queue.append((output, inversions + is_inverter(cell)))
            elif is_test_gate(netlist, name, pin):
                output = netlist.pin_net(name, "Y")
                if output:
                    queue.append((output, inversions))
    return found


# Each scan output leaves through an AND with test_mode, which passes the chain in test mode.
def is_test_gate(netlist, name, pin):
    if not netlist.cell(name).startswith("AND2") or pin != "A":
        return False
    other = netlist.pin_net(name, "B")
    return other is not None and source_port(netlist, other, through_gates=False) == "test_mode"


def band_lengths(total, count):
    return [(band + 1) * total // count - band * total // count for band in range(count)]


def is_tied(netlist, net):
    if net is None:
        return True
    driver = netlist.driver.get(net)
    return driver is not None and re.match(r"TIE(LO|HI)", netlist.cell(driver[0])) is not None


def scan_lengths():
    text = os.environ.get("SCAN_LENGTHS") or ""
    if not text:
        return None
    lengths = text.split()
    if len(lengths) != len(CHAIN_CLOCKS) or not all(length.isdigit() for length in lengths):
        fail(f"SCAN_LENGTHS '{text}' is not {len(CHAIN_CLOCKS)} chain lengths")
    return [int(length) for length in lengths]


def trace(netlist):
    problems = []

    # SPARE FLOPS
    # A spare flop is unused while its clock pin is open or on a tie cell's net, and the unused
    # ones must number SPARE_FLOPS less the spares that a fix names in USED_SPARES. A named
    # spare is traced as a scan flop and must be on a chain of SPARE_CLOCK (clk by default).
    used = (os.environ.get("USED_SPARES") or "").split()
    spare_clock = os.environ.get("SPARE_CLOCK") or "clk"
    spares = sorted(name for name, (cell, _pins) in netlist.instances.items()
                    if is_scan_flop(cell) and name.startswith("spare_"))
    unused = [name for name in spares if is_tied(netlist, netlist.pin_net(name, "CLK"))]
    expected_spares = int(os.environ.get("SPARE_FLOPS") or 0) - len(used)
    if len(unused) != expected_spares:
        problems.append(f"{len(unused)} spare flops, {expected_spares} expected"
                        + (f" ({expected_spares + len(used)} less {len(used)} used)" if used else ""))
    for name in spares:
        if name not in unused and name not in used:
            problems.append(f"spare flop {name} is clocked from {netlist.pin_net(name, 'CLK')} but not named in USED_SPARES")
    for name in used:
        if name not in spares:
            problems.append(f"used spare {name} is no spare scan flop in the netlist")
        elif name in unused:
            problems.append(f"used spare {name} has its clock pin tied, on no chain")

    # FLOPS BY CLOCK
    base = sorted(name for name, (cell, _pins) in netlist.instances.items()
                  if is_scan_flop(cell) and not name.startswith("spare_"))
    if not base:
        fail("no scan flops in the netlist")
    flops = sorted(base + [name for name in used if name in spares and name not in unused])
    clock_of = {}
    for name in flops:
        clock = source_port(netlist, netlist.pin_net(name, "CLK"), through_gates=True)
        if clock not in ("clk", "pclk"):
            problems.append(f"scan flop {name} is clocked from {clock or 'no port'}")
        clock_of[name] = clock
        enable = source_port(netlist, netlist.pin_net(name, "SE"), through_gates=False)
        if enable != "scan_en":
            problems.append(f"scan flop {name} takes SE from {enable or 'no port'}")

    for name, (cell, _pins) in netlist.instances.items():
        if cell.startswith("ICG"):
            enable = source_port(netlist, netlist.pin_net(name, "SE"), through_gates=False)
            if enable != "scan_en":
                problems.append(f"clock gate {name} takes SE from {enable or 'no port'}")

    # The layout cuts the flops of each clock into bands of equal count, one band a chain.
    # Expected lengths therefore follow from the clocks alone, whatever the scan wiring, and a
    # chain holds one more for each used spare on it. SCAN_LENGTHS, where given, replaces them.
    bands = []
    for clock in ("clk", "pclk"):
        total = sum(1 for name in base if clock_of[name] == clock)
        bands += band_lengths(total, CHAIN_CLOCKS.count(clock))
    given = scan_lengths()

    # CHAINS
    chains = []
    on_chain = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        members = []
        inversions = 0
        net = f"scan_in[{index}]"
        state = "open"
        while state == "open":
            links = next_links(netlist, net)
            flops_next = [link for link in links if link[0] == "flop"]
            ports_next = [link for link in links if link[0] == "port" and link[1].startswith("scan_out")]
            if len(flops_next) + len(ports_next) != 1:
                where = members[-1] if members else f"scan_in[{index}]"
                reached = ", ".join(link[1] for link in flops_next + ports_next) or "nothing"
                problems.append(f"chain {index}: after {where} the scan path reaches {reached}")
                state = "broken"
                break
            kind, name, inverted = (flops_next + ports_next)[0]
            inversions += inverted
            if kind == "port":
                state = "closed" if name == f"scan_out[{index}]" else "broken"
                if state == "broken":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                problems.append(f"chain {index}: {name} is already on chain {on_chain[name]}")
                state = "broken"
                break
            on_chain[name] = index
            members.append(name)
            if name not in clock_of:
                problems.append(f"chain {index}: {name} is no scan flop of the chains")
            elif clock_of[name] != clock:
                problems.append(f"chain {index}: {name} is on {clock_of[name]}, not {clock}")

            # the scan mux and the flop together invert, since SDFH has only QN
            inversions += 1
            net = netlist.pin_net(name, "QN")
            if net is None:
                problems.append(f"chain {index}: {name} has no QN net")
                state = "broken"

        expected = given[index] if given else bands[index] + sum(1 for name in members if name in used)
        if state == "closed" and len(members) != expected:
            problems.append(f"chain {index} holds {len(members)} flops, expected {expected}")
        chains.append({"clock": clock, "expected": expected, "members": members,
                       "invert": inversions % 2, "state": state})

    orphans = [name for name in flops if name not in on_chain]
    if orphans:
        problems.append(f"{len(orphans)} scan flops are on no chain, the first {orphans[0]}")
    for name in used:
        if name in clock_of and name not in on_chain:
            problems.append(f"used spare {name} is on no chain")
        elif name in clock_of and clock_of[name] != spare_clock:
            problems.append(f"used spare {name} is clocked from {clock_of[name] or 'no port'}, not {spare_clock}")
    return flops, chains, problems


# COMMANDS
def command_trace(netlist_path, table_path):
    flops, chains, problems = trace(Netlist(open(netlist_path).read()))

    with open(table_path, "w") as table:
        table.write("# chain clock expected traced invert state\n")
        for index, chain in enumerate(chains):
            table.write(f"{index} {chain['clock']} {chain['expected']} {len(chain['members'])} "
                        f"{chain['invert']} {chain['state']}\n")

    print("chain  clock  expected  traced  polarity")
    for index, chain in enumerate(chains):
        polarity = ("inverted" if chain["invert"] else "same") if chain["state"] == "closed" else chain["state"]
        print(f"{index:5}  {chain['clock']:>5}  {chain['expected']:8}  {len(chain['members']):6}  {polarity}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    used = (os.environ.get("USED_SPARES") or "").split()
    where = ", ".join(f"{name} on chain {index}" for index, chain in enumerate(chains)
                      for name in chain["members"] if name in used)
    print(f"PASS {len(flops)} scan flops on {len(chains)} chains"
          + (f", {int(os.environ.get('SPARE_FLOPS') or 0) - len(used)} spare flops on none" if os.environ.get("SPARE_FLOPS") else "")
          + (f", {where}" if used else ""))


# The instance statement runs from its name to the next ");"
def statement_span(text, name):
    start = re.search(r"\\?" + re.escape(name) + r"\s*\(", text)
    if start is None:
        fail(f"cannot find {name} in the netlist")
    return start.start(), text.index(");", start.end()) + 2


def replace_scan_input(text, name, replacement):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\.SI\([^)]*\)", lambda _match: replacement, text[start:end])
    if count != 1:
        fail(f"{name} has {count} SI connections")
    return text[:start] + statement + text[end:]


def command_damage(netlist_path, out_path, mode, chain_index, position):
    text = open(netlist_path).read()
    _flops, chains, problems = trace(Netlist(text))
    if problems:
        fail(f"the netlist to damage is not clean: {problems[0]}")
    members = chains[chain_index]["members"]
    if not 0 < position < len(members):
        fail(f"chain {chain_index} has no flop {position}")
    name = members[position]
    replacement = {"rewire": f".SI(scan_in[{chain_index}])", "open": ".SI()"}[mode]
    open(out_path, "w").write(replace_scan_input(text, name, replacement))
    print(f"chain {chain_index}: {name} (flop {position} of {len(members)}) now has {replacement}")


# The flop after FLOP takes FLOP's scan input, and FLOP's own is left open, so FLOP drops out
# of its chain.
def command_bypass(netlist_path, out_path, name):
    text = open(netlist_path).read()
    _flops, chains, problems = trace(Netlist(text))
    if problems:
        fail(f"the netlist to damage is not clean: {problems[0]}")
    for index, chain in enumerate(chains):
        if name in chain["members"]:
            position = chain["members"].index(name)
            break
    else:
        fail(f"{name} is on no chain")
    if position + 1 >= len(chain["members"]):
        fail(f"{name} is the last flop of chain {index}")
    following = chain["members"][position + 1]
    start, end = statement_span(text, name)
    scan_input = re.findall(r"\.SI\([^)]*\)", text[start:end])
    if len(scan_input) != 1:
        fail(f"{name} has {len(scan_input)} SI connections")
    text = replace_scan_input(text, following, scan_input[0])
    open(out_path, "w").write(replace_scan_input(text, name, ".SI()"))
    print(f"chain {index}: {following} (flop {position + 2} of {len(chain['members'])}) now has {scan_input[0]}, "
          f"and {name} has .SI()")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 3 and arguments[0] == "trace":
        command_trace(*arguments[1:])
    elif len(arguments) == 6 and arguments[0] == "damage" and arguments[3] in ("rewire", "open"):
        command_damage(arguments[1], arguments[2], arguments[3], int(arguments[4]), int(arguments[5]))
    elif len(arguments) == 5 and arguments[0] == "damage" and arguments[3] == "bypass":
        command_bypass(arguments[1], arguments[2], arguments[4])
    else:
        print(USAGE, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
