"""Hop cost around macros and blockages."""

import math
from array import array
from collections import deque

MAX_NODES = 2500


class Router:
    """Wire estimate between two points.

    Manhattan distance when the bounding box of the two points is clear of every
    obstacle, else the shortest path on a coarse grid whose nodes inside an obstacle
    are blocked, and never less than Manhattan.
    """

    def __init__(self, die, obstacles, pitch=None):
        self.boxes = [tuple(obstacle.box) for obstacle in obstacles]
        self.x0, self.y0, x1, y1 = die
        width = max(x1 - self.x0, 1.0)
        height = max(y1 - self.y0, 1.0)
        if pitch is None:
            pitch = max(math.sqrt(width * height / MAX_NODES), 1.0)
        self.pitch = pitch
        self.columns = int(math.ceil(width / pitch)) + 1
        self.rows = int(math.ceil(height / pitch)) + 1
        self.blocked = bytearray(self.columns * self.rows)
        for row in range(self.rows):
            y = self.y0 + (row + 0.5) * pitch
            for column in range(self.columns):
                x = self.x0 + (column + 0.5) * pitch
                if any(bx0 < x < bx1 and by0 < y < by1 for bx0, by0, bx1, by1 in self.boxes):
                    self.blocked[row * self.columns + column] = 1
        self.cache = {}
        self.queries = 0
        self.grid_queries = 0

    def node(self, x, y):
        column = min(max(int((x - self.x0) // self.pitch), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.pitch), 0), self.rows - 1)
        return row * self.columns + column

    def touches(self, ax, ay, bx, by):
        left, right = (ax, bx) if ax <= bx else (bx, ax)
        low, high = (ay, by) if ay <= by else (by, ay)
        for bx0, by0, bx1, by1 in self.boxes:
            if left < bx1 and right > bx0 and low < by1 and high > by0:
                return True
        return False

    def field(self, source):
        """Grid steps from a source node to every node, -1 where unreachable."""
        found = self.cache.get(source)
        if found is not None:
            return found
        columns = self.columns
        total = columns * self.rows
        steps = array("i", [-1]) * total
        steps[source] = 0
        queue = deque([source])
        blocked = self.blocked
        while queue:
            node = queue.popleft()
            step = steps[node] + 1
            column = node % columns
            for neighbour in (node - columns, node + columns,
                              node - 1 if column else -1,
                              node + 1 if column + 1 < columns else -1):
                if 0 <= neighbour < total and steps[neighbour] < 0:
                    steps[neighbour] = step
                    if not blocked[neighbour]:
                        queue.append(neighbour)
        self.cache[source] = steps
        return steps

    def distance(self, ax, ay, bx, by):
        self.queries += 1
        manhattan = abs(ax - bx) + abs(ay - by)
        if not self.boxes or not self.touches(ax, ay, bx, by):
            return manhattan
        self.grid_queries += 1
        source, target = self.node(ax, ay), self.node(bx, by)
        if target in self.cache and source not in self.cache:
            source, target = target, source
        steps = self.field(source)[target]
        if steps < 0:
            return manhattan
        return max(manhattan, (steps - 1) * self.pitch)


class HopCost:
    """Cost of a hop from one cell to the next, weighted on critical Q nets."""

    def __init__(self, design, config=None, router=None):
        self.router = router or Router(design.die, design.obstacles)
        slack = config.order.critical_slack_ns if config else 0.2
        weight = config.order.critical_weight if config else 3.0
        self.slack = slack
        self.critical = weight
        self.clock_penalty = config.order.clock_net_penalty_um if config else 60.0
        self.pairs = {}

    def weight(self, cell):
        slack = getattr(cell, "q_setup_slack", None)
        if slack is not None and slack < self.slack:
            return self.critical
        return 1.0

    def wire(self, a, b):
        """Estimated wire between two objects with x and y."""
        key = (a.x, a.y, b.x, b.y)
        found = self.pairs.get(key)
        if found is None:
            found = self.router.distance(a.x, a.y, b.x, b.y)
            self.pairs[key] = found
        return found

    def point_wire(self, ax, ay, bx, by):
        return self.router.distance(ax, ay, bx, by)

    def cost(self, launch, capture):
        # Cells on different clock nets of one tree (a gated branch and its neighbour) get skew from
        # the tree that the stitch cannot see yet, so such a hop costs extra wire.
        cost = self.weight(launch) * self.wire(launch, capture)
        launch_net = getattr(launch, "clock_net", None)
        capture_net = getattr(capture, "clock_net", None)
        if launch_net and capture_net and launch_net != capture_net:
            cost += self.clock_penalty
        return cost
