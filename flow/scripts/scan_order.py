"""Scan chains by location: scan_order.py FLOPS CHAINS COUNT.

FLOPS holds "NAME X Y" lines (cell centres in um); CHAINS gets one chain a
line, flops in shift order.
"""

import sys

SOFT_LIMIT = 100.0
PENALTY = 20.0
BUCKET = 20.0
NEIGHBOURS = 12
SEGMENT = 80
SLANTS = (0.0, 0.25, -0.25, 0.5, -0.5)
GOOD_ENOUGH = 120.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cost(a, b):
    if a is None or b is None:
        return 0.0
    hop = distance(a, b)
    if hop > SOFT_LIMIT:
        return hop + PENALTY * (hop - SOFT_LIMIT)
    return hop


def bucket_of(point):
    return (int(point[0] // BUCKET), int(point[1] // BUCKET))


def buckets(points, ids):
    grid = {}
    for i in ids:
        grid.setdefault(bucket_of(points[i]), []).append(i)
    return grid


def nearest(points, grid, i, count):
    column, row = bucket_of(points[i])
    ring = 1
    while True:
        found = [j for x in range(column - ring, column + ring + 1)
                 for y in range(row - ring, row + ring + 1)
                 for j in grid.get((x, y), ()) if j != i]
        if len(found) >= 2 * count or ring > 250:
            break
        ring += 1
    found.sort(key=lambda j: distance(points[i], points[j]))
    return found[:count]


def greedy_path(points, ids, start):
    pool = {key: set(value) for key, value in buckets(points, ids).items()}
    remaining = set(ids)
    remaining.discard(start)
    pool[bucket_of(points[start])].discard(start)
    order = [start]
    for _ in range(len(ids) - 1):
        here = points[order[-1]]
        column, row = bucket_of(here)
        chosen = None
        for ring in range(6):
            found = [j for x in range(column - ring, column + ring + 1)
                     for y in range(row - ring, row + ring + 1)
                     for j in pool.get((x, y), ())]
            if found:
                chosen = min(found, key=lambda j: distance(here, points[j]))
                if distance(here, points[chosen]) <= ring * BUCKET:
                    break
        if chosen is None or distance(here, points[chosen]) > 5 * BUCKET:
            chosen = min(remaining, key=lambda j: distance(here, points[j]))
        order.append(chosen)
        remaining.discard(chosen)
        pool[bucket_of(points[chosen])].discard(chosen)
    return order


def two_opt(points, order, neighbours):
    size = len(order)
    position = {flop: index for index, flop in enumerate(order)}

    def at(index):
        return points[order[index]] if 0 <= index < size else None

    for _ in range(60):
        moves = 0
        for a in list(order):
            for c in neighbours[a]:
                i = position[a]
                j = position[c]
                if j > i + 1:
                    if cost(at(i), at(i + 1)) + cost(at(j), at(j + 1)) > \
                            cost(at(i), at(j)) + cost(at(i + 1), at(j + 1)) + 1e-6:
                        order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                        for k in range(i + 1, j + 1):
                            position[order[k]] = k
                        moves += 1
                        continue
                if j < i - 1:
                    if cost(at(i - 1), at(i)) + cost(at(j - 1), at(j)) > \
                            cost(at(j), at(i)) + cost(at(j - 1), at(i - 1)) + 1e-6:
                        order[j:i] = order[j:i][::-1]
                        for k in range(j, i):
                            position[order[k]] = k
                        moves += 1
        if moves == 0:
            break
    return order


def move_segments(points, order, neighbours):
    # a segment beside a long hop is moved, turned if need be, to where it costs least
    for _ in range(20):
        moved = False
        size = len(order)
        for k in range(size - 1):
            if distance(points[order[k]], points[order[k + 1]]) <= SOFT_LIMIT:
                continue
            position = {flop: index for index, flop in enumerate(order)}
            best = None
            spans = [(s, k) for s in range(max(0, k - SEGMENT + 1), k + 1)]
            spans += [(k + 1, e) for e in range(k + 1, min(size, k + 1 + SEGMENT))]
            for first, last in spans:
                length = last - first + 1

                def rest(index):
                    if index < 0 or index >= size - length:
                        return None
                    return points[order[index] if index < first else order[index + length]]

                before = points[order[first - 1]] if first > 0 else None
                after = points[order[last + 1]] if last + 1 < size else None
                head = points[order[first]]
                tail = points[order[last]]
                removed = cost(before, head) + cost(tail, after) - cost(before, after)
                places = {-1, size - length - 1}
                for end in (order[first], order[last]):
                    for other in neighbours[end]:
                        j = position[other]
                        if first <= j <= last:
                            continue
                        r = j if j < first else j - length
                        places.update((r, r - 1))
                for place in places:
                    left = rest(place)
                    right = rest(place + 1)
                    for turned, (x, y) in ((False, (head, tail)), (True, (tail, head))):
                        gain = removed - (cost(left, x) + cost(y, right) - cost(left, right))
                        if gain > 1e-6 and (best is None or gain > best[0]):
                            best = (gain, first, last, place, turned)
            if best is not None:
                _, first, last, place, turned = best
                segment = order[first:last + 1]
                remainder = order[:first] + order[last + 1:]
                if turned:
                    segment.reverse()
                order[:] = remainder[:place + 1] + segment + remainder[place + 1:]
                moved = True
                break
        order = two_opt(points, order, neighbours)
        if not moved:
            break
    return order


def longest_hop(points, order):
    return max((distance(points[a], points[b]) for a, b in zip(order, order[1:])), default=0.0)


def chain_path(points, ids):
    grid = buckets(points, ids)
    neighbours = {i: nearest(points, grid, i, NEIGHBOURS) for i in ids}
    starts = {min(ids, key=lambda i: sy * points[i][1] + sx * points[i][0])
              for sx in (0.2, -0.2) for sy in (1, -1)}
    best = None
    for start in sorted(starts):
        order = two_opt(points, greedy_path(points, ids, start), neighbours)
        if longest_hop(points, order) > SOFT_LIMIT:
            order = move_segments(points, order, neighbours)
        hop = longest_hop(points, order)
        if best is None or hop < best[0]:
            best = (hop, order)
    return best


# slabs of equal count along a slanted axis, one chain a slab
def plan(points, count, slant):
    ids = sorted(range(len(points)), key=lambda i: points[i][0] + slant * points[i][1])
    chains = []
    worst = 0.0
    for chain in range(count):
        part = ids[chain * len(ids) // count:(chain + 1) * len(ids) // count]
        hop, order = chain_path(points, part)
        chains.append(order)
        worst = max(worst, hop)
    return worst, chains


def main():
    flop_file, chain_file, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    names = []
    points = []
    with open(flop_file) as lines:
        for line in lines:
            name, x, y = line.split()
            names.append(name)
            points.append((float(x), float(y)))

    best = None
    for slant in SLANTS:
        worst, chains = plan(points, count, slant)
        print(f"scan order: slant {slant}, longest hop {worst:.1f} um")
        if best is None or worst < best[0]:
            best = (worst, chains)
        if worst <= GOOD_ENOUGH:
            break

    with open(chain_file, "w") as out:
        for order in best[1]:
            out.write(" ".join(names[i] for i in order) + "\n")


if __name__ == "__main__":
    main()
