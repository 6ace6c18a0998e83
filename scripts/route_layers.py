# ------------------------------------------------------------------
# route_layers.py : highest routed layer of every signal net
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"route layers: FAIL, {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Technology LEF: layer order and via layers
# ------------------------------------------------------------------

def read_lef(path):
    routing = []
    via_layers = {}
    layer = None
    layer_type = None
    via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if via is not None:
                if words[0] == "LAYER":
                    via_layers[via].append(words[1])
                elif words[0].upper() == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
                layer_type = None
            elif layer is not None and words[0] == "TYPE":
                layer_type = words[1]
            elif layer is not None and words[0] == "END" and len(words) > 1 and words[1] == layer:
                if layer_type == "ROUTING":
                    routing.append(layer)
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                via_layers[via] = []
    if not routing:
        fail(f"no routing layer in {path}")
    return routing, via_layers


# ------------------------------------------------------------------
# DEF: generated vias, nets and ports
# ------------------------------------------------------------------

def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            fail(f"no {name} section in {path}")
        found[name] = match.group(1)
    return found


def statements(body):
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] == "-":
            yield words


def def_via_layers(body):
    layers = {}
    for words in statements(body):
        name = words[1]
        layers[name] = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers[name] += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON"):
                layers[name].append(words[index + 1])
    return layers


KEYWORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


def net_layers(words, vias, routing):
    """Routing layers of one net's wires and vias, and its rule."""
    used = set()
    rule = None
    use = "SIGNAL"
    index = 0
    in_route = False
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            in_route = key in KEYWORDS
            if key == "USE":
                use = words[index + 2]
            elif key == "NONDEFAULTRULE":
                rule = words[index + 2]
            if in_route:
                used.add(words[index + 2])
                index += 3
                continue
            index += 2
            continue
        if in_route:
            if word == "NEW":
                used.add(words[index + 1])
                index += 2
                continue
            if word == "(":
                index = words.index(")", index) + 1
                continue
            if word in ("*", "TAPER"):
                index += 1
                continue
            if word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                index += 1
                continue
            if word in vias:
                used.update(layer for layer in vias[word] if layer in routing)
                index += 1
                continue
            fail(f"unparsed word '{word}' in net {words[1]}")
        index += 1
    unknown = used - set(routing)
    if unknown:
        fail(f"net {words[1]} uses unknown layers {sorted(unknown)}")
    return used, rule, use


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--trunk-layer", required=True)
    parser.add_argument("--trunk-rule", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    routing, vias = read_lef(args.lef)
    for layer in (args.top_layer, args.trunk_layer):
        if layer not in routing:
            fail(f"{layer} is no routing layer of the LEF")
    found = sections(args.def_file)
    vias.update(def_via_layers(found["VIAS"]))

    order = {layer: index for index, layer in enumerate(routing)}
    highest = {}
    misses = []
    trunks = []
    for words in statements(found["NETS"]):
        used, rule, use = net_layers(words, vias, routing)
        if use in ("POWER", "GROUND") or not used:
            continue
        top = max(used, key=order.get)
        highest[top] = highest.get(top, 0) + 1
        limit = args.trunk_layer if rule == args.trunk_rule else args.top_layer
        if rule == args.trunk_rule:
            trunks.append(words[1])
        if order[top] > order[limit]:
            misses.append((words[1], top, limit))
    if not highest:
        fail("no routed signal net in the DEF")
    if len(trunks) != 1:
        fail(f"{len(trunks)} nets carry the rule {args.trunk_rule}, expected the one clock trunk")

    ports = {}
    for words in statements(found["PINS"]):
        for index, word in enumerate(words):
            if word == "LAYER":
                ports[words[index + 1]] = ports.get(words[index + 1], 0) + 1

    with open(args.report, "w") as report:
        report.write(f"route layers: {args.def_file}\n")
        for layer in routing:
            if layer in highest:
                report.write(f"  nets whose highest layer is {layer:10s} {highest[layer]:7d}\n")
        report.write(f"  clock trunk on {args.trunk_layer}: {trunks[0]}\n")
        for layer, count in sorted(ports.items()):
            report.write(f"  port shapes on {layer:10s} {count:7d} (pad pins, not judged)\n")
        for name, top, limit in misses:
            report.write(f"  miss: {name} reaches {top}, limit {limit}\n")
        verdict = "PASS" if not misses else f"FAIL, {len(misses)} nets above their layer"
        report.write(f"route layers: {verdict}\n")
    print(open(args.report).read(), end="")
    sys.exit(0 if not misses else 1)


if __name__ == "__main__":
    main()
