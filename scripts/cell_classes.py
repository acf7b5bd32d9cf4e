#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_LEF_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_GROUPS = ("PHY_EDGE", "TAP", "FILLER", "DECAP")
PLACED = ("PLACED", "FIXED", "COVER")

PORT_BUFFER = re.compile(r"^(input|output)\d+$")
REPEATER_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap)")
ECO_HOLD = re.compile(r"^eco.*hold")
DFI_COMMAND_PORT = re.compile(r"^port dfi_rddata_(en|cs)\[")
DECODER = re.compile(r"^subch\[\d+\]\.u_decode\.")
ESCAPE = re.compile(r"\\(.)")
DIGITS = re.compile(r"\d+")
BUS_INDEX = re.compile(r"\[\d+\]$")

WORST_NETS = 30
HOLD_DETAIL_ROWS = 30
NAME_PATTERNS_SHOWN = 6

# clock tree names in the order they are matched, leaves ahead of the other tree buffers
CLOCK_NAMES = (
    ("clock_trunk_", "clock_trunk"),
    ("clock_tap_", "clock_taps"),
    ("clock_registers_", "clock_register_roots"),
    ("clock_balance_", "clock_balance"),
    ("dfi_inputs_leaf_", "clock_input_leaves"),
    ("clock_apb_repeater", "clock_tree_buffers"),
    ("clkbuf_leaf_", "clock_tree_leaves"),
    ("clkbuf_", "clock_tree_buffers"),
)

CLASSES = (
    ("registers", "synthesized logic",
     "flops and latches named in the synthesized netlist, scan flops after scan insertion"),
    ("clock_gates", "synthesized logic", "integrated clock gates (ICG) named in the synthesized netlist"),
    ("logic", "synthesized logic", "combinational cells named in the synthesized netlist"),
    ("port_buffers_at_partition", "port buffers",
     "input<N> and output<N> whose far net meets exactly one partition pin (strip and band buffers)"),
    ("port_buffers_other", "port buffers", "the other input<N> and output<N> port buffers"),
    ("repeaters", "repeaters",
     "buffers and inverters of placement and repair (rebuffer, load_slew, split, wire, max_cap) "
     "and any other buffer or inverter that is not from synthesis"),
    ("hold_buffers", "hold buffers", "hold padding chains in front of endpoints (hold_pad, hold)"),
    ("clock_trunk", "clock tree", "clock_trunk_*, the equal-segment trunk from the port to the taps"),
    ("clock_taps", "clock tree", "clock_tap_*, one buffer driving each partition clock pin"),
    ("clock_register_roots", "clock tree", "clock_registers_*, the root of each tap's register tree"),
    ("clock_balance", "clock tree", "clock_balance_*, delay buffers that balance taps against partitions"),
    ("clock_input_leaves", "clock tree", "dfi_inputs_leaf_*, the leaves of the DFI command capture registers"),
    ("clock_tree_buffers", "clock tree", "clkbuf_* of the tree builder, leaves apart, and clock_apb_repeater* on its long branches"),
    ("clock_tree_leaves", "clock tree", "clkbuf_leaf_* of the tree builder"),
    ("scan_enable_tree", "scan-enable tree", "scan_enable_l*, the buffer tree of scan_en"),
    ("tie_cells", "tie cells", "TIEHI and TIELO cells not named in the synthesized netlist"),
    ("spare_cells", "spare cells", "cells named spare_*"),
    ("eco_cells", "ECO cells", "cells added by an ECO (eco*)"),
    ("other", "other", "cells not from synthesis that fit no class above (repair's remapped gates, clones)"),
)
CLASS_KEYS = tuple(key for key, _, _ in CLASSES)


class InputError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.centre = None


class Macro:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.kind = None

    def signal_pins(self):
        return [name for name, pin in self.pins.items() if pin.use not in ("POWER", "GROUND")]


class Component:
    def __init__(self, name, macro, placement):
        self.name = name
        self.macro = macro
        self.placed, self.x, self.y, self.orientation = placement
        self.pins = {}
        self.cell_class = None

    def direction(self, pin):
        if pin not in self.macro.pins:
            raise InputError(f"pin {pin} of {self.name} is not in LEF macro {self.macro.name}")
        return self.macro.pins[pin].direction

    def input_net(self):
        for pin, net in self.pins.items():
            if self.direction(pin) == "INPUT":
                return net
        return None

    def output_nets(self):
        return [net for pin, net in self.pins.items() if self.direction(pin) == "OUTPUT"]


class Terminal:
    def __init__(self, component, pin):
        self.component = component
        self.pin = pin


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = None
        self.sinks = []


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.components = {}
        self.physical = Counter()
        self.ports = {}
        self.nets = {}


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def pattern(name):
    return DIGITS.sub("#", name)


# lef

def numbers(path, number, words):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise InputError(f"{path}:{number}: unreadable numbers {' '.join(words)}")


def read_lef(path, macros):
    macro = None
    pin = None
    in_geometry = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) >= 2:
                macro = macros[words[1]] = Macro(words[1])
            continue
        if keyword == "END":
            if len(words) == 1:
                in_geometry = False
            elif pin is not None and words[1] == pin:
                pin = None
            elif words[1] == macro.name:
                macro = None
            continue
        if keyword in ("PORT", "OBS"):
            in_geometry = True
        elif keyword == "PIN" and len(words) >= 2:
            pin = words[1]
            macro.pins[pin] = Pin()
        elif pin is not None and keyword == "DIRECTION":
            macro.pins[pin].direction = words[1]
        elif pin is not None and keyword == "USE":
            macro.pins[pin].use = words[1]
        elif pin is not None and in_geometry and keyword == "RECT" and macro.pins[pin].centre is None:
            x1, y1, x2, y2 = numbers(path, number, words[-5:-1])
            macro.pins[pin].centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif pin is None and not in_geometry and keyword == "CLASS":
            macro.lef_class = " ".join(word for word in words[1:] if word != ";")
        elif pin is None and keyword == "SIZE":
            macro.width, macro.height = numbers(path, number, words[1:4:2])
    if macro is not None:
        raise InputError(f"{path}: macro {macro.name} has no END")


def master_kind(macro):
    lef_class = macro.lef_class or ""
    if lef_class.startswith("BLOCK"):
        return "block"
    if lef_class.startswith(PHYSICAL_LEF_CLASSES) or PHYSICAL_MASTER.match(macro.name):
        return "physical"
    if not lef_class.startswith("CORE"):
        return None
    if TIE.match(macro.name):
        return "tie"
    if CLOCK_GATE.match(macro.name):
        return "clock_gate"
    if SEQUENTIAL.match(macro.name):
        return "register"
    if BUFFER.match(macro.name):
        return "buffer"
    if INVERTER.match(macro.name):
        return "inverter"
    return "logic"


# def

def placement(words):
    for index, word in enumerate(words):
        if word in PLACED:
            return True, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return False, 0, 0, None


def physical_group(name):
    for group in PHYSICAL_GROUPS:
        if name.startswith(group):
            return group
    return "other physical"


class DefReader:
    """Reads the components, pins and net connections of a DEF, skipping wires and other sections."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.design = Design()
        self.missing = Counter()
        self.unclassified = Counter()
        self.declared = {}
        self.read = Counter()

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def run(self):
        section = None
        statement = []
        wiring = False
        try:
            source = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read DEF {self.path}: {error.strerror}")
        with source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    self.header(number, words)
                    if words[0] in ("COMPONENTS", "PINS", "NETS") and words[-1] == ";":
                        if not words[1].isdigit():
                            self.fail(number, f"unreadable {words[0]} count")
                        section = words[0]
                        self.declared[section] = int(words[1])
                    continue
                if words[0] == "END" and words[1:] == [section]:
                    if statement:
                        self.fail(number, f"{section} ends inside a statement")
                    if section == "COMPONENTS":
                        self.check_masters()
                    section = None
                    continue

                # a net's wires follow its first '+', so only the words ahead of it are kept
                if words[0] == "-":
                    if statement:
                        self.fail(number, "statement without ';'")
                    wiring = False
                elif not statement:
                    self.fail(number, f"unexpected '{words[0]}' in {section}")
                if not wiring:
                    if section == "NETS" and "+" in words:
                        words = words[:words.index("+")]
                        wiring = True
                    statement.extend(words)
                if line.rstrip().endswith(";"):
                    if statement[-1] != ";":
                        statement.append(";")
                    self.statement(number, section, statement)
                    statement = []
        if section is not None:
            raise InputError(f"{self.path}: file ends inside {section}")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in self.declared:
                raise InputError(f"{self.path}: no {section} section")
            if self.read[section] != self.declared[section]:
                raise InputError(f"{self.path}: {section} declares {self.declared[section]} "
                                 f"and holds {self.read[section]}")
        if self.design.name is None:
            raise InputError(f"{self.path}: no DESIGN line")
        if self.design.units is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS line")
        return self.design

    def check_masters(self):
        if self.missing:
            names = ", ".join(f"{name} ({count})" for name, count in sorted(self.missing.items()))
            raise InputError(f"{self.path}: masters not in any LEF: {names}")
        if self.unclassified:
            names = ", ".join(f"{name} ({count})" for name, count in sorted(self.unclassified.items()))
            raise InputError(f"{self.path}: components unclassified by their master: {names}")

    def header(self, number, words):
        if words[0] == "DESIGN" and len(words) >= 2:
            self.design.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(words) < 4 or not words[3].isdigit():
                self.fail(number, "unreadable UNITS line")
            self.design.units = int(words[3])

    def statement(self, number, section, words):
        self.read[section] += 1
        if len(words) < 3:
            self.fail(number, f"short {section} statement")
        try:
            if section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.port(words)
            else:
                self.net(number, words)
        except (ValueError, IndexError):
            self.fail(number, f"unreadable {section} statement for {words[1]}")

    def component(self, words):
        name, master = words[1], words[2]
        macro = self.macros.get(master)
        if macro is None:
            self.missing[master] += 1
            return
        if macro.kind is None:
            self.unclassified[f"{master} (CLASS {macro.lef_class})"] += 1
            return

        # fillers and taps have no signal pin, so they are counted and dropped
        if macro.kind == "physical" and not macro.signal_pins():
            self.design.physical[physical_group(name)] += 1
            return
        name = unescape(name)
        self.design.components[name] = Component(name, macro, placement(words))

    def port(self, words):
        name = unescape(words[1])
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        placed, x, y, _ = placement(words)
        self.design.ports[name] = (direction, (x, y) if placed else None)

    def net(self, number, words):
        net = self.design.nets[unescape(words[1])] = Net(unescape(words[1]))
        index = 2
        while words[index] != ";":
            if words[index] != "(" or words[index + 3] != ")":
                self.fail(number, f"unreadable connection in net {words[1]}")
            owner, pin = words[index + 1], unescape(words[index + 2])
            index += 4
            if owner == "*":
                continue
            if owner == "PIN":
                self.connect_port(number, net, pin)
                continue
            component = self.design.components.get(unescape(owner))
            if component is None:
                self.fail(number, f"net {net.name} names component {owner}, which has no master or signal pin")
            component.pins[pin] = net
            direction = component.direction(pin)
            if direction == "OUTPUT":
                net.driver = Terminal(component, pin)
            elif direction == "INPUT":
                net.sinks.append(Terminal(component, pin))

    def connect_port(self, number, net, name):
        if name not in self.design.ports:
            self.fail(number, f"net {net.name} names pin {name}, which is not in PINS")
        direction = self.design.ports[name][0]
        if direction == "INPUT":
            net.driver = Terminal(None, name)
        elif direction == "OUTPUT":
            net.sinks.append(Terminal(None, name))


# classes

def classify(component, synthesized):
    name = component.name
    kind = component.macro.kind
    if name in synthesized:
        if kind == "clock_gate":
            return "clock_gates"
        return "registers" if kind == "register" else "logic"
    if PORT_BUFFER.match(name):
        return "port_buffers"
    if name.startswith("hold") or (ECO_HOLD.match(name) and kind == "buffer"):
        return "hold_buffers"
    for prefix, key in CLOCK_NAMES:
        if name.startswith(prefix):
            return key
    if name.startswith("scan_enable_l"):
        return "scan_enable_tree"
    if name.startswith("spare_"):
        return "spare_cells"
    if name.startswith("eco"):
        return "eco_cells"
    if REPEATER_NAME.match(name):
        return "repeaters"
    if kind == "tie":
        return "tie_cells"
    if kind in ("buffer", "inverter"):
        return "repeaters"
    return "other"


def terminal_name(terminal):
    if terminal.component is None:
        return f"port {terminal.pin}"
    return f"{terminal.component.name}/{terminal.pin}"


def location(terminal, design):
    units = design.units
    if terminal.component is None:
        point = design.ports[terminal.pin][1]
        return None if point is None else (point[0] / units, point[1] / units)
    component = terminal.component
    macro = component.macro
    width, height = macro.width, macro.height
    x, y = macro.pins[terminal.pin].centre or (width / 2, height / 2)
    orientation = component.orientation
    if orientation == "S":
        x, y = width - x, height - y
    elif orientation == "FN":
        x = width - x
    elif orientation == "FS":
        y = height - y
    elif orientation != "N":
        x, y = height / 2, width / 2
    return component.x / units + x, component.y / units + y


def span(points):
    points = [point for point in points if point is not None]
    if not points:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def sinks_through(nets, passing):
    """Sinks reached from the nets, going on through the outputs of the cells named in passing."""
    sinks = []
    crossed = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or net.name in seen:
            continue
        seen.add(net.name)
        for terminal in net.sinks:
            component = terminal.component
            if component is not None and component.name in passing:
                crossed.append(component)
                stack.extend(component.output_nets())
            else:
                sinks.append(terminal)
    return sinks, crossed


def driven_by(net, names):
    return net is not None and net.driver is not None and net.driver.component is not None \
        and net.driver.component.name in names


def source_through(net, passing):
    """First net ahead of this one whose driver is not one of the cells named in passing."""
    seen = set()
    while net is not None and net.name not in seen:
        seen.add(net.name)
        if not driven_by(net, passing):
            return net
        net = net.driver.component.input_net()
    return None


def root_driver_name(net):
    if net is None:
        return "(unconnected input)"
    if net.driver is None:
        return "(no driver)"
    if net.driver.component is None:
        return f"port {net.driver.pin}"
    return net.driver.component.name


def is_scan_input(terminal):
    component = terminal.component
    return component is not None and terminal.pin == "SI" and component.macro.kind == "register"


# port buffers

def split_port_buffers(buffers):
    rows = defaultdict(Counter)
    for component in buffers:
        if component.name.startswith("input"):
            far = component.output_nets()
            near = [component.input_net()]
        else:
            far = [component.input_net()]
            near = component.output_nets()
        far_terminals = [terminal for net in far if net is not None for terminal in [net.driver] + net.sinks
                         if terminal is not None]
        partition_pins = sum(1 for terminal in far_terminals
                             if terminal.component is not None and terminal.component.macro.kind == "block")
        ports = [terminal.pin for net in near if net is not None for terminal in [net.driver] + net.sinks
                 if terminal is not None and terminal.component is None]
        bus = BUS_INDEX.sub("", ports[0]) if ports else "(no port)"
        component.cell_class = "port_buffers_at_partition" if partition_pins == 1 else "port_buffers_other"
        rows[bus][component.cell_class] += 1
    return {bus: {"at_partition": counts["port_buffers_at_partition"], "other": counts["port_buffers_other"]}
            for bus, counts in sorted(rows.items())}


# repeaters

def repeater_tables(design, repeaters):
    names = {component.name for component in repeaters}
    trees = defaultdict(list)
    for component in repeaters:
        root = source_through(component.input_net(), names)
        key = root.name if root is not None else f"(no root net of {component.name})"
        trees[key].append((component, root))

    roots = []
    for key, members in trees.items():
        root = members[0][1]
        sinks, _ = sinks_through([root] if root else members[0][0].output_nets(), names)
        roots.append({
            "net": key,
            "driver": root_driver_name(root),
            "repeaters": len(members),
            "sinks": len(sinks),
            "span_um": round(span(location(terminal, design) for terminal in sinks), 2),
            "scan_hop": any(is_scan_input(terminal) for terminal in sinks),
        })

    groups = defaultdict(list)
    for root in roots:
        groups[pattern(root["driver"])].append(root)
    classes = []
    for driver, members in groups.items():
        classes.append({
            "driver": driver,
            "repeaters": sum(root["repeaters"] for root in members),
            "root_nets": len(members),
            "mean_sinks": round(sum(root["sinks"] for root in members) / len(members), 1),
            "mean_span_um": round(sum(root["span_um"] for root in members) / len(members), 1),
            "scan_hops": sum(root["scan_hop"] for root in members),
        })
    classes.sort(key=lambda row: (-row["repeaters"], row["driver"]))
    roots.sort(key=lambda row: (-row["repeaters"], -row["span_um"], row["net"]))
    return classes, roots


# hold buffers

def endpoint_class(terminal, source):
    component = terminal.component
    if component is None:
        return "top output port"
    if component.macro.kind == "block":
        return "partition pin"
    if terminal.pin == "SI" and component.macro.kind == "register":
        return "scan input (SI)"
    if terminal.pin == "D" and component.macro.kind == "register":
        if DECODER.match(component.name) and DFI_COMMAND_PORT.match(source):
            return "DFI command into decoder register D"
        return "other D pin"
    return f"other pin ({terminal.pin})"


def hold_tables(holds, buffer_like):
    names = {component.name for component in holds}
    heads = [component for component in holds if not driven_by(component.input_net(), names)]

    classes = defaultdict(Counter)
    details = defaultdict(Counter)
    counted = set()
    for head in heads:
        endpoints, crossed = sinks_through(head.output_nets(), names)
        chain = {head.name} | {component.name for component in crossed}
        counted |= chain
        source = root_driver_name(source_through(head.input_net(), buffer_like))
        if len(endpoints) == 1:
            endpoint = endpoints[0]
            label = endpoint_class(endpoint, source)
            where = pattern(terminal_name(endpoint))
        else:
            label = "several endpoints" if endpoints else "no endpoint"
            where = "(several)" if endpoints else "(none)"
        classes[label]["buffers"] += len(chain)
        classes[label]["chains"] += 1
        details[(label, where, pattern(source))]["buffers"] += len(chain)
        details[(label, where, pattern(source))]["chains"] += 1

    # buffers in a loop reach no chain head, so they get a row of their own
    stray = [component for component in holds if component.name not in counted]
    if stray:
        classes["not reached from a chain head"]["buffers"] += len(stray)

    class_rows = [{"endpoint": label, "buffers": counts["buffers"], "chains": counts["chains"]}
                  for label, counts in classes.items()]
    class_rows.sort(key=lambda row: (-row["buffers"], row["endpoint"]))
    detail_rows = [{"endpoint": label, "pin": where, "source": source,
                    "buffers": counts["buffers"], "chains": counts["chains"]}
                   for (label, where, source), counts in details.items()]
    detail_rows.sort(key=lambda row: (-row["buffers"], row["endpoint"], row["pin"]))
    return class_rows, detail_rows


# report

def analyse(design, synthesized):
    blocks = Counter()
    unplaced = []
    members = defaultdict(list)
    for component in design.components.values():
        kind = component.macro.kind
        if kind == "block":
            blocks[component.macro.name] += 1
        elif kind == "physical":
            design.physical[physical_group(component.name)] += 1
        elif not component.placed:
            unplaced.append(component.name)
        else:
            component.cell_class = classify(component, synthesized)
            members[component.cell_class].append(component)

    port_buffers = members.pop("port_buffers", [])
    ports = split_port_buffers(port_buffers)
    for component in port_buffers:
        members[component.cell_class].append(component)

    counts = {key: len(members[key]) for key in CLASS_KEYS}
    placed = sum(1 for component in design.components.values()
                 if component.placed and component.macro.kind not in ("block", "physical"))
    total = sum(counts.values())
    if total != placed:
        raise InputError(f"classes hold {total} cells, but {placed} placed cells are not physical or blocks")

    buffer_like = {component.name for key in ("repeaters", "hold_buffers", "port_buffers_at_partition",
                                              "port_buffers_other") for component in members[key]}
    repeater_classes, repeater_roots = repeater_tables(design, members["repeaters"])
    hold_classes, hold_details = hold_tables(members["hold_buffers"], buffer_like)
    names = {key: dict(Counter(pattern(component.name) for component in members[key]).most_common())
             for key in CLASS_KEYS}
    return {
        "design": design.name,
        "total": total,
        "classes": counts,
        "name_patterns": names,
        "port_buffers_by_bus": ports,
        "repeaters_by_root_driver": repeater_classes,
        "repeater_root_nets": repeater_roots,
        "hold_buffers_by_endpoint": hold_classes,
        "hold_chains": hold_details,
        "physical": dict(sorted(design.physical.items())),
        "blocks": dict(sorted(blocks.items())),
        "unplaced": sorted(unplaced),
    }


def table(rows, columns):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    numeric = [all(isinstance(row[index], (int, float)) for row in rows) for index in range(len(columns))]
    lines = []
    for row in [columns] + rows:
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
    return lines


def text_report(result, def_path):
    lines = [f"placed cells of {result['design']} by class ({def_path})", ""]
    rows = []
    group = None
    for key, title, text in CLASSES:
        keys = [other for other, other_title, _ in CLASSES if other_title == title]
        if len(keys) == 1:
            rows.append([title, result["classes"][key], text])
            continue
        if title != group:
            rows.append([title, sum(result["classes"][other] for other in keys), ""])
            group = title
        rows.append([f"  {key}", result["classes"][key], text])
    rows.append(["total", result["total"], "placed cells that are neither physical nor blocks"])
    lines += table(rows, ["class", "cells", "contents"])

    lines += ["", "name patterns by class"]
    for key in CLASS_KEYS:
        patterns = list(result["name_patterns"][key].items())
        if patterns:
            shown = ", ".join(f"{name} {count}" for name, count in patterns[:NAME_PATTERNS_SHOWN])
            more = f", {len(patterns) - NAME_PATTERNS_SHOWN} more" if len(patterns) > NAME_PATTERNS_SHOWN else ""
            lines.append(f"  {key}: {shown}{more}")

    lines += ["", "not counted as placed cells"]
    rows = [[f"physical {group}", count] for group, count in result["physical"].items()]
    rows += [[f"block {master}", count] for master, count in result["blocks"].items()]
    rows.append(["unplaced", len(result["unplaced"])])
    lines += table(rows, ["cells", "count"])

    lines += ["", "port buffers by port bus"]
    rows = [[bus, counts["at_partition"], counts["other"]] for bus, counts in result["port_buffers_by_bus"].items()]
    lines += table(rows, ["port", "at one partition pin", "other"])

    lines += ["", "repeaters by root driver"]
    rows = [[row["driver"], row["repeaters"], row["root_nets"], row["mean_sinks"], row["mean_span_um"],
             row["scan_hops"]] for row in result["repeaters_by_root_driver"]]
    lines += table(rows, ["root driver", "repeaters", "root nets", "mean sinks", "mean span um", "scan hops"])

    lines += ["", f"root nets with the most repeaters ({WORST_NETS} worst)"]
    rows = [[row["net"], row["repeaters"], row["sinks"], row["span_um"], "yes" if row["scan_hop"] else "no",
             row["driver"]] for row in result["repeater_root_nets"][:WORST_NETS]]
    lines += table(rows, ["root net", "repeaters", "sinks", "span um", "scan hop", "driver"])

    lines += ["", "hold buffers by endpoint"]
    rows = [[row["endpoint"], row["buffers"], row["chains"]] for row in result["hold_buffers_by_endpoint"]]
    lines += table(rows, ["endpoint", "buffers", "chains"])

    lines += ["", f"hold chains by endpoint pin and source (first {HOLD_DETAIL_ROWS})"]
    rows = [[row["pin"], row["endpoint"], row["source"], row["buffers"], row["chains"]]
            for row in result["hold_chains"][:HOLD_DETAIL_ROWS]]
    lines += table(rows, ["endpoint pin", "class", "source", "buffers", "chains"])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a top DEF by class.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and partition LEFs")
    parser.add_argument("--out", required=True, help="output stem: STEM.txt and STEM.json are written")
    args = parser.parse_args()

    try:
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        for macro in macros.values():
            macro.kind = master_kind(macro)
        design = DefReader(args.def_path, macros).run()
        try:
            netlist = Netlist().read(args.netlist)
        except OSError as error:
            raise InputError(f"cannot read netlist {args.netlist}: {error.strerror}")
        if design.name not in netlist.modules:
            raise InputError(f"{args.netlist} has no module {design.name}")
        synthesized = {instance.name for instance in netlist.modules[design.name].instances}
        result = analyse(design, synthesized)
    except (InputError, NetlistError, UnicodeDecodeError) as error:
        sys.exit(f"error: {error}")

    result["def"] = args.def_path
    result["netlist"] = args.netlist
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    report = text_report(result, args.def_path)
    out.with_name(out.name + ".txt").write_text(report)
    out.with_name(out.name + ".json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"{result['design']}: {result['total']} placed cells in {len(CLASS_KEYS)} classes, "
          f"written to {out}.txt and {out}.json")


if __name__ == "__main__":
    main()
