#!/usr/bin/env python3
# ------------------------------------------------------------------
# supply_em.py : supply grid electromigration against derated LEF limits
# ------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
import time
from collections import defaultdict

# Limit is 70 % of the LEF DC figure derated to 60 %
DC_DERATE = 0.60
EM_SHARE = 0.70

# The sign-off IR run carries the workload's power, while the rule is
# judged at 1.25 times peak power, so every solver current is scaled.
PEAK_POWER_SCALE = 1.25

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# Standard-cell pins are the library's own metal
CELL_KINDS = {"core", "endcap"}

SHAPE_BIN = 10.0
EDGE = 1e-4

# The solver merges a via's nodes into other nodes up to half its node
# pitch away (5 um on the top metals), and a small via has a single node
# at its centre. A cut further than this from every via row was not
# modelled by the solver.
VIA_REACH = 8.0
VIA_BIN = VIA_REACH

LISTED = 5

# Groups of the grid that every net must reach, in report order. The
# straps of each layer form their own group, named after the layer.
GROUPS = ["core ring", "TopMetal2 straps", "TopMetal1 straps", "Metal5 straps",
          "Metal1 rails", "stacked vias", "ring to pads", "SRAM supply pins"]
MACRO_GROUPS = {"Metal5 straps", "SRAM supply pins"}
RAIL_KINDS = {"followpin", "core", "endcap"}
VIA_KINDS = {"via", "drcfill"}
PAD_KINDS = {"pad", "cover", "pin"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------

def read_lef_limits(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")

    layers = []
    block = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if block is None:
            if len(words) == 2 and words[0] in ("LAYER", "VIA", "VIARULE", "SITE",
                                                 "MACRO", "NONDEFAULTRULE"):
                block = (words[0], words[1])
                if words[0] == "LAYER":
                    layers.append({"name": words[1], "type": None, "density": None})
            continue
        if words == ["END", block[1]]:
            block = None
            continue
        if block[0] != "LAYER":
            continue
        layer = layers[-1]
        if words[0] == "TYPE":
            layer["type"] = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed DCCURRENTDENSITY: {raw.strip()}")
            layer["density"] = float(match.group(1))

    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    while stack and stack[0]["type"] != "ROUTING":
        stack.pop(0)
    if not stack:
        raise CheckError(f"{path}: no routing layers")
    return stack


def cut_layers(stack):
    pairs = {}
    for lower, cut, upper in zip(stack, stack[1:], stack[2:]):
        if (lower["type"], cut["type"], upper["type"]) == ("ROUTING", "CUT", "ROUTING"):
            pairs[(lower["name"], upper["name"])] = cut["name"]
            pairs[(upper["name"], lower["name"])] = cut["name"]
    return pairs


# The LEF figure per width holds at every width. The process specification
# allows a fixed, higher current in lines narrower than 0.36 um (Metal1) or
# 0.3 um (Metal2 to Metal5), so narrow lines are judged conservatively.
def limit_of(layer):
    return layer["density"] * DC_DERATE * EM_SHARE


# ------------------------------------------------------------------
# Layout shapes
# ------------------------------------------------------------------

def read_shapes(path, nets):
    layout = None
    dbu = None
    shapes = defaultdict(list)
    cuts = defaultdict(list)
    via_cut_layer = {}
    terms = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the layout shapes: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind = fields[0]
                if kind == "layout":
                    layout = fields[1]
                elif kind == "dbu":
                    dbu = float(fields[1])
                elif (kind, len(fields)) in (("die", 5), ("core", 5), ("macro", 7)):
                    # Outlines and macros serve the IR report
                    pass
                elif kind == "term" and len(fields) == 4:
                    terms.append((fields[1], fields[2], fields[3]))
                elif kind == "shape" and len(fields) == 8:
                    box = tuple(int(value) / dbu for value in fields[4:8])
                    shapes[(fields[1], fields[2])].append(box + (fields[3],))
                elif kind == "via" and len(fields) == 7:
                    via_cut_layer[(fields[1], fields[2])] = fields[5]
                elif kind == "cut" and len(fields) == 7:
                    x0, y0, x1, y1 = (int(value) for value in fields[3:7])
                    cut_layer = via_cut_layer[(fields[1], fields[2])]
                    cuts[(fields[1], cut_layer)].append(((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if dbu is None:
        raise CheckError(f"{path} gives no database units")
    for net in nets:
        if not any(key[0] == net for key in shapes):
            raise CheckError(f"net {net} has no shapes in {path}")

    # A macro supply pin on a net that was not written would go unchecked
    written = {key[0] for key in shapes}
    for instance, pin, net in terms:
        if net not in written:
            raise CheckError(f"{instance}/{pin} is on {net}, which {path} does not hold")
    macro_nets = {net for _, _, net in terms}
    return layout, shapes, cuts, macro_nets


class ShapeBins:
    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for index, (x0, y0, x1, y1, _) in enumerate(boxes):
            for bx in range(int(x0 // SHAPE_BIN), int(x1 // SHAPE_BIN) + 1):
                for by in range(int(y0 // SHAPE_BIN), int(y1 // SHAPE_BIN) + 1):
                    self.bins[(bx, by)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bx in range(int(min(x0, x1) // SHAPE_BIN), int(max(x0, x1) // SHAPE_BIN) + 1):
            for by in range(int(min(y0, y1) // SHAPE_BIN), int(max(y0, y1) // SHAPE_BIN) + 1):
                found.update(self.bins.get((bx, by), ()))
        return found

    def contains(self, x, y):
        for index in self.near(x, y, x, y):
            x0, y0, x1, y1, _ = self.boxes[index]
            if x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE:
                return True
        return False


def wire_width(segment, bins, with_cells):
    # Width is taken across the segment's main direction, as the IR solver
    # does. Along the segment the widest shape at each point counts, and
    # the narrowest of those is the segment's width.
    x0, y0, x1, y1 = segment
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    if horizontal:
        u0, v0, u1, v1 = x0, y0, x1, y1
    else:
        u0, v0, u1, v1 = y0, x0, y1, x1
    if u0 > u1:
        u0, v0, u1, v1 = u1, v1, u0, v0

    spans = []
    for index in bins.near(x0, y0, x1, y1):
        box = bins.boxes[index]
        if box[4] in CELL_KINDS and not with_cells:
            continue
        if horizontal:
            su0, sv0, su1, sv1 = box[0], box[1], box[2], box[3]
        else:
            su0, sv0, su1, sv1 = box[1], box[0], box[3], box[2]
        low = max(u0, su0)
        high = min(u1, su1)
        if low > high + EDGE:
            continue
        if v0 == v1:
            if not sv0 - EDGE <= v0 <= sv1 + EDGE:
                continue
        else:
            slope = (v1 - v0) / (u1 - u0)
            enter = u0 + (sv0 - EDGE - v0) / slope
            leave = u0 + (sv1 + EDGE - v0) / slope
            low = max(low, min(enter, leave))
            high = min(high, max(enter, leave))
            if low > high + EDGE:
                continue
        # Of two shapes as wide, the wire is named rather than the via plate
        spans.append((low, high, (sv1 - sv0, box[4] != "via"), box[4]))

    if not spans:
        return None
    if u1 - u0 <= EDGE:
        widest = max(spans, key=lambda span: span[2])
        return widest[2][0], widest[3]
    points = sorted({u0, u1} | {p for span in spans for p in span[:2] if u0 < p < u1})
    narrowest = None
    for start, end in zip(points, points[1:]):
        if end - start <= EDGE:
            continue
        middle = (start + end) / 2
        cover = [span for span in spans if span[0] - EDGE <= middle <= span[1] + EDGE]
        if not cover:
            return None
        widest = max(cover, key=lambda span: span[2])
        if narrowest is None or widest[2][0] < narrowest[2][0]:
            narrowest = widest
    if narrowest is None:
        narrowest = max(spans, key=lambda span: span[2])
    return narrowest[2][0], narrowest[3]


def grid_width(segment, bins):
    x0, y0, x1, y1 = segment
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)
    narrowest = None
    for index in bins.near(x0, y0, x1, y1):
        box = bins.boxes[index]
        if box[4] in CELL_KINDS:
            continue
        if box[0] <= high_x and box[2] >= low_x and box[1] <= high_y and box[3] >= low_y:
            side = (min(box[2] - box[0], box[3] - box[1]), box[4])
            if narrowest is None or side[0] < narrowest[0]:
                narrowest = side
    return narrowest


# ------------------------------------------------------------------
# Solver currents
# ------------------------------------------------------------------

def read_currents(path, routing, pairs):
    if not os.path.isfile(path):
        raise CheckError(f"missing solver currents {path}")
    wires = defaultdict(list)
    vias = defaultdict(list)
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != CSV_HEADER:
            raise CheckError(f"{path}: unexpected header {','.join(header)}")
        for row in reader:
            count += 1
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                current = abs(float(row[6])) * 1000.0 * PEAK_POWER_SCALE
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: unparsed row: {','.join(row)}")
            if layer0 == layer1:
                if layer0 not in routing:
                    raise CheckError(f"{path}:{reader.line_num}: {layer0} is not a routing layer")
                wires[layer0].append((x0, y0, x1, y1, current, reader.line_num))
                continue
            cut = pairs.get((layer0, layer1))
            if cut is None:
                raise CheckError(f"{path}:{reader.line_num}: no cut layer joins {layer0} and {layer1}")
            if routing.index(layer0) > routing.index(layer1):
                x0, y0, x1, y1 = x1, y1, x0, y0
            vias[cut].append((x0, y0, x1, y1, current, reader.line_num))
    if count == 0:
        raise CheckError(f"{path} holds no rows")
    return wires, vias, count


# ------------------------------------------------------------------
# Checks per layer
# ------------------------------------------------------------------

def new_result(layer, kind, limit):
    return {"layer": layer, "kind": kind, "limit": limit, "checked": 0, "over": 0,
            "worst": None, "unmatched": [], "unsorted": [], "links": 0, "floored": 0,
            "groups": {}}


def note(result, density, current, size, shape, where, group):
    result["checked"] += 1
    if density > result["limit"]:
        result["over"] += 1
    if result["worst"] is None or density > result["worst"][0]:
        result["worst"] = (density, current, size, shape, where, group)
    tally = result["groups"].setdefault(group, {"checked": 0, "over": 0, "worst": None})
    tally["checked"] += 1
    if density > result["limit"]:
        tally["over"] += 1
    if tally["worst"] is None or density > tally["worst"][0]:
        tally["worst"] = (density, current, size, shape, where)


def wire_group(layer, kind, segment, ring):
    if kind == "ring":
        return "core ring"
    if kind == "stripe":
        x = (segment[0] + segment[2]) / 2
        y = (segment[1] + segment[3]) / 2
        if ring and ring[0] <= x <= ring[2] and ring[1] <= y <= ring[3]:
            return f"{layer} straps"
        return "ring to pads"
    if kind in RAIL_KINDS:
        return "Metal1 rails"
    if kind in VIA_KINDS:
        return "stacked vias"
    if kind in PAD_KINDS:
        return "ring to pads"
    if kind == "block":
        return "SRAM supply pins"
    return None


def check_wires(layer, rows, boxes, limit, ring):
    # The solver puts a cell's supply terminal at the centre of each of its
    # pin shapes and chains the rail's nodes through them, so the rail's own
    # current runs through links that leave the grid for a standard-cell
    # pin. Such a link is judged at the width of the grid shape it joins.
    result = new_result(layer, "wire", limit)
    bins = ShapeBins(boxes)
    for x0, y0, x1, y1, current, line in rows:
        segment = (x0, y0, x1, y1)
        where = f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})"
        width = wire_width(segment, bins, False)
        if width is None and wire_width(segment, bins, True):
            result["links"] += 1
            width = grid_width(segment, bins) or wire_width(segment, bins, True)
        if width is None or width[0] <= 0:
            result["unmatched"].append(f"line {line} {where}")
            continue
        group = wire_group(layer, width[1], segment, ring)
        if group is None:
            result["unsorted"].append(f"line {line} {where} on a {width[1]} shape")
            continue
        note(result, current / width[0], current, f"{width[0]:.3f} um", width[1], where, group)
    return result


def point_bins(points):
    bins = defaultdict(list)
    for x, y in points:
        bins[(int(x // VIA_BIN), int(y // VIA_BIN))].append((x, y))
    return bins


def nearest(bins, x, y):
    bx, by = int(x // VIA_BIN), int(y // VIA_BIN)
    best = None
    for nx in (bx - 1, bx, bx + 1):
        for ny in (by - 1, by, by + 1):
            for px, py in bins.get((nx, ny), ()):
                distance = max(abs(x - px), abs(y - py))
                if distance <= VIA_REACH:
                    rank = (distance, (x - px) ** 2 + (y - py) ** 2, px, py)
                    if best is None or rank < best[0]:
                        best = (rank, (px, py))
    return best


def check_vias(cut_layer, rows, cut_centres, limit, pins):
    # Solver rows between the same two nodes are parallel paths and are added
    groups = {}
    for x0, y0, x1, y1, current, line in rows:
        key = ((round(x0, 4), round(y0, 4)), (round(x1, 4), round(y1, 4)))
        if key in groups:
            groups[key][0] += current
        else:
            groups[key] = [current, 0, line]

    # The solver merges the two nodes of a cut separately, each into a
    # nearby node on its own layer. Each cut of the layout goes to the row
    # that joins its nearest lower and upper nodes, else to the nearest row.
    lower_bins = point_bins({key[0] for key in groups})
    upper_bins = point_bins({key[1] for key in groups})
    by_lower = defaultdict(list)
    by_upper = defaultdict(list)
    for key in groups:
        by_lower[key[0]].append(key)
        by_upper[key[1]].append(key)

    result = new_result(cut_layer, "via", limit)
    result["cuts"] = len(cut_centres)
    result["unmodelled"] = 0
    for x, y in cut_centres:
        lower = nearest(lower_bins, x, y)
        upper = nearest(upper_bins, x, y)
        if lower is None and upper is None:
            result["unmodelled"] += 1
            continue
        if lower and upper and (lower[1], upper[1]) in groups:
            groups[(lower[1], upper[1])][1] += 1
            continue
        candidates = (by_lower[lower[1]] if lower else []) + (by_upper[upper[1]] if upper else [])
        best = min(candidates, key=lambda key: (max(abs(x - key[0][0]), abs(y - key[0][1]),
                                                    abs(x - key[1][0]), abs(y - key[1][1])), key))
        groups[best][1] += 1

    # A row left without a cut stands for one cut, which can only overstate it
    cut_bins = point_bins(cut_centres)
    for key, (current, cuts, line) in groups.items():
        where = f"({key[0][0]:.3f}, {key[0][1]:.3f})"
        if cuts == 0:
            if nearest(cut_bins, *key[0]) is None or nearest(cut_bins, *key[1]) is None:
                result["unmatched"].append(f"line {line} {where}")
                continue
            cuts = 1
            result["floored"] += 1
        group = "SRAM supply pins" if pins.contains(*key[0]) else "stacked vias"
        note(result, current / cuts, current, f"{cuts} cuts", "via", where, group)
    return result


# ------------------------------------------------------------------
# Solver power
# ------------------------------------------------------------------

def read_solver_power(ir_dir, net):
    path = os.path.join(ir_dir, f"{net}.log")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the solver log: {error}")
    values = {}
    for name in ("Total power", "Supply voltage"):
        match = re.search(rf"^{name}\s*:\s*([0-9.eE+-]+)\s*[WV]\s*$", text, re.M)
        if not match:
            raise CheckError(f"{path} gives no {name.lower()}")
        values[name] = float(match.group(1))
    return values["Total power"] * 1000.0, values["Supply voltage"]


def read_run_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        total = float(figures["power_mw"])
        pads = float(figures["pad_power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    except OSError as error:
        raise CheckError(f"cannot read the sign-off report: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power figures ({error})")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not match:
        raise CheckError(f"{path}: the power item names no run")
    return {"total": total, "pads": pads, "workload": match.group(1),
            "mode": match.group(2), "corner": match.group(3)}


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def margin(result):
    return 100.0 * (result["limit"] - result["worst"][0]) / result["limit"]


def unit(result):
    return "mA/um" if result["kind"] == "wire" else "mA/cut"


def group_rows(layer_results):
    merged = {}
    for result in layer_results:
        for group, tally in result["groups"].items():
            entry = merged.setdefault(group, {"checked": 0, "over": 0, "worst": None})
            entry["checked"] += tally["checked"]
            entry["over"] += tally["over"]
            used = tally["worst"][0] / result["limit"]
            if entry["worst"] is None or used > entry["worst"][0]:
                entry["worst"] = (used, result, tally["worst"])
    return merged


def write_report(out, args, layout, stack, results, run_power, seconds):
    rule = "# " + "-" * 66
    core_power = run_power["total"] - run_power["pads"]
    out += [rule, "# Supply electromigration", rule]
    out.append(f"layout         {layout}")
    out.append(f"solver output  {args.ir_dir}")
    out.append(f"technology     {args.lef}")
    out.append(f"power          {core_power:.2f} mW, the core's share of {run_power['total']:.2f} mW "
               f"on {run_power['workload']} ({run_power['mode']}, {run_power['corner']})")
    out.append(f"current scale  {PEAK_POWER_SCALE:g} x solver current, as at {PEAK_POWER_SCALE:g} x peak "
               f"power ({PEAK_POWER_SCALE * core_power:.2f} mW)")
    out.append(f"limit          {EM_SHARE:g} x {DC_DERATE:g} x DCCURRENTDENSITY AVERAGE")
    out.append("")
    out.append("The solver's branch currents come from the sustained run's instance power, which the")
    out.append("sign-off power check computes. The pads' own current "
               f"({run_power['pads']:.2f} mW) is left out, as in the solver.")
    out.append("Every branch is matched to a layout shape and put in one of these groups:")
    for group, text in (("core ring", "TopMetal1 and TopMetal2 ring inside the pads"),
                        ("<layer> straps", "TopMetal2, TopMetal1 and Metal5 straps inside the ring"),
                        ("Metal1 rails", "follow-pin rails and their links through cell pins"),
                        ("stacked vias", "Via1 to TopVia2 cuts and the via plates between them"),
                        ("ring to pads", "straps outside the ring, pad cell pins and bond pads"),
                        ("SRAM supply pins", "Metal4 pins of the SRAMs and the Via4 cuts on them")):
        out.append(f"  {group:<18}{text}")
    out.append("")
    out.append("Limits derived from the technology LEF:")
    out.append(f"{'layer':<11}{'type':<9}{'LEF':>8}{'limit':>10}  unit")
    for layer in stack:
        if layer["density"] is not None:
            kind = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
            out.append(f"{layer['name']:<11}{layer['type'].lower():<9}{layer['density']:>8g}"
                       f"{limit_of(layer):>10.4g}  {kind}")

    order = {layer["name"]: index for index, layer in enumerate(stack)}
    for net, (rows, layer_results, solver_power, volts) in results.items():
        layer_results.sort(key=lambda item: order[item["layer"]])
        out += ["", rule, f"# Net {net}, {rows} solver segments", rule]
        out.append(f"Solver power {solver_power:.1f} mW, net at {volts:g} V ({net}.log).")
        out.append("")
        out.append("Worst segment per layer, currents in mA at the scaled power:")
        out.append(f"{'layer':<11}{'checked':>8}{'over':>6}{'current':>10}{'size':>12}"
                   f"{'density':>10}{'limit':>8}{'margin':>10}  {'unit':<8}{'shape':<11}"
                   f"{'group':<18}location")
        for result in layer_results:
            if result["worst"] is None:
                out.append(f"{result['layer']:<11}{result['checked']:>8}{result['over']:>6}")
                continue
            density, current, size, shape, where, group = result["worst"]
            out.append(f"{result['layer']:<11}{result['checked']:>8}{result['over']:>6}"
                       f"{current:>10.4f}{size:>12}{density:>10.4f}{result['limit']:>8.3f}"
                       f"{margin(result):>9.1f}%  {unit(result):<8}{shape:<11}{group:<18}{where}")

        merged = group_rows(layer_results)
        out.append("")
        out.append("Worst segment per group:")
        out.append(f"{'group':<18}{'checked':>8}{'over':>6}  {'layer':<11}{'density':>10}"
                   f"{'limit':>8}{'margin':>10}  {'unit':<8}location")
        for group in [name for name in GROUPS if name in merged] + sorted(set(merged) - set(GROUPS)):
            entry = merged[group]
            used, result, worst = entry["worst"]
            out.append(f"{group:<18}{entry['checked']:>8}{entry['over']:>6}  {result['layer']:<11}"
                       f"{worst[0]:>10.4f}{result['limit']:>8.3f}{100.0 * (1.0 - used):>9.1f}%  "
                       f"{unit(result):<8}{worst[4]}")

        out.append("")
        for result in layer_results:
            if result["kind"] == "via":
                out.append(f"{result['layer']}: {result['cuts']} cuts in the layout, "
                           f"{result['unmodelled']} away from every via row, "
                           f"{result['floored']} rows held at one cut")
            if result["links"]:
                out.append(f"{result['layer']}: {result['links']} solver links through "
                           f"standard-cell pins, judged at the grid width")
            for kind, text in (("unmatched", "no layout shape for"), ("unsorted", "no group for")):
                for item in result[kind][:LISTED]:
                    out.append(f"{result['layer']}: {text} {item}")
                if len(result[kind]) > LISTED:
                    out.append(f"{result['layer']}: {len(result[kind]) - LISTED} more with {text}")

    out += ["", rule, "# Margin per net", rule]
    out.append("Smallest margin of each net:")
    out.append(f"{'net':<8}{'layer':<11}{'density':>10}{'limit':>8}{'margin':>10}  unit")
    for net, (rows, layer_results, _, _) in results.items():
        checked = [result for result in layer_results if result["worst"] is not None]
        if not checked:
            out.append(f"{net:<8}no segment judged")
            continue
        worst = min(checked, key=margin)
        out.append(f"{net:<8}{worst['layer']:<11}{worst['worst'][0]:>10.4f}"
                   f"{worst['limit']:>8.3f}{margin(worst):>9.1f}%  {unit(worst)}")
    out += ["", f"run time {seconds:.0f} s"]


def run(args, out):
    start = time.time()
    nets = [net for net in re.split(r"[ ,]+", args.nets) if net]
    if not nets:
        raise CheckError("no supply nets given")
    stack = read_lef_limits(args.lef)
    layers = {layer["name"]: layer for layer in stack}
    routing = [layer["name"] for layer in stack if layer["type"] == "ROUTING"]
    pairs = cut_layers(stack)
    lower_layer = {cut: min(pair, key=routing.index) for pair, cut in pairs.items()}
    layout, shapes, cuts, macro_nets = read_shapes(args.shapes, nets)
    run_power = read_run_power(args.signoff_report)
    core_power = run_power["total"] - run_power["pads"]

    results = {}
    missing = []
    for net in nets:
        # The log gives three digits, so a power within 0.1 % is the run's
        solver_power, volts = read_solver_power(args.ir_dir, net)
        if abs(solver_power - core_power) > 1e-3 * core_power:
            raise CheckError(f"the solver's power on {net}, {solver_power:.3g} mW, is not the run's "
                             f"core power of {core_power:.3f} mW")
        path = os.path.join(args.ir_dir, f"{net}.current.csv")
        wires, vias, rows = read_currents(path, routing, pairs)
        for name in list(wires) + list(vias):
            if layers[name]["density"] is None:
                raise CheckError(f"{name} carries current on {net} but has no DCCURRENTDENSITY")
        rings = [box for (shape_net, _), boxes in shapes.items() if shape_net == net
                 for box in boxes if box[4] == "ring"]
        ring = (min(box[0] for box in rings), min(box[1] for box in rings),
                max(box[2] for box in rings), max(box[3] for box in rings)) if rings else None
        layer_results = []
        for name, segments in wires.items():
            layer_results.append(check_wires(name, segments, shapes.get((net, name), []),
                                             limit_of(layers[name]), ring))
        for name, segments in vias.items():
            pins = ShapeBins([box for box in shapes.get((net, lower_layer[name]), [])
                              if box[4] == "block"])
            layer_results.append(check_vias(name, segments, cuts.get((net, name), []),
                                            limit_of(layers[name]), pins))
        results[net] = (rows, layer_results, solver_power, volts)

        # Each group must carry current, the macro groups only on a net with macros
        reached = {group for result in layer_results for group in result["groups"]}
        for group in GROUPS:
            if group not in reached and (group not in MACRO_GROUPS or net in macro_nets):
                missing.append(f"{net} {group}")

    every = [result for net_results in results.values() for result in net_results[1]]
    over = sum(result["over"] for result in every)
    unmatched = sum(len(result["unmatched"]) for result in every)
    unsorted = sum(len(result["unsorted"]) for result in every)
    failures = []
    if over:
        failures.append(f"{over} segment{'s' if over != 1 else ''} over the limit")
    if unmatched:
        failures.append(f"{unmatched} segment{'s' if unmatched != 1 else ''} without a layout shape")
    if unsorted:
        failures.append(f"{unsorted} segment{'s' if unsorted != 1 else ''} in no group")
    if missing:
        failures.append("no solver segment in " + ", ".join(missing))
    write_report(out, args, layout, stack, results, run_power, time.time() - start)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Supply grid electromigration check")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--shapes", required=True, help="supply shapes from supply_em_shapes.tcl")
    parser.add_argument("--ir-dir", required=True, help="folder with the solver's NET.current.csv and NET.log")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--nets", required=True, help="supply nets, space or comma separated")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    out = []
    try:
        failures = run(args, out)
    except CheckError as error:
        failures = [str(error)]
    except OSError as error:
        failures = [f"cannot read an input: {error}"]

    out.append("supply em: " + ("FAIL, " + ", ".join(failures) if failures else "PASS"))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
