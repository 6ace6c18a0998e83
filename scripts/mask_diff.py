# ------------------------------------------------------------------
# mask_diff.py : layers that differ between two GDS files
# ------------------------------------------------------------------

import argparse
import sys
import time

import klayout.db as db


class DiffError(Exception):
    pass


# ------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------

# The kit's stream map names each GDS layer; its first line with a
# layer number gives the name
def layer_names(map_file):
    names = {}
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#") or fields[0] == "NAME":
                continue
            try:
                number = int(fields[2])
            except ValueError:
                continue
            names.setdefault(number, fields[0])
    if not names:
        raise DiffError(f"{map_file}: no layer names")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise DiffError(f"{path}: no top cell {top_name}")
    return layout, top


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

# Each layer of either file is flattened hierarchically and compared
# by XOR, so identical cells cancel without being flattened
def compare(base_path, revised_path, top_name, threads):
    base, base_top = read_layout(base_path, top_name)
    revised, revised_top = read_layout(revised_path, top_name)
    keys = set()
    for layout in (base, revised):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    store.threads = threads
    results = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        results.append((layer, datatype, difference.count(), area))
    return results


# ------------------------------------------------------------------
# Self-test layouts
# ------------------------------------------------------------------

# A Metal2 wire that moves, and an Activ box that only the revised
# layout has
def write_cases(folder, top_name):
    cases = {
        "base.gds":    [(10, (0, 0, 1000, 200))],
        "revised.gds": [(10, (0, 400, 1000, 600)), (1, (0, 0, 500, 500))],
    }
    for file_name, boxes in cases.items():
        layout = db.Layout()
        top = layout.create_cell(top_name)
        for layer, box in boxes:
            top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
        layout.write(f"{folder}/{file_name}")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="layers that differ between two GDS files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--write-cases", metavar="FOLDER", help="write the self-test layouts and stop")
    parser.add_argument("--base")
    parser.add_argument("--revised")
    parser.add_argument("--map", help="the kit's stream layer map")
    parser.add_argument("--allowed", help="comma-separated layer names that may differ")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.write_cases:
        write_cases(args.write_cases, args.top)
        return 0
    for option in ("base", "revised", "map", "allowed", "report"):
        if getattr(args, option) is None:
            parser.error(f"--{option} is required")
    start = time.time()
    try:
        names = layer_names(args.map)
        results = compare(args.base, args.revised, args.top, args.threads)
    except (OSError, DiffError) as error:
        print(f"mask diff: FAIL, {error}")
        return 1
    allowed = {name for name in args.allowed.split(",") if name}
    unknown = allowed - set(names.values())
    if unknown:
        print(f"mask diff: FAIL, allowed layers not in the map: {', '.join(sorted(unknown))}")
        return 1

    lines = [f"# {args.revised} against {args.base}, top cell {args.top}",
             f"# {'layer':<12} {'gds':>8} {'shapes':>8} {'area_um2':>12}  verdict"]
    changed = []
    faults = []
    for layer, datatype, count, area in results:
        name = names.get(layer, f"layer{layer}")
        if count == 0:
            verdict = "same"
        elif name in allowed:
            verdict = "changed"
            changed.append(name)
        else:
            verdict = "FAULT"
            faults.append(f"{name} {layer}/{datatype}")
        lines.append(f"  {name:<12} {layer:>4}/{datatype:<3} {count:>8} {area:>12.3f}  {verdict}")
    if faults:
        verdict = f"mask diff: FAIL, {len(faults)} layers changed outside the allowed set: {', '.join(faults)}"
    else:
        verdict = f"mask diff: PASS, changed {', '.join(sorted(set(changed))) or 'nothing'}"
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"mask diff: {len(results)} layers compared in {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
