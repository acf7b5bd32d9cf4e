#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 25

# comments, attributes and directives are matched whole, so a token longer
# than one character that starts with / ( or ` is dropped
TOKEN = re.compile(r"""\s*(
    //[^\n]* | /\*.*?\*/ | \(\*.*?\*\) | `\w+[^\n]*
  | \\\S+ | [A-Za-z_][\w$]*
  | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+
  | "(?:\\.|[^"\\])*"
  | \S
)""", re.S | re.X)

DIRECTIVES = {"`timescale", "`default_nettype", "`celldefine", "`endcelldefine", "`resetall"}
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "tri0", "tri1", "wand", "wor",
                "supply0", "supply1", "reg", "logic", "uwire", "assign")
KEYWORDS = DECLARATIONS + ("module", "endmodule", "macromodule", "always", "initial", "generate",
                           "parameter", "localparam", "defparam", "function", "task", "specify")


class ParseError(Exception):
    pass


def kept(token):
    return len(token) == 1 or token[0] not in "/(`"


def tokenize(text, filename):
    tokens = TOKEN.findall(text)
    unknown = {token.split()[0] for token in tokens if token[0] == "`"} - DIRECTIVES
    if unknown:
        raise ParseError(f"{filename}: unsupported directive {' '.join(sorted(unknown))}")
    return [token for token in tokens if kept(token)]


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as source:
            self.text = source.read()
        self.filename = str(path)
        self.tokens = tokenize(self.text, self.filename)
        self.index = 0
        if not self.tokens:
            raise ParseError(f"{self.filename}: no statement")
        while self.index < len(self.tokens):
            self.parse_module()

    # tokens keep no position, so the line is found again only for the message
    def fail(self, message, index=None):
        index = min(self.index if index is None else index, len(self.tokens) - 1)
        count = -1
        for match in TOKEN.finditer(self.text):
            if kept(match.group(1)):
                count += 1
                if count == index:
                    break
        line = self.text.count("\n", 0, match.start(1)) + 1
        raise ParseError(f"{self.filename}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def is_name(self, token):
        return (token[0].isalpha() or token[0] in "_\\") and token not in KEYWORDS

    def take_name(self):
        token = self.take()
        if not self.is_name(token):
            self.fail(f"expected a name, found '{token}'", self.index - 1)
        return token

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        for index in range(self.index, len(self.tokens)):
            token = self.tokens[index]
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    self.index = index + 1
                    return
            elif token in ("module", "endmodule", ";"):
                self.fail(f"unbalanced '{opening}'", index)
        self.fail("unexpected end of file", len(self.tokens))

    def skip_statement(self):
        for index in range(self.index, len(self.tokens)):
            token = self.tokens[index]
            if token == ";":
                self.index = index + 1
                return
            if token in ("module", "endmodule"):
                self.fail("missing ';'", index)
        self.fail("unexpected end of file", len(self.tokens))

    def parse_module(self):
        if self.peek() not in ("module", "macromodule"):
            self.fail(f"unparsed statement starting with '{self.peek()}'")
        self.take()
        name = self.take_name()
        if name in self.modules:
            self.fail(f"module {name} is defined twice", self.index - 1)
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.skip_balanced("(", ")")
        self.take(";")

        instances = []
        while self.peek() != "endmodule":
            if self.peek() in DECLARATIONS:
                self.skip_statement()
            elif self.is_name(self.peek()):
                instances.extend(self.parse_instances())
            else:
                self.fail(f"unparsed statement starting with '{self.peek()}'")
        self.take("endmodule")
        self.modules[name] = instances

    # cell [#(...)] name [range] (...) {, name [range] (...)} ;
    def parse_instances(self):
        start = self.index
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        instances = []
        while True:
            if not self.is_name(self.peek()):
                self.fail(f"unparsed statement starting with '{cell}'", start)
            instances.append((cell, self.take()))
            if self.peek() == "[":
                self.skip_balanced("[", "]")
            if self.peek() != "(":
                self.fail(f"unparsed statement starting with '{cell}'", start)
            self.skip_balanced("(", ")")
            if self.peek() == ";":
                self.take()
                return instances
            self.take(",")


def read_cells(directory):
    approved = set((directory / "approved.txt").read_text().split())
    kinds = {}
    reasons = {}
    for line in (directory / "kit_cells.txt").read_text().splitlines():
        name, kind, reason = line.split()
        kinds[name] = kind
        reasons[name] = reason
    if not approved:
        raise ValueError(f"{directory / 'approved.txt'} is empty")
    return approved, kinds, reasons


# instance counts per module, flattened through the hierarchy
class Census:
    def __init__(self, modules, approved, kinds, reasons, macros):
        self.modules = modules
        self.approved = approved
        self.kinds = kinds
        self.reasons = reasons
        self.macros = macros
        self.totals = {}
        self.open = set()
        self.unapproved = []
        self.errors = []

    def count(self, name):
        if name in self.totals:
            return self.totals[name]
        if name in self.open:
            self.errors.append(f"module {name} instantiates itself")
            return (0, 0, 0)
        self.open.add(name)
        std = slvt = bad = 0
        for cell, instance in self.modules[name]:
            if cell in self.modules:
                child = self.count(cell)
                std, slvt, bad = std + child[0], slvt + child[1], bad + child[2]
                continue
            if cell in self.macros:
                continue
            if cell not in self.approved:
                bad += 1
                self.unapproved.append((name, instance, cell, self.reasons.get(cell, "not_in_kit")))

            # fillers, decaps and taps hold no logic and their number follows the
            # utilization, so they stay out of the share; tie cells count as logic
            kind = self.kinds.get(cell)
            if kind == "physical":
                continue
            std += 1
            if cell.endswith("_SL") and kind == "logic":
                slvt += 1
        self.open.discard(name)
        self.totals[name] = (std, slvt, bad)
        return self.totals[name]


def main():
    parser = argparse.ArgumentParser(description="check a gate-level netlist against the approved cell list")
    parser.add_argument("netlist", nargs="+", type=Path)
    parser.add_argument("--cells", default="build/cells", type=Path,
                        help="directory with approved.txt and kit_cells.txt")
    parser.add_argument("--macro", action="append", default=[], help="macro cell name, repeatable")
    args = parser.parse_args()

    try:
        approved, kinds, reasons = read_cells(args.cells)
        netlist = Netlist()
        for path in args.netlist:
            netlist.read(path)
    except (OSError, ValueError, ParseError) as error:
        print(f"ERROR {error}")
        print("CELLS FAIL")
        return 1

    modules = netlist.modules
    census = Census(modules, approved, kinds, reasons, set(args.macro))
    children = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in children]
    std = slvt = bad = 0
    for top in tops:
        counts = census.count(top)
        std, slvt, bad = std + counts[0], slvt + counts[1], bad + counts[2]

    errors = census.errors
    if not modules:
        errors.append("no module in the netlist")
    for name in modules:
        if name not in census.totals:
            errors.append(f"module {name} is not reached from a top module")

    # a module named like a cell or macro would hide it from the check
    for name in modules:
        if name in kinds or name in census.macros:
            errors.append(f"module {name} has the name of a cell or macro")

    slvt_pct = 100.0 * slvt / std if std else 0.0
    if slvt * 100 > SLVT_LIMIT_PCT * std:
        errors.append(f"slvt share {slvt_pct:.2f}% is above {SLVT_LIMIT_PCT}%")

    for module, instance, cell, reason in census.unapproved:
        print(f"UNAPPROVED {module} {instance} {cell} {reason}")
    for error in errors:
        print(f"ERROR {error}")
    print(f"INFO top {' '.join(tops)}")
    print(f"INFO slvt_logic_cells {slvt}")
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE unapproved_cells {bad}")
    print(f"FIGURE std_cells {std}")

    passed = not errors and bad == 0
    print("CELLS PASS" if passed else "CELLS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
