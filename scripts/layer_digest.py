# ------------------------------------------------------------------
# layer_digest.py : digest of each GDS layer's geometry
# ------------------------------------------------------------------

# The digest of a layer is a hash tree over the hierarchy under the top
# cell: a cell's digest on a layer hashes its own shapes on that layer,
# sorted, with the sorted digests and placements of the child cells
# that hold the layer. It follows the geometry and not the file's
# bytes, whose header holds the time of writing, nor the cells' names
# or the order in which the shapes were written. The flat shape count
# is listed beside each digest for the reader.

import argparse
import hashlib
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


class DigestError(Exception):
    pass


# ------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------

# The kit's layer properties name each GDS layer and datatype, as
# Metal1.drawing for 8/0
def layer_names(properties_file):
    try:
        tree = ElementTree.parse(properties_file)
    except ElementTree.ParseError as error:
        raise DigestError(f"{properties_file}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise DigestError(f"{properties_file}: no layer names")
    return names


# ------------------------------------------------------------------
# Digests
# ------------------------------------------------------------------

def shape_text(shape):
    if shape.is_text():
        return f"T {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"P {shape.polygon}"
    if shape.is_edge() or shape.is_edge_pair() or shape.is_point():
        return f"E {shape}"
    raise DigestError(f"unknown shape kind: {shape}")


def instance_text(instance, child_digest):
    array = instance.cell_inst
    if array.is_regular_array():
        return f"I {child_digest} {array.trans} {array.a} {array.b} {array.na} {array.nb}"
    return f"I {child_digest} {array.trans}"


def instance_count(instance):
    array = instance.cell_inst
    return array.na * array.nb if array.is_regular_array() else 1


# The cells are visited bottom-up, so a child's digest is known when
# its parent needs it; a cell without the layer below it has none
def layer_digest(layout, top, index):
    digests = {}
    counts = {}
    for cell_index in bottom_up(layout, top):
        cell = layout.cell(cell_index)
        lines = [shape_text(shape) for shape in cell.shapes(index).each()]
        count = len(lines)
        for instance in cell.each_inst():
            child = instance.cell_index
            if child in digests:
                lines.append(instance_text(instance, digests[child]))
                count += counts[child] * instance_count(instance)
        if lines:
            lines.sort()
            digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
            counts[cell_index] = count
    root = top.cell_index()
    return digests.get(root), counts.get(root, 0)


def bottom_up(layout, top):
    wanted = set(top.called_cells()) | {top.cell_index()}
    return [index for index in layout.each_cell_bottom_up() if index in wanted]


def digest_file(gds_path, top_name, properties_file):
    names = layer_names(properties_file)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise DigestError(f"cannot read {gds_path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DigestError(f"{gds_path}: no top cell {top_name}")
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        digest, count = layer_digest(layout, top, index)
        if digest is None:
            continue
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        rows.append((info.layer, info.datatype, name, count, digest))
    if not rows:
        raise DigestError(f"{gds_path}: no shapes under {top_name}")
    return sorted(rows)


# ------------------------------------------------------------------
# Self-test layouts
# ------------------------------------------------------------------

# base.gds holds a child cell with an Activ box and Metal1 and Metal2
# wires; same.gds writes the same geometry in another order with the
# child renamed; moved.gds moves one Metal2 wire by 0.5 um
def write_cases(folder, top_name):
    cases = {
        "base.gds":  ("leaf", False, 0),
        "same.gds":  ("leaf_renamed", True, 0),
        "moved.gds": ("leaf", False, 500),
    }
    for file_name, (child_name, reverse, shift) in cases.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(top_name)
        child = layout.create_cell(child_name)
        activ, metal1, metal2 = (layout.layer(1, 0), layout.layer(8, 0), layout.layer(10, 0))
        child.shapes(activ).insert(db.Box(0, 0, 400, 300))
        child.shapes(metal1).insert(db.Box(50, 50, 350, 250))
        wires = [db.Box(0, 1000, 5000, 1200), db.Box(0, 2000 + shift, 5000, 2200 + shift)]
        for wire in (wires[::-1] if reverse else wires):
            top.shapes(metal2).insert(wire)
        placements = [db.Trans(0, 0), db.Trans(db.Trans.M90, 1000, 0)]
        for trans in (placements[::-1] if reverse else placements):
            top.insert(db.CellInstArray(child.cell_index(), trans))
        layout.write(f"{folder}/{file_name}")


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def write_digests(rows, top_name, out_path):
    lines = [
        "# " + "-" * 66,
        f"# {out_path.rsplit('/', 1)[-1]} : geometry digest of each GDS layer of {top_name}",
        "# " + "-" * 66,
        "#",
        "# Generated by scripts/layer_digest.py from the final GDS; do not edit.",
        "#",
        f"# {'gds':<7}  {'layer':<20} {'shapes':>10}  sha256",
    ]
    for layer, datatype, name, count, digest in rows:
        lines.append(f"{f'{layer}/{datatype}':<9}  {name:<20} {count:>10}  {digest}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="geometry digest of each GDS layer")
    parser.add_argument("--top", required=True)
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the self-test layouts and stop")
    parser.add_argument("--gds")
    parser.add_argument("--layers", help="the kit's KLayout layer properties")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.write_cases:
        write_cases(args.write_cases, args.top)
        return 0
    for option in ("gds", "layers", "out"):
        if getattr(args, option) is None:
            parser.error(f"--{option} is required")
    try:
        rows = digest_file(args.gds, args.top, args.layers)
    except (OSError, DigestError) as error:
        print(f"layer digest: FAIL, {error}")
        return 1
    write_digests(rows, args.top, args.out)
    shapes = sum(row[3] for row in rows)
    print(f"layer digest: {len(rows)} layers, {shapes} shapes, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
