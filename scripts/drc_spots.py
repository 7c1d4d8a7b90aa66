#!/usr/bin/env python3
# =============================================================================
# drc_spots.py : where the detailed router's violations stand
# =============================================================================
#
# Reads a detailed-route DRC report (detailed_route -output_drc, one entry
# of "violation type", "srcs" and "bbox = (x0, y0) - (x1, y1) on Layer L"
# each) and counts the violations by the centre of their boxes: in spans of
# --step um in x across the core height, and the most crowded cells of
# --step by --ystep um. With --overflow the report is a global router's
# congestion report (global_route -congestion_report_file), whose entries
# give "overflow:N", and the overflow is summed in place of the count. A
# report with no entry, or an entry without a box or overflow, is an error.
#
# usage: drc_spots.py REPORT [--overflow] [--step 20] [--ystep 10] [--top 10]

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--step", type=float, default=20.0)
    parser.add_argument("--ystep", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--overflow", action="store_true")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()

    entries = text.count("violation type:")
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    boxes = box.findall(text)
    weights = [1] * len(boxes)
    if args.overflow:
        weights = [int(value) for value in re.findall(r"overflow:(\d+)", text)]
        if len(weights) != entries:
            sys.exit(f"drc_spots: {entries} entries but {len(weights)} overflow figures in {args.report}")
    if entries == 0:
        sys.exit(f"drc_spots: {args.report} holds no violation entry")
    if len(boxes) != entries:
        sys.exit(f"drc_spots: {entries} violation entries but {len(boxes)} boxes in {args.report}")

    spans = collections.Counter()
    cells = collections.Counter()
    for (x0, y0, x1, y1, _layer), weight in zip(boxes, weights):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        spans[int(x // args.step)] += weight
        cells[(int(x // args.step), int(y // args.ystep))] += weight

    what = "overflow" if args.overflow else "violations"
    print(f"{sum(weights)} {what} in {entries} entries of {args.report}")
    print(f"by x, spans of {args.step:g} um:")
    for index in sorted(spans):
        print(f"  x {index * args.step:7.1f} to {(index + 1) * args.step:7.1f} um  {spans[index]:7d}")
    print(f"most crowded cells of {args.step:g} x {args.ystep:g} um:")
    for (ix, iy), count in cells.most_common(args.top):
        print(f"  x {ix * args.step:7.1f} to {(ix + 1) * args.step:7.1f}, "
              f"y {iy * args.ystep:6.1f} to {(iy + 1) * args.ystep:6.1f} um  {count:7d}")


if __name__ == "__main__":
    main()
