#!/usr/bin/env python3
# ============================================================================
# spare_list.py  Spare cells of a placed DEF, checked and listed
# ============================================================================

import argparse
import csv
import os
import shlex
import sys
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ALWAYS_ON = "PD_AON"
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pins
# ----------------------------------------------------------------------------
def read_lef_cells(paths):
    """Size and signal pins (name: direction, use) of every LEF macro."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = ["INOUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    cells[name]["pins"][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def inputs_of(cell):
    return [pin for pin, (direction, use) in cell["pins"].items()
            if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]


def outputs_of(cell):
    return [pin for pin, (direction, use) in cell["pins"].items()
            if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]


def is_tie(cell):
    return not inputs_of(cell) and len(outputs_of(cell)) == 1


def is_register(cell):
    return any(use == "CLOCK" for direction, use in cell["pins"].values() if direction == "INPUT")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.regions = {}
        self.groups = {}
        self.pin_nets = {}
        self.net_pins = {}


def read_def(path):
    """Placement, regions, groups and signal connections of a DEF."""
    layout = Layout()
    sections = ("COMPONENTS", "REGIONS", "GROUPS", "NETS")
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] in sections and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                continue
            if not statement and words[0] == "END":
                section = None
                continue
            for word in words:
                if word == ";":
                    read_statement(layout, section, statement)
                    statement = []
                else:
                    statement.append(word)
    if layout.units is None:
        raise CheckError(f"{path}: no UNITS")
    return layout


def read_statement(layout, section, statement):
    if not statement or statement[0] != "-":
        raise CheckError(f"unexpected statement in {section}: {' '.join(statement[:6])}")
    name = statement[1]
    if section == "COMPONENTS":
        place = None
        for position, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(statement[position + 2]), int(statement[position + 3]), statement[position + 5])
        layout.components[name] = (statement[2], place)
    elif section == "REGIONS":
        values = [int(word) for word in statement[2:] if word.lstrip("-").isdigit()]
        layout.regions[name] = tuple(values[:4])
    elif section == "GROUPS":
        members = []
        for word in statement[2:]:
            if word == "+":
                break
            members.append(word)
        layout.groups[name] = members
    elif section == "NETS":
        pins = []
        position = 2
        while position + 3 < len(statement) and statement[position] == "(":
            pins.append((statement[position + 1], statement[position + 2]))
            position += 4
        layout.net_pins[name] = pins
        for pin in pins:
            layout.pin_nets[pin] = name


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_used(path):
    """Spares that a metal-only patch rewires, from its 'spare NAME ...' lines."""
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "spare":
                if len(words) < 3:
                    raise CheckError(f"{path}: can't read '{line.strip()}'")
                used.add(words[1])
    if not used:
        raise CheckError(f"{path} names no spare")
    return used


class SpareList:
    def __init__(self, layout, cells, prefix, region_name, used=None):
        self.layout = layout
        self.cells = cells
        self.prefix = prefix
        self.region_name = region_name
        self.used = used
        self.drives = {}
        self.failures = []
        # A part without a switched region has every spare always-on
        self.fence = None
        self.region_members = set()
        if not region_name:
            return
        if region_name not in layout.regions or region_name not in layout.groups:
            raise CheckError(f"no region or group {region_name} in the DEF")
        self.fence = tuple(value / layout.units for value in layout.regions[region_name])
        self.region_members = set(layout.groups[region_name])

    def cell(self, name):
        master = self.layout.components[name][0]
        if master not in self.cells:
            raise CheckError(f"no LEF macro {master} for {name}")
        return self.cells[master]

    def domain(self, name):
        return self.region_name if name in self.region_members else ALWAYS_ON

    def driver(self, net):
        drivers = [(name, pin) for name, pin in self.layout.net_pins[net]
                   if name != "PIN" and pin in outputs_of(self.cell(name))]
        ports = [pin for name, pin in self.layout.net_pins[net] if name == "PIN"]
        return drivers, ports

    def check_place(self, name):
        master, place = self.layout.components[name]
        if place is None:
            self.failures.append(f"{name} is not placed")
            return None
        width, height = self.cell(name)["size"]
        x, y = place[0] / self.layout.units, place[1] / self.layout.units
        if self.fence is None:
            return x, y
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        inside = floorplan.contains(self.fence, (x, y, x + width, y + height))
        outside = not floorplan.overlaps(self.fence, (x, y, x + width, y + height))
        in_region = name in self.region_members
        if (in_region and not inside) or (not in_region and not outside):
            self.failures.append(f"{name} of {self.domain(name)} lies at ({x:.3f}, {y:.3f}), "
                                 f"{'outside' if in_region else 'on'} the fence")
        return x, y

    def check_inputs(self, name):
        cell = self.cell(name)
        for pin in inputs_of(cell):
            net = self.layout.pin_nets.get((name, pin))
            if net is None:
                self.failures.append(f"{name}/{pin} is open, not tied")
                continue
            drivers, ports = self.driver(net)
            if ports or len(drivers) != 1:
                self.failures.append(f"{name}/{pin} is on net {net}, which no single tie drives")
                continue
            driver = drivers[0][0]
            driver_cell = self.cell(driver)
            if is_register(driver_cell) and is_register(cell):
                self.failures.append(f"{name}/{pin} takes {driver}/{drivers[0][1]}, "
                                     "so the spare flop is on a scan chain")
            elif not is_tie(driver_cell):
                self.failures.append(f"{name}/{pin} is driven by {driver}, not by a tie")
            elif self.domain(driver) != self.domain(name):
                self.failures.append(f"{name}/{pin} of {self.domain(name)} is tied by {driver} "
                                     f"of {self.domain(driver)}")

    def check_outputs(self, name):
        cell = self.cell(name)
        for pin in outputs_of(cell):
            net = self.layout.pin_nets.get((name, pin))
            if net is None:
                continue
            for load, load_pin in self.layout.net_pins[net]:
                if (load, load_pin) == (name, pin):
                    continue
                if load != "PIN" and is_register(self.cell(load)) and load_pin in ("SI", "D"):
                    self.failures.append(f"{name}/{pin} drives {load}/{load_pin}, "
                                         "so the spare flop is on a scan chain")
                else:
                    self.failures.append(f"{name}/{pin} drives {load}/{load_pin}")

    # A used spare keeps its place and domain, and its output drives a net of
    # the design. Inputs that the patch left tied stay on a tie of its domain.
    def check_used(self, name):
        cell = self.cell(name)
        for pin in inputs_of(cell):
            net = self.layout.pin_nets.get((name, pin))
            if net is None:
                self.failures.append(f"{name}/{pin} is open")
                continue
            drivers, ports = self.driver(net)
            if not ports and len(drivers) == 1 and is_tie(self.cell(drivers[0][0])) \
                    and self.domain(drivers[0][0]) != self.domain(name):
                self.failures.append(f"{name}/{pin} of {self.domain(name)} is tied by {drivers[0][0]} "
                                     f"of {self.domain(drivers[0][0])}")
        nets = [self.layout.pin_nets.get((name, pin)) for pin in outputs_of(cell)]
        loaded = [net for net in nets if net and len(self.layout.net_pins[net]) > 1]
        if len(loaded) != 1:
            self.failures.append(f"{name} is listed as used but drives {len(loaded)} loaded nets")
        else:
            self.drives[name] = loaded[0]

    def rows(self):
        names = sorted((name for name in self.layout.components if name.startswith(self.prefix)),
                       key=lambda name: (self.domain(name) != ALWAYS_ON, name))
        if not names:
            raise CheckError(f"no instance named {self.prefix}* in the DEF")
        if self.used is not None and not self.used <= set(names):
            raise CheckError(f"used spares not in the DEF: {sorted(self.used - set(names))}")
        rows = []
        for name in names:
            place = self.check_place(name)
            if self.used is not None and name in self.used:
                self.check_used(name)
            elif not is_tie(self.cell(name)):
                self.check_inputs(name)
                self.check_outputs(name)
            if place:
                row = (name, self.layout.components[name][0], f"{place[0]:.3f}", f"{place[1]:.3f}",
                       self.domain(name))
                if self.used is not None:
                    row += (self.drives.get(name, ""),)
                rows.append(row)
        return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    if not platform:
        raise CheckError("no --lef given, and neither PLATFORM_DIR nor FLOW_HOME is set")
    return [os.path.join(platform, "lef", name) for name in KIT_LEFS]


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a DEF and list them")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", default="doc/spare_cells.csv")
    parser.add_argument("--lef", action="append", help="cell and macro LEF; the kit's by default")
    parser.add_argument("--used", help="metal-only patch whose spare lines name the spares in use")
    args = parser.parse_args()

    try:
        settings = floorplan.read_settings(floorplan.SETTINGS)
        cells = read_lef_cells(args.lef or default_lefs())
        layout = read_def(args.def_path)
        used = read_used(args.used) if args.used else None
        spares = SpareList(layout, cells, settings["spare_prefix"], settings["region_name"], used)
        rows = spares.rows()
    except (CheckError, OSError, tkinter.TclError) as error:
        print(f"FAIL spare_list: {error}")
        return 1

    for failure in spares.failures:
        print(f"FAIL spare: {failure}")
    if spares.failures:
        print(f"spare_list: {len(spares.failures)} failures, {args.out} not written")
        return 1

    command = shlex.join(["python3", "scripts/spare_list.py"] + sys.argv[1:])
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by `{command}`, do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "x_um", "y_um", "domain"] + (["drives"] if used is not None else []))
        writer.writerows(rows)

    counts = {}
    for row in rows:
        kind = "ties" if is_tie(cells[row[1]]) else "spares"
        counts[(row[4], kind)] = counts.get((row[4], kind), 0) + 1
    summary = ", ".join(f"{domain} {counts.get((domain, 'spares'), 0)} spares and "
                        f"{counts.get((domain, 'ties'), 0)} ties"
                        for domain in filter(None, (ALWAYS_ON, settings["region_name"])))
    in_use = f", {len(used)} in use ({', '.join(f'{name} drives {spares.drives[name]}' for name in sorted(used))})" \
        if used is not None else ""
    other = " other" if used is not None else ""
    print(f"spare_list: {summary}{in_use}; every{other} input tied in its domain, every{other} output open; "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
