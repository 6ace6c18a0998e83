#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_report.py : static IR drop per supply net with margins
# ------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy

# The budget is 2 % of the nominal supply at 1.25 times peak power
PEAK_POWER_SCALE = 1.25
DROP_LIMIT_PCT = 2.0

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {"net": "Net", "power": "Total power", "supply": "Supply voltage",
              "worst": "Worstcase IR drop"}

# Solver logs give three digits
LOG_TOLERANCE = 5e-3
POWER_TOLERANCE = 1e-3

EDGE = 1e-4


class ReportError(Exception):
    pass


# ------------------------------------------------------------------
# Sign-off run
# ------------------------------------------------------------------

def read_signoff(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        power = {"total": float(figures["power_mw"]), "pads": float(figures["pad_power_mw"])}
        power_items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        ir_items = [(item["name"], item["status"], item["text"])
                    for item in report["checks"]["ir"]["items"]]
    except OSError as error:
        raise ReportError(f"cannot read the sign-off report: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no power or ir figures ({error})")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_items.get("total", ""))
    if not match:
        raise ReportError(f"{path}: the power item names no run")
    power["workload"], power["mode"], power["corner"] = match.groups()
    corner = re.match(r"[a-z]+_(\d+)p(\d+)V_", power["corner"])
    if not corner:
        raise ReportError(f"{path}: no voltage in the corner name {power['corner']}")
    power["volts"] = float(f"{corner.group(1)}.{corner.group(2)}")
    if not ir_items:
        raise ReportError(f"{path}: the ir check has no items")
    return power, ir_items


def read_solver_script(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read the solver script: {error}")
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not volts or not watts:
        raise ReportError(f"{path} sets no supply voltage or instance power")
    items = re.findall(r'"([^"]*)"', watts.group(1))
    if not items or len(items) % 2:
        raise ReportError(f"{path}: unparsed instance power list")
    try:
        power = {name.replace("\\", ""): float(value) for name, value in zip(items[0::2], items[1::2])}
    except ValueError:
        raise ReportError(f"{path}: unparsed instance power")
    return float(volts.group(1)), power


def read_solver_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read the solver log: {error}")
    values = {}
    for key, name in LOG_FIELDS.items():
        match = re.search(rf"^{name}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise ReportError(f"{path} gives no {name.lower()}")
        values[key] = match.group(1)
    try:
        for key in ("power", "supply", "worst"):
            values[key] = float(values[key])
    except ValueError:
        raise ReportError(f"{path}: unparsed figure in {values}")
    return values


def read_voltages(path):
    names = []
    layers = []
    values = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read the solver voltages: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != VOLTAGE_HEADER:
            raise ReportError(f"{path}: unexpected header {','.join(header or [])}")
        for row in reader:
            try:
                if len(row) != 6 or not row[0] or not row[1]:
                    raise ValueError
                values.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ReportError(f"{path}:{reader.line_num}: unparsed row: {','.join(row)}")
            names.append((row[0], row[1]))
            layers.append(row[2])
    if not values:
        raise ReportError(f"{path} holds no rows")
    return names, layers, numpy.array(values)


# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

def read_layout(path, points):
    # Shapes on the net that hold each worst point give its layer
    layout = None
    outline = {}
    macros = {}
    terms = []
    found = {net: [] for net in points}
    dbu = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read the layout shapes: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind = fields[0]
                if kind == "layout":
                    layout = fields[1]
                elif kind == "dbu":
                    dbu = float(fields[1])
                elif kind in ("die", "core") and len(fields) == 5:
                    outline[kind] = tuple(int(value) / dbu for value in fields[1:5])
                elif kind == "macro" and len(fields) == 7:
                    macros[fields[1]] = tuple(int(value) / dbu for value in fields[3:7])
                elif kind == "term" and len(fields) == 4:
                    terms.append((fields[1], fields[2], fields[3]))
                elif kind == "shape" and len(fields) == 8:
                    if fields[1] in points:
                        x, y = points[fields[1]]
                        x0, y0, x1, y1 = (int(value) / dbu for value in fields[4:8])
                        if x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE:
                            found[fields[1]].append((fields[2], fields[3]))
                elif kind not in ("via", "cut"):
                    raise ValueError
            except (ValueError, IndexError, TypeError):
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
    for kind in ("die", "core"):
        if kind not in outline:
            raise ReportError(f"{path} gives no {kind} outline")
    return layout, outline, macros, terms, found


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# Glyphs of 5 x 7 pixels, one hex byte per row, top row first
FONT = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408",
    "-": "0000001F000000", "(": "02040808080402", ")": "08040202020408",
    ":": "000C0C000C0C00", "%": "18190204081303", "/": "00010204081000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C", "A": "0E1111111F1111", "D": "1C12111111121C",
    "M": "111B1515111111", "R": "1E11111E141211", "S": "0F10100E01011E",
    "V": "11111111110A04", "W": "1111111515150A", "a": "00000E010F110F",
    "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E",
    "h": "10101619111111", "i": "04000C0404040E", "k": "10101214181412",
    "l": "0C04040404040E", "m": "00001A15151111", "n": "00001619111111",
    "o": "00000E1111110E", "p": "00001E11111E10", "r": "00001619101010",
    "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D",
    "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E",
}
TEXT_SCALE = 2

# Colour map anchors, dark blue at no drop to red at the top of the scale
MAP_ANCHORS = [(0.0, (48, 18, 59)), (0.2, (62, 100, 214)), (0.4, (27, 190, 210)),
               (0.6, (90, 240, 110)), (0.8, (235, 210, 40)), (1.0, (200, 40, 20))]
MAP_LEVELS = 200
BACKGROUND, WHITE, BLACK, GREY, MARK = range(MAP_LEVELS, MAP_LEVELS + 5)

MAP_PIXELS = 600
FILL_STEPS = 2


def palette():
    colours = []
    for level in range(MAP_LEVELS):
        position = level / (MAP_LEVELS - 1)
        for (low, first), (high, second) in zip(MAP_ANCHORS, MAP_ANCHORS[1:]):
            if low <= position <= high:
                share = (position - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * share) for a, b in zip(first, second)))
                break
    colours += [(60, 60, 60), (255, 255, 255), (0, 0, 0), (170, 170, 170), (255, 0, 255)]
    return bytes(value for colour in colours for value in colour)


def draw_text(image, x, y, text, colour):
    for character in text:
        glyph = FONT[character]
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        x += 6 * TEXT_SCALE
    return x


def draw_box(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def scale_top(value):
    decade = 10.0 ** numpy.floor(numpy.log10(value)) if value > 0 else 1.0
    for factor in (1, 2, 5, 10):
        step = factor * decade
        ticks = max(1, int(numpy.ceil(value / step - 1e-9)))
        if ticks <= 5:
            return ticks * step, step
    return value, value


def write_png(path, image, colours):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colours))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_picture(path, net, kind, drops, outline, macros, worst, power_mw):
    die = outline["die"]
    scale = MAP_PIXELS / max(die[2] - die[0], die[3] - die[1])
    map_width = round((die[2] - die[0]) * scale)
    map_height = round((die[3] - die[1]) * scale)
    margin, title_height, bar_width = 12, 34, 110
    width = margin + map_width + bar_width
    height = title_height + map_height + 2 * margin + 34

    # Worst drop per pixel, empty pixels filled from their neighbours
    top_value, step = scale_top(float(drops[:, 2].max()))
    columns = numpy.clip(((drops[:, 0] - die[0]) * scale).astype(int), 0, map_width - 1)
    rows = numpy.clip(((die[3] - drops[:, 1]) * scale).astype(int), 0, map_height - 1)
    field = numpy.full(map_height * map_width, -1.0)
    numpy.maximum.at(field, rows * map_width + columns, drops[:, 2])
    field = field.reshape(map_height, map_width)
    for _ in range(FILL_STEPS):
        padded = numpy.pad(field, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        field = numpy.where(field < 0, around, field)

    levels = numpy.clip(field / top_value * (MAP_LEVELS - 1), 0, MAP_LEVELS - 1).astype(numpy.uint8)
    image = numpy.full((height, width), WHITE, dtype=numpy.uint8)
    area = numpy.where(field < 0, BACKGROUND, levels).astype(numpy.uint8)
    image[title_height:title_height + map_height, margin:margin + map_width] = area

    def pixel(x, y):
        return (margin + int((x - die[0]) * scale), title_height + int((die[3] - y) * scale))

    for box, colour in [(box, GREY) for box in macros.values()] + [(outline["core"], WHITE)]:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        draw_box(image, left, top, right, bottom, colour)
    draw_box(image, margin - 1, title_height - 1, margin + map_width, title_height + map_height, BLACK)

    # Worst point as a cross
    x, y = pixel(worst[0], worst[1])
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            if 0 <= y + dy < height and 0 <= x + dx < width:
                image[y + dy, x + dx] = MARK

    # Colour scale
    bar_left = margin + map_width + 14
    for row in range(map_height):
        image[title_height + row, bar_left:bar_left + 18] = round((1 - row / (map_height - 1)) * (MAP_LEVELS - 1))
    draw_box(image, bar_left - 1, title_height - 1, bar_left + 18, title_height + map_height, BLACK)
    value = 0.0
    while value <= top_value + 1e-9:
        row = title_height + round((1 - value / top_value) * (map_height - 1))
        image[row, bar_left + 18:bar_left + 23] = BLACK
        draw_text(image, bar_left + 26, max(row - 7, 0), f"{value:g}", BLACK)
        value += step
    draw_text(image, bar_left + 2, title_height + map_height + 6, "mV", BLACK)

    draw_text(image, margin, 8, f"{net} static {kind} at {power_mw:.1f} mW, 1 x power", BLACK)
    draw_text(image, margin, title_height + map_height + 6,
              f"worst {worst[2]:.2f} mV at ({worst[0]:.0f}, {worst[1]:.0f}) um", BLACK)
    draw_text(image, margin, title_height + map_height + 24, "core outline white, SRAMs grey", BLACK)
    write_png(path, image, palette())
    return width, height


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def solve_net(args, net, run_power):
    stem = os.path.join(args.ir_dir, net)
    volts, instance_power = read_solver_script(f"{stem}.tcl")
    log = read_solver_log(f"{stem}.log")
    names, layers, values = read_voltages(f"{stem}.voltage.csv")
    if log["net"] != net:
        raise ReportError(f"{stem}.log is the log of {log['net']}")

    ground = log["supply"] == 0.0
    if not ground and abs(log["supply"] - volts) > LOG_TOLERANCE * volts:
        raise ReportError(f"{stem}.log gives {log['supply']:g} V, the script {volts:g} V")
    if abs(volts - run_power["volts"]) > 1e-9:
        raise ReportError(f"the solver ran {net} at {volts:g} V, the power at {run_power['corner']}")

    drops = values.copy()
    drops[:, 2] = (values[:, 2] - log["supply"]) * 1000.0
    if not ground:
        drops[:, 2] = -drops[:, 2]
    worst = int(drops[:, 2].argmax())
    if abs(drops[worst, 2] - log["worst"] * 1000.0) > LOG_TOLERANCE * log["worst"] * 1000.0:
        raise ReportError(f"the worst {net} terminal in {stem}.voltage.csv, {drops[worst, 2]:.3f} mV, "
                          f"is not the log's {log['worst'] * 1000.0:.3g} mV")

    # A filler draws nothing, so the cell nearest the worst point that draws current is named too
    drawing = [index for index, (instance, _) in enumerate(names)
               if instance_power.get(instance.replace("\\", ""), 0.0) > 0]
    if not drawing:
        raise ReportError(f"no {net} terminal belongs to an instance with power")
    cell = max(drawing, key=lambda index: (drops[index, 2],
                                           -abs(drops[index, 0] - drops[worst, 0])
                                           - abs(drops[index, 1] - drops[worst, 1])))

    solver_power = sum(instance_power.values()) * 1000.0
    if abs(solver_power - log["power"] * 1000.0) > LOG_TOLERANCE * solver_power:
        raise ReportError(f"{stem}.log gives {log['power']:g} W, the script {solver_power:.3f} mW")
    return {"ground": ground, "names": names, "layers": layers, "drops": drops, "worst": worst,
            "cell": cell, "power": solver_power, "instances": len(instance_power)}


def run(args, out):
    run_power, ir_items = read_signoff(args.signoff_report)
    core_power = run_power["total"] - run_power["pads"]
    nets = [net for net in re.split(r"[ ,]+", args.nets) if net]
    if not nets:
        raise ReportError("no supply nets given")

    # A macro supply pin on a net of its own brings that net in
    solved = {}
    while True:
        for net in nets:
            if net not in solved:
                solved[net] = solve_net(args, net, run_power)
            if abs(solved[net]["power"] - core_power) > POWER_TOLERANCE * core_power:
                raise ReportError(f"the solver's power on {net}, {solved[net]['power']:.3f} mW, is not "
                                  f"the run's core power of {core_power:.3f} mW")
        points = {net: tuple(data["drops"][data["worst"], :2]) for net, data in solved.items()}
        layout, outline, macros, terms, found = read_layout(args.shapes, points)
        extra = [net for net in dict.fromkeys(net for _, _, net in terms) if net not in solved]
        if not extra:
            break
        nets += extra
    if not terms:
        raise ReportError(f"{args.shapes} names no macro supply pin")

    volts = run_power["volts"]
    limit = DROP_LIMIT_PCT / 100.0 * volts * 1000.0
    rule = "# " + "-" * 66
    out += [rule, "# Static IR drop", rule]
    out.append(f"solver output  {args.ir_dir}")
    out.append(f"layout         {layout}")
    out.append(f"supply         {volts:g} V in the solver, the corner {run_power['corner']} of the power run")
    out.append(f"power          {core_power:.2f} mW, the core's share of {run_power['total']:.2f} mW "
               f"on {run_power['workload']} ({run_power['mode']}, {run_power['corner']})")
    out.append(f"limit          {DROP_LIMIT_PCT:g}% of {volts:g} V = {limit:.2f} mV at {PEAK_POWER_SCALE:g} x "
               f"that power, {DROP_LIMIT_PCT / PEAK_POWER_SCALE:g}% = {limit / PEAK_POWER_SCALE:.2f} mV at 1 x")
    out.append("")
    first = solved[nets[0]]
    out.append(f"The solver was given the power of {first['instances']} instances from the sign-off power")
    out.append(f"check, {first['power']:.2f} mW in all, which is the run's total without the pads' "
               f"{run_power['pads']:.2f} mW.")
    out.append("Each instance draws its power over the nominal supply and the grid is a resistor network,")
    out.append(f"so the static drop is linear in power and {PEAK_POWER_SCALE:g} times the solved drop is exact "
               f"at {PEAK_POWER_SCALE:g} x power.")
    out.append("The supplies are ideal at the solver's sources (the bond pads).")

    out += ["", "Worst static drop (power net) or bounce (ground net) per net, in mV:"]
    out.append(f"{'net':<8}{'kind':<8}{'terminals':>10}{'at 1 x':>9}{'at 1.25 x':>11}{'limit':>8}"
               f"{'margin':>8}{'of limit':>10}  {'x um':>9}{'y um':>10}  {'layer':<11}terminal")
    for net, data in solved.items():
        drops = data["drops"]
        worst = data["worst"]
        peak = drops[worst, 2] * PEAK_POWER_SCALE
        layers = sorted({layer for layer, _ in found[net]}, key=lambda name: (not name.startswith("Metal"), name))
        layer = layers[0] if layers else f"{data['layers'][worst]} (solver)"
        instance, terminal = data["names"][worst]
        out.append(f"{net:<8}{'bounce' if data['ground'] else 'drop':<8}{len(drops):>10}"
                   f"{drops[worst, 2]:>9.3f}{peak:>11.3f}{limit:>8.2f}{limit - peak:>8.3f}"
                   f"{100.0 * (limit - peak) / limit:>9.1f}%  {drops[worst, 0]:>9.3f}{drops[worst, 1]:>10.3f}"
                   f"  {layer:<11}{instance}/{terminal}")

    out += ["", "Worst terminal of a cell that draws current, in mV at 1 x:"]
    out.append(f"{'net':<8}{'drop':>9}  {'x um':>9}{'y um':>10}  instance")
    for net, data in solved.items():
        cell = data["cell"]
        drops = data["drops"]
        out.append(f"{net:<8}{drops[cell, 2]:>9.3f}  {drops[cell, 0]:>9.3f}{drops[cell, 1]:>10.3f}"
                   f"  {data['names'][cell][0]}")

    # SRAM supply pins
    pins = sorted({pin for _, pin, _ in terms})
    nets_of = {}
    for instance, pin, net in terms:
        nets_of.setdefault(pin, set()).add(net)
    out += ["", "Macro supply pins and their nets in the layout:"]
    for pin in pins:
        holders = sorted(nets_of[pin])
        count = sum(1 for _, name, _ in terms if name == pin)
        out.append(f"  {pin:<12}{count} macros, on {', '.join(holders)}")
    array = nets_of.get("VDDARRAY!")
    if array:
        own = sorted(array - {"VDD"})
        out.append("VDDARRAY! is " + (f"a net of its own ({', '.join(own)}), reported above" if own
                                      else "on VDD in every macro, and the layout has no VDDARRAY net") + ".")

    by_terminal = {}
    for net, data in solved.items():
        for index, key in enumerate(data["names"]):
            by_terminal[(net,) + key] = data["drops"][index, 2]
    out += ["", "Macro supply pins at 1 x, drop or bounce in mV:"]
    out.append(f"{'macro':<32}" + "".join(f"{pin:>12}" for pin in pins))
    table = {}
    for instance, pin, net in terms:
        if (net, instance, pin) not in by_terminal:
            raise ReportError(f"the solver gives no voltage for {instance}/{pin} on {net}")
        table.setdefault(instance, {})[pin] = by_terminal[(net, instance, pin)]
    for instance in sorted(table):
        out.append(f"{instance:<32}" + "".join(f"{table[instance].get(pin, float('nan')):>12.3f}"
                                               for pin in pins))

    out += ["", "The sign-off ir check's own items, not judged again here:"]
    for name, status, text in ir_items:
        out.append(f"  {name:<10}{status:<6}{text}")

    if args.picture:
        data = solved[args.picture_net]
        worst = data["drops"][data["worst"]]
        kind = "bounce" if data["ground"] else "drop"
        width, height = draw_picture(args.picture, args.picture_net, kind, data["drops"], outline,
                                     macros, worst, data["power"])
        out += ["", f"picture        {args.picture} ({width} x {height} px, "
                    f"{os.path.getsize(args.picture)} bytes), {args.picture_net} at 1 x, worst point marked"]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop report per supply net")
    parser.add_argument("--ir-dir", required=True, help="folder with the solver's NET.voltage.csv, .log, .tcl")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--shapes", required=True, help="layout rows from supply_em_shapes.tcl")
    parser.add_argument("--nets", required=True, help="supply nets, space or comma separated")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--picture", help="PNG drop map")
    parser.add_argument("--picture-net", default="VDD", help="net of the drop map")
    args = parser.parse_args()

    out = []
    try:
        run(args, out)
        failure = None
    except ReportError as error:
        failure = str(error)
    except OSError as error:
        failure = f"cannot read an input: {error}"

    out.append("ir report: " + (f"FAIL, {failure}" if failure else "written"))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failure else 0


if __name__ == "__main__":
    sys.exit(main())
