#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Builds the testbench cases in tests/cases
# =============================================================================

import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import periphery_model as pm

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases"
DEPTH = pm.package_value("TIMEWALK_DEPTH")
SPAN = pm.package_value("MERGE_SPAN")

OKAY = 0
SLVERR = 2

# Core cycles allowed per register access when planning the command stream
ACCESS_CYCLES = 24

# Record to first hit word on the link, in core cycles: 8 to the merge input at most,
# the merge delay line, then queue, arbiter, formatter and output buffer
LATENCY_BOUND = 8 + SPAN + 24

# The same on an idle block as built, 13 cycles from the merge's exit to the link
LINK_LATENCY = pm.MERGE_INPUT_LATENCY + SPAN + 13

OPS = ("config", "sync", "ready", "write", "read", "both", "core_reset", "reg_reset", "inflight",
       "latency", "records_start", "records_end", "rate_start", "rate_end", "drops",
       "skipped_min", "link_check", "shadow", "pins", "entering", "lag", "test_reset", "rotation",
       "mask_write", "reg_inflight", "end")

# Core cycles from a GROUP_MASK write's command to its access cycle, and from
# a register reset's command to the first hit judged by the cleared mask
MASK_ACCESS_DELAY = (4, 5)
MASK_CLEAR_DELAY = (5, 7)

# Core cycles from a command to the clk_reg edge at which the bench begins it
REG_EDGE_DELAY = (MASK_ACCESS_DELAY[0] - 2, MASK_ACCESS_DELAY[1] - 2)


def table_value(group, index):
    return (group * 29 + index * 7 + 3) % 61


def record_data(pixel, low, high=0):
    return (pixel << 16) | (high << 8) | low


def pixel_of(row, column):
    return (row << 1) | column


# -----------------------------------------------------------------------------
# Waveforms
# -----------------------------------------------------------------------------

def windows_of(low_bins, high_bins=()):
    """Record contents per window for one pixel, the closing zero record included."""
    contents = {}
    for this_bin in low_bins:
        window, index = divmod(this_bin, 8)
        low, high = contents.get(window, (0, 0))
        contents[window] = (low | 1 << index, high)
    for this_bin in high_bins:
        window, index = divmod(this_bin, 8)
        low, high = contents.get(window, (0, 0))
        contents[window] = (low, high | 1 << index)
    for window in list(contents):
        if window + 1 not in contents:
            contents[window + 1] = (0, 0)
    return sorted((w, lo, hi) for w, (lo, hi) in contents.items())


def span(first, last):
    return range(first, last + 1)


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, name):
        self.name = name
        self.epoch = 0
        self.cursor = pm.CLEAR_CYCLES + 8
        self.records = {}
        self.pixel_windows = set()
        self.commands = []
        self.tables = [[None] * DEPTH for _ in range(pm.GROUPS)]
        self.events = {0: []}
        self.masks = {0: pm.GroupMask()}
        self.mask_commands = {0: []}
        self.change_counts = {}
        self.optional = {}
        self.racing = {}
        self.models = {}
        self.expected = []
        self.command("config", DEPTH, SPAN, cycle=0)

    # records

    def put(self, group, pixel, window, low, high=0, slot=None, probe=0):
        if not 0 <= pixel < 256 or slot not in (None, 0, 1, 2, 3):
            raise ValueError("%s: pixel %d slot %s" % (self.name, pixel, slot))
        arrival = window + 1
        if slot is None:
            for slot in range(4):
                if (self.epoch, group, 4 * arrival + slot) not in self.records:
                    break
            else:
                raise ValueError("%s: no free slot for group %d window %d" % (self.name, group, window))
        cycle = 4 * arrival + slot
        key = (self.epoch, group, cycle)
        if key in self.records:
            raise ValueError("%s: group %d cycle %d taken" % (self.name, group, cycle))
        if (self.epoch, group, pixel, window) in self.pixel_windows:
            raise ValueError("%s: pixel %d of group %d twice in window %d" % (self.name, pixel, group, window))
        self.records[key] = (record_data(pixel, low, high), probe)
        self.pixel_windows.add((self.epoch, group, pixel, window))
        self.events[self.epoch].append((cycle, 1, group, record_data(pixel, low, high)))
        return cycle

    def pulse(self, group, pixel, low_bins, high_bins=(), slots=None):
        cycles = []
        for position, (window, low, high) in enumerate(windows_of(low_bins, high_bins)):
            slot = None
            if isinstance(slots, int):
                slot = slots
            elif slots is not None:
                slot = slots[position] if position < len(slots) else None
            cycles.append(self.put(group, pixel, window, low, high, slot))
        return cycles

    def junk(self, group, cycle, pixel):
        # offered while the block must discard it, so it never reaches the model
        key = (self.epoch, group, cycle)
        self.records[key] = (record_data(pixel, 0x3C), 0)

    # commands

    def command(self, op, a=0, b=0, c=0, d=0, cycle=None, cost=0):
        assert op in OPS
        if cycle is None:
            cycle = self.cursor
        if op == "reg_reset":
            self.mask_change(cycle, MASK_CLEAR_DELAY, 0)
        self.commands.append((self.epoch, cycle, len(self.commands), op, a, b, c, d))
        self.cursor = max(self.cursor, cycle) + cost

    def mask_change(self, cycle, delay, value):
        self.masks[self.epoch].change(cycle + delay[0], cycle + delay[1], value)
        self.mask_commands[self.epoch].append(len(self.commands))

    def mask_write(self, value, strobe=0x1, cycle=None):
        if cycle is None:
            cycle = self.cursor
        if strobe & 1:
            # judged by the new value from the cycle after the access
            self.mask_change(cycle, (MASK_ACCESS_DELAY[0] + 1, MASK_ACCESS_DELAY[1] + 1), value)
        self.command("mask_write", value, strobe, cycle=cycle, cost=ACCESS_CYCLES)

    def mask(self):
        return self.masks[self.epoch].final

    def reg_inflight(self, value, offset, late_pin, hold=6, cycle=None):
        """A register reset whose pin falls while a GROUP_MASK write crosses the bridge.

        The bench begins at a clk_reg edge S and lets the pin fall after edge
        E0, in its first core cycle or, with late_pin, in its second. E0 is S,
        or a later edge when the write must be accepted first. The write is
        offered on the idle port and accepted at E0 + offset, from E0 - 1 to
        E0 + 2. The edge after E0 samples the pin low and the synchronized
        reset asserts at E0 + 2, which clears the mask from the core cycle that
        begins there (block specification, section 14.3). A write accepted
        before that edge is performed in the cycle A that begins at its
        acceptance and judges the hits from A + 1 (section 13). One accepted at
        that edge is not performed. Both changes move with S, so the window of
        the clear may touch the write's. Returns the first and last cycle in
        which the hits can meet a change.
        """
        if cycle is None:
            cycle = self.cursor
        pin_edge = max(0, 1 - offset)
        sequence = len(self.commands)
        mask = self.masks[self.epoch]
        windows = []
        if offset < 2:
            windows.append((2 * (pin_edge + offset) + 1, value))
        windows.append((2 * (pin_edge + 2), 0))
        for delay, new in windows:
            first, last = cycle + REG_EDGE_DELAY[0] + delay, cycle + REG_EDGE_DELAY[1] + delay
            if mask.changes and first < mask.changes[-1][1]:
                raise ValueError("%s: mask changes at cycles %d and %d overlap"
                                 % (self.name, mask.changes[-1][1], first))
            mask.changes.append((first, last, new & 0xFF))
            self.mask_commands[self.epoch].append(sequence)
        self.change_counts[sequence] = len(windows)
        self.command("reg_inflight", value, offset & 0xFFFFFFFF, late_pin, hold, cycle=cycle, cost=64)
        return cycle + REG_EDGE_DELAY[0] + windows[0][0], cycle + REG_EDGE_DELAY[1] + windows[-1][0]

    def write(self, address, data, strobe=0xF, response=OKAY, cycle=None):
        self.command("write", address, data, strobe, response, cycle, ACCESS_CYCLES)

    def read(self, address, expect=0, mask=0xFFFFFFFF, response=OKAY, cycle=None):
        self.command("read", address, expect, mask, response, cycle, ACCESS_CYCLES)

    def program(self, group, index, value, cycle=None):
        self.write(pm.timewalk_address(group, index), value, 0x1, OKAY, cycle)
        self.events[self.epoch].append((self.cursor - ACCESS_CYCLES, 0, group, (index, value)))
        self.tables[group][index] = value

    def program_all(self, value=table_value):
        # The tables have no reset, so every entry of every group is written
        # before the first record, which keeps gate-level runs from a random
        # start identical to RTL runs.
        for group in range(pm.GROUPS):
            for index in range(DEPTH):
                self.program(group, index, value(group, index))

    def start_at(self, align):
        start = -(-(self.cursor + 16) // align) * align
        self.command("sync", cycle=start - 4)
        return start

    def core_reset(self, hold=12, first_read=None):
        if first_read is None:
            self.command("core_reset", hold, cycle=self.cursor)
        else:
            self.command("core_reset", hold, first_read[0], 1, first_read[1], cycle=self.cursor)
        self.next_epoch()

    def reg_reset(self, hold=6, first_read=None):
        if first_read is None:
            self.command("reg_reset", hold, cost=40)
        else:
            self.command("reg_reset", hold, first_read[0], 1, first_read[1], cost=40)

    def next_epoch(self):
        # the group mask is kept through a core reset
        mask = self.masks[self.epoch].final
        self.epoch += 1
        self.events[self.epoch] = []
        self.masks[self.epoch] = pm.GroupMask(mask)
        self.mask_commands[self.epoch] = []
        self.cursor = pm.CLEAR_CYCLES + 8

    def counters(self, exact=True):
        model = self.model(self.epoch, upto=self.cursor)
        values = model.counters()
        for group in range(pm.GROUPS):
            self.read(pm.counter_address(group, pm.RECORDS), values["records"][group])
            self.read(pm.counter_address(group, pm.HITS), values["hits"][group])
            self.read(pm.counter_address(group, pm.DROPPED_CLOSES), values["dropped_closes"][group])
            if exact:
                self.read(pm.counter_address(group, pm.JOINED), values["joined"][group])
                self.read(pm.counter_address(group, pm.QUEUE_DROPS), 0)
                self.read(pm.counter_address(group, pm.STALE), 0)

    # model

    def model(self, epoch, upto=None):
        tables = [list(t) for t in self.tables_at_epoch(epoch)]
        racing_table = None
        periphery = pm.Periphery(tables, SPAN, self.masks[epoch])
        for cycle, kind, group, data in sorted(self.events[epoch], key=lambda e: (e[0], e[1], e[2])):
            if upto is not None and cycle > upto:
                break
            if kind == 0:
                index, value = data
                tables[group][index] = value
            else:
                racing = self.racing.get((epoch, group, cycle))
                if racing is not None:
                    racing_table = [list(t) for t in tables]
                    racing_table[group][racing[0]] = racing[1]
                    lanes = periphery.record(cycle, group, data, racing_table[group])
                else:
                    lanes = periphery.record(cycle, group, data)
                for hit in lanes:
                    hit.cycle = cycle
                    hit.origin = (group, hit.pixel, hit.start)
                    hit.closing = hit.window
                    hit.own = (hit.corrected, hit.tot)
                    if tables[group][min(hit.tot, DEPTH - 1)] is None and cycle >= pm.CLEAR_CYCLES:
                        raise ValueError("%s: table %d entry %d used unprogrammed" % (self.name, group, hit.tot))
        periphery.finish()
        return periphery

    def hits(self, epoch):
        if epoch not in self.models:
            self.models[epoch] = self.model(epoch)
        return self.models[epoch].finish()

    def tables_at_epoch(self, epoch):
        tables = [[None] * DEPTH for _ in range(pm.GROUPS)]
        for previous in range(epoch):
            for cycle, kind, group, data in sorted(self.events[previous], key=lambda e: (e[0], e[1])):
                if kind == 0:
                    tables[group][data[0]] = data[1]
        return tables

    # merge expectations

    def expect_pair(self, left, right, joined):
        """Each half is (group, pixel, start bin, closing window, lane)."""
        self.expected.append((self.epoch, "pair", left, right, joined))

    def expect_earliest(self, earlier, later, prober):
        self.expected.append((self.epoch, "earliest", earlier, later, prober))

    def check_expectations(self):
        """Holds the model to the merge rule on every planned pair; returns the pairs' arrival gaps."""
        gaps = set()
        for epoch, kind, first, second, third in self.expected:
            self.hits(epoch)
            lane_hits = self.models[epoch].lane_hits
            found = {h.origin: h for h in lane_hits}

            def lookup(half):
                group, pixel, start, closing, lane = half
                hit = found.get((group, pixel, start))
                if hit is None or hit.closing != closing or hit.lane != lane:
                    raise ValueError("%s: no hit of group %d pixel %d from bin %d closing in window %d on lane %d"
                                     % (self.name, group, pixel, start, closing, lane))
                return hit

            def joined_into(stored, prober):
                left, right = (stored, prober) if stored.origin[1] & 1 else (prober, stored)
                earlier = left if (right.own[0] - left.own[0]) % pm.BINS_PER_TURN in (0, 1, 2) else right
                return not stored.removed and stored.joined and prober.removed \
                    and stored.corrected == earlier.own[0] and (stored.group, stored.pixel) == earlier.origin[:2] \
                    and stored.tot == max(left.own[1], right.own[1])

            def untouched(*hits):
                return not any(h.removed or h.joined for h in hits)

            if kind == "pair":
                left, right = lookup(first), lookup(second)
                if third:
                    stored, prober = (left, right) if left.arrival <= right.arrival else (right, left)
                    good = joined_into(stored, prober)
                else:
                    good = untouched(left, right)
                planned = [left, right]
                gaps.add((first[0], right.arrival - left.arrival, left.lane, right.lane, third))
            else:
                earlier, later, prober = lookup(first), lookup(second), lookup(third)
                good = joined_into(earlier, prober) and untouched(later)
                planned = [earlier, later, prober]
            if not good:
                raise ValueError("%s: merge outcome not as planned: %s" % (self.name, planned))

            # nothing else of these pixels near the pair may join
            windows = range(min(h.closing for h in planned) - 1, max(h.closing for h in planned) + 2)
            pixels = set(h.origin[:2] for h in planned)
            for hit in lane_hits:
                if hit.origin[:2] in pixels and hit.closing in windows and hit not in planned \
                        and not untouched(hit):
                    raise ValueError("%s: %s joined beside a planned pair" % (self.name, hit))
        return gaps

    # output

    def save(self, title):
        OUTPUT.mkdir(parents=True, exist_ok=True)
        banner = "# generated by model/make_cases.py (%s), TIMEWALK_DEPTH %d\n" % (title, DEPTH)

        with open(OUTPUT / (self.name + ".rec"), "w") as handle:
            handle.write(banner)
            for (epoch, group, cycle), (data, probe) in sorted(self.records.items(),
                                                              key=lambda r: (r[0][0], r[0][2], r[0][1])):
                handle.write("%d %d %d %06x %d\n" % (epoch, cycle, group, data, probe))

        with open(OUTPUT / (self.name + ".cmd"), "w") as handle:
            handle.write(banner)
            for epoch, cycle, _, op, a, b, c, d in sorted(self.commands):
                handle.write("%s %d %d %x %x %x %x\n" % (op, epoch, cycle, a, b, c, d))

        # The bench numbers mask changes in the order of their commands. A
        # register reset that meets a performed GROUP_MASK write makes two.
        change_numbers = {}
        number = 0
        for epoch, cycle, sequence, op, a, b, c, d in sorted(self.commands):
            if op in ("mask_write", "reg_reset", "reg_inflight"):
                count = self.change_counts.get(sequence, 1)
                change_numbers[sequence] = list(range(number, number + count))
                number += count

        total = 0
        with open(OUTPUT / (self.name + ".hit"), "w") as handle:
            handle.write(banner)
            for epoch in sorted(self.events):
                changes = []
                for position, sequence in enumerate(self.mask_commands[epoch]):
                    changes.append(change_numbers[sequence][self.mask_commands[epoch][:position].count(sequence)])
                for hit in self.hits(epoch):
                    kind = 1 if hit.cycle >= self.optional.get(epoch, 1 << 30) else 0
                    other_time, other_turn = hit.time, hit.true_turn
                    if hit.switch is not None:
                        if kind != 0 or hit.alternative is not None:
                            raise ValueError("%s: %s uncertain at a mask change and optional" % (self.name, hit))
                        kind = 4 if hit.switch[1] else 3
                        other_time, other_turn = changes[hit.switch[0]], 0
                    elif hit.alternative is not None and hit.alternative != hit.corrected:
                        kind = 2
                        other_time = hit.alternative % pm.BINS_PER_TURN
                        other_turn = hit.alternative // pm.BINS_PER_TURN
                    handle.write("%d %d %d %d %d %d %d %d %d %d %d\n" % (
                        kind, epoch, hit.true_turn, int(hit.joined), hit.group, hit.pixel,
                        hit.time, hit.tot, other_time, other_turn, hit.cycle))
                    total += 1
        joined = sum(h.joined for e in self.events for h in self.hits(e))
        print("%-10s %6d records %5d commands %5d hits %4d joined  last cycle %d" % (
            self.name, len(self.records), len(self.commands), total, joined, self.cursor))


# -----------------------------------------------------------------------------
# Splitter cases
# -----------------------------------------------------------------------------

def splitter_traffic(run, base):
    w = base // 4

    # pileup: two re-crossings inside one low pulse
    run.pulse(0, pixel_of(3, 0), span(8 * w + 1, 8 * w + 20), [8 * w + 2, 8 * w + 9, 8 * w + 10, 8 * w + 17])

    # DR-2, the same low pulse from bin 82 of a turn with and without an earlier high crossing
    t = 8 * w
    run.pulse(1, pixel_of(10, 1), span(t + 82, t + 99), list(span(t + 83, t + 85)) + [t + 97])
    run.pulse(1, pixel_of(11, 1), span(t + 82, t + 99), [t + 97])
    run.pulse(1, pixel_of(12, 1), span(t + 82, t + 99), list(span(t + 83, t + 85)))
    run.pulse(1, pixel_of(13, 1), span(t + 82, t + 99), [t + 83, t + 96, t + 97])

    # DR-3, four closes from idle and three after an open pulse
    run.pulse(2, pixel_of(20, 0), [8 * w + 0, 8 * w + 2, 8 * w + 4, 8 * w + 6])
    run.pulse(2, pixel_of(21, 0), [8 * w - 2, 8 * w - 1, 8 * w + 0, 8 * w + 3, 8 * w + 6])

    # DR-4, 1,100 bins saturate once at 255
    run.pulse(3, pixel_of(30, 1), span(8 * w + 3, 8 * w + 3 + 1099), [8 * w + 50, 8 * w + 400])

    # a long pulse that ends exactly at 255 bins, and one at 254
    run.pulse(4, pixel_of(40, 0), span(8 * w + 5, 8 * w + 5 + 254))
    run.pulse(4, pixel_of(41, 0), span(8 * w + 5, 8 * w + 5 + 253))

    # re-crossing at the saturation bin, and saturation followed by a re-crossing
    run.pulse(5, pixel_of(42, 1), span(8 * w + 1, 8 * w + 300), [8 * w + 2, 8 * w + 256, 8 * w + 280])

    # gaps: a missing zero record discards the open pulse
    run.put(6, pixel_of(50, 0), w + 2, 0xF0, slot=1)
    run.put(6, pixel_of(50, 0), w + 4, 0x0F, slot=2)
    run.put(6, pixel_of(50, 0), w + 5, 0x00, slot=2)
    run.put(6, pixel_of(51, 0), w + 2, 0xC0, slot=0)
    run.put(6, pixel_of(51, 0), w + 2 + 16, 0x01, slot=0)
    run.put(6, pixel_of(51, 0), w + 2 + 17, 0x00, slot=0)

    # the same pixel 1, 2, 3 and 4 cycles apart, in consecutive windows
    for distance, row in ((1, 60), (2, 61), (3, 62), (4, 63)):
        pixel = pixel_of(row, 1)
        first = w + 8 * distance
        run.put(7, pixel, first, 0xE0, 0x20, slot=3)
        later = (3 + distance) % 4 if distance < 4 else 3
        run.put(7, pixel, first + 1, 0x33, 0x11, slot=later if distance < 4 else 3)
        run.put(7, pixel, first + 2, 0x81, 0x01, slot=(later + distance) % 4 if distance < 4 else 3)
        run.put(7, pixel, first + 3, 0x00, slot=None)

    # a crossed pulse closes at bin 0, and the next one opens at bin 1 or 2 and
    # crosses once, which is no re-crossing
    cases = [(opened, crossing) for opened in (1, 2) for crossing in range(opened + 1, 8)]
    for n, (opened, crossing) in enumerate(cases):
        window = w + 10 + 2 * n
        run.put(2, pixel_of(26 + n, 0), window, 0x80, 0x80)
        run.put(2, pixel_of(26 + n, 0), window + 1, (0xFF << opened) & 0xFF, 1 << crossing)
        run.put(2, pixel_of(26 + n, 0), window + 2, 0x00)

    # high held across the window edge, forwarded from 3 cycles before
    run.put(2, pixel_of(25, 1), w + 36, 0x80, 0x80, slot=3)
    run.put(2, pixel_of(25, 1), w + 37, 0x01, 0x01, slot=2)
    run.put(2, pixel_of(25, 1), w + 38, 0x00)

    # high threshold without low is ignored
    run.put(0, pixel_of(70, 1), w + 30, 0x00, 0xFF, slot=2)
    run.put(0, pixel_of(70, 1), w + 31, 0x00, 0x00, slot=2)

    # saturation in every bin of a record, four bins per group
    for group in range(pm.GROUPS):
        for k in range(4):
            start = 8 * (w + 220) + (group + k) % 8
            run.pulse(group, pixel_of(100 + k, group % 2), span(start, start + 299))

    # random pileup in every group
    rng = random.Random(2)
    for group in range(pm.GROUPS):
        for row in range(80, 96):
            start = 8 * (w + 40 + rng.randrange(160)) + rng.randrange(8)
            length = rng.randrange(1, 30)
            highs = [b for b in span(start, start + length) if rng.random() < 0.4]
            run.pulse(group, pixel_of(row, rng.randrange(2)), span(start, start + length - 1), highs)


def splitter_run():
    run = Run("splitter")
    run.program_all()
    base = run.start_at(pm.CYCLES_PER_TURN)
    splitter_traffic(run, base)
    run.cursor = base + 1400
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("pileup, DR-2, DR-3, DR-4, gaps, forwarding")


# -----------------------------------------------------------------------------
# Merge cases
# -----------------------------------------------------------------------------

def flat_table(group, index):
    # equal corrections on both sides, so a pair's offset is set by its pulses alone
    return 9


# Pulse shapes of one pixel around the window W in which the earlier half of a
# pair closes: records as {window offset: (low, high)}, then the start of the
# hit under test in bins from 8 W, its closing window offset and its lane. A
# lane 1 shape closes a pulse carried in from the window before ahead of it,
# 3 bins or more from any time that the other half can have.
#
# Each shape has variants of other ToTs with the same start, lane and closing
# window. Neighbouring boundaries that join in the same cycles take different
# variants, so a hit handed to the wrong neighbour changes that one's ToT.
SAME_WINDOW = {
    ("left", 0): [({0: (low, 0)}, 4, 0, 0) for low in (0x30, 0x70, 0x10)],
    ("left", 1): [({-1: (0xFE, 0), 0: (low, 0)}, 4, 0, 1) for low in (0x31, 0x71, 0x11)],
    ("right", 0): [({0: (low, 0)}, 4, 0, 0) for low in (0x10, 0x30, 0x70)],
    ("right", 1): [({-1: (0xE0, 0), 0: (low, 0)}, 4, 0, 1) for low in (0x11, 0x31, 0x71)],
}
CLOSES_FIRST = {
    0: [({0: (0x40, 0)}, 6, 0, 0)],
    1: [({-1: (0xFE, 0), 0: (0x40, 0)}, 6, 0, 1)],
}
# A lane 1 hit of the next window starts in its bin 0 at the earliest, by a
# high re-crossing that closes the pulse carried in.
CLOSES_NEXT = {
    0: [({0: (0xC0, 0), 1: (low, 0)}, 6, 1, 0) for low in (0x00, 0x01, 0x03)],
    1: [({0: (0xFC, 0x04), 1: (low, 0x01)}, 8, 1, 1) for low in (0x03, 0x07, 0x01)],
}
CLOSES_TWO_LATER = [({0: (0xC0, 0), 1: (0xFF, 0), 2: (0x00, 0)}, 6, 2, 0)]


def pair_batch(run, window, rows, slot_pairs, first, second, parity, joined):
    """Pairs of two shapes at every boundary of one parity, one row per slot pair.

    The closing records go in first, at their slots, and the other records
    take the slots left free.
    """
    others = []
    for row, slots in zip(rows, slot_pairs):
        for boundary in range(parity, pm.GROUPS - 1, 2):
            halves = {}
            for (side, variants), slot in zip((first, second), slots):
                records, start, closing, lane = variants[(boundary // 2) % len(variants)]
                group = boundary if side == "left" else boundary + 1
                pixel = pixel_of(row, 1 if side == "left" else 0)
                records = dict(records)
                last = max(records)
                if records[last][0]:
                    records[last + 1] = (0, 0)
                low, high = records.pop(closing)
                run.put(group, pixel, window + closing, low, high, slot=slot)
                others += [(group, pixel, window + offset, value) for offset, value in records.items()]
                halves[side] = (group, pixel, 8 * window + start, window + closing, lane)
            run.expect_pair(halves["left"], halves["right"], joined)
    for group, pixel, record_window, (low, high) in others:
        run.put(group, pixel, record_window, low, high)


def slot_sets():
    """The 16 slot pairs in sets of two, each slot at most once per side in a set."""
    return [[(k, (k + j) % 4), (k + 1, (k + 1 + j) % 4)] for j in range(4) for k in (0, 2)]


# Windows from one batch to the next, so that the link drains the batch
# before the next one and no queue overflows
BATCH_WINDOWS = 8


def earliest_traffic(run, window, row):
    """Two candidates of one pixel from adjacent windows, which differ by age.

    The prober matches both and takes the earlier entry, also when the later
    one arrives in its own cycle. Slots are those of the earlier pulse, the
    later pulse and the prober.
    """
    for slots in ((0, 0, 3), (0, 3, 1), (3, 0, 0), (1, 2, 3)):
        for prober_side, parity in itertools.product(("right", "left"), (0, 1)):
            for boundary in range(parity, pm.GROUPS - 1, 2):
                candidate_group, prober_group = (boundary, boundary + 1) if prober_side == "right" \
                    else (boundary + 1, boundary)
                candidate = pixel_of(row, 1 if prober_side == "right" else 0)
                prober = pixel_of(row, 0 if prober_side == "right" else 1)
                run.put(candidate_group, candidate, window, 0x40, slot=slots[0])
                run.put(candidate_group, candidate, window + 1, 0x01, slot=slots[1])
                run.put(prober_group, prober, window + 1, 0x00, slot=slots[2])
                run.put(candidate_group, candidate, window + 2, 0x00)
                run.put(prober_group, prober, window, 0x80)
                run.expect_earliest((candidate_group, candidate, 8 * window + 6, window, 0),
                                    (candidate_group, candidate, 8 * window + 8, window + 1, 0),
                                    (prober_group, prober, 8 * window + 7, window + 1, 0))
            window += 4
            row = (row + 1) % 128
    return window, row


def pair_matrix_traffic(run, window, row):
    """Every lane pair and slot pair at every boundary.

    Pairs close in one window, or in adjacent ones with either side first,
    which gives arrival gaps of 0 to 7 cycles in both orders. Pairs closing
    two windows apart stay apart. A lane 1 hit there would start too late to
    match, so only the first half takes lane 1.
    """
    for parity in (0, 1):
        batches = []
        for left_lane in (0, 1):
            for right_lane in (0, 1):
                batches.append((("left", SAME_WINDOW[("left", left_lane)]),
                                ("right", SAME_WINDOW[("right", right_lane)]), True))
        for first_side, second_side in (("left", "right"), ("right", "left")):
            for first_lane in (0, 1):
                for second_lane in (0, 1):
                    batches.append(((first_side, CLOSES_FIRST[first_lane]),
                                    (second_side, CLOSES_NEXT[second_lane]), True))
                batches.append(((first_side, CLOSES_FIRST[first_lane]), (second_side, CLOSES_TWO_LATER), False))
        for first, second, joined in batches:
            for slot_pairs in slot_sets():
                rows = [(row + k) % 128 for k in range(len(slot_pairs))]
                pair_batch(run, window + 1, rows, slot_pairs, first, second, parity, joined)
                row = (row + len(slot_pairs)) % 128
                window += BATCH_WINDOWS
    return window


def handover_traffic(run, window, row):
    """Joined hits that take the later half's time or ToT, at both sides of every boundary.

    The later half is 1 or 2 bins earlier than the stored one, at every
    alignment of its time modulo 8, and closes one bin after it. Against a
    stored lane 0 half it also brings a ToT of 255 to one of 254, so that
    every bit of the larger ToT comes from it.
    """
    cases = [(0, offset, lead) for offset in range(8) for lead in (1, 2)]
    cases += [(1, offset, lead) for offset in range(1, 7) for lead in (1, 2)]
    for parity, stored_side in itertools.product((0, 1), ("left", "right")):
        for first in range(0, len(cases), 2):
            later = []
            for (lane, offset, lead), slots, pair_row in zip(cases[first:first + 2], ((0, 3), (1, 2)),
                                                              (row, (row + 1) % 128)):
                start = 8 * (window + 1) + offset
                sibling = list(span(start - offset - 7, start - offset - 1)) if lane else []
                for boundary in range(parity, pm.GROUPS - 1, 2):
                    halves = {}
                    for side in ("left", "right"):
                        group = boundary if side == "left" else boundary + 1
                        pixel = pixel_of(pair_row, 1 if side == "left" else 0)
                        if side == stored_side:
                            bins, begin, close, slot, hit_lane = sibling + [start], start, start + 1, slots[0], lane
                        else:
                            bins, begin, close, slot, hit_lane = span(start - lead, start + 1), start - lead, \
                                start + 2, slots[1], 0
                        for record_window, low, high in windows_of(bins):
                            if record_window == close // 8:
                                run.put(group, pixel, record_window, low, high, slot=slot)
                            else:
                                later.append((group, pixel, record_window, low, high))
                        halves[side] = (group, pixel, begin, close // 8, hit_lane)
                    run.expect_pair(halves["left"], halves["right"], True)
            for group, pixel, record_window, low, high in later:
                run.put(group, pixel, record_window, low, high)
            row = (row + 2) % 128
            window += BATCH_WINDOWS

    # ToT 255 against 254, every stored side at once, four pixels per group
    start = 8 * (window + 1) + 1
    for parity, stored_side in itertools.product((0, 1), ("left", "right")):
        for boundary in range(parity, pm.GROUPS - 1, 2):
            halves = {}
            for side in ("left", "right"):
                group = boundary if side == "left" else boundary + 1
                pixel = pixel_of(row, 1 if side == "left" else 0)
                tot = 254 if side == stored_side else 255
                run.pulse(group, pixel, span(start, start + tot - 1))
                halves[side] = (group, pixel, start, (start + tot) // 8, 0)
            run.expect_pair(halves["left"], halves["right"], True)
        row = (row + 1) % 128
    window = (start + 255) // 8 + 1 + BATCH_WINDOWS
    return window, row


def merge_traffic(run, base):
    w = base // 4

    # every boundary, all 16 slot pairs, same and adjacent closing windows
    window = w
    row = 0
    for parity in (0, 1):
        for adjacent in (0, 1, 2):
            for left_slot in range(4):
                for right_slot in range(4):
                    for boundary in range(parity, pm.GROUPS - 1, 2):
                        t = 8 * window + 3
                        left = pixel_of(row, 1)
                        right = pixel_of(row, 0)
                        if adjacent == 1:
                            run.pulse(boundary, left, span(t, t + 3), slots=[left_slot, left_slot])
                            run.pulse(boundary + 1, right, span(t + 1, t + 7), slots=[right_slot, right_slot])
                        elif adjacent == 2:
                            run.pulse(boundary, left, span(t + 1, t + 7), slots=[left_slot, left_slot])
                            run.pulse(boundary + 1, right, span(t, t + 3), slots=[right_slot, right_slot])
                        else:
                            run.pulse(boundary, left, span(t, t + 1), slots=[left_slot, left_slot])
                            run.pulse(boundary + 1, right, span(t + 2, t + 3), slots=[right_slot, right_slot])
                    row = (row + 1) % 128
                    window += 3

    # closing windows two apart never join, though they arrive within the span
    for boundary in range(pm.GROUPS - 1):
        t = 8 * window + 6
        run.pulse(boundary, pixel_of(row, 1), span(t, t + 1), slots=[3, 3])
        run.pulse(boundary + 1, pixel_of(row, 0), span(t + 1, t + 17), slots=[0, 0, 0, 0])
        window += 5
        row = (row + 1) % 128

    # equal times, 1, 2 and 3 bins apart, another row, end columns
    for offset, other_row in ((0, 0), (2, 0), (3, 0), (-2, 0), (-3, 0), (0, 1), (1, 0)):
        for boundary in range(pm.GROUPS - 1):
            t = 8 * window + 1
            run.pulse(boundary, pixel_of(row, 1), span(t, t + 1 + boundary % 3))
            run.pulse(boundary + 1, pixel_of((row + other_row) % 128, 0), span(t + offset, t + offset + 2))
        run.pulse(0, pixel_of(row, 0), span(8 * window + 3, 8 * window + 4))
        run.pulse(7, pixel_of(row, 1), span(8 * window + 3, 8 * window + 4))
        window += 4
        row = (row + 2) % 128

    # Two candidates of one record differ by lane and not by age. Both sides
    # probe, and two probers of one record meet one candidate.
    for boundary in range(pm.GROUPS - 1):
        t = 8 * window + 1
        run.pulse(boundary, pixel_of(row, 1), [t, t + 4], slots=[0, 0])
        run.pulse(boundary + 1, pixel_of(row, 0), span(t + 2, t + 3), slots=[2, 2])
        window += 3
        t = 8 * window + 1
        run.pulse(boundary + 1, pixel_of((row + 1) % 128, 0), [t, t + 4], slots=[1, 1])
        run.pulse(boundary, pixel_of((row + 1) % 128, 1), span(t + 2, t + 3), slots=[3, 3])
        window += 3
        t = 8 * window + 1
        run.pulse(boundary + 1, pixel_of((row + 2) % 128, 0), span(t + 2, t + 3), slots=[0, 0])
        run.pulse(boundary, pixel_of((row + 2) % 128, 1), [t, t + 4], slots=[2, 2])
        window += 3
        row = (row + 3) % 128

    window, row = earliest_traffic(run, window, row)

    # closes in the last bin of a window and the first of the next, with the
    # late slot of one side and the early slot of the other
    for boundary in range(pm.GROUPS - 1):
        t = 8 * window + 5
        run.pulse(boundary, pixel_of(row, 1), span(t, t + 1), slots=[3, 3])
        run.pulse(boundary + 1, pixel_of(row, 0), span(t + 1, t + 2), slots=[0, 0])
        run.pulse(boundary, pixel_of((row + 1) % 128, 1), span(t + 2, t + 3), slots=[0, 0])
        run.pulse(boundary + 1, pixel_of((row + 1) % 128, 0), span(t, t + 1), slots=[3, 3])
        window += 3
        row = (row + 2) % 128

    window, row = handover_traffic(run, window, row)
    return pair_matrix_traffic(run, window, row)


def review_traffic(run, window):
    """The specification's example in window 10 of two turns, and its mirror.

    Row 40 across boundary 2 has ToT 4 on the left and 5 on the right, both
    from bin 83, so the halves close in bin 7 of window 10 and bin 0 of window
    11. The mirror across boundary 4 swaps the ToTs. The slots give arrival
    gaps of 1 and 7 cycles.
    """
    first = window + (10 - window) % 128
    for turn, (early_slot, late_slot) in enumerate(((3, 0), (0, 3))):
        example = first + 128 * turn
        for boundary, late_side in ((2, "right"), (4, "left")):
            halves = {}
            for side in ("left", "right"):
                group = boundary if side == "left" else boundary + 1
                pixel = pixel_of(40, 1 if side == "left" else 0)
                tot = 5 if side == late_side else 4
                slot = late_slot if side == late_side else early_slot
                run.pulse(group, pixel, span(8 * example + 3, 8 * example + 2 + tot), slots=[slot, slot])
                halves[side] = (group, pixel, 8 * example + 3, example + tot // 5, 0)
            run.expect_pair(halves["left"], halves["right"], True)
    return first + 128 + 3


def merge_run():
    if pm.window_tolerance(SPAN) < 1:
        raise ValueError("merge: the cases join adjacent closing windows, which a span of %d does not" % SPAN)
    run = Run("merge")
    run.program_all(flat_table)
    base = run.start_at(4)
    end_window = review_traffic(run, merge_traffic(run, base))

    # every lane pair at every arrival gap the span reaches, at every boundary
    gaps = run.check_expectations()
    for boundary in range(pm.GROUPS - 1):
        for gap in range(1 - SPAN, SPAN):
            for left_lane, right_lane in itertools.product((0, 1), (0, 1)):
                if (boundary, gap, left_lane, right_lane, True) not in gaps:
                    raise ValueError("merge: boundary %d lanes %d %d have no joined pair %d cycles apart"
                                     % (boundary, left_lane, right_lane, gap))
            if abs(gap) > pm.CYCLES_PER_WINDOW and not any(
                    (boundary, gap, left_lane, right_lane, False) in gaps
                    for left_lane, right_lane in itertools.product((0, 1), (0, 1))):
                raise ValueError("merge: boundary %d has no pair two windows apart %d cycles apart" % (boundary, gap))
    print("merge      %d planned pairs checked against the rule" % len(run.expected))

    run.cursor = 4 * end_window + 200
    run.counters()
    run.command("end")
    run.save("boundary pairs, slot order, closing windows")


ROTATION_WINDOWS = 48
ROTATION_SETTLE = 48
ROTATION_WORDS = 120


def rotation_traffic(run, first):
    """Eight hits per group in one window, then one per group every 8 cycles."""
    for group in range(pm.GROUPS):
        # neighbouring groups use other rows, so nothing joins
        row = 64 * (group % 2)
        for slot in range(4):
            run.put(group, pixel_of(row + slot, group % 2), first, 0x33, slot=slot)
        for k, window in enumerate(range(first + 2, first + ROTATION_WINDOWS, 2)):
            run.put(group, pixel_of(row + 4 + k, group % 2), window, 0x0C, slot=0)


def latency_run():
    run = Run("latency")

    # one isolated record per group, in every slot, on an idle block
    def build(r, b):
        for group in range(pm.GROUPS):
            cycle = b + 64 + 41 * group
            probe = pixel_of(110 + group, group % 2)
            r.put(group, probe, cycle // 4 - 1, 0x0C, slot=cycle % 4, probe=1)
            r.put(group, probe, cycle // 4, 0x00)

    run.program_all()
    base = run.start_at(pm.CYCLES_PER_TURN)
    build(run, base)
    run.cursor = base + 64 + 41 * pm.GROUPS + 100
    run.command("latency", LATENCY_BOUND, LINK_LATENCY)
    run.counters()

    # every queue busy, so the link must serve each group once in every 8 hit words
    first = run.start_at(4) // 4 - 1
    rotation_traffic(run, first)
    run.command("rotation", 1, cycle=4 * first + ROTATION_SETTLE)
    run.command("rotation", 0, ROTATION_WORDS, cycle=4 * (first + ROTATION_WINDOWS))
    run.cursor = 4 * (first + ROTATION_WINDOWS) + 200
    run.counters()
    run.command("end")
    run.save("record to link latency in every group, arbiter rotation")


# -----------------------------------------------------------------------------
# Window edges and core reset
# -----------------------------------------------------------------------------

def edge_traffic(run, base):
    """base is 16 cycles before a turn starts."""
    w = base // 4
    shapes = (
        lambda W: span(8 * W + 7, 8 * W + 7),
        lambda W: span(8 * W + 5, 8 * W + 8),
        lambda W: span(8 * W, 8 * W + 2),
        lambda W: span(8 * W - 3, 8 * W),
    )

    # slots 0 and 3 in the last window of a turn, an inner window and the first of a turn
    for index, window in enumerate((w + 3, w + 14, w + 132, w + 259)):
        for slot in (0, 3):
            for group in range(pm.GROUPS):
                shape = (group + index + slot) % 4
                bins = shapes[shape](window)
                position = [wd for wd, _, _ in windows_of(bins)].index(window)
                slots = [None] * position + [slot]
                row = 4 * index + slot // 3
                run.pulse(group, pixel_of(row, (group + slot) % 2), bins, slots=slots)


def trickle_traffic(run, first_window, windows, seed):
    rng = random.Random(seed)
    for group in range(pm.GROUPS):
        for window in range(first_window, first_window + windows, 2):
            start = 8 * window + rng.randrange(8)
            run.pulse(group, pixel_of(64 + window % 60, rng.randrange(2)),
                      span(start, start + rng.randrange(1, 6)))


def edges_run():
    run = Run("edges")

    def build(r, b):
        edge_traffic(r, b - 16)
        trickle_traffic(r, b // 4 + 280, 40, 8)

    run.program_all()
    base = run.start_at(pm.CYCLES_PER_TURN) + pm.CYCLES_PER_TURN - 16
    edge_traffic(run, base)
    cut = base + 4 * 300
    trickle_traffic(run, cut // 4 - 20, 40, 8)
    run.cursor = base + 4 * 270
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # cut the trickle, so only part of it arrives
    run.optional[run.epoch] = cut - 80
    run.cursor = cut
    run.core_reset()

    # discarded during the clear
    for group in range(pm.GROUPS):
        for cycle in range(8, pm.CLEAR_CYCLES - 4, 3):
            run.junk(group, cycle, (cycle // 3) & 0xFF)

    # the tables kept their entries, the edges again right after the clear
    run.counters()
    edge_traffic(run, 3 * pm.CYCLES_PER_TURN - 16)
    run.cursor = 3 * pm.CYCLES_PER_TURN + 4 * 280
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("window edges, core reset in traffic")


# -----------------------------------------------------------------------------
# Stalls and queue overflow
# -----------------------------------------------------------------------------

def heavy_traffic(run, first_window, windows, seed, load):
    rng = random.Random(seed)
    for window in range(first_window, first_window + windows):
        for group in range(pm.GROUPS):
            for k in range(2):
                if rng.random() > load:
                    continue
                pixel = (2 * window + k) & 0xFF
                shape = rng.randrange(3)
                if shape == 0:
                    low = 0x33
                elif shape == 1:
                    a = rng.randrange(6)
                    low = ((1 << rng.randrange(1, 7 - a)) - 1) << a
                else:
                    low = 0xC3
                run.put(group, pixel, window, low)
                run.put(group, pixel, window + 1, 0)


BURST_WINDOWS = 24
STALL_WINDOW = 300


def stall_traffic(run, base, stall_turns):
    w = base // 4
    heavy_traffic(run, w, BURST_WINDOWS, 11, 0.6)
    heavy_traffic(run, w + STALL_WINDOW, 128 * (stall_turns + 1), 13, 0.35)


LONG_STALL_WINDOWS = 160


def stall_run(name, stall_turns, long_turns=0):
    run = Run(name)
    run.program_all()
    run.optional[0] = 0
    base = run.start_at(pm.CYCLES_PER_TURN)
    stall_traffic(run, base, stall_turns)

    # queue overflow with the link running
    run.cursor = base + 4 * BURST_WINDOWS + 900
    run.command("drops", 1)
    for group in range(pm.GROUPS):
        run.read(pm.counter_address(group, pm.STALE), 0)

    # link stalled from mid turn, with the traffic running on
    stall = base + 4 * STALL_WINDOW + 200
    run.command("ready", 0, cycle=stall)
    run.command("ready", 1, cycle=stall + stall_turns * pm.CYCLES_PER_TURN)
    run.cursor = base + 4 * (STALL_WINDOW + 128 * (stall_turns + 1)) + 900
    run.command("drops", 1)
    run.command("skipped_min", 1)
    run.counters(exact=False)
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # The skipped count of one header must pass 32. The traffic stops once the
    # buffer is full, so the rest of the stall costs little to simulate.
    title = "queue overflow, link stalled %d turns" % stall_turns
    if long_turns:
        start = run.start_at(pm.CYCLES_PER_TURN)
        heavy_traffic(run, start // 4, LONG_STALL_WINDOWS, 17, 0.35)
        run.command("ready", 0, cycle=start + 64)
        run.command("ready", 1, cycle=start + 64 + long_turns * pm.CYCLES_PER_TURN)
        run.cursor = start + 64 + long_turns * pm.CYCLES_PER_TURN + 1200
        run.command("drops", 1)
        run.command("skipped_min", long_turns - 1)
        run.counters(exact=False)
        run.command("link_check", cost=3 * ACCESS_CYCLES)
        title += ", then %d turns" % long_turns
    run.command("end")
    run.save(title)


# -----------------------------------------------------------------------------
# Time-walk tables
# -----------------------------------------------------------------------------

def timewalk_run():
    run = Run("timewalk")
    rng = random.Random(5)
    full_group = 3

    # every entry of every group, read back
    entries = {}
    for group in range(pm.GROUPS):
        for index in range(DEPTH):
            entries[(group, index)] = rng.randrange(256)
    run.program_all(lambda group, index: entries[(group, index)])
    run.write(pm.timewalk_address(0, 1), 0xFFFFFF00 | entries[(0, 1)], 0xE)
    for (group, index), value in sorted(entries.items()):
        run.read(pm.timewalk_address(group, index), value)
    run.write(pm.timewalk_address(5, 2), 0x5A, 0x0)
    run.read(pm.timewalk_address(5, 2), entries[(5, 2)])

    # every ToT of the full group, saturated indices and early-turn starts
    base = run.start_at(pm.CYCLES_PER_TURN)
    w = base // 4
    for tot in range(1, min(DEPTH + 8, 250)):
        row = tot % 128
        window = w + 8 * (tot // 2) + 2
        run.pulse(full_group, pixel_of(row, tot % 2), span(8 * window + tot % 8, 8 * window + tot % 8 + tot - 1))
    for group in range(pm.GROUPS):
        if group == full_group:
            continue
        for position, tot in enumerate((1, 2, DEPTH // 2, DEPTH - 1, DEPTH + 3)):
            window = w + 160 + 8 * position
            run.pulse(group, pixel_of(position, 1), span(8 * window + 1, 8 * window + tot))
        # a start in the first bins of a turn, corrected into the turn before
        window = w + 384
        run.pulse(group, pixel_of(20, 0), span(8 * window, 8 * window + 1))

    # a table write while group 0 looks the same entry up every cycle
    run.cursor = base + 4 * 400
    race_index = 2
    race_value = (entries[(0, race_index)] + 100) % 256
    start = run.cursor + 8
    run.write(pm.timewalk_address(0, race_index), race_value, 0x1, cycle=start + 48)
    train = range(start // 4, start // 4 + 40)
    for window in train:
        for k in range(4):
            run.put(0, pixel_of(100 + k, 0), window, 0x06, slot=k)
    for k in range(4):
        run.put(0, pixel_of(100 + k, 0), train[-1] + 1, 0x00, slot=k)
    for window in train:
        for k in range(4):
            run.racing[(0, 0, 4 * (window + 1) + k)] = (race_index, race_value)
    run.events[0].append((start + 48 + 400, 0, 0, (race_index, race_value)))
    run.cursor = start + 48 + 400
    run.read(pm.timewalk_address(0, race_index), race_value)
    run.counters()
    run.command("end")
    run.save("programming, read-back, correction, write against lookup")


# -----------------------------------------------------------------------------
# Registers and register reset
# -----------------------------------------------------------------------------

def register_traffic(run, base):
    rng = random.Random(3)
    w = base // 4
    for window in range(w, w + 150, 3):
        for group in range(pm.GROUPS):
            start = 8 * window + rng.randrange(8)
            run.pulse(group, pixel_of((window - w) % 128, rng.randrange(2)),
                      span(start, start + rng.randrange(1, 5)))


def group_mask_accesses(run):
    # byte 0 only, and only with wstrb[0]
    run.write(pm.GROUP_MASK, 0xFFFFFF5A, 0xF)
    run.read(pm.GROUP_MASK, 0x5A)
    run.write(pm.GROUP_MASK, 0x000000A5, 0xE)
    run.read(pm.GROUP_MASK, 0x5A)
    run.write(pm.GROUP_MASK, 0x000000A5, 0x0)
    run.read(pm.GROUP_MASK, 0x5A)
    run.write(pm.GROUP_MASK, 0x123456C3, 0x1)
    run.read(pm.GROUP_MASK, 0xC3)

    # Writes elsewhere leave it alone. It is read twice, because a read that
    # took the last write data would show only in the next one.
    for address in (pm.CONFIG, 0x014, pm.LINK_WORDS):
        run.write(address, 0xFFFFFFFF, 0xF, SLVERR)
    run.read(pm.GROUP_MASK, 0xC3)
    run.read(pm.GROUP_MASK, 0xC3)
    run.write(pm.timewalk_address(2, 3), 0x99, 0x1)
    run.read(pm.GROUP_MASK, 0xC3)
    run.read(pm.GROUP_MASK, 0xC3)

    # write and read offered together, then back to back, then halves apart
    run.command("both", pm.GROUP_MASK, 0x3C, pm.GROUP_MASK, 0x3C, cost=2 * ACCESS_CYCLES)
    burst = run.cursor
    run.write(pm.GROUP_MASK, 0xFF, 0x1, cycle=burst)
    run.read(pm.GROUP_MASK, 0xFF, cycle=burst)
    run.write(pm.GROUP_MASK, 0x01, 0x1, cycle=burst)
    run.read(pm.GROUP_MASK, 0x01, cycle=burst)
    run.cursor = burst + 4 * ACCESS_CYCLES
    for lag, value in ((2, 0x80), (-3, 0x42), (1, 0x24)):
        run.command("lag", lag & 0xFFFFFFFF)
        run.write(pm.GROUP_MASK, value, 0x1)
        run.read(pm.GROUP_MASK, value)
    run.command("lag", 0)
    run.write(pm.GROUP_MASK, 0, 0x1)
    run.read(pm.GROUP_MASK, 0)


def registers_run(mask=False):
    run = Run("registers_mask" if mask else "registers")
    config = pm.config_value(DEPTH, SPAN) if mask else DEPTH | SPAN << 8
    run.command("pins", 1)

    # values after reset
    run.read(pm.STATUS, 0, 0x0000FFFF)
    run.read(pm.SKIPPED, 0)
    run.read(pm.CONFIG, config)
    if mask:
        run.read(pm.GROUP_MASK, 0)
    for group in range(pm.GROUPS):
        for offset in (pm.RECORDS, pm.HITS, pm.DROPPED_CLOSES, pm.JOINED, pm.QUEUE_DROPS, pm.STALE):
            run.read(pm.counter_address(group, offset), 0)

    # unmapped and read-only, with the words one address bit from GROUP_MASK in release 1.2
    unmapped = [0x010, 0x0FC, 0x118, 0x11C, 0x1F8, 0x200, 0x3FC,
                pm.timewalk_address(0, DEPTH), pm.timewalk_address(5, 63), 0xC00, 0xFFC]
    if mask:
        unmapped[0:1] = [0x014, 0x018, 0x030, 0x050, 0x090]
    for address in unmapped:
        run.read(address, 0, 0xFFFFFFFF, SLVERR)
        run.write(address, 0x12345678, 0xF, SLVERR)
    for address in (pm.STATUS, pm.SKIPPED, pm.LINK_WORDS, pm.CONFIG,
                    pm.counter_address(2, pm.RECORDS), pm.counter_address(6, pm.STALE)):
        run.write(address, 0xFFFFFFFF, 0xF, SLVERR)
    run.read(pm.CONFIG, config)
    run.read(pm.SKIPPED, 0)
    if mask:
        run.read(pm.GROUP_MASK, 0)
        group_mask_accesses(run)
    run.program_all()

    # write and read of one register offered together, then back to back
    run.program(4, 6, 0x11)
    run.tables[4][6] = 0x11
    run.command("both", pm.timewalk_address(4, 6), 0xA7, pm.timewalk_address(4, 6), 0xA7, cost=2 * ACCESS_CYCLES)
    run.events[0].append((run.cursor, 0, 4, (6, 0xA7)))
    run.tables[4][6] = 0xA7
    burst = run.cursor
    for index in range(8):
        run.program(6, index, 0x30 + index, cycle=burst)
    for index in range(8):
        run.read(pm.timewalk_address(6, index), 0x30 + index, cycle=burst)
    run.cursor = burst + 16 * ACCESS_CYCLES

    # write address and data apart, either way round
    for lag, index in ((2, 9), (-3, 10), (1, 11)):
        run.command("lag", lag & 0xFFFFFFFF)
        run.program(6, index, 0x40 + index)
        run.read(pm.timewalk_address(6, index), 0x40 + index)
    run.command("lag", 0)

    # the last entry keeps its value through writes to the others
    run.read(pm.timewalk_address(6, DEPTH - 1), table_value(6, DEPTH - 1))

    # traffic through a register reset
    base = run.start_at(pm.CYCLES_PER_TURN)
    register_traffic(run, base)
    run.command("shadow", 5, cycle=base)
    run.cursor = base + 200
    run.command("reg_reset", 6, cost=40)
    run.read(pm.timewalk_address(6, 3), 0x33)
    run.cursor = base + 4 * 160 + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # a write and a read caught by a core reset
    run.command("inflight", 1, pm.timewalk_address(6, 4), 0x99, 0x34)
    run.next_epoch()
    run.command("inflight", 0, pm.timewalk_address(6, 5), 0, 0x35)
    run.next_epoch()
    run.read(pm.timewalk_address(6, 6), 0x36)
    run.read(pm.STATUS, 0, 0x0000FFFF)
    run.read(pm.counter_address(3, pm.RECORDS), 0)

    reset_traffic(run)
    if mask:
        # in test_mode the register reset pin clears the mask directly
        run.write(pm.GROUP_MASK, 0x77, 0x1)
        run.read(pm.GROUP_MASK, 0x77)
    run.command("test_reset", 4, cost=40)
    run.read(pm.CONFIG, config)
    if mask:
        run.read(pm.GROUP_MASK, 0)
    run.command("end")
    run.save("addresses, responses, ordering, each reset alone in traffic, transfers at reset entry"
             + (", group mask" if mask else ""))


# -----------------------------------------------------------------------------
# Each reset alone in traffic
# -----------------------------------------------------------------------------

def reset_traffic(run):
    # the writes caught by a core reset left entries old or new
    run.program_all()

    # register reset alone, records flowing and the hit stream exact
    base = run.start_at(pm.CYCLES_PER_TURN)
    register_traffic(run, base)
    run.cursor = base + 300
    run.command("reg_reset", 6, cost=40)
    run.read(pm.timewalk_address(2, 5), table_value(2, 5))
    run.cursor = base + 4 * 160 + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # core reset alone in record traffic, with a read held through it
    second = run.start_at(4)
    trickle_traffic(run, second // 4, 60, 21)
    run.optional[run.epoch] = second + 4 * 30 - 80
    run.cursor = second + 4 * 30
    run.core_reset()
    for group in range(pm.GROUPS):
        for cycle in range(4, pm.CLEAR_CYCLES - 2, 5):
            run.junk(group, cycle, (cycle * 7 + group) & 0xFF)
    run.counters()
    run.read(pm.timewalk_address(5, DEPTH - 1), table_value(5, DEPTH - 1))

    # a write offered as the core enters reset, then one and a read accepted before
    run.command("entering", pm.timewalk_address(1, 7), 0x5A, table_value(1, 7))
    run.next_epoch()
    run.command("inflight", 1, pm.timewalk_address(1, 8), 0xA5, table_value(1, 8))
    run.next_epoch()
    run.command("inflight", 0, pm.timewalk_address(1, 9), 0, table_value(1, 9))
    run.next_epoch()

    # traffic again after the last clear, with exact hits and counters
    base = run.start_at(4)
    register_traffic(run, base)
    run.cursor = base + 4 * 160 + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)


# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------

def workload_traffic(run, first_window, windows):
    """Two new pixels and two zero records per group and window, so every cycle carries a record."""
    rng = random.Random(1)
    for window in range(first_window, first_window + windows + 1):
        pair = [rng.random() < 0.25 for _ in range(pm.GROUPS - 1)]
        pair_start = [rng.randrange(2, 5) for _ in range(pm.GROUPS - 1)]
        pair_length = [rng.randrange(1, 3) for _ in range(pm.GROUPS - 1)]
        for group in range(pm.GROUPS):
            order = [0, 1, 2, 3]
            rng.shuffle(order)
            for k in range(2):
                if window > first_window:
                    run.put(group, (2 * (window - 1) + k) & 0xFF, window, 0, 0, slot=order[k + 2])
                if window == first_window + windows:
                    continue
                boundary = group if k == 1 else group - 1
                if 0 <= boundary < pm.GROUPS - 1 and pair[boundary]:
                    a = pair_start[boundary] + (rng.randrange(-1, 2) if k == 0 else 0)
                    low = ((1 << min(7 - a, pair_length[boundary] + rng.randrange(2))) - 1) << a
                    high = 0
                else:
                    roll = rng.random()
                    high = rng.randrange(1, 256)
                    if roll < 0.74:
                        low = 0
                    elif roll < 0.77:
                        a = rng.randrange(7)
                        low = ((1 << rng.randrange(1, 8 - a)) - 1) << a
                    elif roll < 0.85:
                        low = 0x33 if rng.random() < 0.5 else 0x66
                    elif roll < 0.93:
                        a = rng.randrange(1, 8)
                        low = (0xFF << a) & 0xFF
                    else:
                        low, high = 0xFF, 0x12
                run.put(group, (2 * window + k) & 0xFF, window, low, high, slot=order[k])


WORKLOAD_WINDOWS = 128 * 5


def smooth_table(group, index):
    return max(0, 20 - index // 2 - group % 2)


def workload_run():
    run = Run("workload")
    run.program_all(smooth_table)
    run.core_reset()
    run.optional[run.epoch] = 0

    # counters at the start of the window, then every group busy in every cycle
    run.command("records_start", cost=8 * ACCESS_CYCLES)
    base = run.start_at(4)
    workload_traffic(run, base // 4 - 1, WORKLOAD_WINDOWS)
    last = base + 4 * WORKLOAD_WINDOWS + 3
    run.command("rate_start", cycle=2 * pm.CYCLES_PER_TURN)
    run.command("rate_end", cycle=last)
    run.cursor = last + 40
    run.command("records_end", cost=8 * ACCESS_CYCLES)
    run.cursor = last + 1200
    run.command("drops")
    run.counters(exact=False)
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("every group offered a record in every cycle")


# -----------------------------------------------------------------------------
# Group mask
# -----------------------------------------------------------------------------

def masked_groups(mask):
    return [group for group in range(pm.GROUPS) if (mask >> group) & 1]


def discarded_counters(run, mask):
    # the top counts nothing of a masked group's hits
    for group in masked_groups(mask):
        for offset in (pm.JOINED, pm.QUEUE_DROPS, pm.STALE):
            run.read(pm.counter_address(group, offset), 0)


def probe_train(run, group, first, last, row):
    """One unpaired hit of the group presented in every cycle from first to last.

    Four pixels of column 0, one per slot, each send a two-bin pulse in every
    window of the train and a zero record after it.
    """
    first_record = first - pm.MERGE_INPUT_LATENCY
    last_record = last - pm.MERGE_INPUT_LATENCY
    last_window = {}
    for cycle in range(first_record, last_record + 1):
        window, slot = cycle // 4 - 1, cycle % 4
        run.put(group, pixel_of(row + slot, 0), window, 0x0C, slot=slot)
        last_window[slot] = window
    for slot, window in last_window.items():
        run.put(group, pixel_of(row + slot, 0), window + 1, 0x00)


def mask_step(run, value, cycle, row, margin=4):
    """Writes the mask at a planned cycle, with probes of every group whose bit changes."""
    old = run.mask()
    run.mask_write(value, cycle=cycle)
    first = cycle + MASK_ACCESS_DELAY[0] + 1
    last = cycle + MASK_ACCESS_DELAY[1] + 1
    for group in range(pm.GROUPS):
        if ((old ^ value) >> group) & 1:
            probe_train(run, group, first - margin, last + margin - 1, row)
    return old ^ value


def background_traffic(run, first_window, windows, seed, quiet):
    """A pulse per group every other window, away from the (group, window) pairs in quiet."""
    rng = random.Random(seed)
    for group in range(pm.GROUPS):
        for window in range(first_window, first_window + windows, 2):
            start = 8 * window + rng.randrange(8)
            length = rng.randrange(1, 6)
            row = 64 + window % 60
            column = rng.randrange(2)
            if any((group, w) in quiet for w in range(window - 1, window + 3)):
                continue
            run.pulse(group, pixel_of(row, column), span(start, start + length - 1))


MASK_STEP_CYCLES = 48


def mask_steps_traffic(run, base):
    """Every group masked alone and unmasked in record traffic, then all at once and the end groups."""
    values = []
    for group in range(pm.GROUPS):
        values += [1 << group, 0]
    values += [0xFF, 0x7E, 0x00]
    quiet = set()
    row = 0
    for step, value in enumerate(values):
        cycle = base + 64 + MASK_STEP_CYCLES * step
        changed = mask_step(run, value, cycle, row)
        for group in masked_groups(changed):
            quiet.update((group, cycle // 4 + k) for k in range(-4, 5))
        row = (row + 4) % 60

        # four closes in one record of a masked group, two of them dropped
        for group in masked_groups(value):
            if not (changed >> group) & 1:
                continue
            window = (cycle + 16) // 4
            run.put(group, pixel_of(62, 1), window, 0x55)
            run.put(group, pixel_of(62, 1), window + 1, 0x00)
    end = base + 64 + MASK_STEP_CYCLES * len(values)
    background_traffic(run, base // 4, (end - base) // 4, 31, quiet)
    return end


MASK_WORKLOAD_WINDOWS = 256
MASK_STALL_CYCLES = 600
WORKLOAD_MASK = 0xA4


def mask_traffic_run():
    run = Run("mask_traffic")
    run.program_all(smooth_table)

    # set and cleared in record traffic, group by group
    base = run.start_at(pm.CYCLES_PER_TURN)
    end = mask_steps_traffic(run, base)
    run.cursor = end + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # kept through a core reset, then under the workload
    run.mask_write(WORKLOAD_MASK)
    run.core_reset(first_read=(pm.GROUP_MASK, WORKLOAD_MASK))
    run.optional[run.epoch] = 0
    run.command("records_start", cost=8 * ACCESS_CYCLES)
    base = run.start_at(4)
    workload_traffic(run, base // 4 - 1, MASK_WORKLOAD_WINDOWS)
    last = base + 4 * MASK_WORKLOAD_WINDOWS + 3
    run.command("rate_start", cycle=2 * pm.CYCLES_PER_TURN)
    run.command("rate_end", 1, cycle=last)
    run.cursor = last + 40
    run.command("records_end", 1, cost=8 * ACCESS_CYCLES)

    # a stall past a turn, so the other groups lose hits to full queues and stale tags
    stall = run.cursor + 8
    heavy_traffic(run, stall // 4, (MASK_STALL_CYCLES + 200) // 4, 37, 0.5)
    run.command("ready", 0, cycle=stall)
    run.command("ready", 1, cycle=stall + MASK_STALL_CYCLES)
    run.cursor = stall + MASK_STALL_CYCLES + 1000
    run.command("drops", 1)
    run.counters(exact=False)
    discarded_counters(run, WORKLOAD_MASK)
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("group mask set and cleared in traffic, masked groups under the workload")


def straddle_pair(run, boundary, first_side, row, window, slots=(0, 3)):
    """A pair from bin 6 of the window, the first half closing in it and the second in the next.

    The closing records take the given slots, so the second half is presented
    4 + slots[1] - slots[0] cycles after the first. Returns the halves as
    (group, pixel, start bin, closing window, lane), left first.
    """
    halves = {}
    for side in ("left", "right"):
        group = boundary if side == "left" else boundary + 1
        pixel = pixel_of(row, 1 if side == "left" else 0)
        if side == first_side:
            run.put(group, pixel, window, 0x40, slot=slots[0])
            run.put(group, pixel, window + 1, 0x00)
            closing = window
        else:
            run.put(group, pixel, window, 0xC0)
            run.put(group, pixel, window + 1, 0x00, slot=slots[1])
            closing = window + 1
        halves[side] = (group, pixel, 8 * window + 6, closing, 0)
    return halves["left"], halves["right"]


def presented(window, slot):
    return 4 * (window + 1) + slot + pm.MERGE_INPUT_LATENCY


def expect_masked_pair(run, left, right, outcome):
    run.expected.append((run.epoch, "masked", left, right, outcome))


def check_mask_expectations(run):
    """Holds the model to the planned outcome of every pair that meets the mask."""
    for epoch, kind, left_half, right_half, outcome in run.expected:
        if kind != "masked":
            continue
        run.hits(epoch)
        found = {h.origin: h for h in run.models[epoch].lane_hits}
        left, right = (found[half[:3]] for half in (left_half, right_half))
        if outcome == "joined":
            stored, prober = (left, right) if left.arrival <= right.arrival else (right, left)
            good = not left.discarded and not right.discarded and stored.joined and not stored.removed \
                and prober.removed and stored.corrected == left.own[0] and stored.pixel == left.pixel
        else:
            alone, gone = (left, right) if outcome == "left" else (right, left)
            good = gone.discarded and not alone.discarded and not alone.joined and not alone.removed
            if outcome == "none":
                good = left.discarded and right.discarded
        if not good:
            raise ValueError("%s: pair %s %s not %s" % (run.name, left, right, outcome))


PAIR_CASE_WINDOWS = 22


def mask_pair_cases(run, window, row):
    """The mask changes while one half of a pair is in the delay line, at every boundary.

    The write's access cycle falls between the two presentations, which are 7
    cycles apart, whichever of the two possible clk_reg phases it takes.
    """
    cases = (
        # first half, group whose bit is set before, group whose bit the write flips, outcome
        ("left", None, "right", "left"),
        ("right", None, "left", "right"),
        ("right", "right", "right", "left"),
        ("left", "left", "left", "right"),
        ("left", None, "left", "joined"),
        ("right", None, "right", "joined"),
    )
    for first_side, before, flipped, outcome in cases:
        for boundary in range(pm.GROUPS - 1):
            group_of = {"left": boundary, "right": boundary + 1}
            first_presented = presented(window, 0)
            write = first_presented + 1 - MASK_ACCESS_DELAY[0]
            if write + MASK_ACCESS_DELAY[1] + 1 > first_presented + 7:
                raise ValueError("mask_pairs: the write cannot fall between the halves")
            if before:
                run.mask_write(1 << group_of[before], cycle=write - 28)
            left, right = straddle_pair(run, boundary, first_side, row, window)
            run.mask_write(run.mask() ^ (1 << group_of[flipped]), cycle=write)
            if run.mask():
                run.mask_write(0, cycle=write + 28)
            expect_masked_pair(run, left, right, outcome)
            window += PAIR_CASE_WINDOWS
            row = (row + 1) % 64
    return window, row


def static_mask_pairs(run, window, row):
    """Pairs at every boundary with one side, or both, masked throughout."""
    for mask in (0x55, 0xAA, 0x18):
        run.mask_write(mask, cycle=4 * window)
        window += 4
        for first_side, slots in itertools.product(("left", "right"), ((0, 3), (3, 0))):
            for parity in (0, 1):
                for boundary in range(parity, pm.GROUPS - 1, 2):
                    left, right = straddle_pair(run, boundary, first_side, row, window, slots)
                    left_masked, right_masked = (mask >> boundary) & 1, (mask >> (boundary + 1)) & 1
                    if left_masked and right_masked:
                        outcome = "none"
                    elif left_masked:
                        outcome = "right"
                    elif right_masked:
                        outcome = "left"
                    else:
                        outcome = "joined"
                    expect_masked_pair(run, left, right, outcome)
                    row = (row + 1) % 64
                window += 3
        window += 4
    run.mask_write(0, cycle=4 * window)
    return window + 4, row


def mask_pairs_run():
    run = Run("mask_pairs")
    run.program_all(flat_table)
    base = run.start_at(4)
    window, row = static_mask_pairs(run, base // 4, 0)
    window, row = mask_pair_cases(run, window, row)
    check_mask_expectations(run)
    print("mask_pairs %d planned pairs checked" % len(run.expected))
    run.cursor = 4 * window + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("pairs with one side masked, mask changes with a pair half inside the merge")


def reset_probes(run, cycle, delay, row):
    """Probes of every masked group around the mask clear of a register reset at the given command cycle."""
    first = cycle + delay[0]
    last = cycle + delay[1]
    quiet = set()
    for group in masked_groups(run.mask()):
        probe_train(run, group, first - 4, last + 3, row)
        quiet.update((group, cycle // 4 + k) for k in range(-4, 5))
    return quiet


# Register resets whose pin falls around the acceptance of a GROUP_MASK
# write: the acceptance edge counted from the pin's clk_reg edge E0, the pin
# falling in the first or second core cycle after E0, and the commands moved
# by a core cycle, so that they begin in either clk_reg phase
REG_INFLIGHT_CASES = list(itertools.product((-1, 0, 1, 2), (0, 1), (0, 1)))
REG_INFLIGHT_SPACING = 112


def reg_inflight_traffic(run, base):
    """Each case writes an old mask, then meets a write of a new one with a register reset.

    Group g is masked by the old value only, g + 1 by both and g + 2 by the
    new value only, and each of them sends a probe in every cycle around the
    write and the clear. Returns the end and the (group, window) pairs that
    background traffic must leave alone.
    """
    quiet = set()
    for number, (offset, late_pin, phase) in enumerate(REG_INFLIGHT_CASES):
        group = 3 * number % pm.GROUPS
        bits = [1 << (group + k) % pm.GROUPS for k in range(3)]
        old, value = bits[0] | bits[1], bits[1] | bits[2]
        write = base + REG_INFLIGHT_SPACING * number + phase
        changed = run.mask() ^ old
        run.mask_write(old, cycle=write)
        quiet.update((g, write // 4 + k) for g in masked_groups(changed) for k in range(-4, 5))
        cycle = write + 64
        first, last = run.reg_inflight(value, offset, late_pin, cycle=cycle)
        for g in masked_groups(old | value):
            probe_train(run, g, first - 2, last + 2, 4 * number)
            quiet.update((g, cycle // 4 + k) for k in range(-4, 7))
    return base + REG_INFLIGHT_SPACING * len(REG_INFLIGHT_CASES), quiet


def mask_resets_run():
    run = Run("mask_resets")
    run.program_all()

    # register reset alone in traffic clears the mask, and processing goes on
    run.mask_write(0x99)
    base = run.start_at(pm.CYCLES_PER_TURN)
    clear = base + 300
    quiet = reset_probes(run, clear, MASK_CLEAR_DELAY, 0)
    for group in masked_groups(run.mask()):
        run.put(group, pixel_of(62, 1), base // 4 + 20, 0x55)
        run.put(group, pixel_of(62, 1), base // 4 + 21, 0x00)
    background_traffic(run, base // 4, 150, 41, quiet)
    run.cursor = clear
    run.reg_reset(first_read=(pm.GROUP_MASK, 0))
    run.cursor = base + 4 * 150 + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # core reset alone in traffic keeps it
    run.mask_write(0x24)
    second = run.start_at(4)
    background_traffic(run, second // 4, 60, 43, set())
    run.optional[run.epoch] = second + 4 * 30 - 80
    run.cursor = second + 4 * 30
    run.core_reset(first_read=(pm.GROUP_MASK, 0x24))
    for group in range(pm.GROUPS):
        for cycle in range(4, pm.CLEAR_CYCLES - 2, 5):
            run.junk(group, cycle, (cycle * 7 + group) & 0xFF)
    base = run.start_at(4)
    for group in masked_groups(run.mask()):
        run.put(group, pixel_of(62, 0), base // 4 + 4, 0x55)
        run.put(group, pixel_of(62, 0), base // 4 + 5, 0x00)
    background_traffic(run, base // 4, 100, 47, set())
    run.cursor = base + 4 * 100 + 100
    run.counters()
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # Mask writes caught by a core reset. The bench reads the mask back after
    # each, so the next traffic waits for a plain write.
    run.command("inflight", 1, pm.GROUP_MASK, 0x0F, 0x24)
    run.next_epoch()
    run.cursor += ACCESS_CYCLES
    run.mask_write(0x33)
    run.command("entering", pm.GROUP_MASK, 0xCC, 0x33)
    run.next_epoch()
    run.cursor += ACCESS_CYCLES
    run.mask_write(0x81)
    base = run.start_at(4)
    background_traffic(run, base // 4, 100, 53, set())
    run.cursor = base + 4 * 100 + 100
    run.counters()
    run.read(pm.GROUP_MASK, 0x81)
    run.command("link_check", cost=3 * ACCESS_CYCLES)

    # register resets meeting a GROUP_MASK write in flight, in traffic
    base = run.start_at(4)
    end, quiet = reg_inflight_traffic(run, base + 64)
    background_traffic(run, base // 4, (end - base) // 4 + 16, 59, quiet)
    run.cursor = end + 100
    run.counters()
    run.read(pm.GROUP_MASK, 0)
    run.command("link_check", cost=3 * ACCESS_CYCLES)
    run.command("end")
    run.save("group mask through each reset alone, mask writes caught by a core reset or meeting a register reset")


def main():
    for old in OUTPUT.glob("*.*"):
        if old.suffix in (".rec", ".cmd", ".hit"):
            old.unlink()
    splitter_run()
    merge_run()
    latency_run()
    edges_run()
    stall_run("stall3", 3, 35)
    stall_run("stall5", 5)
    timewalk_run()
    registers_run()
    workload_run()
    registers_run(mask=True)
    mask_traffic_run()
    mask_pairs_run()
    mask_resets_run()


if __name__ == "__main__":
    main()
