#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drt_markers.py : detailed-route violation markers by square and by kind
# ----------------------------------------------------------------------------
# Run as: python3 scripts/analysis/drt_markers.py REPORT [STEP [X0 Y0 X1 Y1]]
# Reads a detailed router's violation report (detailed_route -output_drc),
# counts its markers by STEP um square of their lower-left corner (2.5 um
# if not given) and prints the 20 fullest squares; with a box, also the
# markers inside it by kind and layer. Fails on a report without markers
# when the report is not empty, since the format then was not understood.
import collections
import re
import sys

MARKER = re.compile(r'violation type: ([^\n]+)\n\s*srcs: [^\n]*\n\s*bbox = '
                    r'\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)')


def main(argv):
    if len(argv) not in (2, 3, 7):
        sys.exit('usage: drt_markers.py REPORT [STEP [X0 Y0 X1 Y1]]')
    text = open(argv[1]).read()
    step = float(argv[2]) if len(argv) > 2 else 2.5
    box = [float(v) for v in argv[3:7]] if len(argv) == 7 else None
    squares = collections.Counter()
    kinds = collections.Counter()
    total = inside = 0
    for m in MARKER.finditer(text):
        x, y = float(m.group(2)), float(m.group(3))
        total += 1
        squares[(int(x // step) * step, int(y // step) * step)] += 1
        if box and box[0] <= x < box[2] and box[1] <= y < box[3]:
            inside += 1
            kinds[(m.group(1), m.group(6))] += 1
    if total != text.count('violation type'):
        sys.exit('drt_markers: %s has %d markers, %d of them understood'
                 % (argv[1], text.count('violation type'), total))
    print('%d markers' % total)
    for (x, y), n in sorted(squares.items(), key=lambda kv: -kv[1])[:20]:
        print('  x %7.1f  y %6.1f  %5d' % (x, y, n))
    if box:
        print("%d markers in x = %g to %g, y = %g to %g um" % (inside, box[0], box[2], box[1], box[3]))
        for (kind, layer), n in kinds.most_common(12):
            print('  %-28s %-4s %5d' % (kind, layer, n))


if __name__ == '__main__':
    main(sys.argv)
