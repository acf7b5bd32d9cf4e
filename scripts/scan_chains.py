#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, expand, pin_bits  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_LINE = re.compile(r"^scan chain (\d+): (\S+), (\d+) flops$")
RESULT_LINE = re.compile(r"^CHAIN (\d+) length (\d+) inverted (\d+) first_known (-?\d+) "
                         r"compared (\d+) mismatches (\d+)$")
MARGIN = 128


class ChainError(Exception):
    pass


class Level:
    """Drivers of one module's nets and the pins of its instances, for walking a chain backwards."""

    def __init__(self, module, netlist, chains_of):
        self.module = module
        self.chains_of = chains_of
        self.driver = {}
        self.pins = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for instance in module.instances:
            definition = netlist.modules.get(instance.cell)
            if definition is None:
                raise ChainError(f"no model or module for cell {instance.cell} ({instance.name})")
            pins = {}
            for pin, bits in instance.connections.items():
                for pin_bit, net in pin_bits(definition, pin, expand(module, bits)):
                    pins[pin_bit] = net
                    if net is not None and definition.directions.get(pin) == "output":
                        self.drive(net, ("pin", instance, pin_bit))
            self.pins[instance.name] = pins
        for left, right in module.assigns:
            for target, source in zip(expand(module, left), expand(module, right)):
                self.drive(target, ("assign", source))

    def drive(self, net, driver):
        if net in self.driver:
            raise ChainError(f"net {net} of {self.module.name} has two drivers")
        self.driver[net] = driver

    def trace(self, index):
        """Walk chain INDEX from its scan_out bit back to its scan_in bit."""
        net = f"scan_out[{index}]"
        stages = []
        inversions = 0
        seen = set()
        while True:
            if net is None:
                raise ChainError(f"chain {index} meets a constant")
            if net in seen:
                raise ChainError(f"chain {index} loops at net {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError(f"chain {index}: net {net} has no driver")
            if driver[0] == "port":
                if driver[1] != f"scan_in[{index}]":
                    raise ChainError(f"chain {index} starts at port {driver[1]}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            pins = self.pins[instance.name]
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                stages.append(instance.name)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(instance.cell) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(instance.cell) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            elif instance.cell in self.chains_of and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                chain = self.chains_of[instance.cell][inner]
                stages.append((instance.name, inner))
                inversions += chain["inversions"]
                net = pins.get(f"scan_in[{inner}]")
            else:
                raise ChainError(f"chain {index}: net {net} is driven by {instance.cell} {instance.name} "
                                 f"pin {pin}, which is no chain element")
        stages.reverse()
        return stages, inversions


def tied_low(level, instance, pin):
    """Whether the pin is held by a tie cell's low output."""
    driver = level.driver.get(level.pins[instance.name].get(pin))
    return driver is not None and driver[0] == "pin" and driver[1].cell.startswith("TIELO")


def trace_module(netlist, module_name, chains_of, unchained=()):
    module = netlist.modules[module_name]
    level = Level(module, netlist, chains_of)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise ChainError(f"{module_name} has no scan_in and scan_out buses")
    count = len(module.bits("scan_out"))
    if len(module.bits("scan_in")) != count:
        raise ChainError(f"{module_name} has {len(module.bits('scan_in'))} scan inputs and {count} outputs")

    chains = []
    owner = {}
    for index in range(count):
        stages, inversions = level.trace(index)
        length = 0
        for stage in stages:
            if stage in owner:
                raise ChainError(f"{stage} is in chains {owner[stage]} and {index}")
            owner[stage] = index
            if isinstance(stage, tuple):
                cell = next(item.cell for item in module.instances if item.name == stage[0])
                length += chains_of[cell][stage[1]]["length"]
            else:
                length += 1
        chains.append({"index": index, "length": length, "stages": len(stages), "inversions": inversions,
                       "stage_names": stages})

    # Every scan flop and every chain of a lower level must be on a chain. A flop that the
    # arguments name as left out, such as a spare, must have its clock, scan enable, scan input
    # and data held low by a tie cell.
    for instance in module.instances:
        if SCAN_FLOP.match(instance.cell) and instance.name not in owner:
            if not any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in unchained):
                raise ChainError(f"scan flop {instance.name} is on no chain")
            for pin in ("CLK", "SE", "SI", "D"):
                if not tied_low(level, instance, pin):
                    raise ChainError(f"scan flop {instance.name} is left out of the chains, but its {pin} is not tied low")
        if instance.cell in chains_of:
            for inner in range(len(chains_of[instance.cell])):
                if (instance.name, inner) not in owner:
                    raise ChainError(f"chain {inner} of {instance.name} is on no chain")
    return chains


def stitch_counts(log):
    counts = {}
    for line in Path(log).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            counts[int(match.group(1))] = int(match.group(3))
    if not counts:
        raise ChainError(f"{log} has no scan chain lines")
    return counts


def bench_text(module, chains, clocks, enable, holds, shifts, seed):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    rng = random.Random(seed)
    words = [rng.getrandbits(count) for _ in range(shifts)]
    pattern = ",\n        ".join(f"{count}'h{word:x}" for word in words)

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;"]
    lines.append(f"    localparam int CHAINS = {count};")
    lines.append(f"    localparam int SHIFTS = {shifts};")
    lines.append(f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"    localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append(f"    localparam logic [CHAINS-1:0] PATTERN [SHIFTS] = '{{\n        {pattern}}};")
    lines.append("")
    lines.append("    logic clock = 1'b0;")
    lines.append("    logic [CHAINS-1:0] scan_in = 'x;")
    lines.append("    wire [CHAINS-1:0] scan_out;")
    lines.append("    int first_known [CHAINS];")
    lines.append("    int compared [CHAINS];")
    lines.append("    int mismatches [CHAINS];")
    lines.append("")
    lines.append("    always #5 clock = ~clock;")
    lines.append("")
    lines.append(f"    {module.name} dut (")
    connections = []
    for port in inputs:
        if port in clocks:
            value = "clock"
        elif port == enable:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = holds.get(port, "'0")
        connections.append(f"        .{port}({value})")
    for port in outputs:
        connections.append(f"        .{port}({'scan_out' if port == 'scan_out' else ''})")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("""
    // scan_in changes and scan_out is sampled at the falling edge, and the bit shifted in at
    // shift s must be on scan_out at shift s + LENGTH
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = -1;
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
        @(negedge clock);
        scan_in = PATTERN[0];
        for (int shift = 1; shift <= SHIFTS; shift++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
                    first_known[chain] = shift;
                if (shift >= LENGTH[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (PATTERN[shift - LENGTH[chain]][chain] ^ INVERTED[chain]))
                        mismatches[chain]++;
                end
            end
            if (shift < SHIFTS)
                scan_in = PATTERN[shift];
        end
        for (int chain = 0; chain < CHAINS; chain++)
            $display("CHAIN %0d length %0d inverted %0d first_known %0d compared %0d mismatches %0d",
                chain, LENGTH[chain], INVERTED[chain], first_known[chain], compared[chain], mismatches[chain]);
        $display("SCAN DONE");
        $finish;
    end
endmodule""")
    return "\n".join(lines) + "\n"


def command_bench(arguments):
    netlist = Netlist()
    for path in arguments.models:
        netlist.read(path, models_only=True)
    for path in arguments.netlist:
        netlist.read(path)
    chains_of = {}
    for lower in arguments.lower:
        if lower not in netlist.modules:
            raise ChainError(f"no module {lower} in the netlists")
        chains_of[lower] = trace_module(netlist, lower, chains_of)
        for chain in chains_of[lower]:
            del chain["stage_names"]
    if arguments.top not in netlist.modules:
        raise ChainError(f"no module {arguments.top} in the netlists")
    chains = trace_module(netlist, arguments.top, chains_of, arguments.unchained)

    # the stitch log names only the chains stitched at this level
    if arguments.stitch_log:
        counts = stitch_counts(arguments.stitch_log)
        for chain in chains:
            if chain["index"] in counts and counts[chain["index"]] != chain["length"]:
                raise ChainError(f"chain {chain['index']} has {chain['length']} flops, "
                                 f"the stitch log {counts[chain['index']]}")
        missing = sorted(set(counts) - {chain["index"] for chain in chains})
        if missing:
            raise ChainError(f"the stitch log has chains {missing} that the netlist lacks")

    # chain W*k+j of the level is chain j of the k-th lower instance and nothing else
    if arguments.lower_instance:
        stages = {chain["index"]: chain["stage_names"] for chain in chains}
        module = netlist.modules[arguments.top]
        cells = {instance.name: instance.cell for instance in module.instances}
        first = 0
        for name in arguments.lower_instance:
            if cells.get(name) not in chains_of:
                raise ChainError(f"{name} is no instance of {', '.join(arguments.lower)}")
            for inner in range(len(chains_of[cells[name]])):
                if stages.get(first) != [(name, inner)]:
                    raise ChainError(f"chain {first} is not chain {inner} of {name} alone")
                first += 1
        for index in range(first, len(chains)):
            if any(isinstance(stage, tuple) for stage in stages[index]):
                raise ChainError(f"chain {index} passes through a lower level")

    # chain order
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "order.txt", "w") as order:
        for chain in chains:
            for position, stage in enumerate(chain.pop("stage_names")):
                text = f"{stage[0]} chain {stage[1]}" if isinstance(stage, tuple) else stage
                order.write(f"{chain['index']} {position} {text}\n")

    longest = max(chain["length"] for chain in chains)
    shifts = longest + MARGIN
    module = netlist.modules[arguments.top]
    holds = dict(item.split("=", 1) for item in arguments.hold)
    for port in holds:
        if module.directions.get(port) != "input":
            raise ChainError(f"{arguments.top} has no input {port}")
    description = {"top": arguments.top, "shifts": shifts, "margin": MARGIN, "chains": chains,
                   "lower": {cell: chains_of[cell] for cell in chains_of}}
    (arguments.out / "chains.json").write_text(json.dumps(description, indent=1) + "\n")
    (arguments.out / "scan_tb.sv").write_text(
        bench_text(module, chains, arguments.clock, arguments.enable, holds, shifts, arguments.seed))
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, {chain['inversions']} inversions")


def command_judge(arguments):
    description = json.loads(Path(arguments.chains).read_text())
    chains = {chain["index"]: chain for chain in description["chains"]}
    seen = {}
    for line in Path(arguments.log).read_text().splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if not any(line.strip() == "SCAN DONE" for line in Path(arguments.log).read_text().splitlines()):
        raise ChainError(f"{arguments.log} has no SCAN DONE line")

    failures = 0
    for index, chain in sorted(chains.items()):
        if index not in seen:
            print(f"ERROR chain {index} has no result line")
            failures += 1
            continue
        length, inverted, first_known, compared, mismatches = seen[index]
        expected_compared = description["shifts"] - chain["length"] + 1
        good = (length == chain["length"] and inverted == chain["inversions"] % 2
                and first_known == chain["length"] and compared == expected_compared and mismatches == 0)
        print(f"FIGURE chain_{index}_length {chain['length']}")
        print(f"FIGURE chain_{index}_inversions {chain['inversions']}")
        print(f"FIGURE chain_{index}_first_known_shift {first_known}")
        print(f"FIGURE chain_{index}_mismatches {mismatches}")
        if not good:
            print(f"ERROR chain {index}: {chain['length']} flops, first known bit after {first_known} shifts, "
                  f"{mismatches} of {compared} bits wrong")
            failures += 1
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flops {sum(chain['length'] for chain in chains.values())}")
    print(f"FIGURE failing_chains {failures}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist, write a shift "
                                     "testbench for them and judge its log.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("netlist", nargs="+", type=Path)
    bench.add_argument("--top", required=True)
    bench.add_argument("--lower", action="append", default=[], help="module whose chains the top passes through")
    bench.add_argument("--lower-instance", action="append", default=[],
                       help="instance of a lower level, in the order of its chains at this level")
    bench.add_argument("--models", action="append", default=[], type=Path, help="cell models, for pin directions")
    bench.add_argument("--clock", action="append", default=[])
    bench.add_argument("--enable", default="scan_en")
    bench.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="other inputs are 0")
    bench.add_argument("--stitch-log", type=Path)
    bench.add_argument("--unchained", action="append", default=[], metavar="PATTERN",
                       help="scan flops of the top that may stand on no chain, each with its inputs tied low")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", type=Path, required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--chains", type=Path, required=True)
    judge.add_argument("--exit-status", type=int, default=0, help="the simulator's, which fails the check unless 0")
    judge.add_argument("log", type=Path)
    arguments = parser.parse_args()

    try:
        if arguments.command == "bench":
            command_bench(arguments)
            return 0
        passed = command_judge(arguments)
        if arguments.exit_status:
            print(f"ERROR the simulator exited with {arguments.exit_status}, see {arguments.log}")
            passed = False
    except (ChainError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
