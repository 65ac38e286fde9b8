#!/usr/bin/env python3
import argparse
import sys

import numpy as np


def read_request(path):
    names, points, chains = [], [], []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "flop":
                names.append(words[1])
                points.append((float(words[2]), float(words[3])))
            elif words[0] == "chain":
                start = (float(words[2]), float(words[3]))
                end = (float(words[4]), float(words[5]))
                chains.append((int(words[1]), start, end, None if words[6] == "-" else words[6]))
            else:
                sys.exit(f"scan order: cannot read {line.strip()!r}")
    return names, np.array(points), sorted(chains)


def segment_distance(points, start, end):
    start, end = np.array(start), np.array(end)
    direction = end - start
    length = float(direction @ direction)
    along = np.clip(((points - start) @ direction) / length, 0.0, 1.0) if length else np.zeros(len(points))
    nearest = start + along[:, None] * direction
    return np.abs(points - nearest).sum(axis=1)


# ASSIGNMENT
# Each flop goes to the chain whose pad-to-pad line is nearest, with a price
# on every chain that is raised while it holds too many flops, so that the
# counts settle at the share. The last flops are then moved one at a time, at
# the least extra distance, until every chain is within one flop.
def assign(points, chains, fixed):
    count = len(points)
    cost = np.stack([segment_distance(points, start, end) for _, start, end, _ in chains], axis=1)
    for flop, chain in fixed.items():
        cost[flop] = np.inf
        cost[flop, chain] = 0.0
    share = count / len(chains)
    price = np.zeros(len(chains))
    step = float(np.median(cost[np.isfinite(cost)])) / share
    for _ in range(3000):
        choice = np.argmin(cost + price, axis=1)
        counts = np.bincount(choice, minlength=len(chains))
        if counts.max() - counts.min() <= 1:
            break
        price += step * (counts - share) / share
        step *= 0.998
    low, high = count // len(chains), -(-count // len(chains))
    movable = np.ones(count, dtype=bool)
    movable[list(fixed)] = False
    while True:
        counts = np.bincount(choice, minlength=len(chains))
        over = [chain for chain in range(len(chains)) if counts[chain] > high]
        under = [chain for chain in range(len(chains)) if counts[chain] < low]
        if not over and not under:
            break
        sources = over or [chain for chain in range(len(chains)) if counts[chain] > low]
        targets = under or [chain for chain in range(len(chains)) if counts[chain] < high]
        best = None
        for source in sources:
            members = np.nonzero((choice == source) & movable)[0]
            extra = cost[np.ix_(members, targets)] - cost[members, source][:, None]
            position = np.unravel_index(np.argmin(extra), extra.shape)
            if best is None or extra[position] < best[0]:
                best = (extra[position], members[position[0]], targets[position[1]])
        choice[best[1]] = best[2]
    return choice


# ORDER
# A path from the chain's first point to its end pad through every member:
# members sorted along the pad-to-pad line, then improved by 2-opt moves with
# both ends held.
def manhattan(first, second):
    return np.abs(first - second).sum(axis=-1)


def order_chain(points, start, end):
    start, end = np.array(start), np.array(end)
    direction = end - start
    along = (points - start) @ direction
    order = list(np.argsort(along, kind="stable"))
    route = np.vstack([start, points[order], end])
    improved = True
    while improved:
        improved = False
        for first in range(1, len(route) - 2):
            a, b = route[first - 1], route[first]
            c, d = route[first + 1:-1], route[first + 2:]
            gain = manhattan(a, b) + manhattan(c, d) - manhattan(a, c) - manhattan(b, d)
            best = int(np.argmax(gain))
            if gain[best] > 1e-6:
                last = first + 1 + best
                route[first:last + 1] = route[first:last + 1][::-1].copy()
                order[first - 1:last] = order[first - 1:last][::-1]
                improved = True
    length = float(manhattan(route[:-1], route[1:]).sum())
    return order, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("request")
    parser.add_argument("result")
    arguments = parser.parse_args()
    names, points, chains = read_request(arguments.request)
    index = {name: position for position, name in enumerate(names)}
    fixed = {}
    for position, (_, _, _, first) in enumerate(chains):
        if first is not None:
            if first not in index:
                sys.exit(f"scan order: first flop {first} is not a scan flop")
            fixed[index[first]] = position
    choice = assign(points, chains, fixed)
    total = 0.0
    with open(arguments.result, "w") as result:
        for position, (chain, start, end, first) in enumerate(chains):
            members = [flop for flop in np.nonzero(choice == position)[0] if flop not in fixed]
            head = []
            if first is not None:
                head = [index[first]]
                start = tuple(points[index[first]])
            order, length = order_chain(points[members], start, end)
            if first is not None:
                length += float(manhattan(np.array(chains[position][1]), points[index[first]]))
            total += length
            for flop in head + [members[item] for item in order]:
                result.write(f"{chain} {names[flop]}\n")
            print(f"scan order: chain {chain} {len(head) + len(members)} flops, {length:.0f} um pad to pad")
    print(f"scan order: {len(names)} flops in {len(chains)} chains, {total:.0f} um pad to pad in all")


if __name__ == "__main__":
    main()
