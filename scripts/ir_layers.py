#!/usr/bin/env python3
"""Take the worst node's static drop of sign-off's IR check apart by layer.

Reads the resistor netlist that the grid analysis writes for sign-off's own script (ir/NET.tcl
with write_pg_spice added), the instance powers and feed points of that script and the terminal
voltages of its run, solves the network again and follows the largest inflow from the worst node
back to a feed point.
"""
import argparse
import collections
import csv
import re
import sys

import numpy as np


def read_script(path):
    text = open(path).read()
    watts = re.search(r'set ::so::watts \[list (.*?)\]\n', text).group(1).split('"')[1::2]
    watts = dict(zip(watts[0::2], map(float, watts[1::2])))
    volts = float(re.search(r'set ::so::volts "(\S+)"', text).group(1))
    sources = []
    for layer, box in re.findall(r'\[list "(M\d)" \[list ("[^\]]*)\]\]', text):
        sources.append((layer, [int(v) for v in box.replace('"', '').split()]))
    if not watts or not sources:
        sys.exit('error: no instance powers or feed points in ' + path)
    return watts, volts, sources


def read_netlist(path):
    names, first, second, ohms = {}, [], [], []
    pattern = re.compile(rb'^R\d+ (\S+) (\S+) R=(\S+)')
    for line in open(path, 'rb'):
        match = pattern.match(line)
        if not match:
            continue
        for name, side in ((match.group(1), first), (match.group(2), second)):
            side.append(names.setdefault(name, len(names)))
        ohms.append(float(match.group(3)))
    if not ohms:
        sys.exit('error: no resistors in ' + path)
    return names, np.array(first), np.array(second), np.array(ohms)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('script', help="sign-off's ir/NET.tcl")
    parser.add_argument('netlist', help='resistor netlist written for that script')
    parser.add_argument('voltages', help="that run's NET.voltage.csv")
    parser.add_argument('--short', type=float, default=1e-3, help='links at or below this are merged')
    parser.add_argument('--tolerance', type=float, default=1e-10, help='largest residual current, A')
    args = parser.parse_args()

    watts, volts, sources = read_script(args.script)
    names, first, second, ohms = read_netlist(args.netlist)
    count = len(names)
    labels = [None] * count
    for name, index in names.items():
        kind, layer, x, y = name.decode().split('_')
        labels[index] = (kind, layer, int(x), int(y))

    # merge each instance terminal with the grid nodes it is tied to
    parent = np.arange(count)

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first[ohms <= args.short], second[ohms <= args.short]):
        root_a, root_b = find(a), find(b)
        if root_a != root_b:
            parent[root_b] = root_a
    root = np.array([find(node) for node in range(count)])

    # sinks at the instance terminals
    sink = np.zeros(count)
    missing = 0
    with open(args.voltages) as handle:
        rows = csv.reader(handle)
        next(rows)
        for instance, _, layer, x, y, _ in rows:
            power = watts.get(instance)
            if not power:
                continue
            name = ('ITermNode_%s_%d_%d' % (layer, round(float(x) * 1000), round(float(y) * 1000))).encode()
            if name not in names:
                missing += 1
                continue
            sink[root[names[name]]] += power / volts
    if missing:
        sys.exit('error: %d powered instances have no terminal in the netlist' % missing)

    # feed points hold the supply
    fixed = np.zeros(count, bool)
    for index, (kind, layer, x, y) in enumerate(labels):
        if kind == 'Node' and any(layer == source_layer and x0 <= x <= x1 and y0 <= y <= y1
                                  for source_layer, (x0, y0, x1, y1) in sources):
            fixed[root[index]] = True
    if not fixed.any():
        sys.exit('error: no node lies on a feed point')

    keep = ohms > args.short
    a, b, conductance = root[first[keep]], root[second[keep]], 1.0 / ohms[keep]
    loop = a == b
    a, b, conductance = a[~loop], b[~loop], conductance[~loop]

    # drop below the supply by conjugate gradients, with the diagonal as preconditioner
    def apply(drop):
        flow = conductance * (drop[a] - drop[b])
        result = np.bincount(a, flow, count) - np.bincount(b, flow, count)
        result[fixed] = 0
        return result

    diagonal = np.bincount(a, conductance, count) + np.bincount(b, conductance, count)
    inverse = np.where(~fixed & (diagonal > 0), 1.0 / np.where(diagonal > 0, diagonal, 1), 0)
    rhs = np.where(fixed, 0, sink)
    drop = np.zeros(count)
    residual = rhs.copy()
    step = inverse * residual
    direction = step.copy()
    product = residual @ step
    for iteration in range(50000):
        applied = apply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        if np.abs(residual).max() < args.tolerance:
            break
        step = inverse * residual
        next_product = residual @ step
        direction = step + next_product / product * direction
        product = next_product
    else:
        sys.exit('error: no convergence, residual %.3g A' % np.abs(residual).max())

    # follow the largest inflow from the worst node to a feed point
    ends = np.concatenate([a, b])
    others = np.concatenate([b, a])
    weights = np.concatenate([conductance, conductance])
    order = np.argsort(ends, kind='stable')
    ends, others, weights = ends[order], others[order], weights[order]
    start = np.searchsorted(ends, np.arange(count))
    stop = np.searchsorted(ends, np.arange(count), 'right')
    node = int(np.argmax(drop))
    terminal = [labels[index] for index in np.where(root == node)[0] if labels[index][0] == 'ITermNode']
    print('worst node %.2f mV at %s, tied to %d grid nodes' %
          (drop[node] * 1e3, terminal[0][1:] if terminal else labels[node][1:], int((root == node).sum()) - len(terminal)))
    layers = collections.OrderedDict()
    while drop[node] > 1e-9:
        neighbours = others[start[node]:stop[node]]
        inflow = weights[start[node]:stop[node]] * (drop[node] - drop[neighbours])
        pick = int(np.argmax(inflow))
        after = int(neighbours[pick])
        here = labels[after][1] if labels[node][0] == 'ITermNode' else labels[node][1]
        there = labels[after][1]
        piece = here if here == there else 'V%d' % min(int(here[1]), int(there[1]))
        step_drop = drop[node] - drop[after]
        layers[piece] = layers.get(piece, 0.0) + step_drop
        print('  %-4s %9.3f %9.3f -> %-4s %9.3f %9.3f  %6.3f mA  %6.3f mV' %
              (here, labels[node][2] / 1e3, labels[node][3] / 1e3, there, labels[after][2] / 1e3,
               labels[after][3] / 1e3, inflow[pick] * 1e3, step_drop * 1e3))
        node = after
    print('by layer, mV:')
    for piece, value in layers.items():
        print('  %-4s %6.2f' % (piece, value * 1e3))
    print('  sum  %6.2f' % (sum(layers.values()) * 1e3))


if __name__ == '__main__':
    main()
