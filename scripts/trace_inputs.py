#!/usr/bin/env python3
"""Input frames of the partition from a difference trace, one line of hex values a frame."""
import argparse
import sys

PORTS = [('rst_dfi_n', 1), ('scan_en', 1), ('scan_in', 8), ('ana_dq_sample', 320), ('ana_dqs_sample', 320),
         ('cmd_rank_valid', 1), ('cmd_rank', 6), ('cmd_rank_lead', 5), ('cmd_gate', 4), ('cfg_enable', 1),
         ('cfg_track_en', 1), ('cfg_train_en', 1), ('cfg_kp', 2), ('cfg_ki', 2), ('cfg_sticky_clear', 1),
         ('mem_req', 1), ('mem_write', 1), ('mem_addr', 11), ('mem_wdata', 32)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('trace', help='VCD of a difference, with the golden design in scope "golden"')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    bits = {}
    for name, width in PORTS:
        for index in range(width):
            bits[f'{name}[{index}]' if width > 1 else name] = (name, index)
    codes = {}
    scope = []
    state = {name: [0] * width for name, width in PORTS}
    frames = []
    time = None
    with open(args.trace) as trace:
        for line in trace:
            if line.startswith('$scope'):
                scope.append(line.split()[2])
            elif line.startswith('$upscope'):
                scope.pop()
            elif line.startswith('$var'):
                words = line.split()
                if scope == ['golden'] and words[4] in bits:
                    codes.setdefault(words[3], []).append(bits[words[4]])
            elif line.startswith('$enddefinitions'):
                break
        found = sum(len(places) for places in codes.values())
        if found != len(bits):
            sys.exit(f'trace_inputs: {found} of {len(bits)} input bits in the trace')
        for line in trace:
            line = line.strip()
            if line.startswith('#'):
                now = int(line[1:])
                if time is not None:
                    while len(frames) < now:
                        frames.append({name: list(values) for name, values in state.items()})
                time = now
            elif len(line) > 1 and line[0] in '01xz':
                for name, index in codes.get(line[1:], []):
                    state[name][index] = int(line[0] == '1')
    frames.append({name: list(values) for name, values in state.items()})

    with open(args.output, 'w') as output:
        for frame in frames:
            words = []
            for name, _ in PORTS:
                value = sum(bit << index for index, bit in enumerate(frame[name]))
                words.append(format(value, 'x'))
            output.write(' '.join(words) + '\n')
    print(f'trace_inputs: {len(frames)} frames to {args.output}')


if __name__ == '__main__':
    main()
