#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_sites.py  Spare cluster sites that reach every row
# ---------------------------------------------------------------------------

import argparse
import json
import sys

import numpy as np


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="rows, blocked boxes and cluster size (JSON)")
    parser.add_argument("--output", required=True, help="cluster boxes, one 'llx lly' line each (um)")
    return parser.parse_args()


def overlaps(box, boxes):
    llx, lly, urx, ury = box
    return any(llx < b[2] and urx > b[0] and lly < b[3] and ury > b[1] for b in boxes)


def main():
    args = parse_arguments()
    with open(args.input) as channel:
        plan = json.load(channel)

    reach = plan["reach"] - plan["margin"]
    width, height = plan["cluster"]
    rows = sorted(plan["rows"])
    blocked = plan["blocked"]
    keepout = plan["keepout"]
    row_ys = sorted({row[0] for row in rows})

    # Points to reach: every other row, every sample_step along it
    points = []
    for y, low, high, row_height in rows:
        if row_ys.index(y) % 2:
            continue
        xs = list(np.arange(low, high, plan["sample_step"])) + [high]
        points.extend((x, y + row_height / 2.0) for x in xs)
    points = np.array(points)

    # Candidate boxes: lower left on every fourth row, whole cluster on free rows
    spans = {}
    for y, low, high, row_height in rows:
        spans.setdefault(y, []).append((low, high))
    candidates = []
    for y, low, high, row_height in rows:
        if row_ys.index(y) % plan["candidate_rows"]:
            continue
        upper = y + height - row_height
        for x in np.arange(low, high - width, plan["candidate_step"]):
            box = (x, y, x + width, y + height)
            upper_free = any(a <= x and x + width <= b for a, b in spans.get(round(upper, 3), []))
            if not upper_free or overlaps(box, blocked) or overlaps(box, keepout):
                continue
            candidates.append(box)
    if not candidates:
        sys.exit("spare_sites: no free place for a cluster")
    boxes = np.array(candidates)

    # Reach counts from the cells, which fill the box from its left edge
    reach_boxes = boxes.copy()
    reach_boxes[:, 2] = reach_boxes[:, 0] + plan["reach_width"]

    # Points within reach of each box, a block of boxes at a time
    points = points.astype(np.float32)
    boxes32 = reach_boxes.astype(np.float32)
    reached = np.zeros((len(boxes), len(points)), bool)
    for start in range(0, len(boxes), 500):
        block = boxes32[start:start + 500]
        dx = np.maximum(0.0, np.maximum(block[:, None, 0] - points[None, :, 0], points[None, :, 0] - block[:, None, 2]))
        dy = np.maximum(0.0, np.maximum(block[:, None, 1] - points[None, :, 1], points[None, :, 1] - block[:, None, 3]))
        reached[start:start + 500] = (dx + dy) <= reach

    # Greedy cover, then drop any cluster that the others make redundant
    open_points = np.ones(len(points), bool)
    gains = reached.sum(axis=1)
    chosen = []
    while open_points.any():
        best = int(gains.argmax())
        if gains[best] == 0:
            far = points[open_points][:5].round(1).tolist()
            sys.exit(f"spare_sites: {int(open_points.sum())} points out of reach, such as {far}")
        chosen.append(best)
        newly = np.flatnonzero(open_points & reached[best])
        gains -= reached[:, newly].sum(axis=1)
        open_points[newly] = False
    for index in sorted(chosen, key=lambda i: reached[i].sum()):
        rest = [other for other in chosen if other != index]
        if rest and reached[rest].any(axis=0).all():
            chosen = rest

    chosen.sort(key=lambda i: (boxes[i][0], boxes[i][1]))
    with open(args.output, "w") as channel:
        for index in chosen:
            channel.write(f"{boxes[index][0]:.3f} {boxes[index][1]:.3f}\n")
    print(f"spare_sites: {len(chosen)} clusters from {len(candidates)} places reach {len(points)} points "
          f"within {reach:.1f} um")


if __name__ == "__main__":
    main()
