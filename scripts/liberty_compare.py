#!/usr/bin/env python3
"""Lists what changed between two revisions of a standard-cell Liberty file."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*([A-Za-z_]+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*[:(]')
NUMBERS = re.compile(r'-?\d+\.\d+(?:[eE][-+]?\d+)?|-?\d+(?:[eE][-+]?\d+)?')


def contexts(path):
    """Yields, for each line, the cell, pin, timing arc and table around it."""
    stack = []
    related = None
    with open(path) as text:
        for line in text:
            match = GROUP.match(line)
            if match:
                stack.append((match.group(1), match.group(2)))
            if 'related_pin' in line:
                related = line.split(':')[1].strip().strip(';" ')
            names = dict(stack)
            yield names.get('cell'), names.get('pin'), related if 'timing' in names else None, \
                [kind for kind, _ in stack][-1] if stack else None
            depth = line.count('{') - line.count('}') - (1 if match else 0)
            for _ in range(-depth):
                if stack:
                    kind = stack.pop()[0]
                    if kind == 'timing':
                        related = None
            if depth > 0 and not match:
                stack.extend([('', '')] * depth)


def attribute_name(line):
    # A table's rows after the first continue its values attribute
    if line.lstrip().startswith('"'):
        return 'values'
    attribute = ATTRIBUTE.match(line)
    return attribute.group(1) if attribute else line.strip()


def changed_lines(old, new):
    result = subprocess.run(['diff', '--unchanged-line-format=', '--old-line-format=<%dn %L',
                             '--new-line-format=>%dn %L', old, new], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        sys.exit(f'FAIL diff of {old} and {new}: {result.stderr.strip()}')
    removed, added = {}, {}
    for line in result.stdout.splitlines():
        number, _, text = line[1:].partition(' ')
        (removed if line[0] == '<' else added)[int(number)] = text
    return removed, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--cells', nargs='*', help='cells to list in detail')
    args = parser.parse_args()

    removed, added = changed_lines(args.old, args.new)
    old_context = {}
    for number, context in enumerate(contexts(args.old), 1):
        if number in removed:
            old_context[number] = context
    new_context = {}
    for number, context in enumerate(contexts(args.new), 1):
        if number in added:
            new_context[number] = context
    if not removed and not added:
        sys.exit('FAIL no difference found')

    # Pair removed and added lines of the same cell, pin, arc and attribute in order
    pending = defaultdict(list)
    for number in sorted(removed):
        cell, pin, arc, group = old_context[number]
        key = (cell, pin, arc, group, attribute_name(removed[number]))
        pending[key].append(removed[number])
    kinds = defaultdict(int)
    details = defaultdict(dict)
    for number in sorted(added):
        cell, pin, arc, group = new_context[number]
        name = attribute_name(added[number])
        key = (cell, pin, arc, group, name)
        before = pending[key].pop(0) if pending[key] else None
        kinds[(group if name == 'values' else name, before is None)] += 1
        if args.cells and cell in args.cells:
            label = f'{pin or "-"} {("from " + arc) if arc else ""} {group if name == "values" else name}'.strip()
            old_numbers = [float(value) for value in NUMBERS.findall(before or '')]
            new_numbers = [float(value) for value in NUMBERS.findall(added[number])]
            entry = details[cell].setdefault(label, {'lines': 0, 'ratios': [], 'text': None})
            entry['lines'] += 1
            if old_numbers and len(old_numbers) == len(new_numbers) and name in ('values', 'capacitance',
                    'rise_capacitance', 'fall_capacitance', 'rise_capacitance_range', 'fall_capacitance_range'):
                entry['ratios'] += [b / a - 1 for a, b in zip(old_numbers, new_numbers) if a]
            else:
                entry['text'] = f'{(before or "(none)").strip()[:50]} -> {added[number].strip()[:50]}'
    unmatched = sum(len(lines) for lines in pending.values())

    print(f'Lines removed {len(removed)}, added {len(added)}, removed without a counterpart {unmatched}')
    print('Changed attribute or table            lines   new')
    for (kind, new), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f'{kind:36s} {count:7d}   {"yes" if new else "no"}')
    for cell in args.cells or []:
        print(f'\nCell {cell}')
        if not details[cell]:
            print('  unchanged')
        for label, entry in details[cell].items():
            if entry['ratios']:
                print(f'  {label}: {entry["lines"]} lines, {min(entry["ratios"]):+.1%} to {max(entry["ratios"]):+.1%}')
            else:
                print(f'  {label}: {entry["text"]}')

if __name__ == '__main__':
    main()
