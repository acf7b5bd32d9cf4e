#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError  # noqa: E402

RESULT_LINE = re.compile(r"^WATCH (\w+) from (\w+) start (-?\d+) first_known (-?\d+) unknown (\d+) checked (\d+)$")
RELEASE_LINE = re.compile(r"^RELEASE (\w+) (\d+)$")


class BenchError(Exception):
    pass


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            raise BenchError(f"{what} '{item}' is not NAME=VALUE")
        key, value = item.split("=", 1)
        result[key] = value
    return result


def bench_text(module, clocks, resets, holds, watches, reset_cycles, run_cycles):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    for port in list(clocks) + list(resets) + list(holds):
        if port not in inputs:
            raise BenchError(f"{module.name} has no input {port}")
    for port, start in watches.items():
        if port not in outputs:
            raise BenchError(f"{module.name} has no output {port}")
        if start not in resets and start not in outputs:
            raise BenchError(f"{port} is watched from {start}, which is neither a reset nor an output")
    counting = next(iter(clocks))

    def width(port):
        bits = module.ranges.get(port)
        return f"[{bits[0]}:{bits[1]}] " if bits else ""

    lines = ["`timescale 1ns/1ps", "", "module xprop_tb;"]
    for port in inputs:
        if port in clocks or port in resets:
            lines.append(f"    logic {port} = 1'b0;")
        else:
            value = holds.get(port, "'0")
            lines.append(f"    logic {width(port)}{port} = {value};")
    for port in outputs:
        lines.append(f"    wire {width(port)}{port};")
    lines.append("    int cycle = 0;")
    for port in resets:
        lines.append(f"    bit {port}_settled = 1'b0;")
    lines.append("")
    for port, period in clocks.items():
        lines.append(f"    always #({float(period) / 2:.4f}) {port} = ~{port};")
    lines.append(f"    always @(posedge {counting}) cycle <= cycle + 1;")
    lines.append("")
    lines.append(f"    {module.name} dut (.*);")
    lines.append("")

    # a watch starts once its reset has settled, or in the first cycle in which its start output is all ones
    for index, (port, start) in enumerate(watches.items()):
        if start in resets:
            begin = f"{start}_settled"
        else:
            begin = f"(&{start}) === 1'b1"
        lines.append(f"    int start_{index} = -1, known_{index} = -1, unknown_{index} = 0, checked_{index} = 0;")
        lines.append(f"    always @(negedge {counting}) begin")
        lines.append(f"        if (known_{index} < 0 && !$isunknown({port})) known_{index} = cycle;")
        lines.append(f"        if (start_{index} < 0 && {begin}) start_{index} = cycle;")
        lines.append(f"        if (start_{index} >= 0) begin")
        lines.append(f"            checked_{index}++;")
        lines.append(f"            if ($isunknown({port})) unknown_{index}++;")
        lines.append("        end")
        lines.append("    end")
        lines.append("")

    # each reset is released at a falling edge of its clock, away from the sampling edge, and its
    # outputs are watched once the level's reset latency has passed
    lines.append("    initial begin")
    lines.append("        fork")
    for port, (clock, latency) in resets.items():
        lines.append("            begin")
        lines.append(f"                repeat ({reset_cycles}) @(posedge {clock});")
        lines.append(f"                @(negedge {clock});")
        lines.append(f"                {port} = 1'b1;")
        lines.append(f"                $display(\"RELEASE {port} %0d\", cycle);")
        if latency:
            lines.append(f"                repeat ({latency}) @(posedge {clock});")
            lines.append(f"                @(negedge {clock});")
        lines.append(f"                {port}_settled = 1'b1;")
        lines.append("            end")
    lines.append("        join")
    lines.append(f"        repeat ({run_cycles}) @(posedge {counting});")
    lines.append("        @(negedge " + counting + ");")
    for index, (port, start) in enumerate(watches.items()):
        lines.append(f"        $display(\"WATCH {port} from {start} start %0d first_known %0d unknown %0d "
                     f"checked %0d\", start_{index}, known_{index}, unknown_{index}, checked_{index});")
    lines.append("        $display(\"XPROP DONE\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def command_bench(arguments):
    netlist = Netlist()
    netlist.read(arguments.ports, headers_only=arguments.header)
    if arguments.top not in netlist.modules:
        raise BenchError(f"no module {arguments.top} in {arguments.ports}")
    module = netlist.modules[arguments.top]
    clocks = pairs(arguments.clock, "clock")
    resets = {}
    for port, value in pairs(arguments.reset, "reset").items():
        clock, _, latency = value.partition(":")
        resets[port] = (clock, int(latency or 0))
    holds = pairs(arguments.hold, "hold")
    watches = pairs(arguments.watch, "watch")
    if not clocks or not resets or not watches:
        raise BenchError("a bench needs a clock, a reset and an output to watch")
    for reset, (clock, _) in resets.items():
        if clock not in clocks:
            raise BenchError(f"reset {reset} names {clock}, which is no clock")
    if arguments.reset_cycles < 4:
        raise BenchError("a reset must last at least 4 cycles")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "xprop_tb.sv").write_text(
        bench_text(module, clocks, resets, holds, watches, arguments.reset_cycles, arguments.cycles))
    (arguments.out / "watches.json").write_text(json.dumps({"top": arguments.top, "watches": watches}, indent=1) + "\n")


def command_judge(arguments):
    watches = json.loads(Path(arguments.watches).read_text())["watches"]
    text = Path(arguments.log).read_text().splitlines()
    if not any(line.strip() == "XPROP DONE" for line in text):
        raise BenchError(f"{arguments.log} has no XPROP DONE line")
    results = {}
    for line in text:
        match = RESULT_LINE.match(line.strip())
        if match:
            results[match.group(1)] = (match.group(2),) + tuple(int(value) for value in match.groups()[2:])
        match = RELEASE_LINE.match(line.strip())
        if match:
            print(f"FIGURE {match.group(1)}_release_cycle {match.group(2)}")

    failures = 0
    for port, start in watches.items():
        if port not in results:
            print(f"ERROR {port} has no result line")
            failures += 1
            continue
        _, begin, first_known, unknown, checked = results[port]
        print(f"FIGURE {port}_first_known_cycle {first_known}")
        if begin < 0:
            print(f"ERROR {port}: {start} never came, so nothing was checked")
            failures += 1
        elif unknown or checked == 0:
            print(f"ERROR {port}: unknown in {unknown} of {checked} cycles from cycle {begin} ({start})")
            failures += 1
        else:
            print(f"INFO {port} known in all {checked} cycles from cycle {begin} ({start})")
    print(f"FIGURE unknown_outputs {failures}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Write a testbench that resets a design from an unknown start "
                                     "and watches its outputs for unknown values, and judge its log.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--ports", type=Path, required=True, help="netlist or RTL file that defines the top")
    bench.add_argument("--header", action="store_true", help="read only the port list of an ANSI header")
    bench.add_argument("--top", required=True)
    bench.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_NS",
                       help="the first clock counts the cycles")
    bench.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK[:CYCLES]",
                       help="active low; its outputs are watched CYCLES cycles of CLOCK after the release")
    bench.add_argument("--reset-cycles", type=int, default=4)
    bench.add_argument("--cycles", type=int, default=200, help="cycles of the first clock after the resets")
    bench.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="other inputs are 0")
    bench.add_argument("--watch", action="append", default=[], metavar="PORT=START",
                       help="START is a reset or an output whose first all-ones cycle starts the watch")
    bench.add_argument("--out", type=Path, required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--watches", type=Path, required=True)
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
    except (BenchError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        print("XPROP FAIL")
        return 1
    print("XPROP PASS" if passed else "XPROP FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
