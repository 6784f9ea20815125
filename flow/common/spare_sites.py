#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : choose spare group sites by reach from logic
# ============================================================================
# Input lines, in um:
#   row X0 Y0 X1 Y1        placement row
#   keepout X0 Y0 X1 Y1    blockage, macro or block outline (grown)
#   region X0 Y0 X1 Y1     box of a placement region
#   cell X Y               centre of a logic cell, or a pin where buffers
#                          will stand
#   path X Y               a point where repeaters may stand, dropped when a
#                          keepout holds it
# Output: one chosen site "X Y" a line, in order of choice.
#
# Usage: spare_sites.py IN OUT RADIUS DENSE_RADIUS TARGET PITCH EDGE

import bisect
import heapq
import math
import sys

BIN = 2.0      # um, cells are summed into bins of this size
ROW_END = 0.5  # um, sites keep off the ends of a row segment

# A group inside a placement region crowds the region's edge, where its
# wires leave it. At the top, a group at the north-west pocket's corner
# by the slice edge overflowed global routing there (156%), so sites keep
# this far from every region edge, inside and out.
REGION_EDGE = 6.0


def read(path):
    rows, keepouts, regions, cells = [], [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            values = [float(word) for word in words[1:]]
        except ValueError:
            sys.exit(f"{path}:{number}: line not read: {line.strip()}")
        if words[0] == "row" and len(values) == 4:
            rows.append(values)
        elif words[0] == "keepout" and len(values) == 4:
            keepouts.append(values)
        elif words[0] == "region" and len(values) == 4:
            regions.append(values)
        elif words[0] in ("cell", "path") and len(values) == 2:
            cells.append(values + [words[0] == "path"])
        else:
            sys.exit(f"{path}:{number}: line not read: {line.strip()}")
    if not rows or not cells:
        sys.exit(f"{path}: no rows or no logic cells")
    cells = [(x, y) for x, y, is_path in cells
             if not (is_path and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in keepouts))]
    return rows, keepouts, regions, cells


def inside(boxes, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def candidates(rows, keepouts, regions, pitch, edge):
    x_low = min(row[0] for row in rows) + edge
    y_low = min(row[1] for row in rows) + edge
    x_high = max(row[2] for row in rows) - edge
    y_high = max(row[3] for row in rows) - edge
    rows = sorted(rows, key=lambda row: row[1])
    starts = [row[1] for row in rows]
    points = []
    y = y_low
    while y <= y_high:
        x = x_low
        while x <= x_high:
            index = bisect.bisect_right(starts, y)
            in_row = any(row[0] + ROW_END <= x <= row[2] - ROW_END and row[1] <= y <= row[3]
                         for row in rows[max(0, index - 64):index])
            blocked = inside(keepouts, x, y)
            around = {inside(regions, x + dx * REGION_EDGE, y + dy * REGION_EDGE)
                      for dx in (-1, 0, 1) for dy in (-1, 0, 1)}
            if len(around) > 1:
                blocked = True
            if in_row and not blocked:
                points.append((x, y))
            x += pitch
        y += pitch
    return points


def main(path_in, path_out, radius, dense_radius, target, pitch, edge):
    rows, keepouts, regions, cells = read(path_in)

    # Logic cells summed into bins, each at its cells' mean. A bin counts
    # once however many cells it holds: counted by cells, the cover stacked
    # 12 of the top's 40 groups in the centre pocket, 70% full, whose
    # slicer to reduction paths then lost 100 ps of setup.
    bins = {}
    for x, y in cells:
        key = (int(x // BIN), int(y // BIN))
        count, sum_x, sum_y = bins.get(key, (0, 0.0, 0.0))
        bins[key] = (count + 1, sum_x + x, sum_y + y)
    weights = []
    centres = []
    for key in sorted(bins):
        count, sum_x, sum_y = bins[key]
        weights.append(1)
        centres.append((sum_x / count, sum_y / count))

    points = candidates(rows, keepouts, regions, pitch, edge)
    if not points:
        sys.exit("no candidate sites")

    by_key = {}
    for number, (cx, cy) in enumerate(centres):
        by_key.setdefault((int(cx // BIN), int(cy // BIN)), []).append(number)

    def reach(limit):
        span = int(limit // BIN) + 1
        sets = []
        for px, py in points:
            kx, ky = int(px // BIN), int(py // BIN)
            members = []
            for i in range(kx - span, kx + span + 1):
                for j in range(ky - span, ky + span + 1):
                    for number in by_key.get((i, j), ()):
                        cx, cy = centres[number]
                        if math.hypot(cx - px, cy - py) <= limit:
                            members.append(number)
            sets.append(members)
        return sets

    # Lazy greedy: a site's gain only falls as others are chosen
    def greedy(sets, done, chosen, stop):
        heap = [(-sum(weights[n] for n in members), index) for index, members in enumerate(sets)
                if index not in chosen]
        heapq.heapify(heap)
        while heap and not stop():
            _, index = heapq.heappop(heap)
            gain = sum(weights[n] for n in sets[index] if not done[n])
            if gain == 0:
                continue
            if heap and gain < -heap[0][0]:
                heapq.heappush(heap, (-gain, index))
                continue
            chosen.append(index)
            for number in sets[index]:
                done[number] = True

    # Cover every logic bin within the radius, most bins first
    sets = reach(radius)
    reachable = set()
    for members in sets:
        reachable.update(members)
    if len(reachable) < len(centres):
        lost = [centres[number] for number in range(len(centres)) if number not in reachable]
        sys.exit(f"{len(lost)} logic bins beyond {radius} um of any site, first at "
                 f"{lost[0][0]:.1f} {lost[0][1]:.1f}")
    chosen = []
    covered = [False] * len(centres)
    greedy(sets, covered, chosen, lambda: all(covered))

    # Sites that later choices made redundant are dropped, latest first
    count = [0] * len(centres)
    for index in chosen:
        for number in sets[index]:
            count[number] += 1
    for index in list(reversed(chosen)):
        if all(count[number] > 1 for number in sets[index]):
            chosen.remove(index)
            for number in sets[index]:
                count[number] -= 1

    # Two neighbouring sites give way to one that covers every bin that only
    # they cover, until no such pair is left. The greedy cover alone varied
    # from 47 to 53 groups at the top for radii between 21.6 and 23 um, and
    # with this step 44 at 22 um.
    members_of = [set(members) for members in sets]
    improved = True
    while improved:
        improved = False
        for first in list(chosen):
            for second in list(chosen):
                if second <= first or first not in chosen or second not in chosen:
                    continue
                (x1, y1), (x2, y2) = points[first], points[second]
                if math.hypot(x1 - x2, y1 - y2) > 2 * radius:
                    continue
                alone = {number for number in members_of[first] | members_of[second] if count[number] == 1
                         or (count[number] == 2 and number in members_of[first] and number in members_of[second])}
                middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
                for index, (px, py) in enumerate(points):
                    if math.hypot(px - middle_x, py - middle_y) > radius or index in chosen:
                        continue
                    if alone <= members_of[index]:
                        for number in members_of[first] | members_of[second]:
                            count[number] -= (number in members_of[first]) + (number in members_of[second])
                        for number in members_of[index]:
                            count[number] += 1
                        chosen.remove(first)
                        chosen.remove(second)
                        chosen.append(index)
                        improved = True
                        break
    cover_count = len(chosen)

    # Further groups where most logic bins lie beyond half the radius, up to
    # the target
    dense_sets = reach(dense_radius)
    near = [False] * len(centres)
    for index in chosen:
        for number in dense_sets[index]:
            near[number] = True
    greedy(dense_sets, near, chosen, lambda: len(chosen) >= target)

    with open(path_out, "w") as channel:
        for index in chosen:
            channel.write("%.3f %.3f\n" % points[index])
    print(f"spare_sites: {len(cells)} logic cells in {len(centres)} bins, {len(points)} candidate sites, "
          f"{cover_count} groups cover all within {radius} um, {len(chosen)} chosen of {target}")


if __name__ == "__main__":
    if len(sys.argv) != 8:
        sys.exit("usage: spare_sites.py IN OUT RADIUS DENSE_RADIUS TARGET PITCH EDGE")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), int(sys.argv[5]),
         float(sys.argv[6]), float(sys.argv[7]))
