#!/usr/bin/env python3
"""Nets of release 1.3's routed top that the metal-only change 2 connects, found by structure.

Writes one line per subchannel and role, and for each subchannel a proof that the decoder's
line-empty net is high exactly when its delay line and cmd_rank_valid are all low, run in yosys.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "CON", "SN", "GCLK"}
SKIPPED = ("FILLER", "TAPCELL", "DECAP")
SUBCHANNELS = 8

# spare cells of each subchannel's group, by index in the group's row (flow/lepus_rdp/spares.tcl)
SPARES = {"busy_or": (3, "NAND2x1_ASAP7_75t_R"), "held_aoi": (7, "AOI21x1_ASAP7_75t_R"),
          "next_inv": (0, "INVx2_ASAP7_75t_R"), "enable_oai": (8, "OAI21x1_ASAP7_75t_R"),
          "written_and": (9, "AO22x1_ASAP7_75t_R")}


class SearchError(Exception):
    pass


def read(path):
    insts = {}
    for match in CELL.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign") or master.startswith(SKIPPED):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net.strip()}
        insts[name.lstrip("\\").strip()] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return insts, drivers, loads


def expect(condition, message):
    if not condition:
        raise SearchError(message)


def cell(insts, name, prefix=None):
    expect(name in insts, f"no cell {name}")
    master, pins = insts[name]
    expect(prefix is None or master.startswith(prefix), f"{name} is {master}, not {prefix}")
    return master, pins


def driver(insts, drivers, net, prefix=None):
    expect(net in drivers, f"net {net} has no driver")
    name, _ = drivers[net]
    master, pins = cell(insts, name, prefix)
    return name, master, pins


def inverts(insts, drivers, net, source):
    """True when net is an inverter of source, through any buffers on the way."""
    if net not in drivers:
        return False
    name, _ = drivers[net]
    master, pins = insts[name]
    if master.startswith("BUF"):
        return inverts(insts, drivers, pins["A"], source)
    return master.startswith("INV") and pins["A"] == source


def search(insts, drivers, loads, k):
    regs = f"subch[{k}].u_regs"
    decode = f"subch[{k}].u_decode"
    found = {}

    # written enable and init_complete
    _, ctrl = cell(insts, f"{regs}.ctrl_enable$_DFF_P_", "SDFH")
    _, init = cell(insts, f"{regs}.init_complete$_DFF_P_", "SDFH")
    _, enable = cell(insts, f"{regs}.cfg_enable$_DFFE_PP_", "SDFH")
    _, reset = cell(insts, f"{regs}.reset_n$_DFF_P_", "SDFH")
    found["init_complete_n"] = init["QN"]
    found["reset_n_n"] = reset["QN"]

    # next state of cfg_enable: AO21 with the written enable on one A pin and the reset on the other
    gate, _, pins = driver(insts, drivers, enable["D"], "AO21")
    ctrl_pin = [pin for pin in ("A1", "A2") if inverts(insts, drivers, pins[pin], ctrl["QN"])]
    reset_pin = [pin for pin in ("A1", "A2") if inverts(insts, drivers, pins[pin], reset["QN"])]
    expect(len(ctrl_pin) == 1 and len(reset_pin) == 1 and ctrl_pin != reset_pin,
           f"{gate} does not take the written enable and the reset on its A pins")
    expect(len(loads.get(enable["D"], [])) == 1, f"{gate}'s output feeds more than cfg_enable")
    found["enable_next"] = enable["D"]
    found["ctrl_enable"] = pins[ctrl_pin[0]]

    # next state of init_complete: AND3 of the reset, cfg_enable and ready
    gate, _, pins = driver(insts, drivers, init["D"], "AND3")
    enable_pin = [pin for pin in ("A", "B", "C") if inverts(insts, drivers, pins[pin], enable["QN"])]
    expect(len(enable_pin) == 1, f"{gate} does not take cfg_enable on one pin")
    expect(len(loads.get(init["D"], [])) == 1, f"{gate}'s output feeds more than init_complete")
    found["init_next"] = init["D"]
    found["cfg_enable"] = pins[enable_pin[0]]

    # a first phase found: the next state of covered_all, which has no reset
    _, covered = cell(insts, f"{decode}.covered_all$_DFF_P_", "SDFH")
    found["start"] = covered["D"]

    # line-empty: the select of the latency mux of every lead_active bit, an OAI22 whose OR term
    # with the register's own QN takes the latency when high, and whose other OR term takes its
    # inverse
    selects = set()
    for bit in range(5):
        _, lead = cell(insts, f"{decode}.lead_active[{bit}]$_DFFE_PP_", "SDFH")
        gate, master, pins = driver(insts, drivers, lead["D"])
        expect(master.startswith(("AND2", "OR2")), f"{gate} is {master}, not AND2 or OR2")
        muxes = [pins[pin] for pin in ("A", "B") if pins[pin] in drivers
                 and insts[drivers[pins[pin]][0]][0].startswith("OAI22")]
        expect(len(muxes) == 1, f"{gate} does not take an OAI22 mux")
        mux, _, mpins = driver(insts, drivers, muxes[0], "OAI22")
        for hold, load in (("A", "B"), ("B", "A")):
            keep = [f"{hold}{index}" for index in (1, 2) if mpins[f"{hold}{index}"] == lead["QN"]]
            if keep:
                select = mpins[f"{hold}1" if keep[0].endswith("2") else f"{hold}2"]
                other = [mpins[f"{load}{index}"] for index in (1, 2) if inverts(insts, drivers, mpins[f"{load}{index}"], select)]
                expect(len(other) == 1, f"{mux} does not take the select's inverse")
                selects.add((select, other[0]))
        expect(len(selects) > 0, f"{mux} is not a mux of lead_active[{bit}]")
    expect(len(selects) == 1, f"subchannel {k}: the lead_active bits use {len(selects)} different selects")
    found["line_empty"], found["line_busy"] = selects.pop()

    # spares and their tie net
    group = f"spare_subchannel_{k}"
    found["tie"] = f"{group}_low"
    for role, (index, master) in SPARES.items():
        name = f"{group}_{index}"
        got, pins = cell(insts, name)
        expect(got == master, f"{name} is {got}, not {master}")
        expect(all(net == found["tie"] for pin, net in pins.items() if pin not in OUTPUTS),
               f"{name} has an input off its tie net: it is in use")
        expect(not any(pin in OUTPUTS for pin in pins), f"{name} drives a net: it is in use")
        found[role] = name
    return found


def cone(insts, drivers, net, cells, inputs):
    if net in inputs or net in cells:
        return
    if net not in drivers:
        inputs.add(net)
        return
    name, pin = drivers[net]
    master, pins = insts[name]
    if master.startswith(("SDF", "DFF", "ICG")):
        inputs.add(net)
        return
    cells[net] = name
    for pin, source in pins.items():
        if pin not in OUTPUTS:
            cone(insts, drivers, source, cells, inputs)


def ident(net):
    return "n_" + re.sub(r"\W", "_", net)


def proof_module(insts, drivers, k, found, drop):
    cells = {}
    inputs = set()
    cone(insts, drivers, found["line_empty"], cells, inputs)
    decode = f"subch[{k}].u_decode"
    terms = [insts[name][1]["QN"] for name in sorted(insts)
             if name.startswith(f"{decode}.line[") and insts[name][0].startswith("SDF")]
    terms.append(insts[f"{decode}.cmd_rank_valid$_DFF_P_"][1]["QN"])
    expect(len(terms) == 73, f"subchannel {k}: {len(terms) - 1} line registers, not 72")
    if drop:
        terms = terms[1:]
    inputs |= set(terms)
    lines = [f"module line_empty_{k}(", ",\n".join(f"  input {ident(net)}" for net in sorted(inputs)) + ",",
             "  output empty,", "  output expected", ");"]
    for net, name in sorted(cells.items()):
        master, pins = insts[name]
        lines.append(f"  wire {ident(net)};")
    for net, name in sorted(cells.items()):
        master, pins = insts[name]
        connections = ", ".join(f".{pin}({ident(source)})" for pin, source in sorted(pins.items()))
        lines.append(f"  {master} c_{ident(name)} ({connections});")
    lines.append(f"  assign empty = {ident(found['line_empty'])};")
    lines.append("  assign expected = " + " & ".join(ident(net) for net in terms) + ";")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", sorted({insts[name][0] for name in cells.values()}), len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--out", required=True, help="folder for the net table and the proofs")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files with the cells' functions")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--drop-term", action="store_true",
                        help="leave one line register out of the expected term, so that every proof must fail")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    insts, drivers, loads = read(args.netlist)
    table = ["# subchannel, role, net or cell/pin"]
    failed = 0
    for k in range(SUBCHANNELS):
        try:
            found = search(insts, drivers, loads, k)
        except SearchError as error:
            print(f"subchannel {k}: search failed: {error}")
            return 1
        for role, value in found.items():
            table.append(f"{k} {role} {value}")

        text, masters, count = proof_module(insts, drivers, k, found, args.drop_term)
        (out / f"line_empty_{k}.v").write_text(text)
        script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in args.libs]
        script += [f"read_verilog {out}/line_empty_{k}.v", f"hierarchy -top line_empty_{k}", "flatten", "opt_clean",
                   "sat -prove empty expected -verify"]
        (out / f"line_empty_{k}.ys").write_text("\n".join(script) + "\n")
        log = out / f"line_empty_{k}.log"
        with open(log, "w") as stream:
            code = subprocess.run([args.yosys, "-s", str(out / f"line_empty_{k}.ys")], stdout=stream,
                                  stderr=subprocess.STDOUT, env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp"}).returncode
        proved = code == 0 and "SAT proof finished - no model found: SUCCESS!" in log.read_text()
        print(f"subchannel {k}: line-empty {found['line_empty']} ({count} cells, {' '.join(sorted(set(masters)))}): "
              f"{'PROVED' if proved else 'NOT PROVED'} high exactly when the 72 line registers"
              f"{' but one' if args.drop_term else ''} and cmd_rank_valid are low")
        failed += not proved
    (out / "nets.txt").write_text("\n".join(table) + "\n")
    print(f"nets: {len(table) - 1} lines in {out}/nets.txt")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
