import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}
SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
WIRE_LAYER = re.compile(r"(?:\bROUTED|\bFIXED|\bCOVER|\bNEW|\bNOSHIELD|\+\s*RECT|\+\s*POLYGON)\s+([A-Za-z]\S*)")


class Unparsed(Exception):
    pass


def tokens_of(text):
    return TOKEN.findall(text)


# lef reader

def read_lef(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = tokens_of(text)
    position = 0
    units = None
    macros = {}

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise Unparsed(f"statement '{' '.join(tokens[start:start + 4])}' has no ';'")
        position += 1
        return tokens[start:position - 1]

    def expect_end(name):
        nonlocal position
        if tokens[position:position + 2] != ["END", name]:
            raise Unparsed(f"expected 'END {name}' near '{' '.join(tokens[position:position + 4])}'")
        position += 2

    def geometry(owner):
        # LAYER and RECT statements up to END, for a PORT or an OBS
        nonlocal position
        shapes = []
        layer = None
        while True:
            if position >= len(tokens):
                raise Unparsed(f"{owner} has no END")
            word = tokens[position]
            if word == "END":
                position += 1
                return shapes
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unparsed(f"{owner}: RECT '{' '.join(words)}'")
                x0, y0, x1, y1 = (float(value) for value in values)
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("WIDTH", "CLASS"):
                pass
            else:
                raise Unparsed(f"{owner}: '{words[0]}' shapes are not handled")

    def pin(macro):
        nonlocal position
        name = tokens[position + 1]
        position += 2
        entry = {"direction": None, "use": "SIGNAL", "shapes": []}
        while True:
            if position >= len(tokens):
                raise Unparsed(f"pin {name} has no END")
            word = tokens[position]
            if word == "END":
                expect_end(name)
                break
            if word == "PORT":
                position += 1
                entry["shapes"] += geometry(f"pin {name}")
                continue
            words = statement()
            if words[0] == "DIRECTION":
                entry["direction"] = words[1]
            elif words[0] == "USE":
                entry["use"] = words[1]
            elif words[0].startswith("ANTENNA") or words[0] in (
                    "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                    "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"):
                pass
            else:
                raise Unparsed(f"pin {name}: '{' '.join(words)}'")
        if name in macro["pins"]:
            raise Unparsed(f"pin {name} is defined twice")
        macro["pins"][name] = entry

    def macro_block():
        nonlocal position
        name = tokens[position + 1]
        position += 2
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": None}
        while True:
            if position >= len(tokens):
                raise Unparsed(f"macro {name} has no END")
            word = tokens[position]
            if word == "END":
                expect_end(name)
                break
            if word == "PIN":
                pin(macro)
                continue
            if word == "OBS":
                position += 1
                macro["obs"] = (macro["obs"] or []) + geometry("OBS")
                continue
            if word == "DENSITY":
                while tokens[position] != "END":
                    position += 1
                position += 1
                continue
            words = statement()
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE",
                              "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"):
                pass
            else:
                raise Unparsed(f"macro {name}: '{' '.join(words)}'")
        macros[name] = macro

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macro_block()
        elif word == "UNITS":
            position += 1
            while tokens[position] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            expect_end("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            while tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                position += 1
            position += 2
        elif word == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            position += 2
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        else:
            raise Unparsed(f"top level: '{' '.join(tokens[position:position + 4])}'")
    return units, macros


# def reader

def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if match is None:
        return None, None
    return int(match.group(1)), match.group(2)


def points_of(words):
    values = []
    previous = None
    for word in words:
        if word in ("(", ")"):
            continue
        if word == "*":
            if previous is None:
                raise Unparsed("'*' without a previous point")
            values.append(previous[len(values) % 2])
        else:
            values.append(int(word))
        if len(values) % 2 == 0:
            previous = values[-2:]
    return [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]


def read_def_pins(body, count):
    pins = {}
    statements = [item.strip() for item in body.split(";") if item.strip()]
    for item in statements:
        words = tokens_of(item.replace("(", " ( ").replace(")", " ) "))
        if words[0] != "-":
            raise Unparsed(f"PINS: '{' '.join(words[:4])}'")
        name = words[1]
        entry = {"net": name, "direction": None, "use": None, "ports": []}
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Unparsed(f"pin {name}: '{' '.join(words[index:index + 4])}'")
            keyword = words[index + 1]
            index += 2
            stop = index
            while stop < len(words) and words[stop] != "+":
                stop += 1
            value = words[index:stop]
            index = stop
            if keyword == "NET":
                entry["net"] = value[0]
            elif keyword == "DIRECTION":
                entry["direction"] = value[0]
            elif keyword == "USE":
                entry["use"] = value[0]
            elif keyword == "PORT":
                port = {"layers": [], "place": None}
                entry["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"layers": [], "place": None}
                    entry["ports"].append(port)
                layer = value[0]
                rest = value[1:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                corners = points_of(rest)
                if len(corners) != 2:
                    raise Unparsed(f"pin {name}: LAYER '{' '.join(value)}'")
                port["layers"].append((layer, corners))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"layers": [], "place": None}
                    entry["ports"].append(port)
                place = points_of(value[:-1])
                if len(place) != 1 or value[-1] not in ORIENTATIONS:
                    raise Unparsed(f"pin {name}: {keyword} '{' '.join(value)}'")
                port["place"] = (place[0], value[-1])
            elif keyword.startswith("ANTENNA") or keyword in (
                    "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                pass
            else:
                raise Unparsed(f"pin {name}: '{keyword}' is not handled")
        pins[name] = entry
    if len(pins) != count:
        raise Unparsed(f"PINS says {count}, {len(pins)} read")
    return pins


def def_pin_shapes(name, entry):
    shapes = []
    for port in entry["ports"]:
        if port["layers"] and port["place"] is None:
            raise Unparsed(f"pin {name} has a port with shapes but no placement")
        if port["place"] is None:
            continue
        (x, y), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, corners in port["layers"]:
            moved = [turn(*corner) for corner in corners]
            xs = [x + point[0] for point in moved]
            ys = [y + point[1] for point in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def read_def(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    for label, match in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if match is None:
            raise Unparsed(f"DEF has no {label}")
    corners = points_of(tokens_of(die.group(1).replace("(", " ( ").replace(")", " ) ")))
    xs = sorted({point[0] for point in corners})
    ys = sorted({point[1] for point in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise Unparsed("DIEAREA is not a rectangle")
    routing_layers = []
    for match in re.finditer(r"^\s*TRACKS\s+[XY]\s.*?\bLAYER\s+([^;]+);", text, re.M):
        for layer in match.group(1).split():
            if layer not in routing_layers:
                routing_layers.append(layer)
    if not routing_layers:
        raise Unparsed("DEF has no TRACKS, so its routing layers are unknown")

    pin_count, pin_body = section(text, "PINS")
    if pin_body is None:
        raise Unparsed("DEF has no PINS section")
    pins = read_def_pins(pin_body, pin_count)

    used = set()
    supply_nets = {}
    for name in ("SPECIALNETS", "NETS"):
        count, body = section(text, name)
        if body is None:
            raise Unparsed(f"DEF has no {name} section")
        statements = [item for item in body.split(";") if item.strip()]
        if len(statements) != count:
            raise Unparsed(f"{name} says {count}, {len(statements)} read")
        for item in statements:
            for layer in WIRE_LAYER.findall(item):
                used.add(layer)
            if name == "SPECIALNETS":
                net = item.split()[1]
                use = re.search(r"\+\s*USE\s+(\w+)", item)
                supply_nets[net] = use.group(1) if use else None
    for name, entry in pins.items():
        used.update(shape[0] for shape in def_pin_shapes(name, entry))
    _, via_body = section(text, "VIAS")
    if via_body is not None:
        for match in re.finditer(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", via_body):
            used.update(match.groups())
    unknown = sorted(used - set(routing_layers))
    if unknown:
        raise Unparsed(f"wiring on layers without tracks: {' '.join(unknown)}")
    used_layers = [layer for layer in routing_layers if layer in used]
    return {
        "design": design.group(1),
        "dbu": int(units.group(1)),
        "die": (xs[0], ys[0], xs[1], ys[1]),
        "pins": pins,
        "supply_nets": supply_nets,
        "routing_layers": routing_layers,
        "used_layers": used_layers,
    }


# geometry

def covered(target, rects):
    x0, y0, x1, y1 = target
    if x0 >= x1 or y0 >= y1:
        return True
    cuts = sorted({x0, x1} | {value for rect in rects for value in (rect[0], rect[2]) if x0 < value < x1})
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
            if reach >= y1:
                break
        if reach < y1:
            return False
    return True


def same_area(first, second):
    return all(covered(rect, second) for rect in first) and all(covered(rect, first) for rect in second)


def by_layer(shapes):
    layers = defaultdict(list)
    for layer, *rect in shapes:
        layers[layer].append(tuple(rect))
    return layers


def to_dbu(value, dbu, findings, where):
    scaled = value * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        findings.append(f"grid {where}: {value} um is off the {1 / dbu} um grid")
    return round(scaled)


def compare(lef_path, def_path):
    findings = []
    notes = []
    layout = read_def(def_path)
    dbu = layout["dbu"]
    lef_units, macros = read_lef(lef_path)
    if not macros:
        raise Unparsed("LEF has no MACRO")
    if lef_units is not None and lef_units % dbu and dbu % lef_units:
        findings.append(f"units: LEF {lef_units} and DEF {dbu} database units do not divide")
    name = layout["design"]
    if name not in macros:
        if len(macros) != 1:
            raise Unparsed(f"LEF has no MACRO {name} among {len(macros)}")
        findings.append(f"name: LEF macro {next(iter(macros))}, DEF design {name}")
    macro = macros.get(name) or next(iter(macros.values()))
    if macro["size"] is None:
        raise Unparsed("LEF macro has no SIZE")
    if macro["obs"] is None:
        raise Unparsed("LEF macro has no OBS")
    if not macro["pins"]:
        raise Unparsed("LEF macro has no PIN")

    # size
    die = layout["die"]
    width, height = (to_dbu(value, dbu, findings, "SIZE") for value in macro["size"])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        findings.append(f"size: LEF {macro['size'][0]} x {macro['size'][1]} um, "
                        f"DEF die {(die[2] - die[0]) / dbu} x {(die[3] - die[1]) / dbu} um")
    shift_x = die[0] + to_dbu(macro["origin"][0], dbu, findings, "ORIGIN")
    shift_y = die[1] + to_dbu(macro["origin"][1], dbu, findings, "ORIGIN")

    def lef_shapes(shapes, where):
        placed = []
        for layer, x0, y0, x1, y1 in shapes:
            placed.append((layer,
                           shift_x + to_dbu(x0, dbu, findings, where),
                           shift_y + to_dbu(y0, dbu, findings, where),
                           shift_x + to_dbu(x1, dbu, findings, where),
                           shift_y + to_dbu(y1, dbu, findings, where)))
        return placed

    # pins
    def_pins = layout["pins"]
    lef_pins = macro["pins"]
    supply_count = 0
    for pin_name in sorted(def_pins):
        entry = def_pins[pin_name]
        net_use = layout["supply_nets"].get(entry["net"])
        supply = entry["use"] if entry["use"] in SUPPLY_USES else (
            net_use if net_use in SUPPLY_USES else None)
        lef_pin = lef_pins.get(pin_name)
        if lef_pin is None:
            findings.append(f"pin {pin_name}: in the DEF, not in the LEF")
            continue
        if supply:
            supply_count += 1
            if lef_pin["use"] != supply:
                findings.append(f"supply {pin_name}: DEF {supply}, LEF USE {lef_pin['use']}")
        elif lef_pin["use"] in SUPPLY_USES:
            findings.append(f"supply {pin_name}: LEF USE {lef_pin['use']} on a DEF signal pin")
        if entry["direction"] is None or entry["direction"] != lef_pin["direction"]:
            findings.append(f"pin {pin_name}: direction DEF {entry['direction']}, LEF {lef_pin['direction']}")
        def_layers = by_layer(def_pin_shapes(pin_name, entry))
        lef_layers = by_layer(lef_shapes(lef_pin["shapes"], f"pin {pin_name}"))
        if not def_layers:
            findings.append(f"pin {pin_name}: no shapes in the DEF")
        if sorted(def_layers) != sorted(lef_layers):
            findings.append(f"pin {pin_name}: layer DEF {' '.join(sorted(def_layers))}, "
                            f"LEF {' '.join(sorted(lef_layers)) or 'none'}")
            continue
        for layer in sorted(def_layers):
            if not same_area(def_layers[layer], lef_layers[layer]):
                first = min(def_layers[layer])
                other = min(lef_layers[layer])
                findings.append(f"pin {pin_name}: shape on {layer} differs, DEF "
                                f"{' '.join(str(value / dbu) for value in first)}, LEF "
                                f"{' '.join(str(value / dbu) for value in other)} um")
    for pin_name in sorted(set(lef_pins) - set(def_pins)):
        findings.append(f"pin {pin_name}: in the LEF, not in the DEF")
    pinned_nets = {entry["net"] for entry in def_pins.values()}
    for net, use in sorted(layout["supply_nets"].items()):
        if use in SUPPLY_USES and net not in pinned_nets:
            findings.append(f"supply {net}: special net with USE {use} and no pin")

    # obstructions
    obs = by_layer(lef_shapes(macro["obs"], "OBS"))
    blocked = []
    for layer in layout["routing_layers"]:
        whole = covered(die, obs.get(layer, []))
        if whole:
            blocked.append(layer)
        if layer in layout["used_layers"] and not whole:
            state = "partly blocked" if layer in obs else "open"
            findings.append(f"obs {layer}: the DEF routes on it, the LEF leaves it {state}")
    open_layers = [layer for layer in layout["routing_layers"] if layer not in blocked]
    notes.append(f"obs: blocked {' '.join(blocked) or 'none'}; open {' '.join(open_layers) or 'none'}; "
                 f"DEF uses {' '.join(layout['used_layers'])}")
    summary = (f"{name}, {len(def_pins)} pins ({supply_count} supply), die "
               f"{(die[2] - die[0]) / dbu} x {(die[3] - die[1]) / dbu} um, "
               f"{len(blocked)} layers blocked")
    return findings, notes, summary


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef.py LEF DEF")
        print("lef: FAIL, wrong arguments")
        return 1
    try:
        findings, notes, summary = compare(sys.argv[1], sys.argv[2])
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"lef: FAIL, cannot check: {error}")
        return 1
    for line in notes + findings:
        print(line)
    if findings:
        plural = "es" if len(findings) > 1 else ""
        print(f"lef: FAIL {summary}, {len(findings)} mismatch{plural}")
        return 1
    print(f"lef: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
