#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = ('Y', 'QN', 'GCLK', 'CON', 'SN')


def read_cells(path):
    text = open(path).read()
    modules = re.split(r'\nmodule ', text)[1:]
    if not modules:
        sys.exit(f'{path}: no module')
    body = max(modules, key=len)
    cells = []
    loads = collections.defaultdict(list)
    outputs = []
    for match in re.finditer(r'\n\s+(\w+)\s+(\\?\S+)\s+\((.*?)\);', body, re.S):
        cell, name, pins = match.groups()
        index = len(cells)
        cells.append((cell, name))
        driven = []
        for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', pins):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driven.append(net)
            else:
                loads[net].append(index)
        outputs.append(driven)
    if not cells:
        sys.exit(f'{path}: no cells')
    return cells, loads, outputs


def group_of(name):
    name = re.sub(r'\[\d+\]', '[]', name).replace('\\', '')
    return re.sub(r'\$_\w+', '', name)


def main():
    parser = argparse.ArgumentParser(
        description='Split the cells of a flat netlist among the register groups that they feed.')
    parser.add_argument('netlist')
    parser.add_argument('--prefix', default='', help='list the groups under this instance prefix')
    parser.add_argument('--top', type=int, default=40, help='groups to list')
    args = parser.parse_args()

    cells, loads, outputs = read_cells(args.netlist)

    # Registers, clock gates and macros end a cone; a cell that feeds several groups is split
    # evenly among them.
    sequential = [cell.startswith(('DFF', 'ICG', 'fakeram', 'harq_')) for cell, _ in cells]
    sinks = {}

    def cone(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in sinks and not expanded:
                continue
            following = [load for net in outputs[index] for load in loads.get(net, [])
                         if not sequential[load]]
            if not expanded:
                sinks[index] = None
                stack.append((index, True))
                stack.extend((load, False) for load in following if load not in sinks)
                continue
            found = set()
            for net in outputs[index]:
                if not loads.get(net):
                    found.add('OUT ' + re.sub(r'\[\d+\]$', '', net))
                for load in loads.get(net, []):
                    if sequential[load]:
                        found.add(group_of(cells[load][1]))
                    elif sinks.get(load):
                        found |= sinks[load]
            sinks[index] = frozenset(found)

    by_group = collections.Counter()
    by_unit = collections.Counter()
    for index, (cell, name) in enumerate(cells):
        if sequential[index]:
            group = group_of(name)
            by_group['registers ' + group] += 1
            by_unit[group.split('.')[0]] += 1
            continue
        cone(index)
        found = sinks[index] or {'(no register)'}
        for group in found:
            by_group[group] += 1 / len(found)
            by_unit['OUT' if group.startswith('OUT') else group.split('.')[0]] += 1 / len(found)

    print(f'{len(cells)} cells')
    for unit, count in by_unit.most_common():
        print(f'{count:9.0f}  {unit}')
    if args.prefix:
        print()
        listed = [(group, count) for group, count in by_group.most_common()
                  if group.startswith(args.prefix) or group.startswith('registers ' + args.prefix)]
        for group, count in listed[:args.top]:
            print(f'{count:9.0f}  {group}')


if __name__ == '__main__':
    main()
