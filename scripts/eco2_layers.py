#!/usr/bin/env python3
"""Wire length and vias by layer of the nets that a metal-only change routed again, before and after.

The nets are those that the change stage lists in its log; their routes are read from the NETS
section of the start and the changed DEF.
"""
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
KEYWORDS = {"TAPER", "STYLE", "SHAPE", "MASK", "TAPERRULE", "VIRTUAL", "RECT"}


def changed(log, kind):
    for line in Path(log).read_text().splitlines():
        match = re.match(rf"eco2: (\d+) nets to {kind}: ?(.*)$", line)
        if match:
            names = match.group(2).split()
            if len(names) != int(match.group(1)):
                sys.exit(f"{log}: {match.group(1)} nets announced, {len(names)} listed")
            return names
    sys.exit(f"{log}: no line with the nets to {kind}")


def unescape(name):
    return name.replace("\\", "")


def routes(path, wanted):
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = unescape(statement.split()[1])
        if name not in wanted:
            continue
        wires = {}
        vias = {}
        for piece in re.split(r"\+ ROUTED|\+ NOSHIELD|\+ FIXED|\bNEW\b", statement)[1:]:
            piece = re.split(r"\+ (?!ROUTED)", piece)[0]
            piece = re.sub(r"RECT\s*\([^)]*\)", " ", piece)
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = []
            for x, y in POINT.findall(piece):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            if length:
                wires[layer] = wires.get(layer, 0) + length
            tail = POINT.sub(" ", piece).split()[1:]
            via = [word for word in tail if word not in KEYWORDS and not re.fullmatch(r"-?\d+", word)]
            if via and len(points) >= 1:
                vias[via[-1]] = vias.get(via[-1], 0) + 1
        found[name] = (wires, vias)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--log", required=True, help="log of the change stage")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    rerouted = set(changed(args.log, "route again"))
    branched = set(changed(args.log, "branch"))
    names = rerouted | branched
    before = routes(args.before, names)
    after = routes(args.after, names)
    missing = names - set(after)
    if missing:
        sys.exit(f"{args.after}: no route for {len(missing)} nets, first {sorted(missing)[0]}")
    lines = [f"# {len(rerouted)} nets routed again ({len(rerouted - set(before))} of them new) and {len(branched)} "
             "nets branched; wire in um and vias by layer, summed over those nets"]
    for title, data in (("wire", 0), ("vias", 1)):
        layers = sorted({layer for table in (before, after) for net in table.values() for layer in net[data]})
        lines.append(f"{title:6} {'layer':8} {'before':>10} {'after':>10} {'rerouted':>10} {'branched':>10}")
        for layer in layers:
            total = [sum(net[data].get(layer, 0) for net in table.values()) for table in (before, after)]
            users = [sum(1 for name in group if after[name][data].get(layer, 0) != before.get(name, ({}, {}))[data].get(layer, 0))
                     for group in (rerouted, branched)]
            if data == 0:
                total = [value / args.units for value in total]
                lines.append(f"{title:6} {layer:8} {total[0]:10.3f} {total[1]:10.3f} {users[0]:10d} {users[1]:10d}")
            else:
                lines.append(f"{title:6} {layer:8} {total[0]:10d} {total[1]:10d} {users[0]:10d} {users[1]:10d}")
    shrunk = [name for name in branched
              if any(after[name][data].get(layer, 0) < value for data in (0, 1) for layer, value in before[name][data].items())]
    lines.append(f"# branched nets that lost wire or vias: {len(shrunk)} {' '.join(sorted(shrunk))}")
    lines.append("# net, rerouted or branched, wire layers after, vias after")
    for name in sorted(after):
        wires, vias = after[name]
        lines.append(f"{name} {'rerouted' if name in rerouted else 'branched'} {','.join(sorted(wires)) or '-'} "
                     f"{','.join(f'{via}:{count}' for via, count in sorted(vias.items())) or '-'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line[:1].isalnum() or line.startswith(("wire", "vias"))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
