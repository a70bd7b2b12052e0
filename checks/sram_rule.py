#!/usr/bin/env python3
# ============================================================================
# sram_rule.py : SRAM input muxes and read data capture of a netlist
# ============================================================================
#
# One 2:1 mux, as this check counts it, is the logic between register
# outputs and one SRAM input pin that
#   1. reads exactly three registers: a functional register F, the bank's
#      BIST register B and the bank's bist_sel register S (F is absent for
#      the write data bits that are zero in functional use),
#   2. gives the pin S ? B : F (or S & B without F) for every value of the
#      three registers, counting the inversion of their QN outputs,
#   3. has at most one cell other than buffers and inverters on any path
#      from F to the pin, and at most two such cells in all.
# The second cell of item 3 is the AND of select and BIST data that
# synthesis shares between the write data bits. Every rd_out bit must reach
# only D pins of flops, through buffers alone, and those flops must be
# clocked through a clock gate.

import argparse
import gzip
import itertools
import re
import sys
from collections import Counter, defaultdict

SRAM_MASTER = "fakeram_256x64"
SRAM_INPUTS = ("addr_in", "ce_in", "we_in", "wd_in")
SRAM_OUTPUT = "rd_out"
CONE_LIMIT = 16

# Register roles by instance name, within the macro's own bank
SELECT_NAME = re.compile(r"\bbist_sel(\[\d+\])?(\$|$)")
BIST_NAME = re.compile(r"\bbist_(ce|we|addr|data)(\[\d+\])?(\$|$)")
BANK_PREFIX = re.compile(r"^(.*\.u_bank\.)")

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# ============================================================================
# Liberty
# ============================================================================

class Expression:
    """Liberty boolean function, evaluated over a dict of pin values."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() == "+":
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() not in (None, "+", ")"):
            if self.peek() == "*":
                self.take()
            factors.append(self.parse_xor())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def parse_xor(self):
        operands = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_not())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.parse_not()])
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected '{token}'")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def value(self, pins, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return pins[body]
        if kind == "const":
            return body
        values = [self.value(pins, child) for child in body]
        if kind == "not":
            return 1 - values[0]
        if kind == "and":
            return int(all(values))
        if kind == "or":
            return int(any(values))
        return sum(values) % 2


def read_liberty(paths):
    """{base cell: {'outputs': {pin: Expression or None}, 'inputs': set, 'sequential': bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if found:
                    name = FLAVOUR.sub("", found.group(1))
                    cell = cells.setdefault(name, {"outputs": {}, "inputs": set(), "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and pin:
                    if found.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    else:
                        cell["inputs"].add(pin)
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin:
                    cell["outputs"][pin] = Expression(found.group(1))
    if not cells:
        raise ValueError("no cell in the Liberty files")
    return cells


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    """Flat gate-level module: instances, drivers and loads of every net."""

    def __init__(self, path, cells):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, not one flat module")
        self.name, body = modules[0]
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.inputs = set()

        for statement in self.statements(body)[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
            elif keyword == "assign":
                target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
                self.alias[self.plain(target)] = self.plain(source)
            else:
                self.instance(statement)

        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = self.resolve(net)
                    if self.is_output(master, pin):
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))

    @staticmethod
    def statements(body):
        statements = []
        current = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            if token.group(0) == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(token.group(0))
        return statements

    @staticmethod
    def plain(net):
        net = net.strip()
        return net[1:].strip() if net.startswith("\\") else net

    def declare(self, keyword, statement):
        found = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        names = [self.plain(name) for name in found.group(4).split(",") if name.strip()]
        for name in names:
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if keyword == "input":
                self.inputs.update(bits)

    def instance(self, statement):
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not found:
            raise ValueError(f"cannot read statement '{statement[:80]}'")
        master, name, connections = found.group(1), self.plain(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                parts = [part for part in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                pins[pin] = [self.plain(part) for part in reversed(parts)]
            elif net:
                pins[pin] = [self.plain(net)]
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def library_cell(self, master):
        return self.cells.get(FLAVOUR.sub("", master))

    def is_output(self, master, pin):
        cell = self.library_cell(master)
        if cell is not None:
            return pin in cell["outputs"]
        return master == SRAM_MASTER and pin == SRAM_OUTPUT

    def is_register(self, name):
        cell = self.library_cell(self.instances[name][0])
        return cell is not None and cell["sequential"]

    def base(self, name):
        return FLAVOUR.sub("", self.instances[name][0])


# ============================================================================
# Input cones
# ============================================================================

def cone(netlist, net):
    """Cells from net back to register outputs, ports and constants.

    Returns (cells, sources, error), where cells maps each combinational
    cell to its output pin, and sources maps each source net to a
    description ('reg NAME PIN', 'port NAME', 'const V').
    """
    cells = {}
    sources = {}
    pending = [net]
    while pending:
        net = pending.pop()
        if net in sources:
            continue
        if re.fullmatch(r"1'b[01]", net):
            sources[net] = ("const", int(net[-1]), None)
            continue
        if net not in netlist.driver:
            if net in netlist.inputs:
                sources[net] = ("port", net, None)
                continue
            return cells, sources, f"net {net} has no driver"
        name, pin, bit = netlist.driver[net]
        if name in cells:
            continue
        master = netlist.instances[name][0]
        cell = netlist.library_cell(master)
        if cell is None:
            sources[net] = ("macro", name, pin)
            continue
        if cell["sequential"]:
            sources[net] = ("reg", name, pin)
            continue
        cells[name] = pin
        if len(cells) > CONE_LIMIT:
            return cells, sources, f"cone wider than {CONE_LIMIT} cells"
        for input_pin, nets in netlist.instances[name][1].items():
            if input_pin in cell["inputs"]:
                pending.extend(netlist.resolve(input_net) for input_net in nets)
    return cells, sources, None


def evaluate(netlist, net, cells, values, memo):
    """Value of net with source nets set in values."""
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    name, pin, bit = netlist.driver[net]
    cell = netlist.library_cell(netlist.instances[name][0])
    function = cell["outputs"][pin]
    if function is None:
        raise ValueError(f"cell {name} has no function on {pin}")
    inputs = {}
    for input_pin in function.pins():
        inputs[input_pin] = evaluate(netlist, netlist.resolve(netlist.instances[name][1][input_pin][0]),
                                     cells, values, memo)
    memo[net] = function.value(inputs)
    return memo[net]


def logic_depth(netlist, net, target, cells):
    """Most cells other than buffers and inverters on a path from target to net."""
    if net == target:
        return 0
    if net not in netlist.driver or netlist.driver[net][0] not in cells:
        return None
    name = netlist.driver[net][0]
    below = []
    cell = netlist.library_cell(netlist.instances[name][0])
    for input_pin, nets in netlist.instances[name][1].items():
        if input_pin in cell["inputs"]:
            depth = logic_depth(netlist, netlist.resolve(nets[0]), target, cells)
            if depth is not None:
                below.append(depth)
    if not below:
        return None
    own = 0 if BUFFER.match(netlist.base(name)) or INVERTER.match(netlist.base(name)) else 1
    return own + max(below)


def check_input(netlist, macro, pin, bit, net):
    """(shape, error) of one SRAM input bit."""
    cells, sources, error = cone(netlist, net)
    if error:
        return None, error
    bank = BANK_PREFIX.match(macro)
    if not bank:
        return None, f"macro {macro} is not inside a bank"
    bank = bank.group(1)

    select = functional = bist = None
    constants = {}
    for source_net, (kind, name, source_pin) in sources.items():
        if kind == "const":
            constants[source_net] = name
            continue
        if kind != "reg":
            return None, f"reached {kind} {name}"
        role = None
        if name.startswith(bank) and SELECT_NAME.search(name):
            role = "select"
        elif name.startswith(bank) and BIST_NAME.search(name):
            role = "bist"
        elif not SELECT_NAME.search(name) and not BIST_NAME.search(name):
            role = "functional"
        if role is None:
            return None, f"reads {name}, a BIST register of another bank"
        entry = (source_net, name, source_pin)
        if role == "select":
            if select and select[1] != name:
                return None, f"reads two select registers, {select[1]} and {name}"
            select = entry
        elif role == "bist":
            if bist and bist[1] != name:
                return None, f"reads two BIST registers, {bist[1]} and {name}"
            bist = entry
        else:
            if functional and functional[1] != name:
                return None, f"reads two functional registers, {functional[1]} and {name}"
            functional = entry
    if select is None or bist is None:
        return None, "reads no select or no BIST register"

    # Registers as stored: a QN output gives the complement
    registers = [register for register in (select, bist, functional) if register]
    for states in itertools.product((0, 1), repeat=len(registers)):
        values = dict(constants)
        for register, state in zip(registers, states):
            values[register[0]] = 1 - state if register[2] == "QN" else state
        stored = dict(zip(("select", "bist", "functional"), states))
        expected = stored["bist"] if stored["select"] else stored.get("functional", 0)
        if evaluate(netlist, net, cells, values, {}) != expected:
            return None, f"gives not S ? B : F at S={stored['select']} B={stored['bist']} F={stored.get('functional', '-')}"

    logic = [name for name in cells if not BUFFER.match(netlist.base(name)) and not INVERTER.match(netlist.base(name))]
    if len(logic) > 2:
        return None, f"{len(logic)} logic cells ({', '.join(netlist.base(name) for name in logic)})"
    if functional:
        depth = logic_depth(netlist, net, functional[0], cells)
        if depth is None or depth > 1:
            return None, f"{depth} logic cells between {functional[1]} and the pin"
    shape = "+".join(sorted(netlist.base(name) for name in logic)) + ("" if functional else " (no F)")
    return shape, None


# ============================================================================
# Read data
# ============================================================================

def check_output(netlist, net):
    """(capture flops, error) of one rd_out bit."""
    flops = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if not netlist.loads[net]:
            continue
        for name, pin, bit in netlist.loads[net]:
            base = netlist.base(name)
            if BUFFER.match(base):
                output = [pin_name for pin_name in netlist.library_cell(netlist.instances[name][0])["outputs"]][0]
                pending.append(netlist.resolve(netlist.instances[name][1][output][0]))
            elif netlist.is_register(name) and pin == "D":
                flops.append(name)
            else:
                return flops, f"reaches {base} {name} pin {pin}"
    if not flops:
        return flops, "reaches no flop"
    for flop in flops:
        clock = netlist.resolve(netlist.instances[flop][1]["CLK"][0])
        while clock in netlist.driver:
            driver = netlist.driver[clock][0]
            base = netlist.base(driver)
            if BUFFER.match(base) or INVERTER.match(base):
                input_pin = sorted(netlist.library_cell(netlist.instances[driver][0])["inputs"])[0]
                clock = netlist.resolve(netlist.instances[driver][1][input_pin][0])
                continue
            break
        if clock not in netlist.driver or not CLOCK_GATE.match(netlist.base(netlist.driver[clock][0])):
            return flops, f"capture flop {flop} is not clocked through a clock gate"
    return flops, None


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SRAM input mux and read capture rule of a flat netlist")
    parser.add_argument("netlist", help="flat gate-level netlist of the lane")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries of one flavour")
    parser.add_argument("--show", type=int, default=20, help="failures to list")
    options = parser.parse_args()

    try:
        cells = read_liberty(options.liberty)
        netlist = Netlist(options.netlist, cells)
    except (OSError, ValueError, UnicodeDecodeError) as problem:
        print(f"sram_rule: FAIL, {problem}")
        return 1

    macros = sorted(name for name, (master, pins) in netlist.instances.items() if master == SRAM_MASTER)
    if not macros:
        print(f"sram_rule: FAIL, no {SRAM_MASTER} in {options.netlist}")
        return 1
    # Taps, fillers and decaps have no pins and need no library
    unknown = sorted({master for master, pins in netlist.instances.values()
                      if pins and master != SRAM_MASTER and netlist.library_cell(master) is None})
    if unknown:
        print(f"sram_rule: FAIL, cells missing from the libraries: {', '.join(unknown[:10])}")
        return 1

    shapes = Counter()
    failures = []
    input_count = 0
    output_count = 0
    capture_flops = Counter()
    for macro in macros:
        pins = netlist.instances[macro][1]
        for pin in SRAM_INPUTS:
            if pin not in pins:
                failures.append(f"{macro} {pin}: not connected")
                continue
            for bit, net in enumerate(pins[pin]):
                input_count += 1
                shape, error = check_input(netlist, macro, pin, bit, netlist.resolve(net))
                if error:
                    failures.append(f"{macro} {pin}[{bit}]: {error}")
                else:
                    shapes[(pin, shape)] += 1
        for bit, net in enumerate(pins.get(SRAM_OUTPUT, [])):
            output_count += 1
            flops, error = check_output(netlist, netlist.resolve(net))
            if error:
                failures.append(f"{macro} {SRAM_OUTPUT}[{bit}]: {error}")
            else:
                capture_flops[len(flops)] += 1

    print(f"sram_rule: {len(macros)} macros in {netlist.name}, {input_count} input bits, {output_count} read data bits")
    print(f"{'pin':<8} {'mux cells':<24} {'bits':>6}")
    for (pin, shape), count in sorted(shapes.items()):
        print(f"{pin:<8} {shape:<24} {count:>6}")
    for count, bits in sorted(capture_flops.items()):
        print(f"rd_out   {count} capture flop{'s' if count > 1 else '':<13} {bits:>6}")
    for failure in failures[:options.show]:
        print(f"  {failure}")
    if len(failures) > options.show:
        print(f"  and {len(failures) - options.show} more")
    expected_inputs = len(macros) * (8 + 1 + 1 + 64)
    expected_outputs = len(macros) * 64
    if input_count != expected_inputs or output_count != expected_outputs:
        failures.append("pin count")
        print(f"sram_rule: expected {expected_inputs} input and {expected_outputs} read data bits")
    verdict = "PASS" if not failures else "FAIL"
    print(f"sram_rule: {verdict}, {input_count + output_count - len(failures)} of {input_count + output_count} bits keep the rule")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
