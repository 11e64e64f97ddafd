#!/usr/bin/env python3
# ============================================================================
# switch_cycle.py    Cycle model of the top's switch at full size
# ============================================================================
"""Usage: switch_cycle.py [--arbitration NAME] [--branch-depth N]
       [--second-request RULE] [--seeds N] [--jobs N] [--check] [SCENARIO ...]

Scenarios: lockstep, late, offsets, starved0, starved2, trickle_credit,
trickle_room, fault_lockstep, fault_late, fault_offsets, trickle_long,
slow_column, vc_withheld, vc_withheld_depth5, all (the default)."""

import argparse
import random
import sys
from concurrent.futures import ProcessPoolExecutor

TILES = 8
COLUMNS = 8
VCS = 4
QUEUE = 4
CREDIT_INIT = 8
COLUMN_DEPTH = 8
LINK_SLOTS = 3
WAIT_LIMIT = 200

# Age, in steps of 16 cycles, at which k waiters make a column tight
TIGHT_AGE = {1: 8, 2: 7, 3: 5, 4: 4, 5: 3, 6: 1, 7: 0, 8: 0}
AGE_STEP = 16
AGE_MAX = 15
RESERVE_AGE = 8
TURN_GRANTS = 2
MAX_PASSES = 3

# A link slot read in cycle n takes the sender's next flit on the pins in
# cycle n + 1. The header slot is read last in rewrite stage A, taken here as
# 3 cycles after the last split's choice. A payload slot is read for the
# last branch one cycle before its flit is on branch_*, which leaves the 7
# idle cycles per packet of back-to-back three-flit broadcasts on one VC.
HEADER_RELEASE = 3

NEVER = 10 ** 9


# ----------------------------------------------------------------------------
# Tile: split engine, branch queue accounting and link slots
# ----------------------------------------------------------------------------

class Tile:
    def __init__(self, packets, start, options):
        self.depth = options["branch_depth"]
        self.second = options["second_request"]
        self.sender = [list(p) for p in packets]
        self.sent = [0] * VCS
        self.sending = [None] * VCS
        self.slot_free = [[0] * LINK_SLOTS for _ in range(VCS)]
        self.slot_next = [0] * VCS
        self.link_vc = VCS - 1
        self.arrived = [[] for _ in range(VCS)]
        self.current = [None] * VCS
        self.branches = [[] for _ in range(VCS)]
        self.start = start
        self.ungranted = [0] * VCS
        self.held = [0] * VCS
        self.grant_mark = [False] * VCS
        self.loading = []
        self.last_vc = VCS - 1
        self.requests = []
        self.raised = []
        self.frees = []

    def link(self, cycle):
        # One flit a cycle on the link, into the VC's next slot once the
        # flit that held it has been read. It is in the link register, and
        # counts for the split choice, in the next cycle.
        if cycle < self.start:
            return
        for step in range(1, VCS + 1):
            v = (self.link_vc + step) % VCS
            slot = self.slot_next[v]
            if not self.sender[v] or self.slot_free[v][slot] > cycle:
                continue
            packet = self.sender[v][0]
            if self.sent[v] == 0:
                self.sending[v] = {"packet": packet, "slots": [], "header": cycle + 1, "complete": NEVER}
                self.arrived[v].append(self.sending[v])
            entry = self.sending[v]
            entry["slots"].append(slot)
            self.slot_free[v][slot] = NEVER
            self.slot_next[v] = (slot + 1) % LINK_SLOTS
            self.sent[v] += 1
            if self.sent[v] == packet[0]["length"]:
                entry["complete"] = cycle + 1
                self.sender[v].pop(0)
                self.sent[v] = 0
            self.link_vc = v
            return

    def release_header(self, v, entry, cycle):
        self.slot_free[v][entry["slots"][0]] = cycle + HEADER_RELEASE

    def release_payload(self, v, entry, start):
        slots = entry["slots"]
        for i in range(1, len(slots)):
            self.slot_free[v][slots[i]] = start + i

    def shared(self):
        total = self.held[0] + self.held[1]
        for v in (2, 3):
            if self.held[v] > 0:
                total += self.held[v] - 1
        return total

    def active(self, v):
        return bool(self.branches[v] or self.arrived[v] or self.held[v])

    def request_room(self, v):
        waiting = self.ungranted[v]
        if self.second == "four":
            return waiting < QUEUE
        if waiting != 1:
            return waiting == 0
        alone = not any(self.active(w) for w in range(VCS) if w != v)
        if self.second == "alone" and v < 2 and self.depth == 5:
            return alone
        return self.grant_mark[v] or alone

    def split(self, cycle, granted, freed):
        for v in granted:
            self.ungranted[v] -= 1

        # The entry freed by this cycle's branch start counts as free unless
        # it may be the own entry of an escape VC
        shared = self.shared()
        shared_room = shared < self.depth - 2
        if freed and not any(self.held[v] == 1 for v in (2, 3)):
            shared_room = shared_room or shared == self.depth - 2
        own_room = [v >= 2 and self.held[v] == 0 for v in range(VCS)]
        for v in freed:
            self.held[v] -= 1

        # One split choice a cycle, round robin over the eligible VCs
        chosen = None
        for step in range(1, VCS + 1):
            v = (self.last_vc + step) % VCS
            if not self.branches[v] or self.current[v]["complete"] > cycle:
                continue
            if self.request_room(v) and (shared_room or own_room[v]):
                chosen = v
                break

        # A VC with no bitmap loads its oldest arrived packet. Its grant mark
        # clears a cycle later, in the cycle of the split engine's own load.
        for v in range(VCS):
            if v in self.loading:
                self.grant_mark[v] = False
            elif v in granted:
                self.grant_mark[v] = True
        self.loading = []
        for v in range(VCS):
            if v != chosen and not self.branches[v] and self.arrived[v] and self.arrived[v][0]["header"] <= cycle + 1:
                entry = self.arrived[v].pop(0)
                self.current[v] = entry
                self.branches[v] = [dict(b, entry=entry) for b in entry["packet"]]
                self.loading.append(v)
        if chosen is None:
            return
        v = chosen
        self.last_vc = v
        branch = self.branches[v].pop(0)
        branch["last"] = not self.branches[v]
        if branch["last"]:
            self.release_header(v, branch["entry"], cycle)
        self.ungranted[v] += 1
        self.held[v] += 1
        self.requests.append((v, branch))


# ----------------------------------------------------------------------------
# Grant stage
# ----------------------------------------------------------------------------

class GrantStage:
    def __init__(self, current):
        self.current = current
        self.queue = [[] for _ in range(VCS)]
        self.flight = [0] * VCS
        self.retrying = [False] * VCS
        self.deferring = [False] * VCS
        self.wait_valid = [False] * VCS
        self.wait_column = [0] * VCS
        self.passed = [False] * VCS
        self.last_vc = VCS - 1
        self.last_column = 0
        self.skipped = 0
        self.run_granted = False
        self.pace = 0
        self.pipe = [None, None]
        self.result = None
        self.wake = False
        self.wake_next = False

    def step(self):
        result = self.result
        pop = [False] * VCS
        refused_now = [False] * VCS
        if result is not None:
            if result["granted"]:
                pop[result["vc"]] = True
            else:
                refused_now[result["vc"]] = True

        # Candidate of each VC: entry f for f offers in flight
        candidate = [False] * VCS
        entry = [None] * VCS
        follows = [False] * VCS
        for v in range(VCS):
            f = self.flight[v] - pop[v]
            if self.flight[v] < len(self.queue[v]):
                entry[v] = self.queue[v][self.flight[v]]
            ok = self.pace == 0 and not self.retrying[v] and not self.deferring[v] and not refused_now[v]
            ok = ok and entry[v] is not None and f != 3
            if ok and f != 0:
                ok = entry[v]["column"] == self.queue[v][self.flight[v] - 1]["column"]
            candidate[v] = ok
            follows[v] = f != 0

        # VCs passed over at the column where they wait
        passed_columns = {self.wait_column[v] for v in range(VCS) if self.passed[v]}
        open_vcs = list(candidate)
        if self.current:
            for v in range(VCS):
                if open_vcs[v] and not self.passed[v] and entry[v]["column"] in passed_columns:
                    open_vcs[v] = False

        def round_robin(mask):
            for step in range(1, VCS + 1):
                v = (self.last_vc + step) % VCS
                if mask[v]:
                    return v
            return None

        first = round_robin(open_vcs)
        chosen = first
        if self.current and first is not None:
            same = [open_vcs[v] and entry[v]["column"] == self.last_column for v in range(VCS)]
            following = (self.last_column + 1) % COLUMNS
            near = same if any(same) else [open_vcs[v] and entry[v]["column"] == following for v in range(VCS)]
            may_skip = self.skipped == 0 or (self.run_granted and self.skipped != MAX_PASSES)
            if any(near) and may_skip:
                chosen = round_robin(near)

        offer = None
        if chosen is not None:
            offer = dict(entry[chosen])
            offer["vc"] = chosen
            offer["follows"] = follows[chosen]
            if chosen == first:
                self.last_vc = chosen
                self.skipped = 0
            else:
                self.skipped += 1
            self.pace = entry[chosen]["length"] - 1
        elif self.pace:
            self.pace -= 1

        # Waits and passes, from the result and the deferrals at the start
        # of the cycle
        if self.current:
            for v in range(VCS):
                mine = result is not None and result["vc"] == v
                refusal = mine and not result["granted"]
                other = (result is not None and result["granted"] and result["vc"] != v
                         and result["column"] == self.wait_column[v])
                stays = not self.deferring[v]
                if mine:
                    passed = refusal and not result["defer"] and self.passed[v] \
                        and result["column"] == self.wait_column[v]
                    self.wait_valid[v] = stays and refusal and not result["defer"]
                else:
                    passed = self.passed[v] or (self.wait_valid[v] and other)
                    self.wait_valid[v] = stays and self.wait_valid[v]
                self.passed[v] = stays and passed
                if refusal:
                    self.wait_column[v] = result["column"]

        # Offers in flight, deferral and the queue pop
        for v in range(VCS):
            flight_next = self.flight[v] + (chosen == v) - (result is not None and result["vc"] == v)
            self.retrying[v] = (self.retrying[v] or refused_now[v]) and flight_next != 0
            self.flight[v] = flight_next
            defer = refused_now[v] and result["defer"]
            self.deferring[v] = (self.deferring[v] or defer) and not self.wake
        if result is not None:
            self.run_granted = result["granted"]
            if result["granted"]:
                self.last_column = result["column"]
                self.queue[result["vc"]].pop(0)
        return offer


# ----------------------------------------------------------------------------
# Column slice
# ----------------------------------------------------------------------------

class Record:
    __slots__ = ("index", "any_return")

    def __init__(self, index, any_return):
        self.index = index
        self.any_return = any_return


class Slice:
    def __init__(self, current):
        self.current = current
        self.offers = [None] * TILES
        self.credit = [CREDIT_INIT] * 32
        self.used = 0
        self.busy = 0
        self.last_tile = TILES - 1
        self.refused = [[False] * VCS for _ in range(TILES)]
        self.pending = [[False] * VCS for _ in range(TILES)]
        self.holder = TILES - 1
        self.turn = TURN_GRANTS
        self.waiting = [False] * TILES
        self.age = [0] * TILES
        self.tick = 0
        self.seen = [False] * TILES
        self.seen_before = [False] * TILES
        self.short = [None] * TILES
        self.tight = False
        self.oldest = set()
        self.strict = True
        self.lock = None
        self.reserve = None
        self.buffer = []
        self.out = None
        self.arrivals = {}
        self.return_queue = []
        self.return_in = None

    def round_robin(self, tiles):
        for step in range(1, TILES + 1):
            t = (self.last_tile + step) % TILES
            if t in tiles:
                return t
        return None

    def decide(self):
        """Decides on the registered offers, returns the winner, the tiles
        refused for credit and the tiles woken."""
        offers = self.offers
        returned = self.return_in
        if returned is not None:
            self.credit[returned] += 1
        woken = set()
        if self.current and returned is not None:
            for t in range(TILES):
                record = self.short[t]
                if record is not None and (record.any_return or record.index == returned):
                    woken.add(t)
        pending_tile = [any(self.pending[t]) for t in range(TILES)]
        held = [self.short[t] is not None and not pending_tile[t] for t in range(TILES)]
        waiter = [self.waiting[t] and (self.seen[t] or self.seen_before[t]) for t in range(TILES)]

        eligible = set()
        offered_ok = set()
        credit_short = set()
        room_short = set()
        follower_refused = set()
        owner_offer = None
        for t in range(TILES):
            o = offers[t]
            if o is None:
                continue
            index = o["port"] * VCS + o["vc"]
            credit_ok = self.credit[index] >= o["length"]
            room_ok = COLUMN_DEPTH - self.used >= o["length"]
            follow_ok = not o["follows"] or not self.refused[t][o["vc"]]
            reserved = (self.reserve is not None and self.reserve[1] != t and index == self.reserve[0])
            if not follow_ok:
                follower_refused.add(t)
                continue
            if credit_ok and not reserved:
                offered_ok.add(t)
                if self.reserve is not None and self.reserve == (index, t):
                    owner_offer = t
                if self.busy == 0:
                    (eligible if room_ok else room_short).add(t)
            else:
                credit_short.add(t)

        winner = None
        if eligible:
            if not self.current:
                winner = self.round_robin(eligible)
            else:
                holder = self.holder
                pending_offer = holder in eligible and self.pending[holder][offers[holder]["vc"]]
                holder_open = ((not self.tight and self.lock is None) or self.turn < TURN_GRANTS
                               or (pending_offer and self.lock is None))
                waiting_eligible = {t for t in eligible if waiter[t]}
                others = waiting_eligible or eligible
                if holder in eligible and holder_open:
                    candidates = {holder}
                elif self.lock is not None:
                    candidates = eligible & {self.lock}
                elif not self.tight:
                    candidates = others
                elif eligible & self.oldest:
                    candidates = eligible & self.oldest
                elif self.strict:
                    candidates = set()
                else:
                    candidates = others
                winner = self.round_robin(candidates)

        # Refusal flags and pending marks
        for t in range(TILES):
            o = offers[t]
            if o is None:
                continue
            self.refused[t][o["vc"]] = t != winner
            if t not in follower_refused:
                self.pending[t][o["vc"]] = t in offered_ok and t != winner
        if not self.current:
            credit_short = set()

        # Registers formed from the state at the start of the cycle
        if self.current:
            ages = [self.age[t] for t in range(TILES) if waiter[t]]
            count = len(ages)
            largest = max(ages, default=0)
            oldest_now = {t for t in range(TILES) if waiter[t] and self.age[t] == largest}
            first_held = [t for t in range(TILES)
                          if self.age[t] >= RESERVE_AGE and self.waiting[t] and held[t]]
            owner_refused = {owner_offer} if owner_offer is not None and owner_offer != winner else set()
            if self.reserve is not None:
                if owner_offer is not None and owner_offer == winner:
                    self.reserve = None
            else:
                self.reserve = (self.short[first_held[0]].index, first_held[0]) if first_held else None
            if self.lock is not None:
                t = self.lock
                if not self.waiting[t] or held[t] or t == winner:
                    self.lock = None
            else:
                locked = sorted(((room_short & self.oldest) if self.tight else set()) | owner_refused)
                self.lock = locked[0] if locked else None
            self.strict = any(not held[t] for t in oldest_now)
            self.tight = count > 0 and largest >= TIGHT_AGE[count]
            self.oldest = oldest_now

        # Holder, waiting marks, ages and the steps
        waiting_before = list(self.waiting)
        for t in range(TILES):
            if offers[t] is not None and t != winner and t not in follower_refused and self.current:
                self.waiting[t] = True
        if winner is not None:
            if winner == self.holder:
                self.turn = TURN_GRANTS
            else:
                self.turn = 1 if waiting_before[winner] else TURN_GRANTS
            self.holder = winner
            self.waiting[winner] = False
        for t in range(TILES):
            if t == winner or not waiting_before[t]:
                self.age[t] = 0
            elif self.tick == AGE_STEP - 1:
                self.age[t] = min(self.age[t] + 1, AGE_MAX)
        offering = [offers[t] is not None for t in range(TILES)]
        if self.tick == AGE_STEP - 1:
            self.seen_before = self.seen
            self.seen = offering
        else:
            self.seen = [a or b for a, b in zip(self.seen, offering)]
        self.tick = (self.tick + 1) % AGE_STEP

        # Records of refusals for credit
        for t in range(TILES):
            if t in credit_short:
                o = offers[t]
                any_return = self.short[t] is not None and t not in woken
                self.short[t] = Record(o["port"] * VCS + o["vc"], any_return)
            elif t in woken:
                self.short[t] = None
        return winner, credit_short, woken


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, packets, starts, options, withheld=(), col_ready=None, return_period=None,
                 return_delay=1):
        current = options["arbitration"] == "current"
        self.tiles = [Tile(packets[t], starts[t], options) for t in range(TILES)]
        self.stages = [GrantStage(current) for _ in range(TILES)]
        self.slices = [Slice(current) for _ in range(COLUMNS)]
        self.return_delay = return_delay
        self.withheld = set(withheld)
        self.return_period = return_period or {}
        self.col_ready = col_ready or (lambda c, cycle: True)
        self.cycle = 0
        self.flits = [[0] * VCS for _ in range(TILES)]
        self.delivered = [[0] * VCS for _ in range(TILES)]
        self.deliveries = []
        self.decisions = [{}, {}]
        self.tile_grants = {}
        self.waits = []
        self.heads = {}

    def step(self, measure):
        cycle = self.cycle

        # Slices decide on the offers registered in the previous cycle
        decided = {}
        wakes = set()
        for c, s in enumerate(self.slices):
            winner, credit_short, woken = s.decide()
            wakes |= woken
            for t in range(TILES):
                if s.offers[t] is not None:
                    decided[t] = {"granted": t == winner, "defer": t in credit_short}
            if winner is not None:
                o = s.offers[winner]
                s.credit[o["port"] * VCS + o["vc"]] -= o["length"]
                s.used += o["length"]
                s.busy = o["length"] - 1
                s.last_tile = winner
                for i in range(o["length"]):
                    s.arrivals.setdefault(cycle + 4 + i, []).append((winner, o, i))
                self.tile_grants.setdefault(cycle + 2, []).append((winner, o))
            elif s.busy:
                s.busy -= 1

        # Column input, output register and credit return pins
        for c, s in enumerate(self.slices):
            for flit in s.arrivals.pop(cycle, []):
                s.buffer.append(flit)
            if s.out is not None and self.col_ready(c, cycle):
                t, o, i = s.out
                index = o["port"] * VCS + o["vc"]
                if i == o["length"] - 1:
                    self.deliveries.append((cycle, t, o["vc"], c, o["length"]))
                    self.delivered[t][o["vc"]] += 1
                if (c, index) not in self.withheld:
                    s.return_queue.append((cycle + self.return_delay, index))
                s.out = None
            if s.out is None and s.buffer:
                s.out = s.buffer.pop(0)
                s.used -= 1
            s.return_in = None
            for n, (release, index) in enumerate(s.return_queue):
                period = self.return_period.get((c, index), 0)
                if release <= cycle and (period == 0 or cycle % period == 0):
                    s.return_in = index
                    del s.return_queue[n]
                    break

        # Grant stages: result, offer and queue push
        new_offers = [[None] * TILES for _ in range(COLUMNS)]
        for t, g in enumerate(self.stages):
            tile = self.tiles[t]
            offer = g.step()
            if offer is not None:
                offer["tile"] = t
                new_offers[offer["column"]][t] = offer
            g.result = None
            if g.pipe[1] is not None:
                o = g.pipe[1]
                g.result = {"vc": o["vc"], "column": o["column"], "offer": o}
                g.result.update(self.decisions[0][t])
            g.pipe = [offer, g.pipe[0]]
            g.wake = g.wake_next
            g.wake_next = t in wakes
            for (v, branch) in tile.raised:
                g.queue[v].append(branch)
            tile.raised = tile.requests
            tile.requests = []
        self.decisions = [decided, self.decisions[0]]

        # Tiles: grant register, branch start and the next split
        for t, tile in enumerate(self.tiles):
            granted = []
            for (winner, o) in self.tile_grants.get(cycle, []):
                if winner != t:
                    continue
                granted.append(o["vc"])
                tile.frees.append((cycle + 1, o["vc"]))
                if o["last"]:
                    tile.release_payload(o["vc"], o["entry"], cycle + 1)
                if measure:
                    self.flits[t][o["vc"]] += o["length"]
            freed = [v for (when, v) in tile.frees if when == cycle]
            tile.frees = [f for f in tile.frees if f[0] != cycle]
            tile.link(cycle)
            tile.split(cycle, granted, freed)
        self.tile_grants.pop(cycle, None)

        # Waits from the head of the queue with credit and room, less the
        # cycles without credit, to the decision that grants the request
        for t, g in enumerate(self.stages):
            for v in range(VCS):
                queue = g.queue[v]
                granted_ahead = 0
                result = g.result
                if result is not None and result["vc"] == v and result["granted"]:
                    granted_ahead += 1
                decision = self.decisions[0].get(t)
                if decision and decision["granted"] and g.pipe[1]["vc"] == v:
                    granted_ahead += 1
                if len(queue) <= granted_ahead:
                    continue
                head = queue[granted_ahead]
                key = head["serial"]
                s = self.slices[head["column"]]
                index = head["port"] * VCS + v
                credit_ok = s.credit[index] >= head["length"]
                if key not in self.heads:
                    if credit_ok and COLUMN_DEPTH - s.used >= head["length"]:
                        self.heads[key] = [cycle, 0, t, v, head]
                elif not credit_ok:
                    self.heads[key][1] += 1
            decision = self.decisions[0].get(t)
            if decision and decision["granted"]:
                o = g.pipe[1]
                entry = self.heads.pop(o["serial"], None)
                if entry is not None:
                    self.waits.append((cycle - entry[0] - entry[1], t, o["vc"], o["column"], o["length"]))

        for c in range(COLUMNS):
            self.slices[c].offers = new_offers[c]
        self.cycle += 1

    def run(self, cycles, measure):
        for _ in range(cycles):
            self.step(measure)


# ----------------------------------------------------------------------------
# Traffic of the block bench
# ----------------------------------------------------------------------------

SERIAL = [0]


def branch(column, port, length):
    SERIAL[0] += 1
    return {"column": column, "port": port, "length": length, "serial": SERIAL[0]}


def broadcast(rotation=0):
    packet = []
    for g in range(64):
        port = (g + rotation) % 64
        packet.append(branch(port // 8, port % 8, 3))
    return packet


def virus_packets(tile, count=40):
    packets = [[] for _ in range(VCS)]
    for n in range(count):
        packets[n % 2].append(broadcast(8 * tile))
    return packets


def slowest_rate(block, cycles):
    return min(sum(block.flits[t]) for t in range(TILES)) * 1000 // cycles


def longest_wait(block, exempt=()):
    return max((w[0] for w in block.waits if (w[1], w[2]) not in exempt), default=0)


def run_virus(options, starts, cycles=3000, settle=400):
    packets = [virus_packets(t) for t in range(TILES)]
    block = Block(packets, starts, options)
    block.run(settle + max(starts), False)
    block.run(cycles, True)
    return slowest_rate(block, cycles), longest_wait(block)


def run_lockstep(options, vcs, starts, windows=11, settled=8):
    """Three-flit broadcasts back to back on two VCs with the reset route
    tables, measured as the bench measures them: the slowest tile over the
    last three windows of 1,000 cycles, from 1,000 cycles after the last
    tile starts, with one branch allowed at the window's ends."""
    packets = []
    for t in range(TILES):
        p = [[] for _ in range(VCS)]
        for _ in range(40):
            p[vcs[0]].append(broadcast())
            p[vcs[1]].append(broadcast())
        packets.append(p)
    block = Block(packets, starts, options)
    block.run(max(starts) + 1000 + 1000 * settled, False)
    block.run(1000 * (windows - settled), True)
    flits = min(sum(block.flits[t]) for t in range(TILES))
    return (flits + 3) * 1000 // (1000 * (windows - settled)), longest_wait(block)


def run_starved(options, starved_vc, measured, cycles=2000, settle=300):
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
        withheld = {(t, starved_vc) for t in range(TILES)}
    block = Block(packets, [0] * TILES, options, withheld=withheld)
    block.run(settle, False)
    block.run(cycles, True)
    return [min(block.flits[t][v] for t in range(TILES)) * 1000 // cycles
            for v in range(VCS) if (measured >> v) & 1]


def run_trickle(options, kind, cycles=4000):
    """Tile 0 sends three-flit packets to port 0 of column 0, tiles 1 to 7
    one-flit packets to the same port and VC (credit) or to the column's
    other ports (room), with credit returned one in four cycles or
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
        extra["return_period"] = {(0, 0): 4}
    else:
        extra["col_ready"] = lambda c, cycle: c != 0 or cycle % 4 == 0
    block = Block(packets, [0] * TILES, options, **extra)
    block.run(cycles, True)
    waits = [w[0] for w in block.waits if w[1] == 0]
    return block.delivered[0][0], max(waits, default=0)


def run_trickle_long(options, period, cycles=20000):
    """Tile 2 sends three-flit and tile 5 one-flit packets to port 10 on
    VC 1, whose credits come back one in period cycles. The figure is the
    three-flit packets delivered and the most one-flit packets delivered
    between two of them."""
    packets = [[[] for _ in range(VCS)] for _ in range(TILES)]
    for _ in range(cycles // period // 3 + 16):
        packets[2][1].append([branch(1, 2, 3)])
    for _ in range(cycles // period + 16):
        packets[5][1].append([branch(1, 2, 1)])
    block = Block(packets, [0] * TILES, options, return_period={(1, 2 * VCS + 1): period})
    block.run(cycles, True)
    behind = 0
    count = 0
    for (_, t, _, _, _) in block.deliveries:
        if t == 2:
            behind = max(behind, count)
            count = 0
        elif t == 5:
            count += 1
    behind = max(behind, count)
    exempt = {(2, 1)}
    return block.delivered[2][1], block.delivered[5][1], behind, longest_wait(block, exempt)


def run_slow_column(options, column, period, short_port, cycles=20000, window=2000):
    """Tile 2's three-flit packets to port 0 of a column and other tiles'
    one-flit packets to its other ports, all on VC 0, with col_ready of
    the column high one cycle in period."""
    packets = [[[] for _ in range(VCS)] for _ in range(TILES)]
    for _ in range(cycles // period // 3 + 16):
        packets[2][0].append([branch(column, 0, 3)])
    for t in range(TILES):
        if short_port[t] is not None:
            for _ in range(cycles // period + 16):
                packets[t][0].append([branch(column, short_port[t] % 8, 1)])
    block = Block(packets, [0] * TILES, options, col_ready=lambda c, cycle: c != column or cycle % period == 0)
    fewest = cycles
    counted = [0] * TILES
    for _ in range(cycles // window):
        block.run(window, True)
        for t in range(TILES):
            if t == 2 or short_port[t] is not None:
                fewest = min(fewest, block.delivered[t][0] - counted[t])
                counted[t] = block.delivered[t][0]
    short_total = sum(block.delivered[t][0] for t in range(TILES) if short_port[t] is not None)
    return block.delivered[2][0], short_total, fewest


def run_withheld(options, starved_vc, measured=1, settle=1000, cycles=4000):
    """Three-flit broadcasts back to back on VC measured and four on VC
    starved_vc, whose credits never come back, as in the bench's
    vc_withheld. Returns the flits of VC measured of each tile."""
    packets = []
    for t in range(TILES):
        p = [[] for _ in range(VCS)]
        if starved_vc is not None:
            for _ in range(4):
                p[starved_vc].append(broadcast())
        for _ in range(32):
            p[measured].append(broadcast())
        packets.append(p)
    withheld = set()
    if starved_vc is not None:
        withheld = {(c, port * VCS + starved_vc) for c in range(COLUMNS) for port in range(8)}
    block = Block(packets, [0] * TILES, options, withheld=withheld)
    block.run(settle, False)
    block.run(cycles, True)
    return [block.flits[t][measured] for t in range(TILES)]


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def draw_offsets(seed, vcs=None):
    rng = random.Random(seed)
    starts = [rng.randrange(384) for _ in range(TILES)]
    if vcs is None:
        first = rng.randrange(VCS)
        vcs = (first, (first + rng.randrange(1, VCS)) % VCS)
    return starts, vcs


def scenario(name, options, seeds):
    """Runs one scenario and returns its report lines and misses."""
    lines, misses = [], []
    if name == "lockstep":
        rate, wait = run_virus(options, [0] * TILES)
        lines.append(f"lockstep: slowest tile {rate}, longest wait {wait}")
        if rate < 980:
            misses.append(f"tiles in step give {rate}, under 980")
    elif name == "late":
        rate, wait = run_virus(options, [0] * 7 + [1])
        lines.append(f"late: slowest tile {rate}, longest wait {wait}")
        if rate < 900:
            misses.append(f"one tile 1 cycle late gives {rate}, under 900")
    elif name == "offsets":
        figures = [run_virus(options, draw_offsets(seed)[0]) for seed in range(1, seeds + 1)]
        rates = [f[0] for f in figures]
        wait = max(f[1] for f in figures)
        lines.append(f"offsets: slowest tile {min(rates)} to {max(rates)}, mean {sum(rates) // len(rates)}, "
                     f"longest wait {wait}, seeds 1 to {seeds}")
        if min(rates) < 900:
            misses.append(f"random start offsets give {min(rates)}, under 900")
        if wait > WAIT_LIMIT:
            misses.append(f"offsets: a wait of {wait} cycles, over {WAIT_LIMIT}")
    elif name in ("trickle_credit", "trickle_room"):
        packets, wait = run_trickle(options, name[8:])
        lines.append(f"{name}: tile 0 packets {packets} in 4000 cycles, longest wait {wait}")
    elif name in ("starved0", "starved2"):
        v = int(name[-1])
        measured = 0b1111 & ~(1 << v)
        alone = run_starved(options, None, measured)
        starved = run_starved(options, v, measured)
        lines.append(f"{name}: other VCs alone {alone}, beside the starved VC {starved}")
        for a, b in zip(alone, starved):
            if b * 100 < a * 95:
                misses.append(f"{name}: a VC at {b} against {a} alone, under 95%")
    elif name == "fault_lockstep":
        # The bench's start delays move the start against the slices'
        # steps of 16 cycles, so every phase of the step is run
        figures = [run_lockstep(options, (2, 3), [phase] * TILES) for phase in range(AGE_STEP)]
        rates = [f[0] for f in figures]
        lines.append(f"fault_lockstep: VCs 2 and 3, starts in each phase of the step, slowest tile settled "
                     f"{min(rates)} to {max(rates)} (phases {' '.join(str(r) for r in rates)}), "
                     f"longest wait {max(f[1] for f in figures)}")
        if min(rates) < 990:
            misses.append(f"fault_lockstep: {min(rates)}, under 990")
        if max(f[1] for f in figures) > WAIT_LIMIT:
            misses.append(f"fault_lockstep: a wait of {max(f[1] for f in figures)} cycles, over {WAIT_LIMIT}")
    elif name == "fault_late":
        figures = [run_lockstep(options, (3, 0), [phase] * 7 + [phase + 1]) for phase in range(AGE_STEP)]
        rates = [f[0] for f in figures]
        lines.append(f"fault_late: VCs 3 and 0, tile 7 a cycle late, slowest tile settled "
                     f"{min(rates)} to {max(rates)}, longest wait {max(f[1] for f in figures)}")
        if min(rates) < 900:
            misses.append(f"fault_late: {min(rates)}, under 900")
        if max(f[1] for f in figures) > WAIT_LIMIT:
            misses.append(f"fault_late: a wait of {max(f[1] for f in figures)} cycles, over {WAIT_LIMIT}")
    elif name == "fault_offsets":
        figures = []
        for seed in range(1, seeds + 1):
            starts, vcs = draw_offsets(seed, None)
            figures.append(run_lockstep(options, vcs, starts))
        rates = [f[0] for f in figures]
        lines.append(f"fault_offsets: slowest tile settled {min(rates)} to {max(rates)}, "
                     f"mean {sum(rates) // len(rates)}, longest wait {max(f[1] for f in figures)}, "
                     f"seeds 1 to {seeds}")
        if min(rates) < 900:
            misses.append(f"fault_offsets: {min(rates)}, under 900")
        if max(f[1] for f in figures) > WAIT_LIMIT:
            misses.append(f"fault_offsets: a wait of {max(f[1] for f in figures)} cycles, over {WAIT_LIMIT}")
    elif name == "trickle_long":
        for period in (50, 30):
            long_packets, short_packets, behind, wait = run_trickle_long(options, period)
            lines.append(f"trickle_long, one return in {period}: tile 2 packets {long_packets}, "
                         f"tile 5 packets {short_packets}, most one-flit packets between two {behind}, "
                         f"longest wait of the others {wait}")
            if long_packets < 40:
                misses.append(f"trickle_long {period}: {long_packets} packets, under 40")
            if behind > 70:
                misses.append(f"trickle_long {period}: {behind} packets ahead, over 70")
    elif name == "slow_column":
        ports = [24 + (t + 1) % 8 for t in range(TILES)]
        ports[2] = None
        ports[7] = 25
        long_packets, short_packets, fewest = run_slow_column(options, 3, 20, ports)
        lines.append(f"slow_column, one cycle in 20: tile 2 packets {long_packets}, one-flit packets "
                     f"{short_packets}, fewest of a tile in 2000 cycles {fewest}")
        if long_packets < 20 or fewest < 1:
            misses.append(f"slow_column: {long_packets} packets, fewest {fewest}")
        ports = [None] * TILES
        ports[0], ports[1], ports[3] = 41, 42, 43
        long_packets, short_packets, fewest = run_slow_column(options, 5, 50, ports)
        lines.append(f"slow_column_sparse, one cycle in 50: tile 2 packets {long_packets}, one-flit packets "
                     f"{short_packets}")
        if long_packets < 8:
            misses.append(f"slow_column_sparse: {long_packets} packets, under 8")
    elif name in ("vc_withheld", "vc_withheld_depth5"):
        # At depth 5 the rule of the tile microarchitecture and the change
        # that lets only a lone minimal VC raise a second request are both
        # run, and reported without a target
        rules = [options["second_request"]]
        if name == "vc_withheld_depth5":
            rules = ["grant", "alone"]
        for rule in rules:
            run_options = dict(options, second_request=rule)
            if name == "vc_withheld_depth5":
                run_options["branch_depth"] = 5
            alone = run_withheld(run_options, None)
            for starved_vc in (0, 2):
                beside = run_withheld(run_options, starved_vc)
                ratio = min(b * 1000 // a for a, b in zip(alone, beside))
                lines.append(f"{name}, second request by {rule}, VC 1 beside VC {starved_vc} at depth "
                             f"{run_options['branch_depth']}: lowest {ratio} per mille of its rate alone "
                             f"({min(alone) * 1000 // 4000} alone)")
                if ratio < 950 and name == "vc_withheld":
                    misses.append(f"vc_withheld beside VC {starved_vc}: {ratio}, under 950")
    else:
        misses.append(f"unknown scenario {name}")
    return lines, misses


ALL = ["lockstep", "late", "offsets", "starved0", "starved2", "trickle_credit", "trickle_room",
       "fault_lockstep", "fault_late", "fault_offsets", "trickle_long", "slow_column", "vc_withheld",
       "vc_withheld_depth5"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arbitration", default="current", choices=["round_robin", "current"])
    parser.add_argument("--branch-depth", type=int, default=8)
    parser.add_argument("--second-request", default="grant", choices=["grant", "alone", "four"])
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--check", action="store_true",
                        help="fail when a figure misses the top microarchitecture's targets")
    parser.add_argument("scenario", nargs="*", default=["all"])
    args = parser.parse_args()
    options = {"arbitration": args.arbitration, "branch_depth": args.branch_depth,
               "second_request": args.second_request}
    names = ALL if "all" in args.scenario else args.scenario
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(scenario, names, [options] * len(names), [args.seeds] * len(names)))
    misses = []
    for lines, missed in results:
        for line in lines:
            print(line)
        misses += missed
    for miss in misses:
        print(f"CYCLE MODEL FAIL {miss}")
    if args.check:
        if misses:
            sys.exit(1)
        print("CYCLE MODEL PASS")


if __name__ == "__main__":
    main()
