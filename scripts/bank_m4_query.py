#!/usr/bin/env python3
"""Top M4 shapes at the line-store banks' pin edge."""

import argparse
import os
import sys
import time

ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ROUTING_OPTIONS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "PROPERTY",
               "SHIELDNET", "NONDEFAULTRULE", "VOLTAGE")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS", "SLOTS", "PINPROPERTIES",
                    "STYLES")
READ_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS")


class QueryError(Exception):
    pass


def log(message):
    print("bank m4: " + message, flush=True)


def um(value, scale):
    return "%.3f" % (value / scale)


# Rectangle arithmetic on (x1, y1, x2, y2)
def intersection(a, b):
    x1, y1 = max(a[0], b[0]), max(a[1], b[1])
    x2, y2 = min(a[2], b[2]), min(a[3], b[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


def subtract(a, b):
    overlap = intersection(a, b)
    if overlap is None:
        return [a]
    pieces = []
    if a[1] < overlap[1]:
        pieces.append((a[0], a[1], a[2], overlap[1]))
    if overlap[3] < a[3]:
        pieces.append((a[0], overlap[3], a[2], a[3]))
    if a[0] < overlap[0]:
        pieces.append((a[0], overlap[1], overlap[0], overlap[3]))
    if overlap[2] < a[2]:
        pieces.append((overlap[2], overlap[1], a[2], overlap[3]))
    return pieces


def subtract_all(pieces, cutters):
    for cutter in cutters:
        pieces = [piece for item in pieces for piece in subtract(item, cutter)]
    return pieces


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def orient_rect(rect, orientation, dx=0, dy=0):
    a, b, c, d = ORIENTATIONS[orientation]
    x1, y1 = a * rect[0] + b * rect[1], c * rect[0] + d * rect[1]
    x2, y2 = a * rect[2] + b * rect[3], c * rect[2] + d * rect[3]
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


class Placement:
    """Master to top transform of one DEF instance, whose location is the lower left of its rotated box."""

    def __init__(self, orientation, x, y, size):
        if orientation not in ORIENTATIONS:
            raise QueryError("unknown orientation %s" % orientation)
        self.orientation = orientation
        box = orient_rect((0, 0, size[0], size[1]), orientation)
        self.dx, self.dy = x - box[0], y - box[1]

    def to_top(self, rect):
        return orient_rect(rect, self.orientation, self.dx, self.dy)

    def to_master(self, rect):
        a, b, c, d = ORIENTATIONS[self.orientation]
        moved = (rect[0] - self.dx, rect[1] - self.dy, rect[2] - self.dx, rect[3] - self.dy)
        x1, y1 = a * moved[0] + c * moved[1], b * moved[0] + d * moved[1]
        x2, y2 = a * moved[2] + c * moved[3], b * moved[2] + d * moved[3]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# LEF reading
def lef_tokens(path):
    if not os.path.exists(path):
        raise QueryError("missing file %s" % path)
    with open(path) as stream:
        text = stream.read()
    tokens = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "#":
            end = text.find("\n", index)
            index = length if end < 0 else end
        elif char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise QueryError("%s: unterminated string" % path)
            tokens.append(text[index:end + 1])
            index = end + 1
        else:
            end = index
            while end < length and not text[end].isspace() and text[end] != '"':
                end += 1
            tokens.append(text[index:end])
            index = end
    return tokens


class TokenStream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def more(self):
        return self.index < len(self.tokens)

    def peek(self):
        if self.index >= len(self.tokens):
            raise QueryError("%s ends early" % self.path)
        return self.tokens[self.index]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return


def read_rect(words, path):
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4:
        raise QueryError("%s: unreadable RECT %s" % (path, " ".join(words)))
    x1, y1, x2, y2 = (float(value) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Lef:
    def __init__(self, path):
        self.path = path
        self.database = None
        self.use_min_spacing_obs = None
        self.layers = {}
        self.vias = {}
        self.macros = {}
        stream = TokenStream(lef_tokens(path), path)
        while stream.more():
            token = stream.take()
            if token == "UNITS":
                self.read_units(stream)
            elif token == "USEMINSPACING":
                words = stream.statement()
                if words[:1] == ["OBS"]:
                    self.use_min_spacing_obs = words[1]
            elif token == "LAYER":
                self.read_layer(stream)
            elif token == "VIA":
                self.read_via(stream)
            elif token == "MACRO":
                self.read_macro(stream)
            elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                stream.skip_block(stream.take())
            elif token in ("PROPERTYDEFINITIONS", "SPACING"):
                stream.skip_block(token)
            elif token == "END" and stream.peek() == "LIBRARY":
                break
            else:
                stream.statement()

    def read_units(self, stream):
        while True:
            words = stream.statement() if stream.peek() != "END" else None
            if words is None:
                stream.take()
                stream.take()
                return
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.database = int(float(words[2]))

    def read_layer(self, stream):
        name = stream.take()
        layer = {"type": None, "width": None, "spacing": [], "table": None, "extension": None}
        while True:
            if stream.peek() == "END":
                stream.take()
                if stream.take() != name:
                    raise QueryError("%s: layer %s does not end as it should" % (self.path, name))
                break
            words = stream.statement()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH":
                layer["width"] = float(words[1])
            elif words[0] == "SPACING":
                layer["spacing"].append((float(words[1]), words[2:]))
            elif words[0] == "WIREEXTENSION":
                layer["extension"] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                layer["table"] = self.read_spacing_table(name, words)
        self.layers[name] = layer

    def read_spacing_table(self, name, words):
        if words[1] != "PARALLELRUNLENGTH":
            raise QueryError("%s: spacing table of %s is of an unknown kind %s" % (self.path, name, words[1]))
        index = 2
        lengths = []
        while words[index] != "WIDTH":
            lengths.append(float(words[index]))
            index += 1
        rows = []
        while index < len(words):
            if words[index] != "WIDTH":
                raise QueryError("%s: unreadable spacing table of %s" % (self.path, name))
            width = float(words[index + 1])
            values = [float(value) for value in words[index + 2:index + 2 + len(lengths)]]
            rows.append((width, values))
            index += 2 + len(lengths)
        return {"lengths": lengths, "rows": rows}

    def read_via(self, stream):
        name = stream.take()
        via = {"layers": {}, "unread": []}
        layer = None
        while stream.peek() not in (";", "LAYER", "RECT", "POLYGON", "END", "RESISTANCE", "VIARULE", "PROPERTY"):
            stream.take()
        while True:
            if stream.peek() == "END":
                stream.take()
                if stream.take() != name:
                    raise QueryError("%s: via %s does not end as it should" % (self.path, name))
                break
            words = stream.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                via["layers"].setdefault(layer, [])
            elif words[0] == "RECT":
                via["layers"][layer].append(read_rect(words, self.path))
            elif words[0] in ("POLYGON", "VIARULE", "CUTSIZE", "LAYERS", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                via["unread"].append(words[0] if layer is None else "%s on %s" % (words[0], layer))
        self.vias[name] = via

    def read_macro(self, stream):
        name = stream.take()
        macro = {"size": None, "pins": {}, "obstructions": {}, "unread": []}
        while True:
            token = stream.peek()
            if token == "END":
                stream.take()
                if stream.take() != name:
                    raise QueryError("%s: macro %s does not end as it should" % (self.path, name))
                break
            if token == "PIN":
                stream.take()
                self.read_pin(stream, macro)
            elif token == "OBS":
                stream.take()
                self.read_shapes(stream, macro["obstructions"], macro)
            else:
                words = stream.statement()
                if words[:1] == ["SIZE"]:
                    macro["size"] = (float(words[1]), float(words[3]))
        self.macros[name] = macro

    def read_pin(self, stream, macro):
        name = stream.take()
        pin = {"use": "SIGNAL", "shapes": {}}
        while True:
            token = stream.peek()
            if token == "END":
                stream.take()
                if stream.take() != name:
                    raise QueryError("%s: pin %s does not end as it should" % (self.path, name))
                break
            if token == "PORT":
                stream.take()
                self.read_shapes(stream, pin["shapes"], macro)
            else:
                words = stream.statement()
                if words[:1] == ["USE"]:
                    pin["use"] = words[1]
        macro["pins"][name] = pin

    def read_shapes(self, stream, shapes, macro):
        layer = None
        while True:
            if stream.peek() == "END":
                stream.take()
                return
            words = stream.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, [])
                if len(words) > 2:
                    macro["unread"].append("%s on %s" % (" ".join(words[2:]), layer))
            elif words[0] == "RECT":
                shapes[layer].append(read_rect(words, self.path))
            elif words[0] in ("POLYGON", "VIA", "PATH"):
                macro["unread"].append("%s on %s" % (words[0], layer))


# DEF reading
def def_statements(path, counter):
    """Yield (section, tokens) for every statement, with None as section outside sections."""
    if not os.path.exists(path):
        raise QueryError("missing file %s" % path)
    section = None
    skipping = None
    ended = False
    buffer = []
    with open(path) as stream:
        for line in stream:
            counter[0] += 1
            if counter[0] % 500000 == 0:
                log("%d lines read (%s)" % (counter[0], section or skipping or "between sections"))
            if skipping is not None:
                if line.startswith("END " + skipping):
                    skipping = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None and not buffer:
                if words[0] in READ_SECTIONS:
                    section = words[0]
                    yield ("BEGIN", [section])
                    continue
                if words[0] in SKIPPED_SECTIONS:
                    skipping = words[0]
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if words[0] == "END" and len(words) > 1 and words[1] in READ_SECTIONS:
                    raise QueryError("%s line %d: END %s outside its section" % (path, counter[0], words[1]))
            if section is not None and not buffer and words[0] == "END":
                if words[1:2] != [section]:
                    raise QueryError("%s line %d: section %s ends with %s" % (path, counter[0], section, line.strip()))
                yield ("END", [section])
                section = None
                continue
            if words[0].startswith("#"):
                continue
            if ";" not in words:
                buffer.extend(words)
                continue
            for word in words:
                if word == ";":
                    yield (section, buffer)
                    buffer = []
                else:
                    buffer.append(word)
    if section is not None or skipping is not None or buffer:
        raise QueryError("%s ends inside %s" % (path, section or skipping or "a statement"))
    if not ended:
        raise QueryError("%s has no END DESIGN, so it may be cut short" % path)


def read_point(tokens, index, previous, path):
    """Read ( x y [extension] ) at index; return the point, its extension or None, and the next index."""
    if tokens[index] != "(":
        raise QueryError("%s: expected a point at %s" % (path, " ".join(tokens[index:index + 6])))
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise QueryError("%s: unreadable point %s" % (path, " ".join(tokens[index:end + 1])))
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


class Query:
    def __init__(self, arguments):
        self.arguments = arguments
        self.layer = arguments.layer
        self.started = time.time()

    # Kit and copy views
    def read_lefs(self):
        log("reading the technology LEF %s" % self.arguments.tech_lef)
        self.tech = Lef(self.arguments.tech_lef)
        if self.layer not in self.tech.layers or self.tech.layers[self.layer]["type"] != "ROUTING":
            raise QueryError("the technology LEF has no routing layer %s" % self.layer)
        log("reading the kit's bank view %s" % self.arguments.kit_lef)
        kit = Lef(self.arguments.kit_lef).macros.get(self.arguments.master)
        log("reading the router's copy %s" % self.arguments.copy_lef)
        copy = Lef(self.arguments.copy_lef).macros.get(self.arguments.master)
        if kit is None or copy is None:
            raise QueryError("%s is missing from the kit view or the copy" % self.arguments.master)
        for view, macro in (("kit view", kit), ("copy", copy)):
            if macro["unread"]:
                raise QueryError("the %s has shapes this query does not read: %s" % (view, ", ".join(macro["unread"])))
            if not macro["obstructions"].get(self.layer):
                raise QueryError("the %s has no %s obstruction" % (view, self.layer))
        if kit["size"] != copy["size"]:
            raise QueryError("the kit view is %s um and the copy %s um" % (kit["size"], copy["size"]))
        self.kit = kit
        self.copy = copy

    def to_dbu(self, value):
        scaled = value * self.scale
        if abs(scaled - round(scaled)) > 1e-6:
            raise QueryError("%.6f um is off the %d per um grid" % (value, self.scale))
        return int(round(scaled))

    def to_dbu_rect(self, rect):
        return tuple(self.to_dbu(value) for value in rect)

    def prepare_views(self):
        """Convert the views to DEF units and find the cleared strip and the spacing to the obstruction."""
        if self.tech.database is None or self.tech.database % self.scale:
            raise QueryError("the DEF's %d units per um do not divide the technology LEF's %s" % (
                self.scale, self.tech.database))
        self.size = (self.to_dbu(self.kit["size"][0]), self.to_dbu(self.kit["size"][1]))
        self.kit_obstruction = [self.to_dbu_rect(rect) for rect in self.kit["obstructions"][self.layer]]
        self.copy_obstruction = [self.to_dbu_rect(rect) for rect in self.copy["obstructions"][self.layer]]
        self.strip = subtract_all(list(self.kit_obstruction), self.copy_obstruction)
        beyond = subtract_all(list(self.copy_obstruction), self.kit_obstruction)
        if beyond:
            raise QueryError("the copy's %s obstruction reaches outside the kit view's" % self.layer)
        self.pins = {}
        for name, pin in self.kit["pins"].items():
            rects = [self.to_dbu_rect(rect) for rect in pin["shapes"].get(self.layer, [])]
            if rects:
                self.pins[name] = (pin["use"], rects)
        signal = [name for name, (use, _) in self.pins.items() if use not in ("POWER", "GROUND")]
        log("kit view %s: %.3f x %.3f um, %s obstruction %s, %d pins with %s shapes (%d signal)" % (
            self.arguments.master, self.kit["size"][0], self.kit["size"][1], self.layer,
            " ".join("(%s)" % " ".join(um(v, self.scale) for v in rect) for rect in self.kit_obstruction),
            len(self.pins), self.layer, len(signal)))
        log("copy: %s obstruction %s" % (self.layer, " ".join(
            "(%s)" % " ".join(um(v, self.scale) for v in rect) for rect in self.copy_obstruction)))
        box = bounding_box(self.kit_obstruction)
        if self.strip:
            log("cleared strip in master coordinates: %s" % " ".join(
                "(%s)" % " ".join(um(v, self.scale) for v in rect) for rect in self.strip))
            along = bounding_box(self.strip)
            what = "the cleared strip"
        else:
            # Without a strip the router read the kit view itself, and the signal pins mark the pin edge
            log("the copy's obstruction is the kit view's, so no strip was cleared and the pins give the pin edge")
            pin_rects = [rect for name in signal for rect in self.pins[name][1]]
            if not pin_rects:
                raise QueryError("the kit view has no %s signal pin to give the pin edge" % self.layer)
            along = bounding_box(pin_rects)
            what = "the signal pins"

        # Find the pin edge
        spans_height = along[2] - along[0] < along[3] - along[1]
        edges = [("x", spans_height and along[0] == box[0]), ("-x", spans_height and along[2] == box[2]),
                 ("y", not spans_height and along[1] == box[1]), ("-y", not spans_height and along[3] == box[3])]
        if self.strip:
            edges = [(edge, flag and (along[1] == box[1] and along[3] == box[3] if edge in ("x", "-x")
                                      else along[0] == box[0] and along[2] == box[2])) for edge, flag in edges]
        found = [edge for edge, flag in edges if flag]
        if len(found) != 1:
            raise QueryError("%s do not lie along exactly one edge of the kit view's obstruction" % what)
        self.edge = found[0]

        # Derive the spacing to the obstruction
        layer = self.tech.layers[self.layer]
        plain = [value for value, extra in layer["spacing"] if not extra]
        if not plain and layer["table"] is None:
            raise QueryError("the technology LEF gives %s no spacing" % self.layer)
        self.minimum_spacing = self.to_dbu(min(plain) if plain else layer["table"]["rows"][0][1][0])
        obstruction_width = min(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in self.kit["obstructions"][self.layer])
        if self.tech.use_min_spacing_obs == "ON" or layer["table"] is None:
            self.spacing = self.minimum_spacing
            reason = "USEMINSPACING OBS %s" % self.tech.use_min_spacing_obs
        else:
            row = [values for width, values in layer["table"]["rows"] if width <= obstruction_width + 1e-9][-1]
            self.spacing = max(self.minimum_spacing, self.to_dbu(max(row)))
            reason = "USEMINSPACING OBS %s, so the obstruction counts at its own width of %.3f um in the spacing table" % (
                self.tech.use_min_spacing_obs, obstruction_width)
        log("%s minimum spacing %s um; spacing to the obstruction %s um (%s)" % (
            self.layer, um(self.minimum_spacing, self.scale), um(self.spacing, self.scale), reason))

        # Wire widths and extensions
        self.default_width = self.to_dbu(layer["width"])
        self.widths = {}
        self.extensions = {}
        for name, entry in self.tech.layers.items():
            if entry["type"] == "ROUTING":
                self.widths[name] = self.to_dbu(entry["width"])
                self.extensions[name] = None if entry["extension"] is None else self.to_dbu(entry["extension"])

        # Tech vias
        self.vias = {}
        for name, via in self.tech.vias.items():
            self.vias[name] = self.via_entry(name, via["layers"], via["unread"], lef=True)

    def via_entry(self, name, layers, unread, lef):
        """Keep a via's routing layers and its shapes on the queried layer in DEF units."""
        routing = [layer for layer in layers if self.tech.layers.get(layer, {}).get("type") == "ROUTING"]
        unknown = [layer for layer in layers if layer not in self.tech.layers]
        shapes = layers.get(self.layer, [])
        if lef:
            shapes = [self.to_dbu_rect(rect) for rect in shapes]
        return {"routing": routing, "shapes": shapes, "unread": unread, "unknown": unknown}

    def via(self, name):
        entry = self.vias.get(name)
        if entry is None:
            raise QueryError("unknown via %s" % name)
        if entry["unknown"]:
            raise QueryError("via %s uses unknown layers %s" % (name, " ".join(entry["unknown"])))
        if entry["unread"]:
            raise QueryError("via %s has parts this query does not read: %s" % (name, ", ".join(entry["unread"])))
        return entry

    # DEF sections
    def read_def_via(self, tokens):
        name = tokens[1]
        layers = {}
        unread = []
        generated = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise QueryError("via %s: unreadable at %s" % (name, " ".join(tokens[index:index + 4])))
            keyword = tokens[index + 1]
            index += 2
            if keyword == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                first, _, index = read_point(tokens, index, (0, 0), name)
                second, _, index = read_point(tokens, index, (0, 0), name)
                layers.setdefault(layer, []).append((min(first[0], second[0]), min(first[1], second[1]),
                                                     max(first[0], second[0]), max(first[1], second[1])))
            elif keyword == "POLYGON":
                layer = tokens[index]
                layers.setdefault(layer, [])
                unread.append("POLYGON on %s" % layer)
                index += 1
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                generated[keyword] = values
        if generated:
            self.generate_via(name, generated, layers, unread)
        self.vias[name] = self.via_entry(name, layers, unread, lef=False)

    def generate_via(self, name, rule, layers, unread):
        """Draw the metal of a via given by a via rule: the cut array grown by the enclosure and moved by the offsets."""
        for needed in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if needed not in rule:
                raise QueryError("via %s has no %s" % (name, needed))
        known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}
        for keyword in rule:
            if keyword not in known:
                unread.append(keyword)
        bottom, cut, top = rule["LAYERS"]
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                        (top, top_x, top_y, offsets[2], offsets[3])):
            center_x, center_y = origin_x + shift_x, origin_y + shift_y
            layers.setdefault(layer, []).append((center_x - half_x - grow_x, center_y - half_y - grow_y,
                                                 center_x + half_x + grow_x, center_y + half_y + grow_y))
        layers.setdefault(cut, [])

    def read_rule(self, tokens):
        name = tokens[1]
        rule = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                entry = {}
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    entry[tokens[index]] = int(tokens[index + 1])
                    index += 2
                rule[layer] = entry
            else:
                index += 1
        self.rules[name] = rule

    def read_component(self, tokens):
        if len(tokens) < 3 or tokens[2] != self.arguments.master:
            return
        name = tokens[1]
        for index in range(3, len(tokens) - 5):
            if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "FIRM"):
                point, _, after = read_point(tokens, index + 2, (0, 0), name)
                placement = Placement(tokens[after], point[0], point[1], self.size)
                self.banks.append({"name": name, "orientation": tokens[after], "placement": placement})
                return
        raise QueryError("bank %s is not placed" % name)

    def finish_banks(self):
        if not self.banks:
            raise QueryError("no placed %s in %s" % (self.arguments.master, self.arguments.def_file))
        self.window = None
        for bank in self.banks:
            placement = bank["placement"]
            obstruction = [placement.to_top(rect) for rect in self.kit_obstruction]
            box = bounding_box(obstruction)
            reach = self.spacing
            bank["window"] = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
            bank["strip"] = bounding_box([placement.to_top(rect) for rect in self.strip]) if self.strip else None
            bank["shapes"] = []
            if self.window is None:
                self.window = bank["window"]
            else:
                self.window = bounding_box([self.window, bank["window"]])
        log("%d placed %s banks; shapes are kept within %s um of their %s obstruction" % (
            len(self.banks), self.arguments.master, um(self.spacing, self.scale), self.layer))

    def keep(self, rect, net, kind):
        """Keep a shape on the queried layer that comes near a bank."""
        self.shape_count += 1
        window = self.window
        if rect[2] < window[0] or rect[0] > window[2] or rect[3] < window[1] or rect[1] > window[3]:
            return
        for bank in self.banks:
            if touches(rect, bank["window"]):
                bank["shapes"].append((rect, net, kind))

    def read_port(self, tokens):
        """Keep the queried layer's shapes of a top pin, port by port."""
        net = tokens[1]
        for index in range(2, len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "NET":
                net = tokens[index + 2]
                break
        ports = [[]]
        placements = [None]
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            keyword = tokens[index + 1]
            if keyword == "PORT":
                ports.append([])
                placements.append(None)
                index += 2
            elif keyword in ("LAYER", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = read_point(tokens, index, points[-1] if points else (0, 0), net)
                    points.append(point)
                if layer == self.layer:
                    if keyword == "POLYGON":
                        raise QueryError("pin %s has a %s polygon, which this query does not read" % (tokens[1], layer))
                    ports[-1].append((min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                                      max(points[0][0], points[1][0]), max(points[0][1], points[1][1])))
            elif keyword == "VIA":
                entry = self.via(tokens[index + 2])
                index += 3
                while tokens[index] == "MASK":
                    index += 2
                point, _, index = read_point(tokens, index, (0, 0), net)
                ports[-1].extend((r[0] + point[0], r[1] + point[1], r[2] + point[0], r[3] + point[1])
                                 for r in entry["shapes"])
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point, _, index = read_point(tokens, index + 2, (0, 0), net)
                placements[-1] = (point, tokens[index])
                index += 1
            else:
                index += 2
        for shapes, placement in zip(ports, placements):
            if not shapes:
                continue
            if placement is None:
                self.unplaced_ports += 1
                continue
            (x, y), orientation = placement
            if orientation not in ORIENTATIONS:
                raise QueryError("pin %s has an unknown orientation %s" % (tokens[1], orientation))
            for rect in shapes:
                self.keep(orient_rect(rect, orientation, x, y), net, "top pin")

    def read_connections(self, tokens, net, special):
        index = 2
        terminals = 0
        at_bank = False
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            instance, pin = tokens[index + 1], tokens[index + 2]
            terminals += 1
            if instance == "*":
                if special:
                    self.supply_pins[pin] = net
            elif instance in self.bank_names:
                self.pin_nets[(instance, pin)] = net
                at_bank = True
            index = end + 1
        if at_bank:
            self.net_terminals[net] = terminals
        return index

    def read_net(self, tokens, special):
        """Keep the queried layer's wires and via parts of one net or special net."""
        net = tokens[1]
        index = self.read_connections(tokens, net, special)
        rule = None
        for position in range(index, len(tokens) - 2):
            if tokens[position] == "+" and tokens[position + 1] == "NONDEFAULTRULE":
                rule = tokens[position + 2]
        if rule is not None and rule not in self.rules:
            raise QueryError("net %s uses the unknown rule %s" % (net, rule))
        while index < len(tokens):
            if tokens[index] != "+":
                raise QueryError("net %s: unreadable at %s" % (net, " ".join(tokens[index:index + 6])))
            keyword = tokens[index + 1]
            if keyword in ROUTING_OPTIONS:
                index = self.read_wiring(tokens, index + 2, net, special, rule)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                index = self.read_special_shape(tokens, index + 1, net)
            elif special and keyword == "SHIELD":
                index = self.read_wiring(tokens, index + 3, net, special, rule)
            elif keyword in NET_OPTIONS:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise QueryError("net %s has + %s, which this query does not read" % (net, keyword))

    def read_special_shape(self, tokens, index, net):
        keyword = tokens[index]
        if keyword == "VIA":
            entry = self.via(tokens[index + 1])
            index += 2
            orientation = "N"
            if tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                point, _, index = read_point(tokens, index, (0, 0), net)
                for rect in entry["shapes"]:
                    self.keep(orient_rect(rect, orientation, point[0], point[1]), net, "supply via")
            return index
        layer = tokens[index + 1]
        self.check_layer(layer, net)
        index += 2
        while tokens[index] == "+" and tokens[index + 1] == "MASK":
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            point, _, index = read_point(tokens, index, points[-1] if points else (0, 0), net)
            points.append(point)
        if layer == self.layer:
            if keyword == "POLYGON":
                raise QueryError("special net %s has a %s polygon, which this query does not read" % (net, layer))
            self.keep((min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                       max(points[0][0], points[1][0]), max(points[0][1], points[1][1])), net, "supply shape")
        return index

    def check_layer(self, layer, net):
        if layer not in self.tech.layers:
            raise QueryError("net %s uses the unknown layer %s" % (net, layer))

    def read_wiring(self, tokens, index, net, special, rule):
        """Read the wiring after ROUTED, FIXED, COVER or NOSHIELD up to the next net option."""
        count = len(tokens)
        while True:
            layer = tokens[index]
            self.check_layer(layer, net)
            if self.tech.layers[layer]["type"] != "ROUTING":
                raise QueryError("net %s routes on %s, which is no routing layer" % (net, layer))
            index += 1
            width = None
            extension = None
            if special:
                width = int(tokens[index])
                extension = 0
                index += 1
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    if tokens[index + 1] == "STYLE":
                        raise QueryError("special net %s uses a wire style, which this query does not read" % net)
                    index += 3
            else:
                wire_rule = rule
                if tokens[index] == "TAPER":
                    wire_rule = None
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    wire_rule = tokens[index + 1]
                    if wire_rule not in self.rules:
                        raise QueryError("net %s uses the unknown rule %s" % (net, wire_rule))
                    index += 2
                if tokens[index] == "STYLE":
                    raise QueryError("net %s uses a wire style, which this query does not read" % net)
                width, extension = self.wire_size(layer, wire_rule)
            previous = None
            while index < count:
                token = tokens[index]
                if token == "NEW" or token == "+":
                    break
                if token == "MASK":
                    index += 2
                    continue
                if token == "(":
                    point, point_extension, index = read_point(tokens, index, previous or (0, 0), net)
                    end_extension = extension if point_extension is None else point_extension
                    if previous is not None and layer == self.layer:
                        self.keep_wire(previous, point, width, start_extension, end_extension, net, special)
                    previous, start_extension = point, end_extension
                elif token == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 6]]
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                        raise QueryError("net %s: unreadable RECT %s" % (net, " ".join(tokens[index:index + 7])))
                    if layer == self.layer:
                        self.keep((previous[0] + min(values[0], values[2]), previous[1] + min(values[1], values[3]),
                                   previous[0] + max(values[0], values[2]), previous[1] + max(values[1], values[3])),
                                  net, "patch")
                    index += 7
                elif token == "VIRTUAL":
                    point, _, index = read_point(tokens, index + 1, previous or (0, 0), net)
                    previous, start_extension = point, extension
                else:
                    if previous is None:
                        raise QueryError("net %s: via %s has no point" % (net, token))
                    entry = self.via(token)
                    index += 1
                    orientation = "N"
                    if index < count and tokens[index] in ORIENTATIONS:
                        orientation = tokens[index]
                        index += 1
                    places = [previous]
                    if special and index < count and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        places = [(previous[0] + i * step_x, previous[1] + j * step_y)
                                  for i in range(columns) for j in range(rows)]
                        index += 7
                    kind = "supply via" if special else "via"
                    for place in places:
                        for rect in entry["shapes"]:
                            self.keep(orient_rect(rect, orientation, place[0], place[1]), net, kind)
                    if layer not in entry["routing"] or len(entry["routing"]) != 2:
                        raise QueryError("net %s: via %s does not join %s to another layer" % (net, token, layer))
                    layer = [other for other in entry["routing"] if other != layer][0]
                    if not special:
                        width, extension = self.wire_size(layer, wire_rule)
                    start_extension = extension
            if index >= count or tokens[index] == "+":
                return index
            index += 1

    def wire_size(self, layer, rule):
        width = self.widths[layer]
        extension = self.extensions[layer]
        if rule is not None and layer in self.rules[rule]:
            width = self.rules[rule][layer].get("WIDTH", width)
            extension = self.rules[rule][layer].get("WIREEXT", extension)
        return width, (width / 2 if extension is None else extension)

    def keep_wire(self, start, end, width, start_extension, end_extension, net, special):
        half = width / 2
        kind = "supply wire" if special else "wire"
        if start[1] == end[1]:
            if start[0] <= end[0]:
                rect = (start[0] - start_extension, start[1] - half, end[0] + end_extension, start[1] + half)
            else:
                rect = (end[0] - end_extension, start[1] - half, start[0] + start_extension, start[1] + half)
            if start[0] == end[0]:
                grow = max(half, start_extension, end_extension)
                rect = (start[0] - grow, start[1] - grow, start[0] + grow, start[1] + grow)
        elif start[0] == end[0]:
            if start[1] <= end[1]:
                rect = (start[0] - half, start[1] - start_extension, start[0] + half, end[1] + end_extension)
            else:
                rect = (start[0] - half, end[1] - end_extension, start[0] + half, start[1] + start_extension)
        else:
            raise QueryError("net %s has a diagonal %s wire from %s to %s" % (net, self.layer, start, end))
        self.keep(rect, net, kind)

    def read_fill(self, tokens):
        if tokens[1] == "LAYER":
            layer = tokens[2]
            self.check_layer(layer, "fill")
            index = 3
            while tokens[index] == "+":
                index += 2 if tokens[index + 1] == "OPC" else 3
            if layer != self.layer:
                return
            while index < len(tokens):
                if tokens[index] == "POLYGON":
                    raise QueryError("a %s fill polygon, which this query does not read" % layer)
                if tokens[index] != "RECT":
                    raise QueryError("fill: unreadable at %s" % " ".join(tokens[index:index + 4]))
                first, _, index = read_point(tokens, index + 1, (0, 0), "fill")
                second, _, index = read_point(tokens, index, first, "fill")
                self.keep((min(first[0], second[0]), min(first[1], second[1]),
                           max(first[0], second[0]), max(first[1], second[1])), "(fill)", "fill")
        elif tokens[1] == "VIA":
            entry = self.via(tokens[2])
            index = 3
            while tokens[index] == "+":
                index += 2 if tokens[index + 1] == "OPC" else 3
            while index < len(tokens) and tokens[index] == "(":
                point, _, index = read_point(tokens, index, (0, 0), "fill")
                for rect in entry["shapes"]:
                    self.keep((rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1]),
                              "(fill)", "fill")
        else:
            raise QueryError("fill: unreadable statement %s" % " ".join(tokens[:4]))

    def read_def(self):
        path = self.arguments.def_file
        log("reading %s" % path)
        self.scale = None
        self.rules = {}
        self.banks = []
        self.bank_names = set()
        self.pin_nets = {}
        self.supply_pins = {}
        self.net_terminals = {}
        self.shape_count = 0
        self.unplaced_ports = 0
        self.net_count = {"NETS": 0, "SPECIALNETS": 0}
        counter = [0]
        seen = set()
        for section, tokens in def_statements(path, counter):
            if section == "BEGIN":
                name = tokens[0]
                seen.add(name)
                if self.scale is None:
                    raise QueryError("%s has no UNITS before %s" % (path, name))
                if name in ("PINS", "SPECIALNETS", "NETS", "FILLS") and "COMPONENTS" not in seen:
                    raise QueryError("%s has %s before COMPONENTS" % (path, name))
                if name == "VIAS" and "COMPONENTS" in seen:
                    raise QueryError("%s has VIAS after COMPONENTS" % path)
                log("section %s at line %d" % (name, counter[0]))
                continue
            if section == "END":
                if tokens[0] == "COMPONENTS":
                    self.finish_banks()
                    self.bank_names = {bank["name"] for bank in self.banks}
                continue
            if section is None:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.scale = int(tokens[3])
                    self.prepare_views()
                continue
            if section == "VIAS":
                self.read_def_via(tokens)
            elif section == "NONDEFAULTRULES":
                self.read_rule(tokens)
            elif section == "COMPONENTS":
                self.read_component(tokens)
            elif section == "PINS":
                self.read_port(tokens)
            elif section in ("NETS", "SPECIALNETS"):
                self.net_count[section] += 1
                self.read_net(tokens, section == "SPECIALNETS")
            elif section == "FILLS":
                self.read_fill(tokens)
        for needed in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if needed not in seen:
                raise QueryError("%s has no %s section" % (path, needed))
        log("read %d lines, %d nets, %d special nets and %d %s shapes in %.0f s" % (
            counter[0], self.net_count["NETS"], self.net_count["SPECIALNETS"], self.shape_count, self.layer,
            time.time() - self.started))

    # Classes
    def classify(self):
        self.findings = []
        for number, bank in enumerate(self.banks):
            placement = bank["placement"]
            name = bank["name"]
            nets = {}
            for pin, (use, rects) in self.pins.items():
                net = self.pin_nets.get((name, pin))
                if net is None and use in ("POWER", "GROUND"):
                    net = self.supply_pins.get(pin)
                if net is not None:
                    nets.setdefault(net, []).extend(rects)
            counts = {"strip": 0, "a": 0, "b": 0, "c": 0, "b wire": 0, "b patch": 0, "b via": 0, "b supply": 0,
                      "b top pin": 0, "b fill": 0, "depth": 0, "copy gap": None, "inside copy": 0, "a line": 0}
            reached = set()
            for rect, net, kind in bank["shapes"]:
                shape = placement.to_master(rect)
                if any(intersection(shape, strip) for strip in self.strip):
                    counts["strip"] += 1
                own = nets.get(net, [])
                for pin_rect in own:
                    if touches(shape, pin_rect):
                        reached.add((net, pin_rect))
                overlaps = [piece for piece in (intersection(shape, rect) for rect in self.kit_obstruction) if piece]
                if overlaps:
                    rest = subtract_all(overlaps, own)
                    if not rest:
                        counts["a"] += 1
                        continue
                    depth = self.depth(rest)
                    beyond = subtract_all(rest, self.strip)
                    others = sorted({pin for pin, (_, rects) in self.pins.items() for r in rects
                                     if intersection(shape, r) and r not in own})
                    on_pin = any(intersection(shape, r) for r in own)
                    counts["b"] += 1
                    counts["b supply" if kind.startswith("supply") else "b " + kind] += 1
                    counts["depth"] = max(counts["depth"], depth)
                    note = "overhangs its own pin" if on_pin else "off its pins" if own else "net not on this bank"
                    if others:
                        note += ", over pins %s" % " ".join(others[:4])
                    if beyond:
                        note += ", also inside the copy's obstruction"
                        counts["inside copy"] += 1
                    else:
                        copy_gap = min(distance(shape, rect) for rect in self.copy_obstruction)
                        if counts["copy gap"] is None or copy_gap < counts["copy gap"]:
                            counts["copy gap"] = copy_gap
                    self.findings.append({"class": "b", "bank": number, "kind": kind, "net": net, "rect": rect,
                                          "measure": depth, "note": note})
                else:
                    gap = min(distance(shape, rect) for rect in self.kit_obstruction)
                    if gap < self.spacing and any(self.in_line(shape, pin_rect) for pin_rect in own):
                        counts["a line"] += 1
                        continue
                    copy_gap = min(distance(shape, rect) for rect in self.copy_obstruction)
                    if counts["copy gap"] is None or copy_gap < counts["copy gap"]:
                        counts["copy gap"] = copy_gap
                    if gap < self.spacing:
                        counts["c"] += 1
                        note = "net of this bank, " if own else "net not on this bank, "
                        note += "also within %s um of the copy's obstruction" % um(self.spacing, self.scale) \
                            if copy_gap < self.spacing else "near the cleared strip only"
                        if gap < self.minimum_spacing:
                            note += ", under the minimum spacing"
                        self.findings.append({"class": "c", "bank": number, "kind": kind, "net": net, "rect": rect,
                                              "measure": gap, "note": note})
            connected = [(net, r) for (instance, pin), net in self.pin_nets.items()
                         if instance == name and self.net_terminals.get(net, 0) > 1
                         for r in self.pins.get(pin, (None, []))[1]]
            missing = [(net, r) for net, r in connected if (net, r) not in reached]
            bank["single"] = sum(1 for (instance, pin), net in self.pin_nets.items()
                                 if instance == name and self.net_terminals.get(net, 0) == 1)
            bank["connected"] = len(connected)
            bank["missing"] = missing
            bank["counts"] = counts
            if connected and len(missing) == len(connected):
                raise QueryError("no %s shape of any net reaches a pin of %s, so the bank's placement is misread" % (
                    self.layer, name))

    def in_line(self, shape, pin_rect):
        """A shape outside the edge that lies within its own pin's span along the edge faces only that pin."""
        if self.edge in ("x", "-x"):
            return pin_rect[1] <= shape[1] and shape[3] <= pin_rect[3]
        return pin_rect[0] <= shape[0] and shape[2] <= pin_rect[2]

    def depth(self, rects):
        """Distance from the pin edge to the far side of the offending part, in DEF units."""
        box = bounding_box(self.kit_obstruction)
        far = bounding_box(rects)
        if self.edge == "x":
            return far[2] - box[0]
        if self.edge == "-x":
            return box[2] - far[0]
        if self.edge == "y":
            return far[3] - box[1]
        return box[3] - far[1]

    # Report
    def report(self):
        scale = self.scale
        print()
        print("Banks (strip and shapes in top coordinates, um)")
        header = "%-2s %-45s %-3s %-31s %5s %5s %5s %6s %6s %5s %6s %5s %7s %7s"
        print(header % ("#", "bank", "ori", "cleared strip", "strip", "a", "b", "b wire", "b patch", "b via", "b sup",
                        "c", "b depth", "pins"))
        totals = {}
        for number, bank in enumerate(self.banks):
            counts = bank["counts"]
            strip = bank["strip"]
            for key, value in counts.items():
                if key == "copy gap":
                    if value is not None and (totals.get(key) is None or value < totals[key]):
                        totals[key] = value
                elif key == "depth":
                    totals[key] = max(totals.get(key, 0), value)
                else:
                    totals[key] = totals.get(key, 0) + value
            print(header % (number, bank["name"].replace("\\", ""), bank["orientation"],
                            "%s %s %s %s" % tuple(um(v, scale) for v in strip) if strip else "none",
                            counts["strip"], counts["a"],
                            counts["b"], counts["b wire"], counts["b patch"], counts["b via"], counts["b supply"],
                            counts["c"], um(counts["depth"], scale) if counts["b"] else "-",
                            "%d/%d" % (bank["connected"] - len(bank["missing"]), bank["connected"])))
        print("(pins: routed signal pin shapes that an M4 shape of their own net reaches, of all routed ones)")
        print()
        print("Totals over %d banks" % len(self.banks))
        print("  shapes in the cleared strips: %d" % totals["strip"])
        print("  class a, on a pin of its own net: %d" % totals["a"])
        print("  class a, outside the pin edge in line with a pin of its own net, within %s um of the obstruction: %d" % (
            um(self.spacing, scale), totals["a line"]))
        print("  class b, over the kit view's obstruction off its own pins: %d (wires %d, patches %d, vias %d, "
              "supply %d, top pins %d, fill %d), deepest %s um from the pin edge" % (
                  totals["b"], totals["b wire"], totals["b patch"], totals["b via"], totals["b supply"],
                  totals["b top pin"], totals["b fill"], um(totals["depth"], scale)))
        print("  class b shapes that reach past the strip into the copy's obstruction: %d" % totals["inside copy"])
        print("  class c, outside the obstruction but closer than %s um to it: %d" % (
            um(self.spacing, scale), totals["c"]))
        under = sum(1 for finding in self.findings if finding["class"] == "c" and finding["measure"] < self.minimum_spacing)
        print("  class c closer than the minimum spacing %s um: %d" % (um(self.minimum_spacing, scale), under))
        if totals.get("copy gap") is not None:
            print("  closest approach of a shape outside it to the copy's obstruction: %s um" % um(totals["copy gap"], scale))
        missing = sum(len(bank["missing"]) for bank in self.banks)
        connected = sum(bank["connected"] for bank in self.banks)
        single = sum(bank["single"] for bank in self.banks)
        print("  routed signal pin shapes of the banks with no %s shape of their net on them: %d of %d" % (
            self.layer, missing, connected))
        print("  bank pins on nets with no other terminal, so unrouted: %d" % single)
        if self.unplaced_ports:
            print("  unplaced top pin ports with %s shapes, not queried: %d" % (self.layer, self.unplaced_ports))

        # Summarize class b by net and by depth
        b_findings = [finding for finding in self.findings if finding["class"] == "b"]
        if b_findings:
            nets = {}
            depths = {}
            notes = {}
            for finding in b_findings:
                nets[finding["net"]] = nets.get(finding["net"], 0) + 1
                key = um(finding["measure"], scale)
                depths[key] = depths.get(key, 0) + 1
                kind_note = "%s, %s" % (finding["kind"], finding["note"])
                notes[kind_note] = notes.get(kind_note, 0) + 1
            print()
            print("Class b by kind (%d nets)" % len(nets))
            for note, count in sorted(notes.items(), key=lambda item: -item[1]):
                print("  %6d  %s" % (count, note))
            print("Class b by depth into the obstruction from the pin edge (um)")
            for key, count in sorted(depths.items(), key=lambda item: -float(item[0])):
                print("  %8s  %6d" % (key, count))

        # List the worst examples
        examples = self.arguments.examples
        for kind, title, order in (("b", "Deepest class b shapes", lambda f: (-f["measure"], f["net"])),
                                   ("c", "Closest class c shapes", lambda f: (f["measure"], f["net"]))):
            chosen = sorted((f for f in self.findings if f["class"] == kind), key=order)[:examples]
            if not chosen:
                continue
            print()
            print(title + " (top coordinates in um)")
            for finding in chosen:
                print("  " + self.describe(finding))
        if self.arguments.listing:
            with open(self.arguments.listing, "w") as stream:
                for finding in sorted(self.findings, key=lambda f: (f["class"], f["bank"], f["rect"])):
                    stream.write(self.describe(finding) + "\n")
            log("wrote every class b and c shape to %s" % self.arguments.listing)
        totals["missing"] = missing
        return totals

    def describe(self, finding):
        scale = self.scale
        measure = "depth" if finding["class"] == "b" else "gap"
        return "%s bank %d %-12s %-40s (%s %s) (%s %s) %s %s um, %s" % (
            finding["class"], finding["bank"], finding["kind"], finding["net"].replace("\\", ""),
            um(finding["rect"][0], scale), um(finding["rect"][1], scale), um(finding["rect"][2], scale),
            um(finding["rect"][3], scale), measure, um(finding["measure"], scale), finding["note"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--copy-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--master", default="fakeram_256x128")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--examples", type=int, default=12)
    parser.add_argument("--listing", help="write every class b and c shape to this file")
    arguments = parser.parse_args()
    query = Query(arguments)
    try:
        query.read_lefs()
        query.read_def()
        log("classifying the shapes near %d banks" % len(query.banks))
        query.classify()
        totals = query.report()
    except QueryError as error:
        print("ERROR bank m4 query: %s" % error, flush=True)
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print("ERROR bank m4 query: unreadable input (%s: %s)" % (type(error).__name__, error), flush=True)
        return 2
    elapsed = time.time() - query.started
    print()
    if totals["missing"]:
        print("ERROR bank m4 query: %d routed bank pins have no %s shape of their net, so the query cannot account "
              "for how they are reached (%.0f s)" % (totals["missing"], arguments.layer, elapsed))
        return 2
    if totals["b"] or totals["c"]:
        print("FAIL bank M4 query: %d class b and %d class c shapes against the kit view (%.0f s)" % (
            totals["b"], totals["c"], elapsed))
        return 1
    print("PASS bank M4 query: no class b or c shape against the kit view (%.0f s)" % elapsed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
