#!/usr/bin/env python3
# ============================================================================
# region_forces.py  Region forces and always-on probe of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import upf_domains  # noqa: E402

CLAMP_NAME = re.compile(r"(^|[./])u_(scan_)?clamp[./]u_and$")
CLAMP_MASTER = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SEQUENCER_STATE = ("u_control.u_region_seq.state_q[0]", "u_control.u_region_seq.state_q[1]")
CORE_RESET = "u_core_reset.stage2"
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


def fail(text):
    sys.exit(f"region_forces: {text}")


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
# Escaped identifiers run to the next white space and may hold any printable
# character, so they are read before the punctuation.
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<index>\[\s*\d+\s*(:\s*\d+\s*)?\])
  | (?P<punct>[().,;{}:])
  | (?P<bad>.)
""", re.S | re.X)


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: cannot read '{match.group()}'")
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def index_range(index):
    numbers = [int(value) for value in re.findall(r"\d+", index)]
    if len(numbers) == 1:
        return numbers
    high, low = numbers
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", re.S)


def read_models(paths):
    """Pin directions and widths of every module in the model files."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            for direction, width, names in DECLARATION.findall(body):
                bits = index_range(width) if width else None
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    if pin not in ("reg", "wire", "logic"):
                        pins[pin] = (direction, bits)
            models[name] = pins
    if not models:
        fail("no modules in the cell models")
    return models


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = []
        self.drivers = {}
        self.loads = {}
        self.outputs = {}


def reference(name, index=None):
    """SV text of one bit net, escaped where the name needs it."""
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"\\{name} "
    return name if index is None else f"{name}[{index}]"


def read_netlist(path, models, top):
    netlist = Netlist()
    stream = list(tokens(Path(path).read_text(), path))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            fail(f"{path}: ends inside a statement")
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def statement():
        words = []
        while True:
            token = take()
            if token == ("punct", ";"):
                return words
            words.append(token)

    while peek()[1] != "module":
        take()
    take()
    if take()[1] != top:
        fail(f"{path}: first module is not {top}")
    statement()

    widths = {}
    while True:
        kind, value = peek()
        if value == "endmodule":
            break
        words = statement()
        head = words[0][1]
        if head in ("input", "output", "inout", "wire"):
            bits = [None]
            rest = words[1:]
            if rest and rest[0][0] == "index":
                bits = index_range(rest[0][1])
                rest = rest[1:]
            for kind, name in rest:
                if kind in ("name", "escaped"):
                    widths[name] = bits
                    if head != "wire":
                        netlist.ports[name] = (head, bits)
            continue
        if head == "assign":
            fail(f"{path}: assign statements are not expected in a flat netlist")
        cell_master, cell_name = words[0][1], words[1][1]
        model = models.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell_master))
        if model is None:
            fail(f"{path}: no model of {cell_master} ({cell_name})")
        connections = parse_connections(words[2:], widths, path, cell_name)
        netlist.cells.append((cell_name, cell_master, connections))
        for pin, nets in connections.items():
            if pin not in model:
                fail(f"{path}: {cell_master} has no pin {pin} ({cell_name})")
            direction, bits = model[pin]
            if bits is not None and len(bits) != len(nets):
                fail(f"{path}: {cell_name}.{pin} has {len(nets)} bits, not {len(bits)}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    netlist.outputs.setdefault(cell_name, []).append((pin, net))
                    if net in netlist.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.drivers[net] = (cell_name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((cell_name, pin))

    for name, (direction, bits) in netlist.ports.items():
        for index in bits:
            net = reference(name, index)
            if direction == "input":
                netlist.drivers[net] = (None, name)
            else:
                netlist.loads.setdefault(net, []).append((None, name))
    return netlist


def parse_connections(words, widths, path, cell_name):
    """Pin to list of bit nets, most significant first; None for a constant."""
    connections = {}
    position = 0

    def expect(value):
        nonlocal position
        if words[position][1] != value:
            fail(f"{path}: unexpected '{words[position][1]}' in {cell_name}")
        position += 1

    def item():
        nonlocal position
        kind, value = words[position]
        position += 1
        if kind == "number":
            size = int(value.split("'")[0])
            return [None] * size
        if kind not in ("name", "escaped"):
            fail(f"{path}: unexpected '{value}' in {cell_name}")
        if position < len(words) and words[position][0] == "index":
            index = index_range(words[position][1])
            position += 1
            return [reference(value, bit) for bit in index]
        bits = widths.get(value, [None])
        return [reference(value, bit) for bit in bits]

    expect("(")
    while words[position][1] != ")":
        if words[position][1] == ",":
            position += 1
            continue
        expect(".")
        pin = words[position][1]
        position += 1
        expect("(")
        nets = []
        if words[position][1] == "{":
            position += 1
            while words[position][1] != "}":
                if words[position][1] == ",":
                    position += 1
                    continue
                nets += item()
            position += 1
        elif words[position][1] != ")":
            nets = item()
        expect(")")
        if nets:
            connections[pin] = nets
    return connections


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------
def find_register(netlist, masters, base):
    """Output pin and net of the register named base, with any suffix."""
    found = [cell for cell in masters if REGISTER_MASTER.match(masters[cell])
             and (cell.replace("/", ".") == base or cell.replace("/", ".").startswith(base + "$"))]
    if len(found) != 1:
        fail(f"register {base} found {len(found)} times in the netlist")
    outputs = netlist.outputs.get(found[0], [])
    if len(outputs) != 1 or outputs[0][0] not in ("Q", "QN"):
        fail(f"register {found[0]} has no single Q or QN output")
    return found[0], outputs[0]


def region_behind(netlist, net, masters, connections, region):
    """True when net comes from a region cell, through buffers at most."""
    for _ in range(16):
        cell = netlist.drivers.get(net, (None, None))[0]
        if cell in region:
            return True
        if cell is None or not BUFFER_MASTER.match(masters[cell]):
            return False
        net = connections[cell]["A"][0]
    return False


def contained(netlist, net, masters, seen, clamp_inputs, region):
    """True when every path from net ends in a region cell or a clamp input."""
    for cell, pin in netlist.loads.get(net, []):
        if cell in region or cell in seen:
            continue
        if (cell, pin) in clamp_inputs:
            continue
        if cell is None or not BUFFER_MASTER.match(masters[cell]):
            return False
        seen.add(cell)
        for _, next_net in netlist.outputs.get(cell, []):
            if not contained(netlist, next_net, masters, seen, clamp_inputs, region):
                return False
    return True


def signal_net(netlist, name):
    """Netlist net of a UPF signal, whose name carries no escape."""
    for net in (name, reference(name)):
        if net in netlist.drivers:
            return net
    fail(f"isolation signal {name} is no driven net of the netlist")


def enable_loads(netlist, masters, signals):
    """Pins that each isolation signal reaches through buffers and inverters, with
    the count of inverters passed, and the buffers and inverters themselves."""
    pins = {}
    cells = []
    for signal in signals:
        todo = [(signal, 0)]
        while todo:
            net, inversions = todo.pop()
            for cell, pin in netlist.loads.get(net, []):
                if cell is None:
                    continue
                if not BUFFER_MASTER.match(masters[cell]):
                    pins[(cell, pin)] = inversions
                elif cell not in cells:
                    cells.append(cell)
                    for _, next_net in netlist.outputs.get(cell, []):
                        todo.append((next_net, inversions + masters[cell].startswith("INV")))
    return pins, cells


def select(netlist, region, region_name, signals):
    masters = {name: master for name, master, _ in netlist.cells}
    connections = {name: pins for name, _, pins in netlist.cells}
    problems = []

    # Nets leaving the region
    leaving = []
    for net, (cell, _) in netlist.drivers.items():
        if cell in region and any(load not in region for load, _ in netlist.loads.get(net, [])):
            leaving.append(net)
    if not leaving:
        fail("no net leaves the region")

    # Region registers and macros
    region_registers = [cell for cell in masters if cell in region and REGISTER_MASTER.match(masters[cell])]
    region_macros = [cell for cell in masters if cell in region and masters[cell].startswith("fakeram")]
    register_nets = [net for cell in region_registers for _, net in netlist.outputs.get(cell, [])]

    # Clamps, whose enable is the input that an isolation signal of the UPF
    # reaches, since timing repair may swap the two inputs. A clamp off every
    # isolation signal takes the input that the region drives as its data pin.
    clamps = [cell for cell in masters
              if cell not in region and CLAMP_NAME.search(cell) and CLAMP_MASTER.match(masters[cell])]
    if not clamps:
        fail("no clamp cell found")
    enables, enable_cells = enable_loads(netlist, masters, signals)
    switched = [cell for cell in enable_cells if cell in region]
    if switched:
        problems.append(f"the isolation enable passes {len(switched)} cells of {region_name}, which are off "
                        f"with the region: {', '.join(switched[:4])}")
    clamp_inputs = set()
    clamp_pins = {}
    for cell in clamps:
        pins = connections[cell]
        if not {"A", "B", "Y"} <= set(pins) or None in (pins["A"][0], pins["B"][0], pins["Y"][0]):
            fail(f"clamp {cell} lacks a pin or has a constant on one")
        enable = [pin for pin in ("A", "B") if (cell, pin) in enables]
        if len(enable) == 1:
            data = "B" if enable[0] == "A" else "A"
            if enables[(cell, enable[0])] % 2:
                problems.append(f"the enable of clamp {cell} passes an odd count of inverters")
            if not region_behind(netlist, pins[data][0], masters, connections, region):
                fail(f"clamp {cell} has no input driven from the region, A {pins['A'][0]} and B {pins['B'][0]}")
        elif not enable:
            from_region = [pin for pin in ("A", "B")
                           if region_behind(netlist, pins[pin][0], masters, connections, region)]
            if len(from_region) != 1:
                fail(f"clamp {cell} has {len(from_region)} inputs driven from the region and none on an "
                     f"isolation signal, A {pins['A'][0]} and B {pins['B'][0]}")
            data = from_region[0]
            problems.append(f"clamp {cell} is enabled by no isolation signal of the UPF")
        else:
            fail(f"clamp {cell} has both inputs on an isolation signal")
        clamp_pins[cell] = (data, "B" if data == "A" else "A")
        clamp_inputs.add((cell, data))

    # Layout buffers of the region feed the clamps, so every clamp input is a
    # net leaving the region and needs no force of its own
    leaving_nets = set(leaving)
    for cell in clamps:
        net = connections[cell][clamp_pins[cell][0]][0]
        if net not in leaving_nets:
            problems.append(f"clamp {cell} is fed by the always-on {netlist.drivers[net][0]} ahead of it")
    forced = list(dict.fromkeys(leaving + register_nets))

    # Loads past the border: clamp inputs, layout buffers back into the region, or neither
    buffered = []
    unclamped = []
    for net in leaving:
        for cell, pin in netlist.loads.get(net, []):
            if cell in region or (cell, pin) in clamp_inputs:
                continue
            if cell is not None and BUFFER_MASTER.match(masters[cell]) and all(
                    contained(netlist, output, masters, {cell}, clamp_inputs, region)
                    for _, output in netlist.outputs.get(cell, [])):
                buffered.append((net, cell))
            else:
                unclamped.append((net, cell or f"port {pin}"))

    # Always-on registers, output ports and clamp outputs
    probed = {}
    for cell, master in masters.items():
        if cell in region:
            continue
        if REGISTER_MASTER.match(master) or master.startswith("fakeram"):
            for pin, net in netlist.outputs.get(cell, []):
                probed.setdefault(net, f"register {cell} {pin}")
    for name, (direction, bits) in netlist.ports.items():
        if direction == "output":
            for index in bits:
                probed.setdefault(reference(name, index), "port " + (name if index is None else f"{name}[{index}]"))
    for cell in clamps:
        probed.setdefault(connections[cell]["Y"][0], f"clamp {cell}")

    # An unclamped crossing may reach no register, so the cell it enters is probed too
    for _, cell in unclamped:
        for pin, net in netlist.outputs.get(cell, []):
            probed.setdefault(net, f"border cell {cell} {pin}")

    sequencer = [find_register(netlist, masters, base) for base in SEQUENCER_STATE]
    core_reset = find_register(netlist, masters, CORE_RESET)
    return {
        "forced": forced,
        "leaving": leaving,
        "registers": region_registers,
        "macros": region_macros,
        "clamps": [(cell, connections[cell][clamp_pins[cell][1]][0]) for cell in clamps],
        "buffered": buffered,
        "unclamped": unclamped,
        "probed": list(probed.items()),
        "sequencer": sequencer,
        "core_reset": core_reset,
        "enable_cells": enable_cells,
        "problems": problems,
    }


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def rule(comment):
    return [f"{comment} " + "=" * 76]


def banner(name, text):
    return rule("//") + [f"// {name}  {text}"] + rule("//") + [""]


def value_of(register):
    """Stored value of a register as SV text, from its Q or QN net."""
    _, (pin, net) = register
    return f"u_top.{net}" if pin == "Q" else f"~u_top.{net}"


def concatenation(items, indent):
    """Items most significant first, so that bit i is items[i] of the reversed list."""
    lines = []
    for position in range(0, len(items), 4):
        lines.append(" " * indent + ", ".join(items[position:position + 4]))
    return "{\n" + ",\n".join(lines) + "\n" + " " * (indent - 2) + "}"


def write_region(path, selection, macro_widths):
    forced = selection["forced"]
    enables = [net for _, net in selection["clamps"]]
    lines = banner(path.name, "Generated region forces of one netlist copy")
    lines += [
        f"localparam int FORCED_NETS = {len(forced)};",
        f"localparam int CLAMPS      = {len(enables)};",
        "",
        "logic [1:0]             sequencer;",
        "logic                   core_reset_n;",
        "logic [CLAMPS-1:0]      clamp_enables;",
        "logic [FORCED_NETS-1:0] forced_nets;",
        "",
        f"assign sequencer     = {{{value_of(selection['sequencer'][1])}, {value_of(selection['sequencer'][0])}}};",
        f"assign core_reset_n  = {value_of(selection['core_reset'])};",
        "assign clamp_enables = " + concatenation([f"u_top.{net}" for net in reversed(enables)], 4) + ";",
        "assign forced_nets   = " + concatenation([f"u_top.{net}" for net in reversed(forced)], 4) + ";",
        "",
        "function automatic string open_clamp();",
        "  for (int index = 0; index < CLAMPS; index++) begin",
        "    if (clamp_enables[index] !== 1'b0) return clamp_names(index);",
        "  end",
        '  return "none";',
        "endfunction",
        "",
        "function automatic string clamp_names(input int index);",
        "  case (index)",
    ]
    lines += [f'    {index}: return "{cell}";' for index, (cell, _) in enumerate(selection["clamps"])]
    lines += [
        '    default: return "none";',
        "  endcase",
        "endfunction",
        "",
        "task automatic fill_memories();",
        "  for (int word = 0; word < 256; word++) begin",
    ]
    for macro in selection["macros"]:
        lines.append(f"    u_top.{reference(macro)}.mem[word] = {{{macro_widths[macro]}{{OFF_VALUE}}}};")
    lines += ["  end", "endtask", "", "task automatic supply_off();"]
    lines += [f"  force u_top.{net} = OFF_VALUE;" for net in forced]
    lines += [f"  force u_top.{reference(macro)}.rd_out = {{{macro_widths[macro]}{{OFF_VALUE}}}};"
              for macro in selection["macros"]]
    lines += ["  fill_memories();", "endtask", "", "task automatic supply_on();"]
    lines += [f"  release u_top.{net};" for net in forced]
    lines += [f"  release u_top.{reference(macro)}.rd_out;" for macro in selection["macros"]]
    lines += ["  fill_memories();", "endtask", ""]
    path.write_text("\n".join(lines))


def write_probe(path, selection, instances):
    probed = selection["probed"]
    nets = [net for net, _ in probed]
    dut, ref_low, ref_high = instances
    lines = banner(path.name, "Generated always-on comparator of the netlist bench")
    lines += [
        "`timescale 1ns / 1ps",
        "",
        f"`define PROBE_X    {dut}",
        f"`define PROBE_LOW  {ref_low}",
        f"`define PROBE_HIGH {ref_high}",
        "",
        "module oec_iso_netlist_probe;",
        "",
        f"  localparam int BITS      = {len(nets)};",
        f"  localparam int REGISTERS = {sum(1 for _, label in probed if label.startswith('register'))};",
        f"  localparam int PORT_BITS = {sum(1 for _, label in probed if label.startswith('port'))};",
        f"  localparam int CLAMPS    = {sum(1 for _, label in probed if label.startswith('clamp'))};",
        f"  localparam int BORDER    = {sum(1 for _, label in probed if label.startswith('border'))};",
        "",
        "  int    mismatches;",
        "  int    samples;",
        "  string names [BITS];",
        "",
    ]
    for copy, define in (("x", "PROBE_X"), ("low", "PROBE_LOW"), ("high", "PROBE_HIGH")):
        items = [f"`{define}.{net}" for net in reversed(nets)]
        lines.append(f"  wire [BITS-1:0] value_{copy} = " + concatenation(items, 4) + ";")
        lines.append("")
    lines += ["  initial begin", "    mismatches = 0;", "    samples    = 0;"]
    lines += [f'    names[{index}] = "{label}";' for index, (_, label) in enumerate(probed)]
    lines += [
        "  end",
        "",
        "  function automatic void describe();",
        '    $display("probe: %0d always-on bits: %0d register outputs, %0d output port bits, %0d clamp outputs, %0d unclamped border cell outputs",',
        "             BITS, REGISTERS, PORT_BITS, CLAMPS, BORDER);",
        "  endfunction",
        "",
        "  task automatic compare();",
        "    samples++;",
        "    if ((value_x ^ value_x) === (value_low ^ value_low) && value_low === value_high) return;",
        "    for (int index = 0; index < BITS; index++) begin",
        "      if ($isunknown(value_x[index]) != $isunknown(value_low[index])",
        "          || value_low[index] !== value_high[index]) begin",
        "        mismatches++;",
        "        if (mismatches <= 40) begin",
        '          $error("%t always-on %s differs (x/0/1 region): %b/%b/%b", $realtime, names[index],',
        "                 value_x[index], value_low[index], value_high[index]);",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "endmodule",
        "",
        "`undef PROBE_X",
        "`undef PROBE_LOW",
        "`undef PROBE_HIGH",
        "",
    ]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--upf", type=Path, required=True, help="power intent of the netlist")
    parser.add_argument("--top", default="oec_top")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every master")
    parser.add_argument("--instances", required=True, help="unknown, low and high instance paths")
    parser.add_argument("--region-out", type=Path, required=True)
    parser.add_argument("--probe-out", type=Path, required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    netlist = read_netlist(args.netlist, models, args.top)
    masters = {name: master for name, master, _ in netlist.cells}

    # Region and enables of the UPF
    try:
        intent = upf_domains.read_intent(args.upf)
        region_name = intent.switched()
    except upf_domains.UpfError as error:
        fail(str(error))
    region = {name for name, domain in intent.members.items() if domain == region_name}
    missing = sorted(region - set(masters))
    if missing:
        fail(f"{len(missing)} elements of {region_name} in {args.upf} are no cell of {args.netlist}, "
             f"the first {missing[0]}")
    signals = [signal_net(netlist, strategy["signal"])
               for strategy in intent.isolation.values() if strategy["domain"] == region_name]
    if not signals:
        fail(f"{args.upf} has no isolation signal for {region_name}")
    print(f"region_forces: {region_name} of {args.upf} holds {len(region)} cells, "
          f"isolation signals {', '.join(signals)}")

    # Faults of the power intent are reported here and left to the run, which
    # fails on any of them that reaches an always-on signal
    selection = select(netlist, region, region_name, signals)
    for problem in selection["problems"][:20]:
        print(f"region_forces: {problem}")
    macro_widths = {macro: len(models[masters[macro]]["rd_out"][1]) for macro in selection["macros"]}

    for net, cell in selection["unclamped"][:20]:
        print(f"region_forces: {net} reaches {cell} without a clamp")
    write_region(args.region_out, selection, macro_widths)
    write_probe(args.probe_out, selection, args.instances.split(","))
    print(f"region_forces: {len(netlist.cells)} cells, {len(selection['leaving'])} nets leave the region, "
          f"{len(selection['registers'])} region registers, {len(selection['forced'])} nets forced, "
          f"{len(selection['macros'])} region macros")
    print(f"region_forces: {len(selection['clamps'])} clamps behind {len(selection['enable_cells'])} enable "
          f"buffers, {len(selection['problems'])} faults of the power intent")
    print(f"region_forces: {len(selection['buffered'])} border loads are layout buffers towards the region or "
          f"a clamp, {len(selection['unclamped'])} unclamped")
    print(f"region_forces: {len(selection['probed'])} always-on bits probed")


if __name__ == "__main__":
    main()
