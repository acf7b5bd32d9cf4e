#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# statements end at a semicolon or at endmodule, never inside an escaped name or a comment
BOUNDARY = re.compile(r"\\\S*|//[^\n]*|/\*.*?\*/|;|\bendmodule\b", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1",
            "tri", "reg", "parameter", "localparam", "defparam", "specify", "endspecify"}


class TrimError(Exception):
    pass


def statements(text):
    start = 0
    for match in BOUNDARY.finditer(text):
        if match.group() in (";", "endmodule"):
            yield text[start:match.end()]
            start = match.end()
    yield text[start:]


def body(statement):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", statement, flags=re.S).strip()


def trim_header(statement, ports, found):
    words = TOKEN.findall(body(statement))
    if "(" not in words:
        return statement
    opening = words.index("(")
    names = [word for word in words[opening + 1:-2] if word != ","]
    kept = [name for name in names if name not in ports]
    found.update(name for name in names if name in ports)
    indent = statement[:len(statement) - len(statement.lstrip())]
    return f"{indent}module {words[1]} (" + ",\n    ".join(kept) + ");"


def trim_declaration(statement, ports, found):
    words = TOKEN.findall(body(statement))
    direction = words[0]
    ranges = [word for word in words[1:] if word.startswith("[")]
    names = [word for word in words[1:-1] if word != "," and not word.startswith("[")]
    removed = [name for name in names if name in ports]
    if not removed:
        return statement
    if direction != "output":
        raise TrimError(f"port {removed[0]} is an {direction}; only outputs are taken off")
    found.update(removed)
    indent = statement[:len(statement) - len(statement.lstrip())]
    width = f" {ranges[0]}" if ranges else ""
    lines = [f"{indent}wire{width} {', '.join(removed)};"]
    kept = [name for name in names if name not in ports]
    if kept:
        lines.append(f"{indent}{direction}{width} {', '.join(kept)};")
    return "".join(lines)


def connected(statement):
    pins = re.findall(r"\.(\\\S+|\w+)\s*\(([^()]*)\)", body(statement))
    return [pin for pin, net in pins if net.strip()]


def trim(text, ports, cells):
    found = set()
    dropped = {}
    output = []
    for statement in statements(text):
        words = TOKEN.findall(body(statement))
        if not words:
            output.append(statement)
        elif words[0] == "module":
            output.append(trim_header(statement, ports, found))
        elif words[0] in ("input", "output", "inout"):
            output.append(trim_declaration(statement, ports, found))
        elif words[0] not in KEYWORDS and any(fnmatch.fnmatchcase(words[0], cell) for cell in cells):
            # A dropped cell must have no connection, so that no logic can go with it.
            pins = connected(statement)
            if pins:
                raise TrimError(f"{words[0]} {words[1]} has connected pins ({', '.join(pins)})")
            dropped[words[0]] = dropped.get(words[0], 0) + 1
        else:
            output.append(statement)
    missing = sorted(set(ports) - found)
    if missing:
        raise TrimError(f"no port {', '.join(missing)} in the netlist")
    return "".join(output), dropped


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports and "
                                     "without unconnected physical cells.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
    arguments = parser.parse_args()

    try:
        text, dropped = trim(arguments.netlist.read_text(), set(arguments.remove_port), arguments.drop_cell)
    except (TrimError, OSError) as error:
        print(f"trim_netlist: {error}", file=sys.stderr)
        return 1
    partial = arguments.output.with_name(arguments.output.name + ".part")
    partial.write_text(text)
    partial.replace(arguments.output)

    for port in sorted(arguments.remove_port):
        print(f"port taken off: {port}")
    for master, count in sorted(dropped.items()):
        print(f"cells dropped: {master} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
