#!/usr/bin/env python3
# =============================================================================
# qrd_schedule.py : cycle schedule of the reflector chain and lanes
# =============================================================================

import argparse
from collections import namedtuple
from math import ceil

# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------
ORDER = 16
TILES = 8
P = 4
G_INSIDE = 19
G_HOP = 20
MAC_LATENCY = 2
S_LATENCY = 2
RETURN_TURN = 1
BUFFER_DEPTH = 7
REQUIRED_PERIOD = {1: 832, 2: 448, 3: 430}

# The budget counts nine generations at 20 cycles, two more than the tile map.
PLAN_HOP_GENERATIONS = 9

Summary = namedtuple(
    "Summary",
    "lanes chain budget tile7_macs period depth_tile7 depth_any late required")


def tile_of(column):
    return column // 2


def crosses_hop(k):
    """Reflector k must reach the next tile before its next column."""
    return k + 1 < ORDER and tile_of(k + 1) != tile_of(k)


def generation(k):
    return G_HOP if crosses_hop(k) else G_INSIDE


def stream_cycles(k, lanes):
    """Cycles to stream column k+1's k+2 updated entries."""
    return ceil((k + 2) / lanes)


# -----------------------------------------------------------------------------
# Chain
# -----------------------------------------------------------------------------
def chain_period(lanes):
    generations = sum(generation(k) for k in range(ORDER))
    updates = sum(P + stream_cycles(k, lanes) for k in range(ORDER - 1))
    return generations + updates


def plan_budget(lanes):
    generations = PLAN_HOP_GENERATIONS * G_HOP + (ORDER - PLAN_HOP_GENERATIONS) * G_INSIDE
    updates = sum(P + stream_cycles(k, lanes) for k in range(ORDER - 1))
    return generations + updates


def chain_times(start, lanes):
    """Cycle times of one merge's chain, for a merge starting at start.

    finish[k]   head of reflector k complete in tile k/2
    head[k][t]  head of reflector k registered in tile t (reflector link)
    body[k][i]  body entry i (1..k+1) leaves the lanes in tile k/2
    critical[k] last updated entry of column k+1 by reflector k, per budget
    """
    finish = [0] * ORDER
    body = [[None] * (k + 2) for k in range(ORDER)]
    critical = [0] * ORDER
    head = [[None] * TILES for _ in range(ORDER)]

    finish[0] = start + G_INSIDE
    body[0][1] = start
    for k in range(ORDER):
        for t in range(tile_of(k), TILES):
            head[k][t] = finish[k] + t - tile_of(k)
        if k + 1 == ORDER:
            break

        # update of column k+1, body entries first
        arrival = head[k][tile_of(k + 1)]
        first = arrival + P
        # L[k+1][k+1] is untouched and follows the updated entries
        for i in range(1, k + 3):
            body[k + 1][i] = first + (i - 1) // lanes + 1
        critical[k] = first + stream_cycles(k, lanes) - 1
        finish[k + 1] = critical[k] + 1 + G_INSIDE
    return finish, head, body, critical


# -----------------------------------------------------------------------------
# Lanes of one tile
# -----------------------------------------------------------------------------
class Task:
    """Reflector k applied to one column of one merge.

    The lanes issue the k+1 inner-product MACs, then the k+1 body updates
    and last the two MACs of the head entry, which no later reflector reads.
    """

    def __init__(self, merge, k, column, vector, body_ready, head_ready):
        self.merge = merge
        self.k = k
        self.column = column
        self.vector = vector
        self.body_ready = body_ready
        self.head_ready = head_ready
        self.inner_next = 1
        self.update_next = 0
        self.s_ready = None
        self.entered = min(body_ready[1:])

    def priority(self):
        return (self.vector, self.merge, self.column, self.k)

    def finished(self):
        return self.update_next == self.k + 3


def tile_tasks(tile, lanes, period, merges):
    columns = (2 * tile, 2 * tile + 1)
    tasks = []
    criticals = []
    for n in range(merges):
        finish, head, body, critical = chain_times(n * period, lanes)
        criticals.append(critical)
        for k in range(ORDER):

            # factor columns take the reflector on its way right
            hops = tile - tile_of(k)
            for column in columns:
                if column > k and hops >= 0:
                    ready = [None] + [time + hops for time in body[k][1:]]
                    tasks.append(Task(n, k, column, 0, ready, head[k][tile]))

            # the vector column takes it on its way back from tile 7
            back = TILES - 1 - tile_of(k) + RETURN_TURN + TILES - 1 - tile
            ready = [None] + [time + back for time in body[k][1:]]
            turn = head[k][TILES - 1] + RETURN_TURN + TILES - 1 - tile
            tasks.append(Task(n, k, ORDER + tile, 1, ready, turn))
    return tasks, criticals


def simulate_tile(tile, lanes, period, merges):
    """Returns (buffer depth, worst lateness of a critical update, lag per merge)."""
    waiting, criticals = tile_tasks(tile, lanes, period, merges)
    waiting.sort(key=lambda task: task.entered)
    written = {}
    lags = [0] * merges
    late = 0
    depth = 0
    active = []
    cycle = 0
    while waiting or active:

        # arrivals
        if waiting and waiting[0].entered <= cycle:
            while waiting and waiting[0].entered <= cycle:
                active.append(waiting.pop(0))
            active.sort(key=Task.priority)

        issued = 0
        for task in active:
            if issued == lanes:
                break

            # inner product in row order
            while task.inner_next <= task.k + 1 and issued < lanes:
                i = task.inner_next
                if task.body_ready[i] > cycle:
                    break
                if i <= task.k:
                    writer, time = written.get((task.merge, task.column, i - 1), (-1, 0))
                    if writer != task.k - 1 or time > cycle:
                        break
                task.inner_next += 1
                issued += 1
                if task.inner_next > task.k + 1:
                    inner_done = cycle + MAC_LATENCY
                    task.s_ready = max(inner_done, task.head_ready) + S_LATENCY

            # body rows 0..k, then the head entry
            while (task.s_ready is not None and task.s_ready <= cycle
                   and not task.finished() and issued < lanes):
                row = task.update_next
                task.update_next += 1
                issued += 1
                if row <= task.k:
                    written[(task.merge, task.column, row)] = (task.k, cycle + MAC_LATENCY)
                if row == task.k and not task.vector and task.column == task.k + 1:
                    lateness = cycle + MAC_LATENCY - criticals[task.merge][task.k]
                    late = max(late, lateness)

        # retire, counting the returned reflectors still held
        held = sum(1 for task in active if task.vector)
        depth = max(depth, held)
        for task in active:
            if task.finished():
                lag = cycle + MAC_LATENCY - task.merge * period
                lags[task.merge] = max(lags[task.merge], lag)
        active = [task for task in active if not task.finished()]
        cycle += 1
    return depth, late, lags


# -----------------------------------------------------------------------------
# Sustained period
# -----------------------------------------------------------------------------
def tile_macs(tile):
    """Complex MACs per merge: 2k+4 for every reflector and column."""
    total = 0
    for k in range(ORDER):
        users = sum(1 for column in (2 * tile, 2 * tile + 1) if column > k) + 1
        total += users * (2 * k + 4)
    return total


def steady(lanes, period, merges):
    """Per-tile buffer depths and worst lateness, or None if the lanes fall behind."""
    depths = []
    late = 0
    for tile in range(TILES):
        depth, tile_late, lags = simulate_tile(tile, lanes, period, merges)
        if max(lags[merges // 2:]) > max(lags[:merges // 2]):
            return None
        depths.append(depth)
        late = max(late, tile_late)
    return depths, late


def summarize(lanes, merges=8):
    chain = chain_period(lanes)
    period = max(chain, ceil(tile_macs(TILES - 1) / lanes))
    while True:
        result = steady(lanes, period, merges)
        if result is not None:
            break
        period += 1
    depths, late = result
    return Summary(lanes=lanes, chain=chain, budget=plan_budget(lanes),
                   tile7_macs=tile_macs(TILES - 1), period=period,
                   depth_tile7=depths[TILES - 1], depth_any=max(depths),
                   late=late, required=REQUIRED_PERIOD[lanes])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merges", type=int, default=8)
    args = parser.parse_args()

    header = ("lanes", "chain", "budget", "tile 7 MACs", "period", "required",
              "buffer tile 7", "buffer any", "late cycles")
    print("  ".join(f"{name:>13}" for name in header))
    for lanes in (1, 2, 3):
        s = summarize(lanes, args.merges)
        row = (s.lanes, s.chain, s.budget, s.tile7_macs, s.period, s.required,
               s.depth_tile7, s.depth_any, s.late)
        print("  ".join(f"{value:>13}" for value in row))
    print(f"returned-reflector buffer: {BUFFER_DEPTH} including the one arriving")


if __name__ == "__main__":
    main()
