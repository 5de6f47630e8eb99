#!/usr/bin/env python3
# Clock wires over spare cell pins

import argparse
import re
import sys
import time

import numpy

SPARE_KIND = re.compile(r"^spare_g[0-9]+_(.+?)(?:_[0-9]+)?$")
CHECKED_LAYERS = ("Metal1", "Metal2")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
LEF_NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY")
LEF_KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE")


class CheckError(Exception):
    pass


def say(text):
    print(f"clock_spares: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: expected a number, found {token!r}")


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise CheckError(f"{where}: expected an integer, found {token!r}")


# Orientation of a point in a cell of width w and height h, lower left corner at the origin.
# A flipped orientation mirrors the turned cell about the vertical axis, so FE is MYR90 in OpenDB.
def place_point(x, y, w, h, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return w - x, h - y
    if orient == "W":
        return h - y, x
    if orient == "E":
        return y, w - x
    if orient == "FN":
        return w - x, y
    if orient == "FS":
        return x, h - y
    if orient == "FE":
        return h - y, w - x
    if orient == "FW":
        return y, x
    raise CheckError(f"orientation {orient} not handled")


def place_box(box, w, h, orient, dx, dy):
    ax, ay = place_point(box[0], box[1], w, h, orient)
    bx, by = place_point(box[2], box[3], w, h, orient)
    return (min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy)


# LEF reading

def lef_tokens(path):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", "", text)
    return LEF_TOKEN.findall(text)


def lef_statements(tokens, start, stop):
    statement = []
    for index in range(start, stop):
        if tokens[index] == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(tokens[index])
    if statement:
        yield statement


def block_end(tokens, start, name, where):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise CheckError(f"{where}: no END {name}")


def lef_blocks(tokens, path):
    """Top-level named blocks of a LEF file as (keyword, name, first token, END token)"""
    index = 0
    while index < len(tokens):
        key = tokens[index].upper()
        if key == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            return
        if key in LEF_NAMED_BLOCKS:
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            yield key, name, index + 2, end
            index = end + 2
        elif key in LEF_KEYWORD_BLOCKS:
            index = block_end(tokens, index + 1, tokens[index], path) + 2
        elif key == "BEGINEXT":
            while index < len(tokens) and tokens[index] != "ENDEXT":
                index += 1
            index += 1
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def lef_rect(statement, scale, where):
    values = statement[3:] if statement[1] == "MASK" else statement[1:]
    if len(values) != 4:
        raise CheckError(f"{where}: RECT form not handled: {' '.join(statement)}")
    x0, y0, x1, y1 = (round(number(value, where) * scale) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def lef_polygon(statement, scale, where):
    values = statement[3:] if statement[1] == "MASK" else statement[1:]
    if len(values) < 6 or len(values) % 2:
        raise CheckError(f"{where}: POLYGON form not handled: {' '.join(statement)}")
    coordinates = [round(number(value, where) * scale) for value in values]
    return list(zip(coordinates[0::2], coordinates[1::2]))


def generated_via(fields, layers, where):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise CheckError(f"{where}: generated via without {key}")
    cut_width, cut_height = fields["CUTSIZE"]
    spacing_x, spacing_y = fields["CUTSPACING"]
    bottom, _, top = fields["LAYERS"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    origin_x, origin_y = fields.get("ORIGIN", (0, 0))
    offset = fields.get("OFFSET", (0, 0, 0, 0))
    enclosure = fields["ENCLOSURE"]
    half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
    half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                         (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        if layer not in layers:
            raise CheckError(f"{where}: unknown layer {layer}")
        center_x = origin_x + shift_x
        center_y = origin_y + shift_y
        shapes.append((layer, (center_x - half_width - enclose_x, center_y - half_height - enclose_y,
                               center_x + half_width + enclose_x, center_y + half_height + enclose_y)))
    return shapes


def lef_via(tokens, start, stop, name, layers, scale, path):
    where = f"{path}: via {name}"
    shapes = []
    fields = {}
    layer = None
    for statement in lef_statements(tokens, start, stop):
        key = statement[0]
        if key == "LAYER":
            layer = statement[1]
            if layer not in layers:
                raise CheckError(f"{where}: unknown layer {layer}")
        elif key == "RECT":
            if layer is None:
                raise CheckError(f"{where}: RECT before LAYER")
            shapes.append((layer, lef_rect(statement, scale, where)))
        elif key == "POLYGON":
            if layer in CHECKED_LAYERS:
                raise CheckError(f"{where}: polygon on {layer} not handled")
        elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ENCLOSURE", "OFFSET"):
            fields[key] = [round(number(value, where) * scale) for value in statement[1:]]
        elif key == "ROWCOL":
            fields[key] = [integer(value, where) for value in statement[1:]]
        elif key == "LAYERS":
            fields[key] = statement[1:]
        elif key == "VIARULE":
            fields[key] = statement[1]
    if "VIARULE" in fields:
        shapes = generated_via(fields, layers, where)
    if not shapes:
        raise CheckError(f"{where}: no shapes")
    return shapes


def read_tech_lef(path, scale):
    tokens = lef_tokens(path)
    layers = {}
    via_blocks = {}
    for key, name, start, end in lef_blocks(tokens, path):
        if key == "LAYER":
            layer = {"type": None, "width": None}
            for statement in lef_statements(tokens, start, end):
                if statement[0] == "TYPE":
                    layer["type"] = statement[1]
                elif statement[0] == "WIDTH" and len(statement) == 2:
                    layer["width"] = round(number(statement[1], f"{path}: layer {name}") * scale)
            layers[name] = layer
        elif key == "VIA":
            while tokens[start] in ("DEFAULT", "GENERATED"):
                start += 1
            via_blocks[name] = (start, end)
    for name in CHECKED_LAYERS:
        if name not in layers or layers[name]["type"] != "ROUTING" or not layers[name]["width"]:
            raise CheckError(f"{path}: no routing layer {name} with a width")
    vias = {name: lef_via(tokens, start, end, name, layers, scale, path) for name, (start, end) in via_blocks.items()}
    return layers, vias


def read_pin(tokens, start, stop, name, vias, scale, where):
    shapes = []
    use = "SIGNAL"
    index = start
    while index < stop:
        if tokens[index] == "PORT":
            end = index + 1
            while tokens[end] != "END":
                end += 1
            layer = None
            for statement in lef_statements(tokens, index + 1, end):
                key = statement[0]
                if key == "LAYER":
                    layer = statement[1]
                elif key == "RECT":
                    shapes.append(("rect", layer, lef_rect(statement, scale, where)))
                elif key == "POLYGON":
                    shapes.append(("polygon", layer, lef_polygon(statement, scale, where)))
                elif key == "VIA":
                    values = statement[3:] if statement[1] == "MASK" else statement[1:]
                    if len(values) != 3 or values[2] not in vias:
                        raise CheckError(f"{where}: pin {name} via not handled: {' '.join(statement)}")
                    x = round(number(values[0], where) * scale)
                    y = round(number(values[1], where) * scale)
                    for via_layer, box in vias[values[2]]:
                        shapes.append(("rect", via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                elif key not in ("CLASS", "WIDTH", "DESIGNRULEWIDTH"):
                    raise CheckError(f"{where}: pin {name} port statement not handled: {' '.join(statement)}")
            index = end + 1
            continue
        statement = []
        while index < stop and tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
        index += 1
        if statement and statement[0] == "USE":
            use = statement[1]
    if not shapes:
        raise CheckError(f"{where}: pin {name} has no shapes")
    return use, shapes


def read_macro(tokens, start, stop, name, vias, scale, path):
    where = f"{path}: macro {name}"
    size = None
    origin = (0, 0)
    pins = {}
    index = start
    while index < stop:
        key = tokens[index]
        if key == "PIN":
            pin = tokens[index + 1]
            end = block_end(tokens, index + 2, pin, where)
            use, shapes = read_pin(tokens, index + 2, end, pin, vias, scale, where)
            if use not in ("POWER", "GROUND"):
                pins[pin] = shapes
            index = end + 2
            continue
        if key == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
            continue
        statement = []
        while index < stop and tokens[index] != ";":
            statement.append(tokens[index])
            index += 1
        index += 1
        if not statement:
            continue
        if statement[0] == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise CheckError(f"{where}: SIZE not read")
            size = (round(number(statement[1], where) * scale), round(number(statement[3], where) * scale))
        elif statement[0] == "ORIGIN":
            origin = (round(number(statement[1], where) * scale), round(number(statement[2], where) * scale))
    if size is None:
        raise CheckError(f"{where}: no SIZE")
    if not pins:
        raise CheckError(f"{where}: no signal pins")
    return size, origin, pins


# DEF reading

def def_section(text, name, path):
    header = re.search(r"(?m)^[ \t]*" + name + r"[ \t]+([0-9]+)[ \t]*;", text)
    if header is None:
        return 0, ""
    end = re.compile(r"(?m)^[ \t]*END[ \t]+" + name + r"\b").search(text, header.end())
    if end is None:
        raise CheckError(f"{path}: no END {name}")
    return int(header.group(1)), text[header.end():end.start()]


def def_statements(count, body, name, path):
    parts = re.split(r"(?m)^[ \t]*-[ \t]", body)
    if parts[0].strip():
        raise CheckError(f"{path}: {name} section does not start with a statement: {parts[0].strip()[:60]}")
    statements = parts[1:]
    if len(statements) != count:
        raise CheckError(f"{path}: {name} declares {count} statements, {len(statements)} found")
    for statement in statements:
        if not statement.rstrip().endswith(";"):
            raise CheckError(f"{path}: {name} statement not closed: {statement.split(None, 1)[0]}")
    return statements


def def_vias(count, body, path, layers):
    vias = {}
    for statement in def_statements(count, body, "VIAS", path):
        tokens = statement.split()
        name = tokens[0]
        where = f"{path}: via {name}"
        fields = {}
        shapes = []
        index = 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"{where}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            values = []
            while tokens[index] not in ("+", ";"):
                values.append(tokens[index])
                index += 1
            if key in ("RECT", "POLYGON"):
                layer = values[0]
                if layer not in layers:
                    raise CheckError(f"{where}: unknown layer {layer}")
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                    while tokens[index] not in ("+", ";"):
                        values.append(tokens[index])
                        index += 1
                coordinates = [integer(value, where) for value in values[1:] if value not in ("(", ")")]
                if key == "RECT" and len(coordinates) == 4:
                    x0, y0, x1, y1 = coordinates
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif layer in CHECKED_LAYERS:
                    raise CheckError(f"{where}: {key} on {layer} not handled")
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET", "ROWCOL"):
                fields[key] = [integer(value, where) for value in values]
            elif key == "LAYERS":
                fields[key] = values
            elif key in ("VIARULE", "PATTERN"):
                fields[key] = values[0]
            else:
                raise CheckError(f"{where}: via attribute {key} not handled")
        if "VIARULE" in fields:
            shapes = generated_via(fields, layers, where)
        if not shapes:
            raise CheckError(f"{where}: no shapes")
        vias[name] = shapes
    return vias


def def_rules(count, body, path, layers):
    rules = {}
    for statement in def_statements(count, body, "NONDEFAULTRULES", path):
        tokens = statement.split()
        where = f"{path}: rule {tokens[0]}"
        widths = {}
        for index, token in enumerate(tokens):
            if token != "LAYER" or tokens[index - 1] != "+":
                continue
            layer = tokens[index + 1]
            if layer not in layers:
                raise CheckError(f"{where}: unknown layer {layer}")
            if tokens[index + 2] != "WIDTH":
                raise CheckError(f"{where}: layer {layer} without WIDTH")
            width = integer(tokens[index + 3], where)
            extension = None
            for offset in range(index + 4, len(tokens) - 1):
                if tokens[offset] in ("+", ";"):
                    break
                if tokens[offset] == "WIREEXT":
                    extension = integer(tokens[offset + 1], where)
            widths[layer] = (width, extension)
        rules[tokens[0]] = widths
    return rules


class Router:
    """Shapes of the clock nets' regular wiring on the checked layers"""

    def __init__(self, path, layers, vias):
        self.path = path
        self.layers = layers
        self.vias = vias
        self.boxes = []
        self.layer_of = []
        self.net_of = []
        self.nets = []
        self.unrouted = 0

    def add(self, layer, box):
        if layer in CHECKED_LAYERS and box[2] > box[0] and box[3] > box[1]:
            self.boxes.append(box)
            self.layer_of.append(CHECKED_LAYERS.index(layer))
            self.net_of.append(len(self.nets) - 1)

    def width(self, layer, rule, taper_rule, where):
        chosen = taper_rule if taper_rule is not None else rule
        if chosen is not None and layer in chosen:
            width, extension = chosen[layer]
            return width, extension if extension is not None else width / 2
        width = self.layers[layer]["width"]
        if width is None:
            raise CheckError(f"{where}: layer {layer} has no width")
        return width, width / 2

    def point(self, tokens, index, last, where):
        close = index + 1
        while close < len(tokens) and tokens[close] != ")":
            close += 1
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise CheckError(f"{where}: point not read: {' '.join(tokens[index:close + 1])}")
        coordinates = []
        for axis in range(2):
            if values[axis] == "*":
                if last is None:
                    raise CheckError(f"{where}: '*' without a previous point")
                coordinates.append(last[axis])
            else:
                coordinates.append(integer(values[axis], where))
        extension = integer(values[2], where) if len(values) == 3 else None
        return tuple(coordinates), extension, close + 1

    def segment(self, start, end, width, default_extension, where):
        (x0, y0), extension0 = start
        (x1, y1), extension1 = end
        extension0 = default_extension if extension0 is None else extension0
        extension1 = default_extension if extension1 is None else extension1
        half = width / 2
        if x0 != x1 and y0 != y1:
            raise CheckError(f"{where}: diagonal segment not handled")

        # A segment of no length has no direction, so take the box around both
        if x0 == x1 and y0 == y1:
            if extension0 == 0 and extension1 == 0:
                return (x0, y0, x0, y0)
            extension = max(extension0, extension1, half)
            return (x0 - extension, y0 - extension, x0 + extension, y0 + extension)
        if y0 == y1:
            if x0 > x1:
                x0, x1, extension0, extension1 = x1, x0, extension1, extension0
            return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
        if y0 > y1:
            y0, y1, extension0, extension1 = y1, y0, extension1, extension0
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)

    def route(self, tokens, index, stop, name, rule, rules):
        where = f"{self.path}: net {name}"
        while index < stop:
            layer = tokens[index]
            if layer not in self.layers:
                raise CheckError(f"{where}: unknown layer {layer}")
            index += 1

            # TAPER goes back to the default width, TAPERRULE to another rule's
            taper_rule = None
            if tokens[index] == "TAPER":
                taper_rule = {}
                index += 1
            elif tokens[index] == "TAPERRULE":
                if tokens[index + 1] not in rules:
                    raise CheckError(f"{where}: unknown taper rule {tokens[index + 1]}")
                taper_rule = rules[tokens[index + 1]]
                index += 2
            if tokens[index] == "STYLE":
                raise CheckError(f"{where}: wire STYLE not handled")

            last = None
            previous = None
            while index < stop and tokens[index] != "NEW":
                token = tokens[index]
                if token == "(":
                    point, extension, index = self.point(tokens, index, last, where)
                    current = (point, extension)
                    if previous is not None:
                        width, default_extension = self.width(layer, rule, taper_rule, where)
                        self.add(layer, self.segment(previous, current, width, default_extension, where))
                    last = point
                    previous = current
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    last, _, index = self.point(tokens, index + 1, last, where)
                    previous = None
                elif token == "RECT":
                    if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise CheckError(f"{where}: RECT not read")
                    dx0, dy0, dx1, dy1 = (integer(value, where) for value in tokens[index + 2:index + 6])
                    x, y = last
                    self.add(layer, (x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
                    index += 7
                else:
                    if token not in self.vias:
                        raise CheckError(f"{where}: unknown via {token}")
                    if last is None:
                        raise CheckError(f"{where}: via {token} without a point")
                    index += 1
                    orient = "N"
                    if index < stop and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    x, y = last
                    via_layers = []
                    for via_layer, box in self.vias[token]:
                        turned = place_box(box, 0, 0, orient, x, y)
                        self.add(via_layer, turned)
                        if self.layers[via_layer]["type"] == "ROUTING" and via_layer not in via_layers:
                            via_layers.append(via_layer)

                    # A path that goes on after a via continues on the via's other metal
                    if layer not in via_layers or len(via_layers) != 2:
                        raise CheckError(f"{where}: via {token} does not connect {layer}")
                    layer = via_layers[1 - via_layers.index(layer)]
                    previous = (last, None)
            index += 1

    def net(self, statement, rules):
        tokens = statement.split()
        name = tokens[0]
        where = f"{self.path}: net {name}"
        self.nets.append(name)
        index = 1
        while index < len(tokens) and tokens[index] == "(":
            while tokens[index] != ")":
                index += 1
            index += 1
        rule = None
        routes = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise CheckError(f"{where}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                stop = index + 2
                while tokens[stop] not in ("+", ";"):
                    stop += 1
                routes.append((index + 2, stop))
                index = stop
            elif key == "NONDEFAULTRULE":
                if tokens[index + 2] not in rules:
                    raise CheckError(f"{where}: unknown non-default rule {tokens[index + 2]}")
                rule = rules[tokens[index + 2]]
                index += 3
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FREQUENCY", "ORIGINAL", "XTALK", "SHIELDNET"):
                index += 3
            elif key == "FIXEDBUMP":
                index += 2
            elif key == "PROPERTY":
                index += 2
                while tokens[index] not in ("+", ";"):
                    index += 1
            else:
                raise CheckError(f"{where}: net attribute {key} not handled")
        if not routes:
            self.unrouted += 1
        for start, stop in routes:
            self.route(tokens, start, stop, name, rule, rules)


def clip_polygon(points, box):
    """Area and bounding box of a polygon clipped to a box"""
    x0, y0, x1, y1 = box
    edges = ((lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
             (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)))
    output = list(points)
    for inside, cross in edges:
        source = output
        output = []
        for index, current in enumerate(source):
            before = source[index - 1]
            if inside(current):
                if not inside(before):
                    output.append(cross(before, current))
                output.append(current)
            elif inside(before):
                output.append(cross(before, current))
        if not output:
            return 0.0, None
    area = 0.0
    for index, current in enumerate(output):
        before = output[index - 1]
        area += before[0] * current[1] - current[0] * before[1]
    xs = [point[0] for point in output]
    ys = [point[1] for point in output]
    return abs(area) / 2, (min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser(description="Clock wires on Metal1 or Metal2 over spare cell pins")
    parser.add_argument("tech_lef")
    parser.add_argument("cell_lef")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--report")
    parser.add_argument("--nets", help="write the clock nets that run over spare pins, one a line")
    parser.add_argument("--blockages", help="write a Metal2 DEF blockage over each spare pin that the rule covers")
    arguments = parser.parse_args()
    started = time.time()
    path = arguments.def_file

    # Read the DEF header first, for its units
    say(f"reading {path}")
    text = read_text(path)
    units = re.search(r"(?m)^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+([0-9]+)[ \t]*;", text)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    design = re.search(r"(?m)^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text)
    if design is None:
        raise CheckError(f"{path}: no DESIGN")
    if not re.search(r"(?m)^[ \t]*END[ \t]+DESIGN\b", text):
        raise CheckError(f"{path}: no END DESIGN, the file is incomplete")
    say(f"design {design.group(1)}, {scale} units per um")

    # Read the technology and the cell masters
    say(f"reading {arguments.tech_lef}")
    layers, vias = read_tech_lef(arguments.tech_lef, scale)
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    say(f"{len(routing)} routing layers, {len(vias)} vias, default widths "
        + ", ".join(f"{name} {layers[name]['width'] / scale:g} um" for name in CHECKED_LAYERS))
    say(f"reading {arguments.cell_lef}")
    cell_tokens = lef_tokens(arguments.cell_lef)
    macros = {name: (start, end) for key, name, start, end in lef_blocks(cell_tokens, arguments.cell_lef)
              if key == "MACRO"}
    if not macros:
        raise CheckError(f"{arguments.cell_lef}: no MACRO")
    say(f"{len(macros)} cell masters")

    # Find the spare cells
    count, body = def_section(text, "COMPONENTS", path)
    if not count:
        raise CheckError(f"{path}: no COMPONENTS")
    found = len(re.findall(r"(?m)^[ \t]*-[ \t]", body))
    if found != count:
        raise CheckError(f"{path}: COMPONENTS declares {count} statements, {found} found")
    spares = []
    for match in re.finditer(r"(?m)^[ \t]*-[ \t]+(spare_g[0-9]+_\S*)[ \t]+(\S+)([^;]*);", body):
        name, master, rest = match.groups()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)", rest)
        if placed is None:
            raise CheckError(f"{path}: spare {name} is not placed")
        orient = placed.group(4)
        if orient not in ORIENTS:
            raise CheckError(f"{path}: spare {name} has orientation {orient}, not handled")
        if master not in macros:
            raise CheckError(f"{path}: spare {name} has unknown master {master}")
        spares.append((name, master, int(placed.group(2)), int(placed.group(3)), orient))
    if not spares:
        raise CheckError(f"{path}: no spare cells (instances named spare_gNNN_...)")
    named = len(re.findall(r"(?m)^[ \t]*-\s+spare_g[0-9]+_", body))
    if named != len(spares):
        raise CheckError(f"{path}: {named} spare components, only {len(spares)} read")
    groups = {re.match(r"spare_g[0-9]+", name).group(0) for name, *_ in spares}
    say(f"{count} components, {len(spares)} spare cells in {len(groups)} groups")

    # Place the spare pins
    masters = {}
    pins = []
    for name, master, x, y, orient in spares:
        if master not in masters:
            start, end = macros[master]
            masters[master] = read_macro(cell_tokens, start, end, master, vias, scale, arguments.cell_lef)
        (width, height), (origin_x, origin_y), master_pins = masters[master]
        for pin, shapes in master_pins.items():
            for form, layer, shape in shapes:
                if form == "rect":
                    moved = (shape[0] + origin_x, shape[1] + origin_y, shape[2] + origin_x, shape[3] + origin_y)
                    pins.append((name, pin, place_box(moved, width, height, orient, x, y), None))
                    continue
                polygon = []
                for point_x, point_y in shape:
                    placed_x, placed_y = place_point(point_x + origin_x, point_y + origin_y, width, height, orient)
                    polygon.append((placed_x + x, placed_y + y))
                xs = [point[0] for point in polygon]
                ys = [point[1] for point in polygon]
                pins.append((name, pin, (min(xs), min(ys), max(xs), max(ys)), polygon))
    say(f"{len(pins)} signal pin shapes on {len(spares)} spare cells of {len(masters)} masters")
    if arguments.blockages:
        covered = [box for name, pin, box, polygon in pins
                   if not (pin == "CLK" and SPARE_KIND.match(name).group(1) == "flop")]
        try:
            with open(arguments.blockages, "w") as handle:
                handle.writelines(f"    - LAYER {CHECKED_LAYERS[1]} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;\n"
                                  for box in covered)
        except OSError as error:
            raise CheckError(f"cannot write {arguments.blockages}: {error.strerror}")
        say(f"wrote {len(covered)} {CHECKED_LAYERS[1]} blockages over spare pins to {arguments.blockages}")

    # Read the vias and rules of the DEF
    count, body = def_section(text, "VIAS", path)
    vias = dict(vias)
    if count:
        vias.update(def_vias(count, body, path, layers))
    count, body = def_section(text, "NONDEFAULTRULES", path)
    rules = def_rules(count, body, path, layers) if count else {}
    say(f"{len(vias)} vias in all, {len(rules)} non-default rules")

    # Refuse clock nets in special wiring, which this check does not read
    count, body = def_section(text, "SPECIALNETS", path)
    if count and re.search(r"\+\s*USE\s+CLOCK\b", body):
        raise CheckError(f"{path}: a special net is on the clock, special wiring is not handled")

    # Collect the clock shapes
    count, body = def_section(text, "NETS", path)
    if not count:
        raise CheckError(f"{path}: no NETS")
    statements = def_statements(count, body, "NETS", path)
    del text, body
    router = Router(path, layers, vias)
    clock_use = re.compile(r"\+\s*USE\s+CLOCK\b")
    for statement in statements:
        if "CLOCK" in statement and clock_use.search(statement):
            router.net(statement, rules)
    if not router.nets:
        raise CheckError(f"{path}: no clock nets (+ USE CLOCK)")
    if not router.boxes:
        raise CheckError(f"{path}: no clock wiring on {' or '.join(CHECKED_LAYERS)}, the DEF is not routed")
    boxes = numpy.array(router.boxes, dtype=float)
    layer_of = numpy.array(router.layer_of, dtype=int)
    net_of = numpy.array(router.net_of, dtype=int)
    say(f"{count} nets, {len(router.nets)} on the clock ({router.unrouted} without wiring), " + ", ".join(
        f"{numpy.count_nonzero(layer_of == index)} shapes on {layer}" for index, layer in enumerate(CHECKED_LAYERS)))

    # Overlap the pin shapes of each spare with the clock shapes near it.
    # The spare flops' CLK pins are on the clock by design.
    left, bottom, right, top = boxes[:, 0], boxes[:, 1], boxes[:, 2], boxes[:, 3]
    by_instance = {}
    for entry in pins:
        by_instance.setdefault(entry[0], []).append(entry)
    violations = {}
    for instance, entries in by_instance.items():
        outline = (min(entry[2][0] for entry in entries), min(entry[2][1] for entry in entries),
                   max(entry[2][2] for entry in entries), max(entry[2][3] for entry in entries))
        near = numpy.nonzero((left < outline[2]) & (right > outline[0]) & (bottom < outline[3]) & (top > outline[1]))[0]
        if not len(near):
            continue
        for name, pin, box, polygon in entries:
            if pin == "CLK" and SPARE_KIND.match(name).group(1) == "flop":
                continue
            for shape in near:
                x0, y0, x1, y1 = boxes[shape]
                overlap = (max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3]))
                if overlap[2] <= overlap[0] or overlap[3] <= overlap[1]:
                    continue
                if polygon is not None:
                    area, overlap = clip_polygon(polygon, (x0, y0, x1, y1))
                    if area <= 0:
                        continue
                key = (name, pin, router.nets[net_of[shape]], CHECKED_LAYERS[layer_of[shape]])
                if key in violations:
                    known = violations[key]
                    overlap = (min(known[0], overlap[0]), min(known[1], overlap[1]),
                               max(known[2], overlap[2]), max(known[3], overlap[3]))
                violations[key] = overlap

    # Report each violation, then a count by spare kind, pin and layer
    digits = max(len(str(scale)) - 1, 0)
    lines = []
    kinds = {}
    for (name, pin, net, layer), box in sorted(violations.items()):
        corners = " ".join(f"{value / scale:.{digits}f}" for value in box)
        lines.append(f"{name} {pin} {net} {layer} {corners}")
        kind = (SPARE_KIND.match(name).group(1), pin, layer)
        kinds[kind] = kinds.get(kind, 0) + 1
    for line in lines:
        say(f"violation {line}")
    counts = [f"{kind} {pin} on {layer}: {number_found}" for (kind, pin, layer), number_found in sorted(kinds.items())]
    for line in counts:
        say(line)
    elapsed = time.time() - started
    scope = f"{len(spares)} spare cells, {len(router.nets)} clock nets, {elapsed:.1f} s"
    if violations:
        verdict = f"FAIL {len(violations)} clock wires over spare pins ({scope})"
    else:
        verdict = f"PASS no clock wire on {' or '.join(CHECKED_LAYERS)} over a spare pin ({scope})"
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write(f"# {path}\n# instance pin clock_net layer x0 y0 x1 y1 (um)\n")
                handle.writelines(line + "\n" for line in lines)
                handle.writelines(f"# {line}\n" for line in counts)
                handle.write(f"clock_spares: {verdict}\n")
        except OSError as error:
            raise CheckError(f"cannot write {arguments.report}: {error.strerror}")
    if arguments.nets:
        try:
            with open(arguments.nets, "w") as handle:
                handle.writelines(f"{net}\n" for net in sorted({key[2] for key in violations}))
        except OSError as error:
            raise CheckError(f"cannot write {arguments.nets}: {error.strerror}")
    say(verdict)
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL cannot check: {error}")
        sys.exit(2)
    except Exception as error:
        say(f"FAIL cannot check: {type(error).__name__}: {error}")
        sys.exit(2)
