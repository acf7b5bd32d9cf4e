#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from functools import cache
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
LIBRARY_LEF = "asap7sc7p5t_28_*_1x_*.lef"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "clock_gating_integrated_cell")
RULES = ("flavour", "outside_library", "no_timing", "fractional_drive", "no_drive", "three_stack", "slvt_sequential")


class Cell:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.in_library = False
        self.has_timing = False
        self.sequential = False
        self.functions = set()

    @property
    def flavour(self):
        return self.name.rsplit("_", 1)[-1]

    @property
    def physical(self):
        return not self.has_timing and self.lef_class in PHYSICAL_CLASSES

    @property
    def kind(self):
        if self.physical:
            return "physical"
        return "sequential" if self.sequential else "logic"


def read_lef(path, cells, blocks, in_library):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                lef_class = " ".join(w for w in words[1:] if w != ";")
                if lef_class.startswith("BLOCK"):
                    blocks.add(name)
                elif lef_class.startswith("CORE"):
                    cell = cells.setdefault(name, Cell(name))
                    cell.lef_class = lef_class
                    cell.in_library = cell.in_library or in_library
                name = None


# only cell headers, sequential groups and function attributes are needed, and
# a literal search per keyword is several times faster than a line parser on
# these files
def read_liberty(path, cells, blocks):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as liberty:
        text = liberty.read()

    events = []
    for word in ("cell", "function") + SEQUENTIAL_GROUPS:
        pattern = re.compile(word + r'[ \t]*(?:\([ \t]*"?([^")\n]*)|:[ \t]*(?:"([^"\n]*)"|([^;\n]*)))')
        for match in pattern.finditer(text):
            start = match.start()
            if start == 0 or text[start - 1] in " \t\n":
                value = next(group for group in match.groups() if group is not None)
                events.append((start, word, value.strip()))
    events.sort()

    cell = None
    for _, word, value in events:
        if word == "cell":
            cell = None if value in blocks else cells.setdefault(value, Cell(value))
            if cell:
                cell.has_timing = True
        elif cell is None:
            continue
        elif word == "function":
            cell.functions.add(value)
        else:
            cell.sequential = True


def drive_strength(name):
    base = name.split("_ASAP7")[0]
    match = re.search(r"x(\d+)?(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match.group(1) or match.group(2)):
        return None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


# boolean expressions in liberty syntax
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_and():
        node = expr_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, expr_not())
        return node

    def expr_not():
        if peek() == "!":
            take()
            return ("not", expr_not())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = expr_or()
            if peek() != ")":
                raise ValueError(f"cannot parse function {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot parse function {text!r}")
        return ("pin", token)

    tree = expr_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text!r}")
    return tree


def evaluate(node, values):
    op = node[0]
    if op == "pin":
        return values[node[1]]
    if op == "const":
        return node[1]
    if op == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if op == "and":
        return left and right
    if op == "or":
        return left or right
    return left != right


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


# longest series chain of the first stage of a gate whose inputs are all
# negative unate, or all positive unate (an ao/oa cell is an aoi/oai stage
# followed by an inverter, so it carries the same stack and is judged by its
# inverse). a set of inputs that, held low with every other input high, still
# drives the output high is a pmos path; the longest minimal such set is the
# pull-up chain, and the pull-down chain is found the same way with levels
# swapped. the stage is an aoi/oai when both chains are longer than one, which
# leaves out inv, nand, nor, and, or and buffers.
@cache
def stack_depth(function):
    tree = parse_function(function)
    pins = sorted(pins_of(tree))
    every = (1 << len(pins)) - 1
    bits = [1 << index for index in range(len(pins))]

    # output for each set of low inputs, one bit per pin
    high_out = [evaluate(tree, {pin: not low & bit for pin, bit in zip(pins, bits)}) for low in range(every + 1)]

    def negative_unate(table):
        return not any(table[low] and not table[low | bit]
                       for bit in bits for low in range(every + 1) if not low & bit)

    if not negative_unate(high_out):
        high_out = [not value for value in high_out]
        if not negative_unate(high_out):
            return None

    def longest_minimal(conducts):
        sizes = [bin(group).count("1") for group in range(every + 1)
                 if conducts(group) and not any(group & bit and conducts(group & ~bit) for bit in bits)]
        return max(sizes, default=0)

    pull_up = longest_minimal(lambda low: high_out[low])
    pull_down = longest_minimal(lambda high: not high_out[every & ~high])
    if pull_up < 2 or pull_down < 2:
        return None
    return max(pull_up, pull_down)


def broken_rules(cell):
    rules = []
    if cell.flavour not in FLAVOURS:
        rules.append("flavour")
    if not cell.in_library:
        rules.append("outside_library")
    # fillers, decaps and taps hold no logic, so the drive and stack rules do
    # not apply (FILLERxp5 is a half-width filler, not a weak driver)
    if cell.physical:
        return rules
    if not cell.has_timing:
        rules.append("no_timing")

    # tie cells are x1 and pass as logic; a logic cell with no drive in its
    # name cannot be shown to be unit drive and is left out
    drive = drive_strength(cell.name)
    if drive is None:
        rules.append("no_drive")
    elif drive < 1:
        rules.append("fractional_drive")

    if len(cell.functions) == 1 and not cell.sequential:
        depth = stack_depth(next(iter(cell.functions)))
        if depth is not None and depth >= 3:
            rules.append("three_stack")

    if cell.sequential and cell.flavour == "SL":
        rules.append("slvt_sequential")
    return rules


def main():
    parser = argparse.ArgumentParser(description="build the approved cell list from the installed asap7 kit")
    parser.add_argument("--out", default="build/cells", type=Path)
    parser.add_argument("--kit", type=Path, default=None,
                        help="asap7 platform directory, default $FLOW_HOME/platforms/asap7")
    args = parser.parse_args()

    kit = args.kit
    if kit is None:
        if not os.environ.get("FLOW_HOME"):
            sys.exit("error: FLOW_HOME is not set and --kit is not given")
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    lef_files = sorted((kit / "lef").glob("*.lef"))
    liberty_files = sorted((kit / "lib" / "NLDM").glob("*.lib")) + sorted((kit / "lib" / "NLDM").glob("*.lib.gz"))
    if not lef_files or not liberty_files:
        sys.exit(f"error: no lef or liberty files under {kit}")

    # macros with a block class (the sram models) are not standard cells
    cells = {}
    blocks = set()
    for path in lef_files:
        read_lef(path, cells, blocks, path.match(LIBRARY_LEF))

    # every corner holds the same cells and functions, so the slow corner is
    # read alone; files without a corner in their name are read as well
    for path in liberty_files:
        if re.search(r"_(FF|TT)_", path.name):
            continue
        read_liberty(path, cells, blocks)

    try:
        verdicts = {name: broken_rules(cell) for name, cell in cells.items()}
    except ValueError as error:
        sys.exit(f"error: {error}")
    approved = sorted(name for name, rules in verdicts.items() if not rules)
    dont_use = sorted(name for name, rules in verdicts.items() if rules)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (args.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    (args.out / "kit_cells.txt").write_text("".join(
        f"{name} {cells[name].kind} {','.join(verdicts[name]) or 'approved'}\n" for name in sorted(cells)))

    candidates = [name for name in cells if cells[name].flavour in FLAVOURS]
    lines = [
        f"kit standard cells      {len(cells)}",
        f"candidates (R, L, SL)   {len(candidates)}",
        f"approved                {len(approved)}",
        f"  physical only         {sum(cells[name].physical for name in approved)}",
        f"  sequential            {sum(cells[name].sequential for name in approved)}",
        f"  SLVT logic            {sum(cells[name].flavour == 'SL' and cells[name].kind == 'logic' for name in approved)}",
        f"dont_use                {len(dont_use)}",
        "",
        "cells failing each rule (a cell can fail more than one):",
    ]
    for rule in RULES:
        count = sum(rule in rules for rules in verdicts.values())
        lines.append(f"  {rule:<20}  {count}")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
