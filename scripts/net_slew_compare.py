#!/usr/bin/env python3
"""Compare the worst pin transition of each net on two routes of one design (two outputs of scripts/net_slew.tcl).

A probe for run records (runs/clean_run.rst), not part of the flow or of sign-off. Nets with the same name and pin
count on both are compared, in bands of their transition on the first route.
Usage: net_slew_compare.py FIRST.txt SECOND.txt LIMIT_PS
"""
import statistics
import sys


def read(path):
    nets = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3:
                sys.exit('unparsed line in %s: %s' % (path, line.strip()))
            nets[fields[0]] = (float(fields[1]), int(fields[2]))
    if not nets:
        sys.exit('no nets in %s' % path)
    return nets


def main():
    first, second, limit = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    common = [n for n in first if n in second and first[n][1] == second[n][1]]
    print('nets over 80 ps: %d on the first, %d on the second, %d on both with the same pins'
          % (len(first), len(second), len(common)))
    rows = sorted(((second[n][0] / first[n][0], n) for n in common), reverse=True)
    print('largest rises (second / first):')
    for ratio, net in rows[:8]:
        print('  %.3f %-12s %.1f to %.1f ps, %d pins' % (ratio, net, first[net][0], second[net][0], first[net][1]))
    for low, high in ((80, 100), (100, 112.5), (112.5, 125), (125, 135), (135, 1e9)):
        band = sorted(r for r, n in rows if low <= first[n][0] < high)
        over = sum(1 for r, n in rows if low <= first[n][0] < high and second[n][0] > limit)
        if band:
            print('first %5.1f to %5.1f ps: %4d nets, rise max %.3f, 99th percentile %.3f, median %.3f, %d over %.1f ps'
                  % (low, min(high, 999), len(band), band[-1], band[int(0.99 * (len(band) - 1))],
                     statistics.median(band), over, limit))
    many = [r for r, n in rows if first[n][1] >= 12]
    few = [r for r, n in rows if first[n][1] < 12]
    print('rise max: %.3f on nets of 12 pins or more (%d nets), %.3f on smaller nets (%d)'
          % (max(many, default=0), len(many), max(few, default=0), len(few)))


if __name__ == '__main__':
    main()
