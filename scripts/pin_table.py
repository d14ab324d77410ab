#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_table.py   Pin, supply and obstruction tables from a LEF
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from decimal import Decimal, InvalidOperation

SIDES = ("west", "north", "east", "south")
ZERO = Decimal(0)


class LefError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading the LEF
# ----------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.line()
        raise LefError("%s:%d: %s" % (self.path, line, message))

    def done(self):
        return self.index >= len(self.tokens)

    def peek(self):
        if self.done():
            self.fail("unexpected end of file")
        return self.tokens[self.index][0]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def line(self):
        if not self.tokens:
            return 0
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail("expected '%s', found '%s'" % (word, found))

    def number(self):
        word = self.take()
        try:
            return Decimal(word)
        except InvalidOperation:
            self.fail("expected a number, found '%s'" % word)

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return words

    def word_statement(self, keyword):
        words = self.statement()
        if len(words) != 1:
            self.fail("%s takes one word, found %d" % (keyword, len(words)))
        return words[0]

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and (name == "" or self.peek() == name):
                if name:
                    self.take()
                return


def read_geometry(reader, owner):
    shapes = []
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            return shapes
        line = reader.line()
        reader.take()
        if word == "LAYER":
            layer = reader.take()
            reader.statement()
        elif word == "RECT":
            if layer is None:
                reader.fail("RECT before any LAYER in %s" % owner, line)
            if reader.peek() == "MASK":
                reader.take()
                reader.take()
            corners = [reader.number() for _ in range(4)]
            reader.expect(";")
            x1, y1, x2, y2 = corners
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word == "POLYGON":
            if layer is None:
                reader.fail("POLYGON before any LAYER in %s" % owner, line)
            values = reader.statement()
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                points = [Decimal(value) for value in values]
            except InvalidOperation:
                reader.fail("POLYGON in %s holds a word that is no number" % owner, line)
            if len(points) < 6 or len(points) % 2:
                reader.fail("POLYGON in %s needs three points or more" % owner, line)
            xs = points[0::2]
            ys = points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word in ("VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH", "PATH", "CLASS"):
            reader.statement()
        else:
            reader.fail("unexpected '%s' in %s" % (word, owner), line)


def read_pin(reader, name, line):
    pin = {"name": name, "use": "SIGNAL", "shapes": [], "line": line}
    while True:
        word = reader.take()
        if word == "END":
            if reader.take() != name:
                reader.fail("pin %s is closed by another name" % name)
            return pin
        if word == "PORT":
            if reader.peek() == "CLASS":
                reader.take()
                reader.statement()
            pin["shapes"].extend(read_geometry(reader, "pin " + name))
        elif word == "USE":
            pin["use"] = reader.word_statement(word)
        elif word in ("DIRECTION", "PROPERTY", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                      "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAPARTIALMETALSIDEAREA",
                      "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                      "TAPERRULE"):
            reader.statement()
        else:
            reader.fail("unexpected '%s' in pin %s" % (word, name))


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (ZERO, ZERO), "pins": [], "obstructions": []}
    while True:
        word = reader.take()
        if word == "END":
            if reader.take() != name:
                reader.fail("macro %s is closed by another name" % name)
            return macro
        if word == "PIN":
            line = reader.line()
            macro["pins"].append(read_pin(reader, reader.take(), line))
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(reader, "OBS"))
        elif word == "SIZE":
            width = reader.number()
            reader.expect("BY")
            height = reader.number()
            reader.expect(";")
            macro["size"] = (width, height)
        elif word == "ORIGIN":
            x = reader.number()
            y = reader.number()
            reader.expect(";")
            macro["origin"] = (x, y)
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK",
                      "PROPERTY"):
            reader.statement()
        elif word == "DENSITY":
            reader.skip_block("")
        else:
            reader.fail("unexpected '%s' in macro %s" % (word, name))


def read_lef(path):
    with open(path) as source:
        text = source.read()
    reader = Reader(tokenize(text), path)
    macros = []
    busbits = "[]"
    while not reader.done():
        word = reader.take()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.take()))
        elif word == "BUSBITCHARS":
            busbits = reader.word_statement(word).strip('"')
            if len(busbits) != 2:
                reader.fail("BUSBITCHARS needs two characters")
        elif word in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING"):
            reader.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "END":
            if reader.take() != "LIBRARY":
                reader.fail("END outside a macro")
            if not reader.done():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail("unexpected '%s' at the top level" % word)
    return macros, busbits


# ----------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------

def edge_of(pin, width, height):
    edges = set()
    found = []
    for shape in pin["shapes"]:
        layer, x1, y1, x2, y2 = shape
        touches = []
        if x1 == 0:
            touches.append("west")
        if x2 == width:
            touches.append("east")
        if y1 == 0:
            touches.append("south")
        if y2 == height:
            touches.append("north")
        if touches:
            edges.update(touches)
            found.append(shape)
    if not edges:
        raise LefError("pin %s (line %d) is on no edge of the %s by %s outline"
                       % (pin["name"], pin["line"], width, height))
    if len(edges) > 1:
        raise LefError("pin %s (line %d) touches more than one edge: %s"
                       % (pin["name"], pin["line"], ", ".join(sorted(edges))))
    side = edges.pop()
    layers = sorted(set(shape[0] for shape in found))
    x1 = min(shape[1] for shape in found)
    y1 = min(shape[2] for shape in found)
    x2 = max(shape[3] for shape in found)
    y2 = max(shape[4] for shape in found)
    if side in ("north", "south"):
        position = (x1 + x2) / 2
    else:
        position = (y1 + y2) / 2
    return side, "/".join(layers), position, (x2 - x1, y2 - y1)


def split_bus(name, busbits):
    match = re.fullmatch(r"(.+)%s(\d+)%s" % (re.escape(busbits[0]), re.escape(busbits[1])), name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    if not bits:
        return ""
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ", ".join(str(a) if a == b else ("%d, %d" % (a, b) if b == a + 1 else "%d to %d" % (a, b))
                     for a, b in runs)


def um(value):
    text = "%.4f" % value
    return text[:-1] if text.endswith("0") else text


def plain(value):
    return format(value.normalize(), "f")


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76)


def spacing(positions):
    steps = sorted(set(b - a for a, b in zip(positions, positions[1:])))
    if not steps:
        return ""
    if len(steps) == 1:
        return um(steps[0])
    return "%s to %s" % (um(steps[0]), um(steps[-1]))


def bus_rows(pins, busbits, gap):
    groups = {}
    for pin in pins:
        bus, bit = split_bus(pin["name"], busbits)
        groups.setdefault((bus, pin["side"], pin["layer"]), []).append((pin["position"], bit, pin["name"]))
    rows = []
    for (bus, side, layer), members in groups.items():
        members.sort()
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[0] - clusters[-1][-1][0] > gap:
                clusters.append([])
            clusters[-1].append(member)
        for cluster in clusters:
            positions = [member[0] for member in cluster]
            bits = [member[1] for member in cluster if member[1] is not None]
            rows.append({
                "bus": bus,
                "bits": bit_ranges(bits),
                "side": side,
                "layer": layer,
                "first": positions[0],
                "last": positions[-1],
                "pitch": spacing(positions),
                "count": len(cluster),
            })
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["first"], row["bus"]))
    return rows


# ----------------------------------------------------------------------
# Supply pins and obstructions
# ----------------------------------------------------------------------

def supply_rows(pins):
    rows = []
    for pin in pins:
        by_layer = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            vertical = all(y2 - y1 >= x2 - x1 for x1, y1, x2, y2 in boxes)
            horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in boxes)
            if vertical:
                direction = "north-south"
                centres = sorted((x1 + x2) / 2 for x1, y1, x2, y2 in boxes)
                widths = set(x2 - x1 for x1, y1, x2, y2 in boxes)
                extent = "y %s to %s" % (um(min(b[1] for b in boxes)), um(max(b[3] for b in boxes)))
            elif horizontal:
                direction = "east-west"
                centres = sorted((y1 + y2) / 2 for x1, y1, x2, y2 in boxes)
                widths = set(y2 - y1 for x1, y1, x2, y2 in boxes)
                extent = "x %s to %s" % (um(min(b[0] for b in boxes)), um(max(b[2] for b in boxes)))
            else:
                direction = "mixed"
                centres = []
                widths = set()
                extent = ""
            rows.append({
                "net": pin["name"],
                "use": pin["use"].lower(),
                "layer": layer,
                "shapes": len(boxes),
                "direction": direction,
                "width": " or ".join(um(width) for width in sorted(widths)),
                "pitch": spacing(centres),
                "first": um(centres[0]) if centres else "",
                "last": um(centres[-1]) if centres else "",
                "extent": extent,
            })
    return rows


def union_area(boxes):
    xs = sorted(set([box[0] for box in boxes] + [box[2] for box in boxes]))
    area = ZERO
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = ZERO
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def layer_key(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def obstruction_rows(macro, signal_pins, supply_pins):
    width, height = macro["size"]
    die = width * height
    layers = set(shape[0] for shape in macro["obstructions"])
    for pin in signal_pins + supply_pins:
        layers.update(shape[0] for shape in pin["shapes"])
    rows = []
    for layer in sorted(layers, key=layer_key):
        boxes = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
        share = union_area(boxes) / die * 100 if boxes else ZERO
        if not boxes:
            area = "none"
        elif len(boxes) == 1 and boxes[0] == (ZERO, ZERO, width, height):
            area = "whole die"
        elif len(boxes) == 1:
            area = "(%s, %s) to (%s, %s)" % tuple(um(value) for value in boxes[0])
        else:
            area = "%d rectangles" % len(boxes)
        signals = sum(1 for pin in signal_pins if layer in pin["layer"].split("/"))
        supplies = sum(1 for pin in supply_pins for shape in pin["shapes"] if shape[0] == layer)
        held = []
        if signals:
            held.append("%d signal pins" % signals)
        if supplies:
            held.append("%d supply shapes" % supplies)
        rows.append({
            "layer": layer,
            "area": area,
            "share": "%.1f%%" % share,
            "pins": ", ".join(held) if held else "none",
        })
    return rows


# ----------------------------------------------------------------------
# Writing the tables
# ----------------------------------------------------------------------

def table(headings, rows):
    widths = [max([len(heading)] + [len(str(row[column])) for row in rows])
              for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def literal(name):
    return "``%s``" % name


def write_rst(macro, lef_name, signal_pins, supply_pins, busbits, gap):
    width, height = macro["size"]
    out = []
    out.append("..")
    out.append("   " + "-" * 70)
    out.append("   pins.rst   Generated by scripts/pin_table.py from %s" % lef_name)
    out.append("   " + "-" * 70)
    out.append("")

    out.append(paragraph(
        "The tables below are drawn from the abstract %s of %s, %s um by %s um. Positions are the centres of "
        "the pin shapes in um, measured from the south-west corner of the die as the abstract draws it (R0): "
        "x along the north and south edges and y along the east and west edges."
        % (literal(lef_name), literal(macro["name"]), plain(width), plain(height))))
    out.append("")

    out.append("The signal pins lie on the edges as listed below.")
    out.append("")
    side_rows = []
    for side in SIDES:
        on_side = [pin for pin in signal_pins if pin["side"] == side]
        if not on_side:
            continue
        positions = sorted(pin["position"] for pin in on_side)
        shapes = sorted(set(pin["shape"] for pin in on_side))
        side_rows.append([
            side,
            ", ".join(sorted(set(pin["layer"] for pin in on_side), key=layer_key)),
            len(on_side),
            um(positions[0]),
            um(positions[-1]),
            ", ".join("%s x %s" % (um(x), um(y)) for x, y in shapes),
        ])
    out.append(table(["Side", "Layer", "Pins", "First", "Last", "Shape, x by y (um)"], side_rows))
    out.append("")

    out.append(paragraph(
        "Each bus is given below as one row for each stretch of an edge that holds its bits, in order along "
        "each edge. A bus takes a further row where two of its neighbouring bits lie more than %s um apart. "
        "Where the bits of a row are not evenly spaced, because other pins or free tracks lie between them, "
        "the pitch gives the smallest and the largest spacing." % plain(gap)))
    out.append("")
    rows = [[literal(row["bus"]), row["bits"], row["side"], row["layer"], um(row["first"]), um(row["last"]),
             row["pitch"], row["count"]] for row in bus_rows(signal_pins, busbits, gap)]
    out.append(table(["Bus", "Bits", "Side", "Layer", "First", "Last", "Pitch", "Count"], rows))
    out.append("")

    if supply_pins:
        out.append(paragraph(
            "The supply pins are listed below. Their positions are the centres of the straps across their "
            "direction, and the extent is their length."))
        out.append("")
        rows = [[literal(row["net"]), row["use"], row["layer"], row["shapes"], row["direction"], row["width"],
                 row["pitch"], row["first"], row["last"], row["extent"]] for row in supply_rows(supply_pins)]
        out.append(table(["Net", "Use", "Layer", "Straps", "Direction", "Width", "Pitch", "First", "Last",
                          "Extent"], rows))
        out.append("")

    out.append(paragraph(
        "The obstructions of the abstract are listed below for each layer that holds pins or obstructions. "
        "A layer obstructed over the whole die is closed to the chip's wires over the block and is reached "
        "only at the pins."))
    out.append("")
    rows = [[row["layer"], row["area"], row["share"], row["pins"]]
            for row in obstruction_rows(macro, signal_pins, supply_pins)]
    out.append(table(["Layer", "Obstructed", "Share of die", "Pins on the layer"], rows))
    out.append("")
    return "\n".join(out)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def build(lef_path, macro_name, gap):
    macros, busbits = read_lef(lef_path)
    if macro_name:
        macros = [macro for macro in macros if macro["name"] == macro_name]
    if len(macros) != 1:
        raise LefError("%s: expected one macro%s, found %d"
                       % (lef_path, " named " + macro_name if macro_name else "", len(macros)))
    macro = macros[0]
    if macro["size"] is None:
        raise LefError("%s: macro %s has no SIZE" % (lef_path, macro["name"]))
    if macro["origin"] != (ZERO, ZERO):
        raise LefError("%s: macro %s has its ORIGIN away from 0 0" % (lef_path, macro["name"]))
    width, height = macro["size"]

    names = set()
    signal_pins = []
    supply_pins = []
    for pin in macro["pins"]:
        if pin["name"] in names:
            raise LefError("pin %s (line %d) is given twice" % (pin["name"], pin["line"]))
        names.add(pin["name"])
        if not pin["shapes"]:
            raise LefError("pin %s (line %d) has no shape" % (pin["name"], pin["line"]))
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins.append(pin)
            continue
        pin["side"], pin["layer"], pin["position"], pin["shape"] = edge_of(pin, width, height)
        signal_pins.append(pin)
    if not signal_pins:
        raise LefError("%s: macro %s has no signal pin" % (lef_path, macro["name"]))

    return write_rst(macro, os.path.basename(lef_path), signal_pins, supply_pins, busbits, gap)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of a hard macro's LEF as reStructuredText.")
    parser.add_argument("lef")
    parser.add_argument("rst")
    parser.add_argument("--macro", default="", help="macro to tabulate when the LEF holds several")
    parser.add_argument("--gap", type=Decimal, default=Decimal(10),
                        help="spacing in um above which a bus is split into rows (default 10)")
    args = parser.parse_args()

    try:
        text = build(args.lef, args.macro, args.gap)
    except (LefError, OSError, UnicodeDecodeError) as error:
        sys.exit("pin_table.py: FAIL %s" % error)

    # Written beside the target and renamed, so a failed run leaves no table.
    partial = args.rst + ".partial"
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, args.rst)
    print("pin_table.py: wrote %s" % args.rst)


if __name__ == "__main__":
    main()
