#!/usr/bin/env python3
# ============================================================================
# switch_cycle.py    Cycle model of the top's switch at full size
# ============================================================================
"""Usage: switch_cycle.py [--arbitration NAME] [--seeds N] [--check] [SCENARIO ...]

Cycle model of the eight grant stages and eight column slices of the
Brezice-MCR top, with the tiles reduced to their request and branch timing.
It gives the throughput and wait figures of the top microarchitecture for
the block bench's traffic. Scenarios: lockstep, late, offsets, starved0,
starved2, trickle_credit, trickle_room, all (the default)."""

import argparse
import random
import sys

TILES = 8
COLUMNS = 8
VCS = 4
QUEUE = 4
CREDIT_INIT = 8
COLUMN_DEPTH = 8
BRANCH_DEPTH = 8
ROUND_TRIP = 3

# Age, in steps of 16 cycles, at which k waiters make a column tight
TIGHT_AGE = {1: 8, 2: 7, 3: 5, 4: 4, 5: 3, 6: 1, 7: 0, 8: 0}

# Cycles from a packet's last branch tail on branch_* to the first split of
# the VC's next packet (link credit, sender, link register, split choice)
NEXT_PACKET = 0


# ----------------------------------------------------------------------------
# Tile: split engine, branch queue accounting and branch output
# ----------------------------------------------------------------------------

class Tile:
    def __init__(self, index, packets, start):
        self.index = index
        self.packets = [list(p) for p in packets]
        self.branches = [[] for _ in range(VCS)]
        self.ready = [start] * VCS
        self.ungranted = [0] * VCS
        self.held = [0] * VCS
        self.last_vc = VCS - 1
        self.split_next = None
        self.requests = []
        self.output_busy_until = -1

    def shared(self):
        total = self.held[0] + self.held[1]
        for v in (2, 3):
            if self.held[v] > 0:
                total += self.held[v] - 1
        return total

    def eligible(self, v, cycle):
        if self.ungranted[v] >= QUEUE:
            return False
        room = self.shared() < BRANCH_DEPTH - 2
        if v >= 2 and self.held[v] == 0:
            room = True
        return room

    def split(self, cycle):
        # One split a cycle, round robin over the eligible VCs
        self.requests = []
        chosen = None
        for step in range(1, VCS + 1):
            v = (self.last_vc + step) % VCS
            if self.branches[v] and self.ready[v] <= cycle and self.eligible(v, cycle):
                chosen = v
                break

        # A VC with no packet loads the next one, which splits a cycle later
        for v in range(VCS):
            if v != chosen and not self.branches[v] and self.packets[v] and self.ready[v] <= cycle:
                self.branches[v] = list(self.packets[v].pop(0))
                self.ready[v] = cycle + 1
        if chosen is None:
            return
        v = chosen
        self.last_vc = v
        branch = self.branches[v].pop(0)
        last = not self.branches[v]
        if last:
            self.ready[v] = 10 ** 9
        self.ungranted[v] += 1
        self.held[v] += 1
        self.requests.append((v, branch, last))


# ----------------------------------------------------------------------------
# Grant stage
# ----------------------------------------------------------------------------

class GrantStage:
    def __init__(self, arbitration):
        self.arbitration = arbitration
        self.queue = [[] for _ in range(VCS)]
        self.flight = [0] * VCS
        self.place = [0] * VCS
        self.retrying = [False] * VCS
        self.deferring = [0] * VCS
        self.last_vc = VCS - 1
        self.pace = 0
        self.last_column = 0
        self.skipped = False
        self.pipe = [None, None]
        self.result = None

    def candidates(self):
        result = self.result
        pop = [False] * VCS
        refused_now = [False] * VCS
        if result is not None:
            v = result["vc"]
            if result["granted"]:
                pop[v] = True
            else:
                refused_now[v] = True
        chosen = []
        for v in range(VCS):
            f = self.flight[v] - (1 if pop[v] else 0)
            count = len(self.queue[v])
            ok = self.pace == 0 and not self.retrying[v] and not refused_now[v]
            ok = ok and self.flight[v] < count and f != 3
            if ok and f != 0:
                here = self.queue[v][self.place[v]]
                back = self.queue[v][self.place[v] - 1]
                ok = here["column"] == back["column"]
            if ok and self.deferring[v]:
                ok = False
            chosen.append((ok, f))
        return chosen, pop, refused_now


# ----------------------------------------------------------------------------
# Column slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, arbitration, hold_limit):
        self.arbitration = arbitration
        self.hold_limit = hold_limit
        self.offers = [None] * TILES
        self.credit = [CREDIT_INIT] * 32
        self.returns = []
        self.used = 0
        self.busy = 0
        self.last_tile = TILES - 1
        self.refused = [[False] * VCS for _ in range(TILES)]
        self.holder = None
        self.run = 0
        self.waiting = [False] * TILES
        self.age = [0] * TILES
        self.tight_reg = (False, [])
        self.tight_next = (False, [])
        self.turn = 0
        self.reserve = getattr(Slice, "reserve_default", 24)
        self.overdue_after = getattr(Slice, "overdue_default", 24)
        self.short = [None] * TILES
        self.seen = [False] * TILES
        self.seen_before = [False] * TILES
        self.tick = 0
        self.buffer = []
        self.out = None
        self.arrivals = {}

    def decide(self, cycle):
        """Returns the granted tile or None and the refusal kind per tile."""
        self.tight_reg, self.tight_next = self.tight_next, self.register_tight()
        eligible = []
        kinds = {}
        room_now = COLUMN_DEPTH - self.used
        for t in range(TILES):
            o = self.offers[t]
            if o is None:
                continue
            index = o["port"] * VCS + o["vc"]
            credit_ok = self.credit[index] >= o["length"]
            room_ok = room_now >= o["length"]
            follow_ok = not o["follows"] or not self.refused[t][o["vc"]]
            if not follow_ok:
                kinds[t] = "follower"
            elif not credit_ok:
                kinds[t] = "credit"
            elif not room_ok:
                kinds[t] = "room"
            elif self.busy:
                kinds[t] = "busy"
            else:
                eligible.append(t)
                kinds[t] = "lost"
        winner = None
        if eligible:
            winner = self.choose(eligible)
        for t in range(TILES):
            o = self.offers[t]
            if o is None:
                continue
            if t == winner:
                self.refused[t][o["vc"]] = False
            else:
                self.refused[t][o["vc"]] = True
        waiting_before = list(self.waiting)
        if self.arbitration != "round_robin":
            for t, kind in kinds.items():
                if t != winner and kind in ("busy", "lost", "room", "credit"):
                    self.waiting[t] = True
        if winner is not None:
            kinds[winner] = "granted"
            if winner == self.holder:
                self.run += 1
                self.turn += 1
            else:
                self.holder = winner
                self.run = 1
                self.turn = 1 if waiting_before[winner] else self.hold_limit
            self.waiting[winner] = False
        # Ages count in steps of 16 cycles, saturated at 15
        for t in range(TILES):
            if t == winner or not waiting_before[t]:
                self.age[t] = 0
            elif self.tick == 15:
                self.age[t] = min(self.age[t] + 1, 15)
        # A waiter offers here within the current or the previous step
        offering = [self.offers[t] is not None for t in range(TILES)]
        if self.tick == 15:
            self.seen_before = self.seen
            self.seen = offering
        else:
            self.seen = [a or b for a, b in zip(self.seen, offering)]
        self.tick = (self.tick + 1) % 16
        return winner, kinds

    def waiters(self):
        return [t for t in range(TILES) if self.waiting[t] and (self.seen[t] or self.seen_before[t])]

    def register_tight(self):
        waiters = self.waiters()
        tight = False
        oldest = []
        if waiters:
            best = max(self.age[t] for t in waiters)
            if self.arbitration == "tight":
                tight = best >= TIGHT_AGE[len(waiters)]
                oldest = [t for t in waiters if self.age[t] == best]
            else:
                tight = best + self.reserve * len(waiters) >= self.overdue_after
                oldest = [t for t in waiters if self.age[t] == best]
        return tight, oldest

    def choose(self, eligible):
        def round_robin(tiles, after):
            for step in range(1, TILES + 1):
                t = (after + step) % TILES
                if t in tiles:
                    return t
            return None

        if self.arbitration == "round_robin":
            return round_robin(eligible, self.last_tile)
        holder = self.holder
        if self.arbitration == "tight":
            # tight and the oldest waiters are registers, one cycle old
            tight, oldest_tiles = self.tight_reg
            if holder in eligible and (not tight or self.turn < self.hold_limit):
                return holder
            if tight:
                return round_robin([t for t in eligible if t in oldest_tiles], self.last_tile)
            present = [t for t in eligible if t in self.waiters()]
            if present:
                return round_robin(present, self.last_tile)
            return round_robin(eligible, self.last_tile)
        if self.arbitration == "oldest":
            # oldest: holder priority until a waiter is overdue, then the
            # oldest waiters one grant each
            def oldest(tiles):
                best = max(self.age[t] for t in tiles)
                return round_robin([t for t in tiles if self.age[t] == best], self.last_tile)
            overdue = [t for t in range(TILES) if self.waiting[t] and self.age[t] >= self.overdue_after]
            if overdue:
                present = [t for t in eligible if t in overdue]
                return oldest(present) if present else None
            if holder in eligible:
                return holder
            waiting_present = [t for t in eligible if self.waiting[t]]
            if waiting_present:
                return oldest(waiting_present)
            return round_robin(eligible, self.last_tile)
        # turns: holder priority for a turn of hold_limit grants
        others = [t for t in range(TILES) if self.waiting[t] and t != holder]
        if holder in eligible and (self.run < self.hold_limit or not others):
            return holder
        present = [t for t in eligible if t in others]
        if present:
            return round_robin(present, self.last_tile)
        if others and holder in eligible:
            # The holder's turn has ended: the column waits for a waiter
            return None
        return round_robin(eligible, self.last_tile)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, packets, starts, arbitration="round_robin", hold_limit=8,
                 return_delay=1, withheld=(), col_ready=None, defer_limit=0, wake=False, return_period=0):
        self.wake = wake
        self.return_period = return_period
        self.next_return = {}
        self.arbitration = arbitration
        self.tiles = [Tile(t, packets[t], starts[t]) for t in range(TILES)]
        self.stages = [GrantStage(arbitration) for _ in range(TILES)]
        self.slices = [Slice(arbitration, hold_limit) for _ in range(COLUMNS)]
        self.return_delay = return_delay
        self.withheld = set(withheld)
        self.held_back = []
        self.col_ready = col_ready or (lambda c, cycle: True)
        self.defer_limit = defer_limit
        self.cycle = 0
        self.prev_grants = {}
        self.flits = [[0] * VCS for _ in range(TILES)]
        self.sent = []
        self.waits = []
        self.head_since = {}
        self.wake_pipe = []
        self.defer_pipe = []

    def step(self, measure):
        cycle = self.cycle

        # Credit returns reach the counts, with the same-cycle bypass
        for c, s in enumerate(self.slices):
            for r in [r for r in s.returns if r[0] == cycle]:
                index = r[1]
                s.credit[index] += 1
                if self.wake:
                    for t in range(TILES):
                        record = s.short[t]
                        if record is not None and (record[1] or record[0] == index):
                            s.short[t] = None
                            self.wake_pipe.append((cycle + 3, t))
            s.returns = [r for r in s.returns if r[0] != cycle]

        # Slices decide on the offers registered in the previous cycle
        grants = {}
        for c, s in enumerate(self.slices):
            winner, kinds = s.decide(cycle)
            if winner is not None:
                o = s.offers[winner]
                index = o["port"] * VCS + o["vc"]
                s.credit[index] -= o["length"]
                s.used += o["length"]
                s.busy = o["length"] - 1
                s.last_tile = winner
                for i in range(o["length"]):
                    s.arrivals.setdefault(cycle + 4 + i, []).append((winner, o, i))
                grants[winner] = (c, o)
            elif s.busy:
                s.busy -= 1
            for t, kind in kinds.items():
                if kind == "credit" and self.wake:
                    o = s.offers[t]
                    index = o["port"] * VCS + o["vc"]
                    record = s.short[t]
                    other = record is not None and (record[1] or record[0] != index)
                    s.short[t] = (index, other)
                    self.defer_pipe.append((cycle + 2, t, o["vc"]))
        self.last_grants = grants

        # Column input and output register
        for c, s in enumerate(self.slices):
            for (t, o, i) in s.arrivals.pop(cycle, []):
                s.buffer.append((t, o, i))
            ready = self.col_ready(c, cycle)
            if s.out is not None and ready:
                t, o, i = s.out
                index = o["port"] * VCS + o["vc"]
                key = (c, index)
                if key in self.withheld:
                    self.held_back.append((c, index))
                elif self.return_period:
                    when = max(cycle + self.return_delay + 1, self.next_return.get(key, 0))
                    self.next_return[key] = when + self.return_period
                    s.returns.append((when, index))
                else:
                    s.returns.append((cycle + self.return_delay + 1, index))
                s.out = None
            if s.out is None and s.buffer:
                s.out = s.buffer.pop(0)
                s.used -= 1

        # Grant stages: results, choice of the offer, queue pushes
        new_offers = [[None] * TILES for _ in range(COLUMNS)]
        for t, g in enumerate(self.stages):
            tile = self.tiles[t]
            for (when, tt, v) in [d for d in self.defer_pipe if d[0] == cycle and d[1] == t]:
                g.deferring[v] = 10 ** 9
            for (when, tt) in [w for w in self.wake_pipe if w[0] == cycle and w[1] == t]:
                g.deferring = [0] * VCS
            candidates, pop, refused_now = g.candidates()
            chosen = None
            if any(ok for ok, _ in candidates):
                for step in range(1, VCS + 1):
                    v = (g.last_vc + step) % VCS
                    if candidates[v][0]:
                        chosen = v
                        break

                # A candidate to the column of the last grant goes first,
                # but never twice in a row over the VC whose turn it is
                turn = chosen
                if self.arbitration == "tight" and not g.skipped:
                    for step in range(1, VCS + 1):
                        v = (g.last_vc + step) % VCS
                        if candidates[v][0] and g.queue[v][g.place[v]]["column"] == g.last_column:
                            chosen = v
                            break
                g.skipped = chosen != turn
            offer = None
            if chosen is not None:
                f = candidates[chosen][1]
                entry = g.queue[chosen][g.place[chosen]]
                offer = dict(entry)
                offer["vc"] = chosen
                offer["follows"] = f != 0
                offer["tile"] = t
                new_offers[entry["column"]][t] = offer
                if not g.skipped:
                    g.last_vc = chosen
                g.pace = entry["length"] - 1
            elif g.pace:
                g.pace -= 1

            # Pipeline of offers in flight
            result = g.result
            for v in range(VCS):
                flight_next = g.flight[v] + (1 if chosen == v else 0) - (1 if result and result["vc"] == v else 0)
                g.retrying[v] = (g.retrying[v] or refused_now[v]) and flight_next != 0
                g.flight[v] = flight_next
                if chosen == v:
                    g.place[v] += 1
                if refused_now[v]:
                    g.place[v] -= 1
                if g.deferring[v]:
                    g.deferring[v] -= 1
            if result and result["granted"]:
                g.last_column = result["offer"]["column"]
                v = result["vc"]
                head = g.queue[v].pop(0)
                g.place[v] -= 1
                key = (t, v, head["serial"])
                if key in self.head_since:
                    self.waits.append((cycle - 2 - self.head_since.pop(key), t, v))
            g.result = None
            if g.pipe[1] is not None:
                o = g.pipe[1]
                granted = t in self.prev_grants and self.prev_grants[t][1] is o
                g.result = {"vc": o["vc"], "granted": granted, "offer": o}
                if granted:
                    tile.ungranted[o["vc"]] -= 1
                    start = cycle + 2
                    tail = start + o["length"] - 1
                    tile.output_busy_until = tail
                    if o["last"]:
                        tile.ready[o["vc"]] = tail + NEXT_PACKET + 1
                    if measure:
                        self.flits[t][o["vc"]] += o["length"]
            g.pipe = [offer, g.pipe[0]]

            # Requests raised in the previous cycle are pushed now
            for (v, branch, last) in getattr(tile, "raised", []):
                entry = dict(branch)
                entry["last"] = last
                g.queue[v].append(entry)
            tile.raised = tile.requests
            tile.requests = []

        # Branch entries leave the tile's queue with their headers
        for t, tile in enumerate(self.tiles):
            for (c, o) in [self.last_grants[t]] if t in self.last_grants else []:
                tile.free_at = getattr(tile, "free_at", []) + [(cycle + 3, o["vc"])]
            frees = [f for f in getattr(tile, "free_at", []) if f[0] == cycle]
            for (_, v) in frees:
                tile.held[v] -= 1
            tile.free_at = [f for f in getattr(tile, "free_at", []) if f[0] != cycle]
            tile.split(cycle)

        # Head of queue with credit and room: start of each request's wait
        for t, g in enumerate(self.stages):
            for v in range(VCS):
                if not g.queue[v]:
                    continue
                head = g.queue[v][0]
                key = (t, v, head["serial"])
                if key in self.head_since:
                    continue
                s = self.slices[head["column"]]
                index = head["port"] * VCS + v
                if s.credit[index] >= head["length"] and COLUMN_DEPTH - s.used >= head["length"]:
                    self.head_since[key] = cycle

        for c in range(COLUMNS):
            self.slices[c].offers = new_offers[c]
        self.prev_grants = grants
        self.cycle += 1


# ----------------------------------------------------------------------------
# Traffic of the block bench
# ----------------------------------------------------------------------------

SERIAL = [0]


def branch(column, port, length):
    SERIAL[0] += 1
    return {"column": column, "port": port, "length": length, "serial": SERIAL[0]}


def virus_packets(tile, vcs=2, count=40):
    packets = [[] for _ in range(VCS)]
    for n in range(count):
        v = n % vcs
        packet = []
        for g in range(64):
            port = (g + 8 * tile) % 64
            packet.append(branch(port // 8, port % 8, 3))
        packets[v].append(packet)
    return packets


def run_virus(arbitration, starts, cycles=3000, settle=400, **options):
    packets = [virus_packets(t) for t in range(TILES)]
    block = Block(packets, starts, arbitration, **options)
    latest = max(starts)
    for _ in range(settle + latest):
        block.step(False)
    for _ in range(cycles):
        block.step(True)
    slowest = min(sum(block.flits[t]) for t in range(TILES))
    wait = max((w for w, _, _ in block.waits), default=0)
    return slowest * 1000 // cycles, wait


def run_starved(arbitration, starved_vc, measured, cycles=2000, settle=300, **options):
    packets = []
    for t in range(TILES):
        p = [[] for _ in range(VCS)]
        for v in range(VCS):
            if v == starved_vc:
                for _ in range(4):
                    p[v].append([branch(t, 0, 3)])
            elif (measured >> v) & 1:
                for _ in range(200):
                    p[v].append([branch(t, port, 3) for port in range(1, 8)])
        packets.append(p)
    withheld = set()
    if starved_vc is not None:
        withheld = {(t, 0 * VCS + starved_vc) for t in range(TILES)}
    block = Block(packets, [0] * TILES, arbitration, withheld=withheld, **options)
    for _ in range(settle):
        block.step(False)
    for _ in range(cycles):
        block.step(True)
    per_vc = []
    for v in range(VCS):
        if (measured >> v) & 1:
            per_vc.append(min(block.flits[t][v] for t in range(TILES)) * 1000 // cycles)
    return per_vc


def run_trickle(arbitration, kind, cycles=4000, **options):
    """Tile 0 sends three-flit packets to port 0 of column 0, tiles 1 to 7
    one-flit packets to the same port and VC (credit) or to the column's
    other ports (room), with credit returned one every four cycles or
    col_ready high one cycle in four."""
    packets = []
    for t in range(TILES):
        p = [[] for _ in range(VCS)]
        for _ in range(400):
            if t == 0:
                p[0].append([branch(0, 0, 3)])
            else:
                p[0].append([branch(0, 0 if kind == "credit" else t, 1)])
        packets.append(p)
    extra = {}
    if kind == "credit":
        extra["return_period"] = 4
    else:
        extra["col_ready"] = lambda c, cycle: cycle % 4 == 0
    block = Block(packets, [0] * TILES, arbitration, **extra, **options)
    for _ in range(cycles):
        block.step(True)
    waits = [w for w, t, _ in block.waits if t == 0]
    return sum(block.flits[0]) // 3, max(waits, default=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arbitration", default="tight",
                        choices=["round_robin", "turns", "oldest", "tight"])
    parser.add_argument("--limit", type=int, default=155)
    parser.add_argument("--reserve", type=int, default=21)
    parser.add_argument("--turn", type=int, default=2)
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--check", action="store_true",
                        help="fail when a figure misses the top microarchitecture's targets")
    parser.add_argument("scenario", nargs="*", default=["all"])
    args = parser.parse_args()
    misses = []
    Slice.overdue_default = args.limit
    Slice.reserve_default = args.reserve
    options = {"hold_limit": args.turn, "wake": args.arbitration == "tight"}
    scenarios = args.scenario
    if "all" in scenarios:
        scenarios = ["lockstep", "late", "offsets", "starved0", "starved2", "trickle_credit", "trickle_room"]
    for name in scenarios:
        if name == "lockstep":
            rate, wait = run_virus(args.arbitration, [0] * TILES, **options)
            print(f"lockstep: slowest tile {rate}, longest wait {wait}")
            if rate < 980:
                misses.append(f"tiles in step give {rate}, under 980")
        elif name == "late":
            rate, wait = run_virus(args.arbitration, [0] * 7 + [1], **options)
            print(f"late: slowest tile {rate}, longest wait {wait}")
            if rate < 900:
                misses.append(f"one tile 1 cycle late gives {rate}, under 900")
        elif name == "offsets":
            figures = []
            for seed in range(1, args.seeds + 1):
                rng = random.Random(seed)
                starts = [rng.randrange(384) for _ in range(TILES)]
                figures.append(run_virus(args.arbitration, starts, **options))
            rates = [f[0] for f in figures]
            print(f"offsets: slowest tile {min(rates)} to {max(rates)}, mean {sum(rates) // len(rates)}, "
                  f"longest wait {max(f[1] for f in figures)}, seeds 1 to {args.seeds}")
            if min(rates) < 900:
                misses.append(f"random start offsets give {min(rates)}, under 900")
            if max(f[1] for f in figures) > 200:
                misses.append(f"a wait of {max(f[1] for f in figures)} cycles, over 200")
        elif name in ("trickle_credit", "trickle_room"):
            packets, wait = run_trickle(args.arbitration, name[8:], **options)
            print(f"{name}: tile 0 packets {packets} in 4000 cycles, longest wait {wait}")
        elif name in ("starved0", "starved2"):
            v = int(name[-1])
            measured = 0b1111 & ~(1 << v)
            alone = run_starved(args.arbitration, None, measured, **options)
            starved = run_starved(args.arbitration, v, measured, **options)
            print(f"{name}: other VCs alone {alone}, beside the starved VC {starved}")
            for a, b in zip(alone, starved):
                if b * 100 < a * 95:
                    misses.append(f"{name}: a VC at {b} against {a} alone, under 95%")


    for miss in misses:
        print(f"CYCLE MODEL FAIL {miss}")
    if args.check:
        if misses:
            sys.exit(1)
        print("CYCLE MODEL PASS")


if __name__ == "__main__":
    main()
