#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guide_crossings.py : route guides across vertical cuts, by horizontal layer
# ----------------------------------------------------------------------------
# Run as: python3 scripts/analysis/guide_crossings.py GUIDE_FILE Y0 Y1 X[,X...]
# Counts, for each cut x, the guide boxes on M2, M4 and M6 (the horizontal
# routing layers) whose centre lies in the band Y0 <= y < Y1 um and which
# span at least 0.6 um on both sides of the cut, so that a cell's own pin
# box at the cut does not count as a flow. The share is of the band's raw
# tracks (band height over the layer pitch), before power straps and
# derating. Fails on a file without guides.
import collections
import sys

PITCH = {'M2': 0.039, 'M4': 0.048, 'M6': 0.064}
DBU = 1000.0


def main(argv):
    if len(argv) != 5:
        sys.exit('usage: guide_crossings.py GUIDE_FILE Y0 Y1 X[,X...]')
    y0, y1 = float(argv[2]), float(argv[3])
    cuts = [float(v) for v in argv[4].split(',')]
    boxes = []
    seen = 0
    with open(argv[1]) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5:
                continue
            seen += 1
            if fields[4] not in PITCH:
                continue
            x_lo, yb_lo, x_hi, yb_hi = (int(v) / DBU for v in fields[:4])
            if y0 <= (yb_lo + yb_hi) / 2 < y1:
                boxes.append((x_lo, x_hi, fields[4]))
    if seen == 0:
        sys.exit('guide_crossings: no guide boxes in %s' % argv[1])
    tracks = {layer: (y1 - y0) / pitch for layer, pitch in PITCH.items()}
    print('band y = %.1f to %.1f um, raw tracks %s' % (
        y0, y1, ', '.join('%s %d' % (l, tracks[l]) for l in PITCH)))
    for cut in cuts:
        count = collections.Counter()
        for x_lo, x_hi, layer in boxes:
            if x_lo < cut - 0.6 and x_hi > cut + 0.6:
                count[layer] += 1
        print('x = %6.1f  ' % cut + '  '.join(
            '%s %4d (%3.0f%%)' % (l, count[l], 100 * count[l] / tracks[l]) for l in PITCH))


if __name__ == '__main__':
    main(sys.argv)
