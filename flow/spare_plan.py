#!/usr/bin/env python3
"""Places for the spare islands, chosen on the globally placed design.

Each standard cell needs a number of islands within a path length that goes around the macros and
their halos. We search a 1 um grid with eight neighbours, whose distances are up to 8% longer than
the straight line, and pick island places greedily from the free rows until every cell has its
count. Islands close enough to the sample FIFO's write side also get a clk_smem flop.
"""

import argparse
import heapq
import json
import math
from multiprocessing import Pool

import numpy as np

GRID = 1.0
MOVES = [(1, 0, 1.0), (-1, 0, 1.0), (0, 1, 1.0), (0, -1, 1.0),
         (1, 1, math.sqrt(2)), (1, -1, math.sqrt(2)), (-1, 1, math.sqrt(2)), (-1, -1, math.sqrt(2))]


class Floor:
    def __init__(self, data):
        self.x0, self.y0, self.x1, self.y1 = data["core"]
        self.nx = int(math.ceil((self.x1 - self.x0) / GRID))
        self.ny = int(math.ceil((self.y1 - self.y0) / GRID))
        xs = self.x0 + (np.arange(self.nx) + 0.5) * GRID
        ys = self.y0 + (np.arange(self.ny) + 0.5) * GRID
        self.free = np.ones((self.nx, self.ny), dtype=bool)
        for bx0, by0, bx1, by1 in data["blocked"]:
            cols = (xs >= bx0) & (xs <= bx1)
            rows = (ys >= by0) & (ys <= by1)
            self.free[np.ix_(cols, rows)] = False
        self.row_free = np.zeros((self.nx, self.ny), dtype=bool)
        for rx0, ry0, rx1, ry1 in data["rows"]:
            cols = (xs >= rx0) & (xs <= rx1)
            rows = (ys >= ry0) & (ys <= ry1)
            self.row_free[np.ix_(cols, rows)] = True
        self.row_free &= self.free
        self.row_area = self.row_free.copy()
        for fx0, fy0, fx1, fy1 in data["fences"]:
            cols = (xs >= fx0 - 1.0) & (xs <= fx1 + 1.0)
            rows = (ys >= fy0 - 1.0) & (ys <= fy1 + 1.0)
            self.row_free[np.ix_(cols, rows)] = False

    def node(self, x, y):
        i = min(max(int((x - self.x0) / GRID), 0), self.nx - 1)
        j = min(max(int((y - self.y0) / GRID), 0), self.ny - 1)
        return i, j

    def centre(self, i, j):
        return self.x0 + (i + 0.5) * GRID, self.y0 + (j + 0.5) * GRID

    def distances(self, sources, limit):
        """Path lengths from the source nodes to every node within limit, as a dict."""
        found = {}
        heap = [(0.0, node) for node in sources]
        heapq.heapify(heap)
        while heap:
            distance, (i, j) = heapq.heappop(heap)
            if (i, j) in found:
                continue
            found[(i, j)] = distance
            for di, dj, step in MOVES:
                ni, nj = i + di, j + dj
                if not (0 <= ni < self.nx and 0 <= nj < self.ny) or not self.free[ni, nj]:
                    continue
                # No corner cutting past a blocked node
                if di and dj and not (self.free[i + di, j] and self.free[i, j + dj]):
                    continue
                reached = distance + step
                if reached <= limit and (ni, nj) not in found:
                    heapq.heappush(heap, (reached, (ni, nj)))
        return found


FLOOR = None


def init_worker(data):
    global FLOOR
    FLOOR = Floor(data)


def reach_of(args):
    candidate, limit = args
    return FLOOR.distances([candidate], limit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="JSON from the spares stage: core, blocked boxes, rows, fences, cells")
    parser.add_argument("plan", help="island places to write, one line each: x y smem")
    parser.add_argument("--reach", type=float, required=True, help="planning path length, um")
    parser.add_argument("--islands", type=int, required=True, help="islands each cell needs")
    parser.add_argument("--dense-islands", type=int, required=True, help="islands each cell of the control logic needs")
    parser.add_argument("--smem-reach", type=float, required=True, help="path length to a clk_smem flop, um")
    parser.add_argument("--pitch", type=float, required=True, help="candidate pitch, um")
    parser.add_argument("--spacing", type=float, required=True, help="least distance between islands, um")
    parser.add_argument("--footprint", type=float, nargs=2, required=True, help="island half width and half height, um")
    parser.add_argument("--threads", type=int, default=8)
    options = parser.parse_args()

    with open(options.design) as file:
        data = json.load(file)
    floor = Floor(data)

    # Demand: every row node, since repair and later fixes add cells anywhere, and the nodes under the
    # control logic with their larger count
    need = {}
    for i, j in zip(*np.nonzero(floor.row_area)):
        need[(int(i), int(j))] = options.islands
    for x, y in data["cells"]:
        need[floor.node(x, y)] = options.islands
    for x, y in data["dense"]:
        need[floor.node(x, y)] = options.dense_islands
    need = {node: count for node, count in need.items() if floor.free[node]}

    # Candidates: nodes on the pitch whose whole footprint lies on free rows
    step = max(1, int(round(options.pitch / GRID)))
    half_x = int(options.footprint[0] / GRID)
    half_y = int(options.footprint[1] / GRID)
    candidates = []
    for i in range(half_x, floor.nx - half_x, step):
        for j in range(half_y, floor.ny - half_y, step):
            if floor.row_free[i - half_x:i + half_x + 1, j - half_y:j + half_y + 1].all():
                candidates.append((i, j))

    with Pool(options.threads, initializer=init_worker, initargs=(data,)) as pool:
        reaches = pool.map(reach_of, [(candidate, options.reach) for candidate in candidates], chunksize=16)
    demand = list(need)
    index_of = {node: index for index, node in enumerate(demand)}
    covers = [np.array([index_of[node] for node in reach if node in index_of], dtype=np.int64) for reach in reaches]

    # Greedy cover, each island where it serves the most remaining need
    remaining = np.array([need[node] for node in demand], dtype=np.int64)
    open_candidates = np.ones(len(candidates), dtype=bool)
    positions = np.array(candidates, dtype=float) * GRID
    chosen = []
    while remaining.any():
        scores = np.array([np.count_nonzero(remaining[cover] > 0) if open_candidates[index] else 0
                           for index, cover in enumerate(covers)])
        best = int(scores.argmax())
        if scores[best] == 0:
            short = [floor.centre(*demand[index]) for index in np.nonzero(remaining > 0)[0]]
            raise SystemExit(f"spare plan: {len(short)} cell places cannot get their islands, first at {short[0]}")
        chosen.append(candidates[best])
        cover = covers[best]
        remaining[cover] = np.maximum(remaining[cover] - 1, 0)
        too_close = np.hypot(*(positions - positions[best]).T) < options.spacing
        open_candidates &= ~too_close

    # Islands near the FIFO's write side
    smem_nodes = [floor.node(x, y) for x, y in data["smem"]]
    smem_reach = floor.distances([node for node in smem_nodes if floor.free[node]], options.smem_reach)

    chosen.sort(key=lambda node: (node[0], node[1]))
    with open(options.plan, "w") as file:
        for node in chosen:
            x, y = floor.centre(*node)
            file.write(f"{x:.3f} {y:.3f} {1 if node in smem_reach else 0}\n")
    print(f"spare plan: {len(chosen)} islands from {len(candidates)} candidates, "
          f"{sum(1 for node in chosen if node in smem_reach)} with a clk_smem flop, {len(need)} cell places")


if __name__ == "__main__":
    main()
