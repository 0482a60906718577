#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : worst port arcs of a level's Liberty timing view
# ============================================================================
"""Print the worst arcs of the ports that match each pattern in a Liberty
timing view written by the layout's abstract stage.

Each table is read at a transition of 20 ps at the clock and data pins, and
output delays at the load given by --load (fF). For every pattern, timing
type and table kind the largest and smallest value and their pins are
printed. The integration notes' figures of the chip clock tree and of the
ring link are read this way from the views of the release layouts.

    view_arcs.py --load 4 build/cluster/abstract/mttkrp_cluster_SS.lib '^ch_'

A view with no pin that matches a pattern, or a table that can't be read,
stops the script with an error.
"""
import argparse
import re
import sys

import numpy as np

TRANSITION = 20.0


def templates(text):
    result = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        result[match.group(1)] = [[float(v) for v in idx.split(',')]
                                  for idx in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
    return result


def lookup(index, rows, x, y):
    values = np.array(rows, dtype=float)
    if len(index) == 1:
        return float(np.interp(y, index[0], values.flatten()))
    values = values.reshape(len(index[0]), len(index[1]))
    column = [np.interp(y, index[1], row) for row in values]
    return float(np.interp(x, index[0], column))


def arcs(text, load):
    tmpl = templates(text)
    pins = list(re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', text))
    for n, pin in enumerate(pins):
        end = pins[n + 1].start() if n + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        for group in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            block = group.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r'timing_type : (\w+)', block)
            if not related or not kind:
                continue
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);', block, re.S):
                name, template, values = table.groups()
                rows = [[float(v) for v in r.split(',')] for r in re.findall(r'"([^"]*)"', values)]
                if not rows:
                    sys.exit(f'view_arcs: empty table {name} on {pin.group(1)}')
                if template == 'scalar':
                    value = rows[0][0]
                elif template in tmpl:
                    y = load if name.startswith('cell') or name.endswith('transition') else TRANSITION
                    value = lookup(tmpl[template], rows, TRANSITION, y)
                else:
                    sys.exit(f'view_arcs: unknown template {template} on {pin.group(1)}')
                yield pin.group(1), related.group(1), kind.group(1), name, value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--load', type=float, required=True, help='output load in fF')
    parser.add_argument('view')
    parser.add_argument('patterns', nargs='+')
    args = parser.parse_args()
    found = list(arcs(open(args.view).read(), args.load))
    for pattern in args.patterns:
        chosen = [a for a in found if re.match(pattern, a[0])]
        if not chosen:
            sys.exit(f'view_arcs: no arc on a pin matching {pattern}')
        for kind in sorted({a[2] for a in chosen}):
            for table in sorted({a[3] for a in chosen if a[2] == kind}):
                group = [a for a in chosen if a[2] == kind and a[3] == table]
                high = max(group, key=lambda a: a[4])
                low = min(group, key=lambda a: a[4])
                print(f'{pattern} {kind} {table} max {high[4]:.1f} {high[0]} '
                      f'min {low[4]:.1f} {low[0]}')


if __name__ == '__main__':
    main()
