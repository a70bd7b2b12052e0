#!/usr/bin/env python3
# ============================================================================
# ir_top.py : static drop of the top grid, two load cases
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path

# Keep BLAS to one thread unless the caller sets it, because on vectors
# this short its threads spend far longer waking than working.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
REPOSITORY = Path(__file__).resolve().parent.parent

PIN_LAYER = "M6"
GRID_LAYERS = ("M7", "M8", "M9")
STACK = (PIN_LAYER,) + GRID_LAYERS
VIA_PAIRS = tuple(zip(STACK[:-1], STACK[1:]))

# Nodes closer than this (um) on one stripe are the same node
SNAP = 0.0005

# Farthest node of the analysis from a pin midpoint that lies under a via
SNAP_UNDER_VIA = 0.5

RELATIVE_RESIDUAL = 1e-10
BALANCE_TOLERANCE = 1e-6

# Agreement sought between the common case and the sign-off analysis
AGREEMENT = 0.15

# SRAM loads
SRAM_MACRO      = "fakeram_256x64"
POWER_COLUMNS   = ("instance", "cell", "total_w")
POWER_TOLERANCE = 0.01

ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E"}


class ModelError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as problem:
        raise ModelError(f"cannot read {path}: {problem}") from None


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


# ----------------------------------------------------------------------------
# Platform resistance
# ----------------------------------------------------------------------------

def read_layer_rc(paths):
    wires, vias = {}, {}
    for path in paths:
        for line in read_text(path).splitlines():
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-resistance" not in options:
                continue
            value = float(options["-resistance"])
            if "-layer" in options:
                wires[options["-layer"]] = value
            elif "-via" in options:
                vias[options["-via"]] = value
    return wires, vias


def read_tech_layers(path):
    layers = {}
    order = []
    for block in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.M | re.S):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {
            "type": kind.group(1) if kind else None,
            "width": float(width.group(1)) if width else None,
        }
        order.append(name)
    if not layers:
        raise ModelError(f"{path}: no LAYER definitions")
    return layers, order


def sheet_resistance(args):
    wires, vias = read_layer_rc([args.set_rc, args.layer_rc])
    layers, order = read_tech_layers(args.tech_lef)
    squares = {}
    for layer in STACK:
        if layer not in wires:
            raise ModelError(f"no resistance for {layer} in {args.set_rc} or {args.layer_rc}")
        if layers.get(layer, {}).get("width") is None:
            raise ModelError(f"no minimum width for {layer} in {args.tech_lef}")
        # Ohm per square from kohm/um at minimum width
        squares[layer] = 1000.0 * wires[layer] * layers[layer]["width"]
    cuts = {name: 1000.0 * value for name, value in vias.items()}
    return squares, cuts, wires, layers, order


# ----------------------------------------------------------------------------
# Lane abstract
# ----------------------------------------------------------------------------

def read_lane_lef(path, nets):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ModelError(f"{path}: expected one MACRO, found {len(macros)}")
    name = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ModelError(f"{path}: no SIZE for {name}")

    pins, uses = {}, {}
    for net in nets:
        block = re.search(rf"^\s*PIN\s+{re.escape(net)}\s*$(.*?)^\s*END\s+{re.escape(net)}\s*$",
                          text, re.M | re.S)
        if not block:
            raise ModelError(f"{path}: no PIN {net}")
        use = re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", block.group(1), re.M)
        if not use:
            raise ModelError(f"{path}: PIN {net} is neither USE POWER nor USE GROUND")
        uses[net] = use.group(1)
        rects = []
        layer = None
        for words in (statement.split() for statement in block.group(1).split(";")):
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == PIN_LAYER:
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                rects.append(tuple(float(value) for value in values[:4]))
        if not rects:
            raise ModelError(f"{path}: PIN {net} has no {PIN_LAYER} RECT")
        pins[net] = rects
    return name, float(size.group(1)), float(size.group(2)), pins, uses


def place_point(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_rect(rect, lane):
    x0, y0 = place_point(rect[0], rect[1], lane["orient"], lane["width"], lane["height"])
    x1, y1 = place_point(rect[2], rect[3], lane["orient"], lane["width"], lane["height"])
    return (lane["x"] + min(x0, x1), lane["y"] + min(y0, y1),
            lane["x"] + max(x0, x1), lane["y"] + max(y0, y1))


# ----------------------------------------------------------------------------
# Top DEF
# ----------------------------------------------------------------------------

def def_section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise ModelError(f"{path}: no {name} section")
    return found.group(1)


def read_via_definitions(section, dbu, tech_layers, tech_order):
    definitions = {}
    for statement in section.split(";"):
        words = tokens(statement)
        if not words or words[0] != "-":
            continue
        name = words[1]
        layers = None
        rows = columns = 1
        origin = (0.0, 0.0)
        cut_size = cut_spacing = (0.0, 0.0)
        cut_rects = {}
        cut_centres = []
        metals = set()
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            key = words[i + 1]
            if key == "LAYERS":
                layers = tuple(words[i + 2:i + 5])
            elif key == "ROWCOL":
                rows, columns = int(words[i + 2]), int(words[i + 3])
            elif key == "ORIGIN":
                origin = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
            elif key == "CUTSIZE":
                cut_size = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
            elif key == "CUTSPACING":
                cut_spacing = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
            elif key in ("RECT", "POLYGON"):
                layer = words[i + 2]
                if tech_layers.get(layer, {}).get("type") == "CUT":
                    cut_rects[layer] = cut_rects.get(layer, 0) + 1
                    if key == "RECT":
                        corners = [int(word) / dbu for word in words[i + 3:i + 11] if word not in ("(", ")")]
                        cut_centres.append(((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2))
                else:
                    metals.add(layer)
            i += 2

        if layers:
            bottom, cut, top = layers
            count = rows * columns
            step_x, step_y = cut_size[0] + cut_spacing[0], cut_size[1] + cut_spacing[1]
            cut_centres = [(origin[0] + (column - (columns - 1) / 2) * step_x,
                            origin[1] + (row - (rows - 1) / 2) * step_y)
                           for row in range(rows) for column in range(columns)]
        elif len(cut_rects) == 1 and len(metals) == 2:
            cut, count = next(iter(cut_rects.items()))
            bottom, top = sorted(metals, key=tech_order.index)
            cut_centres = [(origin[0] + x, origin[1] + y) for x, y in cut_centres]
        else:
            continue
        if len(cut_centres) != count:
            cut_centres = [origin] * count
        definitions[name] = {"bottom": bottom, "top": top, "cut": cut, "cuts": count, "origin": origin,
                             "cut_centres": np.array(cut_centres, dtype=float)}
    return definitions


def read_placements(section, macro, width, height, dbu, path):
    placed = []
    pattern = rf"^\s*-\s+(\S+)\s+{re.escape(macro)}\s(.*?);"
    for component in re.finditer(pattern, section, re.M | re.S):
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          component.group(2))
        if not place:
            raise ModelError(f"{path}: {component.group(1)} is not placed")
        orient = ORIENTATIONS.get(place.group(3), place.group(3))
        if orient not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
            raise ModelError(f"{path}: {component.group(1)} has unknown orientation {place.group(3)}")
        turned = orient in ("E", "W", "FE", "FW")
        placed.append({
            "name": component.group(1),
            "x": int(place.group(1)) / dbu,
            "y": int(place.group(2)) / dbu,
            "orient": orient,
            "width": width,
            "height": height,
            "span": (height, width) if turned else (width, height),
        })
    if not placed:
        raise ModelError(f"{path}: no instance of {macro} in COMPONENTS")
    for instance in placed:
        span_x, span_y = instance["span"]
        instance["outline"] = (instance["x"], instance["y"], instance["x"] + span_x, instance["y"] + span_y)
    return sorted(placed, key=lambda instance: instance["name"])


def split_wiring(words):
    """Group the words of one special net into its wiring statements."""
    statements = []
    current = None
    i = 0
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words):
            key = words[i + 1]
            if current is not None and key in ("SHAPE", "STYLE", "MASK"):
                current.extend(words[i:i + 3])
                i += 3
                continue
            current = None
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                i += 3 if key == "SHIELD" else 2
                current = []
                statements.append(current)
                continue
            if key in ("RECT", "POLYGON"):
                statements.append(words[i + 1:i + 3] + ["<" + key + ">"])
            i += 2
            continue
        if word == "NEW" and current is not None:
            current = []
            statements.append(current)
        elif current is not None:
            current.append(word)
        i += 1
    return statements


def parse_statement(words, dbu, vias):
    """Segments and via placements of one wiring statement."""
    layer = words[0]
    width = int(words[1]) / dbu
    segments, placed = [], []
    x = y = None
    i = 2
    while i < len(words):
        word = words[i]
        if word == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
        elif word == "MASK":
            i += 2
        elif word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            if len(values) not in (2, 3):
                raise ValueError("bad point")
            new_x = x if values[0] == "*" else int(values[0]) / dbu
            new_y = y if values[1] == "*" else int(values[1]) / dbu
            if new_x is None or new_y is None:
                raise ValueError("'*' before a first point")
            if x is not None and layer is not None and (new_x, new_y) != (x, y):
                if new_x != x and new_y != y:
                    raise ValueError("diagonal segment")
                segments.append((layer, width, x, y, new_x, new_y))
            x, y = new_x, new_y
            i = close + 1
        elif re.fullmatch(r"[A-Za-z_][\w\[\]./$-]*", word) and word not in ("NEW", "DO", "BY", "STEP"):
            if x is None:
                raise ValueError(f"via {word} before a point")
            repeat_x = repeat_y = 1
            step_x = step_y = 0.0
            if i + 1 < len(words) and words[i + 1] == "DO":
                repeat_x, repeat_y = int(words[i + 2]), int(words[i + 4])
                step_x, step_y = int(words[i + 6]) / dbu, int(words[i + 7]) / dbu
                i += 7
            for column in range(repeat_x):
                for row in range(repeat_y):
                    placed.append((word, x + column * step_x, y + row * step_y))
            definition = vias.get(word)
            if definition is None:
                layer = None
            elif layer == definition["bottom"]:
                layer = definition["top"]
            elif layer == definition["top"]:
                layer = definition["bottom"]
            i += 1
        else:
            raise ValueError(f"unexpected '{word}'")
    return segments, placed


def read_special_nets(section, nets, dbu, vias, path):
    found = {}
    for chunk in section.split(";"):
        words = tokens(chunk)
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        segments, placed = [], []
        skipped = 0
        for statement in split_wiring(words):
            if statement and statement[-1] in ("<RECT>", "<POLYGON>"):
                if statement[0] in STACK:
                    raise ModelError(f"{path}: {net} has a {statement[-1][1:-1]} on {statement[0]}, "
                                     "which this model does not read")
                continue
            try:
                if len(statement) < 2:
                    raise ValueError("no layer and width")
                new_segments, new_vias = parse_statement(statement, dbu, vias)
            except (ValueError, IndexError) as problem:
                relevant = (statement and statement[0] in STACK) or any(
                    word in vias and (vias[word]["bottom"], vias[word]["top"]) in VIA_PAIRS
                    for word in statement)
                if relevant:
                    raise ModelError(f"{path}: {net} wire not understood ({problem}): "
                                     + " ".join(statement[:16])) from None
                skipped += 1
                continue
            unknown = [name for name, _, _ in new_vias if name not in vias]
            if unknown and statement[0] in STACK:
                raise ModelError(f"{path}: {net} uses via {unknown[0]}, which is not in VIAS")
            segments.extend(new_segments)
            placed.extend(new_vias)
        found[net] = {"segments": segments, "vias": placed, "skipped": skipped}
    for net in nets:
        if net not in found:
            raise ModelError(f"{path}: no special net {net}")
    return found


def def_units(text, path):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ModelError(f"{path}: no UNITS DISTANCE MICRONS")
    return int(units.group(1))


def read_top_def(path, nets, lane_macro, lane_width, lane_height, tech_layers, tech_order):
    text = read_text(path)
    dbu = def_units(text, path)
    vias = read_via_definitions(def_section(text, "VIAS", path), dbu, tech_layers, tech_order)
    lanes = read_placements(def_section(text, "COMPONENTS", path), lane_macro, lane_width, lane_height,
                            dbu, path)
    special = read_special_nets(def_section(text, "SPECIALNETS", path), nets, dbu, vias, path)
    return vias, lanes, special


# ----------------------------------------------------------------------------
# SRAM loads
# ----------------------------------------------------------------------------

def read_macro_size(path, macro):
    text = read_text(path)
    block = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if not block:
        raise ModelError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise ModelError(f"{path}: no SIZE for {macro}")
    return float(size.group(1)), float(size.group(2))


def read_lane_srams(path, lane_macro, lane_width, lane_height, sram_macro, sram_width, sram_height):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != lane_macro:
        raise ModelError(f"{path}: not the layout of {lane_macro}")
    dbu = def_units(text, path)

    # Lane-local frame
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1)) if die else []
    if not points:
        raise ModelError(f"{path}: no DIEAREA")
    xs = [int(x) / dbu for x, _ in points]
    ys = [int(y) / dbu for _, y in points]
    if (abs(min(xs)) > SNAP or abs(min(ys)) > SNAP or abs(max(xs) - lane_width) > SNAP
            or abs(max(ys) - lane_height) > SNAP):
        raise ModelError(f"{path}: die area ({min(xs)}, {min(ys)}) to ({max(xs)}, {max(ys)}) is not the "
                         f"abstract's 0 0 to {lane_width} {lane_height}")

    srams = read_placements(def_section(text, "COMPONENTS", path), sram_macro, sram_width, sram_height,
                            dbu, path)
    # The power table writes hierarchical names without the DEF's escapes
    for sram in srams:
        sram["name"] = sram["name"].replace("\\", "")
    return srams


def read_instance_power(path, names, macro):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise ModelError(f"{path}: no column {', '.join(missing)} in the header")
    column = {name: header.index(name) for name in POWER_COLUMNS}

    wanted = set(names)
    found = {}
    total = 0.0
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < len(header):
            raise ModelError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
        try:
            value = float(fields[column["total_w"]])
        except ValueError:
            raise ModelError(f"{path} line {number}: total_w '{fields[column['total_w']]}' "
                             "is not a number") from None
        if not np.isfinite(value) or value < 0:
            raise ModelError(f"{path} line {number}: total_w {value}")
        total += value
        instance = fields[column["instance"]]
        if instance not in wanted:
            continue
        if instance in found:
            raise ModelError(f"{path}: {instance} listed twice")
        if fields[column["cell"]] != macro:
            raise ModelError(f"{path}: {instance} is a {fields[column['cell']]}, the lane DEF has {macro}")
        found[instance] = value

    absent = [name for name in names if name not in found]
    if absent:
        raise ModelError(f"{path}: no power for {len(absent)} of the lane's {len(names)} {macro}, "
                         f"first {absent[0]}")
    if total <= 0:
        raise ModelError(f"{path}: total power is {total} W")
    return total * 1000.0, {name: value * 1000.0 for name, value in found.items()}


# ----------------------------------------------------------------------------
# Grid of one net
# ----------------------------------------------------------------------------

class Stripes:
    """Straight conductors of one layer, held as arrays for point look-up."""

    def __init__(self, layer, items):
        self.layer = layer
        self.items = items
        rows = np.array([item["rect"] for item in items], dtype=float).reshape(-1, 4)
        self.xlo, self.ylo, self.xhi, self.yhi = rows.T

    def at(self, x, y):
        inside = ((self.xlo[None, :] - SNAP <= x[:, None]) & (x[:, None] <= self.xhi[None, :] + SNAP)
                  & (self.ylo[None, :] - SNAP <= y[:, None]) & (y[:, None] <= self.yhi[None, :] + SNAP))
        return inside


def inside(outline, x, y):
    return outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]


def stripe_from_segment(layer, width, x0, y0, x1, y1):
    half = width / 2
    vertical = x0 == x1
    if vertical:
        lo, hi = min(y0, y1), max(y0, y1)
        rect = (x0 - half, lo - half, x0 + half, hi + half)
        centre = x0
    else:
        lo, hi = min(x0, x1), max(x0, x1)
        rect = (lo - half, y0 - half, hi + half, y0 + half)
        centre = y0
    return {"layer": layer, "width": width, "vertical": vertical, "centre": centre, "rect": rect,
            "lane": None}


def merge_collinear(stripes):
    """Join pieces of one stripe that overlap or abut end to end."""
    groups = {}
    for stripe in stripes:
        key = (stripe["layer"], stripe["vertical"], stripe["centre"], stripe["width"])
        groups.setdefault(key, []).append(stripe)
    merged = []
    for key, pieces in groups.items():
        axis = (1, 3) if key[1] else (0, 2)
        pieces.sort(key=lambda piece: piece["rect"][axis[0]])
        current = dict(pieces[0])
        for piece in pieces[1:]:
            if piece["rect"][axis[0]] <= current["rect"][axis[1]] + SNAP:
                rect = list(current["rect"])
                rect[axis[1]] = max(rect[axis[1]], piece["rect"][axis[1]])
                current["rect"] = tuple(rect)
            else:
                merged.append(current)
                current = dict(piece)
        merged.append(current)
    return merged


def stripe_from_rect(layer, rect, lane):
    width_x, width_y = rect[2] - rect[0], rect[3] - rect[1]
    vertical = width_y > width_x
    return {"layer": layer, "width": width_x if vertical else width_y, "vertical": vertical,
            "centre": (rect[0] + rect[2]) / 2 if vertical else (rect[1] + rect[3]) / 2,
            "rect": rect, "lane": lane}


def cut_groups(centres, spread):
    """Cuts of one via gathered into at most spread x spread groups, as (x, y, cuts)."""
    labels = []
    for axis in (0, 1):
        values = np.round(centres[:, axis], 6)
        distinct = np.unique(values)
        parts = min(distinct.size, spread)
        bounds = distinct[np.linspace(0, distinct.size, parts + 1).astype(int)[1:-1]]
        labels.append(np.searchsorted(bounds, values, side="right"))
    key = labels[0] * spread + labels[1]
    groups = []
    for value in np.unique(key):
        members = centres[key == value]
        groups.append((members[:, 0].mean(), members[:, 1].mean(), len(members)))
    return groups


def build_grid(net, wiring, lanes, lane_pins, vias, squares, cuts, sources, spread):
    items = merge_collinear([stripe_from_segment(*segment) for segment in wiring["segments"]
                             if segment[0] in GRID_LAYERS])
    top_m6_wires = sum(1 for segment in wiring["segments"] if segment[0] == PIN_LAYER)
    for index, lane in enumerate(lanes):
        for rect in lane_pins[net]:
            items.append(stripe_from_rect(PIN_LAYER, place_rect(rect, lane), index))
    for number, item in enumerate(items):
        item["index"] = number
    by_layer = {layer: Stripes(layer, [item for item in items if item["layer"] == layer])
                for layer in STACK}

    # Nodes
    keys = {}
    node_stripe, node_along = [], []

    def node(stripe, x, y):
        along = y if stripe["vertical"] else x
        low, high = stripe["rect"][1::2] if stripe["vertical"] else stripe["rect"][0::2]
        along = min(max(along, low), high)
        key = (stripe["index"], round(along / SNAP))
        if key not in keys:
            keys[key] = len(node_stripe)
            node_stripe.append(stripe["index"])
            node_along.append(along)
        return keys[key]

    # Via landings
    edges_a, edges_b, edges_r = [], [], []
    via_kind = []
    missed = {pair: 0 for pair in VIA_PAIRS}
    ambiguous = 0
    stray = []
    counts = {pair: 0 for pair in VIA_PAIRS}
    cut_counts = {pair: set() for pair in VIA_PAIRS}
    groups = {}
    chosen = [entry for entry in wiring["vias"]
              if entry[0] in vias and (vias[entry[0]]["bottom"], vias[entry[0]]["top"]) in VIA_PAIRS]
    for pair in VIA_PAIRS:
        group = [entry for entry in chosen if (vias[entry[0]]["bottom"], vias[entry[0]]["top"]) == pair]
        if not group:
            continue
        x = np.array([entry[1] + vias[entry[0]]["origin"][0] for entry in group])
        y = np.array([entry[2] + vias[entry[0]]["origin"][1] for entry in group])
        lower = by_layer[pair[0]].at(x, y)
        upper = by_layer[pair[1]].at(x, y)
        for k, entry in enumerate(group):
            below = np.flatnonzero(lower[k])
            above = np.flatnonzero(upper[k])
            if below.size == 0 or above.size == 0:
                missed[pair] += 1
                if pair[0] == PIN_LAYER and any(inside(lane["outline"], x[k], y[k]) for lane in lanes):
                    stray.append((x[k], y[k]))
                continue
            if below.size > 1 or above.size > 1:
                ambiguous += 1
            bottom = by_layer[pair[0]].items[below[0]]
            top = by_layer[pair[1]].items[above[0]]
            definition = vias[entry[0]]
            if definition["cut"] not in cuts:
                raise ModelError(f"no per-cut resistance for {definition['cut']}")

            # Cut array over its footprint
            # Vias onto the lane pins stay at one node, because the physical
            # case places the lane loads on those nodes.
            if pair[0] == PIN_LAYER:
                parts = [(x[k], y[k], definition["cuts"])]
            else:
                if entry[0] not in groups:
                    groups[entry[0]] = cut_groups(definition["cut_centres"], spread)
                parts = [(entry[1] + dx, entry[2] + dy, share) for dx, dy, share in groups[entry[0]]]
            for px, py, share in parts:
                edges_a.append(node(bottom, px, py))
                edges_b.append(node(top, px, py))
                edges_r.append(cuts[definition["cut"]] / share)
                via_kind.append(pair)
            counts[pair] += 1
            cut_counts[pair].add(definition["cuts"])

    # Stop on a via inside a lane that misses the placed pins, because the
    # abstract and the layout then disagree (a wrong orientation, for example).
    if stray:
        raise ModelError(f"{net}: {len(stray)} {PIN_LAYER}-M7 vias inside a lane land on no lane pin, "
                         f"first at ({stray[0][0]:.3f}, {stray[0][1]:.3f})")

    # Sources
    used_stripes = set(node_stripe)
    source_nodes = set()
    idle_sources = 0
    for point in sources:
        layer, sx, sy = point
        if layer not in by_layer:
            raise ModelError(f"{net} source on {layer}, which is not a layer of this model")
        hits = np.flatnonzero(by_layer[layer].at(np.array([sx]), np.array([sy]))[0])
        if hits.size == 0:
            raise ModelError(f"{net} source ({sx:.3f}, {sy:.3f}) lies on no {layer} stripe of {net}")
        landed = [by_layer[layer].items[h] for h in hits if by_layer[layer].items[h]["index"] in used_stripes]
        if not landed:
            idle_sources += 1
            continue
        source_nodes.add(node(landed[0], sx, sy))

    # Pin midpoints
    # The sign-off analysis ties a macro's pin shapes to its instance at the
    # middle of each shape, so the common case loads the lane there.
    midpoints = [[] for _ in lanes]
    for item in items:
        if item["lane"] is not None:
            x0, y0, x1, y1 = item["rect"]
            midpoints[item["lane"]].append(node(item, (x0 + x1) / 2, (y0 + y1) / 2))

    # Stripe segments
    node_stripe = np.array(node_stripe, dtype=int)
    node_along = np.array(node_along, dtype=float)
    order = np.lexsort((node_along, node_stripe))
    same = node_stripe[order][1:] == node_stripe[order][:-1]
    first, second = order[:-1][same], order[1:][same]
    length = node_along[second] - node_along[first]
    stripe_width = np.array([items[s]["width"] for s in node_stripe[first]])
    stripe_square = np.array([squares[items[s]["layer"]] for s in node_stripe[first]])

    a = np.concatenate([np.array(edges_a, dtype=int), first])
    b = np.concatenate([np.array(edges_b, dtype=int), second])
    resistance = np.concatenate([np.array(edges_r, dtype=float), stripe_square * length / stripe_width])

    layer_of = np.array([items[s]["layer"] for s in node_stripe])
    x = np.array([node_along[n] if not items[s]["vertical"] else items[s]["centre"]
                  for n, s in enumerate(node_stripe)])
    y = np.array([node_along[n] if items[s]["vertical"] else items[s]["centre"]
                  for n, s in enumerate(node_stripe)])
    lane_of = np.array([-1 if items[s]["lane"] is None else items[s]["lane"] for s in node_stripe])

    pin_nodes = np.unique(np.array([edges_a[k] for k, pair in enumerate(via_kind) if pair[0] == PIN_LAYER],
                                   dtype=int))
    top_cell_nodes = np.unique(np.array([edges_a[k] for k, pair in enumerate(via_kind)
                                         if pair == ("M7", "M8")], dtype=int))
    unused = {layer: sum(1 for item in by_layer[layer].items if item["index"] not in used_stripes)
              for layer in STACK}
    return {
        "a": a, "b": b, "resistance": resistance,
        "layer": layer_of, "x": x, "y": y, "lane": lane_of,
        "sources": np.array(sorted(source_nodes), dtype=int),
        "pin_nodes": pin_nodes, "top_cell_nodes": top_cell_nodes,
        "midpoints": [np.array(nodes, dtype=int) for nodes in midpoints],
        "stripes": {layer: len(by_layer[layer].items) for layer in STACK},
        "unused": unused, "missed": missed, "ambiguous": ambiguous, "via_counts": counts,
        "cut_counts": cut_counts, "idle_sources": idle_sources, "top_m6_wires": top_m6_wires,
        "skipped": wiring["skipped"],
    }


def assign_loads(net, grid, lanes, lane_current, top_current, case, srams):
    count = grid["x"].size
    load = np.zeros(count)
    per_lane = []

    # Lane currents on their pin nodes
    for index, lane in enumerate(lanes):
        mine = grid["pin_nodes"][grid["lane"][grid["pin_nodes"]] == index]
        if mine.size == 0:
            raise ModelError(f"{lane['name']} has no {PIN_LAYER}-M7 via on its pins, so no load node")
        if case == "common":
            load[grid["midpoints"][index][0]] += lane_current
            per_lane.append((mine, grid["midpoints"][index].size, []))
            continue

        # SRAMs on the pin nodes over them
        rest = lane_current
        covered = []
        px, py = grid["x"][mine], grid["y"][mine]
        for sram in srams:
            x0, y0, x1, y1 = place_rect(sram["outline"], lane)
            over = mine[(px >= x0 - SNAP) & (px <= x1 + SNAP) & (py >= y0 - SNAP) & (py <= y1 + SNAP)]
            if over.size == 0:
                raise ModelError(f"{net}: {sram['name']} in {lane['name']} covers no {PIN_LAYER}-M7 via "
                                 f"node, footprint ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
            load[over] += sram["current"] / over.size
            rest -= sram["current"]
            covered.append(over)
        load[mine] += rest / mine.size
        per_lane.append((mine, mine.size, covered))

    # Top cells on the M7-M8 nodes outside the lanes
    candidates = grid["top_cell_nodes"]
    outside = np.ones(candidates.size, dtype=bool)
    for lane in lanes:
        x0, y0, x1, y1 = lane["outline"]
        px, py = grid["x"][candidates], grid["y"][candidates]
        outside &= ~((px >= x0) & (px <= x1) & (py >= y0) & (py <= y1))
    top_nodes = candidates[outside]
    if top_current > 0:
        if top_nodes.size == 0:
            raise ModelError("no M7-M8 via outside the lanes to carry the top's own current")
        load[top_nodes] += top_current / top_nodes.size
    return load, per_lane, top_nodes.size


# ----------------------------------------------------------------------------
# Nodal solution
# ----------------------------------------------------------------------------

def supplied_nodes(count, a, b, sources):
    # Hook each edge's larger root onto its smaller one, then compress the
    # paths, until both ends of every edge share a root.
    parent = np.arange(count)
    while True:
        low = np.minimum(parent[a], parent[b])
        high = np.maximum(parent[a], parent[b])
        if not np.any(low != high):
            break
        np.minimum.at(parent, high, low)
        while True:
            jumped = parent[parent]
            if np.array_equal(jumped, parent):
                break
            parent = jumped
    return np.isin(parent, parent[sources])


def conjugate_gradient(diagonal, ea, eb, conductance, rhs, limit):
    size = rhs.size

    def apply(vector):
        result = diagonal * vector
        result -= np.bincount(ea, weights=conductance * vector[eb], minlength=size)
        result -= np.bincount(eb, weights=conductance * vector[ea], minlength=size)
        return result

    norm = np.linalg.norm(rhs)
    if norm == 0:
        return np.zeros(size), 0, 0.0
    inverse = 1.0 / diagonal
    solution = np.zeros(size)
    residual = rhs.copy()
    direction = inverse * residual
    rz = residual @ direction
    for iteration in range(1, limit + 1):
        product = apply(direction)
        step = rz / (direction @ product)
        solution += step * direction
        residual -= step * product
        if np.linalg.norm(residual) / norm <= RELATIVE_RESIDUAL:
            # Check the true residual before accepting, and restart from it
            # when still too large, because the recurrence drifts.
            residual = rhs - apply(solution)
            achieved = np.linalg.norm(residual) / norm
            if achieved <= RELATIVE_RESIDUAL:
                return solution, iteration, achieved
            direction = inverse * residual
            rz = residual @ direction
            continue
        preconditioned = inverse * residual
        rz_next = residual @ preconditioned
        direction = preconditioned + (rz_next / rz) * direction
        rz = rz_next
    achieved = np.linalg.norm(rhs - apply(solution)) / norm
    raise ModelError(f"solver did not converge in {limit} iterations (relative residual {achieved:.2e})")


def solve(grid, load, limit, joined=()):
    count = grid["x"].size
    if np.any(grid["resistance"] <= 0):
        raise ModelError("a conductor or via of zero resistance")

    # Joined nodes
    # Each group is solved as its first node, because a tie of near-zero
    # resistance would spoil the conditioning of the system.
    alias = np.arange(count)
    for group in joined:
        alias[group] = group[0]
    a, b = alias[grid["a"]], alias[grid["b"]]
    keep = a != b
    a, b = a[keep], b[keep]
    conductance = 1.0 / grid["resistance"][keep]

    # Parts of the grid with a source
    reach = supplied_nodes(count, a, b, grid["sources"])
    stranded = (~reach) & (load > 0)
    if stranded.any():
        n = np.flatnonzero(stranded)[0]
        raise ModelError(f"{stranded.sum()} load nodes have no path to a source, for example "
                         f"{grid['layer'][n]} ({grid['x'][n]:.3f}, {grid['y'][n]:.3f})")

    # Reduced system of the free nodes
    fixed = np.zeros(count, dtype=bool)
    fixed[grid["sources"]] = True
    free = reach & ~fixed
    index = -np.ones(count, dtype=int)
    index[free] = np.arange(free.sum())

    diagonal = np.zeros(free.sum())
    np.add.at(diagonal, index[a[free[a]]], conductance[free[a]])
    np.add.at(diagonal, index[b[free[b]]], conductance[free[b]])
    both = free[a] & free[b]
    drop_free, iterations, achieved = conjugate_gradient(
        diagonal, index[a[both]], index[b[both]], conductance[both], load[free], limit)

    drop = np.zeros(count)
    drop[free] = drop_free
    drop[~reach] = np.nan
    for group in joined:
        drop[group] = drop[group[0]]
        reach[group] = reach[group[0]]

    # Current balance at the sources
    into_grid = 0.0
    for end, other in ((a, b), (b, a)):
        at_source = fixed[end] & reach[other]
        into_grid += np.sum(conductance[at_source] * (drop[other[at_source]] - drop[end[at_source]]))
    total = load.sum()
    mismatch = abs(into_grid - total) / total if total > 0 else abs(into_grid)
    if mismatch > BALANCE_TOLERANCE:
        raise ModelError(f"current balance off by {mismatch:.2e} (sources {into_grid * 1e3:.4f} mA, "
                         f"load {total * 1e3:.4f} mA)")
    return drop, reach, iterations, achieved, into_grid, mismatch


def node_currents(grid, drop, nodes):
    """Sum of the current magnitudes in the conductors that meet at each node."""
    flow = np.abs((drop[grid["a"]] - drop[grid["b"]]) / grid["resistance"])
    count = grid["x"].size
    total = (np.bincount(grid["a"], weights=flow, minlength=count)
             + np.bincount(grid["b"], weights=flow, minlength=count))
    return total[nodes]


# ----------------------------------------------------------------------------
# Sign-off reference
# ----------------------------------------------------------------------------

VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")


def csv_lines(path, header):
    lines = read_text(path).splitlines()
    if not lines or lines[0].strip() != header:
        raise ModelError(f"{path}: header is not '{header}'")
    return lines[1:]


def reference_layout(directory, def_path):
    """Whether the analysis behind the reference read this very DEF."""
    report = Path(directory).parent / "report.json"
    try:
        inputs = json.loads(read_text(report))["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise ModelError(f"{report}: no inputs table") from None
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    return digest in inputs.values()


def reference_lane_drops(directory, net, lanes, use, supply):
    path = Path(directory) / f"{net}.voltage.csv"
    names = {lane["name"] for lane in lanes}
    found = {}
    for number, line in enumerate(csv_lines(path, VOLTAGE_HEADER), start=2):
        fields = line.split(",")
        if len(fields) != 6:
            raise ModelError(f"{path} line {number}: {len(fields)} fields, not 6")
        if fields[0] not in names or fields[1] != net:
            continue
        try:
            volts = float(fields[5])
        except ValueError:
            raise ModelError(f"{path} line {number}: voltage '{fields[5]}' is not a number") from None
        drop = supply - volts if use == "POWER" else volts
        found[fields[0]] = max(drop, found.get(fields[0], drop))
    absent = sorted(names - set(found))
    if absent:
        raise ModelError(f"{path}: no {net} row for {', '.join(absent)}")
    return found


def position(x, y):
    return (round(float(x) * 1e4), round(float(y) * 1e4))


def reference_currents(directory, net, points, lanes):
    """Current magnitudes summed per pin midpoint, and the M6-M7 vias on the lane pins."""
    path = Path(directory) / f"{net}.current.csv"
    wanted = {position(x, y): k for k, (x, y) in enumerate(points)}
    total = np.zeros(len(points))
    touched = np.zeros(len(points), dtype=bool)
    m6_nodes = {}
    pin_vias = set()
    for number, line in enumerate(csv_lines(path, CURRENT_HEADER), start=2):
        fields = line.split(",")
        if len(fields) != 7:
            raise ModelError(f"{path} line {number}: {len(fields)} fields, not 7")
        for layer, x, y in (fields[0:3], fields[3:6]):
            if layer != PIN_LAYER:
                continue
            try:
                key = position(x, y)
                current = abs(float(fields[6]))
            except ValueError:
                raise ModelError(f"{path} line {number}: not a number in '{line}'") from None
            if key in wanted:
                total[wanted[key]] += current
                touched[wanted[key]] = True
            m6_nodes.setdefault(key[1], set()).add(key[0])
            if fields[3] == "M7" and any(inside(lane["outline"], float(x), float(y)) for lane in lanes):
                pin_vias.add(key)
    # A midpoint under a via array has no node of its own in the analysis,
    # which ties the pin to a cut's node nearby. Such a pin's current is not
    # separable from the via's and is left out of the comparison.
    snapped = 0
    for k in np.flatnonzero(~touched):
        x, y = points[int(k)]
        near = [key for key in m6_nodes.get(position(0, y)[1], ())
                if abs(key - position(x, y)[0]) <= SNAP_UNDER_VIA * 1e4]
        if not near:
            raise ModelError(f"{path}: {(~touched).sum()} pin midpoints carry no resistor and no node "
                             f"within {SNAP_UNDER_VIA} um, first {PIN_LAYER} ({x:.3f}, {y:.3f}), so the "
                             "reference is of another lane abstract")
        total[k] = np.nan
        snapped += 1
    return total, pin_vias, snapped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def run_net(net, args, wiring, lanes, lane_pins, use, vias, squares, cuts, sources, srams, detail):
    grid = build_grid(net, wiring, lanes, lane_pins, vias, squares, cuts, sources, args.via_spread)
    lane_current = args.lane_mw / args.supply / 1000.0
    top_current = args.top_mw / args.supply / 1000.0

    # Physical case
    load, per_lane, top_nodes = assign_loads(net, grid, lanes, lane_current, top_current, "physical", srams)
    drop, reach, iterations, achieved, into_grid, mismatch = solve(grid, load, args.max_iterations)

    # Common case
    common_load, _, _ = assign_loads(net, grid, lanes, lane_current, top_current, "common", srams)
    common_drop, _, common_iterations, common_achieved, common_into, common_mismatch = solve(
        grid, common_load, args.max_iterations, grid["midpoints"])
    lane_node_drop = [common_drop[nodes[0]] for nodes in grid["midpoints"]]
    pin_current = [node_currents(grid, common_drop, nodes) for nodes in grid["midpoints"]]

    # Model summary
    detail(f"{net}")
    detail(f"  {'stripes':<24}" + "  ".join(f"{layer} {grid['stripes'][layer]}" for layer in STACK)
           + f"  ({PIN_LAYER} = lane pins)")
    detail(f"  {'stripes without a via':<24}"
           + "  ".join(f"{layer} {grid['unused'][layer]}" for layer in STACK))
    detail(f"  {'vias':<24}" + "  ".join(
        f"{pair[0]}-{pair[1]} {grid['via_counts'][pair]}"
        f" ({'/'.join(str(c) for c in sorted(grid['cut_counts'][pair]))} cuts)"
        for pair in VIA_PAIRS))
    detail(f"  {'vias not landed':<24}" + "  ".join(
        f"{pair[0]}-{pair[1]} {grid['missed'][pair]}"
        for pair in VIA_PAIRS)
        + f"  (top {PIN_LAYER} wires not modelled: {grid['top_m6_wires']})")
    if grid["ambiguous"]:
        detail(f"  {'vias on two stripes':<24}{grid['ambiguous']} (first stripe used)")
    if grid["skipped"]:
        detail(f"  {'other wires skipped':<24}{grid['skipped']} (below {PIN_LAYER}, not parsed)")
    detail(f"  {'via model':<24}M7-M8 and M8-M9 vias in up to {args.via_spread} x {args.via_spread}"
           f" cut groups over their footprint, {PIN_LAYER}-M7 vias at one node")
    detail(f"  {'nodes / edges':<24}{grid['x'].size} / {grid['a'].size}"
           f"  ({int((~reach).sum())} nodes without a path to a source left out)")
    detail(f"  {'sources':<24}{grid['sources'].size} nodes from {len(sources)} points"
           f"  ({grid['idle_sources']} on stripes without a via)")
    mode = "SRAMs on the pin nodes over them, the rest spread" if srams else "spread over its pin nodes"
    detail(f"  {'physical load':<24}{load.sum() * 1e3:.3f} mA  (lanes {lane_current * 1e3:.3f} mA each,"
           f" {mode}; top {top_current * 1e3:.3f} mA over {top_nodes} M7-M8 nodes)")
    if srams:
        sram_current = sum(sram["current"] for sram in srams)
        counts = [nodes.size for _, _, covered in per_lane for nodes in covered]
        detail(f"  {'SRAM load':<24}{sram_current * 1e3:.3f} mA a lane from {len(srams)} SRAMs, each on"
               f" {min(counts)} to {max(counts)} pin nodes; rest {(lane_current - sram_current) * 1e3:.3f} mA"
               f" over all pin nodes")
    pins = "/".join(str(count) for count in sorted({nodes.size for nodes in grid["midpoints"]}))
    detail(f"  {'common load':<24}{common_load.sum() * 1e3:.3f} mA  (each lane at one node joined to the"
           f" midpoints of its {pins} {PIN_LAYER} pins; top cells as above)")
    for name, steps, residual, source_current, total, error in (
            ("physical", iterations, achieved, into_grid, load.sum(), mismatch),
            ("common", common_iterations, common_achieved, common_into, common_load.sum(), common_mismatch)):
        detail(f"  {name + ' solution':<24}{steps} iterations, relative residual {residual:.1e};"
               f" sources {source_current * 1e3:.4f} mA against load {total * 1e3:.4f} mA"
               f" (relative error {error:.1e})")

    # Physical case per lane
    worst = int(np.nanargmax(drop))
    detail(f"  {'worst drop':<24}{drop[worst] * 1e3:.2f} mV ({drop[worst] / args.supply * 100:.2f} %)"
           f" on {grid['layer'][worst]} at ({grid['x'][worst]:.3f}, {grid['y'][worst]:.3f}), physical case")
    if srams:
        detail(f"  {'lane':<10}{'load nodes':>11}{'SRAM nodes':>11}{'peak mA':>9}{'worst mV':>10}"
               f"{'worst %':>9}   at")
    else:
        detail(f"  {'lane':<10}{'load nodes':>11}{'worst mV':>10}{'worst %':>9}   at")
    lane_worst = []
    for lane, (nodes, loaded, covered) in zip(lanes, per_lane):
        k = nodes[int(np.nanargmax(drop[nodes]))]
        lane_worst.append((drop[k], lane["name"], grid["x"][k], grid["y"][k]))
        figures = (f"{drop[k] * 1e3:>10.2f}{drop[k] / args.supply * 100:>9.3f}"
                   f"   ({grid['x'][k]:.3f}, {grid['y'][k]:.3f})")
        if not srams:
            detail(f"  {lane['name']:<10}{loaded:>11}{figures}")
            continue
        under = np.unique(np.concatenate(covered)).size
        above = [sram["name"] for sram, over in zip(srams, covered) if k in over]
        detail(f"  {lane['name']:<10}{loaded:>11}{under:>11}{load[nodes].max() * 1e3:>9.3f}{figures}"
               + (f" over {above[0]}" if above else ""))

    # Common case per lane, against the sign-off analysis
    reference = None
    if args.reference:
        midpoints = np.concatenate(grid["midpoints"])
        points = list(zip(grid["x"][midpoints], grid["y"][midpoints]))
        currents, pin_vias, snapped = reference_currents(args.reference, net, points, lanes)
        if snapped:
            detail(f"  {snapped} pin midpoints lie under a via array of the reference and are left out"
                   " of the pin comparison")
        bounds = np.cumsum([nodes.size for nodes in grid["midpoints"]])[:-1]
        own_vias = {position(grid["x"][n], grid["y"][n]) for n in grid["pin_nodes"]}
        reference = {
            "drops": reference_lane_drops(args.reference, net, lanes, use, args.supply),
            "pins": np.split(currents, bounds),
            "same_vias": own_vias == pin_vias,
            "vias": (len(own_vias & pin_vias), len(own_vias), len(pin_vias)),
        }
        detail(f"  {'lane':<10}{'pins':>5}{'lane node mV':>14}{'pin mA':>16}{'sign-off mV':>13}"
               f"{'pin mA':>16}{'pin rms %':>11}{'largest difference mA':>25}")
    else:
        detail(f"  {'lane':<10}{'pins':>5}{'lane node mV':>14}{'pin mA':>16}")
    for index, lane in enumerate(lanes):
        model = pin_current[index] * 1e3
        line = (f"  {lane['name']:<10}{model.size:>5}{lane_node_drop[index] * 1e3:>14.2f}"
                f"{model.min():>8.2f} to {model.max():>5.2f}")
        if reference:
            other = reference["pins"][index] * 1e3
            kept = ~np.isnan(other)
            line += f"{reference['drops'][lane['name']] * 1e3:>13.2f}"
            if kept.any():
                difference = model[kept] - other[kept]
                largest = int(np.argmax(np.abs(difference)))
                rms = np.sqrt(np.mean((difference / other[kept]) ** 2)) * 100
                line += (f"{other[kept].min():>8.2f} to {other[kept].max():>5.2f}{rms:>11.1f}"
                         f"{difference[largest]:>+15.2f} of {other[kept][largest]:>5.2f}")
            else:
                line += f"{'none comparable':>16}"
        detail(line)

    # Verdict on the physical case
    value, name, wx, wy = max(lane_worst)
    grid_percent = value / args.supply * 100
    total_percent = grid_percent + args.lane_drop_pct
    anywhere = drop[worst] / args.supply * 100
    passed = total_percent <= args.limit_pct and anywhere <= args.limit_pct
    verdict = []
    if anywhere > args.limit_pct:
        verdict.append(f"{net}  worst drop of the top grid alone, {anywhere:.2f} %,"
                       f" is above {args.limit_pct}")
    verdict.append(f"{net}  top grid {value * 1e3:.2f} mV ({grid_percent:.2f} %) at lane pins, worst {name}"
                   f" ({wx:.3f}, {wy:.3f}); with the lane's own {args.lane_drop_pct:.2f} %:"
                   f" {total_percent:.2f} % (at most {args.limit_pct})  {'PASS' if passed else 'FAIL'}")
    detail("")
    return {
        "passed": passed,
        "verdict": verdict,
        "physical": [worst_drop for worst_drop, _, _, _ in lane_worst],
        "common": lane_node_drop,
        "reference": reference,
    }


def print_summary(nets, results, lanes, args, say):
    calibrated = bool(args.reference) and (bool(args.reference_current) or all(
        results[net]["reference"]["same_vias"] for net in nets))
    say("Lane drops of the top grid (mV)")
    heading = f"  {'lane':<10}{'net':<5}{'physical':>10}{'common':>10}"
    if args.reference:
        heading += f"{'sign-off':>10}" + (f"{'ratio':>8}" if calibrated else "")
    say(heading)
    for net in nets:
        result = results[net]
        for index, lane in enumerate(lanes):
            line = (f"  {lane['name']:<10}{net:<5}{result['physical'][index] * 1e3:>10.2f}"
                    f"{result['common'][index] * 1e3:>10.2f}")
            if args.reference:
                signoff = result["reference"]["drops"][lane["name"]]
                line += f"{signoff * 1e3:>10.2f}"
                if calibrated:
                    line += f"{signoff / result['common'][index]:>8.3f}"
            say(line)
    say("")

    # Calibration
    # The ratio is the sign-off analysis over the common case at the worst
    # lane. The physical case times the ratio estimates what the analysis
    # would read with the lanes' current spread as in the physical case.
    say("Calibration")
    if not args.reference:
        say("  no sign-off reference given (--reference), so the common case is not calibrated")
    else:
        if args.reference_current:
            state = "the analysis of this DEF"
        elif calibrated:
            state = "the analysis of another DEF with the same M6-M7 vias on the lane pins"
        else:
            state = "the analysis of another grid, so the common case is not calibrated"
        say(f"  {'reference':<11}{args.reference} ({state})")
        if not args.reference_current:
            for net in nets:
                shared, own, other = results[net]["reference"]["vias"]
                say(f"  {net:<11}{own} {PIN_LAYER}-M7 vias on the lane pins here, {other} in the reference,"
                    f" {shared} at the same place")
    if calibrated:
        say(f"  {'net':<5}{'physical mV':>13}{'common mV':>11}{'sign-off mV':>13}{'ratio':>8}"
            f"{'physical scaled':>17}   agreement")
    else:
        say(f"  {'net':<5}{'physical mV':>13}{'common mV':>11}")
    for net in nets:
        result = results[net]
        common = max(result["common"])
        physical = max(result["physical"])
        line = f"  {net:<5}{physical * 1e3:>13.2f}{common * 1e3:>11.2f}"
        if calibrated:
            signoff = max(result["reference"]["drops"].values())
            ratio = signoff / common
            within = abs(ratio - 1) <= AGREEMENT
            line += (f"{signoff * 1e3:>13.2f}{ratio:>8.3f}{physical * ratio * 1e3:>9.2f} mV"
                     f" ({physical * ratio / args.supply * 100:.2f} %)"
                     f"   {'within' if within else 'outside'} {AGREEMENT * 100:.0f} %")
        say(line)
    say("")


def read_sources(path, nets):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise ModelError(f"cannot read {path}: {problem}") from None
    table = data.get("power", {}).get("sources")
    if not isinstance(table, dict):
        raise ModelError(f"{path}: no [power] sources table")
    found = {}
    for net in nets:
        points = table.get(net)
        if not points:
            raise ModelError(f"{path}: no sources for {net}")
        parsed = []
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise ModelError(f"{path}: {net} source {point!r} is not [layer, x, y]")
            parsed.append((point[0], float(point[1]), float(point[2])))
        found[net] = parsed
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Static drop of the top's M7-M9 grid with each lane's current on its M6 pins")
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--lane-lef", required=True, help="abstract LEF of the lane")
    parser.add_argument("--sources", required=True, help="TOML with [power] sources.<net>")
    parser.add_argument("--lane-mw", type=float, required=True, help="power of one lane (mW)")
    parser.add_argument("--top-mw", type=float, required=True, help="power of the top's own cells (mW)")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--lane-drop-pct", type=float, required=True,
                        help="lane's own internal drop (%% of supply)")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit (%% of supply)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--reference", help="folder of the sign-off drop analysis (NET.voltage.csv, "
                        "NET.current.csv), to calibrate the common case")
    parser.add_argument("--via-spread", type=int, default=4,
                        help="cut groups along each axis of an M7-M8 or M8-M9 via (1: one node)")
    parser.add_argument("--table", action="store_true",
                        help="print only the drop of both cases per lane and net, and the verdict")
    parser.add_argument("--lane-def", help="routed DEF of the lane, to place its SRAM loads")
    parser.add_argument("--lane-power", help="instance power table of the lane's own run")
    parser.add_argument("--sram-lef", default=str(PLATFORM / f"lef/{SRAM_MACRO}.lef"))
    parser.add_argument("--sram-extra-mw", type=float, default=0.0,
                        help="power added to each SRAM beyond its Liberty figure (mW)")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--max-iterations", type=int, default=50000)
    parser.add_argument("--set-rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--layer-rc", default=str(REPOSITORY / "flow/udine_lut/layer_rc.tcl"))
    parser.add_argument("--tech-lef", default=str(PLATFORM / "lef/asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    if bool(args.lane_def) != bool(args.lane_power):
        parser.error("--lane-def and --lane-power go together")
    if args.via_spread < 1:
        parser.error("--via-spread is at least 1")

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def quiet(text=""):
        pass

    detail = quiet if args.table else say

    def write_report():
        if args.report:
            try:
                Path(args.report).write_text("\n".join(lines) + "\n")
            except OSError as problem:
                print(f"ir_top: cannot write {args.report}: {problem}", file=sys.stderr)
                return False
        return True

    start = time.perf_counter()
    try:
        if min(args.supply, args.lane_mw, args.limit_pct) <= 0 or min(args.top_mw, args.lane_drop_pct) < 0:
            raise ModelError("supply, lane power and limit must be positive, top power and lane drop "
                             "not negative")
        # Inputs
        squares, cuts, wires, tech_layers, tech_order = sheet_resistance(args)
        macro, width, height, lane_pins, uses = read_lane_lef(args.lane_lef, args.nets)
        sources = read_sources(args.sources, args.nets)
        vias, lanes, special = read_top_def(args.def_path, args.nets, macro, width, height,
                                            tech_layers, tech_order)
        srams = []
        if args.lane_def:
            sram_width, sram_height = read_macro_size(args.sram_lef, SRAM_MACRO)
            srams = read_lane_srams(args.lane_def, macro, width, height, SRAM_MACRO, sram_width, sram_height)
            file_mw, sram_mw = read_instance_power(args.lane_power, [sram["name"] for sram in srams],
                                                   SRAM_MACRO)
            # The lane's own run adds a fixed power to each SRAM beyond its Liberty figure
            extra_mw = args.sram_extra_mw * len(srams)
            if abs(file_mw + extra_mw - args.lane_mw) > POWER_TOLERANCE * args.lane_mw:
                raise ModelError(f"{args.lane_power}: {file_mw:.3f} mW and {extra_mw:.3f} mW added to the "
                                 f"SRAMs make {file_mw + extra_mw:.3f} mW, not the lane's {args.lane_mw} mW")
            for sram in srams:
                sram["mw"] = sram_mw[sram["name"]] + args.sram_extra_mw
                sram["current"] = sram["mw"] / args.supply / 1000.0
            sram_sum = sum(sram["mw"] for sram in srams)
            if sram_sum > args.lane_mw:
                raise ModelError(f"the SRAMs draw {sram_sum:.3f} mW, more than the lane's "
                                 f"{args.lane_mw} mW")

        args.reference_current = args.reference and reference_layout(args.reference, args.def_path)

        # Header
        style = "SRAM-weighted" if srams else "spread"
        say(f"Top grid drop, {style} lane loads (physical case) and each lane at its pin midpoints"
            " (common case)")
        say(f"  {'layout':<24}{args.def_path}")
        say(f"  {'lane':<24}{args.lane_lef} ({macro}, {width} x {height} um)")
        say(f"  {'sources':<24}{args.sources}")
        say(f"  {'power':<24}{len(lanes)} lanes x {args.lane_mw} mW, top {args.top_mw} mW, at {args.supply} V")
        say("")
        if srams:
            difference = (file_mw + extra_mw - args.lane_mw) / args.lane_mw * 100
            detail("SRAM loads")
            detail(f"  {'lane layout':<24}{args.lane_def} ({len(srams)} {SRAM_MACRO}, "
                   f"{sram_width} x {sram_height} um)")
            detail(f"  {'lane power':<24}{args.lane_power}")
            detail(f"  {'file total':<24}{file_mw:.3f} mW, with {extra_mw:.3f} mW added to the SRAMs "
                   f"{file_mw + extra_mw:.3f} mW ({difference:+.1f} % against {args.lane_mw} mW)")
            detail(f"  {'SRAM sum':<24}{sum(sram_mw.values()):.3f} mW in the file, {sram_sum:.3f} mW used")
            detail(f"  {'rest of the lane':<24}{args.lane_mw - sram_sum:.3f} mW, spread over its pin nodes")
            detail(f"  {'instance':<44}{'orient':<7}{'lane x, y um':<20}{'file mW':>9}{'used mW':>9}")
            for sram in srams:
                detail(f"  {sram['name']:<44}{sram['orient']:<7}{sram['x']:>8.3f} {sram['y']:>8.3f}   "
                       f"{sram_mw[sram['name']]:>9.3f}{sram['mw']:>9.3f}")
            detail("")
        detail("Resistance used")
        detail(f"  {'layer':<7}{'kohm/um':>12}{'min width um':>14}{'ohm/sq':>10}")
        for layer in STACK:
            detail(f"  {layer:<7}{wires[layer]:>12.5e}{tech_layers[layer]['width']:>14.3f}"
                   f"{squares[layer]:>10.4f}")
        for pair in VIA_PAIRS:
            names = {v["cut"] for v in vias.values() if (v["bottom"], v["top"]) == pair}
            for cut in sorted(names):
                if cut not in cuts:
                    raise ModelError(f"no per-cut resistance for {cut}")
                detail(f"  {cut:<7}{cuts[cut]:>12.2f} ohm per cut")
        detail("")
        detail("Lanes")
        for lane in lanes:
            x0, y0, x1, y1 = lane["outline"]
            detail(f"  {lane['name']:<10}{lane['orient']:<4}({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        detail("")

        # Nets
        results = {net: run_net(net, args, special[net], lanes, lane_pins, uses[net], vias, squares, cuts,
                                sources[net], srams, detail) for net in args.nets}
        print_summary(args.nets, results, lanes, args, say)
        for net in args.nets:
            for line in results[net]["verdict"]:
                say(line)
    except (ModelError, ValueError, KeyError, IndexError, TypeError) as problem:
        print(f"ir_top: error: {problem}", file=sys.stderr)
        lines.append(f"error: {problem}")
        say("IR MODEL ERROR")
        write_report()
        return 2

    passed = all(result["passed"] for result in results.values())
    say(f"run time {time.perf_counter() - start:.1f} s")
    say(f"IR MODEL {'PASS' if passed else 'FAIL'}")
    if not write_report():
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
