#!/usr/bin/env python3
"""Path resistance and wire Elmore delay (the wire's own capacitance, without the pins') from the driver to each load
pin of one net in a SPEF file.

A probe for run records (runs/clean_run.rst), not part of the flow or of sign-off.
Usage: net_elmore.py FILE.spef NET_NAME
"""
import collections
import sys


def main():
    path, name = sys.argv[1], sys.argv[2]
    index = None
    body = []
    with open(path) as spef:
        units = {}
        for line in spef:
            if line.startswith('*R_UNIT') or line.startswith('*C_UNIT'):
                units[line.split()[0]] = ' '.join(line.split()[1:])
            if index is None and line.strip().endswith(' ' + name) and line.startswith('*'):
                index = line.split()[0]
            elif index is not None and line.startswith('*D_NET ' + index + ' '):
                body.append(line.split())
                for line in spef:
                    body.append(line.split())
                    if line.startswith('*END'):
                        break
                break
    if units.get('*R_UNIT') != '1 OHM' or units.get('*C_UNIT') != '1 PF':
        sys.exit('unexpected units %s' % units)
    if not body:
        sys.exit('net %s not found in %s' % (name, path))
    section = None
    conn, cap, res = [], collections.defaultdict(float), []
    for fields in body[1:]:
        if not fields:
            continue
        if fields[0] in ('*CONN', '*CAP', '*RES'):
            section = fields[0]
            continue
        if fields[0] == '*END':
            break
        if section == '*CONN':
            conn.append(fields)
        elif section == '*CAP' and len(fields) == 3:
            cap[fields[1]] += float(fields[2])
        elif section == '*CAP' and len(fields) == 4:
            cap[fields[1]] += float(fields[3])
            cap[fields[2]] += float(fields[3])
        elif section == '*RES' and len(fields) == 4:
            res.append((fields[1], fields[2], float(fields[3])))
        else:
            sys.exit('unparsed line in %s: %s' % (name, ' '.join(fields)))
    drivers = [c[1] for c in conn if c[2] == 'O']
    if len(drivers) != 1:
        sys.exit('net %s has %d drivers' % (name, len(drivers)))
    adjacent = collections.defaultdict(list)
    for a, b, r in res:
        adjacent[a].append((b, r))
        adjacent[b].append((a, r))
    parent, rpath, order = {drivers[0]: (None, 0.0)}, {drivers[0]: 0.0}, [drivers[0]]
    stack = [drivers[0]]
    while stack:
        node = stack.pop()
        for other, r in adjacent[node]:
            if other not in parent:
                parent[other] = (node, r)
                rpath[other] = rpath[node] + r
                order.append(other)
                stack.append(other)
    if len(res) != len(order) - 1:
        sys.exit('net %s is not a tree (%d resistors, %d nodes)' % (name, len(res), len(order)))
    downstream = dict(cap)
    for node in reversed(order[1:]):
        downstream[parent[node][0]] = downstream.get(parent[node][0], 0.0) + downstream.get(node, 0.0)
    elmore = {drivers[0]: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        elmore[node] = elmore[up] + r * downstream.get(node, 0.0)
    print('%s: %d resistors, %.1f ohm, %.2f fF' % (name, len(res), sum(r for _, _, r in res), 1000 * sum(cap.get(node, 0.0) for node in order)))
    loads = [c[1] for c in conn if c[2] == 'I']
    missing = [pin for pin in loads if pin not in elmore]
    if missing:
        sys.exit('pins not reached from the driver: %s' % ' '.join(missing))
    for pin in loads:
        print('%-24s path %7.1f ohm  wire Elmore %6.2f ps' % (pin, rpath[pin], elmore[pin]))


if __name__ == '__main__':
    main()
