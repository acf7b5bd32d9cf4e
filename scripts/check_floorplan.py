#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CENTRE_WINDOW = 1.0


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters, layers, sites):
    master = None
    pin = None
    in_layer = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and master is None:
                site = words[1]
            elif key == "SIZE" and site:
                sites[site] = float(words[3])
            elif key == "END" and site and len(words) > 1 and words[1] == site:
                site = None
            elif key == "LAYER" and master is None and len(words) == 2:
                in_layer = words[1]
            elif key == "TYPE" and in_layer and words[1] == "ROUTING":
                layers.append(in_layer)
            elif key == "END" and in_layer and len(words) > 1 and words[1] == in_layer:
                in_layer = None
            elif key == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "DIRECTION" and pin:
                master.pins[pin]["direction"] = words[1]
            elif key == "USE" and pin:
                master.pins[pin]["use"] = words[1]
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None


def def_statements(path):
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement[:-1]
                statement = []


class Design:
    def __init__(self, path):
        self.name = None
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        for section, words in def_statements(path):
            if section == "HEADER":
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                        self.special_layers.add(words[index + 1])

    def microns(self, value):
        return int(value) / self.units

    def header(self, words):
        if words[0] == "DESIGN":
            self.name = words[1]
        elif words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.microns(w) for w in words if re.fullmatch(r"-?\d+", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = self.microns(words[3]), self.microns(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self.microns(words[11])
            self.rows.append((words[2], x, y, count_x, count_y, step_x))

    def component(self, words):
        name, master = words[1], words[2]
        placed = None
        orient = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placed = (self.microns(words[index + 2]), self.microns(words[index + 3]))
                orient = words[index + 5]
                status = word
        self.components[name] = {"master": master, "at": placed, "orient": orient, "status": status}

    def pin(self, words):
        name = words[1]
        info = {"net": None, "layer": None, "rect": None, "at": None, "orient": "N", "direction": None,
                "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                info["net"] = words[index + 1]
            elif word == "DIRECTION":
                info["direction"] = words[index + 1]
            elif word == "USE":
                info["use"] = words[index + 1]
            elif word == "LAYER" and info["layer"] is None:
                info["layer"] = words[index + 1]
                numbers = [self.microns(w) for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
                info["rect"] = numbers[:4]
            elif word in ("PLACED", "FIXED", "COVER"):
                info["at"] = (self.microns(words[index + 2]), self.microns(words[index + 3]))
                info["orient"] = words[index + 5]
        self.pins[name] = info

    def net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections


def pin_box(pin):
    x, y = pin["at"]
    lx, ly, ux, uy = pin["rect"]
    turns = {"N": (lx, ly, ux, uy), "S": (-ux, -uy, -lx, -ly), "E": (ly, -ux, uy, -lx), "W": (-uy, lx, -ly, ux),
             "FN": (-ux, ly, -lx, uy), "FS": (lx, -uy, ux, -ly), "FE": (ly, lx, uy, ux), "FW": (-uy, -ux, -ly, -lx)}
    a, b, c, d = turns[pin["orient"]]
    return (x + a, y + b, x + c, y + d)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Checker:
    def __init__(self):
        self.failures = []

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"fail: {message}")
        return condition


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path,
                        help="further LEF files, after the kit's and the settings' own")
    parser.add_argument("--utilization", type=float, help="starting utilization target, percent")
    parser.add_argument("--aspect-ratio", type=float, help="core width over height")
    parser.add_argument("--die", help="frozen die outline, WIDTHxHEIGHT in um")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist, for the starting utilization")
    args = parser.parse_args()

    check = Checker()
    settings = json.loads(args.settings.read_text())
    limits = tomllib.loads(args.limits.read_text())
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    masters = {}
    layers = []
    sites = {}
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{name}.lef" for name in settings["macro_masters"]]
    views = settings["block_views"]
    lefs += [Path(folder) / f"{name}.lef" for name, folder in zip(views[0::2], views[1::2])]
    for lef in lefs + args.lef:
        if not check.expect(lef.exists(), f"no LEF at {lef}"):
            continue
        read_lef(lef, masters, layers, sites)

    design = Design(args.def_file)
    check.expect(design.name == args.design, f"the DEF holds {design.name}, not {args.design}")
    check.expect(design.die is not None, "the DEF has no die area")
    if check.failures:
        return finish(check)
    die = design.die
    check.figure("die_um", f"{die[2] - die[0]:.3f}x{die[3] - die[1]:.3f}")

    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in masters})
    check.expect(not unknown, f"masters without LEF: {unknown[:5]}")
    if unknown:
        return finish(check)

    # macros
    halo = float(settings["macro_halo"][0])
    rows = design.rows
    check.expect(rows and all(r[0] in sites for r in rows), "rows missing or of an unknown site")
    if check.failures:
        return finish(check)
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[5] for r in rows), max(r[2] + sites[r[0]] for r in rows))
    macros = {}
    for name, component in design.components.items():
        master = masters[component["master"]]
        if not master.kind.startswith("BLOCK"):
            continue
        at = component["at"]
        if not check.expect(at is not None, f"macro {name} is not placed"):
            continue
        width, height = master.width, master.height
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (at[0], at[1], at[0] + width, at[1] + height)
        macros[name] = box
        check.expect(component["orient"] in ("N", "FN"),
                     f"macro {name} has orientation {component['orient']}, not R0 or MY")
        check.expect(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                     f"macro {name} lies outside the die")
        if not views:
            check.expect(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                         and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
                         f"macro {name} lies outside the core")
    check.figure("macros", len(macros))
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.expect(overlap(macros[first], macros[second]) == 0, f"macros {first} and {second} overlap")

    # keep-outs
    cells = {}
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK"):
            continue
        at = component["at"]
        if not check.expect(at is not None, f"cell {name} is not placed"):
            continue
        cells[name] = (master, (at[0], at[1], at[0] + master.width, at[1] + master.height))
    intruders = []
    for name, (master, box) in cells.items():
        for macro, mbox in macros.items():
            keep_out = (mbox[0] - halo, mbox[1] - halo, mbox[2] + halo, mbox[3] + halo)
            if overlap(box, keep_out) > 1e-6:
                intruders.append(f"{name} at {macro}")
    check.figure("keep_out_cells", len(intruders))
    check.expect(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")

    # bands
    limit = float(settings["band_utilization_limit"][0])
    if macros:
        row_bottom = min(b[1] for b in macros.values())
        row_top = max(b[3] for b in macros.values())
        bands = [("north", row_top, core[3]), ("macro_row", row_bottom, row_top), ("south", core[1], row_bottom)]
    else:
        bands = [("core", core[1], core[3])]
    for band, bottom, top in bands:
        if top - bottom < 0.27:
            continue
        free = 0.0
        for site, x, y, count_x, count_y, step in rows:
            height = sites[site]
            if bottom - 1e-6 <= y and y + height <= top + 1e-6:
                free += count_x * step * height
        used = sum(master.width * master.height for master, box in cells.values()
                   if bottom <= (box[1] + box[3]) / 2 < top)
        if free == 0:
            continue
        share = 100.0 * used / free
        check.figure(f"utilization_{band}_pct", f"{share:.1f}")
        check.figure(f"band_{band}_um", f"{bottom:.2f}-{top:.2f}")
        check.expect(share <= limit, f"{band} band is {share:.1f}% full, above {limit:.0f}%")
    # Partitions stand outside the top's rows, so the whole-core figure is the partition's alone.
    if not views:
        total = sum(m.width * m.height for m, _ in cells.values()) + sum(
            (b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        check.figure("utilization_pct", f"{100.0 * total / core_area:.1f}")

    # outline targets
    # The starting utilization counts the synthesized cells, macros and taps, before scan flops and
    # buffers; half a point either way is one or two rows of the core.
    if args.utilization is not None:
        utilization = 100.0 * float(settings["utilization"][0])
        check.figure("utilization_setting_pct", f"{utilization:g}")
        check.expect(abs(utilization - args.utilization) < 1e-6,
                     f"the flow's utilization is {utilization:g}%, the target is {args.utilization:g}%")
    if args.utilization is not None and args.netlist is not None:
        area = netlist_area(check, args.netlist, masters)
        taps = sum(master.width * master.height for master, box in cells.values()
                   if master.name.startswith("TAPCELL"))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        starting = 100.0 * (area + taps) / core_area
        check.figure("starting_utilization_pct", f"{starting:.2f}")
        check.expect(abs(starting - args.utilization) <= 0.5,
                     f"the starting utilization is {starting:.2f}%, more than half a point off {args.utilization:g}%")
    if args.aspect_ratio is not None:
        aspect = float(settings["aspect_ratio"][0])
        core_aspect = (core[2] - core[0]) / (core[3] - core[1])
        check.figure("aspect_ratio_setting", f"{aspect:g}")
        check.figure("core_aspect_ratio", f"{core_aspect:.3f}")
        check.expect(abs(aspect - args.aspect_ratio) < 1e-6,
                     f"the flow's aspect ratio is {aspect:g}, the target is {args.aspect_ratio:g}")
        check.expect(abs(core_aspect / args.aspect_ratio - 1.0) <= 0.01,
                     f"the core is {core_aspect:.3f}:1, more than 1% off {args.aspect_ratio:g}:1")
    if args.die is not None:
        width, height = (float(value) for value in args.die.split("x"))
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        margin = float(settings["core_margin"][0])
        check.expect(abs(die_width - width) < 1e-3 and abs(die_height - height) < 1e-3,
                     f"the die is {die_width:.3f}x{die_height:.3f} um, the frozen outline is {args.die} um")
        check.expect(all(abs(side - margin) < 1e-3 for side in (core[0] - die[0], core[1] - die[1],
                                                                 die[2] - core[2], die[3] - core[3])),
                     f"the core does not stand {margin:g} um inside the die on every side")

    # pins
    wrong_side = []
    unplaced = []
    pin_layers = set()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or pin["rect"] is None:
            unplaced.append(name)
            continue
        box = pin_box(pin)
        pin_layers.add(pin["layer"])
        side = ("south" if abs(box[1] - die[1]) < 1e-3 else "north" if abs(box[3] - die[3]) < 1e-3
                else "west" if abs(box[0] - die[0]) < 1e-3 else "east" if abs(box[2] - die[2]) < 1e-3 else "inside")
        wanted = "south" if name.startswith("ana_") else "north"
        if side != wanted:
            wrong_side.append(f"{name} ({side})")
    check.figure("pins", len(design.pins))
    check.expect(not unplaced, f"{len(unplaced)} pins are not placed, such as {unplaced[:3]}")
    check.expect(not wrong_side, f"{len(wrong_side)} pins on the wrong side, such as {wrong_side[:3]}")
    centre_pin = settings["centre_pin"][0]
    if check.expect(design.pins.get(centre_pin, {}).get("at") is not None, f"no placed pin {centre_pin}"):
        box = pin_box(design.pins[centre_pin])
        offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
        check.figure(f"{centre_pin}_offset_from_centre_um", f"{offset:.2f}")
        check.expect(abs(offset) <= CENTRE_WINDOW, f"{centre_pin} is {offset:.2f} um from the centre of the north edge")

    # routing layers
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer", top_layer)
    max_layer = settings["max_routing_layer"][0]
    check.figure("max_routing_layer", max_layer)
    check.expect(max_layer == top_layer, f"the flow routes up to {max_layer}, the limit is {top_layer}")
    for layer in pin_layers:
        check.expect(layers.index(layer) <= layers.index(top_layer), f"pins on {layer}, above {top_layer}")
    for layer in design.special_layers:
        if layer in layers:
            check.expect(layers.index(layer) <= layers.index(supply_layer),
                         f"supply wires on {layer}, above {supply_layer}")
    check.figure("supply_layers", ",".join(sorted(l for l in design.special_layers if l in layers)))

    check_scan(check, design, masters, settings)
    return finish(check)


def check_scan(check, design, masters, settings):
    pins_of = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            pins_of[(component, pin)].append(net)

    def direction(component, pin):
        if component == "PIN":
            return "OUTPUT" if design.pins.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = masters[design.components[component]["master"]]
        return master.pins.get(pin, {}).get("direction", "INPUT")

    def net_of(component, pin):
        nets = pins_of.get((component, pin))
        return nets[0] if nets else None

    def driver(net):
        for component, pin in design.nets.get(net, []):
            if direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def single_input(component):
        master = masters[design.components[component]["master"]]
        inputs = [p for p, info in master.pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    clock_cache = {}

    def clock_root(net, depth=0):
        if net in clock_cache:
            return clock_cache[net]
        root = None
        source = driver(net)
        if source and depth < 64:
            component, pin = source
            if component == "PIN":
                root = pin
            else:
                master = design.components[component]["master"]
                if CLOCK_GATE.match(master):
                    root = clock_root(net_of(component, "CLK"), depth + 1)
                elif PASS_THROUGH.match(master) and single_input(component):
                    root = clock_root(net_of(component, single_input(component)), depth + 1)
        clock_cache[net] = root
        return root

    asynchronous = settings.get("asynchronous_inputs", [])

    def first_sync_stage(flop, clock):
        net = net_of(flop, "D")
        for _ in range(8):
            source = driver(net) if net else None
            if not source:
                return False
            component, pin = source
            if component == "PIN":
                return pin in asynchronous
            master = design.components[component]["master"]
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                return clock_root(net_of(component, "CLK")) != clock
            if not (PASS_THROUGH.match(master) and single_input(component)):
                return False
            net = net_of(component, single_input(component))
        return False

    scan_flops = {n for n, c in design.components.items() if SCAN_FLOP.match(c["master"])}
    plain = sorted(n for n, c in design.components.items() if PLAIN_FLOP.match(c["master"]))
    check.figure("scan_flops", len(scan_flops))
    check.expect(not plain, f"{len(plain)} flops or latches without scan, such as {plain[:3]}")

    spec = settings["scan_chains"]
    expected = []
    for clock, count, first in zip(spec[0::3], spec[1::3], spec[2::3]):
        expected += [(int(first) + i, clock) for i in range(int(count))]

    # scan inputs and output ports that a net reaches through buffers and inverters
    def reach(net):
        following, ports = [], []
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in scan_flops:
                    following.append(component)
                elif direction(component, pin) == "INPUT" and single_input(component) == pin \
                        and PASS_THROUGH.match(design.components[component]["master"]):
                    master = masters[design.components[component]["master"]]
                    for output, info in master.pins.items():
                        if info["direction"] == "OUTPUT":
                            pending.append(net_of(component, output))
        return following, ports

    on_chain = set()
    lengths = defaultdict(list)
    for index, clock in expected:
        port = f"scan_in[{index}]"
        if not check.expect(port in design.pins, f"no port {port}"):
            continue
        net = design.pins[port]["net"]
        flops = []
        ended = False
        seen_nets = set()
        while net and net not in seen_nets:
            seen_nets.add(net)
            following, ports = reach(net)
            if f"scan_out[{index}]" in ports:
                ended = True
            if ended or not following:
                break
            if not check.expect(len(following) == 1, f"chain {index} forks after {flops[-1:]}"):
                break
            flop = following[0]
            flops.append(flop)
            net = net_of(flop, "QN")
        check.expect(ended, f"chain {index} does not reach scan_out[{index}]")
        clocks = {clock_root(net_of(f, "CLK")) for f in flops}
        check.expect(clocks == {clock}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {clock}")
        if flops:
            check.expect(not first_sync_stage(flops[-1], clock),
                         f"chain {index} ends on a first synchronizer stage ({flops[-1]})")
        check.expect(not on_chain.intersection(flops), f"chain {index} shares flops with another chain")
        on_chain.update(flops)
        lengths[clock].append(len(flops))
        check.figure(f"chain_{index}", f"{clock} {len(flops)}")

    check.figure("chains", sum(len(v) for v in lengths.values()))
    for clock, values in lengths.items():
        spread = max(values) - min(values)
        allowed = max(2, 0.02 * sum(values) / len(values))
        check.expect(spread <= allowed, f"{clock} chains range from {min(values)} to {max(values)} flops")
    missing = scan_flops - on_chain
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def netlist_area(check, path, masters):
    instance = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\($")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    area = 0.0
    count = 0
    unknown = set()
    for line in path.read_text().splitlines():
        match = instance.match(line)
        if not match or match.group(1) in keywords:
            continue
        master = masters.get(match.group(1))
        if master is None:
            unknown.add(match.group(1))
            continue
        area += master.width * master.height
        count += 1
    check.figure("synthesized_instances", count)
    check.expect(count > 0, f"no cell instance read from {path}")
    check.expect(not unknown, f"netlist masters without LEF: {sorted(unknown)[:5]}")
    return area


def finish(check):
    if check.failures:
        print(f"CHECK FAIL ({len(check.failures)})")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
