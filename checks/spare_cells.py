#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare cell groups against the layout
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

# ============================================================================
# Plan of both levels
# ============================================================================

RECIPE = {
    "tie":     ("TIELOx1_ASAP7_75t_R", "tie"),
    "flop_0":  ("SDFHx1_ASAP7_75t_R", "flop"),
    "flop_1":  ("SDFHx1_ASAP7_75t_R", "flop"),
    "inv_0":   ("INVx1_ASAP7_75t_R", "inv"),
    "inv_1":   ("INVx1_ASAP7_75t_R", "inv"),
    "buf_0":   ("BUFx2_ASAP7_75t_R", "buf"),
    "nand2_0": ("NAND2x1_ASAP7_75t_R", "nand2"),
    "nand2_1": ("NAND2x1_ASAP7_75t_R", "nand2"),
    "nor2_0":  ("NOR2x1_ASAP7_75t_R", "nor2"),
    "nor2_1":  ("NOR2x1_ASAP7_75t_R", "nor2"),
    "ao21_0":  ("AO21x1_ASAP7_75t_R", "ao21"),
    "oa21_0":  ("OA21x2_ASAP7_75t_R", "oa21"),
    "xor2_0":  ("XOR2x1_ASAP7_75t_R", "xor2"),
}

LANE_UNITS = {
    "search":   ["g_channel*.u_search.*"],
    "fraction": ["g_channel*.u_fraction.*"],
    "corner":   ["u_corner.*"],
    "interp":   ["u_interp.*"],
    "input":    ["pixel_s1*"],
    "output":   ["pix_out_data*"],
}

TOP_UNITS = {
    "registers": ["u_reg_file.*", "u_bridge_host.*", "u_bridge_core.*"],
    "download":  ["u_download.*"],
    "mbist":     ["u_mbist.*"],
    "input":     ["in_data*", "in_valid*", "in_sof*", "in_eol*", "u_frame_stats.*"],
    "output":    ["pix_out_*"],
}


def lane_groups():
    groups = {}
    for side in ("west", "east"):
        for half in ("low", "high"):
            groups[f"channel_{side}_{half}"] = "channel"
    for unit in LANE_UNITS:
        for index in (0, 1):
            groups[f"{unit}_{index}"] = unit
    return groups


def top_groups():
    groups = {f"spine_{index}": "spine" for index in (0, 1, 2)}
    groups.update({unit: unit for unit in TOP_UNITS})
    return groups


LEVELS = {
    "lut_lane": {
        "groups": lane_groups(), "exact": True, "units": LANE_UNITS,
        "columns": 4, "macro": "SRAM", "layers": "M1-M6,V1-V5", "chains": 6,
    },
    "udine_lut": {
        "groups": top_groups(), "exact": False, "units": TOP_UNITS,
        "columns": 2, "macro": "lane", "layers": "M1-M7,V1-V6", "chains": 4,
    },
}

# A unit group is placed at the mean point of half the unit's cells, which
# need not lie on any of them, so its nearest cell may be a few microns off
UNIT_DISTANCE_UM = 10.0
SHARE_LIMIT_PCT  = 3.0
BALANCE_LIMIT    = 0.10

CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB[0-9]|ICG)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL|ENDCAP)")


class Unreadable(Exception):
    pass


# ============================================================================
# LEF: sizes, classes and pin directions
# ============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
    master = None
    pin = None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                master.pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                master.pins[pin]["use"] = words[1]


# ============================================================================
# DEF: components, ports and net connections
# ============================================================================

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000.0
        self.components = {}   # name -> [master, status, x, y, orient]
        self.port_nets = {}    # port -> net
        self.nets = {}         # net -> list of (instance or "PIN", pin)
        self.pin_net = {}      # (instance, pin) -> net


def statements(stream, end_word):
    """Yield the word lists of one DEF section, statement by statement."""
    words = []
    for line in stream:
        parts = line.split()
        if parts[:2] == ["END", end_word]:
            if words:
                raise Unreadable(f"DEF section {end_word} ends inside a statement")
            return
        for word in parts:
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise Unreadable(f"DEF section {end_word} has no end")


def net_statements(stream):
    """NETS, keeping only the connections ahead of the first '+'."""
    words = []
    routing = False
    for line in stream:
        if line.startswith("END NETS"):
            return
        parts = line.split()
        for word in parts:
            if word == ";":
                yield words
                words = []
                routing = False
            elif routing:
                continue
            elif word == "+":
                routing = True
            else:
                words.append(word)
    raise Unreadable("DEF section NETS has no end")


def read_def(path):
    layout = Layout()
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    sections = set()
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = float(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for entry in statements(stream, "COMPONENTS"):
                    read_component(layout, entry)
            elif words[0] == "PINS":
                sections.add("PINS")
                for entry in statements(stream, "PINS"):
                    if len(entry) >= 5 and entry[0] == "-" and "NET" in entry:
                        layout.port_nets[plain(entry[1])] = plain(entry[entry.index("NET") + 1])
            elif words[0] == "NETS":
                sections.add("NETS")
                for entry in net_statements(stream):
                    read_net(layout, entry)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Unreadable(f"DEF {path} has no {section} section")
    if not layout.design:
        raise Unreadable(f"DEF {path} names no design")
    return layout


def read_component(layout, entry):
    if len(entry) < 3 or entry[0] != "-":
        raise Unreadable(f"unparsed component: {' '.join(entry[:8])}")
    name, master = plain(entry[1]), entry[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(entry):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(entry) and entry[index + 1] == "(":
            status = word
            x, y = int(entry[index + 2]), int(entry[index + 3])
            orient = entry[index + 5]
    layout.components[name] = [master, status, x, y, orient]


def read_net(layout, entry):
    if len(entry) < 2 or entry[0] != "-":
        raise Unreadable(f"unparsed net: {' '.join(entry[:8])}")
    net = plain(entry[1])
    connections = []
    index = 2
    while index < len(entry):
        if entry[index] == "(" and index + 3 < len(entry) and entry[index + 3] == ")":
            owner, pin = plain(entry[index + 1]), plain(entry[index + 2])
            connections.append((owner, pin))
            if owner != "PIN":
                layout.pin_net[(owner, pin)] = net
            index += 4
        elif entry[index] == "MUSTJOIN":
            index += 5
        else:
            raise Unreadable(f"unparsed connection of net {net}: {' '.join(entry[index:index + 6])}")
    layout.nets[net] = connections


# ============================================================================
# Spare list and chain file
# ============================================================================

class Spare:
    def __init__(self, words):
        (self.name, self.group, self.region, self.function, self.master,
         x, y, self.orient, dont_touch, self.layers) = words[:10]
        self.x = float(x)
        self.y = float(y)
        if dont_touch not in ("0", "1"):
            raise ValueError(dont_touch)
        self.dont_touch = int(dont_touch)
        self.use = words[10] if len(words) > 10 else "-"

    @property
    def used(self):
        return self.use != "-"


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read spare list {path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith("#") or not lines[1].startswith("#"):
        raise Unreadable(f"spare list {path} lacks its two header lines or any cell")
    match = re.search(r"Spare cells of ([^\s,]+)", lines[0])
    design = match.group(1) if match else ""

    # An ECO's list adds the column use, '-' or the net that the cell drives
    marked = lines[1].split()[-1] == "use"
    width = 11 if marked else 10
    spares = []
    for number, line in enumerate(lines[2:], start=3):
        words = line.split()
        try:
            if len(words) != width:
                raise ValueError(len(words))
            spares.append(Spare(words))
        except ValueError:
            raise Unreadable(f"unparsed line {number} of {path}: {line.strip()}")
    return design, spares, marked


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read chain file {path}: {error.strerror}")
    chains = {}
    declared = {}
    ports = {}
    current = None
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6 and words[4].isdigit():
            current = words[1]
            chains[current] = []
            declared[current] = int(words[4])
            ports[current] = (words[2], words[3])
        elif current is not None and len(words) == 3 and words[0].isdigit() and words[1] in ("0", "1"):
            chains[current].append(words[2])
        else:
            raise Unreadable(f"unparsed line {number} of {path}: {line.strip()}")
    if not chains:
        raise Unreadable(f"chain file {path} holds no chain")
    return chains, declared, ports


# ============================================================================
# Fault injection
# ============================================================================

def inject(fault, spares, layout, chains, declared):
    kind, _, target = fault.partition("=")
    groups = sorted({spare.group for spare in spares})
    used = [spare for spare in spares if spare.used]
    if kind == "open-input":
        instance, _, pin = (target or f"spare_{groups[0]}_nand2_0/B").partition("/")
        net = layout.pin_net.pop((instance, pin), None)
        if net is None:
            raise Unreadable(f"cannot inject {fault}: {instance}/{pin} is on no net")
        layout.nets[net].remove((instance, pin))
        return f"input {instance}/{pin} left open"
    if kind == "missing-group":
        group = target or groups[0]
        members = [spare.name for spare in spares if spare.group == group]
        if not members:
            raise Unreadable(f"cannot inject {fault}: no group {group}")
        spares[:] = [spare for spare in spares if spare.group != group]
        for name in members:
            layout.components.pop(name, None)
        for net, connections in layout.nets.items():
            connections[:] = [entry for entry in connections if entry[0] not in members]
        layout.nets.pop(f"spare_{group}_zero", None)
        return f"group {group} removed from the list and the layout"
    if kind == "chained-flop":
        instance = target or f"spare_{groups[0]}_flop_0"
        chains[sorted(chains)[0]].append(instance)
        return f"flop {instance} added to a chain"
    if kind == "driven-output":
        instance, _, pin = (target or f"spare_{groups[0]}_inv_0/Y").partition("/")
        net = f"spare_{groups[-1]}_zero"
        layout.nets.setdefault(net, []).append((instance, pin))
        layout.pin_net[(instance, pin)] = net
        return f"output {instance}/{pin} put on {net}"
    if kind == "loose-clock":
        instance = target or f"spare_{groups[0]}_flop_0"
        net = layout.pin_net.get((instance, "CLK"))
        if net is None:
            raise Unreadable(f"cannot inject {fault}: {instance}/CLK is on no net")
        tie_net = f"spare_{instance.split('_flop_')[0][len('spare_'):]}_zero"
        layout.nets[net].remove((instance, "CLK"))
        layout.nets.setdefault(tie_net, []).append((instance, "CLK"))
        layout.pin_net[(instance, "CLK")] = tie_net
        return f"clock {instance}/CLK moved onto {tie_net}"
    if kind == "moved-group":
        group = target or groups[0]
        for spare in spares:
            if spare.group == group:
                entry = layout.components[spare.name]
                entry[2] += int(200 * layout.units)
                spare.x += 200.0
        return f"group {group} moved 200 um east"
    if kind == "wrong-use":
        spare = used_spare(fault, used, target.partition("/")[0])
        if len(used) < 2:
            raise Unreadable(f"cannot inject {fault}: the list marks fewer than two used spares")
        before = spare.use
        spare.use = used[(used.index(spare) + 1) % len(used)].use
        return f"use of {spare.name} changed from {before} to {spare.use}"
    if kind == "tied-input":
        instance, _, pin = target.partition("/")
        spare = used_spare(fault, used, instance)
        if not pin:
            pin = min((pin for owner, pin in layout.pin_net if owner == spare.name
                       and pin != "CLK" and layout.pin_net[(owner, pin)] != spare.use), default="")
        net = layout.pin_net.get((spare.name, pin))
        if net is None or net == spare.use:
            raise Unreadable(f"cannot inject {fault}: {spare.name}/{pin} is no connected input")
        tie_net = f"spare_{spare.group}_zero"
        layout.nets[net].remove((spare.name, pin))
        layout.nets.setdefault(tie_net, []).append((spare.name, pin))
        layout.pin_net[(spare.name, pin)] = tie_net
        return f"input {spare.name}/{pin} moved from {net} back onto {tie_net}"
    if kind == "unchained-flop":
        spare = used_spare(fault, [spare for spare in used if spare.function == "flop"], target)
        chain = next((chain for chain, members in chains.items() if spare.name in members), None)
        if chain is None:
            raise Unreadable(f"cannot inject {fault}: {spare.name} is on no chain")
        chains[chain].remove(spare.name)
        declared[chain] -= 1
        return f"flop {spare.name} taken off chain {chain}"
    raise Unreadable(f"unknown fault '{fault}' (open-input, missing-group, chained-flop, driven-output, loose-clock, "
                     f"moved-group, wrong-use, tied-input, unchained-flop)")


def used_spare(fault, used, name):
    """The named used spare, or the first one where no name is given."""
    for spare in used:
        if spare.name == name or not name:
            return spare
    raise Unreadable(f"cannot inject {fault}: " + (f"{name} is no used spare" if name else "the list marks no used spare"))


# ============================================================================
# Geometry
# ============================================================================

def box(layout, masters, name):
    master_name, status, x, y, orient = layout.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    left, bottom = x / layout.units, y / layout.units
    return left, bottom, left + width, bottom + height


def centre(area):
    return (area[0] + area[2]) / 2, (area[1] + area[3]) / 2


def macro_columns(layout, masters):
    spans = []
    for name, entry in layout.components.items():
        master = masters.get(entry[0])
        if master is not None and master.kind.startswith("BLOCK") and entry[2] is not None:
            spans.append(box(layout, masters, name))
    spans.sort()
    columns = []
    for span in spans:
        if columns and span[0] < columns[-1][2]:
            last = columns[-1]
            columns[-1] = (last[0], min(last[1], span[1]), max(last[2], span[2]), max(last[3], span[3]))
        else:
            columns.append(span)
    return columns


def region_boxes(level, layout, masters):
    """Channel halves of the lane or spine thirds of the top, in um."""
    plan = LEVELS[level]
    columns = macro_columns(layout, masters)
    if len(columns) != plan["columns"]:
        raise Unreadable(f"found {len(columns)} {plan['macro']} columns, not {plan['columns']}")
    boxes = {}
    if level == "lut_lane":
        for side, (west, east) in (("west", (0, 1)), ("east", (2, 3))):
            left, right = columns[west][2], columns[east][0]
            bottom = min(columns[west][1], columns[east][1])
            top = max(columns[west][3], columns[east][3])
            middle = (bottom + top) / 2
            boxes[f"channel_{side}_low"] = (left, bottom, right, middle)
            boxes[f"channel_{side}_high"] = (left, middle, right, top)
    else:
        left, right = columns[0][2], columns[1][0]
        bottom = min(columns[0][1], columns[1][1])
        top = max(columns[0][3], columns[1][3])
        third = (top - bottom) / 3
        for index in range(3):
            boxes[f"spine_{index}"] = (left, bottom + index * third, right, bottom + (index + 1) * third)
    return boxes


# ============================================================================
# Judgement
# ============================================================================

class Items:
    def __init__(self):
        self.rows = []

    def add(self, item, figure, problems):
        self.rows.append((item, figure, list(problems)))

    def failed(self):
        return [row for row in self.rows if row[2]]


def clock_reaches_port(layout, masters, net, port_net, drivers):
    seen = set()
    path = []
    while net not in seen and len(path) < 64:
        seen.add(net)
        if net == port_net or any(owner == "PIN" for owner, _ in layout.nets.get(net, [])):
            return net == port_net, path
        driver = drivers.get(net)
        if driver is None:
            return False, path + [f"{net} undriven"]
        instance, _ = driver
        master = masters[layout.components[instance][0]]
        if not CLOCK_CELL.match(master.name):
            return False, path + [f"{net} driven by {instance} ({master.name})"]
        inputs = [pin for pin, info in master.pins.items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        if master.name.startswith("ICG"):
            inputs = [pin for pin in inputs if master.pins[pin]["use"] == "CLOCK" or pin == "CLK"]
        if len(inputs) != 1:
            return False, path + [f"{instance} ({master.name}) has no single clock input"]
        path.append(instance)
        net = layout.pin_net.get((instance, inputs[0]))
        if net is None:
            return False, path + [f"{instance}/{inputs[0]} open"]
    return False, path + ["clock path loops or exceeds 64 cells"]


def signal_pins(master, direction):
    return [pin for pin, info in sorted(master.pins.items())
            if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]


def used_inputs(spare, master, layout):
    problems = []
    for pin in signal_pins(master, "INPUT"):
        if spare.function == "flop" and pin == "CLK":
            continue
        net = layout.pin_net.get((spare.name, pin))
        if net is None:
            problems.append(f"input {spare.name}/{pin} of a used spare open")
        elif net.startswith("spare_") and net.endswith("_zero"):
            problems.append(f"input {spare.name}/{pin} of a used spare on {net}")
    return problems


def used_outputs(spare, master, layout, masters):
    problems = []
    pins = signal_pins(master, "OUTPUT")
    nets = {pin: layout.pin_net.get((spare.name, pin)) for pin in pins}
    for pin, net in nets.items():
        if net != spare.use and (net is not None or spare.use not in nets.values()):
            problems.append(f"output {spare.name}/{pin} drives {net or 'nothing'}, not {spare.use}")
    if spare.use not in nets.values():
        return problems
    others = [(owner, pin) for owner, pin in layout.nets[spare.use] if owner != spare.name]
    for owner, pin in others:
        if owner != "PIN" and owner in layout.components:
            info = masters[layout.components[owner][0]].pins.get(pin)
            if info is not None and info["direction"] == "OUTPUT":
                problems.append(f"{spare.use} driven by {owner}/{pin} as well as {spare.name}")
    if not others:
        problems.append(f"{spare.use} from {spare.name} has no load")
    return problems


def scan_source(layout, masters, net, drivers):
    """Flop pin or port that drives a scan net, looking through buffers."""
    for _ in range(16):
        driver = drivers.get(net)
        if driver is None:
            ports = [pin for owner, pin in layout.nets.get(net, []) if owner == "PIN"]
            return ("PIN", ports[0]) if ports else None
        instance, _ = driver
        master = masters[layout.components[instance][0]]
        inputs = signal_pins(master, "INPUT")
        if not master.name.startswith("BUF") or len(inputs) != 1:
            return driver
        net = layout.pin_net.get((instance, inputs[0]))
    return None


def pin_name(pin):
    if pin is None:
        return "nothing"
    return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def chain_links(spare, chain, members, ports, layout, masters, drivers):
    """A used flop must take SI from its predecessor and feed its successor."""
    problems = []
    index = members.index(spare.name)
    want = ("PIN", ports[0]) if index == 0 else (members[index - 1], "QN")
    got = scan_source(layout, masters, layout.pin_net.get((spare.name, "SI")), drivers)
    if got != want:
        problems.append(f"used flop {spare.name} takes SI from {pin_name(got)}, "
                        f"not from {pin_name(want)} before it on chain {chain}")
    if index + 1 < len(members):
        successor = f"{members[index + 1]}/SI"
        net = layout.pin_net.get((members[index + 1], "SI"))
    else:
        successor = f"port {ports[1]}"
        net = layout.port_nets.get(ports[1])
    if scan_source(layout, masters, net, drivers) != (spare.name, "QN"):
        problems.append(f"used flop {spare.name}/QN does not reach {successor} after it on chain {chain}")
    return problems


def judge(arguments):
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    layout = read_def(arguments.layout)
    level = layout.design
    if level not in LEVELS:
        raise Unreadable(f"design {level} is neither lut_lane nor udine_lut")
    plan = LEVELS[level]
    listed_design, spares, marked = read_list(arguments.list)
    if listed_design and listed_design != level:
        raise Unreadable(f"spare list is of {listed_design}, layout of {level}")
    chains, declared, ports = read_chains(arguments.chains)

    unknown = sorted({entry[0] for entry in layout.components.values() if entry[0] not in masters})
    if unknown:
        raise Unreadable(f"no LEF for {len(unknown)} masters, first {unknown[0]}")

    injected = [inject(fault, spares, layout, chains, declared) for fault in arguments.inject]

    stage = "global placement" if arguments.stage == "global" else "final"
    print(f"Spare cells of {level}, {stage} stage")
    print(f"  list    {arguments.list}")
    print(f"  layout  {arguments.layout}")
    print(f"  chains  {arguments.chains}")
    for fault in injected:
        print(f"  injected fault: {fault}")
    print()

    items = Items()
    by_group = {}
    for spare in spares:
        by_group.setdefault(spare.group, []).append(spare)
    expected = plan["groups"]

    # Groups of the level
    problems = [f"group {name} missing" for name in sorted(expected) if name not in by_group]
    if plan["exact"]:
        problems += [f"group {name} not in the plan" for name in sorted(by_group) if name not in expected]
    for name, members in sorted(by_group.items()):
        regions = {spare.region for spare in members}
        want = expected.get(name)
        if want is None and regions <= {"spine"} | set(plan["units"]):
            want = regions.pop() if len(regions) == 1 else None
        if want is None:
            problems.append(f"group {name} has no region rule ({'/'.join(sorted(regions))})")
        elif regions != {want}:
            problems.append(f"group {name} in region {'/'.join(sorted(regions))}, not {want}")
    rule = "exactly" if plan["exact"] else "at least"
    items.add("groups", f"{len(by_group)} groups, {rule} the {len(expected)} of the plan", problems)

    # Recipe
    # A used cell still fills its role, because a metal-only ECO leaves every
    # cell of a group in place with its master
    problems = []
    for name, members in sorted(by_group.items()):
        roles = {}
        for spare in members:
            role = spare.name[len(f"spare_{name}_"):] if spare.name.startswith(f"spare_{name}_") else None
            if role not in RECIPE:
                problems.append(f"{spare.name} is no role of group {name}")
                continue
            if role in roles:
                problems.append(f"{spare.name} listed twice")
            roles[role] = spare
            master, function = RECIPE[role]
            if (spare.master, spare.function) != (master, function):
                problems.append(f"{spare.name} is {spare.function} {spare.master}, not {function} {master}")
            if spare.layers != plan["layers"]:
                problems.append(f"{spare.name} may use {spare.layers}, not {plan['layers']}")
        for role in RECIPE:
            if role not in roles:
                problems.append(f"spare_{name}_{role} missing")
    used = [spare for spare in spares if spare.used]
    figure = f"{len(spares)} cells, {len(RECIPE)} a group"
    if marked:
        figure += f", {len(used)} used in {len({spare.group for spare in used})} groups"
    items.add("recipe", figure, problems)

    # List against the layout
    problems = []
    placed = 0
    orients = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
               "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
    for spare in spares:
        entry = layout.components.get(spare.name)
        if entry is None:
            problems.append(f"{spare.name} not in the layout")
            continue
        master, status, x, y, orient = entry
        if master != spare.master:
            problems.append(f"{spare.name} is {master} in the layout")
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{spare.name} is {status.lower()}")
            continue
        if (abs(x / layout.units - spare.x) > 0.0015 or abs(y / layout.units - spare.y) > 0.0015
                or orients.get(spare.orient, spare.orient) != orient):
            problems.append(f"{spare.name} at ({x / layout.units:.3f}, {y / layout.units:.3f}) {orient} "
                            f"in the layout, listed at ({spare.x:.3f}, {spare.y:.3f}) {spare.orient}")
        elif master == spare.master:
            placed += 1
    listed = {spare.name for spare in spares}
    unlisted = sorted(name for name in layout.components if name.startswith("spare_") and name not in listed)
    problems += [f"{name} not listed" for name in unlisted]
    items.add("list", f"{len(spares)} listed, {placed} placed alike, {len(unlisted)} spare_* unlisted", problems)

    # Regions
    problems = []
    rows = {}
    boxes = region_boxes(level, layout, masters)
    unit_cells = {}
    for region, patterns in plan["units"].items():
        names = [name for name, entry in layout.components.items()
                 if not name.startswith("spare_") and masters[entry[0]].kind.startswith("CORE")
                 and entry[2] is not None and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        unit_cells[region] = [centre(box(layout, masters, name)) for name in names]
    for name, members in sorted(by_group.items()):
        present = [spare for spare in members if spare.name in layout.components
                   and layout.components[spare.name][2] is not None]
        if not present:
            rows[name] = ("-", "-", "no placed cell")
            continue
        points = [centre(box(layout, masters, spare.name)) for spare in present]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.hypot(point[0] - x, point[1] - y) for point in points)
        region = members[0].region
        if name in boxes:
            left, bottom, right, top = boxes[name]
            where = f"{region} ({left:.1f}-{right:.1f}, {bottom:.1f}-{top:.1f})"
            if not (left <= x <= right and bottom <= y <= top):
                problems.append(f"group {name} centre ({x:.1f}, {y:.1f}) outside {where}")
                where += " outside"
            else:
                where += " inside"
        elif region in unit_cells:
            cells = unit_cells[region]
            if not cells:
                problems.append(f"group {name}: no cell of unit {region} in the layout")
                where = f"unit {region}, no cell"
            else:
                distance = min(math.hypot(cx - x, cy - y) for cx, cy in cells)
                where = f"unit {region}, {distance:.1f} um away"
                if distance > arguments.unit_distance:
                    problems.append(f"group {name} {distance:.1f} um from unit {region} "
                                    f"(limit {arguments.unit_distance:g} um)")
        else:
            where = f"{region}, no rule"
            problems.append(f"group {name}: no region rule for {region}")
        rows[name] = (f"{x:8.1f} {y:8.1f}", f"{spread:6.1f}", where)
    items.add("region", f"{len(by_group)} groups, unit limit {arguments.unit_distance:g} um, "
              f"{'bank channel halves' if level == 'lut_lane' else 'spine thirds'}", problems)

    # Inputs tied and outputs open, used cells wired as listed
    tie_problems, open_problems = [], []
    for name, members in sorted(by_group.items()):
        tie_net = f"spare_{name}_zero"
        own = {spare.name for spare in members}
        if tie_net not in layout.nets:
            tie_problems.append(f"tie net {tie_net} missing")
        else:
            foreign = [f"{owner}/{pin}" for owner, pin in layout.nets[tie_net] if owner not in own]
            tie_problems += [f"{tie_net} holds {pin}" for pin in foreign]
        for spare in members:
            if spare.name not in layout.components:
                continue
            master = masters[layout.components[spare.name][0]]
            if spare.used:
                tie_problems += used_inputs(spare, master, layout)
                open_problems += used_outputs(spare, master, layout, masters)
                continue
            for pin, info in sorted(master.pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.pin_net.get((spare.name, pin))
                if spare.function == "tie" or (info["direction"] == "INPUT"
                                               and not (spare.function == "flop" and pin == "CLK")):
                    if net is None:
                        tie_problems.append(f"{'output' if spare.function == 'tie' else 'input'} "
                                            f"{spare.name}/{pin} open")
                    elif net != tie_net:
                        tie_problems.append(f"{spare.name}/{pin} on {net}, not {tie_net}")
                elif info["direction"] == "OUTPUT":
                    others = [entry for entry in layout.nets.get(net, []) if entry != (spare.name, pin)]
                    if net is not None and others:
                        open_problems.append(f"output {spare.name}/{pin} drives {net} ({len(others)} more pins)")
    if marked:
        items.add("ties", "unused inputs on their own group's tie net, used ones off every tie net", tie_problems)
        items.add("outputs", "unused outputs open, used ones on the listed net with a load", open_problems)
    else:
        items.add("ties", "every input on its own group's tie net, nothing else on it", tie_problems)
        items.add("outputs", "every output of gates and flops open", open_problems)

    # Flop clocks
    problems = []
    port_net = layout.port_nets.get(arguments.clock_port)
    if port_net is None:
        raise Unreadable(f"layout has no port {arguments.clock_port}")
    drivers = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner != "PIN" and owner in layout.components:
                info = masters[layout.components[owner][0]].pins.get(pin)
                if info is not None and info["direction"] == "OUTPUT":
                    drivers[net] = (owner, pin)
    flops = [spare for spare in spares if spare.function == "flop" and spare.name in layout.components]
    depths = []
    for spare in flops:
        net = layout.pin_net.get((spare.name, "CLK"))
        if net is None:
            problems.append(f"clock {spare.name}/CLK open")
        elif arguments.stage == "global":
            if net != port_net:
                problems.append(f"{spare.name}/CLK on {net}, not on the {arguments.clock_port} port's net {port_net}")
        else:
            reached, path = clock_reaches_port(layout, masters, net, port_net, drivers)
            if not reached:
                problems.append(f"{spare.name}/CLK on {net} does not reach {arguments.clock_port}: {path[-1]}")
            else:
                depths.append(len(path))
    if arguments.stage == "global":
        figure = f"{len(flops)} flops on the {arguments.clock_port} port's net"
    else:
        figure = (f"{len(flops)} flops on the {arguments.clock_port} tree, "
                  f"{min(depths, default=0)}-{max(depths, default=0)} cells deep")
    items.add("clock", figure, problems)

    # Chains
    problems = []
    members = {name for chain in chains.values() for name in chain}
    for spare in spares:
        if not (spare.used and spare.function == "flop"):
            if spare.name in members:
                problems.append(f"{spare.name} on a scan chain")
            continue
        chain = next((chain for chain in sorted(chains, key=int) if spare.name in chains[chain]), None)
        if chain is None:
            problems.append(f"used flop {spare.name} on no scan chain")
        else:
            problems += chain_links(spare, chain, chains[chain], ports[chain], layout, masters, drivers)
    lengths = [len(chains[chain]) for chain in sorted(chains, key=int)]
    problems += [f"chain {chain} lists {len(chains[chain])} flops, declares {declared[chain]}"
                 for chain in sorted(chains, key=int) if len(chains[chain]) != declared[chain]]
    mean = sum(lengths) / len(lengths)
    spread = max(max(lengths) - mean, mean - min(lengths)) / mean if mean else 1.0
    if len(chains) != plan["chains"]:
        problems.append(f"{len(chains)} chains, not {plan['chains']}")
    if spread > BALANCE_LIMIT:
        problems.append(f"chain lengths {100 * spread:.1f}% from the mean")
    figure = f"{sum(1 for spare in spares if spare.name in members)} spares chained"
    if marked:
        figure += f" ({sum(1 for spare in used if spare.name in members)} used)"
    items.add("chains", f"{figure}, lengths {'/'.join(map(str, lengths))}, "
              f"{100 * spread:.1f}% from the mean (limit {100 * BALANCE_LIMIT:.0f}%)", problems)

    # Dont-touch flags
    problems = []
    for spare in spares:
        want = 0 if spare.function == "flop" else 1
        if spare.dont_touch != want:
            problems.append(f"{spare.name} dont_touch {spare.dont_touch}, not {want}")
    items.add("dont-touch", "1 on gates and tie cells, 0 on flops", problems)

    # Share of the level's cells
    counted = 0
    for name, entry in layout.components.items():
        master = masters[entry[0]]
        if not master.kind.startswith("CORE") or NOT_COUNTED.match(master.name):
            continue
        if master.kind in ("CORE SPACER", "CORE WELLTAP") or "ENDCAP" in master.kind:
            continue
        counted += 1
    placed_spares = sum(1 for spare in spares if spare.name in layout.components)
    share = 100.0 * placed_spares / counted if counted else 100.0
    items.add("share", f"{placed_spares} spares of {counted} cells, {share:.2f}% (limit {arguments.share_limit:g}%)",
              [f"spares are {share:.2f}% of the cells"] if share > arguments.share_limit else [])

    # Report
    print(f"{'Group':<20} {'Region':<10} {'Cells':>5} {'Centre x, y um':>17} {'Spread um':>9}  Place")
    for name in sorted(set(by_group) | set(expected)):
        members = by_group.get(name, [])
        position, spread_um, where = rows.get(name, ("-", "-", "missing"))
        region = members[0].region if members else expected.get(name, "-")
        print(f"{name:<20} {region:<10} {len(members):>5} {position:>17} {spread_um:>9}  {where}")
    print()
    print(f"{'Item':<11} {'Figure':<72} Result")
    for item, figure, problems in items.rows:
        print(f"{item:<11} {figure:<72} {'FAIL' if problems else 'PASS'}")
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
    failed = items.failed()
    if failed:
        print("spare_cells: FAIL " + ", ".join(f"{item} ({problems[0]})" for item, _, problems in failed))
        return 1
    print("spare_cells: PASS")
    return 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Judge the spare cell groups of a layout.")
    parser.add_argument("--list", required=True, help="spare list")
    parser.add_argument("--layout", required=True, help="DEF of the level")
    parser.add_argument("--chains", required=True, help="scan chain file of the level")
    parser.add_argument("--stage", required=True, choices=("global", "final"))
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the SRAM or the lane")
    parser.add_argument("--flow-home", default=flow_home)
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--unit-distance", type=float, default=UNIT_DISTANCE_UM, help="um")
    parser.add_argument("--share-limit", type=float, default=SHARE_LIMIT_PCT, help="percent")
    parser.add_argument("--inject", action="append", default=[], metavar="FAULT[=TARGET]",
                        help="open-input, missing-group, chained-flop, driven-output, loose-clock, moved-group, "
                             "wrong-use, tied-input or unchained-flop")
    arguments = parser.parse_args()
    arguments.lef = [os.path.join(arguments.flow_home, "platforms", "asap7", "lef", name)
                     for name in CELL_LEFS] + arguments.macro_lef
    try:
        return judge(arguments)
    except Unreadable as error:
        print(f"spare_cells: FAIL cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
