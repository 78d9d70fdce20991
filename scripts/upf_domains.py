#!/usr/bin/env python3
# ============================================================================
# upf_domains.py  Domain membership and isolation read from a UPF
# ============================================================================

import tkinter
from pathlib import Path

UPF_COMMANDS = (
    "upf_version", "set_scope", "create_supply_port", "create_supply_net", "connect_supply_net",
    "create_supply_set", "create_power_domain", "set_isolation", "use_interface_cell",
    "add_port_state", "create_pst", "add_pst_state",
)
FLAGS = ("-include_scope",)


class UpfError(Exception):
    pass


class Intent:
    def __init__(self, path):
        self.path = path
        self.default = None
        self.domains = {}
        self.supplies = {}
        self.isolation = {}
        self.members = {}

    def domain_of(self, name):
        return self.members.get(name, self.default)

    def power_of(self, domain):
        return self.supplies[domain]

    def switched(self):
        """The one domain that lists elements."""
        named = [name for name in self.domains if name != self.default]
        if len(named) != 1:
            raise UpfError(f"{self.path}: {len(named)} domains besides {self.default}, one expected")
        return named[0]


def statements(path):
    """Every UPF command of the file with its words, from a safe interpreter in which
    each UPF command only records its arguments."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise UpfError(f"cannot read {path}: {error}")
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::upf_statements {}")
    interpreter.eval("proc upf_record {command args} {lappend ::upf_statements [list $command $args]; return}")
    interpreter.eval("interp create -safe upf")
    for command in UPF_COMMANDS:
        interpreter.eval(f"interp alias upf {command} {{}} upf_record {command}")
    interpreter.setvar("upf_text", text)
    try:
        interpreter.eval("upf eval $::upf_text")
    except tkinter.TclError as error:
        raise UpfError(f"{path}: {error}")
    for record in interpreter.splitlist(interpreter.eval("set ::upf_statements")):
        command, words = interpreter.splitlist(record)
        yield command, list(interpreter.splitlist(words)), interpreter


def options_of(words, path, command):
    options = {}
    position = 0
    if words and not words[0].startswith("-"):
        options["-name"] = [words[0]]
        position = 1
    while position < len(words):
        word = words[position]
        if not word.startswith("-"):
            raise UpfError(f"{path}: {command}: unexpected '{word}'")
        if word in FLAGS:
            options[word] = []
            position += 1
            continue
        if position + 1 >= len(words):
            raise UpfError(f"{path}: {command}: {word} without a value")
        options.setdefault(word, []).append(words[position + 1])
        position += 2
    return options


def single(options, key, path, command):
    values = options.get(key, [])
    if len(values) != 1:
        raise UpfError(f"{path}: {command}: expected one {key}")
    return values[0]


def read_intent(path):
    """Domains, members, power nets and isolation strategies of a UPF file."""
    intent = Intent(path)
    supply_sets = {}
    for command, words, interpreter in statements(path):
        options = options_of(words, path, command)
        if command == "create_supply_set":
            functions = dict(interpreter.splitlist(item) for item in options.get("-function", []))
            supply_sets[options["-name"][0]] = functions
        elif command == "create_power_domain":
            name = options["-name"][0]
            primary = interpreter.splitlist(single(options, "-supply", path, command))
            if len(primary) != 2 or primary[0] != "primary":
                raise UpfError(f"{path}: {name} has no primary supply set")
            elements = list(interpreter.splitlist(options.get("-elements", [""])[0]))
            intent.domains[name] = (primary[1], elements)
            if "-include_scope" in options:
                if intent.default is not None:
                    raise UpfError(f"{path}: {intent.default} and {name} both cover the whole scope")
                intent.default = name
            for element in elements:
                if element in intent.members:
                    raise UpfError(f"{path}: {element} is in {intent.members[element]} and {name}")
                intent.members[element] = name
        elif command == "set_isolation":
            name = options["-name"][0]
            intent.isolation[name] = {
                "domain": single(options, "-domain", path, command),
                "signal": single(options, "-isolation_signal", path, command),
                "sense": single(options, "-isolation_sense", path, command),
            }

    if intent.default is None:
        raise UpfError(f"{path}: no domain covers the whole scope")
    for name, (supply_set, elements) in intent.domains.items():
        power = supply_sets.get(supply_set, {}).get("power")
        if power is None:
            raise UpfError(f"{path}: supply set {supply_set} of {name} has no power function")
        intent.supplies[name] = power
        if name != intent.default and not elements:
            raise UpfError(f"{path}: {name} lists no element")
    # One domain over the whole scope is a part without a switched region
    for name, strategy in intent.isolation.items():
        if strategy["domain"] not in intent.domains:
            raise UpfError(f"{path}: isolation {name} names {strategy['domain']}, which is no domain")
    return intent
