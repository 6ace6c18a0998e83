#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py : hand-off folder checks and manifest
# ------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

DESIGN = "das_chip"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "capture", "shift"]
MANIFEST = "README.txt"
SIZE_TOLERANCE = 0.001

VIEWS = {
    "das_chip.gds":     "Layout with seal ring and metal fill, as signed off",
    "das_chip.lef":     "Abstract: die outline, the bond pads of each top-level port as its pin, "
                        "every used layer obstructed inside the seal ring",
    "das_chip.v":       "Timing netlist without supplies or physical-only cells (antenna diodes kept)",
    "das_chip.lvs.v":   "LVS netlist with supply ports and pins, core and pad fillers, corners, "
                        "bond pads and antenna diodes",
}
for corner in CORNERS:
    VIEWS[f"das_chip_{corner}.lib"] = f"Timing model of func mode at the {corner} corner"
    VIEWS[f"das_chip.{corner}.spef"] = f"Routed parasitics at the {corner} corner"
for mode in MODES:
    VIEWS[f"das_chip_{mode}.sdc"] = f"Constraints of {mode} mode as the final stage applies them, clocks propagated"


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_head(path, lines=40):
    try:
        with open(path, errors="replace") as handle:
            return [handle.readline() for _ in range(lines)]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------
# Die and ports of the final DEF
# ------------------------------------------------------------------

def read_def_ports(path):
    units = None
    die = None
    pins = []
    in_pins = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?[0-9.]+", word)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: unparsed DIEAREA: {line.strip()}")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pins.append(words[1])
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise CheckError(f"{path}: no PINS section")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

def check_lef(path, width, height, ports):
    faults = []
    macro = None
    size = None
    pins = {}
    obstructions = 0
    pin = None
    in_obs = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            if macro is not None:
                faults.append(f"{path}:{number}: second MACRO {words[1]}")
            macro = words[1]
        elif words[0] == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed SIZE: {raw.strip()}")
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = 0
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words == ["OBS"]:
            in_obs = True
        elif words == ["END"] and in_obs:
            in_obs = False
        elif words[0] == "RECT":
            if pin is not None:
                pins[pin] += 1
            elif in_obs:
                obstructions += 1

    if macro != DESIGN:
        faults.append(f"das_chip.lef holds MACRO {macro}, not {DESIGN}")
    if size is None:
        faults.append("das_chip.lef has no SIZE")
    elif abs(size[0] - width) > SIZE_TOLERANCE or abs(size[1] - height) > SIZE_TOLERANCE:
        faults.append(f"das_chip.lef SIZE {size[0]} BY {size[1]} is not the die, {width} BY {height}")
    missing = [port for port in ports if port not in pins]
    extra = [name for name in pins if name not in ports]
    shapeless = [name for name, count in pins.items() if count == 0]
    if missing:
        faults.append(f"das_chip.lef has no pin for {len(missing)} ports ({' '.join(missing[:5])})")
    if extra:
        faults.append(f"das_chip.lef has {len(extra)} pins that are no port ({' '.join(extra[:5])})")
    if shapeless:
        faults.append(f"das_chip.lef has {len(shapeless)} pins without a shape ({' '.join(shapeless[:5])})")
    if obstructions == 0:
        faults.append("das_chip.lef has no obstruction")
    return faults, len(pins), obstructions


# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# Largest clock-to-output delay of a model, over every load
def clock_to_output(path):
    text = read_text(path)
    largest = None
    for start in [match.end() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text)]:
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        block = text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
            continue
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", block):
            for value in table.group(1).split(","):
                value = float(value)
                largest = value if largest is None else max(largest, value)
    return largest


def library_facts(path, corner):
    head = "".join(read_head(path, 60))
    name = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", head, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.eE+-]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*([0-9.eE+-]+)", head)
    if not name or not voltage or not temperature:
        raise CheckError(f"{path}: no library name, nom_voltage or nom_temperature in its header")
    faults = []
    if name.group(1) != f"{DESIGN}_{corner}":
        faults.append(f"das_chip_{corner}.lib holds library {name.group(1)}")
    if not re.search(r"\bcell\s*\(\s*\"?das_chip\"?\s*\)", read_text(path)):
        faults.append(f"das_chip_{corner}.lib holds no cell {DESIGN}")
    return faults, float(voltage.group(1)), float(temperature.group(1))


def spef_unit(path):
    for line in read_head(path):
        match = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*", line)
        if match:
            return float(match.group(1))
    raise CheckError(f"{path}: no *C_UNIT in its header")


# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------

def commit_of(directory):
    try:
        result = subprocess.run(["git", "-C", directory, "describe", "--always", "--dirty"],
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "no git checkout"
    return result.stdout.strip() if result.returncode == 0 else "no git checkout"


def write_manifest(folder, rows, source, commit, run):
    width = max(len(name) for name, _, _, _ in rows)
    lines = [
        f"{DESIGN} hand-off views",
        "",
        f"Written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())} from {source}",
        f"by the hand-off scripts at commit {commit}.",
        f"Sign-off run: {run if run else 'not named (set HANDOFF_RUN)'}.",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  {'SHA-256':<64}  Holds",
    ]
    for name, size, digest, holds in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {digest:<64}  {holds}")
    part = os.path.join(folder, MANIFEST + ".part")
    with open(part, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(part, os.path.join(folder, MANIFEST))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--run", default="", help="name of the sign-off run that the views belong to")
    args = parser.parse_args()

    folder = args.dir
    faults = []
    holds = dict(VIEWS)

    # Views and copied reports, present and not empty
    for report in args.report:
        name = os.path.join("reports", os.path.basename(report))
        holds[name] = f"Report, copy of {report}"
        copy = os.path.join(folder, name)
        if os.path.isfile(copy) and os.path.isfile(report) and sha256(copy) != sha256(report):
            faults.append(f"{name} differs from {report}")
    absent = set()
    for name in holds:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
            absent.add(name)
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
            absent.add(name)
    for root, _, files in os.walk(folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), folder)
            if name not in holds and name != MANIFEST:
                faults.append(f"{name} is no hand-off view")
    present = [name for name in holds if name not in absent]

    try:
        # Abstract against the die and pins of the final DEF
        if "das_chip.lef" in present:
            width, height, ports = read_def_ports(args.def_file)
            lef_faults, pin_count, obstruction_count = check_lef(
                os.path.join(folder, "das_chip.lef"), width, height, ports)
            faults += lef_faults
            holds["das_chip.lef"] += f" ({width:g} x {height:g} um, {pin_count} pins, " \
                                     f"{obstruction_count} obstructions)"

        # Models and parasitics, slower corners first
        delays = {}
        units = {}
        for corner in CORNERS:
            library = f"das_chip_{corner}.lib"
            if library in present:
                library_faults, voltage, temperature = library_facts(os.path.join(folder, library), corner)
                faults += library_faults
                delays[corner] = clock_to_output(os.path.join(folder, library))
                if delays[corner] is None:
                    faults.append(f"{library} has no clock-to-output arc")
                holds[library] += f" ({voltage:g} V, {temperature:g} C)"
            parasitics = f"das_chip.{corner}.spef"
            if parasitics in present:
                units[corner] = spef_unit(os.path.join(folder, parasitics))
                holds[parasitics] += f" (capacitance unit {units[corner]:g} pF)"
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            if delays.get(slower) is not None and delays.get(faster) is not None \
                    and not delays[faster] < delays[slower]:
                faults.append(f"das_chip_{faster}.lib clock to output {delays[faster]:.3f} ns "
                              f"is not below {slower}'s {delays[slower]:.3f} ns")
            if slower in units and faster in units and not units[faster] < units[slower]:
                faults.append(f"das_chip.{faster}.spef capacitance unit {units[faster]:g} pF "
                              f"is not below {slower}'s {units[slower]:g} pF")
    except CheckError as error:
        faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"handoff: FAIL, {fault}")
        stale = os.path.join(folder, MANIFEST)
        if os.path.exists(stale):
            os.remove(stale)
        sys.exit(1)

    rows = []
    for name in sorted(holds):
        path = os.path.join(folder, name)
        rows.append((name, os.path.getsize(path), sha256(path), holds[name]))
    write_manifest(folder, rows, os.path.abspath(args.source), commit_of(os.path.dirname(os.path.abspath(__file__))), args.run)
    for corner in CORNERS:
        print(f"handoff: {corner} clock to output {delays[corner]:.3f} ns, capacitance unit {units[corner]:g} pF")
    print(f"handoff: PASS, {len(rows)} files in {folder}")


if __name__ == "__main__":
    main()
