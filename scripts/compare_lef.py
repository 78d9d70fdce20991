#!/usr/bin/env python3
# ============================================================================
# compare_lef.py  Block abstract against a reference LEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

STRAP_LAYERS = ("M8", "M9")
LISTED = 40

HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                   "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
UNIT_KEYWORDS = {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
VIA_KEYWORDS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                "PATTERN", "RESISTANCE", "LAYER", "RECT", "POLYGON", "PROPERTY"}
SITE_KEYWORDS = {"CLASS", "SYMMETRY", "SIZE", "ROWPATTERN"}
MACRO_FAILING = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
MACRO_NOTED = {"PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_FAILING = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "MUSTJOIN"}
PIN_NOTED = {"PROPERTY"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
            for token in re.findall(r'"[^"]*"|#.*|[^\s;]+|;', line):
                if token.startswith("#"):
                    break
                self.items.append((token, line_number))
        self.index = 0
        self.start = 0

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        return self.items[self.index][0] if not self.done() else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def take(self):
        if self.done():
            raise LefError(f"{self.path}: unexpected end of file")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self):
        """Tokens up to the next ';', the ';' dropped."""
        start = self.start = self.line()
        words = []
        while True:
            if self.done():
                raise LefError(f"{self.path}:{start}: statement without ';'")
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def fail(self, what):
        raise LefError(f"{self.path}:{self.start}: unparsed {what}")

    def end(self, name):
        self.take()
        found = self.take()
        if found != name:
            raise LefError(f"{self.path}:{self.line()}: END {found} closes {name}")


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.notes = {}
        self.pins = {}
        self.obs = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.notes = {}
        self.ports = []


class Library:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.units = {}
        self.vias = {}
        self.cut_layers = {}
        self.sites = {}
        self.macros = {}


def number(tokens, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise LefError(f"{tokens.path}:{tokens.line()}: {word!r} is not a number") from None


def numbers(tokens, words):
    return tuple(number(tokens, word) for word in words)


def canonical_ring(points):
    """Same polygon whatever its first vertex and winding."""
    turns = []
    for ring in (points, points[::-1]):
        for start in range(len(ring)):
            turns.append(tuple(ring[start:] + ring[:start]))
    return min(turns)


def read_geometry(tokens, library):
    """Statements of a PORT or OBS up to its END, as a list of shape keys."""
    shapes = []
    layer = None
    layer_rules = ()
    width = None
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            return shapes
        words = tokens.statement()
        head, rest = words[0], words[1:]
        mask = None
        if head in ("RECT", "POLYGON", "PATH", "VIA") and rest[:1] == ["MASK"]:
            mask, rest = rest[1], rest[2:]
        if head == "LAYER" and rest:
            layer, layer_rules = rest[0], tuple(rest[1:])
        elif head == "CLASS" and len(rest) == 1:
            shapes.append(("PORT", "CLASS", None, (rest[0],), ()))
        elif head == "WIDTH" and len(rest) == 1:
            width = number(tokens, rest[0])
        elif head in ("RECT", "POLYGON", "PATH") and layer is None:
            tokens.fail(f"{head} before any LAYER")
        elif head == "RECT" and len(rest) == 4:
            x1, y1, x2, y2 = numbers(tokens, rest)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, "RECT", mask, box, layer_rules))
        elif head == "POLYGON" and len(rest) >= 6 and len(rest) % 2 == 0:
            values = numbers(tokens, rest)
            ring = list(zip(values[0::2], values[1::2]))
            shapes.append((layer, "POLYGON", mask, canonical_ring(ring), layer_rules))
        elif head == "PATH" and len(rest) >= 2 and len(rest) % 2 == 0:
            values = numbers(tokens, rest)
            points = tuple(zip(values[0::2], values[1::2]))
            shapes.append((layer, "PATH", mask, min(points, points[::-1]), layer_rules + (("WIDTH", width),)))
        elif head == "VIA" and len(rest) == 3:
            name = rest[2]
            cut = library.cut_layers.get(name, f"via {name}")
            shapes.append((cut, "VIA", mask, numbers(tokens, rest[:2]) + (name,), ()))
        else:
            tokens.fail(" ".join(words))


def read_pin(tokens, library, name):
    pin = Pin(name)
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.end(name)
            return pin
        if keyword == "PORT":
            tokens.take()
            pin.ports.append(read_geometry(tokens, library))
            continue
        words = tokens.statement()
        if words[0] in PIN_FAILING:
            pin.fields[words[0]] = tuple(words[1:])
        elif words[0] in PIN_NOTED or words[0].startswith("ANTENNA"):
            pin.notes.setdefault(words[0], []).append(tuple(words[1:]))
        else:
            tokens.fail(" ".join(words))


def read_macro(tokens, library, name):
    macro = Macro(name)
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.end(name)
            macro.fields.setdefault("ORIGIN", (Decimal(0), Decimal(0)))
            return macro
        if keyword == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in macro.pins:
                tokens.start = tokens.line()
                tokens.fail(f"second PIN {pin_name}")
            macro.pins[pin_name] = read_pin(tokens, library, pin_name)
            continue
        if keyword == "OBS":
            tokens.take()
            macro.obs.extend(read_geometry(tokens, library))
            continue
        words = tokens.statement()
        head, rest = words[0], words[1:]
        if head in ("ORIGIN", "SIZE"):
            values = [word for word in rest if word != "BY"]
            macro.fields[head] = numbers(tokens, values)
        elif head == "SYMMETRY":
            macro.fields[head] = tuple(sorted(rest))
        elif head in MACRO_FAILING:
            macro.fields[head] = tuple(rest)
        elif head in MACRO_NOTED:
            macro.notes.setdefault(head, []).append(tuple(rest))
        else:
            tokens.fail(" ".join(words))


def read_block(tokens, name, allowed):
    """Statements of a VIA or SITE definition up to END name."""
    statements = []
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] not in allowed:
            tokens.fail(" ".join(words))
        statements.append(tuple(words))
    tokens.end(name)
    return tuple(statements)


def read_lef(path):
    tokens = Tokens(path)
    library = Library(path)
    while not tokens.done():
        keyword = tokens.peek()
        if keyword in HEADER_KEYWORDS:
            words = tokens.statement()
            library.header[words[0]] = tuple(words[1:])
        elif keyword == "UNITS":
            tokens.take()
            while tokens.peek() != "END":
                words = tokens.statement()
                if words[0] not in UNIT_KEYWORDS:
                    tokens.fail(" ".join(words))
                library.units[words[0]] = tuple(words[1:])
            tokens.end("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.end("PROPERTYDEFINITIONS")
        elif keyword == "VIA":
            tokens.take()
            name = tokens.take()
            if tokens.peek() == "DEFAULT":
                tokens.take()
            body = read_block(tokens, name, VIA_KEYWORDS)
            library.vias[name] = body
            for words in body:
                if words[0] == "LAYERS" and len(words) == 4:
                    library.cut_layers[name] = words[2]
        elif keyword == "SITE":
            tokens.take()
            name = tokens.take()
            library.sites[name] = read_block(tokens, name, SITE_KEYWORDS)
        elif keyword == "MACRO":
            tokens.take()
            name = tokens.take()
            library.macros[name] = read_macro(tokens, library, name)
        elif keyword == "END" and tokens.index + 1 < len(tokens.items) \
                and tokens.items[tokens.index + 1][0] == "LIBRARY":
            tokens.end("LIBRARY")
            if not tokens.done():
                tokens.start = tokens.line()
                tokens.fail(f"{tokens.peek()} after END LIBRARY")
        else:
            tokens.start = tokens.line()
            tokens.fail(keyword)
    if not library.macros:
        raise LefError(f"{path}: no MACRO")
    return library


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def text(value):
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value)
    return str(value)


def shape_text(shape):
    layer, kind, mask, coords, rules = shape
    mask_text = f" MASK {mask}" if mask else ""
    rules_text = f" [{text(rules)}]" if rules else ""
    return f"{layer} {kind}{mask_text} {text(coords)}{rules_text}"


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.pin_shapes = Counter()
        self.obs_shapes = Counter()
        self.pins = Counter()


def compare_shapes(report, where, reference, new):
    only_reference = Counter(reference) - Counter(new)
    only_new = Counter(new) - Counter(reference)
    for shape in sorted(only_reference, key=shape_text):
        report.failures.append(f"{where}: {shape_text(shape)} only in the reference")
    for shape in sorted(only_new, key=shape_text):
        report.failures.append(f"{where}: {shape_text(shape)} only in the new LEF")
    return not only_reference and not only_new


def compare_pin(report, macro_name, reference, new, vias_used):
    where = f"{macro_name} pin {reference.name}"
    for key in sorted(set(reference.fields) | set(new.fields)):
        old_value, new_value = reference.fields.get(key), new.fields.get(key)
        if old_value != new_value:
            report.failures.append(f"{where}: {key} {text(old_value or ('(none)',))} in the reference, "
                                   f"{text(new_value or ('(none)',))} in the new LEF")
    for key in sorted(set(reference.notes) | set(new.notes)):
        if sorted(reference.notes.get(key, [])) != sorted(new.notes.get(key, [])):
            report.notes.append(f"{where}: {key} differs")

    reference_shapes = [shape for port in reference.ports for shape in port]
    new_shapes = [shape for port in new.ports for shape in port]
    for shape in reference_shapes:
        if shape[1] != "CLASS":
            report.pin_shapes[shape[0]] += 1
        if shape[1] == "VIA":
            vias_used.add(shape[3][2])
    vias_used.update(shape[3][2] for shape in new_shapes if shape[1] == "VIA")
    if compare_shapes(report, where, reference_shapes, new_shapes):
        grouping = Counter(tuple(sorted(port, key=shape_text)) for port in reference.ports)
        if grouping != Counter(tuple(sorted(port, key=shape_text)) for port in new.ports):
            report.failures.append(f"{where}: same shapes, grouped into PORTs differently "
                                   f"({len(reference.ports)} ports in the reference, {len(new.ports)} in the new LEF)")


def compare_obs(report, macro_name, reference, new, strap_layers):
    by_layer = {}
    for side, shapes in ((0, reference), (1, new)):
        for shape in shapes:
            by_layer.setdefault(shape[0], ([], []))[side].append(shape)
    for layer in sorted(by_layer):
        old_shapes, new_shapes = by_layer[layer]
        report.obs_shapes[layer] += len(old_shapes)
        if not old_shapes or not new_shapes:
            side = "the reference" if old_shapes else "the new LEF"
            message = f"{macro_name} OBS: layer {layer} only in {side}"
            (report.failures if layer in strap_layers else report.notes).append(message)
            continue
        only_reference = sum((Counter(old_shapes) - Counter(new_shapes)).values())
        only_new = sum((Counter(new_shapes) - Counter(old_shapes)).values())
        if only_reference or only_new:
            report.notes.append(f"{macro_name} OBS {layer}: {only_reference} shapes only in the reference, "
                                f"{only_new} only in the new LEF")


def compare(reference, new, strap_layers):
    report = Report()
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if reference.header.get(key) != new.header.get(key):
            report.failures.append(f"{key} {text(reference.header.get(key, ('(none)',)))} in the reference, "
                                   f"{text(new.header.get(key, ('(none)',)))} in the new LEF")
    for key in sorted((set(reference.header) | set(new.header)) - {"BUSBITCHARS", "DIVIDERCHAR"}):
        if reference.header.get(key) != new.header.get(key):
            report.notes.append(f"{key} differs")
    if reference.units != new.units:
        report.notes.append("UNITS differ")
    for site in sorted(set(reference.sites) | set(new.sites)):
        if reference.sites.get(site) != new.sites.get(site):
            report.failures.append(f"site {site} defined differently or in one file only")

    vias_used = set()
    for name in sorted(set(reference.macros) | set(new.macros)):
        if name not in new.macros or name not in reference.macros:
            side = "the reference" if name in reference.macros else "the new LEF"
            report.failures.append(f"macro {name} only in {side}")
            continue
        old_macro, new_macro = reference.macros[name], new.macros[name]
        for key in MACRO_FAILING:
            old_value, new_value = old_macro.fields.get(key), new_macro.fields.get(key)
            if old_value != new_value:
                report.failures.append(f"{name}: {key} {text(old_value or ('(none)',))} in the reference, "
                                       f"{text(new_value or ('(none)',))} in the new LEF")
        for key in sorted(set(old_macro.notes) | set(new_macro.notes)):
            if sorted(old_macro.notes.get(key, [])) != sorted(new_macro.notes.get(key, [])):
                report.notes.append(f"{name}: {key} differs")

        for pin_name in sorted(set(old_macro.pins) | set(new_macro.pins)):
            if pin_name not in new_macro.pins:
                report.failures.append(f"{name}: pin {pin_name} missing from the new LEF")
                continue
            if pin_name not in old_macro.pins:
                report.failures.append(f"{name}: pin {pin_name} not in the reference")
                continue
            pin = old_macro.pins[pin_name]
            use = pin.fields.get("USE", ("SIGNAL",))[0]
            report.pins["supply" if use in ("POWER", "GROUND") else "signal"] += 1
            compare_pin(report, name, pin, new_macro.pins[pin_name], vias_used)
        compare_obs(report, name, old_macro.obs, new_macro.obs, strap_layers)

    # A via that a pin places is part of the pin's shape, so its definition must match too
    for via in sorted(set(reference.vias) | set(new.vias)):
        if reference.vias.get(via) != new.vias.get(via):
            message = f"via {via} defined differently or in one file only"
            (report.failures if via in vias_used else report.notes).append(message)
    return report


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def layer_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (0, match.group(1), int(match.group(2))) if match else (1, layer, 0)


def print_summary(args, reference, new, report):
    print(f"compare_lef: reference {args.reference}")
    print(f"compare_lef: new LEF   {args.lef}")
    for name, macro in reference.macros.items():
        fields = {key: text(macro.fields[key]) for key in MACRO_FAILING if key in macro.fields}
        if "SIZE" in fields:
            fields["SIZE"] = fields["SIZE"].replace(" ", " BY ")
        fields = ", ".join(f"{key} {value}" for key, value in fields.items())
        print(f"macro {name}: {fields}")
    print(f"pins compared: {sum(report.pins.values())} "
          f"({report.pins['signal']} signal, {report.pins['supply']} power and ground)")
    print("shapes compared per layer (reference counts):")
    print(f"  {'layer':<16}{'pin shapes':>12}{'OBS shapes':>12}")
    for layer in sorted(set(report.pin_shapes) | set(report.obs_shapes), key=layer_order):
        print(f"  {layer:<16}{report.pin_shapes[layer]:>12}{report.obs_shapes[layer]:>12}")
    print(f"differences: {len(report.failures)} failing, {len(report.notes)} noted")
    for label, lines in (("FAIL", report.failures), ("note", report.notes)):
        for line in lines[:LISTED]:
            print(f"  {label}  {line}")
        if len(lines) > LISTED:
            print(f"  {label}  ... and {len(lines) - LISTED} more")


def main():
    parser = argparse.ArgumentParser(description="Compare a block LEF with a reference LEF")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--strap-layers", default=",".join(STRAP_LAYERS))
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"compare_lef: {error}")
        print("compare_lef: FAIL")
        return 1

    report = compare(reference, new, set(args.strap_layers.split(",")))
    print_summary(args, reference, new, report)
    print(f"compare_lef: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
